R30: The cluster's clock branches balanced at SS and FF
=======================================================

In release 1.2 the cluster's tree was balanced at SS alone. Group 0 (the
top's registers, with tiles 0 and 1) and the ring's branch, and the branches
that hold only tiles (groups 1 to 3), were padded at their roots with delay
cells until each branch's mean latency at SS lay within 10 ps of the latest
one's. At FF the tiles then reached their registers before the top's, and the
links between the top and the tiles carried hold cells for it (R25).

Cause
-----

A tile's registers sit behind the tile's own tree, whose root holds two
HB4xp67. That part of the latency shrinks from 373 ps at SS to 204 ps at FF
(the tile's ``clock_latency.txt``), a factor of 0.55, where the top's tree
shrinks by about 0.59 (group 0's registers, 777 to 459 ps in the final
stage's clock report). A tile balanced against the top at SS is therefore
some 15 ps early at FF before any padding. Delay cells at a branch's root
shrink more again (the tile's two HB4xp67: 171 ps at SS, 88 at FF), and
group 3 took four HB4xp67 at its root, group 2 two, group 1 one BUFx2. The
release's final clock report, branch means against group 0's::

    branch group0 slow mean 777.2   fast mean 458.8
    branch group1 slow mean 793.5   fast mean 464.5    +16.3 / +5.7 ps
    branch group2 slow mean 775.8   fast mean 442.0     -1.4 / -16.8 ps
    branch group3 slow mean 758.8   fast mean 423.8    -18.4 / -35.0 ps

Fix
---

Group 0 and the ring's branch keep their delay cells, padded to the latest
branch at SS. The branches of tiles alone are padded after them, to group 0
at SS and FF at once: each step puts one cell at the branch's root, tries it
as BUFx2, BUFx4, BUFx6f and HB1xp67 to HB4xp67 on placement estimates, and
keeps the one that leaves the least of the larger gap, at SS or at FF. It
stops when no cell narrows that gap by 0.5 ps. Buffers shrink less than
delay cells, so the tiles' branches take buffers where the tiles need less
shrink. The SRAM clock trunks hang below the padding, so their lead over the
tile's registers does not move with it.

``scripts/tile_skew.tcl`` measures the skew flat, at SS and FF in one
session: for each tile, the mean clock arrival (midpoint of early and late)
at its registers that take data from the top or give data to it, less that
at the top's registers at the other end of those paths, found by the timer's
fan-in and fan-out through the tile's data ports. The control and status
ports (ring crossings) and the SRAM and scan ports are left out. It fails
where a tile's skew moves by more than 10 ps from SS to FF, and on a missing
file, a pair of SS and FF parasitics that differ (it reads one set for
both, as the kit has one), an unreadable SPEF, a tile with no link register
or a register with no clock. Seen to fail::

    tile_skew: FAIL, build/skew/missing.v does not exist
    tile_skew: FAIL, build/skew/bad_SS.spef and build/skew/bad_FF.spef differ, and this check reads one set for both corners
    tile_skew: FAIL, read_spef build/skew/bad_SS.spef: STA-1670

Release 1.2, measured
---------------------

``scripts/tile_skew.tcl`` on release 1.2's sign-off netlists and parasitics
(REL5's ``signoff/tile`` and ``signoff/cluster``), in the router's timer.
Each tile has 1,447 link registers, and 655 of the top's registers lie at
the other ends (656 for tile 0)::

    SKEW u_tile6 slow tile 758.4 top 771.8 skew -13.3 registers 1447 655
    SKEW u_tile6 fast tile 424.0 top 455.3 skew -31.2 registers 1447 655
    tile_skew: FAIL, ... moved by more than 10 ps from SS to FF: u_tile0, u_tile1, u_tile3, u_tile4, u_tile5, u_tile6, u_tile7

Links' hold cells (``scripts/buffer_classes.py`` on the release's final
cluster DEF): 680 of the top's 3,968, of them 250 from the top's logic into
the tiles, 284 from the tiles into the top's flip-flops, 39 from the tiles
into the top's logic and 107 from the scan-in ports into the tiles. The top
holds 9,652 repair and hold buffers.

==========  =====  =============  =============  ===========
tile        group  SS skew (ps)   FF skew (ps)   move (ps)
==========  =====  =============  =============  ===========
u_tile0     0      -7.3           -20.5          -13.2
u_tile1     0      +9.4           -7.2           -16.5
u_tile2     1      +8.0           +0.6           -7.3
u_tile3     1      +24.5          +10.9          -13.6
u_tile4     2      +11.3          -8.4           -19.7
u_tile5     2      -7.2           -21.1          -13.9
u_tile6     3      -13.3          -31.2          -17.9
u_tile7     3      -8.0           -29.1          -21.1
==========  =====  =============  =============  ===========

Tiles 0 and 1 share group 0's root with the top's registers, so no padding
lies between them, and they still move by 13 and 17 ps. Most of the move is
the tile's own: its two HB4xp67 at the tile's clock root (171 ps at SS, 88
at FF, R15) shrink by about 0.49 of their SS delay, the top's buffers by
about 0.41, and 0.08 of 171 ps is some 13 ps. The delay cells at the roots
of groups 2 and 3 add about 4 ps to that (tiles 4 to 7 against tiles 0 and
1). The cluster's padding can take back only that part, so with this fix
alone tiles 4 to 7 are expected to move 4 to 6 ps less than above, and
tiles 0, 1 and 3 as above: the 10 ps aim is out of the cluster's tree's
reach while the tile's root holds delay cells. Two ways remain. The tile's
root could take buffers of the same delay at SS in place of its two
HB4xp67, which would cut every tile's move by about 13 ps and lengthen the
SRAM clock lead at FF by as much (a change in the tile's clock tree stage).
Or the cluster could give the top's registers, apart from tiles 0 and 1,
the same delay cells at their branch's root and pad every tile with
buffers to match. That adds about 170 ps of insertion delay on both sides
of every link, and 5% of it on each side as OCV pessimism at SS (some
17 ps), where the flat setup margin stood 1 ps over its +30 ps.

Trial
-----

The padding ran in the integrated trial of release 1.3 (commit ``97fe271``,
``make final-cluster THREADS=8`` from synthesis on an otherwise empty build,
23 minutes), together with the tile's root delay built of buffers in place
of its two HB4xp67 (as proposed above), the tile's tree with sink clusters
sized for a BUFx12 (R31), the tile's 35 ps route margin (R26), the tile's
views on OpenROAD's extraction with the ECO's 9 ps hold margin (R27) and the
SRAM clock gates' test enable left tied (R32). The flat check and
``scripts/tile_skew.tcl`` then read the final stages' netlists and
parasitics. The root delay of nine BUFx2 adds 171 ps at SS, and the tile's
registers keep 0.565 of their SS latency at FF (210.7 of 372.9 ps) against
0.546 before::

    SKEW u_tile1 move -12.2
    SKEW u_tile2 move -4.4
    SKEW u_tile6 move -19.3
    tile_skew: FAIL, ... moved by more than 10 ps from SS to FF: u_tile1, u_tile4, u_tile5, u_tile6, u_tile7

The final stage's branch means against group 0's::

    branch group0 slow mean 753.9   fast mean 442.6
    branch group1 slow mean 775.4   fast mean 462.6    +21.5 / +20.0 ps
    branch group2 slow mean 761.7   fast mean 441.8     +7.8 / -0.8 ps
    branch group3 slow mean 758.5   fast mean 430.0     +4.6 / -12.6 ps

==========================================  ===================  ==================
                                            release 1.2 (REL5)   trial (97fe271)
==========================================  ===================  ==================
tiles whose skew moves over 10 ps           7 of 8               5 of 8
move, SS to FF, by tile                     -7.3 to -21.1 ps     -4.4 to -19.3 ps
links' hold cells                           680                  776
top's hold cells                            3,968                3,461
top's repair and hold buffers               9,652                9,352
final stage setup at SS / hold at FF, func  +31.1 / +9.9 ps      +36.7 / +7.1 ps
flat setup at SS / hold at FF               +31.0 / +5.6 ps      +41.0 / +7.1 ps
SRAM clock lead, least at FF / most at SS   67.4 / 164.0 ps      70.9 / 160.0 ps
==========================================  ===================  ==================

The aim is not met. Tiles 0, 2 and 3 now move by 4 to 8 ps, but tiles 1
and 4 to 7 still move by 12 to 19 ps. The placement estimates that the
padding balances on put groups 1 to 3 within 8 ps of group 0 at FF
(``balanced branch`` lines of the clock tree stage), and the routed and
extracted branches moved apart again: group 3's branch, which took three
HB4xp67 at its root, is 12.6 ps early at FF on the final wires. Balancing
on the routed branches, with buffers in place of the delay cells at the
group roots, is the next step. The links' hold cells rose by 96 as the
tiles moved later at FF against the top (top-to-tile paths need more), while
the top's hold cells as a whole fell by 507.

Unchecked
---------

- The padding ran once, in the integrated trial with the other changes of
  release 1.3, so its own share of the change is not separated from that
  of the tile's root buffers. The hand removal of a root cell that balances
  no better prints nothing, so whether it ran in that trial is not known.
- ``tile_skew.tcl`` takes functional mode only, the midpoint of early and
  late arrival, and each side's mean over its registers, not each path's
  own pair of registers. It ran once on release 1.2 (above) and three times
  on bad inputs; no test case of the project's holds its inputs, which are
  layouts and parasitics. Its check that every driver with a load has
  parasitics came after the release run, which reported 225 drivers without
  them and did not judge them; the flat check of REL5 counts the same 225,
  all without loads. The script as committed has not run whole.
- The expected gain of 4 to 6 ps for tiles 4 to 7, and the 13 ps that the
  tile's own delay cells cost, are estimates from release 1.2's figures.
