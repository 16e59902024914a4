import math
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("top", "slice"):
    sys.exit("usage: picture.py top|slice GDS PNG [SPARES]")
level, gds_file, png_file = sys.argv[1:4]
spare_file = sys.argv[4] if len(sys.argv) == 5 else None
platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# PICTURE SETTINGS
width = {"top": 800, "slice": 500}[level]
supply_names = {"top": ["M8", "M9"], "slice": ["M5", "M6"]}[level]
fill_cells = ["FILLER*", "TAPCELL*", "DECAP*"]
density_steps = 5
die_colour = (200, 200, 200)
block_rows = (214, 230, 206)
block_logic = (70, 140, 70)
own_rows = {"top": (236, 222, 196), "slice": block_rows}[level]
own_logic = {"top": (196, 120, 40), "slice": block_logic}[level]
block_frame = (40, 40, 40)
macro_colours = {
    "fakeram_256x64": (120, 80, 170),  # line bank
    "fakeram_256x128": (40, 110, 170),  # coefficient table
}
macro_frame = (20, 20, 40)
supply_colours = {"M5": (200, 30, 30), "M6": (30, 30, 30), "M8": (200, 30, 30), "M9": (30, 30, 30)}
supply_alpha = 0.5

# KIT LAYERS
# The layer numbers are taken from the DEF layer map of the kit's KLayout technology.
with open(os.path.join(platform_dir, "KLayout", "asap7.lyt")) as handle:
    layer_numbers = {name: (int(number), int(datatype))
                     for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read())}

# LAYOUT
# Only the outline, cell boundary and supply layers are read, which halves the load time of the top.
used_names = ["DIEAREA", "BOUNDARY"] + supply_names
layer_map = db.LayerMap()
for index, name in enumerate(used_names):
    layer_map.map(db.LayerInfo(*layer_numbers[name]), index)
options = db.LoadLayoutOptions()
options.set_layer_map(layer_map, False)
layout = db.Layout()
layout.read(gds_file, options)
layer = {name: layout.find_layer(db.LayerInfo(*layer_numbers[name])) for name in used_names}
top = layout.top_cell()

# PIXEL GRID
die = top.bbox_per_layer(layer["DIEAREA"])
pixel = round(die.width() / width)
height = round(die.height() / pixel)
step = db.Vector(pixel, pixel)
pixel_area = float(pixel * pixel)


def coverage(region):
    raster = region.rasterize(die.p1, step, step, width, height)
    return numpy.clip(numpy.array(raster)[::-1] / pixel_area, 0.0, 1.0)


def box_coverage(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return coverage(region)


def cell_boundaries(min_depth, max_depth, logic_only):
    shapes = top.begin_shapes_rec(layer["BOUNDARY"])
    shapes.min_depth = min_depth
    if max_depth is not None:
        shapes.max_depth = max_depth
    if logic_only:
        for pattern in fill_cells:
            shapes.unselect_cells(pattern)
    return coverage(db.Region(shapes))


def edge(mask):
    inner = mask.copy()
    inner[1:, :] &= mask[:-1, :]
    inner[:-1, :] &= mask[1:, :]
    inner[:, 1:] &= mask[:, :-1]
    inner[:, :-1] &= mask[:, 1:]
    return mask & ~inner


image = numpy.empty((height, width, 3), dtype=numpy.uint8)
image[:] = die_colour


def paint(mask, colour):
    image[mask] = colour


def blend(mask, colour, alpha):
    mixed = (1.0 - alpha) * image[mask] + alpha * numpy.array(colour)
    image[mask] = numpy.round(mixed).astype(numpy.uint8)


def window_sum(values, radius):
    padded = numpy.pad(values, (radius + 1, radius))
    total = padded.cumsum(0).cumsum(1)
    size = 2 * radius + 1
    return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]


def shade(rows, logic, row_colour, logic_colour):
    # Cell density is averaged over about 2 um and drawn in a few steps, so it reads as placement density
    # rather than single cells, and the palette stays small.
    radius = max(1, round(1.0 / (pixel * layout.dbu)))
    density = window_sum(logic, radius) / numpy.maximum(window_sum(rows.astype(float), radius), 1.0)
    density = numpy.round(numpy.clip(density, 0.0, 1.0) * density_steps) / density_steps
    for value in numpy.unique(density[rows]):
        mask = rows & (density == value)
        mixed = (1.0 - value) * numpy.array(row_colour) + value * numpy.array(logic_colour)
        paint(mask, tuple(numpy.round(mixed).astype(int)))


# STANDARD CELLS
# Cells of the level itself sit one level down, those of its hardened blocks two levels down.
shade(cell_boundaries(0, 1, False) >= 0.5, cell_boundaries(0, 1, True), own_rows, own_logic)
shade(cell_boundaries(2, None, False) >= 0.5, cell_boundaries(2, None, True), block_rows, block_logic)

# HARDENED BLOCKS
blocks = []
for index in top.each_child_cell():
    block = layout.cell(index)
    outline = block.bbox_per_layer(layer["DIEAREA"])
    if not outline.empty():
        blocks += [outline.transformed(parent.child_inst().cplx_trans) for parent in block.each_parent_inst()]
if blocks:
    paint(edge(box_coverage(blocks) >= 0.5), block_frame)

# MACROS
# The fakeram cells have no layout in the GDS, so each one is drawn as its LEF outline at its placement.
macro_sizes = {}
macro_boxes = {name: [] for name in macro_colours}
targets = [layout.cell(name).cell_index() for name in macro_colours if layout.has_cell(name)]
if not targets:
    sys.exit(f"{gds_file}: no SRAM macros")
placements = db.RecursiveInstanceIterator(layout, top)
placements.targets = targets
for _ in placements:
    name = placements.inst_cell().name
    if name not in macro_sizes:
        with open(os.path.join(platform_dir, "lef", f"{name}.lef")) as handle:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.MULTILINE)
        macro_sizes[name] = db.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(layout.dbu)
    transform = placements.trans() * placements.inst_trans()
    macro_boxes[name].append(macro_sizes[name].transformed(transform))
for name, boxes in macro_boxes.items():
    if boxes:
        mask = box_coverage(boxes) >= 0.5
        paint(mask, macro_colours[name])
        paint(edge(mask), macro_frame)

# SUPPLY STRAPS
# Straps are told from signal wires by width. Each strap is drawn as a line one pixel wide along its middle, so
# that the mesh does not hide the blocks below it.
strap_width = round(0.1 / layout.dbu)
for name in supply_names:
    straps = db.Region()
    for shape in top.shapes(layer[name]).each():
        shape_width = shape.path_width if shape.is_path() else min(shape.bbox().width(), shape.bbox().height())
        if shape_width >= strap_width:
            straps.insert(shape.polygon)
    mask = numpy.zeros((height, width), dtype=bool)
    for polygon in straps.merged().each():
        box = polygon.bbox().moved(-die.p1.x, -die.p1.y)
        if box.width() > box.height():
            row = height - 1 - min(box.center().y // pixel, height - 1)
            mask[row, max(box.left // pixel, 0):min(math.ceil(box.right / pixel), width)] = True
        else:
            column = min(box.center().x // pixel, width - 1)
            mask[max(height - math.ceil(box.top / pixel), 0):height - max(box.bottom // pixel, 0), column] = True
    blend(mask, supply_colours[name], supply_alpha)

# SPARE GROUPS
# Each spare is drawn as a dot of at least 3 pixels, and each group's reach as a diamond of 30 um around its centre.
spare_colour = (230, 20, 160)
reach_colour = (120, 0, 90)
if spare_file:
    groups = []
    spares = 0
    with open(spare_file) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "group":
                groups.append((float(words[2]), float(words[3])))
            elif words[0] in ("spare", "tie"):
                x = (float(words[4]) - die.left * layout.dbu) / (pixel * layout.dbu)
                y = (float(words[5]) - die.bottom * layout.dbu) / (pixel * layout.dbu)
                row, column = height - 1 - int(y), int(x)
                image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = spare_colour
                spares += 1
    if not spares:
        sys.exit(f"{spare_file}: no spare cells")
    reach = 30.0 / (pixel * layout.dbu)
    for cx, cy in groups:
        x0 = (cx - die.left * layout.dbu) / (pixel * layout.dbu)
        y0 = (cy - die.bottom * layout.dbu) / (pixel * layout.dbu)
        for step_index in range(int(4 * reach) + 1):
            offset = step_index / 4.0
            for dx, dy in ((offset, reach - offset), (-offset, reach - offset), (offset, offset - reach), (-offset, offset - reach)):
                row, column = height - 1 - int(y0 + dy), int(x0 + dx)
                if 0 <= row < height and 0 <= column < width:
                    image[row, column] = reach_colour

# PNG
# The picture is written as an indexed PNG, so it stays small without an image library.
colours, indices = numpy.unique(image.reshape(-1, 3), axis=0, return_inverse=True)
if len(colours) > 256:
    sys.exit(f"{len(colours)} colours, at most 256 fit an indexed PNG")
pixels = indices.reshape(height, width).astype(numpy.uint8)
scanlines = b"".join(b"\0" + row.tobytes() for row in pixels)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    handle.write(chunk(b"PLTE", colours.astype(numpy.uint8).tobytes()))
    handle.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
    handle.write(chunk(b"IEND", b""))
macro_count = sum(len(boxes) for boxes in macro_boxes.values())
print(f"{png_file}: {width} x {height} pixels, {len(colours)} colours, {os.path.getsize(png_file)} bytes, "
      f"{len(blocks)} blocks, {macro_count} macros")
