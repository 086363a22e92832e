Integration notes
=================

These notes are for the chip team that places 256 clusters in one mesh. The ports, protocols and registers are in the interface specification; this page covers what the chip must provide and what it receives.

Hand-off views
--------------

``make handoff`` collects the views of both levels under ``build/handoff/``: the GDS of the tile and of the cluster (the cluster's holds the tile's and the SRAM macros' cells), the tile's abstract LEF, whose obstruction covers only the L so that the top's SRAMs and wires can use the notch, Liberty timing models of the tile at SS, TT and FF, the netlists, SPEF per corner, the constraints of each mode, and the scan chain definitions. The cluster itself is handed over as GDS, netlist, SPEF and constraints.

Clocks and test
---------------

``clk`` (900 MHz) and ``ring_clk`` (100 MHz, asynchronous) enter on the west edge at the central channel, with the four scan clocks, ``test_mode`` and ``scan_en``. ``test_mode`` and ``scan_en`` are static in each mode. The five clock muxes sit at the clock entry and one balanced tree follows, so the chip only has to keep the four scan clocks within 10 ps of each other at the cluster's ports in capture mode, and stagger them by 0.5 ns in shift mode with phase 0 first.

The 24 scan inputs and outputs are on the west edge. Chains 0 to 15 are strings through the eight tiles from tile 7 to tile 0 (in on ``scan_clk3``, out on ``scan_clk0``); chains 16 to 23 are the top's, on ``scan_clk0``. The strings' input budget of 2.0 ns counts from ``scan_clk3`` at tile 7's clock pin; the other scan ports' counts from the mean arrival of ``scan_clk0`` at the top's registers. In functional mode the scan inputs are false paths, since ``scan_en`` is low. ASAP7's scan flip-flop has only an inverted output, so the data inverts at every flip-flop of a chain; the chain definitions give each chain's length and polarity.

Resets
------

Both resets are synchronous and active low. The cluster enters and leaves a core reset three cycles after ``rst_n`` changes. The halo links are defined only if neighbouring clusters' cores are reset in the same cycle, and the DMA channel must be reset together with the cores, since the first beat after a reset is taken as a packet header. The register ring has its own reset, and each can be applied while the other domain runs.

Mesh edges and rings
--------------------

For a cluster at the edge of the chip's mesh, the host marks the sides without a neighbour in register MISSING before the first solve; those sides then read zero and send nothing, and their ports may be tied off (inputs low). Every row and column ring of the chip must be closed, and HEADS must name exactly one head in each ring. The scalar unit of every cluster computes the step sizes from the same global sums, so all clusters reach the same decisions.

The register ring
-----------------

Clusters are addressed by position: a request's hop count is decreased at every cluster, and the cluster that receives it at zero answers in the same frame. Each cluster delays the ring by two ``ring_clk`` cycles. A write to a register that crosses into the core is answered "accepted" and its outcome is then read from WSTATUS; the STATUS copy is refreshed at least every eight ring cycles.

Power
-----

The supply grid expects bumps on a 50 um grid over the whole cluster, alternating VDD and VSS, each landing on the M9 strap of its own net; sign-off feeds each supply at five points on that strap under each pad, and M8 carries a mesh of pairs every 5.4 um under M9. The static IR drop budget of 3% at 1.25 times the power is shared as 1.7% for the top and 0.7% for the tile, and each 64x256 SRAM is counted at 3.0 mW and each 64x64 at 1.2 mW.

Throughput
----------

An iteration takes ``768 x 2 / LANES + 4A`` cycles with ``LANES = 2``, where A is one allreduce on the chip's rings. A hop through a tile is 5 cycles, and a hop through a cluster adds the two boundary link stages. A sweep waits when a neighbour's halo values come late, so neighbours that start a sweep far apart stretch it.
