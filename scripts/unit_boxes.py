# Unit of every placed cell of ktf
#
# Run with openroad -python:
#   openroad -python -no_splash -exit scripts/unit_boxes.py <odb> <output>
#
# Writes one line a cell, "unit x0 y0 x1 y1" in um, for scripts/place_image.py, with the die,
# the macros and the placement blockages under the units "die", "macro" and "blockage". Synthesis
# names most cells _123_, so a cell without a unit prefix takes the unit that most of its
# neighbours on small nets have, repeated until nothing changes.

import collections
import re
import sys

import odb

design = sys.argv[1]
output = sys.argv[2]

units = ["u_update", "u_search", "u_predictor", "u_context", "u_grid", "u_reciprocal",
         "u_scheduler", "u_intake", "u_track_out", "u_csr", "u_loader"]
buffer_pattern = re.compile(r"(clkbuf_|delaybuf_|ktf_axi_balance|load_slew|scan_enable_buffer|scan_out_buffer|"
                            r"(clkload|clone|hold|input|output|place|rebuffer|split|wire)\d)")
largest_net = 24

database = odb.dbDatabase.create()
odb.read_db(database, design)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# Name the cells that carry a unit or are buffers of the flow
unit_of = {}
free = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP") or inst.getName().startswith("TAP_"):
        continue
    name = inst.getName().replace("\\", "")
    prefix = name.split(".")[0]
    if prefix in units:
        unit_of[inst.getId()] = prefix
    elif buffer_pattern.match(name):
        unit_of[inst.getId()] = "buffers"
    elif name.startswith("_"):
        free.append(inst)
    else:
        unit_of[inst.getId()] = "other"
print(f"Units: {len(unit_of)} cells named, {len(free)} to label from their neighbours")

# Spread the units over small nets, never through the flow's buffers
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK", "RESET", "SCAN"):
        continue
    terms = net.getITerms()
    if len(terms) < 2 or len(terms) > largest_net:
        continue
    ids = [term.getInst().getId() for term in terms]
    for index in ids:
        neighbours[index].extend(other for other in ids if other != index)

pending = {inst.getId(): inst for inst in free}
rounds = 0
while pending:
    changed = {}
    for index in pending:
        votes = collections.Counter(unit_of[other] for other in neighbours[index]
                                    if unit_of.get(other) not in (None, "buffers"))
        if votes:
            changed[index] = votes.most_common(1)[0][0]
    if not changed:
        break
    unit_of.update(changed)
    for index in changed:
        del pending[index]
    rounds += 1
print(f"Units: {rounds} rounds, {len(pending)} cells left without a unit")

# Write the boxes and the count of each unit
counts = collections.Counter()


def write_box(file, unit, box):
    file.write(f"{unit} {box.xMin() / micron:.3f} {box.yMin() / micron:.3f} "
               f"{box.xMax() / micron:.3f} {box.yMax() / micron:.3f}\n")


with open(output, "w") as file:
    write_box(file, "die", block.getDieArea())
    for blockage in block.getBlockages():
        write_box(file, "blockage", blockage.getBBox())
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            write_box(file, "macro", inst.getBBox())
            continue
        unit = unit_of.get(inst.getId(), "other" if inst.getId() in pending else None)
        if unit is None:
            continue
        write_box(file, unit, inst.getBBox())
        counts[unit] += 1
for unit, count in counts.most_common():
    print(f"Units: {unit:12s} {count:7d} cells")
print(f"Units: wrote {output}")
