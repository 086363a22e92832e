R02: synthesis margin and the unload queue
==========================================

Cause
-----

The tile missed 1.111 ns by 54.6 ps at synthesis, yet the synthesis tool's own layout estimate said "met with 0 ps to spare". Its manual states that it builds for the constrained clock and trades all spare time for area. The report sits 40 to 55 ps below the estimate because it times wide nets unbuffered (``select_b`` with 64 loads, the fold and grant nets with 72 to 84). Rebalancing the arithmetic does not help: a 48-bit adder alone between two registers came out at -1.4 ps whether written as ``+`` or as a hand-built prefix tree, which the tool rebuilt into a slower chain.

Fix
---

Synthesis now aims at 85% of the period. Five settings were tried on the unchanged tile to find where the margin stops growing:

.. list-table::
   :header-rows: 1

   * - aim
     - worst slack
     - cells
     - SLVT
   * - 1.00
     - -54.6 ps
     - 20,335
     - 3.3%
   * - 0.90
     - +75.2 ps
     -
     -
   * - 0.87
     - +93.6 ps
     -
     -
   * - 0.85
     - +131.5 ps
     - 20,423
     - 11.3%
   * - 0.82
     - +178.3 ps
     - 20,428
     - 10.4%

0.85 gives more than the 100 ps that scan flip-flops (about 18 ps) and wiring need, for 0.4% more cells.

At the cluster the late ``m_axis_tready`` fanned out to every data bit of the shifting unload queue. The queue became a ring, in which tready moves only the read pointer and the count. The cluster then met 1.111 ns with 11.7 ps at synthesis (17,739 cells, 5.1% SLVT).

Not done
--------

The results move by 20 to 40 ps with unrelated edits, so each new netlist's report is read again; the remaining high-fanout nets in the tile's slot decode and fold could be duplicated if a later run needs more.
