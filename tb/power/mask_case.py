"""Usage: mask_case.py CASES MASK RUN_DIR

Writes RUN_DIR/tests/cases/, in which every case of CASES is linked as it stands except the
workload, whose configuration writes CHANNEL_MASK (0x0005) with MASK ahead of the write that sets
the enable bit. The testbench reads its cases from tests/cases/ below its working folder, so a run
started in RUN_DIR takes the workload with that mask.
"""

import shutil
import sys
from pathlib import Path

ADDR_CONTROL = 0x0001
ADDR_CHANNEL_MASK = 0x0005

cases, mask, run_dir = Path(sys.argv[1]).resolve(), int(sys.argv[2], 0), Path(sys.argv[3])
if not 0 < mask < 0xF:
    sys.exit(f"mask_case: mask {mask:#x} leaves no channel masked or none in service")
target = run_dir / "tests" / "cases"
if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)

for case in sorted(cases.iterdir()):
    if case.is_dir() and case.name != "workload":
        (target / case.name).symlink_to(case)

workload = target / "workload"
shutil.copytree(cases / "workload", workload)
sizes = (workload / "sizes.hex").read_text().split()
entries = (workload / "config.hex").read_text().split()
count = int(sizes[0], 16)
if count != len(entries):
    sys.exit(f"mask_case: sizes.hex gives {count} configuration writes, config.hex holds {len(entries)}")

# the first write of CONTROL with the enable bit set
enabling = [index for index, entry in enumerate(entries)
            if int(entry, 16) >> 32 == ADDR_CONTROL and int(entry, 16) & 1]
if not enabling:
    sys.exit("mask_case: the workload's configuration never sets the enable bit")
if any(int(entry, 16) >> 32 == ADDR_CHANNEL_MASK for entry in entries):
    sys.exit("mask_case: the workload already writes CHANNEL_MASK")
entries.insert(enabling[0], f"{ADDR_CHANNEL_MASK:04x}{mask:08x}")
sizes[0] = f"{count + 1:08x}"
(workload / "config.hex").write_text("\n".join(entries) + "\n")
(workload / "sizes.hex").write_text("\n".join(sizes) + "\n")
print(f"workload with CHANNEL_MASK {mask:#x} written ahead of configuration write {enabling[0]} of {count}, in {workload}")
