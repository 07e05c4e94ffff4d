import collections
import os
import re
import sys

import numpy
import odb

level = os.environ["FIT_LEVEL"]
database_path = os.environ["FIT_ODB"]
spef_path = os.environ["FIT_SPEF"]
table_path = "flow/scripts/corner_rc.tcl"
layers = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Nets shorter than this are mostly pin access, and a layer with less routed length than this in a
# class of nets is left at the platform's value.
shortest_net_um = 20.0
least_layer_um = 10000.0


def fail(message):
    print("fit_rc: " + message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# cut resistances as sign-off takes them, from the flow's own table
corner_script = open(table_path).read()
match = re.search(r"set ::cut_resistance_ohm \{([^}]*)\}", corner_script)
if not match:
    fail("flow/scripts/corner_rc.tcl has no cut_resistance_ohm table")
words = match.group(1).split()
cut_ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}

# the platform's per-layer values, for comparison
platform = {}
for line in open(os.path.join(os.environ["PLATFORM_DIR"], "setRC.tcl")):
    match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
    if match:
        platform[match.group(1)] = (float(match.group(2)), float(match.group(3)))

# routed length per layer and via resistance of every signal and clock net
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDefUnits()
routed = {}
item = odb.dbWirePathShape()
path = odb.dbWirePath()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
        continue
    lengths = collections.Counter()
    via_ohms = 0.0
    walker = odb.dbWirePathItr()
    walker.begin(net.getWire())
    while walker.getNextPath(path):
        while walker.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                cuts = [box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
                if not cuts or cuts[0] not in cut_ohms:
                    fail("via %s on net %s has no cut of a known resistance" % (via.getName(), net.getName()))
                via_ohms += cut_ohms[cuts[0]] / len(cuts)
            else:
                # a segment's shape extends half its width past each end point
                width = shape.xMax() - shape.xMin()
                height = shape.yMax() - shape.yMin()
                lengths[shape.getTechLayer().getName()] += (max(width, height) - min(width, height)) / dbu
    routed[plain(net.getName())] = (net.getSigType(), lengths, via_ohms)

# total capacitance and summed resistance of each net in the SPEF
number_pattern = r"[0-9.eE+-]+"
names = {}
extracted = {}
cap_unit = None
res_unit = None
section = None
current = None
with open(spef_path) as spef:
    for number, line in enumerate(spef, 1):
        fields = line.split()
        if not fields or line.startswith("//"):
            continue
        if fields[0] == "*C_UNIT":
            cap_unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
        elif fields[0] == "*R_UNIT":
            res_unit = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2]]
        elif fields[0] == "*NAME_MAP":
            section = "map"
        elif fields[0] == "*D_NET":
            if len(fields) != 3 or not re.fullmatch(number_pattern, fields[2]):
                fail("%s line %d not understood: %s" % (spef_path, number, line.strip()))
            if cap_unit is None or res_unit is None:
                fail("%s has no capacitance or resistance unit ahead of its nets" % spef_path)
            current = [float(fields[2]) * cap_unit, 0.0]
            extracted[plain(names.get(fields[1], fields[1]))] = current
            section = None
        elif fields[0] in ("*PORTS", "*CONN", "*CAP"):
            section = "skip"
        elif fields[0] == "*RES":
            section = "res"
        elif fields[0] == "*END":
            section = None
            current = None
        elif section == "map" and len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1]
        elif section == "res" and len(fields) == 4 and re.fullmatch(number_pattern, fields[3]):
            current[1] += float(fields[3]) * res_unit
        elif section == "skip" or (section is None and fields[0].startswith("*")):
            continue
        else:
            fail("%s line %d not understood: %s" % (spef_path, number, line.strip()))
if not extracted:
    fail("%s has no nets" % spef_path)

# The final stage renames a net that shares its name with a tree buffer, before extraction.
for name in list(routed):
    if name not in extracted and name + "_net" in extracted:
        routed[name + "_net"] = routed.pop(name)
unmatched = [name for name in routed if name not in extracted]
if len(unmatched) > 0.001 * len(routed):
    fail("%d routed nets have no parasitics in %s, for example %s" % (len(unmatched), spef_path, unmatched[:3]))


def fit(kind):
    rows = [(lengths, via_ohms, extracted[name]) for name, (sig_type, lengths, via_ohms) in routed.items()
            if sig_type == kind and name in extracted and sum(lengths.values()) >= shortest_net_um]
    totals = {layer: sum(row[0][layer] for row in rows) for layer in layers}
    fitted = [layer for layer in layers if totals[layer] >= least_layer_um]
    length = numpy.array([[row[0][layer] for layer in fitted] for row in rows])
    other = numpy.array([sum(row[0].values()) for row in rows]) - length.sum(axis=1)
    via = numpy.array([row[1] for row in rows])
    cap = numpy.array([row[2][0] for row in rows])
    res = numpy.array([row[2][1] for row in rows])

    # Plain least squares, so that long nets weigh as their wire does. Weighting by the inverse of
    # each net's capacitance left nets over 300 um estimated 9 percent low at the median.
    cap_per_um = numpy.linalg.lstsq(length, cap, rcond=None)[0]
    res_per_um = numpy.linalg.lstsq(length, res - via, rcond=None)[0]
    if (cap_per_um <= 0).any() or (res_per_um <= 0).any():
        fail("%s nets: a fitted value is not positive (%s, %s)" % (kind, cap_per_um, res_per_um))
    cap_ratio = (length @ cap_per_um) / cap
    res_ratio = (length @ res_per_um + via) / res
    long_nets = length.sum(axis=1) > 300
    ratios = [("capacitance", cap_ratio), ("capacitance over 300 um", cap_ratio[long_nets]), ("resistance", res_ratio)]

    # the platform's values on the same nets, where it has all the fitted layers
    if set(fitted) <= set(platform):
        platform_cap = numpy.array([platform[layer][1] for layer in fitted])
        platform_res = numpy.array([platform[layer][0] * 1e3 for layer in fitted])
        ratios.append(("capacitance, platform", (length @ platform_cap) / cap))
        ratios.append(("resistance, platform", (length @ platform_res + via) / res))

    # one value per micron for estimates that have no layers and no vias
    wire_length = length.sum()
    single = (float((length.sum(axis=0) @ cap_per_um) / wire_length), float(res.sum() / (wire_length + other.sum())),
              float((length.sum(axis=0) @ res_per_um) / wire_length))
    return {
        "nets": len(rows), "totals": totals, "fitted": dict(zip(fitted, zip(res_per_um / 1e3, cap_per_um))),
        "quality": [(what, numpy.median(ratio), *numpy.percentile(ratio, [10, 90])) for what, ratio in ratios],
        "single": single,
    }


results = {kind: fit(kind) for kind in ("SIGNAL", "CLOCK")}
for kind, result in results.items():
    print("%s nets: %d of at least %.0f um" % (kind.lower(), result["nets"], shortest_net_um))
    for layer in layers:
        if layer in result["fitted"]:
            res_value, cap_value = result["fitted"][layer]
            print("  %-9s %9.0f um  %.4e kohm/um  %.4e pF/um" % (layer, result["totals"][layer], res_value, cap_value))
        else:
            print("  %-9s %9.0f um  not fitted" % (layer, result["totals"][layer]))
    for what, median, low, high in result["quality"]:
        print("  estimate/extracted %s: median %.3f, 10th to 90th percentile %.3f to %.3f" % (what, median, low, high))
    cap_value, res_with_vias, res_wire = result["single"]
    print("  one value: %.4e pF/um, %.4e kohm/um with vias (%.4e kohm/um wire alone)" %
          (cap_value, res_with_vias / 1e3, res_wire / 1e3))

# The layers take the signal nets' values, since set_layer_rc serves both classes. The single values
# serve estimates along Steiner trees, which have no vias, so their resistance includes the vias'.
entry = ["%s {%.5e %.5e}" % ((layer,) + results["SIGNAL"]["fitted"][layer]) for layer in layers
         if layer in results["SIGNAL"]["fitted"]]
for kind, result in results.items():
    cap_value, res_with_vias, res_wire = result["single"]
    entry.append("%s {%.5e %.5e}" % (kind.lower(), res_with_vias / 1e3, cap_value))
line = "  %s {%s}" % (level, " ".join(entry))

# the level's line in corner_rc.tcl's table, replaced or added
table = re.search(r"^set ::fitted_rc \{\n(.*?)^\}$", corner_script, re.M | re.S)
if not table:
    fail("%s has no fitted_rc table" % table_path)
rows = [row for row in table.group(1).splitlines() if row.split()[:1] != [level]]
rows.append(line)
body = "".join(row + "\n" for row in sorted(rows))
with open(table_path, "w") as script:
    script.write(corner_script[:table.start(1)] + body + corner_script[table.end(1):])
print("%s: %s" % (table_path, line.strip()))
