REL7: Release 1.4, a first run that failed and what it found
============================================================

Release 1.4 brings the hand-off's model check and the tile model's
comparison to a pass (R35). Its first build was commit ``0d91aab``, cloned
into an empty folder beside a copy of the project's lock, and run as every
release is::

    make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record
    make handoff THREADS=8
    make reports THREADS=8
    make doc-picture

``make signoff`` ran from 09:45 to 12:12 UTC and failed two of its 17 steps.
``make handoff`` passed, its model check included. ``make reports`` failed
the tile model's comparison. The run is not a release. Three faults were
found, and each was mended before the second run.

First run
---------

::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cluster (not signed off): 27 passed; failed: crossings; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: 17 steps, failed: own-cluster-flat-timing signoff-cluster
    model_vs_signoff: PASS, 56 port groups compared at 2 corners, the model within 10 ps of optimism everywhere
    tile_model_vs_flat: FAIL, 114 problems

The tile signed off with setup +63.1 ps and hold +7.8 ps, as in the R35
trial. The cluster's setup was +43.4 ps and hold +8.4 ps at sign-off. The
hand-off's model lay within -1.7 to +2.2 ps of the layout on every port.

**A chain ending on a ring-domain register.** The chains at the top are
stitched by location, and with the new tile views the cluster's placement
put ``u_ring_node.u_status.copy_state[0]`` (``ring_clk``) at the end of the
chain that leaves at ``scan_out[19]``. Sign-off's crossing check found an
unlisted crossing into that port, which the functional budget times
against ``clk``::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.u_status.copy_state[0] (ring_clk) to scan_out[19] (clk)

The scan outputs are read only in the test modes, where the ring domain
runs on ``scan_clk0`` with its chain. ``signoff/cluster.toml`` now lists
every ring-domain register into ``scan_out`` as a functional-mode crossing
of scheme ``other``, so that a new chain order cannot make the entry stale,
and the integration notes say that the scan outputs are not read in
functional mode. A crossing check alone (``--only crossings``) on this
run's layout then passed 10 of 10 items.

**The test modes' budget reference.** The flat check read hold at FF in
shift and capture 22.4 ps short, on the cluster's outputs::

    flat_timing: FAIL, shift at fast (8 tiles, 32 SRAMs): setup 631.2 ps, hold -22.4 ps, no clock at the 56 SRAM clock pins; missed: hold
    Endpoint: halo_e0_tx_data[14] (output port clocked by scan_clk0)
                     465.5  465.5   clock network delay (propagated)
                      -2.2  471.3   clock reconvergence pessimism
                            471.3 ^ u_ring_node.u_write.held_address[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

In the test modes ``at_mean_arrival scan_clk0`` takes the mean over every
register on ``scan_clk0``, the ring domain's among them. At FF it picked
``u_ring_node.u_write.held_address[1]``, in sign-off and in the flat check
alike. That register's clock comes through the ring branch's delay cells
and shares 2.2 ps of path with the port registers, so the hold check at an
output sets the reference's late arrival (465.5 ps) against the launch's
early one (386.7 ps). Sign-off's facts read the same port at +42.1 ps
against the same reference, so the two timers take the reference's
arrival differently; which arrival sign-off's timer takes was not traced. The budgets of phase 0 in
``constraints/cluster_shift.sdc`` and ``cluster_capture.sdc`` now count from
one of the top's link registers, the one that the functional mode's mean
picked at every corner of this run. The flat check in shift and capture at
FF, on this run's layout with the new constraints, read hold +7.8 ps.

The flat check also picked its own reference for ``at_mean_arrival``, over
the top's registers in its one-corner session. It now reads sign-off's
effective constraints for the mode and corner and counts from the same
reference pin (``scripts/flat_timing.tcl``, with a test).

**Chain links between tiles without a cell.** With the tiles' scan ports
buffered at their pins, some chain links between tiles had no hold cell at
the top, and ``scripts/tile_pin_slacks.tcl`` found no end beyond 19
``scan_out`` pins of tiles 2, 5, 6 and 7 in the flat sessions, which the
comparison failed as timed through the model only. A tile output that
drives another tile's input directly now ends at that tile's cells. On this
run's data the comparison passed, every group within -2.2 to +2.1 ps.

Second run
----------

Commit ``4313860`` holds the three fixes. It was cloned and run in the same
way from 12:53 UTC, and was stopped once the cluster's final stage had
failed::

    hold_capture_fast_ps -11.9
    Check hold: fail, 1516 end(s) miss hold on extracted wires; the worst slack is -11.9404 ps

The worst ends were the SRAMs' write data from the tiles, timed with the
clock ideal (``clock network delay (ideal)``, -198.2 ps at the tile's clock
pin). ``at_mean_arrival`` sets every clock propagated once the tree is
built, and the test modes' constraints had relied on that without saying
so; with phase 0 counted from a named register, capture mode stayed ideal
in the layout stages (shift mode's hold happened to pass). Both test
modes' constraints now set the clocks propagated themselves once the tree
is built (commit ``7e8e905``).

Third run
---------

Commit ``7e8e905`` was cloned and run in the same way from 13:39 UTC.
Its cluster's final stage passed (setup +38.8 ps, hold +9.1 ps in
functional and shift mode and +7.3 ps in capture at FF), and its final DEF
equals that of a trial of the same commit on the second run's build. The
flat check of that trial, in shift and capture at FF on the final stage's
netlist and parasitics, read hold +7.8 ps in both.

::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===================  ===================
figure (sign-off)                      release 1.3 (REL6)   release 1.4
=====================================  ===================  ===================
tile setup at SS / hold at FF          +61.7 / +7.7 ps      +63.1 / +7.8 ps
cluster setup at SS / hold at FF       +38.8 / +7.1 ps      +42.8 / +9.1 ps
tile / top placed cells                25,066 / 27,854      25,080 / 27,991
tile power / cluster power             6.646 / 130.41 mW    6.654 / 130.42 mW
tile / cluster IR drop                 0.22 / 1.01%         0.22 / 1.01%
=====================================  ===================  ===================

Both shift variants passed power and IR, and ``make signoff`` ended at
15:59 UTC after 140 minutes::

    flat_timing: PASS, func at slow (8 tiles, 32 SRAMs): setup 43.7 ps, hold 22.4 ps, greatest SRAM clock lead 157.6 ps
    flat_timing: PASS, capture at fast (8 tiles, 32 SRAMs): setup 2565.4 ps, hold 7.8 ps, SRAM hold 38.4 ps, least SRAM clock lead 67.2 ps
    flat_timing: PASS, 6 sessions (modes func shift capture at the slow and fast corners) met
    make signoff: all 17 steps passed

``make handoff`` and ``make reports`` followed in the same build, and both
passed::

    model_vs_signoff: PASS, 56 port groups compared at 2 corners, the model within 10 ps of optimism everywhere
    tile_model_vs_flat: PASS, 192 group checks in 3 sessions, 0 groups outside 5 ps and listed

Not rerun on this build: ``make crosstalk`` and ``make reports-skew``. Their
figures stay those of R29, R30, R33 and R34.
