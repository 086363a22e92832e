R26: The tile's own paths in the flat check, and the route stage's setup margin
==============================================================================

Up to release 1.2 the flat check timed some of the tiles' FMA paths up to
50 ps worse than the tile's own session, and the tile's route stage kept
80 ps of setup in hand for it (R25). We put the two sessions side by side,
arc by arc, on release 1.2's final layouts (REL5, the cache build of
``8814170``) and on sign-off's own timer.

Two paths
---------

The flat check's worst path within a tile is not the tile's worst path, and
it depends on the instance. On REL5's layouts at SS in func, flat, with the
layout tool's timer (slack in ps, end ``g_lane[0].u_fma.magnitude_2[51]``)::

    start                     tile session  sta, tile  flat t0  flat t1  flat t4
    u_fma.product_sum_1[27]          +97.2      +97.8        -        -    +46.8
    u_fma.subtract_1                 +90.6      +93.0    +55.5    +90.6        -

(a dash: not the worst path to that end in that tile, so not listed by the
probe).

Tiles 1, 2, 3 and 5 read the tile's own worst path (+80.2 ps, from
``u_decode.select_a[1]``), as the tile's session does; tiles 4 and 6 read
+46.8 ps and tiles 0 and 7 +55.5 ps on the two paths above.

Along tile 4's path the two sessions agree to 0.001 ps on every arc of the
clock, the launch flop and the first 13 cells (``report_checks -format
full_clock_expanded -fields {slew cap input_pins fanout}``), then part::

    cell      pin    load fF  tile session       flat (u_tile4)
                              slew   delay       slew   delay
    _25668_   B2->Y  2.279    39.3   47.6        40.5   62.6
    _25670_   B->Y   2.910    42.4   26.4        43.9   36.2
    _25678_   B->Y   2.040    24.8   37.9        26.0   45.4
    _25680_   B->Y   1.494    38.4   21.5        38.4   28.7
    _25682_   B->Y   1.520    18.7   30.8        19.9   41.3

The slowed gates are reconvergent: ``_10868_`` (the output of
``_25449_``) reaches ``_25670_`` directly on A2 and through ``_25668_`` on B,
and ``_25682_`` directly on A1 and through the chain on B, and ``net982``
reaches ``_25680_`` directly and through ``_25678_`` (the other inputs of
``_25668_`` and ``_25678_`` were not traced). The layout tool times the
inputs of a gate that one signal reaches by two ways
as switching together (its default), which sign-off's timer does not. In
the tile's own session that timing costs 0.4 ps (+80.2 ps worst with it,
+80.6 ps without; tile 4's path +97.2 and +97.6 ps). Why the tool finds
the inputs together in some instances of the flat session and not in the
tile's own was not traced; a tile session given tile 4's flat clock
arrival window at its clock pin (source latency, early and late) did not
reproduce it. With joint inputs timed one by one in the same flat session,
every tile reads tile 4's path at +97.6 ps and the subtract path at
+92.9 ps (sign-off's timer on the tile: +97.8 and +93.0 ps), and each
tile's worst path is +80.6 ps, the tile session's own with the setting off.

Candidates ruled out
--------------------

- Common clock path and its CRPR. On tile 4's path the flat session credits
  98.573 ps, the late launch arrival at the branch point
  (``u_tile4/clkbuf_3_4__f_clk/Y``, 759.715 ps) less the early capture
  arrival there (661.143 ps); the tile's session credits 42.132 ps the same
  way. Launch late less capture early less the credit is 11.5 ps in both.
- Derates on nets. Every wire delay on the path is equal in both sessions
  (``_25449_/Y`` to ``_25668_/B2`` 4.119 ps in both).
- The clock port's slew and driving cell. The tile's clock pin sees 18.3 ps
  of slew flat (the top tree's BUFx12) against 11.8 ps behind the BUFx4
  that ``tile_common.sdc`` sets on every input. That changes the common
  path alone: the launch flop's clock pin has 29.302 ps of slew in both.
- Libraries. At SS each group and flavour has one file, and the stages,
  the flat check and sign-off read the same ones. At FF the flat check's
  glob read two dated files of the RVT simple cells (``211120`` and
  ``250407``), where the stages and sign-off read the first; neither
  netlist holds an RVT cell. The flat check now takes the SS file or its
  FF twin and fails where a group has more than one.
- Annotation. ``report_parasitic_annotation`` in the flat session: 0
  unannotated drivers besides 225 without loads, 0 partially annotated.
- Case and mode settings. Both sessions hold ``test_mode`` and ``scan_en``
  at 0 in func; the flat constraints also hold the scan clocks and the
  tiles' write masks, which reach no FMA path.

Sign-off's timer
----------------

OpenSTA (``sta``) on the tile alone, with sign-off's SS parasitics and
``tile_func.sdc``, reads +80.5 ps worst, +97.8 ps on the product path and
+93.0 ps on the subtract path, as sign-off does, and within 2.4 ps of the
layout tool's tile session. OpenSTA flat (each level's ``final.v`` and SS
SPEF, the tiles' with ``-path``, and ``cluster_func.sdc``) was started last under the lock and
had not finished when this record was written. Sign-off's timer has no
timing of joint inputs, and the layout tool's flat session without it
reads sign-off's timer's tile figures within 0.2 ps, so the flat session
was the one that was off.

Fix
---

``tools/flat_timing.sh`` has the layout tool time a gate's inputs one by
one in the flat session, as sign-off's timer does, through
``FLAT_TIMER_SETTINGS``, which ``scripts/flat_timing.tcl`` runs once the
design is linked. The script also reports the worst setup within each
tile at SS (``tile_setup_ps``), to be set beside the tile's session.

With the gap gone the route stage's margin is derived in the flow notes
(tile route stage): the flat check's +30 ps, plus the gap that remains
(0.5 ps on the trial below), plus the 5 ps that the cluster's ECO keeps
for hold cells and the reroute: 35 ps. The tile's constraints are unchanged.

Trial
-----

The tile's route and final stages ran again with the 35 ps margin on
REL5's clock tree database (``make route-tile final-tile THREADS=4``), then
``signoff run signoff/tile.toml --only timing`` and the flat check of the
cluster with the new tile and REL5's cluster. The new tile keeps its pins
(they are placed in the floorplan); its abstract was not written again, and
the views stage was not run, so the cluster's layout of REL5 stands for the
top and its timing models of the tile are REL5's.

Tile figures (sign-off's are ``build/signoff/tile-timing`` against REL5's
``signoff/tile``; the stage's are ``final.rpt``; buffers from
``scripts/buffer_classes.py`` and SLVT from ``scripts/slvt_share.py`` on
the final DEF and netlist)::

    figure                                   REL5 (80 ps)     trial (35 ps)
    sign-off setup, func SS                  +80.5            +48.2
    sign-off hold, worst FF (shift/capture)  +6.9             +6.1
    sign-off hold, func FF                   +7.5             +7.7
    final stage setup, func SS               +80.2            +47.7
    final stage hold FF, func / shift        +7.1 / +6.5      +7.1 / +5.6
    repair and hold buffers                  4,724            4,724
      rebuffering, hold, port, slew          1,374, 1,434, 1,590, 6  (both)
    cells                                    25,245           25,245
    SLVT cells                               765 (3.0%)       706 (2.8%)

The sign-off run with ``--only timing`` passed its 8 checks (parasitics,
electrical, slack, corners, exceptions, clocks, constrained, sdc;
``SIGNOFF PARTIAL`` since the rest were left out). At 35 ps the route
stage's setup repair on extracted wires found no end to mend (the repair
on global routes had left +47.7 ps), so the margin no longer sizes cells
up: 59 SLVT cells go back to LVT, and the buffer count does not move,
since the 80 ps repair had resized cells and added none. The tile's power
was not measured.

Flat, REL5's cluster with REL5's tile and the old script (``flat_timing/``
of REL5)::

    mode      setup SS   hold FF
    func      +31.0      +7.9
    shift     +319.8     +7.9
    capture   +2153.8    +5.6

The flat check with the new script (``tools/flat_timing.sh`` with
``FLAT_LOG_DIR`` in the build, REL5's cluster, the tile from
``build/signoff/tile-timing``), every mode::

    mode      setup SS   hold FF   worst within a tile, SS
    func      +34.8      +7.8      +48.2 (every tile; tile session +47.7)
    shift     +319.9     +7.8
    capture   +2158.4    +7.8

On REL5's own layouts the new script reads func at +34.8 ps setup and
+7.9 ps hold, and +80.6 ps within every tile (the old script: +31.0 ps,
and +46.8 ps in tiles 4 and 6). The worst flat setup now lies outside the
tiles in both; its path (the ring reset's crossing bound at +31.0 ps
before) was not reported again. Flat hold in capture mode rose from +5.6
to +7.8 ps.

What went unchecked
-------------------

- OpenSTA's flat run had not finished (it runs last under the lock; its
  figures were not read).
- The flat runs waited 60 minutes for the machine's lock for large jobs,
  so each was run once.
- The tile's views and abstract were not made again, nor the cluster's
  stages; the cluster's own sign-off still reads REL5's tile models.
- Why the layout tool finds joint inputs in four instances flat and hardly
  in the tile's own session.
- The library check's two new failures were seen once each: a second SS file
  of one group (``2 SS libraries of the LVT SIMPLE cells``) and a missing FF
  twin, both on a folder of links to the platform's libraries.
