# Read-back of the ktf GDS
# Run as: klayout -zz -r gds_check.py -rd gds=FILE -rd lef=ABSTRACT

import re
import sys

import pya


def fail(message):
    print(f"GDS FAIL {message}")
    sys.exit(1)


# Take the outline from the abstract
with open(lef) as abstract:
    match = re.search(r"^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", abstract.read(), re.M)
if not match:
    fail(f"{lef} has no SIZE")
width, height = float(match.group(1)), float(match.group(2))

# Read the layout
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} cannot be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
print(f"GDS: {gds}, top cells {tops}, {layout.cells()} cells, {layout.layers()} layers, dbu {layout.dbu} um")
if tops != ["ktf"]:
    fail(f"top cells are {tops}, not ktf alone")
top = layout.top_cell()

# Compare the outline
box = top.dbbox()
print(f"GDS: extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, abstract {width:.3f} x {height:.3f} um")
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
    fail("the extent differs from the abstract's outline")

# Count the placed cells by kind
kinds = {"filler": 0, "tap": 0, "sram": 0, "logic and via": 0}
for instance in top.each_inst():
    name = instance.cell.name
    count = instance.size() if instance.is_regular_array() else 1
    if name.startswith(("FILLER", "DECAP")):
        kinds["filler"] += count
    elif name.startswith("TAPCELL"):
        kinds["tap"] += count
    elif name.startswith("fakeram"):
        kinds["sram"] += count
    else:
        kinds["logic and via"] += count
print("GDS: " + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))
if not kinds["filler"] or not kinds["tap"] or kinds["sram"] != 10 or not kinds["logic and via"]:
    fail("fillers, taps, the 10 SRAMs or the logic are missing")

# Look for empty cell views, which a missing GDS of a cell leaves
# The platform ships no layout for the fakeram SRAMs, so their cells stay empty, and the chip's
# stream-out must put the memories' own layout in their place.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
placeholders = sorted(name for name in empty if name.startswith("fakeram"))
others = sorted(set(empty) - set(placeholders))
print(f"GDS: empty SRAM cells {placeholders}")
if others:
    fail(f"{len(others)} other cells have no shapes, such as {others[:3]}")
print("GDS: read back")
