R05: Tile global route: regions and the arms' junction
======================================================

With the placement's regions kept, the tree's and repair's buffers (which join
no group) were legalized only outside the regions, into the 3 um strips
between them, and global routing overflowed by 68 at the arms' junction
(38.8, 38.8). Without new buffers it was still unroutable: the router's trial
on the placed database alone foretold 46,192 violations after a first
detailed route, the tightest area, (33.1, 37.6) (35.3, 39.9) um, asking for
143% of its tracks (the message is in ``tools/log_excerpts.rst``).

1,553 nets cross the 39.7 um waist of the west arm at y = 38.88, against
about 1,900 vertical tracks on M3 and M5. A detailed route of the regioned
placement stopped at 7,579 violations (4,800 of them at the waist).

Fix (cts stage): the lane and corner regions are removed after the first
placement, the halo regions kept (so the FIFOs stay at their edges), and the
placement runs again from where the cells stand with ``-incremental
-routability_driven -timing_driven``. Units stay in their arms (lane 0 centroid
(28, 71) -> (24, 79), lane 1 (74, 28) -> (80, 15); FIFOs unmoved).

=========================  ===============  =============
                           regions kept     released
=========================  ===============  =============
HPWL after placement       238,000 um       205,000 um
router's trial             46,192 foretold  "will route"
global route overflow      68               0
detailed route markers     7,579            3
=========================  ===============  =============

The row under the notch also gets a placement blockage: pins of cells there
fell into gcells that the notch closes (capacity 0, overflow 1).
