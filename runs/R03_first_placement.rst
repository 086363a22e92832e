R03: first floorplans and placements
====================================

Tile
----

The notch is sized from the macros (4 + 33.25 + 4 + 8.36 + 4 + 8.36 um plus half-micron margins, snapped to 62.64 um; two 28 um register files plus margins, 58.32 um). The two arms have equal depth a, solved from a\ :sup:`2` + (notch width + notch height) a = cell area / 0.58 with the scan flip-flops counted, then snapped to the track grid. That gave a 102.384 x 97.200 um box with a 39.744 um west arm and a 38.880 um south arm.

The first placement fenced each FMA lane as a block filling its arm's width. The trial global route then overflowed by 7,625, all at the fences' edges, where each lane's 96 operand bits meet the operand multiplexers. With each lane as a band along the SRAM port pins that feed it (lane 0 beside the coefficient pins, lane 1 under the vector-memory pins), the overflow fell to 0 to 2.

.. list-table::
   :header-rows: 1

   * - run
     - utilization over the L
     - worst setup slack (SS, 5% OCV)
     - trial route overflow
   * - lanes as blocks
     - 60.0%
     -
     - 7,625
   * - lanes as bands
     - 60.0%
     - +53.9 ps
     - 0
   * - bands, synthesis aimed at 85%, clock gates on scan enable
     - 59.8%
     - +62.3 ps
     - 0

The checker of the floorplan targets passes all 15 checks on the placed tile, and fails as it should on a copy with one flip-flop moved into the notch.

Cluster
-------

Four tiles across with 10.368 um vertical channels and two rows with a 10.8 um central channel, in a 6 um border, give 452.736 x 218.160 um. The 32 SRAMs stand in their tiles' notches.

With the stream unit fenced in the 6 um south border, as the plan placed it, the trial route overflowed by about 150,000: its 128-bit beat and queue registers cannot fit a 6 um strip, and their wires crowded the border. The stream unit moved to the central channel above the middle vertical channel, with its ports still at the middle of the south edge, and the ring node to the foot of the middle channel. The overflow fell to 126, and to 590 with the final channel regions; the clock tree and route runs (R08, R09) start from there.

The placer's overlap check compares the tile's bounding box, so all 32 SRAMs in the notches count as overlaps, and the check then fails (its messages are in ``tools/log_excerpts.rst``). The placement stage accepts exactly those 32, and only when each SRAM lies wholly inside its own tile's notch; anything else still fails.
