Malkoha-BCG cluster specification
=================================

The Malkoha-BCG cluster is one of 256 identical blocks of a dataflow accelerator for CFD and reservoir simulation. It holds eight solver elements (tiles), each owning a 64-point vertical column of a 3D grid, and runs the unpreconditioned BiCGSTAB method on a seven-point stencil in FP32. The chip joins 2,048 elements into one 64 x 32 mesh. Neighbouring elements exchange halo values over credit-based links, and the four global sums of every iteration travel on row and column reduction chains that the chip closes into rings.

The cluster is built on ASAP7 for 900 MHz and is hardened in two levels: the tile (``bcg_tile``, sign-off name ``tile``), placed eight times, and the cluster top (``bcg_cluster``, sign-off name ``cluster``).

The element follows the systolic array of the reference documents: neighbour FIFOs, interleaved accumulations that cover the adder's latency, and a loop-counter sequencer (*FPGA array with bandwidth-reduction mechanism for scalable and power-efficient numerical simulations based on finite difference methods*, sections on the systolic computational-memory array and its sequencer).

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
     - signal layers
   * - tile
     - ``bcg_tile``
     - 8 (``u_tile0`` to ``u_tile7``)
     - 27,000 with ``LANES = 2``
     - M1 to M6
   * - top
     - ``bcg_cluster``
     - 1
     - 15,000 of its own
     - M1 to M7, supply on M8 and M9

.. list-table:: Tile units
   :header-rows: 1

   * - unit
     - module
     - job
   * - FMA lane (x ``LANES``)
     - ``fma_lane``
     - FP32 fused multiply-add, four stages
   * - reduction adder
     - ``fp_add``
     - FP32 add for the chains and the dot-product fold, three stages
   * - halo FIFOs (x4)
     - ``halo_fifo``
     - 8 entries of 32 bits for each neighbour, credit return
   * - sequencer
     - ``sequencer``
     - 32-entry writable microcode, four loop counters, the sweep schedules
   * - SRAM ports
     - ``sram_port``
     - registered address, enables, write data and mask out; registered read data in
   * - operand window
     - ``operand_window``
     - the streamed vector at k-1, k and k+1, and the step-size registers
   * - chain nodes
     - ``chain_node``
     - reduce and broadcast laps of the row and column chains
   * - load/unload
     - ``load_unit``
     - writes SRAM words and microcode from the load bus, reads the solution for unload

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - module
     - job
   * - scalar unit
     - ``scalar_unit``
     - takes the global sums off the column-0 chain, computes alpha, omega and beta (iterative divider, multiplier), tests convergence, broadcasts to the tiles
   * - link stages
     - ``link_stage``
     - one register stage on every tile-to-tile link and at every cluster halo and chain port
   * - stream unit
     - ``stream_unit``
     - 128-bit AXI4-Stream load into the tiles, unload of the solution
   * - ring node
     - ``ring_node``
     - the register-ring stop on ``ring_clk`` and its crossings into the core domain
   * - SRAM wrappers
     - ``coef_sram``, ``vec_sram``
     - one 64x256 and three 64x64 per tile, each port's clock behind a ``clock_gate``
   * - clock gate
     - ``clock_gate``
     - the kit's integrated clock gate, test enable low
   * - clock muxes
     - ``clock_mux``
     - one per shift phase group and one for the ring domain

``LANES`` (1 or 2) is the one sizing parameter. It is set from the first synthesis to the value nearest 27,000 cells a tile; the figures below assume 2.

Number format
-------------

Every operation is IEEE-754 binary32 with round to nearest even, except that denormals are flushed to zero on inputs and outputs. A denormal input counts as a zero of the same sign. The exact result is rounded to 24 significant bits as if the exponent range were unbounded; a rounded magnitude below 2\ :sup:`-126` becomes a zero with the sign of the exact value, and one of 2\ :sup:`128` or more an infinity. Exact zeros follow IEEE-754 round to nearest, and an exact-zero product inside the fused multiply-add keeps its sign. Any NaN input, inf - inf, 0 x inf, 0/0 and inf/inf give the quiet NaN 0x7FC00000.

We write ``fma(a, b, c, neg)`` for round((-1)\ :sup:`neg` a b + c) with one rounding, and ``add``, ``mul``, ``div`` and ``le`` (less or equal, with -0 = +0) for the other operations.

The element's data
------------------

A tile owns points k = 0 to 63 of its column, handled in eight groups of eight (group g holds points 8g to 8g+7).

Coefficient memory
~~~~~~~~~~~~~~~~~~

The 64x256 single-port SRAM holds seven coefficients and the right-hand side of every point. Word ``8j + g`` (j = 0 to 6) holds coefficient j of the eight points of group g, point 8g+i in bits [32i+31:32i]; words ``56 + g`` hold the right-hand side b in the same layout. Coefficient j multiplies the value at the centre (0), below at k-1 (1), above at k+1 (2), and at the north (3), south (4), east (5) and west (6) neighbours. One word therefore serves eight consecutive multiply-adds of one lane, so a stencil term needs one coefficient read a slot.

Vector memories
~~~~~~~~~~~~~~~

The three 64x64 1R1W masked SRAMs hold the six vectors of BiCGSTAB, two values a word. Word w of a vector holds points 2w (bits [31:0]) and 2w+1 (bits [63:32]), so one read feeds both lanes in the same cycle.

.. list-table::
   :header-rows: 1

   * - memory
     - words 0 to 31
     - words 32 to 63
   * - vec0
     - r (s is written over it)
     - r0, the shadow residual
   * - vec1
     - p
     - t
   * - vec2
     - x
     - v

The pairing is chosen so that no operation reads two vectors from one memory: every update of the iteration reads its two vectors from different memories, and s never meets r because it replaces it.

Arithmetic of a solve
---------------------

The reference model (``model/``) follows this section exactly, so the RTL's results are checked bit for bit.

Stencil
~~~~~~~

For point k of an element, (A y)[k] is the sum over j of c\ :sub:`j`\ [k] y\ :sub:`j`, where y\ :sub:`0` = y[k], y\ :sub:`1` = y[k-1] (+0 at k = 0), y\ :sub:`2` = y[k+1] (+0 at k = 63), and y\ :sub:`3` to y\ :sub:`6` are y at point k of the north, south, east and west neighbours (+0 where the neighbour is marked missing). The terms are always added in the order j = 0 to 6::

    acc = start
    for j in 0..6:
        acc = fma(c_j[k], y_j, acc, neg)

with start = +0 and neg = 0 for v = A p and t = A s, and start = b[k] and neg = 1 for the initial residual r = b - A x.

Dot products
~~~~~~~~~~~~

A dot product over the 64 points keeps eight partial sums P\ :sub:`m`, all starting at +0. Point k adds into m = k mod 8, in increasing k, as P\ :sub:`m` = fma(a\ :sub:`k`, b\ :sub:`k`, P\ :sub:`m`, 0). The element's local value is ``add(add(add(P0,P1), add(P2,P3)), add(add(P4,P5), add(P6,P7)))``. Eight partial sums cover the lane's latency, because a partial sum is touched once a group.

Sweeps
~~~~~~

A sweep is one pass over the 64 points. The sweeps below hold 9 + 11 + 4 = 24 multiply-adds a point for one iteration; INIT and CONFIRM come once a solve and once a convergence test.

.. list-table::
   :header-rows: 1

   * - sweep
     - work per point
     - dot bank 0
     - dot bank 1
     - halo exchange
   * - INIT
     - r = b - A x; r0 = r; p = v = +0
     - (r, r)
     - (b, b)
     - x
   * - A
     - p = fma(beta, p, r, 0); v = A p
     - (r0, v)
     -
     - new p
   * - B
     - s = fma(alpha, v, r, 1) over r; x = fma(alpha, p, x, 0); t = A s
     - (t, s)
     - (t, t)
     - new s
   * - C
     - x = fma(omega, s, x, 0); p = fma(omega, v, p, 1); r = fma(omega, t, s, 1) over s
     - (r0, r)
     -
     -
   * - CONFIRM
     -
     - (r, r)
     -
     -
   * - ZERO_X
     - x = +0
     -
     -
     -

Sweep C computes ``p - omega v`` early, so that sweep A completes the direction update as ``r + beta (p - omega v)`` with one multiply-add as soon as beta arrives. INIT clears p and v, so the first sweep A gives p = r.

Allreduce
~~~~~~~~~

Each allreduce is four laps. Every ring has one head (ring register HEADS). In the row reduce lap the head sends its local value and every other node sends ``add(incoming, local)``; the sum returns to the head as the row total. In the row broadcast lap the head sends the row total around, every node keeps a copy, and the head absorbs it. The column laps repeat this with each node's row total as its local value, and the column total is the global sum. In the cluster alone, with heads at tiles 0 and 7 for the rows and tiles 7 to 4 for the columns, the rows give R0 = add(add(add(l0, l1), l2), l3) and R1 = add(add(add(l7, l6), l5), l4), and every column gives add(R1, R0).

Scalar unit
~~~~~~~~~~~

The scalar unit sees every allreduce on the column-0 link between tiles 7 and 0, where exactly two tokens pass whatever the head placement, the second being the global sum. It keeps rho_old = alpha = omega = 1.0, a flag omega_zero, and an iteration count, all set at START. Any sum that is a NaN or an infinity stops the solve with ERROR. Otherwise:

#. After INIT, if (b, b) is zero, it broadcasts ZERO: the tiles write x = 0 and the status is converged. For b = 0 this is the answer for any initial guess, since A x = 0 has only x = 0 for a nonsingular A. (b, b) is a flushed FP32 sum, so it is also zero when every \|b[k]\| of the mesh is below 2\ :sup:`-63`, and x = 0 is then not a solution. With b[k] between 1e-20 and 3e-20 at every point, for example, the solve ends converged after 0 iterations with x = +0, so the residual is b itself. Any FP32 solver that flushes denormals and tests (r, r) against TOL2 (b, b) stops there too, since (r, r) flushes as well. The host must scale b so that TOL2 (b, b) is at least 2\ :sup:`-126` times the number of grid points of the mesh (2\ :sup:`-109` for 2,048 elements), since a square below 2\ :sup:`-126` flushes out of (r, r) and a bound below 2\ :sup:`-126` is +0.
#. CHECK: rho is tested against ``mul(mul(tol2, r0r0), bb)`` as ``le(mul(rho, rho), bound)``. By the Cauchy-Schwarz inequality every converged residual passes, so this test can only add a confirming sweep, never stop a solve on its own. If it passes, or omega_zero is set, or rho is zero, the unit broadcasts CONFIRM and receives (r, r). (A zero rho passes the test anyway when TOL2 is not negative; the explicit rule keeps a negative or NaN TOL2 from reaching a division by zero.) The solve has converged if ``le(rr, mul(tol2, bb))``; otherwise a zero rho or omega_zero ends it with BREAKDOWN, and else it goes on.
#. If the iteration count has reached MAXITER, the solve ends with LIMIT. Otherwise beta = ``mul(div(rho, rho_old), div(alpha, omega))`` is broadcast and the count rises.
#. A zero (r0, v) ends the solve with BREAKDOWN; else alpha = ``div(rho, rv)`` is broadcast.
#. A zero (t, t) gives omega = +0; else omega = ``div(ts, tt)``. omega_zero is set when omega is zero, which also covers a zero (t, s) and a flushed quotient. omega is broadcast.
#. rho_old takes rho, the next rho arrives, and CHECK follows.

A zero of either sign counts as zero in these tests. When (b, b) is zero the unit broadcasts ZERO as soon as that sum arrives, so (r0, r0) is not examined; sums that arrive after a final broadcast are ignored.

So the divider never sees a zero divisor: rho and rho_old are nonzero when beta is formed, omega is nonzero there, and (r0, v) and (t, t) are tested first. A zero omega always leads to the confirming sweep, and a failed confirmation after it is a breakdown, before beta would divide by omega.

The tile
--------

Slots and lanes
~~~~~~~~~~~~~~~

A slot is 8/LANES cycles in which every lane applies one operation to the eight points of one group. With two lanes, in cycle i of the slot lane 0 takes point 8g+2i and lane 1 point 8g+2i+1, which is exactly one word of each vector memory. A result is ready four cycles after issue, so the same point can use it in the next slot. Each dot product's eight partial sums are the lanes' eight point positions. With one lane the slot is eight cycles long and the lane takes the points in order.

Schedules
~~~~~~~~~

Pp, S, X, X2, P and R below are the vector updates of the sweeps, and chain(g) is the seven stencil terms of group g (centre, below, above, north, south, east, west) followed by the sweep's dot slots. The slot orders are:

* A, 72 slots: Pp0 Pp1 Pp2 Pp3 chain0 Pp4 chain1 Pp5 chain2 Pp6 chain3 Pp7 chain4 chain5 chain6 chain7.
* B, 88 slots: S0 X0 S1 X1 chain0 S2 X2 chain1 ... S7 X7 chain6 chain7.
* C, 32 slots: for each group, X2 P R and the (r0, r) slot.
* INIT, 80 slots: for each group, a slot that moves b into the accumulators (as fma(+-0, +0, b) with the sign of b, which is exact), the seven terms with negated products, (b, b), and (r, r), whose read of r also writes r0. The extra slot is needed because the centre term and b would otherwise need two coefficient words in one slot.
* CONFIRM, 8 slots; ZERO_X, 8 slots of word writes.

Every slot keeps both lanes busy, and the updates run two or more groups ahead of the stencil terms that need them, which gives the halo values 24 to 60 cycles to arrive. The halo sender takes the values from the operand window as the window loads them, so it never competes with the sweep for a memory read; the four links advance together from one data register, and a link short of a credit holds the others. With one link stage between tiles a north link has one cycle of margin: one more stage still gives 768 cycles, two give 776. The issue cycles of an iteration are therefore 4 x (72 + 88 + 32) = 768 with two lanes. A sweep stalls when a halo value has not arrived; stalls count in the figure.

Microcode
~~~~~~~~~

The sequencer runs a program of up to 32 words. Its operations are HALT, SWEEP, REDUCE (hand a dot bank's local value to the chains), WAIT (for a scalar broadcast, with jump targets for BETA and CONFIRM), JUMP, LOOP and SETC (four 8-bit loop counters). The standard program has 18 words; the encodings are in the interface specification.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``clk``
     - 1.111 ns (900 MHz)
     - core, every tile, the SRAMs and the top
   * - ``ring_clk``
     - 10 ns
     - register ring, asynchronous to ``clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 5 ns
     - shift phase k rises at 0.5k ns

Phase group 0 holds the top, the ring domain in test mode, and tiles 0 and 1; group 1 tiles 2 and 3; group 2 tiles 4 and 5; group 3 tiles 6 and 7. A group's clock is ``clk``, or its scan clock when ``test_mode`` is high, through one ``clock_mux``; the ring domain's clock is ``ring_clk``, or ``scan_clk0`` in test mode. The five muxes stand together at the clock entry and everything after them is built and balanced as one tree in every mode, so capture-mode paths between groups see only the 10 ps that the chip allows between the scan clocks.

The SRAMs stand in the tiles' notches but are clocked by the cluster. Each SRAM port's clock passes a clock gate that its own enable opens, so the macro sees a clock edge only in the cycles that read or write it: the macros' models charge their clock pins' energy on every edge, and the workload enables a port in 6 to 10% of the cycles. The gates of a tile's SRAMs are fed by a trunk of repeaters from a net of the tile's branch, through the channels and borders round the tiles, so that the SRAM clock pins lead the tile's registers within the window of the timing budgets below. The trunks are chosen on placement estimates when the tree is built; on the routed layout the ECO stage measures each tile's lead on extracted wires as the flat check counts it and, where it lies within 6 ps of the window's edges, changes the trunk's first repeater or moves it one or two buffers up the branch, then measures again on its own new wires and may change the first repeater once more. The tile's tree starts with about 170 ps of buffers at SS, so that its clock pin is reached that much earlier and a trunk to the notch of a second-row tile, which opens away from the clock spine, still leads. Buffers are used there rather than delay cells because they scale from SS to FF as the cluster's tree does.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk``, ``ring_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``, 0.5 ns apart
   * - capture
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``, aligned

Resets are synchronous and active low, because no ASAP7 scan flip-flop has an asynchronous reset. ``rst_n`` passes two top registers and then enters every tile, which registers it once more, and one more top register that resets the top's core logic. Tiles and ports therefore leave reset in the same cycle, and no port accepts a transfer while the logic behind it is in reset. A core reset empties every FIFO, sets every credit counter to 8, clears the status to idle and the STATUS iteration count and ISSUE to 0, and keeps the microcode and the SRAM contents. The first beat accepted after a core reset starts a new packet, since the chip resets the DMA channel together with the cluster cores.

``ring_rst_n`` resets the ring node. The core halves of the ring crossings are reset by a synchronised copy of ``ring_rst_n``, not by ``rst_n``, so a ring write that meets a core reset is acknowledged as done or refused and takes effect exactly as acknowledged. A core reset leaves the ring running, with reads answered from the ring domain's copies; a ring reset leaves the solver running.

Scan replaces every flip-flop. The tile has 16 chains, the top 8, and each level's chains are balanced within 10%. At the cluster's ports chains 0 to 15 are strings through the tiles, entering tile 7 and leaving tile 0, so a string only passes from a later phase to an earlier one: such a hop is launched 0.5 to 1.5 ns after the capturing edge and caught a period later, and needs no lockup latch. Clock gates are ICG cells whose test enable is ``scan_en``, except the SRAM clock gates, whose test enable is low; SRAM enables are held low while ``scan_en`` is high, so the SRAMs see no clock edge during shift.

In shift mode the functional paths from the top (phase 0) into the tiles of phases 1 to 3 carry nothing that is captured, but the kit's scan flip-flop keeps its D hold check with ``scan_en`` high. Launched 0.5 to 1.5 ns early, they would need more hold delay than the 1.111 ns functional period can absorb, so the shift constraints declare them false by clock pair and through the tiles' functional inputs, and the testbench asserts that ``scan_en`` stays high through every shift. Every scan-in path stays timed.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - core paths
     - 1.111 ns at SS 0.63 V 100 C with 30 ps setup and 8 ps hold uncertainty and 5% OCV (10% on the SRAMs' typical-only views); hold also at FF
   * - halo and chain ports
     - 0.444 ns outside, in and out, against the mean clock arrival at the top's registers (the tiles' registers do not count, in the flat view either)
   * - stream ports
     - 0.611 ns
   * - ring ports
     - 5 ns on ``ring_clk``
   * - scan ports
     - 2.0 ns against the port's own phase clock
   * - tile to tile
     - tile register, link stage in the channel, tile register
   * - SRAM ports of the tile
     - the SRAM clock pins lead the tile's registers by at least 60 ps at FF and at most 170 ps at SS, so the SRAMs' 50 ps hold is met by the clock; the layout keeps every tile's lead 5 ps inside both bounds in the flat check
   * - ``scan_en`` and ``test_mode``
     - static within each mode (case analysis in every mode's constraints); the tester changes them at least one shift period (5 ns) before the next scan clock edge, and the trees reach their last pin within the delays that the final layouts report (see below)
   * - ring to core
     - request and acknowledge through two-flop synchronisers, held data as a qualified crossing
   * - ``ring_rst_n`` to its synchroniser
     - one core period after the ring's 5 ns outside, counted from the ring clock's mean arrival

Scan enable reaches about 5,300 pins at the top and 6,000 in each tile through a planned tree: a buffer for every 20 pins or fewer, a level of BUFx8 above them and one BUFx12 behind the port's buffer, at each level; the top's tree drives the tiles' ``scan_en`` pins, and each tile's tree starts at its pin. Both are held to the slew limit with their case analysis kept, and no mode times a transition on them. The delay from the cluster's port to the last scan flip-flop is the top's tree to a tile's pin plus the tile's own tree; the final layouts' figures (``scan_en_tree_slow_ps`` in each level's ``final.rpt``) and their sum are in the release record, and the test protocol's one shift period before the next edge covers that sum with the scan flip-flop's setup on SE at SS. ``test_mode`` drives two pins of each of the five clock muxes and the tiles' ``test_mode`` pins, which the tile leaves unread, through the port's buffer and a few repair buffers.

The fused multiply-add has four stages and a latency of four cycles, which the four-cycle slot needs. Its first stage shares the cycle with the tile's operand multiplexers, whose selects are decoded a cycle ahead.

Floorplan
---------

The tile is an L. Its notch, at the north-east corner and about a third of the bounding box, holds the element's four SRAMs, which are instances of the top: there are no rows, no supply grid and no tile wires there, and the tile's abstract obstructs only the L. One FMA lane lies in each arm, the sequencer and the reduction adder sit at the inner corner, each halo FIFO at its edge, and the SRAM port registers line the L's inner edges, so read data travels a few tens of microns. The 64x256 stands in R0 4 um from the west arm and the register files in two columns (two stacked and one), the first mirrored so that both columns' pins face a shared 4 um gap; the notch is then at least 4 + 33.25 + 4 + 8.36 + 4 + 8.36 = 62 um wide and 2 x 28.0 = 56 um tall. Utilization is 58%, measured over the L alone.

The cluster is a rectangle of four tiles across and two rows, with vertical channels and a central channel of at most 12 um (10.368 and 10.8 um as built), a 6 um border on the west, north and east, and a 17.28 um border on the south. Tiles stand in R0 in serpentine order: row 0 holds tiles 0 to 3 from west to east, row 1 tiles 7 to 4. East-west link stages sit in the vertical channels and north-south link stages in the central channel. The stream unit, the ring node and the scalar unit stand in the south border under the middle channel: the first row's tiles have their shared, load and unload pins on their south edge, so their buses and the 256 stream wires run there, which a 6 um border could not carry. Halo links leave on their own edges, the row chains enter west and leave east, the column chains enter north and leave south, and clocks, reset and scan enter on the west at the central channel, where the clock spine starts. The two flip-flops that synchronise ``ring_rst_n`` into the core domain stand beside that port and take it directly; their output has a whole core period to reach the ring node's crossings in the south border.

The tile's and the cluster's final sizes come from the first synthesis; runs/ records them.

Power grid and IR drop
----------------------

Bumps lie on a 50 um grid over the whole cluster, alternating VDD and VSS like a chequerboard: 18 of each on the 452.7 x 229.0 um die. M8 and M9 carry no signal, so both are meshes of supply pairs over the whole die. The tile uses M1 and M2 rails with M5 and M6 straps, denser over the FMA lanes, and exposes its M6 straps as pins over the L; the top's M7 straps (0.544 um, twelve to a tile pitch and a pair in each channel) drop onto those pins, onto the rails through stacks at every crossing, and onto the SRAMs' straps.

.. list-table::
   :header-rows: 1

   * - layer
     - pairs
     - per net
   * - M9 (vertical)
     - 2.0 um straps 1.125 um apart, every 6.25 um, eight to the bump pitch
     - 32%
   * - M8 (horizontal)
     - 1.8 um straps 1.0 um apart, every 5.6 um
     - 32%
   * - M7 (vertical)
     - 0.544 um, twelve a tile pitch and one pair in each channel
     - 6%
   * - M5 and M6 over each SRAM
     - 0.504 and 0.544 um straps every 3 um, 1 um in from the macro's edges
     - 17% and 18%
   * - M1 and M2
     - 0.018 um rails on every row
     -

The sizes follow from the current. At the power that sign-off computed before the SRAM clocks were gated (255 mW at 0.7 V), each VDD bump delivers 364 / 18 = 20 mA, and the worst part of the old grid was M9: a 1.6 um strap at 0.401 ohm a square is 12.5 ohm over the 50 um to the next bump, and the own estimate of R19 put 40 mV of the worst SRAM's drop there. Spread over a 32% mesh in both directions the sheet is about 1.25 ohm a square, and the drop of a bump's current spreading out to half the bump pitch, I x R / (2 pi) x ln(25 / 8), is about 5 mV. Each bump's 16 um pad lands on the two or three M9 straps of its net under it (sign-off takes five feed points along each, ``flow/bump_sources.py``). An SRAM draws up to 8.6 mA with its clocks running every cycle (6 mW); its M4 supply pins every 0.77 um meet a 0.504 um M5 strap every 3 um, so each strap crossing carries tens of microamperes and the M5 and M6 pairs deliver the macro's current to the M7 straps over 10 to 15 crossings. The rails carry only the channel cells' current, a few microamperes a cell, over at most the 4.3 um from a channel's edge to its rail stacks.

Static drop is linear in current, so the limit of 3% at 1.25 times the power is 2.4% at the power that sign-off computes. The levels' drops add, so the budget is 1.7% for the top (bumps to the tile pins and the top's cells) and 0.7% for the tile (its pins to its cells), in functional mode and again in shift mode with random chain data. Each 64x256 counts 3.0 mW and each 64x64 1.2 mW in both modes, beside what their models give for their clock pins.

Area
----

The plan sized a tile at about 6,200 flip-flops and 21,000 other cells, some 4,000 um\ :sup:`2`, in an L of about 7,000 um\ :sup:`2` beside a 3,600 um\ :sup:`2` notch, and the top at about 2,500 um\ :sup:`2` in some 14,000 um\ :sup:`2` of channels and border. SLVT cells stay at or under 35% of each level's cells, with LVT as the main flavour.

Throughput
----------

An iteration issues 24 multiply-adds a point, 768 cycles a column with two lanes, and waits for four allreduces: ``768 x 2 / LANES + 4A`` cycles, where A is the allreduce time that the chip's mesh sets (over a thousand cycles on a 64 x 32 mesh). The allreduce, not the lanes, sets most of an iteration's time. A hop through a tile on a chain is an input register, the adder and an output register, 5 cycles against the limit of 6.
