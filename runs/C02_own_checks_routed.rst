C02: the project's own checks on the routed cluster
===================================================

The scripts under ``scripts/`` and ``flow/check_floorplan.py``, run on the
final layouts of R16 (tile) and R18 (cluster), and for flat timing on the
extracted netlists and parasitics of sign-off runs S08 (tile) and S09
(cluster)::

    chains: PASS, tile: 16 chains of 339 to 340 scan flip-flops (spread 0.3%), 5426 of 5426 on exactly one chain
    chains: PASS, cluster: 8 chains of 643 to 644 scan flip-flops (spread 0.2%), 5150 of 5150 on exactly one chain,
            strings of 2712 to 2720 through the eight tiles
    shift_sim: PASS, 16 chains of bcg_tile (339 to 340 flip-flops, 14 inverting) shifted a walking one and 340 random bits
    shift_sim: PASS, 24 chains of bcg_cluster (643 to 2720 flip-flops, 2 inverting) shifted a walking one and 2720 random
               bits in 10881 cycles of 5 ns, 212586 bits compared
    reset_xcheck: PASS, 40 control outputs (40 bits) of bcg_cluster (with final.v, final.v) known in all 400 cycles after both resets
    slvt_share: PASS, bcg_tile has 1.3% SLVT cells (339 of 26130), limit 35%
    slvt_share: PASS, bcg_cluster has 11.2% SLVT cells (5298 of 47494), limit 35%
    check_floorplan tile: 17 checks passed (utilization over the L 59.85% placed, target 58% -2/+3)
    check_floorplan cluster: 15 checks passed (channels 10.368 and 10.8 um, at most 12; every SRAM in its notch)

The shift simulation runs the four staggered phases (scan_clkK rising at
0.5K ns) on the netlists, scan_en and test_mode high. The reset check runs
both final netlists in four states.

Flat timing
-----------

``tools/flat_timing.sh`` links both final netlists flat, with each tile's
parasitics under its instance, and reads the cluster's constraints once per
mode and corner. Its first run on the routed cluster failed to run at all
(see the commit that mended it); the second::

    flat_timing: FAIL, func at slow: setup -19.9 ps, hold -2.9 ps, greatest SRAM clock lead 184.3 ps
    flat_timing: FAIL, func at fast: setup 177.6 ps, hold 5.9 ps, SRAM hold 18.2 ps, least SRAM clock lead 38.5 ps
    flat_timing: FAIL, shift at slow: setup 283.8 ps, hold -2.6 ps, greatest SRAM clock lead 184.3 ps
    flat_timing: FAIL, shift at fast: setup 653.5 ps, hold -1.5 ps, SRAM hold 18.2 ps, least SRAM clock lead 38.5 ps
    flat_timing: FAIL, capture at slow: setup 1756.7 ps, hold -2.6 ps, greatest SRAM clock lead 184.3 ps
    flat_timing: FAIL, capture at fast: setup 2308.0 ps, hold -1.5 ps, SRAM hold 18.2 ps, least SRAM clock lead 38.5 ps

Hold at every SRAM pin is met at FF (+18.2 ps), and every SI hop of the
shift and capture modes at FF by at least +6.1 ps (``u_tile0/u_load.unload_data[52]``).
The setup and hold misses all lie at the cluster's own ports
(``m_axis_tdata`` setup -19.9 ps and ``halo_n0_tx_data[18]`` hold -2.9 ps
in functional mode, ``ring_rst_n`` into its synchroniser's first stage
-1.5 ps in the test modes at FF): the flat view takes the mean clock
arrival over the tiles' registers too, and so counts the ports' budgets
from another reference pin than sign-off, which passes these ports at the
top (S09). No register-to-register path across the hierarchy misses. The
SRAM leads here are taken per SRAM port register, not from the tile's mean
latency as in the flow's report, and spread wider: 38.5 ps at FF and
184.3 ps at SS at the extremes. These misses stay open.
