REL8: Release 1.5, two RTL mends and four flow and constraint repairs
=====================================================================

Release 1.5 lays both levels out again from RTL with the mends of issue
23: the solve stays busy while a chain token waits in an exit stage, a
bank's local value stays ready until its next fold, the cluster's tree
stage repairs its tie-low cells again, the SRAMs' 10% derate reaches their
setup and hold checks, and ``make signoff`` checks the skew within each
shift phase. Every run was a clean clone of one commit in an empty folder,
beside a copy of the project's lock::

    make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record

First run
---------

Commit ``890c399`` stopped at the tile's route stage. Both detailed routes
ended with markers, 76 and then 100, "more nets than tracks" in two spots::

    Violations left: 22 Short on M2, 18 Tie, 13 Lef58EolKeepOut on M4, 10 Lef58EolKeepOut on M2, 8 Corner Spacing on M4, ...
      14 at ( 87.83 37.51 ) - ( 88.73 38.28 ): more nets than tracks
      13 at ( 38.21 49.03 ) - ( 38.60 50.26 ): more nets than tracks

The spots are the coefficient SRAM's read data on the notch's west edge
(``coef_rdata``) and vector memory 0's on its south edge (``vec0_rdata``),
where the ports' buffers stand in a column at their pins; the global route
already asked for 133% of the tracks near (38.8, 47.9). The dot
accumulator's mend had moved the placement, and two further
``detailed_route`` calls on the failed database did not bring the count
down (80 to 235 markers a pass). The route stage now gives the 1,138
buffers of the ports on the notch edges a site of padding on each side
before each legalisation (``pad_notch_port_buffers``). From the same tree
stage both detailed routes then ended with no marker, setup +53.6 ps and
hold +7.9 ps on extracted wires.

Second run
----------

Commit ``e044765`` holds that fix and the two new tests. It ran from 23:42
UTC. The tile signed off, and the cluster failed sign-off's constraint
check alone::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cluster (not signed off): 27 passed; failed: sdc; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
    fail input_delay/shift: col0_in_data[0], col0_in_data[10], col0_in_data[11] and 783 more: [-0.01774, 1.982] ns against the mean clock arrival at SS (min at most 0, max at least 2)
    make signoff: 18 steps, failed: signoff-cluster

Phase 0 of the test modes counted from a fixed link register, the one that
the mean had picked in release 1.4's layout. In this layout it sat 17.7 ps
before the mean arrival over ``scan_clk0`` at SS, so every port's budget
missed the window that sign-off measures against the mean. The shift and
capture constraints take ``at_mean_arrival scan_clk0`` again (commit
``e59cb09``). On this run's layout, ``--only sdc,slack`` with the new
constraints passed 34 of 34 and 54 of 54 items, and the picks at SS, TT and
FF were link registers of the top. Every other step of this run passed,
the new skew check included (54.5 ps at most) and the flat check (setup
+41.8 ps, hold +7.9 ps in every mode).

Third run: the release
----------------------

Commit ``e59cb09`` was cloned and run in the same way from 00:50 UTC, and
``make signoff`` ended at 02:01 UTC (71 minutes) with 17 of its 18 steps
passed. ``make handoff``, ``make reports`` and ``make doc-picture`` followed
in the same build; the hand-off stopped at the cluster's views, and the
reports and the pictures were made. The tile's final DEF is the same as the
second run's (SHA-256 ``c27b27f2...``).

::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL tile-shift (not signed off): 2 passed; not applicable: record
    flat_timing: FAIL, shift at slow (8 tiles, 32 SRAMs): setup 283.6 ps, hold -16.4 ps, no clock at the 56 SRAM clock pins; missed: hold
    flat_timing: FAIL, capture at slow (8 tiles, 32 SRAMs): setup 2163.8 ps, hold -16.4 ps, greatest SRAM clock lead 163.2 ps; missed: hold
    phase_skew: PASS, skew within a shift phase at most 59.7 ps over 4 phases and 2 corners, limit 100 ps
    make signoff: 18 steps, failed: own-cluster-flat-timing

===========================================  ===================  ====================
figure                                       release 1.4 (REL7)   release 1.5
===========================================  ===================  ====================
tile setup at SS / hold at FF, sign-off      +63.1 / +7.8 ps      +57.0 / +7.9 ps
cluster setup at SS / hold at FF, sign-off   +42.8 / +9.1 ps      +53.8 / +9.1 ps
tile / top placed cells                      25,080 / 27,991      25,084 / 27,462
tile / cluster power                         6.654 / 130.42 mW    6.606 / 130.05 mW
tile / cluster IR drop                       0.22 / 1.01%         0.28 / 1.12%
flat setup at SS / hold at FF                +43.7 / +7.8 ps      +40.8 / +7.9 ps
skew within a shift phase at SS              not checked          19.0 to 59.7 ps
===========================================  ===================  ====================

**The mends.** The cluster testbench's ``cases`` run solves the two
held-token cases (``exit_hold_row0``, ``exit_hold_col2``) and the tile unit
tests have 16 runs of one bank reduced twice; both passed here (sign-off's
bench, 20 of 20 items, and ``make check``). On the RTL before the mends
(``b5f40d1``) with the same tests, in the simulator and in Verilator::

    BENCH ERROR at 41343.217 ns: case exit_hold_row0: STATUS 0001000d at 76 cycles into the hold, with the token still in row0_out
    BENCH ERROR at 42503.217 ns: case exit_hold_row0: START with the token still in row0_out read WSTATUS 2, not refused
    ERROR: allreduce 1: no reduce token on the row ring, model 41b1742c      (tile run twice_1)
    ERROR: tiles still busy at cycle 6923

The tree stage's tie report of the cluster::

    ties TIELOx1_ASAP7_75t_L cells 62 loads 62 max_fanout 1

Synthesis had left one TIELO cell driving the 56 SRAM clock gates' test
enables, six register inputs and eight buffers. With the check derate, the
SRAMs' checks read 55 ps in the cluster's constraints, here at the FF
corner on the coefficient SRAM of tile 0 (an OpenROAD session on the
sign-off layout and parasitics)::

      55.00  422.88   library hold time          (u_coef0.u_macro/addr_in[0])
     -55.00 1386.30   library setup time

**The flat check's miss.** At SS in shift and capture, sign-off's mean
picked a ring-domain register (``u_ring_node.u_frame.ring_out_data[29]``)
as phase 0's reference. The flat check counts from the same register, and
the layout tool's timer reads every cluster output launched by a link
register short of hold, by 16.4 ps at worst::

    Endpoint: halo_e1_tx_data[22] (output port clocked by scan_clk0)
          28.83    1.60  678.42 ^ g_halo[4].g_side[2].g_edge.u_link_out.out_data[22]$_DFF_P_/CLK
                         806.01   data arrival time
          30.75    1.67  818.40 ^ u_ring_node.u_frame.ring_out_data[29]$_DFF_P_/CLK
                  -3.94  822.46   clock reconvergence pessimism
                         -16.45   slack (VIOLATED)

The layout tool takes the reference register's late arrival for a hold
check. Sign-off reads the same port at +106.0 ps, and OpenSTA (``sta``), on
the same netlists, parasitics and flat constraints, gives +106.02 ps, with
the reference's early arrival, 691.3 ps. The two clock paths share only
the port, so the difference is the OCV of two branches of about 700 ps.
Which reading the chip's integration takes is its own choice; the project's
check holds to the layout tool's and misses. Neither the check nor the
constraints were changed for this release.

**The hand-off's views.** ``make handoff`` stopped at the cluster's views:
at FF, the views session's own check read 156 outputs short of hold in
functional mode, by 6.98 ps at worst (``halo_e1_tx_data[22]``). That
session picks its own reference at the one corner and times it in the
layout tool, as above; sign-off reads functional hold at FF at +9.1 ps and
the flat check at +7.9 ps. The views were not written, so the hand-off's
model check did not run on this release.

``make reports`` passed, the tile model within 5 ps of the flat check on
every port group::

    tile_model_vs_flat: PASS, 192 group checks in 3 sessions, 0 groups outside 5 ps and listed

``make reports-skew`` ran in the same build and missed its aim as before:
five tiles' skew to the top's link registers moves by more than 10 ps from
SS to FF::

    SKEW u_tile6 slow tile 762.7 top 756.6 skew 6.1 registers 1447 655
    SKEW u_tile6 fast tile 433.9 top 444.9 skew -11.0 registers 1447 655
    tile_skew: FAIL, ... moved by more than 10 ps from SS to FF: u_tile1, u_tile4, u_tile5, u_tile6, u_tile7

``make crosstalk`` also ran in the same build. Its tile and cluster
sessions and four of its six flat sessions ended, and the bound misses as in
release 1.3, wider at the top. The flat capture sessions had not ended when
this record was written::

    crosstalk_bound: PASS, tile func slow: setup -50.6 ps, 132 failing endpoints, ... setup -32.4 ps (register to register -32.4 ps) with the same coupling on both sides
    crosstalk_bound: PASS, cluster func slow: setup -178.4 ps, 118 failing endpoints, ... setup -117.1 ps (register to register -117.1 ps) with the same coupling on both
    crosstalk_bound: PASS, cluster shift fast: hold -70.3 ps, 1890 failing endpoints, ... hold -7.0 ps (register to register -7.0 ps) with the same coupling on both sides
    crosstalk_bound: PASS, flat func slow: setup -234.1 ps, 1326 failing endpoints, register to register -165.3 ps (1196 failing)
    crosstalk_bound: PASS, flat func fast: hold -83.4 ps, 11820 failing endpoints, register to register -83.4 ps (10187 failing)

(The script's PASS means that it ran and read every session. The bound
itself is the figure.)
