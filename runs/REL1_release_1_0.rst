REL1: Release 1.0, one make signoff from a clean checkout
==========================================================

Commit ``b174d00`` was cloned into an empty folder, beside a copy of the
project's lock, and built with::

    make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record

It started at 19:43:03 and ended after 5,171 s (86 minutes): both levels
from synthesis to GDS (the cluster's ECO stage included), sign-off of both
levels and of their shift-power variants, and the project's own checks.
``runs/signoff.csv`` holds the figures that it recorded.

Two earlier starts did not count: the first was stopped to add the figure
record, and in the second a sign-off process of the stopped start wrote into
the new build folder, and the cluster's sign-off then failed an entry for
a crossing that the new layout no longer has (``copy_heads[11]`` at the end
of a top chain); the entry was dropped at ``b174d00``.

Verdicts
--------

::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cluster (not signed off): 27 passed; failed: drc; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL tile-shift (not signed off): 2 passed (power, ir)
    SIGNOFF PARTIAL cluster-shift (not signed off): 2 passed (power, ir)
    make signoff: 16 steps, failed: own-cluster-flat-timing signoff-cluster

The cluster failed DRC on ten V4 spacing markers::

    rule/V4.S.1-2-3 fail 10 of 'Min. spacing between V4 : 33nm' at (184.67, 17.89),
    (78.92, 18.18), (79.21, 17.65) and 7 more

All lie at the south pins of the first-row tiles, 0.37 to 0.9 um inside the
tile's edge. The abstract now gives each pin the tile's own wire of its net
within 1.2 um of the edge, so that no top wire ends against an obstruction
(the routing check went from 4,338 markers to none), and the router dropped
V4 onto those wires beyond the 0.35 um band in which the cluster's route
stage bars top vias, next to the tile's own V4, which the abstract does not
carry. The macros item is the known ``tool:`` row: the SRAMs in the notches
overlap the tiles' bounding boxes (32 overlaps), and
``flow/check_floorplan.py`` passes in its place.

Figures
-------

==========================================  =========================  ==========================
figure                                      tile                       cluster
==========================================  =========================  ==========================
setup at SS (sign-off, every mode)          +67.6 ps                   +39.8 ps (func), shift
                                                                       +585.4, capture +1717.8
hold at FF, SS, TT (sign-off)               +6.1 ps                    +5.6 ps
power on the workload, TT                   6.50 mW                    129.4 mW (255.0 in S09)
power on the shift run                      7.70 mW                    147.0 mW
IR drop, functional, VDD / VSS              0.20% / 0.21%              1.01% / 0.68% (at most 1.7)
IR drop, shift, VDD / VSS                   0.29% / 0.14%              1.09% / 0.76%
lines, branches covered                     97.7%, 95.5%               97.9%, 96.0%
mutants, all / control                      30 of 30 / 17 of 20        29 of 30 / 16 of 20
routing check                               pass                       pass, 0 markers
DRC (deck)                                  pass                       10 V4 markers
cells placed (no physical-only)             26,130                     41,542 at the top
hold cells                                  1,764                      4,391 (12,990 before ECO)
==========================================  =========================  ==========================

The project's own checks (``build/signoff/status``, every step but one
passed):

===========================  ==============================================================
check                        result
===========================  ==============================================================
SLVT share                   tile 1.3%, top 8.1% (at most 35%)
chains                       tile 16 of 339 to 340; top 8 of 643 to 644; strings 2,712 to 2,720
shift simulation             both levels; at the cluster 24 chains, 212,586 bits compared
four-state reset             40 control outputs known in all 400 cycles after both resets
floorplan checks             tile 17 passed (59.85% over the L), cluster 15 passed (channels
                             10.368 and 10.8 um)
bump feed file               matches the floorplan's M9 straps (180 points a supply)
summed IR drop (x 1.25)      func 1.52% VDD, 1.11% VSS; shift 1.72% VDD, 1.12% VSS (3%)
flat timing                  setup +33.8 ps at SS, hold +3.4 ps at FF, SRAM pin hold +38.4 ps;
                             SRAM clock lead 59.9 ps at FF (tile 1) and 170.4 ps at SS
                             (tile 0): FAIL, by 0.1 and 0.4 ps
===========================  ==============================================================

The flat check counts the SRAM clock lead over each tile's earliest register
at FF and latest at SS with the clock's early and late arrivals; the ECO
stage's trim, which keeps 5 ps to the window, counts it from the tile's
register spread in its timing view, and put tile 1 at 65.5 ps and tile 0 at
165.0 ps. Skew within a shift phase on the final layout: 24.6 to 29.7 ps at
SS for groups 1 to 3 and 69.8 ps for group 0 with the ring branch (at most
100).

After the run: hand-off and reports
-----------------------------------

``make handoff`` stopped at once: ``make signoff`` had not written the
cluster's views, and the hand-off's own make builds no view. In the same
build, ``make views-cluster`` and then ``make handoff`` passed every check::

    handoff_lef_check: PASS, bcg_tile.lef reads back clean and matches build/tile/final.odb
    handoff_gds: PASS, bcg_cluster places 8 instances of bcg_tile, which holds the 7864560 shapes ...
    scan_definitions: PASS, bcg_cluster: 24 chains of 643 to 2720 flip-flops (2 inverting), 2720 shift cycles
    model_vs_signoff: PASS, 56 port groups compared at 2 corners, the model within 10 ps of optimism everywhere

The hand-off now makes the views first. ``make reports`` failed its IR part
on its own check of the bump currents: with two straps of a net under each
pad, the wire pieces that it finds leaving the feed points carry 55.1 mA of
the 184.9 mA that 129.4 mW draws at 0.7 V, so the report of the current
per bump is not written; the drop figures above are sign-off's.

``make reports-hold`` wrote the hold reports from the release's layouts
and sign-off runs. Hold at FF, worst of each level and flat::

    mode     level    worst hold ps  violating  endpoints
    func     cluster  5.603          0          21223
    func     flat     5.603          0          106191
    shift    flat     5.603          0          98512
    capture  flat     3.409          0          106414

Across the shift phases (hold at FF, setup at SS), the strings' hops from a
later phase to an earlier one keep 594.8 to 693.1 ps of hold, and the
reports find 8 path exceptions and 16 case analyses, each with its written
reason and each matching paths.

Changes that these results ask for
----------------------------------

- DRC at the tile pins: a via-free band of 1.3 um in place of 0.35 um was
  tried on the cache build and left 148 router violations and 6 shorts at
  the route stage (R21), and pins taken in only 0.35 um deep cleared the
  deck but brought back 5,566 end-of-line markers in the routing check
  (R22); neither was kept. The tile's own cuts within the edge band, as
  obstructions of its abstract, are the next attempt.
- SRAM clock window in the flat check: a wider margin in the ECO's trim, or
  the trim counted as the flat check counts it.
- The IR report's current per bump: the pieces into each feed point found
  as sign-off's solver joins its sources to the straps.
