# Inputs of the TopMetal2 check (scripts/tm2_spacing.drc): two TopMetal2 rails of 10 um,
# 200 um long, `space` um apart, in a cell tm2_case. At 2 um, as the core ring's north and
# south sides stood before the ring spacing was set to 5 um, TM2.b (2 um) holds and TM2.bR
# (5 um beside a line over 5 um wide on a run over 50 um) does not. At 5 um both hold.
#
#   klayout -b -r tests/cases/tm2_ring_spacing.py -rd output=OUTPUT.gds -rd space=2.0

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
topmetal2 = layout.layer(134, 0)
gap = float(space)  # noqa: F821, set by -rd
for bottom in (0.0, 10.0 + gap):
    top.shapes(topmetal2).insert(pya.DBox(0.0, bottom, 200.0, bottom + 10.0))
layout.write(output)  # noqa: F821, set by -rd
