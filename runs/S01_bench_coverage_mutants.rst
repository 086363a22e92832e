S01: sign-off of the bench, coverage and mutants
================================================

Sign-off was run on the cluster with ``--only lock,design,bench`` and then ``--only coverage,mutants`` on the RTL of commit f015759 (bench included).

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 87 s
    figures: bench_issue_cycles=768 bench_allreduce_cycles=22 bench_hop_cycles=5 bench_iteration_cycles=1112
    PASS  coverage     3 of 3 items passed, 101 s
            lines 96.835 % (at least 90), 1499 of 1548 covered
            branches 94.682 % (at least 90), 641 of 677 covered
    FAIL  mutants      1 of 2 items passed, 490 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

The control mutants passed (16 of 20). The eight survivors over all modules are a chain node's output select and two bits of the chain adder's datapath in tiles 1, 4 and 6 (sums at ports other than column 0 were not compared), a lost reset in a halo link stage, the multiplier's infinity test (no run reaches an infinite operand), an SRAM enable that scan_en should hold off, and the ring clock mux's select (no run uses the ring in test mode). Each is being answered with a better test: comparing every chain token at every port with the model, sums that cancel or sit near the flush limit, a solve with TOL2 = +infinity, a ring access in test mode, and SRAM contents checked after a shift.

The bench's ISSUE figure of 768 meets the limit of 768 exactly, and the hop of 5 cycles the limit of 6; the allreduce time of 22 cycles is the cluster alone with the bench's two-cycle chain loop-back, not the chip's.
