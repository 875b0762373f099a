#!/usr/bin/env python3
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# One SRAM left out
sram = next(instance for instance in top.each_inst() if instance.cell.name == "sky130_sram_2kbyte_1rw1r_32x512_8")
sram.delete()

# The partition's cell emptied, with its instances kept
partition = layout.cell("trg_group")
layout.prune_subcells(partition.cell_index(), -1)
partition.clear_shapes()

# The clk label 1 um east of its pin, and the scan_en label renamed
labels = [shape for index in layout.layer_indexes() if layout.get_info(index).datatype == 5
          for shape in top.shapes(index).each(db.Shapes.STexts)]
for shape in labels:
    if shape.text_string == "clk":
        shape.transform(db.Trans(round(1.0 / layout.dbu), 0))
    elif shape.text_string == "scan_en":
        shape.text_string = "scan_enable"

layout.write(target)
