R18: Cluster supply mesh, scan string budget and clock port buffers
===================================================================

The answers to the cluster's first sign-off (S07), run by ``make
views-cluster`` from the floorplan (8 threads):

- M8 pairs (1.2 um, 1.5 um apart) every 5.4 um over the whole die, in place
  of one pair under each bump row; sign-off feeds each supply at five points
  on its bumps' M9 straps (``flow/bump_sources.py``).
- The rail stacks to M7 at a 0.078 um cut pitch; no top via from M3 to M6
  within 0.1 um outside and 0.35 um inside a tile's edges.
- A BUFx4 at each of the six clock ports.
- The strings' test-mode budget from ``scan_clk3`` at tile 7's clock pin,
  and the scan inputs false in functional mode (asserted by the bench).

A first run (R22) had the strings' budget at the port's bare edge: hold
repair could not add the 0.45 ns that they then needed without breaking
their functional setup into SI pins (-453 ps at SS after the route). With
the budget at tile 7's clock pin a second run left -117 ps after the clock
tree, again held back by that setup (13 ps left). With the scan inputs false
in functional mode the third run met hold after the tree. The route stage's
band code first stopped at once on an undefined variable (fixed).

======================  ==========  ==========
                        R17         R18
======================  ==========  ==========
global route usage      10.48%      10.44%
router markers          0           0
ECO cells               145         0
setup func SS           +3.2 ps     +30.1 ps
hold, every mode, FF    +1.9 ps     +3.3 ps
hold shift/capture SS   +20.7 ps    +5.0 ps
SLVT share (top)        9.2%        11.2%
======================  ==========  ==========

The clock tree stage inserted 5,956 hold buffers and the route stage 8,242,
most of them on paths that the global-route estimates put short; the ECO
found nothing left to do.

SRAM clock leads on extracted wires, worst pin of each tile:

==========  ================  ===============
tile        max at SS (ps)    min at FF (ps)
==========  ================  ===============
0           137.8             71.2
1           119.8             51.4
2           124.3             78.5
3           174.6             95.7
4           147.6             75.9
5           144.0             83.0
6           151.1             77.3
7           145.7             82.5
==========  ================  ===============

Tiles 1 and 3 are outside the window of 60 ps at FF to 170 ps at SS. The
trunks are chosen on placement estimates, and the error grows with the
trunk: tile 3's 421 um trunk came out 43 ps longer in lead at SS than
estimated, tile 1's choice was already 6 ps short at FF on the estimates.
Not fixed: the first repeater of each trunk should be trimmed on extracted
wires in the ECO stage. Hold at every SRAM pin is met in every mode
(the stage's own report and the flat timing, C02).

Skew within a branch on extracted wires: 24.8 to 25.4 ps at SS for
groups 1 to 3, 49.0 ps for group 0 with the ring branch (at most 100).
