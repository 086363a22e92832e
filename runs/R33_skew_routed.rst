R33: The tiles' clock branches trimmed on the routed cluster
============================================================

Each tile's skew to the top's link registers is the tile's mean register
arrival less that of the top's registers at the other end of its data
ports (R30). In release 1.3 five tiles moved by more than 10 ps from SS to
FF. We split both sides of that latency on release 1.3's sign-off netlists
and parasitics (REL6 ``signoff/cluster`` and ``signoff/tile``), in a flat
session of ``scripts/tile_skew.tcl`` with a scratch breakdown added, which
is not committed.

Cause
-----

Every cell in the clock paths keeps 0.54 to 0.57 of its SS delay at FF,
while wires keep all of theirs, since the kit has one set of RC rules.
Tile 6, SS / FF in ps:

=============================  ===============  ================
part                           tile 6 side      top's side
=============================  ===============  ================
port buffer and mux            69.6 / 40.5      69.5 / 40.4
group root pads                201.5 / 109.4    121.9 / 67.2
cluster tree buffers           104.3 / 57.3     507.1 / 282.8
wires                          31.5 / 31.5      48.3 / 47.1
tile's own tree and gate       352.3 / 191.9    none
=============================  ===============  ================

Tile 6's side holds 29 ps more cell delay at SS than the top's side, and
17 ps less wire. It loses about 0.45 of the extra cell delay at FF, so it
moves by about -13 ps. The rest of its -19.3 ps is the lower ratio of the
tile's own tree (0.544) and of the HB4xp67 root pads (0.543) against the
top's buffers (0.558). In group 0, tile 1 is 12.9 ps late at SS and has
16 ps more cell delay than the top, which gives -12.2 ps. The move
therefore follows the SS imbalance that the tree stage left on its
placement estimates. A tile whose side has less wire than the top's
cannot reach zero skew and zero move together. Tiles 6 and 7 have 17 to
20 ps less wire, so at zero move they sit about 20 ps early at both
corners.

Fix
---

The ECO stage now estimates each tile's skew on extracted wires before the
SRAM trim and the repair. The tile's side is its clock pin plus its own
mean latency, corrected for the pin's slew by its model, and the top's
side uses the top's link registers. In each group, one change is made at
a time and kept while it lowers the cost. A change resizes, removes or
adds a root pad of a tile-only group, or resizes a buffer above a tile's
clock pin that clocks no register of the top. The cost weighs a move
beyond 5 ps most, then the skew at FF, then half the skew at SS. Group
0's pads stay, because they also time the top's registers.

Trial
-----

The trial was ``make final-cluster THREADS=8`` in this branch's build,
with release 1.3's tile and cluster stages up to route reused. Only eco
and final ran again. The ECO's estimates (``build/cluster/eco.rpt``)::

    tile_skew u_tile1 before: 8.9 ps at SS, -2.4 at FF, move -11.2
    tile_skew u_tile6 before: 13.6 ps at SS, -5.8 at FF, move -19.3
    tile_skew u_tile1 after: 0.7 ps at SS, -6.6 at FF, move -7.2
    tile_skew u_tile6 after: -18.0 ps at SS, -22.8 at FF, move -4.8

=====================================  ===================  ====================
                                       release 1.3 (REL6)   trial (ECO estimate)
=====================================  ===================  ====================
largest move, SS to FF                 -19.3 ps (flat)      -5.3 ps
tiles whose move exceeds 10 ps         5 of 8 (flat)        0 of 8
tiles 6 and 7, skew at FF              -6.9, -6.4 ps        -22.8, -22.3 ps
top's hold cells                       3,461                3,830
final setup at SS, func                +36.7 ps             +36.5 ps
final hold at FF, func / capture       +7.1 ps              +8.8 / +7.3 ps
=====================================  ===================  ====================

The final stage reported no DRC markers, no slew violations and every
scan-input end timed, and the run ended ``pass``.

Not checked, and not met
------------------------

- The skew was not measured flat on the final stage's netlists and
  parasitics, so every trial figure above is the ECO's estimate, taken
  before its reroute. In release 1.3 that estimate lay within 1.2 ps of
  the flat figures for seven tiles and 4 ps for tile 1.
- The links' hold cells (``scripts/buffer_classes.py``) and the top's
  total of repair and hold buffers were not counted. The top's hold cells
  rose by 369, so the limit of 9,652 buffers may be broken. Tiles 6 and 7
  now launch about 22 ps early at FF, which costs hold on their paths into
  the top.
- The flat check, the SRAM leads on final wires and the other modes'
  setup were not checked.
- The aim is not shown to be met, and the change is not ready for a
  release.
