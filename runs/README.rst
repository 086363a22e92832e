Runs
====

Every run that decided something has a record here. Figures are the flow's own reports unless a row says sign-off; slack is in picoseconds, setup at SS and hold at FF with 5% OCV; overflow is global-route overflow; DRC counts the router's markers; utilization of the tile is over the L.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area, utilization
   * - R01
     - tile
     - synthesis
     - -54.6
     -
     -
     -
     -
     - 20,335 cells
   * - R01
     - cluster
     - synthesis
     - -94.8
     -
     -
     -
     -
     - 17,511 cells and 40 macros
   * - R02
     - tile
     - synthesis aimed at 85%
     - +131.5
     -
     -
     -
     -
     - 20,423 cells
   * - R02
     - cluster
     - synthesis, unload ring
     - +11.7
     -
     -
     -
     -
     - 17,739 cells
   * - R03
     - tile
     - placement, lanes as blocks
     -
     -
     -
     - 7,625 (trial)
     -
     - 102.4 x 97.2 um, 60.0%
   * - R03
     - tile
     - placement, lanes as bands
     - +62.3
     - 0
     -
     - 0 (trial)
     -
     - 59.8%
   * - R03
     - cluster
     - placement, stream unit in the south border
     -
     -
     -
     - about 150,000 (trial)
     -
     - 452.7 x 218.2 um
   * - R03
     - cluster
     - placement, stream unit in the central channel
     - -215.6 (tiles as black boxes)
     -
     -
     - 590 (trial)
     -
     - 23.6% of channel rows
   * - R04
     - tile
     - clock tree, gates sized
     -
     -
     - -55.9 before repair
     -
     -
     -
   * - R05
     - tile
     - detailed route, regions released
     - +53.8
     - 0
     - +5.2
     - 0
     - 3
     - 65.4%
   * - R07
     - tile
     - sign-off slack and electrical
     - +44.5 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 3
     - 65.4%
   * - R08
     - cluster
     - clock tree
     - +2.7
     -
     - -87.9 (test modes)
     -
     -
     -
   * - R09
     - cluster
     - global route, stopped
     -
     -
     -
     - 3,353 to 5,596
     -
     -
   * - R10
     - tile
     - route, pins clear of the straps
     - +54.6
     - 0
     - +5.8
     - 0
     - 0
     - 65.3%
   * - S02
     - tile
     - whole sign-off (FAIL: mutants, gate simulation of the shift run, structure, record)
     - +64.7 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 26,172 cells, 4,115 um2
   * - R11
     - cluster
     - global route, 17.28 um south border
     -
     -
     -
     - 0
     -
     - 452.7 x 229.0 um
   * - R12
     - cluster
     - clock tree, chains reordered
     - +13.0
     -
     - -14.9 (SRAM inputs of tiles 4 and 6, FF)
     -
     -
     -
   * - R13
     - cluster
     - detailed route, stopped at extraction
     -
     -
     -
     - 0
     - 69 (6 shorts)
     -
   * - S03
     - cluster
     - sign-off coverage and mutants after the better tests
     -
     -
     -
     -
     -
     - lines 97.5%, branches 95.3%, mutants 28 of 30 and 16 of 20
   * - S04
     - tile
     - sign-off gate simulation on the final bench
     -
     -
     -
     -
     -
     - 24 of 24 runs pass on the synthesized and final netlists
   * - R14
     - tile
     - routed, outer pins spread
     - +62.6
     -
     - +6.2
     - 0
     - 0
     -
   * - R15
     - tile
     - routed, clock root delay
     - +38.9
     -
     - +5.8
     - 0
     - 0
     - 65.87%
   * - S05
     - tile
     - whole sign-off (FAIL: mutants, record)
     - +54.8 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 4,149 um2
   * - R16
     - cluster
     - detailed route on the exact abstract
     - +17.1
     -
     - +7.0
     - 0
     - 0 (was 69)
     - usage 10.48%
   * - S06
     - tile
     - whole sign-off, SRAM outputs loaded (FAIL: a needless pending row)
     - +67.6 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 4,118.6 um2
   * - R17
     - cluster
     - ECO and final
     - +3.2
     - 0
     - +1.9
     - 0
     - 0
     -
   * - S07
     - cluster
     - first whole sign-off (FAIL: crossings, macros, electrical, slack, IR, DRC, levels)
     -
     -
     - -512 (strings, shift, SS)
     -
     - V6 29,759, V4 2 (deck)
     - IR 12.4%
   * - S08
     - tile
     - whole sign-off: PASS
     - +67.6 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 4,118.6 um2, IR 0.20%
   * - R18
     - cluster
     - final with M8 mesh, string budgets, port buffers
     - +30.1
     - 0
     - +3.3
     - 0
     - 0
     - usage 10.44%
   * - S09
     - cluster
     - second whole sign-off (FAIL: crossings, IR; open: macros, routing)
     - +39.9 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 (deck)
     - IR 7.06%, 255 mW
   * - S10
     - tile
     - shift-power variant, power and IR only
     -
     -
     -
     -
     -
     - 7.70 mW, IR 0.29%
   * - S11
     - cluster
     - shift-power variant, power and IR only
     -
     -
     -
     -
     -
     - 147 mW, IR 3.06%
   * - C02
     - both
     - own checks on the final netlists, flat timing
     - -19.9 (flat, ports)
     -
     - -2.9 (flat, ports)
     -
     -
     - ir_sum 9.08%

   * - S12
     - tile
     - whole sign-off with the gated SRAMs in the bench: PASS
     - +67.6 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - IR 0.21%
   * - R19
     - cluster
     - drop split by layer (own estimate), grid and SRAM clock gates
     -
     -
     -
     -
     -
     - probe 57.6 mV to 6.4 mV
   * - R20
     - cluster
     - gated SRAMs, new grid, ECO trims and hold removal (three runs)
     - -106.3 (one end)
     - 
     - +5.9
     - 0
     - 0
     - 9,399 hold cells out

   * - REL1
     - both
     - release 1.0, one make signoff from a clean checkout (tile PASS; cluster FAIL: drc; open: macros)
     - +39.8 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 10 V4 (deck)
     - IR 1.01%, 129 mW
   * - R21
     - cluster
     - via-free band of 1.3 um at the tiles' edges (not kept)
     -
     -
     -
     -
     - 148 (router)
     -

   * - R22
     - cluster
     - tile pins taken in 0.35 um only (not kept): deck clean, routing check 5,566 markers
     -
     -
     -
     -
     - 0 (deck)
     -
   * - R23
     - cluster
     - the tile's own cuts as cut obstructions of its abstract: deck and routing check clean
     -
     -
     -
     - 0
     - 0 (deck)
     -
   * - R24
     - cluster
     - SRAM lead trim with 8 ps and a second pass on the ECO's wires: flat window met
     - +33.8 (flat)
     -
     - +5.6 (flat)
     - 0
     - 0
     - lead 64.8 to 169.8 ps
   * - REL2
     - both
     - release 1.1, one make signoff from a clean checkout (tile PASS; cluster OPEN: macros only)
     - +40.0 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0 (deck)
     - IR 1.01%, 129 mW
   * - R25
     - both
     - buffer recovery: crosstalk cures off, planned scan enable trees, hold repaired once on extracted wires, leads as the flat check reads them (cache build of 94f0c0e)
     - +31.1 (top), +80.2 (tile), +31.0 (flat)
     - 0
     - +9.0 (top), +7.1 (tile), +5.6 (flat)
     - 0
     - 0
     - top 9,652 repair and hold buffers (23,497), tile 4,724 (5,733); lead 67.4 to 164.0 ps
   * - REL3
     - both
     - release 1.2, one make signoff from a clean checkout
     - +34.7 (top), +80.5 (tile), +31.0 (flat)
     - 0
     - +11.0 (top), +6.9 (tile), +5.6 (flat)
     - 0
     - 0 (deck)
     - 230,044 cells; top 9,652 repair and hold buffers; IR 1.01%, 131.2 mW
   * - REL4
     - both
     - release 1.2, second build (cluster views on OpenROAD's extraction); make handoff failed at the TT views, judged in capture mode
     - as REL3
     - 0
     - as REL3; views at TT in capture: -18.1 on 346 output ports (layout tool's timer), +73.8 on the worst of them in sign-off's timer
     - 0
     - 0 (deck)
     - as REL3 (``signoff.csv`` rewritten unchanged)
   * - REL5
     - both
     - release 1.2 at 8814170: one make signoff from a clean checkout, make handoff and make reports in the same build
     - +34.7 (top), +80.5 (tile), +31.0 (flat)
     - 0
     - +11.0 (top), +6.9 (tile), +5.6 (flat)
     - 0
     - 0 (deck)
     - layouts equal to REL3's (same final DEFs as REL4); hand-off passed, 27 files
   * - R26
     - tile
     - flat check times joint inputs as sign-off's timer does; tile route setup margin 35 ps (trial on release 1.2's tile clock tree database)
     - +48.2 (tile, sign-off), +34.8 (flat)
     - 0
     - +6.1 (tile, sign-off), +7.8 (flat)
     - 0
     - 0
     - tile 4,724 repair and hold buffers, SLVT 2.8% (3.0%); flat check and tile session within 0.5 ps on the tile's paths
   * - R27
     - both
     - tile views on OpenROAD's extraction; cluster stages again on them, ECO hold margin 9 ps (copies of release 1.2's stages)
     - +32.9 (top), +80.2 (tile views), +32.9 (flat)
     - 0
     - +3.2 (top), +3.2 (flat)
     - 0
     - 0
     - top 9,817 repair and hold buffers, 3,918 hold (3,968); model within -0.5 to +1.1 ps of flat at FF hold, 0 of 32 groups outside 5 ps (21 before); lead 66.5 to 167.0 ps
   * - R28
     - cluster
     - power split from what each run states; shift variant counts the tile's shift power (release 1.2's layouts)
     - \-
     - \-
     - \-
     - \-
     - \-
     - workload 131.2 mW (tiles 53.97, SRAMs 14.87 + 52.80 added, top 9.56); shift 156.4 mW (148.1); shift drop 1.10% VDD, summed 1.79%
   * - R29
     - both
     - crosstalk bound on release 1.2's sign-off runs: coupling doubled for late and removed for early arrivals
     - -91.6 (tile), -84.2 (top), -183.2 (flat)
     - -3,321.2 (tile), -3,739.5 (top), -38,222.4 (flat)
     - -16.4 register to register (tile), -62.2 (top), -94.2 (flat)
     - \-
     - \-
     - bound missed; no layout change
   * - R30
     - cluster
     - flat skew of each tile to the top at SS and FF; tile branches padded at both corners, tile root delay in buffers (integrated trial at 97fe271)
     - +36.7 (top), +41.0 (flat)
     - 0
     - +7.1 (top), +7.1 (flat)
     - 0
     - 0
     - skew moves 4.4 to 19.3 ps (7.3 to 21.1), 5 tiles over 10 ps; links' hold cells 776 (680); top 9,352 repair and hold buffers, 3,461 hold
   * - R31
     - tile
     - tree sink clusters for BUFx12 (147 tree cells, 229); power rise over release 1.1 split by cause (trial from the tree stage)
     - +80.9 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0
     - 4,604 repair and hold buffers; 6.640 mW (6.746)
   * - R32
     - cluster
     - synthesis warnings on clock pins traced on release 1.2's netlists: safe in every mode; the SRAM gates' test enable on scan_en clocked the SRAMs in shift, fixed in the scan step
     - +515.0 (SRAM gate enables)
     - \-
     - +177.7 (SRAM gate enables)
     - \-
     - \-
     - 30.1 mW of SRAM clock power in shift in release 1.2
   * - REL6
     - both
     - release 1.3 at decdca4: one make signoff from a clean checkout (all 17 steps passed), make handoff and make reports in the same build; each missed its model check on one port or port group
     - +38.8 (top), +61.7 (tile), +41.0 (flat)
     - 0
     - +7.1 (top), +7.7 (tile), +7.1 (flat)
     - 0
     - 0 (deck)
     - 228,382 cells; top 9,352 repair and hold buffers, tile 4,603; IR 1.01%, summed 1.53%; 130.4 mW (shift 126.1)
   * - R33
     - cluster
     - the tiles' SS-to-FF skew traced on release 1.3's sign-off run; an ECO trim of the group roots on extracted wires trialled, not merged
     - +36.5 (final stage, trial)
     - \-
     - +7.3 (final stage, trial)
     - \-
     - \-
     - largest move -5.3 ps by the ECO's estimate (flat not run); top hold cells 3,830 against 3,461
   * - R34
     - cluster
     - analysis of release 1.2 and 1.3 sign-off runs (no layout): the crosstalk setup bound fell on the broadcast trees into tiles 3 to 5
     - -84.2 to -138.8 (bound)
     - \-
     - \-
     - \-
     - \-
     - failing ends 107 to 143
   * - R35
     - both
     - the model check counts an output pin's own capacitance; the tile's port buffers back at their pins (tile trial on release 1.3's layouts)
     - +63.1 (tile sign-off, trial)
     - 0
     - +7.8 (tile sign-off, trial)
     - 0
     - 0 (deck)
     - tile model within 2.2 ps of flat on all 32 groups; hand-off model within 1.9 ps on outputs
   * - REL7
     - both
     - release 1.4, first run at 0d91aab: crossings, the flat check's hold in the test modes and the tile model comparison failed; fixed at 4313860
     - +43.4 (top), +63.1 (tile)
     - 0
     - +8.4 (top), +7.8 (tile), -22.4 (flat, test modes at FF)
     - 0
     - 0 (deck)
     - not a release
   * - REL7
     - both
     - release 1.4, third run at 7e8e905: make signoff passed all 17 steps; cluster open on macros alone
     - +42.8 (top), +63.1 (tile)
     - 0
     - +9.1 (top), +7.8 (tile), +7.8 (flat)
     - 0
     - 0 (deck)
     - tile 25,080 and top 27,991 cells
   * - REL8
     - tile
     - release 1.5, first run at 890c399: both detailed routes of the tile ended with markers at the notch port buffers
     - +53.0 (route stage)
     - 0
     - +8.0 (route stage)
     - 0
     - 100 (router)
     - 64.32% over the L after route
   * - REL8
     - both
     - release 1.5, second run at e044765 (padding beside the notch port buffers): cluster failed sign-off's constraint check in shift mode
     - +57.0 (tile sign-off)
     - 0
     - +7.9 (tile sign-off)
     - 0
     - 0 (deck)
     - not a release
   * - REL8
     - both
     - release 1.5, third run at e59cb09: tile PASS, cluster open on macros alone; the flat check and the hand-off's views miss hold in the layout tool's timer
     - +53.8 (top), +57.0 (tile)
     - 0
     - +9.1 (top), +7.9 (tile); flat +7.9 at FF, -16.4 at SS in the test modes
     - 0
     - 0 (deck)
     - tile 25,084 and top 27,462 cells
   * - REL9
     - both
     - release 1.6 at 0d8ca4e (the ring domain's test clock, the views' second constraint read): tile PASS, cluster open on macros alone; make signoff passed all 18 steps, make handoff and make reports passed
     - +46.6 (top), +57.0 (tile)
     - 0
     - +9.1 (top), +7.9 (tile); flat +7.5 at FF, +18.4 at SS
     - 0
     - 0 (deck)
     - tile 25,084 and top 27,700 cells

Records
-------

.. toctree::
   :glob:

   R*
   S*
   C*
