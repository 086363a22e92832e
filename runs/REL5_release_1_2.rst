REL5: Release 1.2, one make signoff from a clean checkout, with its hand-off
============================================================================

Commit ``8814170`` was cloned into an empty folder, beside a copy of the
project's lock, and built with::

    make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record
    make handoff THREADS=8
    make reports THREADS=8
    make doc-picture

``make signoff`` started at 22:24:57 UTC and ended after 7,843 s (131
minutes); ``make handoff`` took 6 minutes, and ``make reports`` and
``make doc-picture`` followed. Against REL3 (``adc6214``) the commit changes
only the block views sessions and the step that they call (REL4): the
cluster's views extract their wires as the ECO and final stages do, and
both levels' views judge setup, hold and limits on the functional model's
own constraints when they write it.

Both final layouts equal REL3's and REL4's: the final DEFs of REL4 and REL5
have the same SHA-256 (cluster ``75a58d9a...``, tile ``29ed6c16...``), as
have the tile's SS timing models, and the record option wrote
``runs/signoff.csv`` again without a change. Every figure of REL3's record
(verdicts, slacks, power, IR drop, cells and buffers, the own checks, the
flat check and the SRAM leads) is therefore this release's too; they are
not repeated here.

Verdicts
--------

::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL tile-shift (not signed off): 2 passed (power, ir)
    SIGNOFF PARTIAL cluster-shift (not signed off): 2 passed (power, ir)
    make signoff: all 16 steps passed

The macro check, run again with sign-off 1.6d, still counts the 32 SRAMs in
the notches as overlapping the tiles' bounding boxes; its ``tool:`` row
stays, and ``flow/check_floorplan.py`` passes in its place.

Hand-off
--------

``make handoff`` passed and wrote ``build/handoff/manifest.sha256`` over 27
files. Its checks (``build/handoff/checks``)::

    views: PASS, the tile views' 12 inputs are unchanged
    views: PASS, the cluster views' 18 inputs are unchanged
    handoff_lef_check: PASS, bcg_tile.lef reads back clean and matches build/tile/final.odb
    handoff_lef_check: PASS, bcg_cluster.lef reads back clean and matches build/cluster/final.odb
    handoff_gds: PASS, bcg_cluster places 8 instances of bcg_tile, which holds the 7887346 shapes of build/handoff/tile/bcg_tile.gds on 38 layers
    chains: PASS, tile: 16 chains of 339 to 340 scan flip-flops (spread 0.3%), 5426 of 5426 on exactly one chain
    scan_definitions: PASS, bcg_tile: 16 chains of 339 to 340 flip-flops (14 inverting), 340 shift cycles, in build/handoff/tile/bcg_tile_scan.txt
    shift_sim: PASS, 16 chains of bcg_tile (339 to 340 flip-flops, 14 inverting) shifted a walking one and 340 random bits in 1361 cycles of 5 ns, 16350 bits compared
    chains: PASS, cluster: 8 chains of 643 to 644 scan flip-flops (spread 0.2%), 5150 of 5150 on exactly one chain, strings of 2712 to 2720 through the eight tiles
    scan_definitions: PASS, bcg_cluster: 24 chains of 643 to 2720 flip-flops (2 inverting), 2720 shift cycles, in build/handoff/cluster/bcg_cluster_scan.txt
    shift_sim: PASS, 24 chains of bcg_cluster (643 to 2720 flip-flops, 2 inverting) shifted a walking one and 2720 random bits in 10881 cycles of 5 ns, 212586 bits compared
    port_slacks: PASS, SS: 1580 of 1612 ports timed, worst setup 31.0 ps and hold 26.3 ps
    port_slacks: PASS, FF: 1580 of 1612 ports timed, worst setup 243.7 ps and hold 9.9 ps
    model_vs_signoff: PASS, 56 port groups compared at 2 corners, the model within 10 ps of optimism everywhere

The cluster's views sessions passed their run records at SS, TT and FF on
the functional model's constraints. The cluster's views now carry
OpenROAD's parasitics (the same extraction as sign-off's: REL4 found the TT
SPEF equal to sign-off's line for line); the tile's views keep the layout
tool's own extraction.

Reports
-------

``make reports`` gave the hold figures of REL3 (worst at FF: tile 7.9 ps in
every mode; cluster 9.9 ps functional, 9.0 ps shift and capture; flat
7.9 ps functional and shift; no violating end), the power split of REL3
(cluster 131.20 mW = 9.56 + 106.77 + 14.87, where the script took the SRAMs' added 52.80 mW as tiles' power, R28; shift 148.10 mW) and its
buffer accounting (top 9,652, tile 4,724). The layout pictures and the
drop map in ``doc/`` are drawn from this build.
