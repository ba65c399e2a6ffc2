# Bad input for scripts/antenna_strict.sh: one gate whose only wire is 200 um of Metal2
#
# klayout -b -r tests/cases/antenna/long_metal2.py -rd out=FILE.gds [-rd diode=1]
#
# The gate is 0.13 x 1.0 um, so the wire's 40 um2 gives a cumulative Metal2 ratio near 300,
# against the kit's 200. With diode=1 an n-diffusion contact of 1.0 um2 joins the wire on Metal1,
# and the reading must pass it. Layer numbers are those that the kit's antenna deck reads.
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# Transistor
box(1, 0.0, 0.0, 1.0, 1.0)
box(5, 0.435, -0.5, 0.565, 2.0)

# Poly contact and wire
box(6, 0.39, 1.5, 0.61, 1.72)
box(8, 0.3, 1.4, 0.7, 1.82)
box(19, 0.4, 1.5, 0.6, 1.7)
box(10, 0.3, 1.4, 200.3, 1.6)

# Optional diode on Metal1
if globals().get("diode", "0") == "1":
    box(1, -3.0, 1.0, -2.0, 2.0)
    box(6, -2.61, 1.39, -2.39, 1.61)
    box(8, -2.7, 1.3, 0.7, 1.7)

layout.write(out)
