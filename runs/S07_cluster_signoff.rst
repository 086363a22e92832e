S07: First whole sign-off of the cluster
========================================

``signoff run -j 12 signoff/cluster.toml --record`` on the cluster of R17
(commit 0d08310); about 58 minutes, most of it in the deck and in the fresh
check of the routing. Verdict::

    SIGNOFF FAIL cluster (not signed off): 21 passed; failed: crossings, macros, routing, ir, drc, slack, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, design, size, structure, equiv, bench (20 items), rtl,
coverage, gatesim (24), power (255.1 mW with each tile's own run), lvs,
parasitics, corners, clocks, constrained, exceptions, sdc, placement, grid,
mutants (28 of 30 and 16 of 20) and goals (die area 103,658.4 um2).

==============  ========================================================  ===================================
class           failing item                                              answer
==============  ========================================================  ===================================
logic           crossings: 725 unlisted in func (the ring node's), 4,818  entries for the ring crossings;
                in capture (between the four scan clocks)                 the scan clocks declared related
layout          macros: 32 overlaps, each SRAM against its tile's         tool row; flow/check_floorplan.py
                bounding box                                              stands in
layout          routing: 4,330 end-of-line keep-out markers at M4 and     open (below)
                M5, top nets against the tiles' obstructions at the
                inner ends of the tiles' pins
layout          ir: 12.415% VDD, 12.897% VSS at u_vec7_1 (limit 1.7%)     M8 pairs every 5.4 um; feeds at
                                                                          the bumps
layout          drc: V6.S.1-2-3 29,759 in the rail stacks; V4.S.1-2-3     V6 cut pitch 0.078 um; no top via
                2 at the tiles' east edges                                near a tile's edge
timing          slack: hold -512 ps at SS in shift and capture, scan_in   budget from tile 7's clock pin;
                to u_tile7/scan_in (16 strings)                           scan inputs false in func
timing          electrical: port_buffers, 6 clock ports meet the clock    a BUFx4 at each clock port
                muxes with no buffer
levels          levels: the tile's last run had failed on a pending row   tile run again
==============  ========================================================  ===================================

Key lines::

    fail drop/VDD: 12.415 % (at most 1.7), 86.9 mV at u_vec7_1.u_macro (91.3, 207.072)
    fail hold/shift/SS: -0.51236 ns (at least 0), scan_in[2] to u_tile7/scan_in[2]; 16 of 18576 endpoints miss
    fail rule/V6.S.1-2-3: 29759 of 'Min. spacing between V6 : 45nm' at (113.67, 14.85) in bcg_cluster ...
    fail rules/Lef58EolKeepOut/M5: 3158 ... _05159_ and inst:u_tile7 at 45.552 222.385 um ...
    figures: ... power_mw=255.1 setup_slack_ns=0.015432 hold_slack_ns=-0.51236 timed_endpoints=64106 exceptions=17

The IR drop came from the M7 straps: with M8 only under the bump rows,
50 um apart, the current of the north border and of each SRAM ran up to
33 um along one 0.544 um M7 strap; the cells beside the second row's
stacked SRAMs read 8.8%. The hold misses came from the strings' budget:
sign-off counts no macro as a sink of the tree, so with phase 3 clocking
only tiles 6 and 7 the budget started at the port's edge, 0.5 ns before the
router's timer had put it.

The routing markers sit where a top wire ends at the inner end of a tile
pin, 0.084 um inside the tile (outer pins) or 1.2 um inside it (the vector
memory pins), against the abstract's obstruction beyond the pin. Inside the
tile the pin continues as its own net's wiring, which the abstract cannot
name; the layout's deck, which reads both levels' metal, found no M4 or M5
end-of-line fault in the 212 windows it ran. The flow's router shows none.
This stays open.
