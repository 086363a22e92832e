R10: Tile detailed route: vector memory pins against the M5 straps
==================================================================

The routed tile kept 3 router markers, all M5 metal spacing between a vector
memory pin and a VDD strap on the south arm's inner edge::

    Metal Spacing  srcs: net:vec1_wmask[50] net:VDD  bbox = (70.7520, 37.6800) - (70.8000, 38.6330) on Layer M5
    Metal Spacing  srcs: net:vec0_wmask[49] net:VDD  bbox = (81.5520, 37.6800) - (81.6000, 38.6330) on Layer M5
    Metal Spacing  srcs: net:vec2_rdata[17] net:VDD  bbox = (92.3520, 37.6800) - (92.4000, 38.6330) on Layer M5

The pins are placed by ``tile_plan.py``, which took a track as free when its
centre lay more than 0.06 um from a strap's edge. A 0.024 um pin there stands
0.048 um from the 0.12 um strap, and the kit's M5 spacing to metal wider than
0.025 um is 0.072 um. The three tracks at exactly 0.06 um passed the old test
by rounding.

Fix: a track is free when its centre is at least 0.072 + 0.012 = 0.084 um
from every strap edge (compared with a tolerance of 1e-6 um, since a track at
exactly that distance is legal). 1,180 tracks stay free on the edge for 618
pins, and the closest pin now lies 0.084 um from a strap. The tile was run
again from the floorplan through the views by ``make views-tile``; outline,
pin sides and the coefficient pins are unchanged.

======================  ==========  ==========
                        before      after
======================  ==========  ==========
router markers          3           0
final check_drc         3           0
global route overflow   0           0
setup func SS           53.8 ps     54.6 ps
hold func FF            5.2 ps      6.0 ps
utilization over the L  65.37%      65.33%
======================  ==========  ==========

The tree came out shorter in this run (register latency 187.6 ps at SS and
109.1 ps at FF, against 220.8 and 132.1), which moves the SRAM clock leads
at the cluster by the difference.
