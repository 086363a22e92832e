REL6: Release 1.3, one make signoff from a clean checkout
=========================================================

Commit ``decdca4`` was cloned into an empty folder, beside a copy of the
project's lock, and built with::

    make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record
    make handoff THREADS=8
    make reports THREADS=8
    make doc-picture

``make signoff`` started at 05:12:06 UTC and ended after 8,497 s (142
minutes), with all 17 steps passed (the shift variant's configuration is a
step of its own now). ``make handoff`` stopped at its model check on one
port (below). The final DEFs equal those of the integrated trial at
``97fe271`` (same SHA-256: cluster ``15b59e89...``, tile ``9abb2d26...``),
which differs from the release only in the flat check's script and tests,
so the trial's layout figures in R30 are this release's too.

What changed against release 1.2: the flat check times joint inputs one by
one and the tile's route stage keeps 35 ps of setup in hand (R26); the
tile's views are extracted by OpenROAD and the ECO keeps 9 ps of hold in
hand, with one more hold repair after the SRAM trims where an end falls
under 7 ps (R27); the shift variant counts the tile's shift power and the
power split reads each part from the run (R28); the tile's tree builds sink
clusters for a BUFx12 and its root delay of nine BUFx2 in place of two
HB4xp67, and the cluster pads the tiles' branches at SS and FF (R30, R31);
the SRAM clock gates keep their test enable tied low, and the flat check
fails on a clock at an SRAM in shift (R32).

Verdicts
--------

::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL tile-shift (not signed off): 2 passed; not applicable: record
    SIGNOFF OPEN cluster (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL cluster-shift (not signed off): 2 passed; not applicable: record
    make signoff: all 17 steps passed

The macro check still counts the 32 SRAMs in the notches as overlapping the
tiles' bounding boxes. Before the release it ran again with sign-off 1.6d on
release 1.2's layout, and once with a run-time copy of the kit's technology
LEF that declares its OVERLAP layer and a copy of the tile's LEF that gives
the L on it (``platform.lef``, ``--only macros``): the same 32 overlaps. Its
``tool:`` row stays, and ``flow/check_floorplan.py`` passes in its place.

Figures
-------

===========================  ==================================  ==================================
figure                       release 1.2 (REL5)                  release 1.3 (REL6)
===========================  ==================================  ==================================
setup at SS, sign-off        tile +80.5, cluster +34.7 ps        tile +61.7, cluster +38.8 ps
hold at FF, sign-off         tile +6.9, cluster +11.0 ps         tile +7.7, cluster +7.1 ps
flat setup / hold            +31.0 / +5.6 ps                     +41.0 / +7.1 ps, every mode
flat SRAM pin hold           +38.5 ps                            +44.3 ps
worst setup within a tile    flat +46.8 (tiles 4, 6) to +80.2    flat +61.7 in all eight; sign-off
                             against +80.5 at sign-off           of the tile +61.7
SRAM clock lead              67.4 (FF) to 164.0 ps (SS)          70.9 (FF, tile 5) to 160.0 ps (SS, tile 6)
SRAM clocks in shift         clocked at every edge               no clock at the 56 SRAM clock pins
repair and hold buffers      top 9,652, tile 4,724               top 9,352, tile 4,603
top hold cells               3,968                               3,461
tile clock tree              229 cells                           154 (145 tree buffers, 9 root buffers)
cells                        230,044                             228,382
SLVT                         tile 3.0%, top 0.8%                 tile 2.8%, top 1.6%
skew within a shift phase    21.9 to 51.0 ps at SS               20.1 to 41.2 ps at SS
scan enable at SS            763 + 452 ps                        969 + 316 ps
IR, functional               tile 0.20%, top 1.01% / 0.69%       tile 0.22%, top 1.01% / 0.96%
IR, shift                    tile 0.33%, top 1.09% / 0.76%       tile 0.27%, top 0.69% / 0.50%
summed drop (VDD)            1.51% func, 1.77% shift             1.53% func, 1.21% shift
power at TT, workload        tile 6.746, cluster 131.20 mW       tile 6.646, cluster 130.41 mW
power at TT, shift           tile 7.788, cluster 148.10 mW       tile 7.765, cluster 126.13 mW
===========================  ==================================  ==================================

IR figures are VDD / VSS at the top. Release 1.2's shift figure counted the
tiles at their functional power and clocked the SRAMs (R28, R32).

Own checks (``make signoff``)::

    flat_timing: PASS, func at slow (8 tiles, 32 SRAMs): setup 41.0 ps, hold 13.5 ps, greatest SRAM clock lead 160.0 ps
    flat_timing: PASS, func at fast (8 tiles, 32 SRAMs): setup 246.6 ps, hold 7.1 ps, SRAM hold 44.3 ps, least SRAM clock lead 70.9 ps
    flat_timing: PASS, shift at slow (8 tiles, 32 SRAMs): setup 298.0 ps, hold 13.5 ps, no clock at the 56 SRAM clock pins
    ir_sum: PASS, tile plus cluster drop at 1.25 times the power, worst 1.534% on VDD in func, limit 3%
    shift_sim: PASS, 24 chains of bcg_cluster (643 to 2720 flip-flops, 2 inverting) shifted a walking one and 2720 random bits in 10881 cycles of 5 ns, 212586 bits compared
    reset_xcheck: PASS, 40 control outputs (40 bits) of bcg_cluster (with final.v, final.v) known in all 400 cycles after both resets
    check_floorplan cluster: 15 checks passed, 0 failed

Hand-off
--------

``make handoff`` wrote every view of both levels and then stopped at the
cluster model's check against the layout's port slacks; ``make -k
handoff`` on the same build ran the remaining checks, which passed, so no
manifest was written::

    port_slacks: PASS, SS: 1580 of 1612 ports timed, worst setup 35.2 ps and hold 13.3 ps
    port_slacks: PASS, FF: 1580 of 1612 ports timed, worst setup 243.3 ps and hold 7.1 ps
    SS: the model is 13.6 ps optimistic on the setup of scan_out[18] (layout 297.1 ps, model 310.6 ps)
    model_vs_signoff: FAIL, 1 problems, see build/handoff/model_vs_signoff.txt
    handoff_gds: PASS, bcg_cluster places 8 instances of bcg_tile, which holds the 7867323 shapes of build/handoff/tile/bcg_tile.gds on 38 layers
    handoff_lef_check: PASS, bcg_tile.lef reads back clean and matches build/tile/final.odb
    handoff_lef_check: PASS, bcg_cluster.lef reads back clean and matches build/cluster/final.odb
    shift_sim: PASS, 24 chains of bcg_cluster (643 to 2720 flip-flops, 2 inverting) shifted a walking one and 2720 random bits in 10881 cycles of 5 ns, 212586 bits compared

The check's table was not kept for SS (its file is removed on a failure,
and the log holds the FF rows only), where this port group's worst was
+5.5 ps in release 1.2; at FF its worst is +5.7 ps. ``scan_out[18]`` is driven from its chain's
last flip-flop through a BUFx6f that repair put in for slew and an
HB2xp67 port buffer. The cause of the model's optimism on that one port was
not found, and the bound of 10 ps was left as it is.

Reports
-------

``make reports`` passed its drop, hold, buffer and power reports and failed
at the tile model's comparison with the flat check, on one of 32 port
groups::

    func     SS      hold   row_out in        8        164.0       159.7        +3.9       +6.3         +5.5  u_tile6/row_out_ready
    func     SS      setup  row_out in        8        461.5       467.2        -6.8       -3.9         -5.8  u_tile6/row_out_ready
    tile_model_vs_flat: FAIL, 1 problems, see build/reports/tile_model_vs_flat.txt

The group is the eight tiles' ``row_out_ready`` inputs; every other group
lies within 5 ps at SS and FF in the functional and capture modes. A second
run with the flat session's joint inputs timed one by one, as the flat
check times them, left this group outside as well and put 20 more outside,
so that setting is not its cause. Power split (``power_split.txt``)::

    run               total mW  own cells     tiles  SRAM model  SRAM added
    cluster             130.41       9.58     53.17       14.87       52.80
    cluster-shift       126.13       7.08     62.12        4.12       52.80

Hold (``hold_report``): no violating end in any session, worst 7.1 ps at FF
flat in every mode. ``make doc-picture`` drew the README's pictures from
this build. ``make reports-skew`` is not part of ``make reports``; its script gives
the figures of R30's trial on this build (``tile_skew: FAIL``, five tiles
move by more than 10 ps). The crosstalk bound was run on each level alone
(``crosstalk_bound.py --sessions tile``, then ``--sessions cluster``), not
flat::

    tile     func     slow   setup      -60.6    -1402.0       99        -133.4         -48.0 (-48.0)       -60.6       99
    tile     func     fast   hold       -35.8   -20329.9     1656                          -8.9 (1.7)       -16.5      235
    crosstalk_bound: FAIL, the bound misses in 4 of 6 sessions
    cluster  func     slow   setup     -138.8    -4157.7      144        -143.9         -70.2 (-70.2)      -138.8       60
    cluster  func     fast   hold       -58.7   -55817.4     2810                         -2.5 (-2.5)       -46.5     1679
    cluster  shift    fast   hold       -66.0   -51742.6     1924                         -5.0 (-2.5)       -46.5      769
    crosstalk_bound: FAIL, the bound misses in 4 of 6 sessions

The columns are the bound, its total negative slack and failing ends, the
bound without credit for the shared clock path, the bound with the same
coupling on both sides of each check (register to register in brackets),
and the register-to-register bound. Against release 1.2 (R29) the top's
setup bound fell from -84.2 to -138.8 ps, and with the same coupling on
both sides from -3.5 to -70.2 ps, while its hold bound moved from -62.2 to
-58.7 ps (functional). The cause of the setup change was not traced.

Unchecked
---------

- The crosstalk bound's flat sessions were not run on this release (R29
  has them on release 1.2).
- ``make reports-skew`` came after the release commit; its script ran on
  the release build's sign-off netlists and parasitics by hand and gave the
  figures of R30's trial (moves of 4.4 to 19.3 ps, five tiles over 10 ps).
- Clean-clone CI (``.ci/run`` with an empty HOME) passed at ``decdca4``
  and again at ``ed9c8c8``: 14 of 14 steps. Later commits change documents, records, the layout
  pictures, ``runs/signoff.csv``, the reports target ``reports-skew`` and
  the tools README.
