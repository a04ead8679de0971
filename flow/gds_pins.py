# GDS pin shapes

import pya

# Metal layers of the platform's map: M1, M2, then M3 to M9
METALS = [19, 20] + [10 * level for level in range(3, 10)]
PIN_DATATYPE = 251

# Copy the port shapes of the top cell onto the drawn metal
# The stream puts the block's pins on the pin datatype alone, which the DRC
# deck and the trace of the metal do not read, so a wire that ends inside a
# pin would look shorter than the database holds it.
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
copied = 0
for metal in METALS:
    pins = layout.find_layer(metal, PIN_DATATYPE)
    if pins is None:
        continue
    drawn = layout.layer(metal, 0)
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1
print(f"gds_pins: {copied} pin shapes copied to the drawn metal of {top.name}")
layout.write(output)
