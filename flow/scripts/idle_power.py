"""Idle against full-load standard-cell power of brx, from the activity of the two windows.

Usage: idle_power.py WINDOW_DIR REPORT_DIR TOP_DB TOP_SPEF PARTITION_DB PARTITION_SPEF PARTITION...

An empty SPEF argument estimates parasitics from placement. Liberty files and constraints come from
the environment (POWER_TOP_LIBS, POWER_PARTITION_LIBS, POWER_TOP_SDC, POWER_PARTITION_SDC).
"""

import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LIMIT = 0.15
MIN_ANNOTATED = 0.95
MAX_UNEXTRACTED = 0.01
# a partition whose clock stopped may keep this share of its full-load dynamic power
GATED_RESIDUE = 0.01

window_dir, report_dir, top_db, top_spef, partition_db, partition_spef = sys.argv[1:7]
partitions = sys.argv[7:]
windows = Path(window_dir)
reports = Path(report_dir)
reports.mkdir(parents=True, exist_ok=True)
script = Path(__file__).with_name("idle_power.tcl")
problems = []


def measure(job):
    window, level = job
    top = level == "top"
    report = reports / f"{window}_{level}.txt"
    report.unlink(missing_ok=True)
    environment = dict(os.environ,
                       POWER_DB=top_db if top else partition_db,
                       POWER_SPEF=top_spef if top else partition_spef,
                       POWER_LIBS=os.environ["POWER_TOP_LIBS" if top else "POWER_PARTITION_LIBS"],
                       POWER_SDC=os.environ["POWER_TOP_SDC" if top else "POWER_PARTITION_SDC"],
                       POWER_SAIF=str(windows / window / f"{level}.saif"),
                       POWER_REPORT=str(report))
    log = reports / f"{window}_{level}.log"
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                              stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if code != 0 or not report.exists():
        return None, f"{window} {level}: OpenROAD failed (code {code}), see {log}"
    try:
        return parse(report.read_text(), level), None
    except (KeyError, IndexError, ValueError) as error:
        return None, f"{window} {level}: {report} not understood ({error!r})"


def parse(text, level):
    sections = dict(re.findall(r"^== (\w+)\n(.*?)(?=^== |\Z)", text, re.M | re.S))
    origins = {name: int(count) for name, count in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", sections["annotation"], re.M)}
    groups = json.loads(sections["groups"])
    macros = json.loads(sections["macros"])
    srams = [macro for macro in macros if macro["name"] not in partitions]
    clock = sections["clock"].split()
    unannotated = re.search(r"Found (\d+) unannotated drivers", sections["parasitics"])
    if "estimated" in sections["parasitics"]:
        parasitics = "estimated"
    elif unannotated:
        parasitics = f"{unannotated.group(1)} of {sections['nets'].strip()} nets without parasitics"
    else:
        parasitics = "unread"
    total = groups["Total"]
    macro = groups["Macro"]
    pad = groups["Pad"]
    cells = {kind: total[kind] - macro[kind] - pad[kind] for kind in ("internal", "switching", "leakage", "total")}
    return {
        "level": level,
        "cells": cells,
        "sram": sum(item["total"] for item in srams),
        "srams": len(srams),
        "annotated": origins.get("saif", 0),
        "pins": sum(origins.values()),
        "clock_density": float(clock[0]) if clock[0] != "none" else None,
        "parasitics": parasitics,
        "parasitics_read": parasitics == "estimated" or bool(unannotated)
        and int(unannotated.group(1)) <= MAX_UNEXTRACTED * int(sections["nets"]),
    }


jobs = [(window, level) for window in ("idle", "load") for level in ["top", *partitions]]
with ThreadPoolExecutor(max_workers=4) as pool:
    outcomes = list(pool.map(measure, jobs))
results = {}
for job, (result, problem) in zip(jobs, outcomes):
    if problem:
        problems.append(problem)
    else:
        results[job] = result
if problems:
    print("\n".join(problems))
    print("FAIL idle_power: not every level could be measured")
    sys.exit(1)

# table
mw = 1e3
print(f"{'window':6} {'level':11} {'internal':>9} {'switching':>9} {'leakage':>9} {'cells mW':>9} "
      f"{'SRAM mW':>8} {'annotated':>17}")
summary = {}
for window in ("idle", "load"):
    cells = 0.0
    sram = 0.0
    for level in ["top", *partitions]:
        result = results[(window, level)]
        share = result["annotated"] / result["pins"] if result["pins"] else 0.0
        print(f"{window:6} {level:11} {result['cells']['internal'] * mw:9.3f} {result['cells']['switching'] * mw:9.3f} "
              f"{result['cells']['leakage'] * mw:9.3f} {result['cells']['total'] * mw:9.3f} {result['sram'] * mw:8.3f} "
              f"{result['annotated']:>8}/{result['pins']:<7} {100 * share:5.1f}%")
        if share < MIN_ANNOTATED:
            problems.append(f"{window} {level}: activity on {100 * share:.1f}% of {result['pins']} pins, "
                            f"{100 * MIN_ANNOTATED:.0f}% needed")
        cells += result["cells"]["total"]
        sram += result["sram"]
    summary[window] = (cells, sram)
    print(f"{window:6} {'brx':11} {'':9} {'':9} {'':9} {cells * mw:9.3f} {sram * mw:8.3f}")

for level in ["top", *partitions]:
    result = results[("load", level)]
    print(f"parasitics {level}: {result['parasitics']}")
    if not result["parasitics_read"]:
        problems.append(f"{level}: parasitics {result['parasitics']}")

# gating: a partition whose clock stopped in the idle window shows leakage alone
for level in partitions:
    idle = results[("idle", level)]
    load = results[("load", level)]
    dynamic = idle["cells"]["internal"] + idle["cells"]["switching"]
    full = load["cells"]["internal"] + load["cells"]["switching"]
    if idle["clock_density"] is None:
        problems.append(f"{level}: no clk_core port to judge its gate by")
    elif idle["clock_density"] == 0.0:
        visible = dynamic <= GATED_RESIDUE * full
        print(f"gating {level}: clock stopped while idle, {dynamic * mw:.4f} mW dynamic against {full * mw:.3f} mW "
              f"at full load, {'leakage only' if visible else 'NOT leakage only'}")
        if not visible:
            problems.append(f"{level}: clock stopped but {dynamic * mw:.4f} mW of dynamic power remains")
    else:
        print(f"gating {level}: clock running while idle ({idle['clock_density']:.3e} transitions/s)")

# windows and the netlist run behind them
record = (windows / "windows.txt").read_text()
for line in record.splitlines():
    fields = line.split()
    if fields[0] == "window":
        print(f"window {fields[1]}: test {fields[2]}, {fields[3]} to {fields[4]} ns")
progress = {}
for fields in (line.split() for line in record.splitlines() if line.startswith("progress ")):
    progress[(fields[1], fields[2])] = fields[3:]
for (kind, stem), (stop, taken, done, errors, seconds) in sorted(progress.items()):
    if kind != "gate":
        continue
    rtl = progress.get(("rtl", stem))
    print(f"gate run {stem}: {seconds} s to {stop} ns, {taken} samples taken, {done} bursts out, {errors} bench errors")
    if rtl is None or rtl[1:3] != [taken, done]:
        problems.append(f"gate run {stem} is at {taken} samples and {done} bursts, RTL at "
                        f"{rtl[1] if rtl else '?'} and {rtl[2] if rtl else '?'}: the windows differ")
    if int(errors) > 0:
        problems.append(f"gate run {stem}: the testbench found {errors} errors on the netlist")

idle_cells = summary["idle"][0]
load_cells = summary["load"][0]
if load_cells <= 0.0:
    problems.append("no full-load power")
ratio = idle_cells / load_cells if load_cells > 0.0 else float("inf")
print(f"idle standard-cell power {idle_cells * mw:.3f} mW, full load {load_cells * mw:.3f} mW, "
      f"ratio {100 * ratio:.1f}% (limit {100 * LIMIT:.0f}%)")
print(f"SRAM macros, not counted: idle {summary['idle'][1] * mw:.3f} mW, full load {summary['load'][1] * mw:.3f} mW")
if ratio > LIMIT:
    problems.append(f"idle power is {100 * ratio:.1f}% of full load, more than {100 * LIMIT:.0f}%")
for problem in problems:
    print(f"FAIL {problem}")
print(f"{'FAIL' if problems else 'PASS'} idle_power: {100 * ratio:.1f}% of full-load standard-cell power")
sys.exit(1 if problems else 0)
