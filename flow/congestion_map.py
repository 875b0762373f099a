import re
import struct
import zlib

import numpy
import pya

# The map compares, at each gcell edge, the wires of the global route that cross it with the tracks that cross
# it free of macro obstructions and supply wires, less the router's layer adjustment. A gcell shows the fuller of
# its two directions, tile by tile.

# LAYERS
technology = open(lefs.split()[0]).read()
layers = {}
for name, body in re.findall(r"LAYER\s+(met\d)\s+(.*?)END\s+\1", technology, re.S):
    if "TYPE ROUTING" not in body:
        continue
    wire = float(re.search(r"WIDTH\s+([\d.]+)", body).group(1))
    spacing = re.search(r"SPACINGTABLE.*?WIDTH\s+0\s+([\d.]+)", body, re.S) or re.search(r"\n\s*SPACING\s+([\d.]+)", body)
    layers[name] = {"horizontal": "DIRECTION HORIZONTAL" in body, "reach": wire / 2 + float(spacing.group(1))}
settings = open(adjustments).read().split()
adjustment = dict(zip(settings[0::2], map(float, settings[1::2])))

# GLOBAL ROUTE
# Segments run between gcell centres, so the gcell size is the commonest step between their coordinates
segments = []
text = open(route).read()
for x1, y1, layer1, x2, y2, layer2 in re.findall(r"^(-?\d+) (-?\d+) (\w+) (-?\d+) (-?\d+) (\w+)$", text, re.M):
    if layer1 == layer2 and layer1 in layers:
        segments.append((int(x1), int(y1), int(x2), int(y2), layer1))
centres = sorted({x for segment in segments for x in (segment[0], segment[2])})
steps = numpy.diff(centres)
step = int(numpy.bincount(steps).argmax())

# LAYOUT
options = pya.LoadLayoutOptions()
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_special_routing = True
config.special_routing_suffix = ".SPNET"
config.produce_obstructions = True
config.obstructions_suffix = ".OBS"
config.produce_pins = False
config.produce_lef_pins = False
config.produce_via_geometry = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config
layout = pya.Layout()
layout.read(design, options)
definition = ""
with open(design) as lines:
    for line in lines:
        if line.startswith("COMPONENTS"):
            break
        definition += line
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
for axis, start, count, pitch, name in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", definition):
    if name in layers and (axis == "Y") == layers[name]["horizontal"]:
        layers[name]["tracks"] = (int(start) + int(pitch) * numpy.arange(int(count))) / units
top = layout.top_cell()
dbu = layout.dbu
die = top.dbbox()
gcell = step * dbu
# As in the router, a part gcell at the die's top or right edge belongs to the last whole one
columns = int(die.width() // gcell)
rows = int(die.height() // gcell)


# CAPACITY AND USAGE
# Along a layer's direction the gcell edges lie between gcells, across it the tracks are counted per gcell
capacity = {}
usage = {}
for name, layer in layers.items():
    along, across = (columns, rows) if layer["horizontal"] else (rows, columns)
    edges = numpy.arange(1, along) * gcell
    tracks = layer["tracks"]
    blocked = numpy.zeros((len(tracks), along - 1), dtype=bool)
    for suffix in (".OBS", ".SPNET"):
        index = layout.find_layer(pya.LayerInfo(name + suffix))
        if index is None:
            continue
        shapes = pya.Region(top.begin_shapes_rec(index)).merged().decompose_trapezoids_to_region()
        for polygon in shapes.each():
            box = polygon.bbox().to_dtype(dbu)
            low, high, first, last = (box.bottom, box.top, box.left, box.right) if layer["horizontal"] else \
                (box.left, box.right, box.bottom, box.top)
            rows_hit = numpy.searchsorted(tracks, [low - layer["reach"], high + layer["reach"]])
            edges_hit = numpy.searchsorted(edges, [first - layer["reach"], last + layer["reach"]])
            blocked[rows_hit[0]:rows_hit[1], edges_hit[0]:edges_hit[1]] = True
    free = numpy.zeros((across, along - 1))
    numpy.add.at(free, numpy.minimum((tracks // gcell).astype(int), across - 1), ~blocked)
    capacity[name] = free * (1 - adjustment.get(name, 0.0))
    usage[name] = numpy.zeros((across, along - 1))

for x1, y1, x2, y2, name in segments:
    columns_hit = sorted(min(int(x * dbu // gcell), columns - 1) for x in (x1, x2))
    rows_hit = sorted(min(int(y * dbu // gcell), rows - 1) for y in (y1, y2))
    if layers[name]["horizontal"] and columns_hit[0] < columns_hit[1]:
        usage[name][rows_hit[0], columns_hit[0]:columns_hit[1]] += 1
    elif not layers[name]["horizontal"] and rows_hit[0] < rows_hit[1]:
        usage[name][columns_hit[0], rows_hit[0]:rows_hit[1]] += 1

# The map sums tracks and wires over tiles of four by four gcells, since a gcell row over a macro holds only
# two tracks of the top layer and single gcells say little
tile = 4
tile_rows = (rows + tile - 1) // tile
tile_columns = (columns + tile - 1) // tile


def tiled(values, horizontal):
    """Sum of edge values over the tiles that the edges lie in, as rows by columns."""
    grid = numpy.zeros((rows, columns))
    if horizontal:
        grid[:, :-1] = values
    else:
        grid[:-1, :] = values.T
    padded = numpy.zeros((tile_rows * tile, tile_columns * tile))
    padded[:rows, :columns] = grid
    return padded.reshape(tile_rows, tile, tile_columns, tile).sum(axis=(1, 3))


ratio = numpy.zeros((tile_rows, tile_columns))
for horizontal in (True, False):
    names = [name for name, layer in layers.items() if layer["horizontal"] == horizontal]
    demand = tiled(sum(usage[name] for name in names), horizontal)
    supply = tiled(sum(capacity[name] for name in names), horizontal)
    ratio = numpy.maximum(ratio, numpy.where(supply > 0, demand / numpy.maximum(supply, 1), numpy.where(demand > 0, 2.0, 0.0)))
print(f"congestion map: {tile_columns} x {tile_rows} tiles of {tile * gcell:.1f} um, fullest {ratio.max():.2f}, "
      f"{(ratio > 1).sum()} tiles over their tracks, {(ratio > 0.8).sum()} over 80 %")

# PICTURE
# White is empty, then yellow, orange and red at full use; dark red marks a gcell over its tracks
stops = numpy.array([[0.0, 255, 255, 255], [0.5, 255, 236, 140], [0.8, 250, 150, 40], [1.0, 215, 25, 28],
                     [1.0001, 120, 0, 40], [3.0, 120, 0, 40]])
scale = int(width) / tile_columns
image_rows = int(tile_rows * scale)
pixel_columns = numpy.minimum((numpy.arange(int(width)) / scale).astype(int), tile_columns - 1)
pixel_rows = numpy.minimum(((image_rows - 1 - numpy.arange(image_rows)) / scale).astype(int), tile_rows - 1)
values = ratio[pixel_rows][:, pixel_columns]
picture = numpy.stack([numpy.interp(values, stops[:, 0], stops[:, k]) for k in (1, 2, 3)], axis=-1).astype(numpy.uint8)

# Macro and partition outlines in grey
for instance in top.each_inst():
    if instance.cell.name.startswith(("sky130_fd_sc_hd__", "VIA")) or instance.dbbox().width() < 50:
        continue
    box = instance.dbbox()
    left, right = [min(int(value / gcell / tile * scale), int(width) - 1) for value in (box.left, box.right)]
    bottom, upper = [image_rows - 1 - min(int(value / gcell / tile * scale), image_rows - 1) for value in (box.bottom, box.top)]
    picture[upper:bottom + 1, [left, right]] = 90
    picture[[upper, bottom], left:right + 1] = 90

raw = b"".join(b"\x00" + row.tobytes() for row in picture)
with open(image, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", int(width), image_rows, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
        out.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
