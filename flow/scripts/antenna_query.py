import argparse
import re
import sys

import odb

# Pins whose antenna ratio, as the kit's rule counts it, may exceed the limit where the router's
# own check passes. The router's cumulative ratio leaves out the metal inside a macro, which the
# macro's LEF gives as ANTENNAMAXAREACAR on each input pin, so that value is added to the ratio
# at every metal layer. The margin covers the driver's diffusion, which the router credits from
# the first layer and the kit's rule only from the layer that joins it.
parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()

inside = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    for iterm in inst.getITerms():
        model = iterm.getMTerm().getDefaultAntennaModel()
        if model is None:
            continue
        values = [value for value, layer in model.getMaxAreaCAR()]
        if values:
            inst_name = inst.getName()
            inside[f"{inst_name}/{iterm.getMTerm().getName()}"] = max(values)

net = pin = layer = None
ratio = None
found = {}
nets = pins = 0
with open(args.report) as report:
    for line in report:
        match = re.match(r"Net: (\S+)", line)
        if match:
            net, pin, layer = match.group(1), None, None
            nets += 1
            continue
        match = re.match(r"\s+Pin:\s+(\S+)", line)
        if match:
            pin, layer = match.group(1), None
            pins += 1
            continue
        match = re.match(r"\s+Layer: (\S+)", line)
        if match:
            layer = match.group(1)
            ratio = None
            continue
        match = re.match(r"\s+Cumulative area ratio:\s+([-0-9.]+)", line)
        if match:
            ratio = float(match.group(1))
            continue
        match = re.match(r"\s+Required ratio:\s+([-0-9.]+) \(Cumulative area\)", line)
        if match and layer and layer.startswith(("Metal", "TopMetal")) and ratio is not None:
            required = float(match.group(1))
            if required <= 0:
                continue
            total = ratio + inside.get(pin, 0.0)
            limit = required * (1 - args.margin / 100)
            if total > limit and total - limit > found.get(pin, (0, 0, 0, -1))[3]:
                found[pin] = (net, layer, total, total - limit, ratio, required)

if nets == 0 or pins == 0:
    sys.exit(f"no net or pin read from {args.report}")

with open(args.out, "w") as out:
    for pin, (net, layer, total, over, ratio, required) in sorted(found.items()):
        out.write(f"{pin}\n")
        print(f"antenna query: {pin} on {net}, {layer}: router {ratio:.1f} + macro {inside.get(pin, 0.0):.1f}"
              f" = {total:.1f} against {required:.0f} less {args.margin:g} %")
print(f"antenna query: {len(found)} pins of {pins} on {nets} nets above the limit less {args.margin:g} %,"
      f" {len(inside)} macro pins with their own ratio")
