REL2: Release 1.1, one make signoff from a clean checkout
==========================================================

Commit ``24b550c`` was cloned into an empty folder, beside a copy of the
project's lock, and built with::

    make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record

It started at 23:45:25 and ended after 3,949 s (66 minutes): both levels
from synthesis to GDS (the cluster's ECO stage with its second SRAM clock
trim included), sign-off of both levels and of their shift-power variants,
and the project's own checks. The run recorded the figures that moved in
``runs/signoff.csv``. Against REL1 the commit changes the tile's abstract
(its own cuts near the edges as cut obstructions, R23), the ECO stage's
SRAM clock trim (8 ps to both bounds and a second pass on its own wires,
R24), the IR report's bump currents and the pending list. The tile's own
layout is the same as in REL1 (same inputs to each of its stages).

Verdicts
--------

::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL tile-shift (not signed off): 2 passed (power, ir)
    SIGNOFF PARTIAL cluster-shift (not signed off): 2 passed (power, ir)
    make signoff: all 16 steps passed

The cluster's one open item is the ``tool:`` row on macros: the check
judges the SRAMs in the notches by the tiles' bounding boxes (32 overlaps),
and ``flow/check_floorplan.py`` passes in its place. Its DRC passes::

    PASS  drc          3 of 3 items passed, 2108 s
    PASS  routing      6 of 6 items passed, 2064 s

Figures
-------

==========================================  =========================  ==========================
figure                                      tile                       cluster
==========================================  =========================  ==========================
setup at SS (sign-off, every mode)          +67.6 ps                   +40.0 ps (func), shift
                                                                       +586.6, capture +1718.0
hold at FF, SS, TT (sign-off)               +6.1 ps                    +5.6 ps
power on the workload, TT                   6.50 mW                    129.4 mW
power on the shift run                      7.70 mW                    147.0 mW
IR drop, functional, VDD / VSS              0.20% / 0.21%              1.01% / 0.68% (at most 1.7)
IR drop, shift, VDD / VSS                   0.29% / 0.14%              1.09% / 0.76%
lines, branches covered                     97.7%, 95.5%               97.9%, 96.0%
mutants, all / control                      30 of 30 / 17 of 20        29 of 30 / 16 of 20
routing check                               pass                       pass, 0 markers
DRC (deck)                                  pass                       pass (10 V4 markers in REL1)
cells placed (no physical-only)             26,130                     41,805 at the top
hold cells                                  1,764                      4,656 (12,990 before ECO)
==========================================  =========================  ==========================

The project's own checks (``build/signoff/status``, all 16 steps passed):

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
flat timing                  every mode: setup +33.8 ps at SS (func), hold +5.6 ps at FF,
                             SRAM pin hold +42.8 ps; SRAM clock lead 64.8 ps at FF (tile 1)
                             to 169.8 ps at SS (tile 1): PASS
===========================  ==============================================================

Skew within a shift phase on the final layout (the final stage's report):
24.4 to 27.3 ps at SS for groups 1 to 3 and 71.5 ps for group 0 with the
ring branch (at most 100).

Figures that differ from REL1: the cluster's setup slack (+39.8 to +40.0
ps), its hold cells (4,391 to 4,656) and cell count (41,542 to 41,805), all
from the ECO stage's new trim: with the trunk heads changed ahead of it,
the stage's hold-cell removal took out 8,334 of the 12,990 hold cells
(8,599 in REL1). Flat hold rose from +3.4 to +5.6 ps and the SRAM window is
met. The layout is the one that R23 and R24 measured on the cache build
(the same lines in every report: the flow repeats exactly at 8 threads).

The greatest SRAM clock lead at SS stands 0.2 ps inside its bound: the
ECO stage's estimate reads the SS lead 3.5 to 7.1 ps short for five tiles
(R24), and its 8 ps margin only just covers that.

After the run: hand-off, reports and pictures
---------------------------------------------

In the same build, ``make handoff`` (109 s, the views first), ``make
reports`` (116 s) and ``make doc-picture`` each ended with status 0. The
hand-off's checks::

    views: PASS, the tile views' 10 inputs are unchanged
    views: PASS, the cluster views' 15 inputs are unchanged
    handoff_lef_check: PASS, bcg_tile.lef reads back clean and matches build/tile/final.odb
    handoff_lef_check: PASS, bcg_cluster.lef reads back clean and matches build/cluster/final.odb
    handoff_gds: PASS, bcg_cluster places 8 instances of bcg_tile, which holds the 7864560 shapes ... on 38 layers
    scan_definitions: PASS, bcg_cluster: 24 chains of 643 to 2720 flip-flops (2 inverting), 2720 shift cycles
    shift_sim: PASS, 24 chains of bcg_cluster ... 212586 bits compared, chains from build/handoff/cluster/bcg_cluster_scan.txt
    port_slacks: PASS, SS: 1580 of 1612 ports timed, worst setup 30.0 ps and hold 19.2 ps
    port_slacks: PASS, FF: 1580 of 1612 ports timed, worst setup 233.4 ps and hold 5.8 ps
    model_vs_signoff: PASS, 56 port groups compared at 2 corners, the model within 10 ps of optimism everywhere

The IR report now writes the current of each bump (it failed its own check
in REL1): the feed points carry what the power draws at 0.7 V::

    mode   rail  bumps  total mA  most mA  mean mA  least mA  most/mean
    func   VDD   18     184.83    12.485   10.268   7.040     1.22
    func   VSS   18     184.83    12.630   10.268   7.602     1.23
    shift  VDD   18     209.97    15.156   11.665   7.254     1.30
    shift  VSS   18     209.97    15.249   11.665   8.186     1.31

The cluster's worst VDD drop in the functional run lies at the north-east
corner, on the SRAM clock trunks' buffers and the vector SRAMs of tile 4::

    cluster VDD: 7.09 mV, 1.013% of 0.7 V (the level's share of the limit is 1.7%), at 129.4 mW
    1     sram_clock_u_tile429916   BUFx8_ASAP7_75t_L    447.660  204.930  7.091
    2     u_vec4_1.u_macro          fakeregfile_64x64    429.556  207.072  5.824
    3     sram_clock_u_tile329830   BUFx8_ASAP7_75t_L    447.660  96.390   5.413

Its drop map, as ``scripts/ir_report.py`` drew it in this build
(``build/reports/ir_func_cluster_VDD.png``), is committed as
``doc/ir_cluster_vdd_func.png``.

Hold at FF from the hold reports, worst of each level and flat::

    mode     level    worst hold ps  violating  endpoints
    func     cluster  5.614          0          21223
    func     flat     5.614          0          106191
    shift    flat     5.614          0          98512
    capture  flat     5.614          0          106414

Across the shift phases (hold at FF, setup at SS, flat), the strings' hops
from a later phase to an earlier one keep 594.7 to 691.3 ps of hold; the
reports find 8 path exceptions and 16 case analyses, each with its written
reason, and no path exception that matches no path. The hold buffers are
1,764 in the tile and 4,656 at the top, 18,768 in the flat cluster.

The layout pictures in ``doc/`` were drawn from this build's final
layouts.
