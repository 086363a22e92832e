R06: Tile detailed route: SRAM port pins at the notch
=====================================================

2,276 of the markers were the SRAM port pins against the notch blockage:
each pin ends on the notch edge, where the blockage on its layer begins::

    Short / Lef58SpacingEndOfLine  M5  net:vec1_ren obstruction:   (618 each)
    Short / Lef58SpacingEndOfLine  M4  net:coef_rdata[0] obstruction: (520 each)

Fix (route stage): the M4 blockage steps back from the west arm's edge and
the M5 one from the south arm's edge by 0.072 um, the spacing to wide metal
(a first try at 0.048 left 1,138 Metal Spacing markers).

Left: 3 markers, M5 Metal Spacing between vector memory pins and VDD straps
(vec1_wmask[50] at 70.752, vec0_wmask[49] at 81.552, vec2_rdata[17] at
92.352). tile_plan.py keeps pin centres 0.06 um from strap edges, which leaves
0.048 um of metal spacing; the rule for a strap (wide metal) is 0.072, so the
clearance must be at least 0.084. Not fixed here: the pins are the
floorplan's.
