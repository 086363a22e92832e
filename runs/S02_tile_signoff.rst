S02: first whole sign-off of the tile
=====================================

The routed tile, re-run after the pin-to-strap spacing fix in the floorplan (zero router markers), went through a whole ``signoff run signoff/tile.toml``. The verdict was FAIL with four items; every layout, timing, power, IR, DRC and LVS check passed.

.. code-block:: text

    mutants      fail   80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    gatesim      fail   synth/test=shift, final/test=shift: BENCH ERROR at 2387.825 ns:
                        register ring: no frame came back
    structure    fail   192 constant outputs not listed: vec0_wmask[0] ...; 1 unread input: test_mode
    record       error  runs/signoff.csv has no row for tile
    slack        pass   45 of 45 items; setup 64.7 ps at SS, hold 5.8 ps at FF (func, shift, capture)
    clocks       pass   skew 29.0 ps, latency 186 ps at SS, clock slew 27.6 ps
    power        pass   6.73 mW on the workload (clock 2.57 mW, leakage 0.045 mW at TT)
    ir           pass   0.213 % (limit 0.7 %)
    drc, lvs     pass   0 violations beyond the stock block's markers; LVS clean
    coverage     pass   lines 96.8 %, branches 93.7 %

The structure items are by design: with two lanes every vector write covers a whole word, so the masks are constant, and the tile has no test-mode logic of its own; both are now listed under ``[[allow]]`` with their reasons. The bench used by this run was an intermediate version with a new register-ring access in test mode, which the gate-level shift runs did not answer; the gate simulation is run again on the final bench. The mutant survivors are being answered with better tests (S01). ``runs/signoff.csv`` is written with ``--record`` once a run passes.

Figures of this run: 26,172 placed cells and 4,115 um\ :sup:`2` of cell area in a 102.4 x 97.2 um box, 65.4% of the L; 222,833 um of signal wire.
