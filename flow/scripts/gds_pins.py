"""Pin shapes of the top cell drawn as metal too, for the level above.

Run in KLayout: klayout -b -r gds_pins.py -rd input=IN.gds -rd output=OUT.gds
"""
import pya

PIN = 16
DRAWING = 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71}

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
copied = 0
for name, number in METALS.items():
    source = layout.find_layer(number, PIN)
    if source is None:
        continue
    target = layout.layer(number, DRAWING)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1
layout.write(output)
print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype {DRAWING}")
if copied == 0:
    raise SystemExit("gds_pins: no pin shapes found")
