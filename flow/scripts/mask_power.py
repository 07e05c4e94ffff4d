"""Standard-cell power of the sustained workload with one channel masked, against the same workload
unmasked on the same netlist, and the masked partition's own share.

Usage: mask_power.py --run NAME --mask MASK --unmasked WINDOW_DIR --masked WINDOW_DIR --reports DIR
       --top-db DB --top-spef SPEF --partition-db DB --partition-spef SPEF PARTITION...

Each WINDOW_DIR is one that tb/power/windows.py wrote; its load window is measured. Liberty files
and constraints come from the environment, as for idle_power.py.
"""

import argparse
import json
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MIN_ANNOTATED = 0.95
MAX_UNEXTRACTED = 0.01
# a masked partition may keep this share of its unmasked dynamic power
GATED_RESIDUE = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--mask", required=True, type=lambda text: int(text, 0))
parser.add_argument("--unmasked", required=True, type=Path)
parser.add_argument("--masked", required=True, type=Path)
parser.add_argument("--reports", required=True, type=Path)
parser.add_argument("--top-db", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--partition-db", required=True)
parser.add_argument("--partition-spef", required=True)
parser.add_argument("partitions", nargs="+")
args = parser.parse_args()

masked_partitions = [name for k, name in enumerate(args.partitions) if args.mask >> k & 1]
levels = ["top", *args.partitions]
runs = {"unmasked": args.unmasked, "masked": args.masked}
labels = {"unmasked": "mask 0x0", "masked": f"mask {args.mask:#x}"}
script = Path(__file__).with_name("idle_power.tcl")
args.reports.mkdir(parents=True, exist_ok=True)
problems = []


def measure(job):
    run, level = job
    top = level == "top"
    report = args.reports / f"{run}_{level}.txt"
    report.unlink(missing_ok=True)
    environment = dict(os.environ,
                       POWER_DB=args.top_db if top else args.partition_db,
                       POWER_SPEF=args.top_spef if top else args.partition_spef,
                       POWER_LIBS=os.environ["POWER_TOP_LIBS" if top else "POWER_PARTITION_LIBS"],
                       POWER_SDC=os.environ["POWER_TOP_SDC" if top else "POWER_PARTITION_SDC"],
                       POWER_SAIF=str(runs[run] / "load" / f"{level}.saif"),
                       POWER_REPORT=str(report))
    log = args.reports / f"{run}_{level}.log"
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                              stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if code != 0 or not report.exists():
        return None, f"{run} {level}: OpenROAD failed (code {code}), see {log}"
    try:
        return parse(report.read_text()), None
    except (KeyError, IndexError, ValueError) as error:
        return None, f"{run} {level}: {report} not understood ({error!r})"


def parse(text):
    sections = dict(re.findall(r"^== (\w+)\n(.*?)(?=^== |\Z)", text, re.M | re.S))
    origins = {name: int(count) for name, count in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", sections["annotation"], re.M)}
    groups = json.loads(sections["groups"])
    clock = sections["clock"].split()
    unannotated = re.search(r"Found (\d+) unannotated drivers", sections["parasitics"])
    total, macro, pad = groups["Total"], groups["Macro"], groups["Pad"]
    cells = {kind: total[kind] - macro[kind] - pad[kind] for kind in ("internal", "switching", "leakage", "total")}
    return {
        "cells": cells,
        "dynamic": cells["internal"] + cells["switching"],
        "annotated": origins.get("saif", 0),
        "pins": sum(origins.values()),
        "clock_density": float(clock[0]) if clock[0] != "none" else None,
        "parasitics_read": bool(unannotated) and int(unannotated.group(1)) <= MAX_UNEXTRACTED * int(sections["nets"]),
    }


def window_record(run):
    """Window, throughput and the gate runs' agreement with RTL, from one run's folder."""
    folder = runs[run]
    record = (folder / "windows.txt").read_text()
    window = re.search(r"^window load workload (\S+) (\S+)$", record, re.M)
    if not window:
        problems.append(f"{run}: {folder}/windows.txt has no load window")
    rtl_log = folder / "rtl_load.log"
    rate = re.search(r"^FIGURE msym_per_s (\S+)$", rtl_log.read_text(), re.M) if rtl_log.exists() else None
    if not rate:
        problems.append(f"{run}: no msym_per_s in {rtl_log}")
    progress = {(fields[1], fields[2]): fields[3:] for fields in
                (line.split() for line in record.splitlines() if line.startswith("progress "))}
    for stem in ("load_start", "load_end"):
        gate, rtl = progress.get(("gate", stem)), progress.get(("rtl", stem))
        if gate is None or rtl is None:
            problems.append(f"{run}: no gate or RTL run {stem} in {folder}/windows.txt")
            continue
        if gate[1:3] != rtl[1:3]:
            problems.append(f"{run}: gate run {stem} is at {gate[1]} samples and {gate[2]} bursts, RTL at "
                            f"{rtl[1]} and {rtl[2]}: the windows differ")
        if int(gate[3]) > 0:
            problems.append(f"{run}: gate run {stem}: the testbench found {gate[3]} errors on the netlist")
    return (window.groups() if window else ("?", "?")), (rate.group(1) if rate else "?")


jobs = [(run, level) for run in runs for level in levels]
with ThreadPoolExecutor(max_workers=4) as pool:
    outcomes = list(pool.map(measure, jobs))
results = {}
for job, (result, problem) in zip(jobs, outcomes):
    if problem:
        problems.append(problem)
    else:
        results[job] = result
if len(results) < len(jobs):
    print("\n".join(f"FAIL {problem}" for problem in problems))
    print("FAIL mask_power: not every level could be measured")
    raise SystemExit(1)

# table
mw = 1e3
print(f"{'run':8} {'level':11} {'internal':>9} {'switching':>9} {'leakage':>9} {'cells mW':>9} "
      f"{'clk_core /s':>11} {'annotated':>17}")
for run in runs:
    for level in levels:
        result = results[(run, level)]
        share = result["annotated"] / result["pins"] if result["pins"] else 0.0
        density = result["clock_density"]
        print(f"{run:8} {level:11} {result['cells']['internal'] * mw:9.3f} {result['cells']['switching'] * mw:9.3f} "
              f"{result['cells']['leakage'] * mw:9.3f} {result['cells']['total'] * mw:9.3f} "
              f"{'none' if density is None else f'{density:.3e}':>11} {result['annotated']:>8}/{result['pins']:<7} "
              f"{100 * share:5.1f}%")
        if share < MIN_ANNOTATED:
            problems.append(f"{run} {level}: activity on {100 * share:.1f}% of {result['pins']} pins, "
                            f"{100 * MIN_ANNOTATED:.0f}% needed")
        if not result["parasitics_read"]:
            problems.append(f"{run} {level}: parasitics not read, or too many nets without them")

# figures, one line each
for run in runs:
    (start, end), rate = window_record(run)
    total = sum(results[(run, level)]["cells"]["total"] for level in levels)
    parts = ", ".join(f"{level} {results[(run, level)]['cells']['total'] * mw:.3f}" for level in levels)
    print(f"mask_power run {args.run}: sustained workload, {labels[run]}, {total * mw:.3f} mW of standard cells "
          f"at the typical corner ({parts} mW), {rate} Msym/s, window {start} to {end} ns")
for level in masked_partitions:
    for run in runs:
        result = results[(run, level)]
        cells = result["cells"]
        density = result["clock_density"]
        clock = "clk_core stopped" if density == 0.0 else "no clk_core port" if density is None \
            else f"clk_core at {density:.3e} transitions/s"
        print(f"mask_power run {args.run}: {level}, {labels[run]}, {cells['total'] * mw:.3f} mW (internal "
              f"{cells['internal'] * mw:.3f}, switching {cells['switching'] * mw:.3f}, leakage "
              f"{cells['leakage'] * mw:.3f} mW), {clock}")

# The masked partition must run unmasked and stop masked; its dynamic power is its clock tree,
# flops and logic together, which a closed gate leaves at leakage.
if not masked_partitions:
    problems.append(f"mask {args.mask:#x} masks none of {', '.join(args.partitions)}")
verdicts = []
for level in masked_partitions:
    unmasked = results[("unmasked", level)]
    masked = results[("masked", level)]
    if not unmasked["clock_density"] or unmasked["dynamic"] <= 0.0:
        problems.append(f"{level}: its clock does not run in the unmasked workload, so the comparison shows nothing")
        continue
    if masked["clock_density"] is None or masked["clock_density"] > 0.0:
        problems.append(f"{level}: clock running under mask {args.mask:#x} "
                        f"({masked['clock_density'] or 0.0:.3e} transitions/s on clk_core), "
                        f"{masked['dynamic'] * mw:.4f} mW dynamic against {unmasked['dynamic'] * mw:.3f} mW unmasked")
        continue
    if masked["dynamic"] > GATED_RESIDUE * unmasked["dynamic"]:
        problems.append(f"{level}: clock stopped under mask {args.mask:#x} but {masked['dynamic'] * mw:.4f} mW "
                        f"of dynamic power remains, against {unmasked['dynamic'] * mw:.3f} mW unmasked")
        continue
    verdicts.append(f"{level}'s clock stopped under mask {args.mask:#x}, dynamic power "
                    f"{masked['dynamic'] * mw:.4f} mW against {unmasked['dynamic'] * mw:.3f} mW unmasked")

for problem in problems:
    print(f"FAIL {problem}")
if problems:
    print(f"FAIL mask_power run {args.run}: see the lines above")
    raise SystemExit(1)
print(f"PASS mask_power run {args.run}: {'; '.join(verdicts)}")
