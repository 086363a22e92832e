Design review
=============

The plan's design review, made before design work from the requirements and the plan alone, lists only faults shown with a failing case. A second reading of the plan added five cases (R2). Architecture changes made while the specification was written were checked the same way (AC). Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - None of the four sums bounds the residual. With b = 0, alpha = 0/0; with A = 2I, s = 0 and omega = 0/0; a test on rho alone stops a rho breakdown with a wrong answer.
     - serious
     - The scalar unit never divides by zero. A rho test that every converged residual passes triggers a confirming (r, r) sweep; zero (r0, v) or rho is a breakdown, zero (t, t) gives omega = 0, a NaN or infinity an error.
     - bench runs zero_rhs, diag2, breakdown, nan against the model
   * - DR-2
     - A notch of 58 x 58 um cannot hold the 64x256 and two columns of 64x64 with 4 um gaps at their pin edges (61.97 um).
     - serious
     - Notch about 62 x 58 um, sized in the floorplan script from the macros.
     - floorplan check in CI; cluster global route without overflow at the notches
   * - DR-3
     - A 50 ps clock lead of the SRAMs at SS shrinks to about 27 ps at FF, so SRAM input hold fails on about 690 inputs a tile.
     - serious
     - Lead at least 60 ps at FF and at most 170 ps at SS; any rest fixed inside the tile on its port paths.
     - SRAM clock-lead report at SS and FF from the built tree, and the ECO stage's trim on extracted wires (``sram_trim``, ``sram_retrim`` and ``sram_lead`` lines of the ECO and final reports); the flat check's lead over each tile's earliest and latest register and hold at FF on every SRAM pin (own checks of REL3: 67.4 ps at FF to 164.0 ps at SS, met with 5 ps or more inside both bounds)
   * - DR-4
     - In shift mode top paths of phase 0 reach tile registers of phases 1 to 3, whose scan flip-flops keep a D hold check; hold fails by up to 1.47 ns at FF.
     - serious
     - These D-pin paths are false in shift mode by clock pair and through the tiles' functional inputs, with the reason written; scan-in paths stay timed; the bench asserts scan_en high through every shift.
     - sign-off exceptions check; flat shift-mode timing at FF; bench run shift
   * - DR-5
     - Four group trees from four muxes had no skew budget between them (a link path 9 ps short of hold at FF), and the ring tree sat about 100 ps early.
     - serious
     - The five muxes stand together at the clock entry and one balanced tree follows in every mode; the scan clocks get 10 ps of uncertainty between them.
     - flat capture and shift hold at FF across groups; skew report between groups and the ring branch
   * - DR-6
     - The stream unit left reset two cycles before the tiles, so a beat in the first cycle after reset was lost; a reset in mid-load or mid-unload broke the next packet.
     - serious
     - Port logic leaves reset from the last stage of the reset pipeline; the DMA channel is reset with the cores (R2-1 replaced the discard rule).
     - bench run reset_core
   * - DR-7
     - A ring write meeting a short core reset was performed after the ring had reported it refused; a retry performed it twice. A ring read could not return core data during a reset.
     - serious
     - The core half of the crossing is reset by a synchronised ring reset and acknowledges done or refused; reads come from ring-domain copies.
     - bench run reset_ring
   * - DR-8
     - No split of 16 tile chains and 8 top chains balances across levels.
     - minor
     - The 10% balance applies within each level; the strings set the shift time.
     - the scan script's chain and string lengths
   * - DR-9
     - The unit table summed to 28,000 cells and assumed too small a cell for an FMA's mix.
     - minor
     - Unit estimates corrected; the outline is sized from the first synthesis.
     - first synthesis record in runs/
   * - DR-10
     - Four allreduces on a 64 x 32 mesh take far longer than 768 cycles of compute, so two lanes do not halve the iteration time.
     - minor
     - The iteration is stated as 768 x 2 / LANES + 4A, with A measured.
     - workload run's FIGURE lines

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The DMA is reset with the cores, so after power-up or a reset its first packet (the microcode, say) was taken and thrown away by the rule that discarded beats through the next tlast.
     - serious
     - The discard rule is removed; the first beat accepted after a core reset is a header.
     - bench run reset_core (a packet after reset is loaded and used); the model never discards
   * - R2-2
     - An element at the mesh edge waited forever for a missing neighbour's halo values, and its sends stopped after 8 words for lack of credits, hanging every allreduce.
     - serious
     - Ring register MISSING marks each tile side; a missing side reads +0 and drops its sends.
     - every solve run: the 4 x 2 mesh's outer sides are missing
   * - R2-3
     - b = 0 with a nonzero initial guess reported convergence and returned the guess, though the solution is 0.
     - serious
     - A zero (b, b) broadcasts ZERO: the tiles write x = 0 and the status is converged.
     - bench run zero_rhs with x0 = 1
   * - R2-4
     - A STATUS read right behind a START write was answered from the old copy and showed the previous solve as converged.
     - serious
     - The ring node shows busy from the START until its acknowledgement and a later copy have arrived.
     - bench run reset_ring (a read right behind START)
   * - R2-5
     - (t, t) flushed to zero with s nonzero gave omega = 0; a failed confirmation and a rounded nonzero rho then led to beta = .../omega, a division by zero.
     - serious
     - omega = 0 (from (t, t) = 0, (t, s) = 0 or underflow) always leads to the confirming sweep, and its failure is a breakdown before beta.
     - bench run omega_zero

Changes made with the specification
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AC-1
     - With one coefficient word a point, two lanes working on two points each need a coefficient word every cycle, while a stencil term needs only one coefficient of each: a 768-cycle schedule needs either two reads a cycle from a single-port SRAM or about 3,600 flip-flops of coefficient buffers.
     - serious
     - A coefficient word holds one coefficient of eight points; a stencil slot reads one word a lane.
     - every solve run (the model uses the same layout); the ISSUE figure
   * - AC-2
     - With two vectors of one point in a word, the two lanes (two points a cycle) need two reads a cycle from one memory in every update slot.
     - serious
     - A word holds two points of one vector, and the six vectors are paired so that no operation reads two vectors from one memory.
     - every solve run; the ISSUE figure
   * - AC-3
     - A five-stage lane needs five points in flight a lane, but eight points of a group split over two lanes give four, so dependent terms of a stencil stall one cycle in five.
     - serious
     - The fused multiply-add has a latency of exactly four cycles, the slot length.
     - FP unit tests; the ISSUE figure; tile timing at SS
   * - AC-4
     - The plan counted four phases, but the four sums of an iteration come from three sweeps (two from sweep B), so a fourth phase would hold no multiply-add.
     - minor
     - The figure sums the three sweeps A, B and C, first to last issue each.
     - workload run's FIGURE issue_cycles
   * - AC-5
     - With the stream unit in the 6 um south border, as the plan placed it, the trial route of the placed cluster overflowed by about 150,000: its 128-bit beat and queue registers do not fit a 6 um strip.
     - serious
     - The south border is 17.28 um, and the stream unit, the ring node and the scalar unit stand in it under the middle channel, with the stream and ring ports beside them; the channels between tiles stay at 10.4 and 10.8 um. (Moving the stream unit to the central channel first brought the overflow to 590, then 5,596 with the first row's buses.)
     - cluster global route with no overflow (runs R03, R09, R11)
