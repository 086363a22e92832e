R23: The tile's own cuts as obstructions of its abstract
========================================================

The third answer to the ten V4 spacing markers of REL1. A marker at tile
1's south pins (184.67, 17.89 um at the top, 65.87, 0.61 um in the tile)
lies on a V4 of the tile's own routed layout, which the abstract did not
carry: the top's router kept its end-of-line rules to the pins' own wire,
which the abstract now draws (R16 onwards), but saw no cut beside it.

``flow/abstract_l.py`` now reads every cut on V2 to V6 from the tile's
routed DEF (signal nets wire by wire, supply nets by their placed vias;
generated vias with their cut arrays) and writes those in the 1.2 um edge
band and in the notch's pin strips as cut obstructions (on REL1's tile
7,374 on V2, 3,326 on V3, 2,110 on V4 and 555 on V5). The pins keep their
1.2 um of own wire, and the cluster's route stage keeps its 0.35 um band
without top vias. The pin check (``tests/scripts/test_abstract_pins.py``)
now also compares the cut obstructions with the DEF's cuts; on REL1's tile
it passed with 1,784 pins and no problem, and its cases fail on a missing
cut, a cut that is not the tile's, and a supply via array it does not read.

The tile's views and the cluster were built again on the cache build (8
threads; the tile's own layout did not change, its stages' inputs being
the same). The route stage ended with 0 router violations, the ECO stage
with 0 markers. Sign-off then ran three checks on it (``--only
drc,routing,parasitics``, S14)::

    PASS  parasitics   3 of 3 items passed, 454 s
    FAIL  drc          3 of 4 items passed, 788 s
            fail pending/*: nothing fails under the pending row cluster:drc: remove the row
    PASS  routing      6 of 6 items passed, 1814 s

The deck ran its 258 rules clean (on 212 of 1,058 windows, drawn as in
REL1), and the routing check found 0 violations, 0 shorts and 0 opens. The
row ``cluster:drc`` leaves ``signoff/pending``.

=====================================  =========  =========  =========
                                       REL1       R22        R23
=====================================  =========  =========  =========
tile cuts in the abstract              none       none       13,365
pins take in their wire to             1.2 um     0.35 um    1.2 um
V4 spacing markers (deck)              10         0          0
end-of-line markers (routing check)    0          5,566      0
router violations after ECO            0          0          0
=====================================  =========  =========  =========

The same build moved the SRAM clock trim (R24). Both changes go into
release 1.1 (REL2), whose clean-checkout run is the sign-off of record.
