# Global-route congestion map of ktf
#
# Run with openroad -python on a database written after global routing, which keeps the
# router's usage and capacity of every GCell:
#   openroad -python -no_splash -exit scripts/congestion_image.py <odb> <png> [layers] [window]
#
# Each square of the map sums usage and capacity over window x window GCells. Layers that a
# macro blocks count its tracks as used, so M1 to M4 read full over the SRAMs.

import struct
import sys
import zlib

import odb

design = sys.argv[1]
image = sys.argv[2]
layer_names = sys.argv[3].split(",") if len(sys.argv) > 3 else ["M3", "M4", "M5", "M6"]
window = int(sys.argv[4]) if len(sys.argv) > 4 else 4

# Colour bands of usage over capacity, the last one for overflow
bands = [
    (0.50, (255, 255, 255)),
    (0.70, (200, 225, 245)),
    (0.85, (120, 180, 230)),
    (0.95, (250, 215, 90)),
    (1.00, (245, 140, 40)),
    (None, (200, 20, 20)),
]
no_capacity = (90, 90, 90)
outline = (0, 0, 0)
margin = (235, 235, 235)
scale = 4
gap = 12


def band(usage, capacity):
    if capacity <= 0:
        return len(bands) if usage == 0 else len(bands) - 1
    ratio = usage / capacity
    for index, (limit, _) in enumerate(bands):
        if limit is None or ratio <= limit:
            return index


def write_png(path, pixels, width, height, palette):
    rows = b"".join(b"\x00" + bytes(pixels[y * width:(y + 1) * width]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, design)
block = database.getChip().getBlock()
tech = database.getTech()
micron = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"{design} has no GCell grid, so it was not globally routed")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
columns = len(grid_x)
rows = len(grid_y)
print(f"Congestion: {columns} x {rows} GCells of {(grid_x[1] - grid_x[0]) / micron:.3f} um in {design}")

# Read usage and capacity layer by layer, summed over windows
columns = (len(grid_x) + window - 1) // window
rows = (len(grid_y) + window - 1) // window
maps = []
for name in layer_names:
    layer = tech.findLayer(name)
    if layer is None:
        sys.exit(f"no layer {name}")
    usage = [[0] * columns for _ in range(rows)]
    capacity = [[0] * columns for _ in range(rows)]
    over = 0
    for y in range(len(grid_y)):
        for x in range(len(grid_x)):
            used = grid.getUsage(layer, x, y)
            tracks = grid.getCapacity(layer, x, y)
            usage[y // window][x // window] += used
            capacity[y // window][x // window] += tracks
            over += max(0, used - tracks)
    cells = [[band(usage[y][x], capacity[y][x]) for x in range(columns)] for y in range(rows)]
    full = sum(row.count(len(bands) - 2) + row.count(len(bands) - 1) for row in cells)
    total_usage = sum(map(sum, usage))
    total_capacity = sum(map(sum, capacity))
    print(f"Congestion: {name} usage {100.0 * total_usage / max(total_capacity, 1):.1f}%, "
          f"{over:.0f} tracks over, {full} of {rows * columns} windows above 95%")
    maps.append(cells)

# Panels two a row, north up
panel_width = columns * scale
panel_height = rows * scale
panels_across = min(2, len(maps))
panels_down = (len(maps) + panels_across - 1) // panels_across
width = panels_across * panel_width + (panels_across + 1) * gap
height = panels_down * panel_height + (panels_down + 1) * gap
palette = [colour for _, colour in bands] + [no_capacity, outline, margin]
outline_index = len(bands) + 1
pixels = bytearray([len(bands) + 2]) * (width * height)
step_x = (grid_x[1] - grid_x[0]) * window / scale
step_y = (grid_y[1] - grid_y[0]) * window / scale
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def frame(left, top, x0, y0, x1, y1):
    x0, x1 = (max(0, min(panel_width - 1, int(x))) for x in (x0, x1))
    y0, y1 = (max(0, min(panel_height - 1, int(y))) for y in (y0, y1))
    for x in range(x0, x1 + 1):
        pixels[(top + y0) * width + left + x] = outline_index
        pixels[(top + y1) * width + left + x] = outline_index
    for y in range(y0, y1 + 1):
        pixels[(top + y) * width + left + x0] = outline_index
        pixels[(top + y) * width + left + x1] = outline_index


for number, cells in enumerate(maps):
    left = gap + (number % panels_across) * (panel_width + gap)
    top = gap + (number // panels_across) * (panel_height + gap)
    for y in range(rows):
        for x in range(columns):
            for dy in range(scale):
                start = (top + (rows - 1 - y) * scale + dy) * width + left + x * scale
                pixels[start:start + scale] = bytes([cells[y][x]]) * scale

    # Frame the panel and the macros
    frame(left, top, 0, 0, panel_width - 1, panel_height - 1)
    for box in macros:
        frame(left, top, (box.xMin() - grid_x[0]) / step_x, panel_height - 1 - (box.yMax() - grid_y[0]) / step_y,
              (box.xMax() - grid_x[0]) / step_x, panel_height - 1 - (box.yMin() - grid_y[0]) / step_y)

write_png(image, pixels, width, height, palette)
print(f"Congestion: wrote {image}, panels {', '.join(layer_names)} from the top left")
