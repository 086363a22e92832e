S06: Whole sign-off of the tile with its SRAM outputs loaded
============================================================

``signoff run -j 8 signoff/tile.toml --record`` on the tile whose SRAM port
outputs are constrained and signed off at the notch's loads (20 fF to the
vector memories, 8 fF to the coefficient memory), at commit d260237 with
the bench of the working tree, which already held the ISSUE check and the
two new cases (committed next, ce54fd7); 23 minutes. Verdict::

    SIGNOFF FAIL tile (not signed off): 26 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The one failing item is the pending row that the better bench made
needless::

    mutants all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    mutants control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    mutants pending/* nothing fails under the pending row tile:mutants: remove the row

Key figures::

    setup_slack_ns=0.067579 hold_slack_ns=0.006059 power_mw=6.4989 cell_area_um2=4118.6 die_area_um2=9951.7
    drop/VDD 0.20343 % (at most 0.7)    drop/VSS 0.20871 % (at most 0.7)
    lines 97.697 % (at least 90), 891 of 912    branches 95.466 % (at least 90), 379 of 397
    goals: die_area_um2 9951.7 (at most 9952)

The row tile:mutants was removed; the tile is to be signed off again on the
committed bench. The control draw's three survivors (107 to 109) are argued
in runs S03's manner: 107 cannot be reached (the held count is read only
while counting, when every issuing position is valid or a stall), and 108
and 109 change only values that the specification leaves open (the
coefficient address while the SRAM is idle, halo data while valid is low).
