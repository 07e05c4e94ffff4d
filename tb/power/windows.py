"""Usage: windows.py RTL_SIM GATE_SIM OUTPUT_DIR PARTITION...

The idle and full-load windows are those that the testbench prints on RTL. The netlist runs to the
start and to the end of each window, and the RTL runs to the same times, so that the progress of the
testbench at both ends can be compared.
"""

import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PERIOD = "+period_ns=8.333"
# plusargs that every run takes as well, such as a channel mask
PLUSARGS = os.environ.get("POWER_PLUSARGS", "").split()
WINDOWS = {
    "idle": ("idle", "idle_start_ns", "idle_end_ns"),
    "load": ("workload", "steady_start_ns", "steady_end_ns"),
}
PROGRESS = re.compile(r"^POWER stop_ns (\S+) taken (\d+) done (\d+) errors (\d+)$", re.M)

rtl_sim, gate_sim, output_dir = sys.argv[1:4]
partitions = sys.argv[4:]
output = Path(output_dir)
output.mkdir(parents=True, exist_ok=True)
saif_window = Path(__file__).with_name("saif_window.py")


def run(command, log):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    return result.returncode, text, time.time() - started


def progress(text, log):
    found = PROGRESS.search(text)
    if not found:
        sys.exit(f"windows: no progress line in {log}")
    return found.groups()


# windows from the RTL runs
record = []
spans = {}
for window, (test, first, last) in WINDOWS.items():
    log = output / f"rtl_{window}.log"
    code, text, _ = run([rtl_sim, f"+test={test}", PERIOD, *PLUSARGS], log)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    if code != 0 or not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        sys.exit(f"windows: the RTL run of {test} does not pass, see {log}")
    if first not in figures or last not in figures:
        sys.exit(f"windows: the RTL run of {test} prints no {first} or {last}, see {log}")
    spans[window] = (test, figures[first], figures[last])
    record.append(f"window {window} {test} {figures[first]} {figures[last]}")

# the same ends on RTL and on gates, in parallel
jobs = []
for window, (test, start, end) in spans.items():
    for end_name, stop in (("start", start), ("end", end)):
        stem = f"{window}_{end_name}"
        jobs.append((stem, [rtl_sim, f"+test={test}", PERIOD, *PLUSARGS, f"+stop_ns={stop}"], output / f"rtl_{stem}.log"))
        jobs.append((stem, [gate_sim, f"+test={test}", PERIOD, *PLUSARGS, f"+stop_ns={stop}",
                            f"+saif={output / stem}.saif"], output / f"gate_{stem}.log"))

for window in spans:
    for end_name in ("start", "end"):
        (output / f"{window}_{end_name}.saif").unlink(missing_ok=True)

# the longest runs first
jobs.sort(key=lambda job: (job[1][0] != gate_sim, job[0] != "load_end"))
with ThreadPoolExecutor(max_workers=4) as pool:
    results = list(pool.map(lambda job: run(job[1], job[2]), jobs))

for (stem, command, log), (code, text, seconds) in zip(jobs, results):
    kind = "gate" if command[0] == gate_sim else "rtl"
    if code != 0:
        sys.exit(f"windows: {kind} run {stem} failed with code {code}, see {log}")
    stop, taken, done, errors = progress(text, log)
    record.append(f"progress {kind} {stem} {stop} {taken} {done} {errors} {seconds:.0f}")

# activity of each window
for window in spans:
    command = [sys.executable, str(saif_window), str(output / f"{window}_start.saif"),
               str(output / f"{window}_end.saif"), "power_tb/bench/dut/gates", str(output / window), *partitions]
    code, text, _ = run(command, output / f"saif_{window}.log")
    if code != 0:
        sys.exit(f"windows: {text.strip()}")
    record.append(f"saif {window} {text.strip()}")
    for end_name in ("start", "end"):
        (output / f"{window}_{end_name}.saif").unlink()

(output / "windows.txt").write_text("\n".join(record) + "\n")
print("\n".join(record))
