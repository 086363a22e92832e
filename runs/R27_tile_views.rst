R27: The tile's block views on OpenROAD's extraction, the model against the flat check, and the ECO's hold margin
==================================================================================================================

Cause
-----

The tile's block views (LEF and Liberty at SS, TT and FF) are what the
cluster's stages and sign-off read for the tile. Their sessions extracted
the wires with the layout tool's own extractor, while the tile's route and
final stages, the cluster's views, sign-off and the flat check all use
OpenROAD's (R25, REL4). On the same layout the layout tool's extraction had
read the SRAM clock leads 7 to 15 ps longer and setup 4 ps worse (R25), and
the ECO kept 4 ps of its 11 ps hold margin for the model's error, measured
on a single capture path at FF (+7.9 ps through the model against +3.7 ps
flat, R25).

Fix
---

``flow/views_tile.tcl`` now extracts with ``extract_wires``, as the route
and final stages do and as the cluster's views have since REL4. The views
are still written one corner a session, from the constraints without
``set_driving_cell``. The SPEF that the views hand over is now, past its
header, the same file as the tile's ``final.spef`` and sign-off's tile
parasitics at every corner.

To see what the cluster gains, ``make reports-tile-model`` compares the
model with the flat check at the tile's pins. ``scripts/tile_pin_slacks.tcl``
reads the worst setup and hold slack through each of the 14,272 pins of the
eight tile instances, once through the model, as the cluster's stages read
the tile, and once in the flat check's own session (``scripts/flat_timing.tcl``,
run as it is and stopped at its first timing query). For a tile input the
flat slack is taken at the cells inside that its net reaches, and for an
output at the cells and ports outside. ``scripts/tile_model_vs_flat.py``
then groups the pins by interface prefix and direction (32 groups) and
fails on any pin more than 5 ps from its flat reading in a group not
listed with a cause. The sessions are functional at SS and FF and capture
at FF, in the layout tool's timer (the timer of the ECO and of the flat
check).

Model against flat
------------------

On release 1.2's layouts (REL5 build, sign-off's netlists and parasitics),
first with release 1.2's views and then with the views of this change,
model less flat, pin by pin, in ps:

=========================  ==========================  ==========================
session                    views of release 1.2        views on OpenROAD's wires
=========================  ==========================  ==========================
func SS, setup             -24.5 to +8.1               -2.7 to +1.3
func SS, hold              -8.3 to +21.4               -0.9 to +2.3
func FF, setup             -11.6 to +3.5               -1.9 to +1.1
func FF, hold              -3.8 to +9.9                -0.5 to +1.1
capture FF, hold           -3.8 to +9.9                -0.5 to +1.1
groups outside 5 ps        21 of 32                    0 of 32
=========================  ==========================  ==========================

The old model gave the tiles' outputs late. Its clock-to-output arcs were
built on wires read longer than they are, so the top read every output's
hold up to 9.9 ps more than flat at FF (``row_out out``, and 6 to 8 ps on
the halo outputs) and its setup up to 24.5 ps less at SS. The clock tree
path tables moved by 3.5 ps at SS (354.2 to 350.7 ps at the least clock
slew) and 0.8 to 1.8 ps at FF. The tile's own session with the views agrees
with its final stage now (setup +80.2 ps at SS, against +66.0 ps before).
A few lines of the comparison on the trial's layout (below)::

    mode     corner  check  group         pins   model worst  flat worst  diff least  diff most  diff median
    func     FF      hold   row_out out     264         23.9        23.9        -0.5       +0.0         -0.1
    capture  FF      hold   halo_e out      272          5.6         5.6        -0.5       +0.3         -0.1
    func     FF      hold   vec1 out        624         52.1        52.2        -0.5       +1.1         +0.3
    tile_model_vs_flat: PASS, 192 group checks in 3 sessions, 0 groups outside 5 ps and listed

The ECO's hold margin follows from it: 5 ps for the aim of sign-off and the
flat check, 2 ps for the reroute and 2 ps for the model (its 1.1 ps of
optimism rounded up), 9 ps in all (flow notes, ECO).

Trial
-----

The release's tile and cluster stages were copied into a build of this
branch. ``make views-tile THREADS=4`` wrote the three views (a minute a
corner); the cluster's stages then ran again from the floorplan, since
every one reads the tile's SS model (``make final-cluster THREADS=8``, 23
minutes, under the heavy lock). The floorplan came out equal to the
release's, and placement and every later stage differed. The flat check
(``tools/flat_timing.sh``) read the final stages' netlists and parasitics in
place of sign-off's. On release 1.2's own layouts those give the release's
flat figures to the tenth of a ps (setup +31.0 ps, hold +7.9 ps, SRAM hold
+38.5 ps, leads 67.4 and 164.0 ps in func).

=============================================  ===================  ===================
figure                                         release 1.2 (REL5)   R27 trial
=============================================  ===================  ===================
tile views' SPEF                               layout tool's own    OpenROAD's
model less flat, hold at FF, every pin         -3.8 to +9.9         -0.5 to +1.1
model less flat, setup at SS, every pin        -24.5 to +8.1        -3.1 to +1.3
ECO hold margin                                11 ps                9 ps
ECO hold cells                                 3,968                3,918
top repair and hold buffers (rebuffering)      9,652 (3,365)        9,817 (3,613)
cluster final stage, setup at SS (func)        +31.1                +32.9
cluster final stage, hold at FF (func/shift/   +9.9 / +9.0 / +9.0   +3.2 / +3.2 / +3.2
capture)
flat setup at SS (func)                        +31.0                +32.9
flat hold at FF, worst mode                    +5.6 (capture)       +3.2 (every mode)
flat hold at the SRAM pins                     +38.5                +39.2
SRAM lead, least at FF                         67.4 (tile 3)        66.5 (tile 3)
SRAM lead, greatest at SS                      164.0 (tile 4)       167.0 (tile 1)
=============================================  ===================  ===================

::

    flat_timing: PASS, func at slow (8 tiles, 32 SRAMs): setup 32.9 ps, hold 21.3 ps, greatest SRAM clock lead 167.0 ps
    flat_timing: PASS, func at fast (8 tiles, 32 SRAMs): setup 219.4 ps, hold 3.2 ps, SRAM hold 39.2 ps, least SRAM clock lead 66.5 ps
    flat_timing: PASS, 6 sessions (modes func shift capture at the slow and fast corners) met

Buffer counts are ``make reports-buffers`` on the final DEFs; the tile's
4,724 are unchanged, since its layout is. The top's rebuffering grew by 248
cells on a placement that differs from the release's, and was not traced
further. Scan enable's tree at the top reads 845.9 ps at SS (763.4 ps
before), within the 5 ns that the test protocol gives.

Every check passes, but two release aims are missed by the trial's layout,
neither on a path through the tile's model.

The worst hold end, +3.2 ps at FF in every mode, is inside the scalar unit
(``u_scalar_unit.u_mul.exponent_1[7]`` to ``exponent_2[7]``). After the
route stage it had +10.8 ps, over the new margin, so the ECO left it alone,
and its hold repair ended with +9.1 ps as the worst end anywhere. The ECO's
SRAM trim had moved tile 0's trunk head off ``clknet_5_0_0``, and the
reroute of that clock net took the wire to ``clkbuf_6_0_0`` from 7.7 to
13.0 ps, so the capture clock came 6.0 ps later and the end lost 7.6 ps.
The hold repair had timed that net on the extraction made before the trim.
With the old margin the repair would have padded the end from 10.8 to 11 ps
and the same shift would have left about 3.4 ps, so the margin is not the
cause.

The greatest SS lead, 167.0 ps at tile 1 (3 ps inside the 170 ps bound,
against the aim of 5), follows the ECO's second trim, which changed tile
1's trunk head from BUFx2 to BUFx3 on an estimate of 158.4 ps at SS and
61.7 ps at FF. The final stage and the flat check read 167.0 and 66.7 ps.
Every other tile's estimate lay within 1.4 ps of the flat check.

What went unchecked
-------------------

- Sign-off was not run on the trial's layouts, so its figures (hold at TT
  among them) are not known for them. The flat check and the comparison
  read the final stages' netlists and parasitics, not sign-off's export.
- ``make reports-tile-model`` ran end to end only on a build without
  sign-off runs, where it failed as it must (``tile_pin_slacks: FAIL,
  build/missing/signoff/cluster/layout/final.v does not exist``). The
  figures above come from the same two scripts run session by session.
- The comparison covers functional mode at SS and FF and capture mode at FF,
  in the layout tool's timer. Shift mode and TT were not compared. In the
  open timer that sign-off runs, a session through the model (func at FF,
  release 1.2's layout) read 665 of 12,584 pin holds more than 5 ps from the
  layout tool's reading (-26.3 to +59.8 ps, median 0.0, on the chain,
  unload and status outputs), which points at the two timers' clock
  arrivals (REL4) rather than at the model. A flat session in that timer
  was not run, so the model's error there is not measured.
- ``scripts/tile_pin_slacks.tcl`` was tried in the open timer on the flat
  check's test design only at the flat level. Its model level has no test
  case, since the project has no small tile timing model.
- The trial did not run the ECO with both margins on the same routed
  database. The claim that 11 ps would also have ended near +3.4 ps rests on
  the end's slack after the route stage and on the clock shift measured
  above.
- The hold repair's reading of clock nets that the SRAM trim re-taps, and
  the trim's estimate for a changed head cell, are left to the cluster's
  clock tree work.
