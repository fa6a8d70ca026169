# The merged GDS has the level's own pin shapes on the pin datatype (251) alone, and the checks trace
# metal on the drawing datatype (0), so the top cell's pin shapes are copied there.
import pya

metals = {1: 19, 2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70, 8: 80, 9: 90}
layout = pya.Layout()
layout.read(input)
cell = layout.cell(top)
for number in metals.values():
    pin = layout.find_layer(number, 251)
    if pin is None:
        continue
    drawn = layout.layer(number, 0)
    for shape in cell.shapes(pin).each():
        cell.shapes(drawn).insert(shape)
# without the writer's time stamps, a rebuild of an unchanged layout gives the same file, so a block's
# sign-off, which names its GDS by content, still holds for it
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
