R22: The tile's pins taken in only 0.35 um deep
===============================================

A second answer to the ten V4 spacing markers of REL1: the abstract's pins
took in their own wire only as far as the cluster bars its vias at the
tiles' edges (0.35 um), so that no top via could land on them, and the rest
of each pin's wire stayed obstruction. The tile's views and the cluster were
built again from the floorplan on the cache build (8 threads; route clean,
setup +24.7 ps at SS on the final stage), and sign-off ran its DRC and
routing checks on it (``--only drc,routing``, S13)::

    FAIL  drc          3 of 4 items passed, 1459 s
            fail pending/*: nothing fails under the pending row cluster:drc: remove the row
    FAIL  routing      5 of 7 items passed, 2270 s
            fail rules/Lef58EolKeepOut/M4: 1816 ... _05893_ and inst:u_tile7 at 108.082 162.480 um ...
            fail rules/Lef58EolKeepOut/M5: 3750 ... _05151_ and inst:u_tile7 at 14.688 222.130 um ...

The deck found no V4 marker, but the top's wires now ended at the inner ends
of the shortened pins, and their end-of-line keep-out touched the pins' own
wire beyond, drawn as obstruction: 5,566 markers, as before the pins were
extended (S09). The change was not kept.

=====================================  =========  =========
                                       REL1       R22
=====================================  =========  =========
pins take in their wire to             1.2 um     0.35 um
V4 spacing markers (deck)              10         0
end-of-line markers (routing check)    0          5,566
=====================================  =========  =========

Both checks pass only if the router can end a wire anywhere on a pin and
never drops a via beside the tile's own cuts. With R21 this makes two
attempts; the third gives the abstract the tile's cuts within its edge band
as obstructions, with the pins taken in to 1.2 um.
