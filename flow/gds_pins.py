import pya

# The router reaches a pin through its shape on the pin datatype, which the rule deck and the next level's
# merge do not read as metal, so each pin shape of the top cell is copied to the drawing datatype
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    top.shapes(drawing).insert(top.shapes(pins))
    copied += top.shapes(pins).size()
layout.write(gds)
print(f"{copied} pin shapes of {top.name} copied to the drawing datatype")
