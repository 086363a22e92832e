R34: Crosstalk bound of the cluster, release 1.2 against 1.3
=============================================================

The crosstalk bound (R29, method in the layout flow notes, section
Crosstalk bound) times the cluster with sign-off's coupling doubled for late
arrivals and removed for early ones. In functional mode at SS it fell from
-84.2 ps on release 1.2 (REL5, 107 failing ends) to -138.8 ps on release
1.3 (REL6, 144 ends), and the figure with the same coupling on both sides
from -3.5 to -70.2 ps. This record finds where the two releases differ.

The figures come from ``runs/R34_crosstalk_regression.py``, which runs
``runs/R34_crosstalk_regression.tcl`` in sta on a release build's sign-off
netlist and SS parasitics, the tile's SS view and
``constraints/cluster_func.sdc`` (unchanged between the releases), and
reads the parasitics as ``scripts/crosstalk_bound.tcl`` does. One session
a state: plain (sign-off's reading), bound and uniform. Each took one to
two minutes on two threads. The sessions give the bound's own figures to
the picosecond: -84.188 and -138.759 ps, uniform -3.482 and -70.231 ps.
Plain, register and tile ends equal sign-off's ``sta.tsv`` exactly, and
on release 1.2 every end equals them. On release 1.3, 1,917 port ends read
up to 1.5 ps apart, since the port budgets' reference register is picked
on this session's wires (worst +40.2 ps against sign-off's +38.8 ps). The bound's count of 144 includes one
end at 0.000 ps (``u_tile4/ctrl_start``), so the tables count 143. The
sessions, for each release's build, then for release 1.3 alone::

    python3 runs/R34_crosstalk_regression.py --build BUILD --out build/r34 --label rel13 \
        --states plain,bound --paths build/r34/ends.txt
    python3 runs/R34_crosstalk_regression.py --build BUILD --out build/r34 --label rel13 --states uniform
    python3 runs/R34_crosstalk_regression.py ... --states bound --scale build/r34/rel13-bound.data_nets:1
    python3 runs/R34_crosstalk_regression.py ... --states plain,bound --resize build/r34/rel13-bound.stronger
    python3 runs/R34_crosstalk_regression.py ... --nets NETS

``ends.txt`` lists the 221 ends that fail the bound in either release. The
bound session with it writes the nets of the failing paths into the tiles
(``.data_nets``, ``.clock_nets``) and a stronger cell for each weak driver
on them (``.stronger``), which the what-ifs below take.

Where the bound misses
----------------------

Ends with negative slack, worst slack in ps:

=============================================  ===================  ===================
kind of path                                   release 1.2          release 1.3
=============================================  ===================  ===================
top's registers to tile inputs                 30 ends, -75.4       48 ends, -138.8
input ports to the top's registers             74 ends, -84.2       84 ends, -90.5
other register paths                           3 ends, -63.2        11 ends, -50.2
all (bound)                                    107 ends, -84.2      143 ends, -138.8
same coupling on both sides (uniform)          1 end, -3.5          15 ends, -70.2
uniform, top's registers to tile inputs        none, +0.6           13 ends, -70.2
plain, top's registers to tile inputs          +188.2               +158.4
=============================================  ===================  ===================

The class that sets the figure is the same in both releases: the scalar
unit's broadcast (``scalar_value``, ``scalar_kind``, ``scalar_valid``) and
the stream unit's load broadcast (``load_data``, ``load_part``) from the
top's registers into tiles 3, 4 and 5, the far end of the cluster from
both units. It grew from 30 to 48 failing ends and from -75.4 to -138.8 ps.
No new kind of path misses. The load broadcast into tile 5 (3 ends, -124.4
ps) and the core reset's tree into the halo link flip-flops of
``g_halo[7]`` (4 ends, -50.2 ps, +186.5 ps or more in release 1.2) are
new members of the same sort, long trees of small cells. Among the ports,
``m_axis_tready`` into the stream unit is the worst in both (-84.2 and
-90.5 ps), the 33 ends behind ``col1_out_ready`` of release 1.2 meet now,
and 22 behind ``col3_out_ready`` miss by 11.3 ps at most.

The worst end of release 1.3, ``u_scalar_unit.scalar_value[1]`` into
``u_tile3/scalar_value[1]``, in both releases (ps; "late" is the launch
clock and data with the coupling doubled, "early" the capture clock with
it removed):

==========================  ================  ================
figure                      release 1.2       release 1.3
==========================  ================  ================
plain slack                 +273.2            +228.0
launch clock, plain / late  842.1 / 896.0     827.3 / 878.3
data, plain / late          537.3 / 738.8     576.3 / 854.6
capture, plain / early      392.0 / 354.3     377.9 / 343.8
common path credit          4.8               5.1
tile view's setup term      -175.4 / -168.1   -168.3 / -164.3
bound                       -26.5             -138.8
uniform                     +48.5             -70.2
==========================  ================  ================

Of the 112.3 ps lost, 76.9 ps is the coupling on the data path (+201.4
against +278.3 ps) and 45.2 ps the plain slack, while the clocks and the
tile view's setup term lose 9.9 ps less under the bound than before.
The lines of release 1.3's bound report (``make crosstalk``, ``cluster-func-slow-setup.rpt``)::

    61.94  271.13   99.07 1054.27 ^ _30774_/Y (INVx3_ASAP7_75t_L)
    36.32  265.91  210.33 1264.61 v rebuffer1194/Y (INVx2_ASAP7_75t_L)
     8.10  156.09  137.76 1402.36 ^ rebuffer1195/Y (INVx1_ASAP7_75t_SL)
    34.78  230.13  118.07 1520.44 ^ load_slew21249/Y (BUFx2_ASAP7_75t_L)
    28.24  192.25  152.16 1672.59 v rebuffer1187/Y (INVx2_ASAP7_75t_L)
    ...
            15.28    1.92 1454.81 ^ u_tile3/clk (bcg_tile)
                     5.13 1429.93   clock reconvergence pessimism
                          -138.76   slack (VIOLATED)

and of release 1.2 on the same end, from this record's bound session::

    20.97   95.68   49.82 1025.47 ^ rebuffer1253/Y (INVx3_ASAP7_75t_L)
    61.13  230.29  103.19 1131.59 ^ load_slew17167/Y (BUFx3_ASAP7_75t_SL)
    35.77  235.31  127.48 1294.03 ^ load_slew20597/Y (BUFx2_ASAP7_75t_L)
    36.62  245.03  114.37 1597.00 ^ rebuffer1259/Y (INVx2_ASAP7_75t_L)
     1.30   12.96   19.33 1191.21 ^ group1_clock_delay17878/Y (BUFx2_ASAP7_75t_L)
                     4.83 1440.17   clock reconvergence pessimism
                           -26.51   slack (VIOLATED)

Cause
-----

The clock is ruled out as the cause of the change, though it carries a
fixed part of every miss. The launch is on group 0's tree (the top's
registers, 21 cells from the port to ``clkbuf_leaf_329__18122_``) and the capture on the
tree of group 1 (tile 3) or group 2 (tiles 4 and 5). The groups part at
the clock-entry multiplexers, so only the port and its buffer are common
and the credit is 5 ps. In both releases the doubled coupling delays the
launch by 51 to 54 ps and the removed coupling advances the capture by 34
to 38 ps (tile 3) and 48 to 50 ps (tiles 4 and 5), within 5 ps of each
other over the 29 worst ends into tiles of either release. The new padding is not on these paths
in a way that shows: group 1 lost its BUFx2 (the 14 ps earlier plain
capture at tile 3 above), and group 2's root cell, an HB3xp67 in place of
an HB4xp67, gains 8.7 ps against 7.9 ps. The tile's root delay of nine
BUFx2 lies inside the tile's timing view, which the cluster bound does not
vary, and the view's setup term moved by 4 to 7 ps. The SRAM clock gates'
test enable changed only the scan enable tree, which is constant in
functional mode and holds 0.6% of the failing data nets' coupling. Group
0's trunk and the long group 2 nets still set about 90 ps of each miss
(the clock nets' what-if below).

The change is in the data path. Every failing path into a tile runs
through a chain of the repair's small cells: of the 362 driver cells on
the 48 failing paths, 133 are INVx1, 46 INVx2, 30 BUFx2 and 20 INVx3. The
nets between them run up to 240 um, mostly on M4, M6 and M7, with 61 to
78% of their wire capacitance in coupling. Plain timing leaves these
paths 158 to 306 ps of slack, so repair has no reason to strengthen them,
and under the doubled coupling their slews reach 190 to 380 ps and the
weakest stages gain 40 to 73 ps each. Per tile, over the 32 ``scalar_value`` ends (median of plain
minus bound, and the worst bound, in ps):

=====  ===========================  ===========================
tile   release 1.2                  release 1.3
=====  ===========================  ===========================
2      202.8, worst +0.2            225.3, worst +26.9
3      257.5, worst -74.3           277.8, worst -138.8
4      253.7, worst -39.9           263.0, worst -129.5
5      209.9, worst -16.1           230.8, worst -86.7
6      129.6, worst +181.9          121.5, worst +226.6
=====  ===========================  ===========================

The trees to tiles 2 to 5 are longer in release 1.3. The floorplans of
the two releases are the same but for 1,029 of 1,610 port pins moved by
0.38 um on average. Global placement then put the scalar unit further
west: the median x of its 767 cells moved from 105.1 to 83.3 um
(``place.def``), and that of its 32 ``scalar_value`` registers from 137.9
to 86.0 um, 115.9 to 83.6 um in the final layout, while tiles 3 and 4 start
at x = 344.3 um. The stream unit stayed where it was (median x 225.3
against 225.5 um), but its trees into tiles 4 and 5 took more and longer
stages: ``load_data[50]`` into tile 5 has 8 stages with 102 fF of coupling
against 7 with 41 fF, and its plain data delay grew from 380 to 588 ps.
Which input moved the scalar unit was not separated: the timing-driven
placement of release 1.3 read a new tile view and a netlist whose 56 SRAM
clock gates no longer hang on ``scan_en`` (R30, R32).

The uniform figure follows the data alone, since the same coupling on both
sides cancels most of the clock's (18 ps remain in both releases). Release
1.2's worst end into a tile, ``scalar_value[22]`` into tile 3, had plain
+229.0 ps and +210.7 ps from the data, so +0.6 ps; release 1.3's
``scalar_value[1]`` has plain +228.0 ps and +278.3 ps, so -70.2 ps. Release
1.2's uniform -3.5 ps was the ring reset's bound from ``ring_rst_n``
(``set_max_delay -ignore_clock_latency``, bound -3.9 ps), which no clock
enters.

Nets
----

The nets of the worst paths in release 1.3 (``--nets`` on the final DEF
and sign-off's SS SPEF; "gain" is the stage's delay, driver and wire, in
the bound less that in plain timing):

.. list-table::
   :header-rows: 1

   * - end
     - net
     - driver
     - um
     - layers (um)
     - Cc fF
     - share
     - gain ps
   * - tile 3 ``scalar_value[1]``
     - ``_17768_``
     - INVx3
     - 154
     - M6 79, M4 33
     - 22.90
     - 66%
     - 54
   * -  
     - ``net1194``
     - INVx2
     - 88
     - M6 71
     - 14.71
     - 70%
     - 73
   * -  
     - ``net20986``
     - BUFx2
     - 77
     - M6 37, M4 30
     - 14.26
     - 76%
     - 51
   * -  
     - ``net1187``
     - INVx2
     - 80
     - M6 43, M4 17
     - 10.84
     - 65%
     - 55
   * - tile 3 ``scalar_value[21]``
     - ``net1408``
     - INVx2
     - 100
     - M6 78
     - 14.18
     - 64%
     - 67
   * - tile 3 ``scalar_kind[2]``
     - ``net383``
     - INVx2
     - 91
     - M6 52, M4 25
     - 12.26
     - 63%
     - 62
   * - tile 4 ``scalar_value[3]``
     - ``net3711``
     - INVx1
     - 57
     - M6 33, M4 15
     - 9.72
     - 71%
     - 50
   * - tile 4 ``scalar_value[5]``
     - ``net3723``
     - CKINVDCx16
     - 242
     - M7 125, M6 89
     - 29.30
     - 61%
     - 45
   * - tile 5 ``load_data[50]``
     - ``net20991``
     - BUFx2
     - 77
     - M4 40, M6 32
     - 13.98
     - 75%
     - 52
   * -  
     - ``net1019``
     - INVx6
     - 140
     - M6 70, M7 47
     - 24.54
     - 74%
     - 49
   * - tile 4 ``load_part[0]``
     - ``net20807``
     - HB1xp67
     - 34
     - M4 20, M6 10
     - 6.23
     - 78%
     - 58
   * - launch, group 0
     - ``clknet_2_0_0__18122_``
     - BUFx12
     - 117
     - M7 104
     - 6.10
     - 36%
     - 7
   * - capture, group 2
     - ``clknet_2_0_0__18637_``
     - BUFx12
     - 108
     - M6 101
     - 7.63
     - 45%
     - -10

No data net has a long parallel neighbour: the largest carries 4 to 14% of
its coupling. Over the 362 data nets, 19% of the coupling is to other
bits of the same broadcasts, 0.9% to clock nets and 79% to other signal
nets. The clock nets already have the tree's non-default rule
(``CTS_NDR_0``, double width and spacing) and still 30 to 45% coupling.

Fixes, estimated
----------------

Each what-if is a bound session of release 1.3 with the late side's
parasitics edited or cells swapped (``--scale``, ``--resize``); wires,
placement and ground capacitance stay as extracted:

===============================================  ==============  =============  ============  =============
change                                           into tiles      input ports    other         all
===============================================  ==============  =============  ============  =============
none (the bound)                                 -138.8 (48)     -90.5 (84)     -50.2 (11)    -138.8 (143)
362 data nets, coupling once (double spacing)    +20.2 (0)       -89.5 (78)     -29.1 (7)     -89.5 (85)
362 data nets, no coupling (shielded)            +33.2 (0)       -87.1 (59)     -17.6 (3)     -87.1 (62)
244 weak drivers, about three times the drive     -15.8 (2)       -90.5 (84)     -50.2 (11)    -90.5 (97)
80 clock nets, no late coupling                  -31.1 (5)       -11.9 (2)      -14.9 (2)     -31.1 (9)
data and clock nets, coupling once               +39.8 (0)       -52.7 (7)      -9.7 (2)      -52.7 (9)
===============================================  ==============  =============  ============  =============

"Coupling once" takes double spacing to halve a net's coupling, which is an
assumption: crossings on the layers above and below do not fall. The
stronger drivers are INVx1 to INVx3 taken to INVx3, INVx6 and INVx8, BUFx2
and BUFx3 to BUFx6f and BUFx8 and HB1xp67 to BUFx4. They also raise the
plain slack into the tiles from +158.4 to +210.8 ps.

The fix at the cause is a non-default rule with double spacing on the
broadcast trees of ``u_scalar_unit`` and ``u_stream_unit`` into the tiles
and the core reset's tree to the halo links likewise (these sessions did
not edit that one), assigned before detailed routing. By the estimate it clears all 48 ends into the tiles with 20 ps to
spare, where stronger drivers alone leave two. Moving the scalar unit's
output registers back toward the middle of the south channel would shorten
the trees to tiles 3 and 4. That is a placement change and is not
estimated here. The input-port misses move by 1 to 3 ps with either. They
come from the clock tree through the port budgets, which count from a
reference register's clock arrival with the tree's coupling on one side
and no credit (R29, cause 3), and with no late coupling on the 80 clock
nets they fall to -11.9 ps. Their tree already has the non-default
rule, and the router offers no shielding, so the cure for them is not
in the layout.

Not checked
-----------

- Hold at FF (bound -58.7 ps on release 1.3), shift and capture mode, the
  tile level and the flat cluster. The what-ifs were judged for setup
  only. Faster broadcasts and spacing shorten the hold paths too.
- The what-ifs were neither placed nor routed. Spacing costs tracks in the
  south channel, and 244 larger cells cost area there.
- Which of release 1.3's changes moved the scalar unit. That needs a
  placement trial on each input, and no layout was run.
- Timing windows. A fifth of these nets' coupling is to bits launched by
  the same edge, which the bound switches against them.
