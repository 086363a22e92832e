R16: Cluster detailed route without markers
===========================================

Three make runs of the cluster from its floorplan (6 threads, about 18
minutes to the route), each on the tile of the run before.

First run: spread pins, merged abstract
---------------------------------------

With the tile's outer pins spread and clear of the straps (R14) and the
SRAM clock trunks (R15), global routing had no overflow and detailed routing
ended at 40 markers, down from 69, none of them in the south border. They
repeat in every tile at four places: two ``halo_w`` pins at y = 10.75 um
(M4 end-of-line keep-out), six ``col_out`` pins at the south-west corner,
a ``col_in`` pin at the north-west corner (M5 shorts in the second row) and
one status pin. Each is a top net against the tile's obstruction::

    Lef58EolKeepOut M4 u_tile0 (-0.01,10.75) net:_17999_ inst:u_tile0
    Short           M5 u_tile7 (2.74,97.11)  net:_17327_ inst:u_tile7

The abstract writer grows shapes to merge them (its default bloat factor
of 10), and the pins' own jogs and via pads just inside the edge (an M4 jog
of ``col_out_data[29]`` at y = 0.06 um, M5 jogs of ``halo_w_rx_data[9]`` and
``[11]`` at x = 0.06 um) merged into obstructions over their neighbours'
pins, for example ``M5 1.968 0.0 2.712 0.037`` over six pins. The abstract
is now written with ``-bloat_factor 0``: the band within 1.2 um of the edges
keeps the shapes as drawn.

A trial with routing obstructions on the other direction's layers in a
0.3 um band inside the tile's edges was dropped: the band met the first
M5 strap and the rails' vias, and the tile's own check then counted 252
shorts.

Second run: exact abstract
--------------------------

Detailed routing ended with no marker::

    [INFO DRT-0199]   Number of violations = 0.
    router_markers_first 0
    router_markers 0

======================  ==========  ==========  ==========
                        R13         first run   second run
======================  ==========  ==========  ==========
router markers          69          40          0
global route usage      10.95%      -           10.48%
setup func SS           -           -           +17.1 ps
hold, every mode, FF    -           -           +7.0 ps
======================  ==========  ==========  ==========

The final stage then stopped on 38 slew violations on extracted wires, all
at the tile's SRAM port outputs towards the stacked vector memory
(``vec1``), up to 370.7 ps against the 320 ps limit of the tile's output
pins. Those nets carry up to 11.6 fF of wire and 5 fF of SRAM pin, and the
tile had been constrained with 4 fF on every output. The tile's constraints
now load its vector memory outputs with 20 fF and its coefficient memory
outputs with 8 fF; the tile, run again, closed with +43.7 ps setup at SS
and +6.2 ps hold at FF, and its latency is 371.4 ps at SS and 201.5 ps at FF.

On extracted wires the SRAM clocks led by 152.0 to 173.2 ps at SS and
78.7 to 101.6 ps at FF, about 20 ps more at SS and 10 ps more at FF than
the placement estimates that chose the trunks; 173.2 ps is over the 170 ps
bound. The trunks are now chosen against the window moved down by that much
(55 ps at FF to 140 ps at SS on the estimates). Skew within a branch was
20.5 to 66.1 ps at SS on extracted wires (group 0, with the top's registers,
is the widest).
