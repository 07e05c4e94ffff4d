import os
import sys

from openroad import Design, Tech

# target of the partition, and the range that the floorplan check allows around it
UTILIZATION = 0.52
TOLERANCE = 0.01


def fail(text):
    print(f"FAIL utilization: {text}")
    sys.exit(1)


if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    fail(f"no database at {sys.argv[1:]}")
try:
    allowance = float(os.environ["TREE_AND_REPAIR_ALLOWANCE"])
except (KeyError, ValueError):
    fail("TREE_AND_REPAIR_ALLOWANCE is not set to a number")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None or block.getName() != "eq_channel":
    fail(f"{sys.argv[1]} holds {block.getName() if block else 'no block'}, not eq_channel")
dbu = block.getDefUnits()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu ** 2
if core_area <= 0:
    fail("the core area is empty")


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu ** 2


# Fill is left out. Tree and repair buffers, tie cells and antenna diodes are cells.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
fill = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore() and inst.getMaster().getType() != "CORE_SPACER"]
others = len(block.getInsts()) - len(macros) - len(fill) - len(cells)
if not cells or len(macros) != 3 or others:
    fail(f"{len(cells)} cells, {len(macros)} macros and {others} other instances, expected cells and 3 SRAMs")

cell_area = sum(map(area, cells))
macro_area = sum(map(area, macros))
utilization = (cell_area + macro_area) / core_area
cell_utilization = cell_area / (core_area - macro_area)

# the floorplan check's range: the low end is the placement before the tree and repair have
# used their allowance
low = UTILIZATION * (cell_area + macro_area) / (cell_area * (1 + allowance) + macro_area) - TOLERANCE
high = UTILIZATION + TOLERANCE

print(f"database {sys.argv[1]}")
print(f"core {core_area:.0f} um2, {len(macros)} SRAMs {macro_area:.0f} um2, {len(cells)} cells {cell_area:.0f} um2, "
      f"{len(fill)} fill cells left out")
print(f"cells and macros over the core {100 * utilization:.1f}% (target {100 * UTILIZATION:.0f}%, "
      f"{100 * low:.1f}% to {100 * high:.1f}% allowed)")
print(f"cells over the core less the macros {100 * cell_utilization:.1f}%")
passed = low <= utilization <= high
print(f"{'PASS' if passed else 'FAIL'} utilization: {100 * utilization:.1f}% of the eq_channel core")
sys.exit(0 if passed else 1)
