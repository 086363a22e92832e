R07: Tile sign-off: port buffers and slew on scan enable
========================================================

Outputs drove the top from registers deep in the tile (row_out_data[9]
424 ps at SS, reported by the repair), and sign-off wants a buffer at every digital port:
the cts stage now puts BUFx2 on inputs and BUFx4 on outputs
(``buffer_ports``), which also helps the inputs' hold.

The first ``signoff run --only slack,electrical`` on the routed tile failed
electrical::

    fail slew/func/SS: 12 pins over; worst rebuffer2477/A 0.379 ns (at most 0.32)
    u_coef_port.rdata[66]$_DFFE_PP_/SE 0.363 ns

These are scan enable's buffer tree. Case analysis makes the net constant for
the layout tool, which then left it after the tree; sign-off times its slew
all the same. Fix: the repair buffers these nets with their case analysis
kept (a setting of the layout tool, since R25 the hook
``repair_constant_nets`` in ``tools/``), with 15 ps of slew margin, in the
cts and route stages and in the repair on extracted wires. The final stage now also counts slew violations with the
case analysis on scan_en and test_mode lifted.

======================  ========  ========
                        before    after
======================  ========  ========
electrical              FAIL 16/19  PASS 19/19
slack                   PASS      PASS
setup slack (sign-off)  49.6 ps   44.5 ps
hold slack (sign-off)   5.2 ps    5.4 ps
======================  ========  ========
