R11: Cluster global route: the south border and the middle channel
==================================================================

The route stage stopped on global-route overflow of 3,353, and 5,596 on the
last run, with 2,128 of 2,168 congested gcell edges horizontal::

    Total          8677179       1584348           18.26%            17 /  4 / 5596
    tightest area (216.6, 43.3) (218.9, 45.6) um: 551% of what detailed
    routing can fill; 8.1% of the die above 100% (the router's summary)

Binning the congestion report by place put the overflow in two spots: the
south border (6.48 um) from x = 180 to 340, and the foot of the middle channel
with tile 1's east end beside it (bins at x = 200 to 220 and y = 0 to 50 held
2,800 of the 5,091 horizontal overflow). The middle channel's foot held 4,457
top cells: the ring node, the links between tiles 1 and 2, and 2,700 repair
and hold buffers. A cut across the border at any x from 180 to 380 was
crossed by 250 to 380 nets with pins in the border on both sides, against
about 400 horizontal tracks, before the stream wires climbed.

Cause: the border was sized for boundary registers, but the first row's tiles
have their shared, unload and scan pins on the south edge, so it carries the
load, scalar and control buses, four unload buses and the scan strings along
the row. The 256 stream wires entered at the south middle and climbed the
middle channel to the stream unit in the central channel, beside the ring
node. Two smaller causes showed once that was mended: the placement's repair
buffered 2,220 nets between tiles and their SRAMs, on parasitic estimates that
lead round the tiles, and put the buffers in the channels beside the notches;
and the tile's abstract obstructed its M5 straps in the SRAM pin strip with a
margin of 0.024 um, which took the last track from the pins beside a strap
where the top's M7 strap passes over them.

Fix (floorplan and abstract):

- South border 17.28 um (16 um on the 2.16 um grid); the 12 um limit binds
  the channels between tiles only. The die grows from 218.160 to 228.960 um.
- Stream unit in the border under the middle channel, ring node and scalar
  unit west of it; stream and ring ports on the south edge between the halo
  spans of columns 1 and 2, beside their units. The second row's unload buses
  come down the middle channel into the stream unit.
- The nets between tiles and SRAMs are kept unbuffered (do-not-touch, 9,040
  nets).
- The abstract obstructs the straps in the pin strip as drawn.

===========================================  =========  ================
trial                                        overflow   usage
===========================================  =========  ================
last run (6.48 um border, stream in channel)  5,596      18.26%
17.28 um border, stream and ring in it       2          13.90%
and SRAM nets unbuffered                     2          11.15%
and straps in the pin strip as drawn         0          11.36%
and scalar unit in the border (make run)     0          10.93%
===========================================  =========  ================

The two overflows left after the border change were single tracks at
(103.2, 55.3) and (102.6, 163.0), the vector pins of tiles 0 and 7 under the
M7 strap at x = 103.4. With the scalar unit in the central channel at column
0, the tightest place of the die was the channel above column 1, at (122.0,
112.9), in three trials (129 to 131% of what detailed routing can fill), and
with 856 more hold buffers on SRAM nets (a hold-only repair, since dropped) it
overflowed there by 2; centred in the channel it overflowed by 1 at (300.4,
122.0). In the south border the tightest place is (117.4, 14.8) at 117%.

Detailed routing of the make run then left 100 markers at the tiles' pins
(R13).

Not done: raising the SRAMs in the notch by the 0.816 um that the notch's
rounding leaves was tried and changed nothing, and was dropped.
