R14: Tile outer pins clear of the straps and three tracks apart
===============================================================

R13 left 69 router markers at the cluster, all at the tile's outer pins:
M5 pins 0.06 um from the tile's own M5 straps on the south edge, ``col_in``
pins under the via stacks of the cluster's M7 straps on the north edge, and
``halo_w`` pins packed two tracks (0.096 um) apart on the west edge.

Changes
-------

- The tile plan gives the cluster's M7 straps in the tile's terms (pitch
  9.396 um, first strap centred at 3.418 um, 0.544 um wide, 0.5 um apart);
  ``pdn_cluster.tcl`` draws them from that row, at the same places as before.
- The north and south stretches within 0.084 um (0.072 um wide-metal spacing
  plus half a pin) of a tile M5 strap that reaches the edge, or of a cluster
  M7 strap, are closed to pins.
- With a three-track minimum the pin placer offered only 157 places for the
  238 pins of the south edge's east stretch (PPL-0110), so it places at two
  tracks, and ``tile_plan.py spread`` then moves each edge's pins, in their
  order, to places three tracks apart with the least total movement
  (a dynamic program over the free tracks), and fixes them there.
- ``check_floorplan.py`` checks both rules on the tile.

The check on the placement of R13 (bad input) and on the new one::

    FAIL outer pin spacing: 490 pairs closer than 3 tracks ['col_in_data[27]/col_in_data[29]', ...], 646 outer pins
    FAIL outer pins clear of straps: 63 pins too near a tile M5 or a cluster M7 strap ['col_in_data[30] at 4.140', ...]

    PASS outer pin spacing: 646 outer pins at least 3 tracks apart
    PASS outer pins clear of straps: north and south pins 0.084 um from strap edges

Result
------

``make views-tile`` from the floorplan (8 threads, about 3 minutes to the
views):

======================  ==========
router markers          0
final check_drc         0
global route overflow   0
setup func SS           +62.6 ps
hold func FF            +6.2 ps
======================  ==========

This tile was not signed off: its clock root was lengthened next (R15).
