R29: Crosstalk bound on release 1.2
===================================

Release 1.2 turned the layout tool's crosstalk cures off (R25), and
sign-off times extracted wires with every coupling capacitor grounded at
its extracted value, so no coupling effect on delay had been judged. This
run bounds it with ``make crosstalk`` (``scripts/crosstalk_bound.py``,
method in the layout flow notes, section Crosstalk bound) on release 1.2's
sign-off runs: the build of commit ``8814170`` (REL5), copied into a
worktree build with its sign-off netlists, SPEFs and Liberty copies, the
tile's views and both final SPEFs and DEFs.

Coupling in the extraction
--------------------------

Every SPEF holds coupling entries. Counted by the script::

    spef build/tile/final.spef: 898642 coupling entries, 24589.5 fF coupling and 18171.4 fF to ground (57.5% coupling)
    spef build/cluster/final.spef: 966154 coupling entries, 57381.0 fF coupling and 39985.6 fF to ground (58.9% coupling)
    spef build/signoff/tile/parasitics/SS.spef: 898642 coupling entries, 24589.5 fF coupling and 18171.4 fF to ground (57.5% coupling)
    spef build/signoff/cluster/parasitics/SS.spef: 966154 coupling entries, 57381.0 fF coupling and 39985.6 fF to ground (58.9% coupling)

The FF and TT files read the same. The flow's ``final.spef`` and sign-off's
``CORNER.spef`` of each level are equal byte for byte except the date line
(``cmp`` after removing it), since both extract with OpenROAD's extractor
and ASAP7's one set of RC rules. The bound reads sign-off's, the parasitics
that sign-off timed against its own netlist.

Each coupling capacitor appears in both nets' sections. ``read_spef``
without ``-keep_capacitive_coupling`` grounds it on the node of the net
being read, times ``-coupling_reduction_factor``. In a trial session on the
tile (func mode, both checks at SS, sign-off's libraries; its logs were not
kept) the installed sta gave:

==================  =============  ============
factor              setup (ps)     hold (ps)
==================  =============  ============
1 (default)         +80.545        +21.347
2                   +80.545        +21.347
0                   +112.573       +3.428
==================  =============  ============

Factor 1 gives sign-off's tile setup slack (+80.5 ps), and a factor of 2
reads exactly as 1, so the doubled side is read from a run-time copy with
every coupling entry doubled.

Results
-------

Setup at SS and hold at FF, slack in ps, from ``build/crosstalk/blocks``
(``summary.txt``; 12 sessions in 19 minutes at two sessions of two threads).
Sign-off is the plain timing of REL5 (first path of each report). The
bound reads early arrivals with the coupling removed and late ones with it
doubled; "uniform" reads both sides alike (doubled at SS, removed at FF);
"reg-reg" is the bound on register to register paths alone.

=======  =======  ======  ========  =======  =========  =======  =========  ========
level    mode     check   sign-off  bound    failing    uniform  reg-reg    failing
=======  =======  ======  ========  =======  =========  =======  =========  ========
tile     func     setup   +80.5     -91.6    172        -56.4    -91.6      170
tile     func     hold    +7.5      -37.3    1,853      -3.7     -16.4      280
tile     shift    setup   +2561.3   +2420.1  0          +2420.1  +3797.4    0
tile     shift    hold    +6.9      -47.1    2,009      -12.9    -16.4      280
tile     capture  setup   +2561.3   +2420.1  0          +2420.1  +3797.4    0
tile     capture  hold    +6.9      -47.1    2,009      -12.9    -16.4      280
cluster  func     setup   +34.7     -84.2    107        -3.5     -75.4      33
cluster  func     hold    +11.0     -62.2    2,889      -10.7    -62.2      1,762
cluster  shift    setup   +667.5    +490.8   0          +492.7   +490.8     0
cluster  shift    hold    +11.0     -62.2    1,936      -10.7    -62.2      754
cluster  capture  setup   +2157.4   +1919.8  0          +1960.9  +3794.5    0
cluster  capture  hold    +11.0     -70.0    3,888      -10.7    -70.0      2,753
=======  =======  ======  ========  =======  =========  =======  =========  ========

Without any credit for the common clock path, setup in functional mode is
-161.3 ps (tile) and -168.2 ps (cluster). With the same coupling on both
sides, register to register paths alone (``build/crosstalk/blocks_uniform_fast``
and ``blocks_uniform_slow``, the same sessions with that figure added)
give setup -56.4 ps (tile) and +0.6 ps (cluster) in functional mode, and
hold +3.3 ps (tile) and -10.7 ps (cluster) in every mode, so the tile's
uniform hold misses are all at ports. The test modes' setup meets with
0.5 to 2.4 ns to spare. The bound misses setup in functional mode and hold
in every mode at both levels.

The flat sessions ran one at a time under the machine's lock for heavy
jobs, 16 minutes and up to 8 GB each (``build/crosstalk/flat_func``), and
give the bound and the register to register figure only. Against the flat
check of REL5 (``flat_timing``, setup +31.0 ps at SS, hold +7.9 ps at FF in
functional mode):

=======  =======  ======  ========  =======  =========  =======  ========
level    mode     check   flat      bound    failing    reg-reg  failing
=======  =======  ======  ========  =======  =========  =======  ========
flat     func     setup   +31.0     -183.2   1,622      -183.2   1,515
flat     func     hold    +7.9      -94.2    12,289     -94.2    10,875
flat     shift    hold    +7.9      -62.2    4,839      -62.2    3,681
=======  =======  ======  ========  =======  =========  =======  ========

The shift session is in ``build/crosstalk/flat_test_fast``. Capture mode
at FF and both test modes at SS were stopped unfinished, to free the lock
for other jobs before this record was closed.

Where the bound misses
----------------------

Three causes account for the worst paths.

1. The clock trees. The trunk and branch nets run on M5 and M6 (the tile)
   and M6 and M7 (the top) beside signal wires, and coupling is 20 to 53% of
   their wire capacitance. In the tile only the first eight clock nets have
   the tree's non-default rule (double spacing, ``CTS_NDR_0``), and the root
   net ``clknet_0_clk`` still has 7.66 fF of coupling against 9.46 fF to
   ground (45%), since spacing does not remove the crossings. The bound slows the launch branch and speeds the capture
   branch (or the reverse for hold), and only the part before they part is
   credited. At the top the four phase groups' trees part at the clock
   entry, so nearly all of the 0.9 ns of insertion is uncommon between
   groups. The worst
   hold paths are short scan and link paths between branches, for example
   ``u_window.alpha[9]`` to ``u_coef_port.rdata[4]`` (SI) in the tile, -16.4
   ps with 69 ps between the branches less 32 ps of credit, and a halo link
   stage to ``u_scalar_unit.scalar_value[6]`` at the top, -62.2 ps. The
   uniform figures, in which the tree's coupling counts alike for launch
   and capture, come to -3.7 to -12.9 ps of hold, and register to register
   only the top's halo link to scalar unit path misses (-10.7 ps, the next
   one meets by 0.5 ps). Its data is one scan stitch, ``_01588_`` from
   ``g_halo[1].g_side[0].g_inner.u_link.out_data[29]`` to the SI pin of
   ``u_scalar_unit.scalar_value[6]``: 96 um of wire, 74 of them on M7, with 12.19 fF
   of coupling (65% of its wire) of which 5.07 fF is to ``net1406`` over a
   43.3 um parallel run on M7, the one long parallel neighbour found. The
   stitch has 71 ps of clock between its branches at FF less 24 ps of
   credit, so removing its coupling leaves the QN to SI delay short of the
   difference.

   Flat, the same cause is largest where a path crosses from one phase
   group's tree to another's, since the groups part at the clock entry and
   share only the port buffer and the group's mux (2.7 ps of credit). The
   worst flat hold path runs from ``u_tile5/u_sender.tx_data[21]`` (group 2,
   clock at 366.6 ps with the coupling removed) to the top's link stage
   ``g_halo[2].g_side[0].g_inner.u_link.out_data[21]`` (group 0, 535.3 ps
   with it doubled), -94.2 ps. The worst flat setup path runs from tile 3's
   ``g_fifo[0].u_fifo.even_bank[2][13]`` through tile 3's output buffer, two
   INVx1 repeaters at the top and tile 2's input buffer into
   ``u_tile2/g_lane[0].u_fma.product_carry_1[68]``, -183.2 ps: 253 ps of
   clock between tile 3's and tile 2's trees less 119 ps of credit, and a
   data path whose nets (10 to 24 fF each, 53 to 73% coupling, mostly on M5
   and M6) are driven by INVx1, HB1xp67 and BUFx2 cells with slews of 160
   to 290 ps on the late side.
2. Long nets driven by small cells. The data nets on the worst setup paths
   are 40 to 165 um long, mostly on M4 to M7, and 63 to 78% of their wire
   capacitance is coupling. The tile's worst path (``position_decode[5]`` to
   ``u_window.stencil[27]``) and the top's (``u_stream_unit.load_data[22]``
   into tile 4 along the load broadcast, one of the weak points of R25)
   hold these:

   ==============  ==================  =====  ======  ======  ===============  ========================
   net             driver              um     Cc fF   share   layers (um)      largest neighbour
   ==============  ==================  =====  ======  ======  ===============  ========================
   tile net1217    BUFx5 (rebuffer)    153    24.67   71%     M5 60, M6 50     1.38 fF, 21.7 um on M5
   tile _06654_    AND2x2              81     10.67   63%     M4 36, M6 18     1.17 fF, 7.8 um on M6
   tile _17939_    AO33x2              58     7.24    66%     M5 26, M3 18     0.95 fF, 8.9 um on M5
   tile _18530_    OA332x1             45     7.76    78%     M5 42            1.09 fF, 9.9 um on M5
   top net17228    BUFx5 (load_slew)   164    28.69   73%     M6 69, M7 52     3.54 fF, 30.5 um on M7
   top net742      INVx11 (rebuffer)   133    24.69   77%     M6 72, M4 54     1.99 fF, 17.5 um on M6
   top net744      INVx2 (rebuffer)    76     8.58    65%     M7 32, M5 27     2.86 fF, 24.0 um on M5
   top net746      INVx1 (rebuffer)    39     5.21    68%     M4 34            0.98 fF, 9.2 um on M4
   ==============  ==================  =====  ======  ======  ===============  ========================

   "Cc" and "share" are the coupling and its share of the wire capacitance
   in the SPEF, "largest neighbour" the largest single coupling and its
   same-layer run within 0.1 um in the final DEF. Each victim couples to 38
   to 248 neighbours, and the largest carries 6 to 33% of its coupling, so
   the coupling is many short runs and crossings rather than one long
   parallel neighbour.
3. Port budgets at the block level. A budget counts from a reference
   register's clock arrival, read on the early side for a launch and the
   late side for a capture, so the tile's port paths see the tree's
   coupling twice with no credit: 1,573 of the tile's 1,853 failing hold
   endpoints in functional mode are at ports (``scalar_value`` into
   ``u_window``, the SRAM read data). The flat sessions time those paths as
   they are.

A finer bound would count only the neighbours whose switching windows
overlap the victim's transition. The bound here switches every neighbour
against every victim at once: the scan enable tree's nets, which are
constant in functional and capture mode and are neighbours of up to 0.9 fF
on these victims; other bits of a broadcast launched by the same edge,
which switch in random directions; data nets next to a clock net, which
switch after the registers' clock-to-output and so after the edge has
passed the trunk. No timing-window analysis was run (OpenSTA has none), so
whether such a bound clears these paths is not shown; the uniform figures
(setup -3.5 ps at the top, -56.4 ps in the tile) say how much of each miss
is the clock tree's.

Possible fixes, none made
-------------------------

- Clock nets: the tree's non-default rule on every tree net above the
  leaves, with shielding where the tracks allow (spacing alone leaves the
  crossings, as the tile's root shows), or the top's group trees sharing
  more of their path before they part.
- The top's scan stitch ``_01588_``: a hold cell on it, a chain order that
  keeps the stitch short, or spacing from ``net1406`` on M7.
- The long data nets above: a non-default rule with double spacing on
  those nets alone, a repeater in the middle of each of the 100 to 165 um
  nets or a stronger driver for the weak gates (OA332x1, AND2x2, INVx1
  driving 40 to 80 um), or the layout tool's crosstalk cure on a list of
  these nets only.
- Each of these costs routing tracks or cells and changes the layouts, so
  it is left to a decision.

Unchecked
---------

- The flat design in capture mode, and in both test modes at SS (stopped
  unfinished), and the flat figures without the common path's credit and with
  the same coupling on both sides, which would each time the flat cluster
  again.
- Noise glitches, the driver's response to a coupled load (a neighbour
  faster than the victim), timing windows, coupling inside the SRAMs and to
  the grid, and the extraction's own error.
- The setup credit for the common clock path includes its coupling share;
  the figure without any credit is given beside it.
