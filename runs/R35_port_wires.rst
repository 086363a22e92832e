R35: The wire behind a block's pins, in the hand-off's model check and in the tile's layout
==========================================================================================

Release 1.3 (REL6) left two model checks open. ``make handoff`` found the
cluster's SS model 13.6 ps optimistic on the setup of ``scan_out[18]``
(limit 10 ps), and ``make reports`` found the tile's model up to 6.8 ps off
the flat check on the ``row_out_ready`` inputs (aim 5 ps). Both come from
the wire between a port and its port buffer, one in our own check and one
in the tile's layout.

The cluster's outputs
---------------------

The layout tool's model writer gives an output pin the capacitance of the
block's wire behind it, and starts the pin's load axis at that value. For
``scan_out[18]`` the pin's capacitance is 1.5546 fF and its tables' load
index begins at 1.5546. The chip's timer adds the pin's own capacitance to
the load of the net that the pin drives, as it does for any pin. In the
cluster, which reads the tile's model, the net of ``u_tile0/row_out_data[16]``
reads::

    Net _08323_
     Pin capacitance: 7.3187-7.5231
     Wire capacitance: 0.4595

of which 6.626 fF are the model pin's and 0.69 fF the two loads'.
``scripts/model_vs_signoff.py`` read the arcs at the budget's load alone
(4 fF), so it left out the wire. The error grows with the wire and with a
weak driver: ``scan_out[18]`` is driven by an HB2xp67 through 1.55 fF, and
its arc reads 12.3 ps more at 5.55 fF than at 4 fF (13.6 ps with the late
derate). The other ports with the largest errors (``scan_out[8]``, 1.10 fF
behind an HB1xp67, 9.6 ps; ``m_axis_tdata[85]``, 2.60 fF behind a BUFx2,
8.1 ps) fit the same pattern, and setup and hold moved by the same amount
with opposite signs. The model is right and the check was wrong.

The check now adds the pin's rise or fall capacitance to the budget's load,
and fails on an output without one. A new case
(``tests/cases/model_vs_signoff``) has an output with 2 fF of its own. It
passes where the layout agrees with the model at 6 fF, and fails (21.0 ps
optimistic) where the layout agrees with a reading at 4 fF. On REL6's
hand-off data the check passes::

    SS      hold   * out             24          0           122.4          71.1         69.7        -1.9          -1.3
    SS      setup  * out             24      0.444           154.3          96.8         96.9        +0.7          +0.1
    model_vs_signoff: PASS, 56 port groups compared at 2 corners, the model within 10 ps of optimism everywhere

Every output group now lies within 1.9 ps of the layout, against up to
13.6 ps before. The inputs did not change (within 3.7 ps).

The tile's ``row_out_ready``
----------------------------

The tile model gave ``row_out_ready`` an input capacitance of 24.3 fF,
against 5.8 fF for the next largest input. The pin's net in the tile's
final layout holds 23.98 fF of wire to a single HB1xp67 at (36, 54), and the
pin is at (102, 34). The model lumps those 24 fF at the pin, while the flat
check sees them through the wire's resistance, so the top's driver was
slower through the model. Setup read 5.8 ps worse and hold 5.5 ps better
through the model, at the same pins.

The buffer was placed at its pin by ``buffer_ports`` (a probe of the tree
stage's first steps on REL6's placement puts it at (102, 36)). The tree
stage's setup repair then sized all cells together and placed them again,
and its log says so. That moved the buffer to its load and made it an
HB1xp67. At the end of the tree stage 107 of the tile's 1,782 port buffers
stood more than 10 um from their pins, most of them outputs.

``pull_port_buffers`` (``flow/timing.tcl``) now runs after each setup
repair of the tile's tree and route stages. A buffer or delay cell that is
a port's only cell and stands more than 10 um from the pin goes back to the
pin, and detailed placement legalises it. In the tree stage, where hold has
not been repaired yet, a delay cell that is moved becomes the cell that
``buffer_ports`` gave it again (BUFx2 at inputs, BUFx4 at outputs). The
cluster's stages are unchanged, since its model check passes without it.

Trial
-----

The tile's stages from the tree stage to the views, on REL6's floorplan
and placement, then the tile's whole sign-off and ``make reports-tile-model``
against REL6's cluster (``/var/cache/wt/ports/build``)::

    port buffers: 107 moved back to their pins, 86 of them given their first cell again
    port buffers: 2 moved back to their pins, 0 of them given their first cell again
    port buffers: 0 moved back to their pins, 0 of them given their first cell again
    func     SS      hold   row_out in        8        159.4       159.4        -0.0       +0.0         +0.0  u_tile6/row_out_ready
    tile_model_vs_flat: PASS, 192 group checks in 3 sessions, 0 groups outside 5 ps and listed
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=================================  ===================  ===================
                                   REL6                 trial
=================================  ===================  ===================
``row_out_ready`` capacitance      24.29 fF             1.21 fF
model less flat, func SS           -6.8 to +6.3 ps      -2.2 to +2.1 ps
model less flat, func FF           -5.2 to +4.8 ps      -1.7 to +1.3 ps
groups outside 5 ps                1 of 32              0 of 32
tile final stage, setup SS / hold  +55.7 / +7.7 ps      +50.5 / +7.8 ps
tile sign-off, setup / hold        +61.7 / +7.7 ps      +63.1 / +7.8 ps
tile placed cells                  25,066               25,080
tile power (sign-off, func)        6.646 mW             6.654 mW
=================================  ===================  ===================

The ECO's hold margin of 9 ps keeps 2 ps for the model's error at FF
(R27). The model's largest optimism on hold at FF is now 1.0 ps, so the
margin stands.

Unchecked
---------

- The trial's flat sessions paired the trial's tile with REL6's cluster,
  which was laid out against the old tile views. The pins and their
  places are the same, but the cluster's own timing with the new tile was
  not run in the trial. The release run does that.
- The cluster's own port buffers are not pulled to their pins. Its model
  check passes within 1.9 ps on outputs and 3.7 ps on inputs without it.
- Of the three pull steps, only the tree stage's moved many cells. Whether
  the route stage's repair would draw buffers away again in another layout
  is not known; each step prints its count.
