R15: SRAM clock trunks and the tile's clock root delay
======================================================

R13 left the second row's SRAM clocks leading their tile's SRAM port
registers by -5.8 to 61 ps at FF, against at least 60 ps (DR-3). The trials
below ran the cluster's clock-tree stage alone on R13's placed database
(4 threads, about 6 minutes each); lead figures are the stage's own, from
placement parasitics, worst pin of each tile.

Trunks of repeaters
-------------------

Each tile's SRAM clock pins keep a buffer each in the nearest row, now fed by
a local driver amid them, and that by a trunk of repeaters from a net of the
tile's branch, routed through the channels and borders round the tiles. The
tap net and the first repeater's cell are chosen by trial at SS and FF.

=====================================  ==================  ==================
trial                                  lead at SS (ps)     lead at FF (ps)
=====================================  ==================  ==================
BUFx4 every 35 um, clock wires at      -104 to 136         -58 to 93
the platform's 51 ohm/um
BUFx8 every 60 um, clock wires on      -26 to 152          -20 to 90
M5's figures (19 ohm/um)
the same, tile latency +171 ps at SS   126 to 161          67 to 93
=====================================  ==================  ==================

A trunk costs about 125 ps at SS (local driver, pin buffer and the wire to
the 25 fF pin) and 0.65 ps a micron. From the tile's clock net, a second-row
trunk is about 160 um long, about 235 ps at SS, more than the tile's own
latency to its SRAM port registers (188 ps), so no tap gave the lead; taps
further up the tree are further away and cost more trunk than they gain.

Tile clock root delay
---------------------

Delay cells between the tile's clock pin and its tree's root (two HB4xp67)
add 171 ps at SS to every register's latency: 359.0 ps at SS and 198.1 ps at
FF, against 188.3 and 109.9. The cluster's tree balances the tiles by their
latency, so it reaches their clock pins that much earlier, and the trunks
have the room. The tile, run again by ``make views-tile``:

======================  ==========  ==========
                        R14         R15
======================  ==========  ==========
router markers          0           0
setup func SS           +62.6 ps    +38.9 ps
hold func FF            +6.2 ps     +5.8 ps
utilization over the L  65.53%      65.87%
======================  ==========  ==========

At the cluster (last trial, after the stage's timing repair): setup +5.7 ps
at SS and hold +6.9 ps at FF in every mode; every SRAM leads by 126.2 to
161.0 ps at SS and 67.2 to 93.2 ps at FF; branch means 746 to 757 ps at SS;
skew within a branch 20 to 31 ps at SS. The cluster's insertion delay grew
from about 550 to 755 ps at SS.
