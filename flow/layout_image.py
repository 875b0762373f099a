import re

import pya

# The picture is drawn from the DEF with the cells' LEF views, and without the supply nets, whose straps would
# hide the cells and the signal wires
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_fills = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(design, options, technology.name)
layout = view.cellview(0).layout()

# OUTLINES BY KIND OF CELL
# Each kind gets its own colour, and fill cells none
kinds = [
    ("fill", r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_.*", None),
    ("clock", r"sky130_fd_sc_hd__clk(buf|inv|dlybuf).*|sky130_fd_sc_hd__sdlclkp_.*", 0xd62728),
    ("register", r"sky130_fd_sc_hd__(s?e?df|dl).*", 0xff9f1c),
    ("logic", r"sky130_fd_sc_hd__.*", 0x5b8fd6),
    ("macro", r".*", 0x9e9e9e),
]
outline = next(index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE")
targets = {name: layout.layer(235, 10 + k) for k, (name, pattern, colour) in enumerate(kinds)}
top = layout.top_cell()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    for name, pattern, colour in kinds:
        if re.fullmatch(pattern, cell.name):
            cell.shapes(targets[name]).insert(cell.shapes(outline))
            break
    cell.clear(outline)

view.clear_layers()

# Signal wires are drawn first, thin and open, and the cells over them
wires = [(68, 0x2a9d8f), (69, 0xe76f51), (70, 0x264653), (71, 0x8338ec), (72, 0x6a994e)]
for number, colour in wires:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/20@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

for k, (name, pattern, colour) in enumerate(kinds):
    if colour is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"235/{10 + k}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
box = top.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image_with_options(image, int(width), height, 0, 1, 0, box, False)
