R25: Buffer recovery, hold repaired once on extracted wires, the SRAM lead as the flat check reads it
=====================================================================================================

Release 1.1 (REL2) holds 41,805 cells at the top against the plan's 15,000,
23,497 of them inserted buffers, and 5,733 in each tile. This record finds
where each class of buffer came from, what each fix gained, and how the
ECO stage now measures the SRAM clock lead. Figures are from the project's
scripts on the named databases; the release record (REL3) holds sign-off's.

Accounting
----------

``scripts/buffer_classes.py`` counts every buffer whose name a repair or a
flow step gave (``rebuffer*``, ``load_slew*``, ``hold*``, ``input*`` and
``output*``, ``max_length*`` and ``wire*``, ``split*``, ``scan_en_tree*``)
and traces each back through other inserted buffers to its source and
forward to the pins that it serves. On REL2's final DEFs (commit
``24b550c``, the cache build of the same inputs)::

    bcg_tile (build/tile/final.def): 5,733 repair and hold buffers
      rebuffering 2,356, slew and load 24, hold 1,764, port buffers 1,589
      scan_en: 853 buffers, 6,048 loads, 7.1 loads a buffer
    bcg_cluster (build/cluster/final.def): 23,497 repair and hold buffers
      rebuffering 11,567, slew and load 4,744, hold 4,656, port buffers 1,586, wire length 944
      logic -> tile in 4,034; tile out -> logic 4,006; scan_en 2,642; flop -> flop SI 2,559 ...
      scan_en: 2,642 buffers, 5,215 loads, 2.0 loads a buffer

(The issue's 23,501 counted four cells more, which the script does not name
as inserted buffers.)

Causes
------

1. Scan enable, both levels. A probe ran the clock tree stage on REL2's
   placed cluster step by step and counted scan enable's tree after each
   step::

       PROBE start scan_en buffers 293 loads 5215
       PROBE after_gpl scan_en buffers 1968 loads 5215
       PROBE after_repair_design scan_en buffers 1968 loads 5215

   The lifted case analysis in ``repair_design_all_nets`` was not the cause
   (it added one buffer). The stage's incremental timing-driven placement
   re-buffered the net from 293 to 1,968 buffers; with
   ``-keep_resize_below_overflow 0`` it kept 293. The tile's did the same,
   71 to 852. The route stage's slew repair then added 674 more at the top
   (``load_slew``), and the tree that placement's repair had left was a
   chain of small cells at the slew limit: 2.5 ns deep at SS at the top
   (``constant_net_delay`` on the first run below).
2. Crosstalk cures. The route stage's repair reported 7,125 nets into or
   over hardened blocks to cure (the message is in
   ``tools/log_excerpts.rst``) and inserted
   5,411 buffers in 4,918 nets, against 368 slew, 7 capacitance and 1,210
   length violations: the layout tool's repair cures nets into the inputs of
   hardened blocks and over them against switching neighbours. No limit of
   sign-off asks for it (sign-off times extracted wires without coupling
   and holds nets to Liberty's and the SDC's slew, capacitance and fanout).
   Placement's timing-driven repair grew the netlist's area by 42% with the
   cures and by 13% without.
3. Hold on estimates. The clock tree stage put in 5,748 hold cells on
   placement estimates and the route stage 7,288 more on global routes; the
   ECO took 8,334 out again on extracted wires.

Fixes
-----

- The clock tree stage's incremental placement keeps the netlist
  (``-keep_resize_below_overflow 0``), at both levels.
- Scan enable gets a planned tree at both levels (``build_fanout_tree``):
  the repairs' buffers go, the pins are split by place into groups of at
  most 20 with a BUFx4 each, those into groups of at most 20 with a BUFx8,
  and one BUFx12 drives them behind the port's buffer; the cells are
  ``dont_touch``, since the repairs size cells on an untimed net for area
  alone (on the first run setup repair took the tile's root BUFx12 down to
  HB1xp67 and its net reached 1 ns of slew). Pins that take the port's
  complement (the SRAM enables' gating) get one inverter of their own.
  Repair then buffers the nets for slew and load with the case analysis
  kept (the hook ``repair_constant_nets`` in ``tools/``).
- The crosstalk cures are off (the hook ``design_read`` in ``tools/``).
- No stage before the ECO repairs hold. The cluster's ECO repairs setup
  with 35 ps and then hold with 8 ps in hand on extracted wires; the tile's
  route stage repairs hold with 8 ps on its own extracted wires before its
  last detailed route. Setup repair still mends the few holds that its own
  changes break (26 cells at the cluster's clock tree stage and 91 at its
  route stage on the first run).
- The hold repair's cap of 20% of the instances is raised to 50%: on the
  cache build it stopped at 6,553 cells with 477 ends still missing at FF.

Extraction
----------

The stages extracted with the layout tool's own engine, sign-off and the
flat check with OpenROAD's (the platform's rules and the via resistances
of its ``setRC.tcl``). On REL2's final layouts, the flat check in func with
each pair of parasitics (greatest lead at SS, least at FF, per tile)::

    tile                   0      1      2      3      4      5      6      7
    layout tool, SS    160.8  181.7  153.5  172.4  176.6  176.5  177.2  158.3
    sign-off, SS       153.1  169.8  138.6  158.7  166.7  169.5  169.5  145.8
    OpenROAD (own), SS 153.1  169.8  138.6  158.7  166.7  169.5  169.5  145.8
    layout tool, FF     73.3   72.2   77.0   77.3   74.5   74.0   75.0   78.8
    sign-off, FF        69.6   64.8   69.3   69.5   68.9   70.6   71.7   72.8

The layout tool's extraction read the leads 7 to 15 ps longer at SS and 3
to 8 ps longer at FF, and setup 4 ps worse (29.5 against 33.8 ps); setting
the cut layers' resistance in its session changed nothing. OpenROAD's
extraction of the same DEF gave sign-off's figures to 0.01 ps. The route,
ECO and final stages of both levels now extract through ``extract_wires``
(``flow/extract.tcl``, OpenROAD); the block views keep the layout tool's.

The SRAM clock lead
-------------------

The ECO's estimate took the midpoint of early and late arrival and the
tile's mean register latency. The flat check takes late arrivals alone, the
tile's earliest register at FF and its latest at SS. On REL2's layout with
OpenROAD's parasitics, an estimate in the flat check's terms (the tile's
registers' late arrival from its own session) lay 0.0 to 1.9 ps from the
flat check; the rest went with the slew at each tile's clock pin (13.7 to
22.5 ps at SS against 12.0 in the tile's session) at 0.31 ps/ps, which is the
slope of the tile model's clock tree path table (0.29), plus 1.7 ps at SS
and 0.9 at FF that the tile's session counts at its clock port's load
(its driving cell's delay) and the cluster does not. The ECO now counts the
tile's part from that load and moves it by the table's difference between
the two slews (``tile_sram_lead_flat``).

Runs
----

Each run below started from the stage that its change touched, on the cache
build of the commit before it; ECO variants ran the ECO and final stages
alone on the same routed database. Buffer counts are ``buffer_classes.py``
on the final DEF; slacks are the final stage's, on OpenROAD's extraction
from the second run on.

=====  =========================================================  ========  =======  ==========  ==========
run    change                                                     top bufs  hold     setup SS    hold FF
=====  =========================================================  ========  =======  ==========  ==========
REL2   release 1.1                                                23,497    4,656    +30.0       +5.8
1      cures off, case kept, placement keeps netlist, hold once   12,947    6,774    -6.1        +10.7
2      + OpenROAD extraction, lead model, setup margin 35 ps      12,699    6,625    +52.4       +9.4
3      + tree builder without skew on purpose (skew bound 0)      \-        6,763    +34.7       -41.4
4      planned scan enable tree; hold cap of 20% reached          \-        6,553    +80.0       -53.6
5      + hold cap 50%                                             18,234    12,488   +11.4       +9.6
5B     + hold cells HB3 and HB4 only                              \-        10,975   +12.3       +7.8
5C     + hold margin 6 ps                                         \-        12,552   +10.6       +2.2
5D     + estimates from the extraction rules                      \-        12,488   +11.3       +9.6
5E     + hold in rounds of 8%, routed and extracted between       \-        >8,500   \-          \- (stopped)
5F     + no planned tree at the top                               \-        13,153   \-          \-
5G     + planned tree without dont_touch                          \-        12,567   \-          \-
6      + hold repair at missed ends only                          \-        3,431    +15.6       +6.8
7      + hold repair bound by the setup margin                    \-        3,380    +64.3       +6.5
8      tile: setup 80 ps; cluster: hold margin 11 ps, one more   9,652    3,968    +31.1       +9.0
       setup pass after the reroute (full build, commit 94f0c0e)
=====  =========================================================  ========  =======  ==========  ==========

Run 2 read the tile's abstract from the floorplan database of run 1 (the
floorplan stage was not run again); its buffer and hold figures stand, its
extraction of the cluster reported 12 nets whose wires missed the tile's
new, shallower pins, and the full build (run 4 on) reads the abstract anew.
Run 3's tree kept the branches' skew within 20.5 ps at SS (37.1 in run 2)
but left hold misses of 78 ps that the repair could not mend; it was
dropped. In run 4 the repair stopped at its cap of 20% of the instances
with 477 ends still missing hold at FF. With the cap raised (run 5) it put
in 12,437 cells: on the route stage's extraction only 321 of the top's
5,150 scan inputs had less than 8 ps of hold, yet 4,800 got hold cells, and
after the repair 5,082 had 20 ps or more. The repair keeps slack in hand at
ends that already meet the margin unless told to pad missed ends only (the
hook ``repair_missed_hold`` in ``tools/``)
(run 6, 3,431 cells); neither the cells' sizes (5B), the margin (5C), the
estimates (5D) nor the planned tree (5F, 5G) made the difference. Run 6's
hold cells took a ready input's shared stretch to +15.6 ps of setup; bound
by the setup margin (run 7) the repair keeps +64.3 ps.

The flat check timed the tiles' own FMA paths up to 47 ps worse than the
tile's session (an FMA path of tile 4 at +68.4 ps in the tile's session and
+21.4 ps flat; the same cells, parasitics and arc tables, as
``report_dcalc`` showed in both, with the path's arcs slower in the flat
session; REL2 had the same gap, 67.6 against 33.8 ps). The cause was not
found. The tile's route stage now repairs setup with 80 ps in hand on its
extracted wires, and the flat check read +46.8 ps on run 7's top; on run 8
the flat check's worst setup is no longer in a tile (+31.0 ps, the ring
reset's crossing bound at the top).

Run 7's flat check read a tile-to-top hold path in capture mode at FF
4.2 ps tighter than the ECO did (+3.7 against +7.9 ps): the tile's timing
model gives its outputs later than the netlist does. Run 8 keeps 11 ps in
hand in the ECO's hold repair. The repair found no room for another cell
beside the west ports on the ring reset's synchroniser (+3.4 ps);
the stage grows the hold cells already on such a path one size where the
end keeps 15 ps over the setup margin, which took that path from +50.5 to
+31.1 ps of setup and its hold over the margin. The stage then repairs setup
once more where the reroute left it under 35 ps; on run 8 that pass found
nothing to mend, since the one end under 35 ps is that crossing bound.

Broadcasts and returns
----------------------

The load and scalar broadcasts (106 nets from top flip-flops to four tiles
or more, run 7's route) carry 1,263 repair buffers on 79,225 um of wire, a
buffer every 63 um. At SS a BUFx4 drives with about 1.3 kohm and has some
25 ps of its own delay; the delay-optimal repeater spacing
sqrt(2 * 36 ps / (r c)) is about 137 um on M4 (20.3 ohm/um, 0.189 fF/um)
and 190 um on M6 and M7, so a planned trunk on the upper layers would need
about half of these buffers. The trunks were not built in this release:
the buffer figure is met without them, and the nets keep repair's buffers
for slew and load. The returns to the stream unit (``tile out -> logic``)
are the same case.

Result
------

Run 8 (cache build of commit ``94f0c0e``; the release run REL3 built
``adc6214``, whose stage scripts call the same commands through the hooks,
from a clean checkout, and its figures are these), ``make reports-buffers``::

    bcg_tile: 4,724 repair and hold buffers (5,733 in REL2)
      rebuffering 1,374, slew and load 6, hold 1,434, port buffers 1,590, planned tree 320
      scan_en: 321 buffers, 6,048 loads, 18.8 loads a buffer
    bcg_cluster: 9,652 repair and hold buffers (23,497 in REL2)
      rebuffering 3,365, slew and load 439, hold 3,968, port buffers 1,604, planned tree 276
      scan_en: 288 buffers, 5,215 loads, 18.1 loads a buffer

What each remaining class of the top is for (the largest net groups):

========================================  =====  ===========================================================
net group                                 bufs   needed by
========================================  =====  ===========================================================
port halo_*_rx_data -> flop D             1,322  a buffer at each port (sign-off's electrical check, 384);
                                                 hold (938): the port's minimum delay is 0 from the port
                                                 registers' mean clock arrival, and each register's own late
                                                 arrival, 8 ps of uncertainty and its hold time come on top
tile out -> logic (returns)               1,270  setup and slew: unload and status returns from the tiles
                                                 across the cluster to the stream and scalar units
flop -> tile in (broadcasts)              1,246  setup and slew: load and scalar broadcasts to 8 tiles
logic -> flop D                           1,014  hold (998): paths into the link stages, the stream unit
                                                 and the ring node; a probe on run 2 found them worst in
                                                 the test modes (the link stages from tiles 6 and 7 in
                                                 capture mode at FF, the ring node's in shift mode)
logic -> output port                        969  a buffer at each output (783); hold at the outputs' 0 ps
                                                 minimum budget (176)
flop -> flop SI                             785  hold on scan hops (718), mostly the ring node's in shift
logic -> tile in                            680  setup and slew (430); hold into the tiles (250)
scan_en                                     288  the planned tree (276), slew on its longest nets (11)
========================================  =====  ===========================================================

Hold cells by path class: input ports 1,269, register to register 1,125,
scan strings 718, links between the top and the tiles 680, output ports 176.
The ports' and the scan hops' need is set by the budgets and the tree's
spread, not by wires. The links between the tiles and the top's registers
carry skew that the tree leaves at FF: the groups are balanced by their mean
latency at SS, and a tile's registers sit behind its own tree, whose delay
scales 0.55 from SS to FF against about 0.60 for the top's tree, so tiles 6
and 7 reach FF some 28 ps before the top's registers (run 2's clock report:
group 3 at 420.0 ps, group 0 at 448.3). Balancing at FF instead would move
the same skew to SS, where setup from the top into the tiles pays it; a
branch would have to scale as the tiles do, which delay cells at its root
cannot give. Not attempted in this release; listed as a weak point.

SRAM clock lead, run 8, the ECO's estimate against the flat check in func::

    tile  SS est  SS flat  diff   FF est  FF flat  diff
    0      155.7   155.8  -0.1      80.0    80.2  -0.2
    1      162.8   163.0  -0.2      68.1    68.4  -0.3
    2      141.1   141.2  -0.1      70.9    71.1  -0.2
    3      161.8   162.0  -0.2      67.2    67.4  -0.2
    4      163.9   164.0  -0.1      68.1    68.3  -0.2
    5      158.5   158.6  -0.1      84.3    84.5  -0.2
    6      160.3   160.3  -0.0      68.5    68.7  -0.2
    7      152.6   152.7  -0.1      78.5    78.6  -0.1

Every tile lies 5 ps or more inside both bounds (least 67.4 ps at FF, tile
3; greatest 164.0 ps at SS, tile 4), and the estimate agrees within 0.3 ps.
The spread from the least lead at FF to the greatest at SS is 70 to 96 ps,
which leaves 14 ps or more of the 110 ps window. A lead is the tile's tree
and the tap's share of the branch, which scale like cells (about 1.85 from
FF to SS), less the trunk's cells and its wire, whose delay does not scale;
with a lead L at FF and W ps of trunk wire, the spread comes to about
0.85 (L + W), so a trunk of mostly wire widens it. The widest spreads are
the long trunks of tiles 1, 3 and 4; with 14 ps left, their make-up was not
changed.

Scan enable's trees: 763 ps at SS from the cluster's port to the last pin
of the top's tree (the tiles' ``scan_en`` pins among them) and 452 ps from
a tile's pin to its last scan flip-flop (``final.rpt`` of both levels), about
1.2 ns in all against the 5 ns that the test protocol gives between a change
of ``scan_en`` and the next scan clock edge.
