import re
import sys

import odb

odb_path, lef_path = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()

# gate area of the loads and diffusion area of the drivers and diodes on each signal pin's net,
# summed over the cells' own pin models
areas = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    gate = diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model:
            gate += sum(area for area, layer in model.getGateArea())
        diff += sum(area for area, layer in mterm.getDiffArea())
    areas[bterm.getName()] = (gate, diff)

# the values go after USE SIGNAL, in the form of the cells' own LEF, on the layer of the pin's port
out = []
pin = use = None
written = set()
for line in open(lef_path).read().split("\n"):
    match = re.match(r"\s*PIN\s+(\S+)", line)
    if match:
        pin = match.group(1).replace("\\", "")
        use = None
    elif pin and re.match(r"\s*USE\s+SIGNAL\s*;", line):
        use = len(out)
    elif pin and use is not None and re.match(r"\s*LAYER\s+(\S+)\s*;", line):
        layer = re.match(r"\s*LAYER\s+(\S+)", line).group(1)
        if pin not in areas:
            sys.exit(f"pin {pin} of the abstract is not a signal pin of {odb_path}")
        gate, diff = areas[pin]
        indent = out[use][: len(out[use]) - len(out[use].lstrip())]
        values = [f"{indent}ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;",
                  f"{indent}ANTENNAMODEL OXIDE1 ;",
                  f"{indent}  ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;"]
        out[use + 1:use + 1] = values
        written.add(pin)
        pin = use = None
    out.append(line)

missing = set(areas) - written
if missing:
    sys.exit(f"no antenna values written for {len(missing)} pins, such as {sorted(missing)[:3]}")
open(lef_path, "w").write("\n".join(out))
print(f"antenna values on {len(written)} pins of {lef_path}")
