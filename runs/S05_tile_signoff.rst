S05: Whole sign-off of the tile with its clock root delay
=========================================================

``signoff run -j 8 signoff/tile.toml --record`` on the tile of R15 (outer
pins three tracks apart, 171 ps of delay cells at the clock root), at
commit 5f7ca4b; 21 minutes. Verdict::

    SIGNOFF FAIL tile (not signed off): 25 passed; failed: mutants, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every layout, timing, power, IR, DRC and LVS check passed, as did the
bench, coverage, gate simulation and equivalence. Key lines::

    setup/func/SS   0.05484 ns (at least 0), g_lane[0].u_fma.subtract_1$_DFF_P_/QN to g_lane[0].u_fma.magnitude_2[57]$_DFF_P_/D
    total           6.768 mW on the run test=workload, mode func, corner TT
    drop/VDD        0.20314 % (at most 0.7), 1.42 mV at clkbuf_4_1__f_clk (3.024, 47.25)
    drop/VSS        0.17657 % (at most 0.7), 1.24 mV at clkbuf_leaf_80_clk (89.964, 2.16)
    lines           97.039 % (at least 90), 885 of 912 covered
    branches        94.207 % (at least 90), 374 of 397 covered
    PASS  gatesim      24 of 24 items passed
    figures: ... die_area_um2=9951.7 cell_area_um2=4149 power_mw=6.768 setup_slack_ns=0.05484 hold_slack_ns=0.005679

Failing items by class:

=========  ====================================================================
class      item
=========  ====================================================================
logic      mutants: 24 of 30 caught (80%, at least 85%); survivors 7 and 28
           (FMA normalisation of lane 1), 12 (infinity test of lane 0's
           operand b), 22 (NaN test of the reduction adder's operand b),
           18 and 21 (sequencer count and position bits)
project    record: the pending row tile:record had nothing failing under it;
           this run wrote the tile's figures to runs/signoff.csv
=========  ====================================================================

The pending row tile:record is replaced by tile:mutants. Hold at FF is
+5.7 ps, so flat timing at the cluster has little room inside the tile.
