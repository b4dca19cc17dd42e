# Two small layouts for the strict deck, written at run time from the kit's cells:
#   klayout -b -r diode_layouts.py -rd cells=STDCELL.gds -rd out=DIR
# An inverter input on 400 um of Metal2, with a diode that joins the net on Metal2
# (diode_metal2.gds, clean) or only through a Metal3 bridge (diode_metal3.gds). The kit's
# deck passes both; the strict copy must flag the second from Metal2 upwards.
import os

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)

# Pin centres from the kit's LEF: inverter A and diode A, both on Metal1
INVERTER_PIN = (0.47, 1.685)
DIODE_X = 20.0
DIODE_PIN = (DIODE_X + 0.68, 2.38)
BRIDGE_Y = 6.0
WIRE = 0.2
CUT = 0.19


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(pya.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def wire(cell, layer, start, end):
    half = WIRE / 2
    box(cell, layer, start[0] - half, start[1] - half, end[0] + half, end[1] + half)


def cut(cell, layer, at):
    box(cell, layer, at[0] - CUT / 2, at[1] - CUT / 2, at[0] + CUT / 2, at[1] + CUT / 2)


def pad(cell, at):
    box(cell, METAL1, at[0] - 0.15, at[1] - 0.15, at[0] + 0.15, at[1] + 0.15)


for bridge in ("metal2", "metal3"):
    layout = pya.Layout()
    layout.read(cells)
    top = layout.create_cell("antenna_case")
    for name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", DIODE_X)):
        top.insert(pya.DCellInstArray(layout.cell(name).cell_index(), pya.DTrans(x, 0.0)))

    # long Metal2 on the gate
    pad(top, INVERTER_PIN)
    cut(top, VIA1, INVERTER_PIN)
    wire(top, METAL2, (INVERTER_PIN[0] - 400.0, INVERTER_PIN[1]), INVERTER_PIN)

    # up to the bridge height from both pins
    pad(top, DIODE_PIN)
    cut(top, VIA1, DIODE_PIN)
    for x, y in (INVERTER_PIN, DIODE_PIN):
        wire(top, METAL2, (x, y), (x, BRIDGE_Y))

    # the bridge between them
    left, right = (INVERTER_PIN[0], BRIDGE_Y), (DIODE_PIN[0], BRIDGE_Y)
    if bridge == "metal2":
        wire(top, METAL2, left, right)
    else:
        cut(top, VIA2, left)
        cut(top, VIA2, right)
        wire(top, METAL3, left, right)

    keep = {top.cell_index()} | set(top.called_cells())
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
        layout.delete_cell(index)
    layout.write(os.path.join(out, f"diode_{bridge}.gds"))
