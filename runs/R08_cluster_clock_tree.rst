R08: Cluster clock tree: muxes, branches and SRAM clocks
========================================================

The placed cluster had its five clock muxes (OA222x2 from synthesis) spread
over the die: group 1's at (0.5, 4.9), group 0's at (0.4, 55.6), the ring's at
(221.8, 42.9). The cts stage now places them side by side beside the clock
ports and fixes them.

A tree built from the clock ports gave the clk net five BUFx12 stages in front
of the muxes and each scan clock net stages of its own (scan_clk0 48.8 to
176.1 ps, scan_clk1 to 3 about 25 ps), so the groups would not be balanced in
the test modes. The tree is now built on the five mux outputs only
(``-clk_nets``); the port-to-mux nets stay bare and alike in every mode. The
branches are then padded at their roots (HB delay cells, BUFx2) to the latest.

The SRAM clock pins (56, 25 fF each) are taken off before the tree. Hanging a
tile's seven pins on one buffer 30 um away gave leads of -330 ps (the wire
alone took 150 ps); the pins now get a buffer each in the nearest row, fed
from one source buffer on the tree net that best centres the lead window.

=============================  ==================  ==================
                               first try           last run
=============================  ==================  ==================
branch means at SS             397 (ring) - 641    573.7 - 584.7 ps
branch means at FF                                 335.9 - 356.7 ps
skew within a group, SS / FF                       25.6 / 25.3 ps at most
SRAM lead at SS                -428 ps             83.7 - 155.6 ps
SRAM lead at FF                -223 ps             43.0 - 103.5 ps
hold buffers after repair      8,769               5,087
=============================  ==================  ==================

Still open: tiles 4 and 6 (14 of the 56 pins) lead by less than 60 ps at FF
(43 to 45 ps). Their clock pins are on the tile's south
edge and their SRAMs 40 to 100 um north with no rows between, so the SRAM
path is mostly wire, which does not speed up at FF as the tile's own tree
does. These figures are placement estimates; the cluster was not routed.
