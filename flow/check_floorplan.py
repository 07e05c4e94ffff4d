import os
import sys

import odb
from openroad import Design, Tech

# targets of the floorplan and scan plan
UTILIZATION = 0.52
ALLOWANCE = 0.15
UTILIZATION_TOLERANCE = 0.01
PARTITION_CHANNEL_UM = 60.0
TOP_LAYER = {"eq_channel": "Metal5", "brx": "TopMetal1"}
SUPPLY_PIN_LAYER = {"eq_channel": "TopMetal1", "brx": "TopMetal2"}
SUPPLY_LAYERS = {"eq_channel": {"Metal1", "Metal5", "TopMetal1"}, "brx": {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}}
SCAN_DOMAINS = {
    "eq_channel": {"clk_core": [0, 1, 2, 3]},
    "brx": {"clk_core": [16, 17, 18, 19, 20], "clk_chn": [21], "clk_cfg": [22, 23]},
}
PASS_THROUGH_CHAINS = {"brx": 16}
CHANNEL_CHAINS = 4

failures = 0


def report(passed, item, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def um(value):
    return value / dbu


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate")


def signal_loads(net):
    """Input pins on a net, seen through buffers."""
    loads = []
    if net is None:
        return loads
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    loads.extend(signal_loads(out.getNet()))
        else:
            loads.append(iterm)
    return loads


def output_ports(net):
    """Output ports on a net, seen through buffers."""
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"] if net else []
    for iterm in net.getITerms() if net else []:
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    ports.extend(output_ports(out.getNet()))
    return ports


database = sys.argv[1]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDefUnits()
level = block.getName()
if level not in TOP_LAYER:
    sys.exit(f"FAIL level: {level} is neither eq_channel nor brx")

die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
halo = float(os.environ["MACRO_HALO"])

# utilization
area = lambda inst: um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
core_area = (core[2] - core[0]) * (core[3] - core[1])
utilization = (sum(map(area, cells)) + sum(map(area, macros))) / core_area
if level == "eq_channel":
    setting = float(os.environ["PARTITION_UTILIZATION"])
    allowance = float(os.environ["TREE_AND_REPAIR_ALLOWANCE"])
    report(setting == UTILIZATION and allowance == ALLOWANCE, "utilization setting",
           f"{setting:.2f} with an allowance of {allowance:.2f} ({UTILIZATION:.2f} and {ALLOWANCE:.2f} planned)")
    # before the tree and hold repair the cells have not yet grown into their allowance
    cell_area = sum(map(area, cells))
    macro_area = sum(map(area, macros))
    low = UTILIZATION * (cell_area + macro_area) / (cell_area * (1 + ALLOWANCE) + macro_area) - UTILIZATION_TOLERANCE
    high = UTILIZATION + UTILIZATION_TOLERANCE
    report(low <= utilization <= high, "utilization",
           f"{100 * utilization:.1f}% placed, {100 * low:.1f}% to {100 * high:.1f}% allowed")
else:
    free = core_area - sum(map(area, macros))
    report(True, "utilization", f"{100 * sum(map(area, cells)) / free:.1f}% of the core outside the macros, no target "
           "at the top")

# outline
ratio = (die[3] - die[1]) / (die[2] - die[0])
wanted_ratio = 1.5 if level == "eq_channel" else 0.5
report(abs(ratio - wanted_ratio) <= 0.01 * wanted_ratio, "outline",
       f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, height over width {ratio:.3f} ({wanted_ratio} planned)")

# keep-outs
crowded = []
for macro in macros:
    zone = grown(box_um(macro.getBBox()), halo - 0.01)
    inside = [cell.getName() for cell in cells if cell.isPlaced() and overlaps(zone, box_um(cell.getBBox()))]
    rows = [row.getName() for row in block.getRows() if overlaps(zone, box_um(row.getBBox()))]
    if inside or rows:
        crowded.append(f"{macro.getName()} ({len(inside)} cells, {len(rows)} rows)")
report(not crowded, "keep-outs", f"{halo} um around {len(macros)} macros" + (": " + ", ".join(crowded) if crowded else ""))

# macro placement and orientation
def macro_named(fragment):
    found = [macro for macro in macros if fragment in macro.getName()]
    return found[0] if len(found) == 1 else None


def near(a, b, tolerance=1.0):
    return abs(a - b) <= tolerance


if level == "eq_channel":
    north, middle, survivor = (macro_named(name) for name in ("burst_ram0", "burst_ram1", "survivor_ram"))
    if None in (north, middle, survivor) or len(macros) != 3:
        report(False, "macro orientation", f"expected burst_ram0, burst_ram1 and survivor_ram, found {len(macros)} macros")
    else:
        orients = [north.getOrient(), middle.getOrient(), survivor.getOrient()]
        report(orients == ["R0", "MX", "R0"], "macro orientation",
               f"burst_ram0 {orients[0]}, burst_ram1 {orients[1]}, survivor_ram {orients[2]} (R0, MX, R0 planned)")
        n, m, s = (box_um(inst.getBBox()) for inst in (north, middle, survivor))
        channel = n[1] - m[3]
        gap = m[1] - s[3]
        flush = near(n[3], core[3]) and all(near(b[0], core[0]) for b in (n, m, s))
        report(flush, "macro stack", f"north edge {core[3] - n[3]:.2f} um from the core, west edges {n[0] - core[0]:.2f}, "
               f"{m[0] - core[0]:.2f}, {s[0] - core[0]:.2f} um from the core")
        report(near(channel, float(os.environ["PIN_CHANNEL"]), 2.0), "pin channel",
               f"{channel:.2f} um between burst_ram0 and burst_ram1")
        report(0 <= gap <= 2 * halo, "back to back", f"{gap:.2f} um between burst_ram1 and survivor_ram")
        group = block.findGroup("pin_channel")
        if group is None or group.getRegion() is None:
            report(False, "channel contents", "no pin_channel group and region")
        else:
            box = box_um(list(group.getRegion().getBoundaries())[0])
            members = {inst.getName() for inst in group.getInsts()}
            wrappers = tuple(inst.getName().rsplit("/", 1)[0] + "/" for inst in (north, middle))
            astray = [name for name in members if not contains(box, box_um(block.findInst(name).getBBox()))]
            missing = [cell.getName() for cell in cells if cell.getName().startswith(wrappers)
                       and cell.getMaster().getName().startswith("sg13g2_sdf") and cell.getName() not in members]
            intruders = [cell.getName() for cell in cells
                         if cell.getName() not in members and overlaps(box, box_um(cell.getBBox()))]
        report(not astray and not missing and not intruders, "channel contents",
                   f"{len(members)} wrapper cells of burst_ram0 and burst_ram1 in the pin channel, {len(astray)} outside it, "
                   f"{len(missing)} read registers not assigned, {len(intruders)} other cells in it")
else:
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "eq_channel"),
                        key=lambda inst: inst.getBBox().xMin())
    memories = sorted((inst for inst in macros if inst.getMaster().getName().startswith("RM_IHPSG13_1P_512x64")),
                      key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in partitions]
    orients = [inst.getOrient() for inst in partitions] + [inst.getOrient() for inst in memories]
    report(len(partitions) == 4 and len(memories) == 4 and orients == ["R0"] * 4 + ["MX"] * 4,
           "macro orientation", f"partitions {orients[:len(partitions)]}, user-state SRAMs {orients[len(partitions):]} "
           "(R0 and MX planned)")
    boxes = [box_um(inst.getBBox()) for inst in partitions]
    gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    report(names == sorted(names) and all(near(b[3], core[3]) for b in boxes)
           and all(near(g, PARTITION_CHANNEL_UM) for g in gaps), "partition row",
           f"{', '.join(names)} west to east, channels {', '.join(f'{g:.2f}' for g in gaps)} um, "
           f"north edges {', '.join(f'{core[3] - b[3]:.2f}' for b in boxes)} um from the core")
    plain = [cell.getName() for cell in cells
             if any(overlaps((boxes[i][2], boxes[i][1], boxes[i + 1][0], boxes[i][3]), box_um(cell.getBBox()))
                    for i in range(len(boxes) - 1))]
    report(not plain, "plain channels", f"{len(plain)} cells between partitions")
    centre = (die[0] + die[2]) / 2
    memory_boxes = [box_um(inst.getBBox()) for inst in memories]
    sides = [b[2] <= centre for b in memory_boxes]
    report(len(memories) == 4 and sides == [True, True, False, False]
           and all(near(b[1], core[1]) for b in memory_boxes), "user-state SRAMs",
           f"{sum(sides)} west and {len(sides) - sum(sides)} east of the register file, south edges "
           f"{', '.join(f'{b[1] - core[1]:.2f}' for b in memory_boxes)} um from the core")

# pin sides
def pin_box(bterm):
    pins = list(bterm.getBPins())
    return box_um(pins[0].getBBox()) if pins else None


def side(box):
    if box is None:
        return "unplaced"
    if near(box[1], die[1], 0.01):
        return "south"
    if near(box[3], die[3], 0.01):
        return "north"
    if near(box[0], die[0], 0.01):
        return "west"
    if near(box[2], die[2], 0.01):
        return "east"
    return "inside"


signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
centre = (die[0] + die[2]) / 2
misplaced = []
for bterm in signal_ports:
    name = bterm.getName()
    box = pin_box(bterm)
    where = side(box)
    middle_x = (box[0] + box[2]) / 2 if box else 0
    if level == "eq_channel":
        wanted = "south"
        if name.startswith("burst_") and middle_x >= centre:
            where = "east half"
        if name.startswith("soft_") and middle_x <= centre:
            where = "west half"
        if name == "clk_core" and not near(middle_x, centre, 5.0):
            where = f"{middle_x - centre:.2f} um from the centre"
    else:
        wanted = "west" if name.startswith("in_") or name == "clk_chn" else "east" if name.startswith("out_") else "south"
        if name == "clk_core" and where == "south" and middle_x > die[0] + 0.1 * (die[2] - die[0]):
            where = "south, not at the west end"
    if where != wanted:
        misplaced.append(f"{name} {where}")
report(not misplaced, "pin sides", f"{len(signal_ports)} ports" + (": " + ", ".join(misplaced[:10]) if misplaced else ""))

# routing layers
layer_order = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
top_layer = TOP_LAYER[level]
settings = (os.environ["MAX_ROUTING_LAYER"], os.environ["SUPPLY_PIN_LAYER"])
report(settings == (top_layer, SUPPLY_PIN_LAYER[level]), "layer settings",
       f"signals up to {settings[0]}, supply pins on {settings[1]} ({top_layer} and {SUPPLY_PIN_LAYER[level]} planned)")
high = [bterm.getName() for bterm in signal_ports for pin in bterm.getBPins() for shape in pin.getBoxes()
        if layer_order.index(shape.getTechLayer().getName()) > layer_order.index(top_layer)]
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getName() in layer_order \
                and layer_order.index(layer.getName()) > layer_order.index(top_layer):
            high.append(net.getName())
            break
report(not high, "signal layers", f"Metal1 to {top_layer}" + (": " + ", ".join(high[:10]) if high else ""))
supply_layers = set()
supply_pin_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                supply_layers.add(shape.getTechLayer().getName())
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                supply_pin_layers.add(shape.getTechLayer().getName())
report(supply_layers <= SUPPLY_LAYERS[level] and supply_pin_layers == {SUPPLY_PIN_LAYER[level]}, "supply layers",
       f"grid on {', '.join(sorted(supply_layers))}, pins on {', '.join(sorted(supply_pin_layers)) or 'none'}")

# scan chains
for library in os.environ["LIB_FILES"].split():
    design.evalTclString(f"read_liberty {library}")
design.evalTclString(f"read_sdc {os.environ['FUNC_SDC']}")
domain_of = {}
for clock in SCAN_DOMAINS[level]:
    names = design.evalTclString(
        f"join [lmap cell [all_registers -clock [get_clocks {clock}] -edge_triggered -cells] {{get_full_name $cell}}] \\n")
    for name in names.split("\n"):
        domain_of.setdefault(name.replace("\\", ""), set()).add(clock)

chains = {}
for index in sorted(i for indices in SCAN_DOMAINS[level].values() for i in indices):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    chain = []
    loads = signal_loads(scan_in.getNet()) if scan_in else []
    while len(loads) == 1 and loads[0].getMTerm().getName() == "SCD" and len(chain) <= len(insts):
        flop = loads[0].getInst()
        chain.append(flop)
        q_net = flop.findITerm("Q").getNet()
        loads = [load for load in signal_loads(q_net) if load.getMTerm().getName() == "SCD"]
    ends = output_ports(chain[-1].findITerm("Q").getNet()) if chain else []
    chains[index] = (chain, [bterm.getName() for bterm in ends])

flops = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_sdf")]
plain = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_df")]
on_chains = sum(len(chain) for chain, _ in chains.values())
complete = [index for index, (chain, ends) in chains.items() if chain and f"scan_out[{index}]" in ends]
report(len(complete) == len(chains) and on_chains == len(flops) and not plain, "scan chains",
       f"{len(complete)} of {len(chains)} chains from scan_in to scan_out, {on_chains} of {len(flops)} scan flops, "
       f"{len(plain)} flops without scan, lengths {', '.join(str(len(chain)) for chain, _ in chains.values())}")

impure = []
for clock, indices in SCAN_DOMAINS[level].items():
    for index in indices:
        others = {domain for flop in chains[index][0]
                  for domain in domain_of.get(flop.getName().replace("\\", ""), {"no clock"})} - {clock}
        if others:
            impure.append(f"chain {index} on {clock} also holds {', '.join(sorted(others))}")
report(not impure, "chain domains", "; ".join(impure) if impure else
       ", ".join(f"{clock} {indices[0]} to {indices[-1]}" for clock, indices in SCAN_DOMAINS[level].items()))

sync_ends = [f"chain {index} ends on {chain[-1].getName()}" for index, (chain, _) in chains.items()
             if chain and "stage1" in chain[-1].getName()]
report(not sync_ends, "chain ends", "; ".join(sync_ends) if sync_ends else "no chain ends on a synchronizer's first stage")

scan_enable = block.findBTerm("scan_en")
enabled = {load.getInst().getName() for load in signal_loads(scan_enable.getNet()) if load.getMTerm().getName() == "SCE"}
enabled_flops = [flop for flop in flops if flop.getName() in enabled]
report(len(enabled_flops) == len(flops), "scan enable", f"{len(enabled_flops)} of {len(flops)} scan flops on scan_en")

if level in PASS_THROUGH_CHAINS:
    broken = []
    for index in range(PASS_THROUGH_CHAINS[level]):
        channel = f"u_channel{index // CHANNEL_CHAINS}"
        pin = f"scan_in[{index % CHANNEL_CHAINS}]"
        loads = signal_loads(block.findBTerm(f"scan_in[{index}]").getNet())
        if not any(load.getInst().getName() == channel and load.getMTerm().getName() == pin for load in loads):
            broken.append(f"scan_in[{index}]")
        driver = block.findInst(channel).findITerm(f"scan_out[{index % CHANNEL_CHAINS}]") if block.findInst(channel) else None
        if driver is None or f"scan_out[{index}]" not in [b.getName() for b in output_ports(driver.getNet())]:
            broken.append(f"scan_out[{index}]")
    report(not broken, "partition chains", f"{PASS_THROUGH_CHAINS[level]} chains through the partitions"
           + (": " + ", ".join(broken) if broken else ""))

print(f"{'FAIL' if failures else 'PASS'} {level}: {failures} of the items failed")
sys.exit(1 if failures else 0)
