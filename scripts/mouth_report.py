# Context pair figures of ktf
#
# Run with openroad -python on a placed or globally routed database:
#   openroad -python -no_splash -exit scripts/mouth_report.py <odb> [net list] [lengths]
#
# The context nets are the nets on a context macro's signal pins and the nets driven by
# the context read register, up to 30 pins. With a net list name the script writes their
# names there, and with the global-route lengths of report_wire_length read back it adds
# their routed length.

import collections
import re
import sys

import odb

design = sys.argv[1]
net_list = sys.argv[2] if len(sys.argv) > 2 else None
lengths_file = sys.argv[3] if len(sys.argv) > 3 else None
largest_net = 30
mouth_depth = 20.0
side_width = 25.0

database = odb.dbDatabase.create()
odb.read_db(database, design)
block = database.getChip().getBlock()
tech = database.getTech()
micron = block.getDbUnitsPerMicron()


def um(value):
    return value / micron


# Find the pair and the side that each half's read pins face
halves = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"),
                key=lambda inst: inst.getBBox().xMin())
if len(halves) != 2:
    sys.exit(f"expected two context macros, found {len(halves)}")
sides = []
for half in halves:
    box = half.getBBox()
    pin = half.findITerm("rd_out[0]").getBBox()
    sides.append("east" if pin.xMin() + pin.xMax() > box.xMin() + box.xMax() else "west")
    print(f"Pair: {half.getName()} at {um(box.xMin()):.3f} {um(box.yMin()):.3f} {half.getOrient()}, "
          f"pins facing {sides[-1]}")
first, second = (half.getBBox() for half in halves)
bottom = min(first.yMin(), second.yMin())
top = max(first.yMax(), second.yMax())
core = block.getCoreArea()

# Windows around the pair, in database units
depth = round(mouth_depth * micron)
side = round(side_width * micron)
windows = {
    "channel": (first.xMax(), core.yMin(), second.xMin(), top),
    "mouth": (first.xMax(), top, second.xMin(), top + depth),
    "over the pair": (first.xMin(), top, second.xMax(), top + depth),
    "east of the pair": (second.xMax(), core.yMin(), second.xMax() + side, top),
}
if bottom - core.yMin() > 0:
    windows["under the pair"] = (first.xMin(), core.yMin(), second.xMax(), bottom)


def overlap(box, window):
    x0, y0, x1, y1 = window
    width = min(box.xMax(), x1) - max(box.xMin(), x0)
    height = min(box.yMax(), y1) - max(box.yMin(), y0)
    return width * height if width > 0 and height > 0 else 0


# Density: cell area over row area in each window
for name, window in windows.items():
    rows = sum(overlap(row.getBBox(), window) for row in block.getRows())
    cells = sum(overlap(inst.getBBox(), window) for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.isPlaced())
    x0, y0, x1, y1 = window
    share = f"{100.0 * cells / rows:.1f}%" if rows else "no rows"
    print(f"Density: {name:17s} x {um(x0):7.2f} to {um(x1):7.2f}, y {um(y0):6.2f} to {um(y1):6.2f}: "
          f"{um(um(cells)):8.1f} of {um(um(rows)):8.1f} um2, {share}")

# Collect the context nets
nets = {}
for half in halves:
    for term in half.getITerms():
        net = term.getNet()
        if net is not None and net.getSigType() == "SIGNAL" and term.getMTerm().getName() != "clk":
            nets[net.getName()] = net
word_pattern = re.compile(r"u_context\.ctx_word\[\d+\]")
for inst in block.getInsts():
    if word_pattern.match(inst.getName().replace("\\", "")):
        for term in inst.getITerms():
            if term.isOutputSignal() and term.getNet() is not None:
                nets[term.getNet().getName()] = term.getNet()
nets = {name: net for name, net in nets.items() if len(net.getITerms()) + len(net.getBTerms()) <= largest_net}

# Add up their half-perimeters and count those that leave the pair's area
hpwl = 0
leaving = 0
for net in nets.values():
    boxes = [term.getBBox() for term in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]
    xs = [(box.xMin() + box.xMax()) // 2 for box in boxes]
    ys = [(box.yMin() + box.yMax()) // 2 for box in boxes]
    hpwl += max(xs) - min(xs) + max(ys) - min(ys)
    if max(ys) > top or max(xs) > second.xMax() + side:
        leaving += 1
print(f"Nets: {len(nets)} context nets, {leaving} reach beyond the pair's area, HPWL {um(hpwl):.0f} um")
if net_list:
    with open(net_list, "w") as file:
        file.write("\n".join(sorted(nets)) + "\n")

# Follow the read register's outputs and the write pins' inputs through buffers
def region(term):
    box = term.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    if y < top:
        return "channel" if first.xMax() <= x <= second.xMin() else "west" if x < first.xMin() else \
            "beside the pair" if x > second.xMax() else "pin edge"
    return "north of the pair" if x <= second.xMax() else "north-east"


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def loads(net, depth=0):
    found = []
    for term in net.getITerms():
        inst = term.getInst()
        if not term.isInputSignal():
            continue
        if is_buffer(inst) and depth < 10:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += loads(output.getNet(), depth + 1)
        else:
            found.append(term)
    return found


def source(net, depth=0):
    for term in net.getITerms():
        if term.isOutputSignal():
            inst = term.getInst()
            if is_buffer(inst) and depth < 10:
                for pin in inst.getITerms():
                    if pin.isInputSignal() and pin.getNet() is not None:
                        return source(pin.getNet(), depth + 1)
            return term
    return None


read_loads = collections.Counter()
for inst in block.getInsts():
    if word_pattern.match(inst.getName().replace("\\", "")):
        for term in inst.getITerms():
            if term.isOutputSignal() and term.getNet() is not None:
                read_loads.update(region(load) for load in loads(term.getNet())
                                  if not load.getMTerm().getName().startswith("SI"))
write_sources = collections.Counter()
for half in halves:
    for term in half.getITerms():
        if term.getMTerm().getName().startswith("wd_in") and term.getNet() is not None:
            driver = source(term.getNet())
            if driver is not None:
                write_sources[region(driver)] += 1
print("Loads: read register outputs, " + ", ".join(f"{count} {name}" for name, count in read_loads.most_common()))
print("Loads: write data sources, " + ", ".join(f"{count} {name}" for name, count in write_sources.most_common()))

# Read the routed lengths that report_wire_length wrote. A net whose pins share a GCell has
# no global route and counts as 0 um.
if lengths_file:
    routed = {}
    with open(lengths_file) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 3 and re.fullmatch(r"[\d.]+", fields[2]):
                routed[fields[1].replace("\\", "")] = float(fields[2])
    found = [routed[name.replace("\\", "")] for name in nets if name.replace("\\", "") in routed]
    print(f"Nets: {len(found)} of {len(nets)} with a global route, {sum(found):.0f} um, "
          f"{sum(found) / max(um(hpwl), 1):.2f} times the HPWL of all")

# Usage over capacity of the windows on each routing layer
grid = block.getGCellGrid()
if grid is not None and len(grid.getGridX()) > 1:
    grid_x = list(grid.getGridX())
    grid_y = list(grid.getGridY())
    for name, window in windows.items():
        x0, y0, x1, y1 = window
        columns = [index for index, x in enumerate(grid_x) if x0 <= x < x1]
        rows = [index for index, y in enumerate(grid_y) if y0 <= y < y1]
        figures = []
        for layer_name in ["M2", "M3", "M4", "M5", "M6", "M7"]:
            layer = tech.findLayer(layer_name)
            usage = sum(grid.getUsage(layer, x, y) for x in columns for y in rows)
            capacity = sum(grid.getCapacity(layer, x, y) for x in columns for y in rows)
            figures.append(f"{layer_name} {100.0 * usage / max(capacity, 1):.0f}%")
        print(f"Routing: {name:17s} {', '.join(figures)}")
