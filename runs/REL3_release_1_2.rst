REL3: Release 1.2, one make signoff from a clean checkout
==========================================================

Commit ``adc6214`` was cloned into an empty folder, beside a copy of the
project's lock, and built with::

    make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record

It started at 17:11:09 UTC and ended after 4,330 s (72 minutes): both
levels from synthesis to GDS (the cluster's ECO stage included), sign-off of
both levels and of their shift-power variants, and the project's own checks.
The run recorded the figures that moved in ``runs/signoff.csv``. Against
release 1.1 (REL2, ``24b550c``) the commit carries the buffer recovery, the
planned scan enable trees, hold repaired once on extracted wires and the
SRAM lead measured as the flat check reads it (R25), and the stage scripts'
move of the layout tool's own commands into ``tools/``.

Two earlier starts of this release are not the release:

- The first, at ``94f0c0e`` without the lock beside it (sign-off's lock item
  then reads "not applicable"), passed all 16 steps with the figures below;
  it was set aside because the stage scripts still held commands and options
  that only the layout tool has, which ``6872bef`` moved to ``tools/``.
- The second, at ``6872bef``, stopped at the tile's block views: those
  sessions do not read ``flow/setup.tcl`` and so had no ``flow_step``
  (``adc6214`` gives the hooks a file of their own). Its tile layout was
  byte for byte the first start's (same ``final.def`` checksum).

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
and ``flow/check_floorplan.py`` passes in its place.

Figures
-------

==========================================  =========================  ==========================
figure                                      tile                       cluster
==========================================  =========================  ==========================
setup at SS (sign-off, every mode)          +80.5 ps                   +34.7 ps (func), shift
                                                                       +667.5, capture +2157.4
hold at FF, SS, TT (sign-off)               +6.9 ps                    +11.0 ps
power on the workload, TT                   6.75 mW                    131.2 mW
power on the shift run                      7.79 mW                    148.1 mW
IR drop, functional, VDD / VSS              0.20% / 0.20%              1.01% / 0.69% (at most 1.7)
IR drop, shift, VDD / VSS                   0.33% / 0.19%              1.09% / 0.76%
lines, branches covered                     97.7%, 95.5%               97.9%, 96.0%
mutants, all / control                      30 of 30 / 17 of 20        29 of 30 / 16 of 20
routing check                               pass                       pass, 0 markers
DRC (deck)                                  pass                       pass
cells placed (no physical-only)             25,245 (26,130)            28,084 at the top (41,805)
repair and hold buffers                     4,724 (5,733)              9,652 (23,497)
hold cells                                  1,434 (1,764)              3,968 (4,656)
==========================================  =========================  ==========================

Figures in brackets are REL2's.

The project's own checks (``build/signoff/status``, all 16 steps passed):

===========================  ==============================================================
check                        result
===========================  ==============================================================
SLVT share                   tile 3.0% (765 cells), top 0.8% (220) (at most 35%)
chains                       tile 16 of 339 to 340; top 8 of 643 to 644; strings 2,712 to 2,720
shift simulation             both levels; at the cluster 24 chains, 212,586 bits compared
four-state reset             40 control outputs known in all 400 cycles after both resets
floorplan checks             tile 17 passed (59.85% over the L), cluster 15 passed (channels
                             10.368 and 10.8 um)
bump feed file               matches the floorplan's M9 straps (180 points a supply)
summed IR drop (x 1.25)      func 1.51% VDD, 1.11% VSS; shift 1.77% VDD, 1.18% VSS (3%)
flat timing                  every mode: setup +31.0 ps at SS (func, the ring reset's
                             crossing bound), hold +5.6 ps at FF (capture), SRAM pin hold
                             +38.5 ps; SRAM clock lead 67.4 ps at FF (tile 3) to 164.0 ps
                             at SS (tile 4): PASS
===========================  ==============================================================

Skew within a shift phase on the final layout (``final_clock.rpt``):
21.9 to 23.5 ps at SS for groups 1 to 3 and 51.0 ps for group 0 with the
ring branch (at most 100).

Scan enable's trees (``final.rpt`` of each level): 763.4 ps at SS from the
cluster's port to the last of the top tree's 5,278 pins, 451.9 ps from a
tile's pin to the last of its 6,048; test mode 480.8 ps to its 18 pins.

Against the issue's aims
------------------------

==============================================  ==================  ====================
aim                                             limit               release 1.2
==============================================  ==================  ====================
top repair and hold buffers                     at most 14,000      9,652
tile repair and hold buffers                    fewer than 5,748    4,724
setup at SS, sign-off and flat, every mode      at least +30 ps     +34.7 (cluster),
                                                                    +80.5 (tile), +31.0
                                                                    (flat)
hold at FF, sign-off and flat                   at least +5 ps      +11.0, +6.9, +5.6
SRAM clock lead, flat, both bounds              5 ps inside         67.4 ps at FF (60),
                                                60 and 170 ps       164.0 ps at SS (170)
summed IR drop, both modes                      3%                  1.77% (shift, VDD)
==============================================  ==================  ====================

Power at TT
-----------

``scripts/power_split.py`` on each run's per-instance power, before
(REL2) and after; the tiles' share in a cluster run is what their timing
views give, the same in both modes::

    run             REL2 mW  own    tiles   SRAMs    REL3 mW  own    tiles   SRAMs
    tile              6.50   6.50    -       -         6.75   6.75    -       -
    tile-shift        7.70   7.70    -       -         7.79   7.79    -       -
    cluster         129.38   9.72  104.79  14.87     131.20   9.56  106.77  14.87
    cluster-shift   146.98   7.93  104.79  34.25     148.10   7.07  106.77  34.25

The tiles' column holds the SRAMs' added 52.80 mW as well: the split script took the macros' figure less the SRAMs' rows as the tiles' (R28). The run counted the tiles at 53.97 mW and the SRAMs at 67.67.

The top's own cells draw 0.16 mW less on the workload and 0.86 mW less in
shift with 13,745 fewer buffers. The tile draws 0.25 mW more (3.8%) with
885 fewer cells, and the tiles' share of the cluster run rises with it.
The tile's clock tree holds 229 cells against REL2's 160 (the tree builder
made 227 buffers for 5,426 sinks, most leaf buffers driving 6 or 7), and in
this run the clock buffers draw 2.03 mW of the tile's 6.75 mW, the
repair's buffers 0.20 mW, the hold cells 0.03 mW and the planned scan
enable tree 0.001 mW (``instances.tsv`` of the tile's power check). REL2's
per-instance power was not kept, so the rise is not split by cause; the
larger clock tree is the likeliest part, and why the tree builder made more
buffers on this placement was not found. SLVT cells went from 1.3% to 3.0%
of the tile (setup repair with 80 ps in hand; they draw 0.59 mW in all).

After the run: hand-off, reports and pictures
---------------------------------------------

In the same build ``make reports THREADS=8`` and ``make doc-picture`` ended
with status 0; the layout pictures and the functional VDD drop map in
``doc/`` were drawn from this build.

``make handoff THREADS=8`` failed (exit 2) at the cluster's block views:
the views session's run record judges hold on the layout tool's own
extraction, which the block views keep, and found 428 ends short of hold
by up to 17.6 ps (-17.58 ps worst).

Sign-off, the flat check and the hold reports time the same layout on
OpenROAD's extraction and find hold met everywhere (+11.0, +5.6 and
+5.6 ps). The ECO stage now repairs hold on OpenROAD's extraction (R25),
and the layout tool's extraction reads wires longer (R25, Extraction), so
the views' own check no longer agrees. Release 1.2 therefore has no
checked hand-off folder; the cure (block views on OpenROAD's parasitics, or
the views' hold check judged on them) was not made in this session. Release
1.1's hand-off (REL2) is the last that passed its checks. REL4 took the first cure and
found a second cause; release 1.2 was built again as REL5.

Current of the cluster's bumps (``build/reports/ir_summary.txt``)::

    mode   rail  bumps  total mA  most mA  mean mA  least mA  most/mean
    func   VDD   18     187.43    12.586   10.413   7.225     1.21
    func   VSS   18     187.43    12.721   10.413   7.716     1.22
    shift  VDD   18     211.57    15.239   11.754   7.322     1.30
    shift  VSS   18     211.56    15.337   11.754   8.240     1.30

Hold at FF from the hold reports (worst of each session)::

    tile      func 7.9   shift 7.9   capture 7.9   ps (12,210 ends)
    cluster   func 9.9   shift 9.0   capture 9.0   ps
    flat      func 7.9   shift 7.9   capture 5.6   ps (106,414 ends in capture)
    0 violating ends in every session

``make reports-buffers``: bcg_tile 4,724 repair and hold buffers, bcg_cluster
9,652, as R25 lists them by class; ``make reports-power`` gave the split
above.
