R13: Cluster detailed route: markers at the tiles' pins, and SRAM hold at FF
============================================================================

With the south border mended, the make run routed globally with no overflow
(usage 10.93%) and detailed routing ended at 100 markers, 15 of them shorts,
after 3 rounds; the router named obstructions, pins and supply wires as what
kept them, and the extraction refused the layout for 4 faults and kept no
parasitics (the messages are in ``tools/log_excerpts.rst``).

The route stage stopped at the extraction, so final, GDS and views of the
cluster were not written. The failed database is kept as
``build/cluster/route.failed.odb`` beside ``route.def`` and ``route_drc.rpt``.

Every marker lies at a tile's pins, at the same place in each tile:

=======================================  =====  ==============================================
place in the tile (um)                   count  what
=======================================  =====  ==============================================
west edge, y 32.9 and 33.8 (M4, M3)      18     halo_w pins packed at 0.096 um; two M3 shorts
west arm inner edge, y 39.4 and 85.9     16     the first and last coefficient pins (M4)
vector pin strip, x 69.5 and 101.9       22     M5 beside the pins; M5 and M6 shorts at the
                                                strip's east end
north edge, x 4.1 (M4, M5, M6)           17     col_in pins; 7 M4 shorts with the tile
south edge, x 16.8, 22.2, 81.6, 87.0     24     M5 pins 0.06 um from the tile's M5 straps
                                                (row 0 only, the die's south edge)
south border cells (M2)                  3      end-of-line between two top nets
=======================================  =====  ==============================================

The two groups at the notch's pin strips were the abstract's: it opened each
strip 0.05 um past its end pins, so the tile's obstruction beyond stood 0.05 um
from the last pin, under the 0.072 um spacing to wide metal. With the strips
opened 0.072 um past the end pins (``abstract_l.py``) a second make run routed
globally with no overflow again (10.95%), and its first detailed route left
69 markers, 6 of them shorts, after 5 rounds, and the extraction refused
the layout for 6 faults; both strip groups were gone.

That run stopped at the extraction after the first detailed route, before
the stage saves its database, so only ``route_drc.rpt`` and the log are left
of it (``route.def`` is the first run's). Its markers: the west-edge group
(17), the north-edge group (15), the south-edge group (24), and 13 end-of-line
markers between top nets in the south border.

The south-edge group is the fault that the tile's router showed at the vector
pins, now on the outer edge: the pin placer puts M5 pins 0.06 um from a strap,
0.048 um of metal spacing where 0.072 um is needed, and inside the tile the
router reaches them from above while the top reaches them from below, past
the strap's end. The other groups sit where the pin placer packed the outer
pins at its minimum pitch (median gap 0.096 um on all four edges, 340 pins
within 2.1 to 97.7 um on the south edge) or where the SRAM pins fill every
track, so the top's router has no track beside a pin.

At the north edge the pins at x = 3.9 to 4.3 lie under the top's M7 VSS strap
(x = 4.19 to 4.73 in the tile), whose via stack down to the rails of the
north border's first row stands 0.54 um above the tile's edge.

Not fixed: it needs the tile's outer pins placed again (M5 pins 0.084 um clear
of the straps, the packed groups spread, none under the top's M7 straps), the
tile run and signed off again, and the cluster run again from its floorplan.
The route stage should also save its database before the first extraction,
so that a failed route can be looked at.

SRAM hold at FF
---------------

The tile of this run has a shorter tree (187.6 ps at SS, 109.1 ps at FF,
against 220.8 and 132.1), so the SRAM clock leads at the cluster fell by
about 25 ps. The second row's SRAM clocks are tapped from the spine in the
central channel and cross the tile to pin buffers in the north border, a path
of mostly wire, which does not speed up at FF as the tile's own tree does:

==========  ================  ===============
tile        lead at SS (ps)   lead at FF (ps)
==========  ================  ===============
0           128.7 - 141.2     86.9 - 98.6
1           141.7 - 155.5     76.4 - 88.5
2           132.1 - 144.8     75.1 - 86.2
3           92.5 - 106.1      59.8 - 72.3
4           20.3 - 32.8       -5.8 - 5.2
5           79.1 - 91.6       33.4 - 44.4
6           34.1 - 47.4       11.9 - 24.2
7           108.7 - 121.0     50.3 - 61.1
==========  ================  ===============

The specification wants at least 60 ps at FF and at most 170 ps at SS.
After the tree stage, 197 SRAM inputs miss hold at FF in every mode, worst
-14.9 ps at ``u_coef4.u_macro/wd_in[52]``; no other endpoint misses. A
hold-only repair on the SRAM nets was tried: it added 856 buffers in the
channels, left 85 inputs of ``u_coef4`` at -12.4 ps (the repair took its
buffers back for setup that its own wire estimate lost round the tile) and
overflowed the central channel by 2, so it was dropped. Not fixed: the second
row's SRAM clocks need a path that scales with the tile's tree (repeated, or
tapped nearer the tile), or the tile must take the shortfall on its SRAM port
paths, as the specification allows.
