R12: Cluster test-mode hold: scan-in ports into the ring domain
===============================================================

Hold in the shift and capture modes failed at -87.9 ps at SS and -45.3 ps at
FF on the last clock tree run, and repair left it. The worst paths ran from
the top's chain ports into ring-node flops; on the new floorplan, before the
fix::

    Startpoint: scan_in[22] (input port clocked by scan_clk0)
    Endpoint: u_ring_node.u_write.held_data[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk0)
       309.93   clock network delay (propagated)          input's reference, mean of scan_clk0
       318.76   data arrival time                         one port buffer
       374.98   clock network delay (propagated)          the ring-domain flop
       -71.10   slack (VIOLATED)                          shift_fast; -102.88 at shift_slow

Cause: the stitcher orders the top's flops by place and starts each chain
wherever its band begins, so some chains started on a ring-node flop. The
ring branch runs on scan_clk0 in the test modes, but it is balanced against
the tiles and sits about 65 ps (FF) to 100 ps (SS) after the mean arrival that
the scan-in port's budget counts from, with a -min of 0 as the limits want.
The port path is a port buffer alone, so it races that clock. Repair could
not delay it: in functional mode the same path is a clk to ring_clk crossing
under `set_max_delay 1111 -ignore_clock_latency`, and the port's input delay
of 444 ps counted from the mean clk arrival (622 ps at SS) left it 12 ps of
slack.

Fix (chain order, no new exception): no top chain starts on a ring-domain
flop. The placement finds the 257 flops that the ring clock mux reaches, and
``scan_stitch`` moves the nearest other flop of the chain to its front. The
port path now ends on a core flop, whose functional setup has hundreds of ps
to spare, and the hop into the ring domain inside the chain is bounded from
its launching flop, so the tree stage's repair delays both.

=========================  ===============  ===============  =================
clock tree stage (ps)      last run         new floorplan    chains reordered
=========================  ===============  ===============  =================
hold shift, SS / FF        -87.9 / -45.3    -77.3 / -55.8    +19.5 / +6.8
hold capture, SS / FF      -87.9 / -45.3    -77.3 / -55.8    +19.5 / +6.8
setup func, SS             2.7              1.4              42.2
=========================  ===============  ===============  =================

The trials above ran on the tile views of the earlier tile. In the make run,
on the new tile's views, the worst hold from a scan-in port is +16.8 ps at FF
(``scan_in[16]``) and +37.5 ps at SS; the eight ports range from +16.8 to
+135.9 ps at FF. Shift and capture hold at FF read -14.9 ps there, all of it
at SRAM inputs of tiles 4 and 6 (see R13); no other
endpoint misses hold in any mode. These figures rest on placement parasitics:
the cluster was not routed clean, and sign-off did not run on it.
