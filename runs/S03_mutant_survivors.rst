S03: better tests for the mutant survivors
==========================================

The eight survivors of S01 were read one by one and answered in the testbench, never in the design:

.. list-table::
   :header-rows: 1

   * - survivor
     - why it lived
     - new check
   * - a chain node's output select, chain-adder owner and datapath bits in tiles 1, 4 and 6
     - only the column-0 port's sums were compared
     - every token leaving every row and column port is compared with the model's reduce partials and totals
   * - the chain adder's zero test and leading-zero count
     - no chain add met zeros, cancellation or numbers near the flush limit
     - a twelfth run solves cases with signed zeros and with sums that cancel and sit near 2\ :sup:`-126`
   * - the multiplier's infinity test
     - no run reached an infinite operand
     - a solve with TOL2 = +infinity, which ends converged after INIT's confirmation
   * - the ring clock mux's select
     - no run used the ring in test mode
     - the shift run reads the ring in capture mode, clocked by scan_clk0

.. code-block:: text

    signoff run signoff/cluster.toml --only coverage,mutants (commit 66fded4)
    lines_percent 97.48, branches_percent 95.27
    mutants_percent 93.33 (28 of 30), control_mutants_percent 80.0 (16 of 20)

Two survivors remain over all modules: the select of tile 6's column-node output stuck at 1 (``chain_node.sv`` line 141), and the coefficient SRAM enable of tile 7 stuck at 1, which an SRAM read while shifting would show only inside the macro. The control survivors are a link stage's skid-register enable, the scalar unit's sum-taking condition, the ring's status-copy load and the fold's bank test; each is listed here as a weakness of the bench, and none was removed by changing the design.
