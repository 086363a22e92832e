R01: first synthesis of both levels and the lane count
======================================================

Both levels were synthesized at full size at SS (0.63 V, 100 C), LVT with SLVT allowed, registers kept by name and polarity, and register enables turned into ICG clock gates. The tile is a black box at the cluster. Slack is the synthesis report's, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - cells
     - flip-flops
     - clock gates
     - SLVT
     - worst slack
   * - tile
     - 2
     - 20,335
     - 5,426
     - 622
     - 3.3%
     - -54.6 ps
   * - tile
     - 1
     - 16,933
     - 5,166
     - 627
     - 3.5%
     - -50.0 ps
   * - cluster
     - 2
     - 17,511
     - 5,147
     - 0
     - 2.3%
     - -94.8 ps

LANES is set to 2: 20,335 cells is nearer the planned 27,000 a tile than 16,933. The tile came out smaller than planned mainly because the fused multiply-add is about 3,450 cells against the plan's 8,000. With eight tiles and the top's own cells the cluster has 8 x 20,335 + 17,511 = 180,191 synthesized cells before scan, hold and clock buffers, against the plan's estimate of about 231,000 placed cells.

The worst tile paths were inside the chain adder's last stage and the fused multiply-add's stage 3; the worst cluster paths were from ``m_axis_tready`` (611 ps outside budget) into the unload queue, and from the scalar unit's step register into its sum register.

The tile's synthesized netlist was proved equal to the RTL (equivalence check, 9 s). The early sign-off of both levels gave PARTIAL with lock, sdc, constrained and exceptions passing.
