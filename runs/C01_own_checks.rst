C01: the project's own checks on the routed tile
================================================

The scripts under ``scripts/`` cover what sign-off does not measure. They were run on the routed tile of run R05/R07 and on the cluster's synthesized netlist (R02).

.. code-block:: text

    chains: PASS, tile: 16 chains of 339 to 340 scan flip-flops (spread 0.3%), 5426 of 5426 on exactly one chain
    shift_sim: PASS, 16 chains of bcg_tile (339 to 340 flip-flops, 14 inverting) shifted a walking one and
               340 random bits in 1361 cycles of 5 ns, 16350 bits compared
    slvt_share: PASS, bcg_tile has 1.4% SLVT cells (371 of 26172), limit 35%
    slvt_share: PASS, bcg_cluster has 5.1% SLVT cells (904 of 17739), limit 35%
    reset_xcheck: PASS, 41 control outputs (64 bits) of bcg_cluster (RTL) known in all 400 cycles after both resets

Not run yet: flat timing across the hierarchy and the summed IR drop need the routed cluster and whole sign-off runs of both levels; the shift simulation through the strings of the whole cluster needs the cluster's stitched netlist; the four-state reset check has run on the RTL and on the cluster RTL with the synthesized tile, not on the routed netlists. The cluster's skew within a shift phase (25.6 ps at most) is the clock-tree stage's estimate before routing (R08).
