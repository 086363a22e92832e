R19: Where the cluster's drop came from, and the grid and SRAM clocks that answer it
======================================================================================

Sign-off of the cluster (S09) read 7.06% of drop on VDD and 4.18% on VSS in
functional mode, against a share of 1.7%. The drop map showed 7 to 13 mV over
most of the die and 30 to 49 mV at the second row's notches and the east
column.

Splitting the drop
------------------

``flow/ir_probe.tcl`` is an own estimate in the router's power-grid solver,
not sign-off: the kit's sheet and cut resistances, the instance powers of
S09's power run (``power/instances.tsv``) with the 6.5 mW of each tile and
the 3.0 and 1.2 mW that sign-off adds to each SRAM, and the bumps' feed
points. On the S09 layout it read 57.6 mV worst and 10.3 mV average, where
sign-off read 49.4 and 9.95. Setting the resistance of some layers to almost
nothing splits the drop along the path from the bump to a pin (mV, VDD):

==========================  =========  =======  ======  =====  ===========  =============
point                       as built   M9, V8   M8, V7  M7, V6 M6 to V4     M4 and below
==========================  =========  =======  ======  =====  ===========  =============
worst SRAM (``u_vec4_1``)   57.6       39.9     2.4     1.7    12.7         0.9
tile 4's supply pins        19.4       17.1     2.3     0      0            0
channel cell beside tile 3  25.4       13.8     0.5     0.1    1.1          9.9
==========================  =========  =======  ======  =====  ===========  =============

M9 was the largest part everywhere: 1.6 um straps 50 um apart, at 0.401 ohm a
square, carry about 20 mA from each bump. The SRAMs' own M5 and M6 straps
(0.12 and 0.288 um every 5.4 um) came next at the SRAMs. The channel cell's
9.9 mV below M4 lies on the 0.018 um rails between a group of SRAM clock pin
buffers (BUFx4, 13.5 uW each) at the channel's end and the rail stack under
the channel's M7 pair, 4.3 um away.

What draws the power
--------------------

Of the 255 mW, the eight tiles draw 52 mW (their own run) and sign-off adds
52.8 mW for the SRAMs. The top's own cells account for 150 mW in
``power/instances.tsv``, and 135.6 mW of that is the SRAMs' internal power:
their models charge 1.345 pJ on each edge of each clock pin, enabled or not,
2.42 mW for every clock pin at 900 MHz and 56 pins in all. The workload reads
a register file in 10.3% of the cycles, writes one in 5.8% and enables a
coefficient memory in 7.0%, so nearly all of it was spent on idle cycles.
The rest is small: flip-flops 5.4 mW, the clock tree and trunks 4.0 mW,
repair buffers 0.5 mW, the 14,159 hold buffers 0.08 mW and the other logic
0.2 mW.

Changes
-------

- Each SRAM port's clock passes a clock gate enabled by the port's own
  enable (``rtl/clock_gate.sv`` around the kit's ICGx2, test enable low). The
  gates hang on their tile's SRAM clock trunk in place of the pin buffers.
  With the workload's enables this takes the SRAMs' internal power from
  135.6 to about 10.6 mW (an estimate from the enables' duty; sign-off of the
  next layout gives the figure).
- M9: pairs of 2.0 um straps every 6.25 um, eight to the bump pitch, so every
  bump column sees the same straps under its pad; M8: pairs of 1.8 um straps
  every 5.6 um. The deck allows M9 up to 2 um, and M8 under 1.805 um needs no
  second cut in its vias.
- Each SRAM: M5 and M6 pairs of 0.504 and 0.544 um straps every 3 um,
  1 um clear of the macro's edges.
- Sign-off's feed points: five along every strap of the bump's net under
  its 16 um pad (``flow/bump_sources.py`` reads the floorplan's M9 straps).

A first run with the SRAM straps every 2.4 um overflowed global route by two
tracks: the last M5 pair over each register file lay on its pin edge, where
the read data leaves for the tile. At 3 um, ending 1 um inside the edge,
the route was clean, and the estimate at the SRAMs changed from 5.8 to
6.4 mV.

Estimates (own probe, VDD worst, mV)
------------------------------------

=====================================  ========  ============
layout and power                       VDD       VSS
=====================================  ========  ============
S09 layout, S09 powers                 57.6      not run
S09 layout, new grid, S09 powers       23.1      not run
S09 layout, new grid, gated SRAMs      14.4      8.7
new layout (R20 run 2), gated SRAMs    6.4       5.5
=====================================  ========  ============

The last row misses the power of the cells that the new layout added
(clock gates, new trunk repeaters), since it takes S09's instance powers by
name; sign-off's figure on the final layout decides. The share is 11.9 mV.
