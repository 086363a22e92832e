REL9: Release 1.6, the ring domain's test clock and the views' constraint read
================================================================================

Release 1.5 (REL8) left two of the project's own checks missing hold in the
layout tool's timer: the flat check at SS in shift and capture (-16.4 ps),
and the cluster views session's check at FF (-6.98 ps), which stopped
``make handoff``. Release 1.6 lays both levels out again from RTL with two
mends, and nothing else changed:

- ``f32b130``: the views sessions of both levels read the functional
  constraints again after extracting the wires.
- ``0d8ca4e``: in shift and capture, the ring domain's clock multiplexer
  output carries ``scan_clk0_ring`` once the tree is built, and the
  register ring's ports count from that clock's mean.

The run was a clean clone of ``0d8ca4e`` in an empty folder, beside a copy
of the project's lock::

    make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record

Causes, on release 1.5's layout
-------------------------------

**The views.** The cluster's views session read the model's constraints
before it extracted the wires, so ``at_mean_arrival clk`` picked its
reference on unextracted wires
(``g_halo[2].g_side[1].g_edge.u_link_in.out_data[2]``), not the one that
the mean picks on the extracted wires. In a layout tool session that
repeated the views session's steps on release 1.5's final database at FF,
the worst output hold read -6.98 ps before a second ``read_sdc`` and +8.72
ps after it, against
``g_chain[4].g_row_exit.u_row_exit.g_skid.skid_data[16]``::

    492.63 ^ g_halo[2].g_side[1].g_edge.u_link_in.out_data[2]$_DFF_P_/CLK    (first read)
    -6.98   slack (VIOLATED)
    476.94 ^ g_chain[4].g_row_exit.u_row_exit.g_skid.skid_data[16]$_DFFE_PP_/CLK   (read again)
     8.72   slack (MET)

The ECO and final stages and sign-off already read the constraints on the
extracted wires. The tile's views session had the same order, and both
now read the constraints again.

**The flat check.** In the test modes the ring domain's multiplexer passes
``scan_clk0``, so the mean over ``scan_clk0`` took in the core's and the
ring's registers, and at SS sign-off picked the ring register
``u_ring_node.u_frame.ring_out_data[29]`` as the reference of every port.
Its clock path leaves the core's at the clock entry, and the layout tool's
timer sets the reference's late arrival against a launch's early one with
credit only for the common path, 3.9 ps there. With ``scan_clk0_ring`` on
the ring multiplexer's output, the core's ports count from the mean over
the core's registers and the ring's ports from the ring's, as ``clk`` and
``ring_clk`` divide them in the functional mode. On release 1.5's layout
with the new constraints, ``signoff --only timing`` passed every timing
group (sdc 34 of 34, clocks 24 of 24, slack 54 of 54) and picked the
functional mode's registers, and the flat check passed shift and capture
at both corners (hold +16.8 ps at SS and +3.0 ps at FF).

The release
-----------

Commit ``0d8ca4e`` was cloned and run from 04:13 UTC, and ``make signoff``
ended at 05:31 UTC (78 minutes) with all 18 steps passed. ``make handoff``
(4 minutes), ``make reports`` (3 minutes) and ``make doc-picture``
followed in the same build and passed. The tile's final DEF is the same as
release 1.5's (the tile's inputs did not change).

::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
    flat_timing: PASS, shift at slow (8 tiles, 32 SRAMs): setup 285.1 ps, hold 18.4 ps, no clock at the 56 SRAM clock pins
    flat_timing: PASS, capture at fast (8 tiles, 32 SRAMs): setup 2497.1 ps, hold 7.5 ps, SRAM hold 41.9 ps, least SRAM clock lead 70.7 ps
    flat_timing: PASS, 6 sessions (modes func shift capture at the slow and fast corners) met
    phase_skew: PASS, skew within a shift phase at most 64.5 ps over 4 phases and 2 corners, limit 100 ps
    make signoff: all 18 steps passed

Sign-off's references, from its effective constraints, are the same
registers in every mode at each corner: at SS
``g_halo[7].g_side[3].g_edge.u_link_in.out_data[8]`` for ``clk`` and
``scan_clk0`` and ``u_ring_node.u_frame.word[14]`` for ``ring_clk`` and
``scan_clk0_ring``; at FF ``...u_link_in.out_data[17]`` and
``u_ring_node.u_frame.ring_out_data[12]``.

The views sessions' own checks passed at SS, TT and FF; at FF the worst
functional hold is +8.06 ps (``halo_e0_tx_data[6]``). The hand-off's
checks::

    port_slacks: PASS, SS: 1580 of 1612 ports timed, worst setup 43.4 ps and hold 18.4 ps
    port_slacks: PASS, FF: 1580 of 1612 ports timed, worst setup 241.8 ps and hold 8.1 ps
    model_vs_signoff: PASS, 56 port groups compared at 2 corners, the model within 10 ps of optimism everywhere
    tile_model_vs_flat: PASS, 192 group checks in 3 sessions, 0 groups outside 5 ps and listed

===========================================  ===================  ====================
figure                                       release 1.5 (REL8)   release 1.6
===========================================  ===================  ====================
tile setup at SS / hold at FF, sign-off      +57.0 / +7.9 ps      +57.0 / +7.9 ps
cluster setup at SS / hold at FF, sign-off   +53.8 / +9.1 ps      +46.6 / +9.1 ps
tile / top placed cells                      25,084 / 27,462      25,084 / 27,700
top repair and hold buffers                  9,217                9,459
top SLVT share                               0.6%                 2.5%
tile / cluster power                         6.606 / 130.05 mW    6.606 / 130.06 mW
cluster IR drop, VDD / VSS                   1.01 / 1.12%         1.01 / 1.01%
flat setup at SS / hold at FF                +40.8 / +7.9 ps      +47.1 / +7.5 ps
flat hold at SS, test modes                  -16.4 ps             +18.4 ps
skew within a shift phase, SS / FF           19.0-59.7 / 13.4-36.5 ps   19.0-64.5 / 13.7-44.1 ps
===========================================  ===================  ====================

The top's layout moved with the constraints, which every stage from the
clock tree on reads: the top has 520 more SLVT cells than in release 1.5
(692, of which 386 are rebuffers), far inside the share's limit of 35%,
and 238 more cells. Setup at the top is 7.2 ps less than in release 1.5
and above the release aim of +30 ps. Which repair step chose the SLVT
cells was not traced.

``make reports-skew`` ran afterwards in the same build and missed its aim
as before: four tiles' skew to the top's link registers moves by more than
10 ps from SS to FF (1.5 to 19.2 ps over the eight)::

    SKEW u_tile6 slow tile 764.2 top 753.1 skew 11.1 registers 1447 655
    SKEW u_tile6 fast tile 434.0 top 442.1 skew -8.1 registers 1447 655
    tile_skew: FAIL, ... moved by more than 10 ps from SS to FF: u_tile1, u_tile4, u_tile6, u_tile7

``make crosstalk`` then ran in the same build, all 18 sessions to the
end (70 minutes), and the bound misses as before, in 12 of them::

    crosstalk_bound: PASS, tile func slow: setup -50.6 ps, 132 failing endpoints, ... setup -32.4 ps (register to register -32.4 ps) with the same coupling on both sides
    crosstalk_bound: PASS, cluster func slow: setup -154.6 ps, 80 failing endpoints, ... setup -87.0 ps (register to register -87.0 ps) with the same coupling on both sides
    crosstalk_bound: PASS, cluster capture fast: hold -65.0 ps, 3696 failing endpoints, ... hold -10.0 ps (register to register -1.8 ps) with the same coupling on both sides
    crosstalk_bound: PASS, flat func slow: setup -206.6 ps, 1298 failing endpoints, register to register -206.6 ps (1254 failing)
    crosstalk_bound: PASS, flat func fast: hold -73.5 ps, 11109 failing endpoints, register to register -73.5 ps (9692 failing)
    crosstalk_bound: PASS, flat capture fast: hold -88.7 ps, 12192 failing endpoints, register to register -88.7 ps (10590 failing)
    crosstalk_bound: FAIL, the bound misses in 12 of 18 sessions: tile func setup at slow -50.6 ps; ...

(A session's PASS means that it ran and was read; the run's FAIL is the
bound's miss.)

Continuous integration ran ``.ci/run`` on a clean clone of ``de8ccb5``
with an empty home folder: 14 of 14 steps passed in 19 minutes. After the
ring clock's test moved its tool session into ``tools/``, a clean clone
of ``fc4fbc1`` passed the same 14 steps in 19 minutes (104 script tests). A first
attempt shared its folder with a stopped earlier attempt whose steps were
still running, and two of its steps collided (the tile's unit tests and a
sign-off run's output folder); it is not counted.
