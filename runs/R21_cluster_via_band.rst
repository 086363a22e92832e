R21: A wider via-free band at the tiles' edges
==============================================

Sign-off's deck found ten V4 spacing markers at the first-row tiles' south
pins in the release layout (REL1), 0.37 to 0.9 um inside the tile's edge,
where the top's V4 lands on the pin's own wire that the abstract now
carries. The cluster's route stage bars top vias on V3 to V5 from 0.1 um
outside to 0.35 um inside each tile's edges. A run from the floorplan (8
threads, on the cache build) widened the band to 1.3 um, past the
abstract's 1.2 um edge detail.

Global route met its overflow limit, but detailed routing left 148 router
violations, and extraction stopped on six nets touching another net::

    [WARNING RCX-0572] Net net8338 touches metal of another net.
    [ERROR RCX-0577] 6 faults of the layout; no parasitics are kept.

The band takes every via site within 1.3 um of the tiles' edges, a quarter of
each 10.4 um channel on V3 to V5, and the channels' nets could no longer
change layers there. The change was not kept; the release layout stands
with the 0.35 um band and the ten markers stay open (``cluster:drc`` in
``signoff/pending``). The next attempt keeps the band and gives the
abstract the tile's own cuts within its edge band, so that the router keeps
its V4 spacing to them.

==================================  ==========  ==========
                                    REL1        R21
==================================  ==========  ==========
via-free band inside tile edges     0.35 um     1.3 um
router violations after route       0           148
shorts at extraction                0           6
V4 markers (deck)                   10          not run
==================================  ==========  ==========
