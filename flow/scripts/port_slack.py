import argparse
import datetime
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="table of liberty_budgets.py --table")
parser.add_argument("--netlist", required=True, action="append", help="table of one port_slack.tcl session")
parser.add_argument("--input", action="append", default=[], help="a file that the figures come from, listed with its date")
args = parser.parse_args()

GROUPS = ["in_*", "out_*", "cfg_*", "scan"]
CHECKS = [("setup", "slow"), ("hold", "slow"), ("hold", "fast")]
CLOCKS = ["clk_core", "clk_chn", "clk_cfg"]

problems = []


# rows of one table: {(group, corner, check): (slack, port)} and {(clock, corner): (arrival, register)}
def read_table(path, side):
    slacks = {}
    arrivals = {}
    if not os.path.exists(path):
        problems.append(f"{side}: no table {path}, see its log")
        return slacks, arrivals
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        try:
            if words[0] == "slack" and len(words) >= 6:
                slacks[(words[1], words[2], words[3])] = (float(words[4]), words[5])
            elif words[0] == "arrival" and len(words) >= 4:
                arrivals[(words[1], words[2])] = (float(words[3]), words[4] if len(words) > 4 else "")
            elif words[0] == "FAIL" and len(words) == 2:
                problems.append(f"{side}: {words[1]}")
            else:
                raise ValueError
        except ValueError:
            problems.append(f"{side}: cannot read line {number} of {path}: {line.strip()}")
    return slacks, arrivals


model_slack, model_arrival = read_table(args.model, "model")
netlist_slack = {}
netlist_arrival = {}
for path in args.netlist:
    slacks, arrivals = read_table(path, "netlist")
    netlist_slack |= slacks
    netlist_arrival |= arrivals

commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"]).returncode != 0
print("Worst slack in ns of each port group in mode func, from the Liberty model and from timing of the netlist")
print(f"with its parasitics, checkout {commit or 'unknown'}{' with local changes' if changed else ''}")
for path in args.input:
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M") if os.path.exists(path) else "missing"
    print(f"  {stamp}  {path}")
print()

print(f"{'group':6} {'check':5} {'corner':6} {'model port':16} {'model':>7} {'netlist port':16} {'netlist':>7} {'difference':>10}")
for group in GROUPS:
    for check, corner in CHECKS:
        key = (group, corner, check)
        found = [side.get(key) for side in (model_slack, netlist_slack)]
        for side, row in zip(("model", "netlist"), found):
            if row is None:
                problems.append(f"{side}: no {check} slack of {group} at the {corner} corner")
        if None in found:
            continue
        (model, model_port), (netlist, netlist_port) = found
        print(f"{group:6} {check:5} {corner:6} {model_port:16} {model:7.3f} {netlist_port:16} {netlist:7.3f} "
              f"{netlist - model:10.3f}")
print("difference: netlist less model")
print()

print(f"{'clock':8} {'corner':6} {'model':>7} {'netlist':>7}  netlist's reference register")
for clock in CLOCKS:
    for corner in dict.fromkeys(corner for _, corner in CHECKS):
        found = [side.get((clock, corner)) for side in (model_arrival, netlist_arrival)]
        for side, row in zip(("model", "netlist"), found):
            if row is None:
                problems.append(f"{side}: no mean arrival of {clock} at the {corner} corner")
        if None in found:
            continue
        (model, _), (netlist, register) = found
        print(f"{clock:8} {corner:6} {model:7.3f} {netlist:7.3f}  {register}")
print("mean clock arrival in ns at the top's registers, to which the budgets are counted")

for problem in problems:
    print(f"FAIL port slack: {problem}")
if problems:
    sys.exit(1)
