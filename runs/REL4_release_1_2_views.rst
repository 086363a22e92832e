REL4: Release 1.2, second build: the block views' hold check
============================================================

Cause
-----

Release 1.2's first build (REL3, ``adc6214``) passed every sign-off step and
failed ``make handoff`` at the cluster's block views: the views sessions'
run record found hold missed on wires from the layout tool's own extractor
(428 ends, -17.58 ps worst), while sign-off and the flat check, on
OpenROAD's extraction, found hold met. The ECO and final stages already
extract with OpenROAD (R25).

Fix tried
---------

``270236e``: the cluster's views extract their wires as the ECO and final
stages do (``extract_wires``), and the model, the SPEF and the run record's
checks read those parasitics.

The run
-------

Commit ``270236e`` was cloned into an empty folder, beside a copy of the
project's lock, and built with the release command::

    make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record
    make handoff THREADS=8
    make reports THREADS=8
    make doc-picture

``make signoff`` started at 19:37:19 UTC and ended after 8,396 s (140
minutes, against REL3's 72 on an earlier machine; the cluster's sign-off
took 4,970 s, 4,753 s of it until its routing check ended). All 16 steps
passed with REL3's verdicts::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL tile-shift (not signed off): 2 passed (power, ir)
    SIGNOFF PARTIAL cluster-shift (not signed off): 2 passed (power, ir)
    make signoff: all 16 steps passed

The record option wrote ``runs/signoff.csv`` again, byte for byte as REL3
left it, so every figure of REL3 stands (the views script is no
input of the layout or of sign-off). ``make reports`` (power split 131.20 mW
= 9.56 + 106.77 + 14.87, shift 148.10 mW) and ``make doc-picture`` passed.
The macro check, run again with sign-off 1.6d in the whole sign-off, still
counts 32 overlaps by the tiles' bounding boxes.

``make handoff`` failed (exit 2), now at the cluster's TT views session.
Before the hand-off, a views session at FF on this build's final database
had passed its run record (hold +4.8 ps worst, on the output ports). The
SS session passed as well.

Finding
-------

The run record judges its checks at the end of the session. The views
script reads the shift and capture constraints last, only to write each
mode's SDC, so the record judged capture mode, not the functional model
that the session writes. At TT it read 346 output ports short of hold by
up to 18.1 ps. The outputs' hold budget counts from the register at
scan_clk0's mean arrival, ``u_ring_node.u_write.held_address[0]`` (the same
register that sign-off's helper chooses), behind the ring branch's chain
of nine delay cells.

Both timers on that port, with the same database, parasitics (the views'
TT SPEF and sign-off's TT SPEF are equal line for line after their headers),
libraries and capture constraints:

=================================  ================  ================
                                   layout tool       OpenROAD
=================================  ================  ================
reference register's clock         619.93 ps         525.05 ps
delay of one HB4xp67 in the chain  46 ps             39 ps
load of that stage                 0.86 fF           0.59 fF
output hold, halo_n0_tx_data[21]   -18.11 ps         +73.81 ps
=================================  ================  ================

The layout tool loads each delay cell's input with the top of its
capacitance range (0.48 to 0.76 fF in the TT library); OpenROAD, as sign-off
runs it, with the bottom. Sign-off's capture-mode report at TT gives
+73.8 ps for this port (``sta.tsv``). The layout tool's reading is the more
pessimistic one; sign-off, the project's sign-off, finds the ports met at
every corner in every mode (+11.0 ps worst at the cluster).

Fix
---

``420d175`` and ``8814170``: the views sessions make their checks (setup,
hold and limits) at once when they write the functional model, on its own
constraints at that corner, and keep them; the test modes' constraints read
afterwards are written out and left to sign-off, which times them at every
corner. The functional mode leaves the scan inputs' ends untimed (their
false paths), so the views do not judge "timed"; the final stage and
sign-off time them in the test modes. The tile's views judge the same way.

A TT session with the fix on this build's database passed (setup, hold and
limits). Release 1.2 was built again at ``8814170`` (REL5).

Weak point
----------

The layout tool's timer, which builds the layout and repairs its hold, reads
the ring branch's clock some 95 ps later at TT than sign-off's timer does.
The flow's stages time SS and FF only, where no such miss was found, and
the block's hold is judged by sign-off at SS, TT and FF. Which of the two
readings of the pin's capacitance range the silicon follows was not
studied.
