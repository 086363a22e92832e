R20: Cluster with gated SRAM clocks, the new grid, the ECO's trims and the ring reset
=====================================================================================

Three runs of the cluster from synthesis (8 threads), on the tile of S08,
with the SRAM clock gates and grid of R19.

Run 1: the SRAM straps every 2.4 um
-----------------------------------

Global route overflowed by two tracks, at the read ports of two register
files: 2 gcell edges short of one track each, one of them with a
capacity of 7 and a usage of 8 at (95.19, 55.86) - (95.76, 56.43) (the
router's message is in ``tools/log_excerpts.rst``).

The last M5 pair of each register file lay over its pin edge, where the read
data leaves for the tile. The straps now come every 3 um, a number of them
that keeps 1 um inside both edges of each macro.

Run 2: the straps every 3 um
----------------------------

Route clean (overflow 0, no router marker, no antenna). The tree builder
hung the 56 SRAM clock gates on the trunks; on placement estimates the
trunks gave leads of 120 to 139 ps at SS and 60 to 72 ps at FF. On the
extracted wires of the routed layout the new trim in the ECO stage found
five tiles within 5 ps of the window's edges (over their earliest register
at FF and latest at SS) and moved them:

=====  ==================================  ===============  ================
tile   head of the trunk                   lead at SS (ps)  lead at FF (ps)
=====  ==================================  ===============  ================
0      BUFx8 to BUFx4, one buffer up       144.8 to 157.9   55.9 to 65.8
1      BUFx8, one buffer up                145.1 to 168.3   55.1 to 68.8
3      BUFx8 to BUFx4, one buffer up       143.8 to 158.9   56.1 to 66.6
4      BUFx8 to BUFx2, one buffer up       150.6 to 159.9   60.5 to 70.4
6      no better choice                    153.9            63.6
=====  ==================================  ===============  ================

The final stage then missed setup at SS on 11 ends: -74.9 ps on
``ring_rst_n`` into its synchroniser, and -11.8 ps on ring crossings into
the core, each behind four to eight delay cells::

    68.96   68.96 v u_ring_node.u_write.held_address[0]$_DFFE_PP_/QN
    83.87  152.83 v hold37044/Y (HB4xp67_ASAP7_75t_L)
    82.18  235.01 v hold47237/Y (HB4xp67_ASAP7_75t_L)
    79.20  314.21 v hold47238/Y (HB4xp67_ASAP7_75t_L)
    55.32  369.53 v hold37045/Y (HB2xp67_ASAP7_75t_L)

Those cells serve hold in the test modes, where the ring domain runs on
``scan_clk0`` with the top. The route stage placed them on global-route
estimates; on the extracted wires the hold slack through ``hold37044`` was
125.7 ps in shift and capture and 202.6 ps in func at FF, more than the
four cells' 112 ps. The ECO stage now takes out every hold cell whose paths
keep 10 ps of hold at both corners in every mode without it, judged one at
a time on the timing as it stands. The ring reset had crossed 270 um of the
die from its port on the west edge to the ring node in the south middle;
its synchroniser now has a fence beside the port.

Run 3
-----

The ECO stage took out 9,399 of 13,986 hold cells and routed 4,838 nets
again, with no router marker; hold in every mode at FF stayed at +5.9 ps
and the ring crossings met setup. One end still missed: the synchroniser
stood in its fence at placement, but synthesis feeds it through the pair
of inverters that drives the ring node's resets, which stayed with the ring
node, and once the tree stage lifted the regions the placer moved the
synchroniser back beside them (-106.3 ps). The floorplan now connects the
first stage to the port itself; the release run builds that layout.

=============================  ==========  ==========  ==========
                               run 2       run 3       release
=============================  ==========  ==========  ==========
global route overflow          0           0           see REL1
hold cells after the ECO       13,986      4,587       see REL1
nets routed again by the ECO   632         4,838       see REL1
setup func SS, final           -74.9 ps    -106.3 ps   see REL1
hold every mode FF, final      +7.1 ps     +5.9 ps     see REL1
ends missing setup             11          1           see REL1
=============================  ==========  ==========  ==========

Run 2's hold count is before the removal was written; the route stage of
run 3 inserted about as many as that of run 2.
