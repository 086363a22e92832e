# Malkoha-BCG working specification (draft, binding for RTL, model and bench)

This draft fixes every name, port, protocol, memory layout and arithmetic order that more than one unit depends on. It follows the plan (architecture) with the changes listed in section 13. Where something is not fixed here, it is the implementer's choice and must be stated in that unit's documentation.

## 1. Levels, modules, files

- RTL in `rtl/`, one module per file (`rtl/<module>.sv`), SystemVerilog, synchronous active-low resets only, no initial blocks, no system tasks (assertions aside), no `ifdef` on tools.
- Top: `bcg_cluster` (sign-off name `cluster`). Tile: `bcg_tile #(parameter int LANES = 2)` (sign-off name `tile`), instantiated as `u_tile0` .. `u_tile7` with no parameter override (the default is the chosen value).
- Tile units: `fma_lane`, `fp_add`, `halo_fifo`, `sequencer`, `sram_port`, `operand_window`, `chain_node`, `load_unit` (more small modules allowed, one per file).
- Top units: `scalar_unit` (uses `fp_div`, `fp_mul`), `link_stage`, `stream_unit`, `ring_node`, `coef_sram`, `vec_sram`, `clock_mux`, `clock_gate`, `sync_cell` (two-flop synchronizer wrapper), `reset_pipe`.
- SRAM behavioural models written by the project: `rtl/models/fakeram7_64x256.sv`, `rtl/models/fakeregfile_64x64.sv` (kit macro names and pin names; see section 8). They are simulation models, not synthesized.

## 2. Number format

IEEE-754 binary32, round to nearest even, denormals flushed to zero on inputs and outputs. A denormal input counts as a zero of the same sign. The exact result is rounded to 24 significant bits (ties to even) as if the exponent range were unbounded; a rounded magnitude below 2^-126 gives a zero with the sign of the exact value, one of 2^128 or more an infinity of that sign. Exact zeros follow IEEE round-to-nearest (x + (-x) = +0, (-0) + (-0) = -0, an exact-zero product in the FMA keeps its sign). Any NaN input, inf - inf, 0 * inf, 0/0, inf/inf give 0x7FC00000.

Operations: `fma(a, b, c, neg)` = round((-1)^neg * a*b + c), one rounding; `add(a, b)`; `mul(a, b)`; `div(a, b)`; `le(a, b)` compares non-NaN values with -0 == +0.

Units: `fma_lane` latency exactly 4 (operands during cycle t, result from a register during t+4, one issue per cycle); `fp_add` and `fp_mul` latency 3; `fp_div` iterative, at most 32 cycles.

## 3. The element's data

Each tile owns a column of 64 points, k = 0..63. Points are handled in 8 groups of 8 (group g holds points 8g..8g+7).

### 3.1 Coefficient memory (64 x 256, single port, one per tile)
Word `8*j + g` (j = 0..6, g = 0..7) holds coefficient j of the 8 points of group g: bits [32*i+31 : 32*i] belong to point 8g+i. Words `56 + g` hold the right-hand side b of group g in the same layout. Coefficient index j: 0 centre, 1 below (k-1), 2 above (k+1), 3 north, 4 south, 5 east, 6 west.

### 3.2 Vector memories (64 x 64, 1R1W, masked, three per tile)
Each memory holds two vectors of 32 words. Word w of a vector holds points 2w (bits [31:0]) and 2w+1 (bits [63:32]).

| memory | words 0..31 | words 32..63 |
|---|---|---|
| vec0 | r (s is stored here too) | r0 (the shadow residual, r-hat) |
| vec1 | p | t |
| vec2 | x | v |

## 4. Arithmetic of one solve (the reference model follows exactly this)

### 4.1 Stencil
For element e and point k: `(A y)[k] = sum_j c_j[k] * y_j` with y_0 = y[k], y_1 = y[k-1] (+0 when k = 0), y_2 = y[k+1] (+0 when k = 63), y_3..y_6 = y at point k of the north, south, east, west neighbour element (+0 when that neighbour is marked missing). Evaluation order is fixed: `acc = start; for j in 0..6: acc = fma(c_j[k], y_j, acc, neg)`, with start = +0 and neg = 0 for v = A p and t = A s, and start = b[k], neg = 1 for the initial residual r = b - A x.

### 4.2 Dot products
Each dot product over the element's 64 points uses eight partial sums P_m (m = 0..7), P_m starting at +0; point k goes into m = k mod 8, in increasing k: `P_m = fma(a_k, b_k, P_m, 0)`. The local value is `add(add(add(P0,P1), add(P2,P3)), add(add(P4,P5), add(P6,P7)))`. The operand order a_k, b_k is as written below (multiplication is commutative, so it does not affect bits).

### 4.3 Sweeps
A sweep is one pass over the 64 points. "bank 0/1" names the dot product whose local value a later REDUCE sends.

| sweep | per point (in this order of dependence) | dot bank 0 | dot bank 1 | halo exchange |
|---|---|---|---|---|
| INIT | r = b - A x (4.1); r0 = r; p = +0; v = +0 | (r, r) | (b, b) | x |
| A | p = fma(beta, p, r, 0); then v = A p | (r0, v) | - | new p |
| B | s = fma(alpha, v, r, 1) (stored over r); x = fma(alpha, p, x, 0); then t = A s | (t, s) | (t, t) | new s |
| C | x = fma(omega, s, x, 0); p = fma(omega, v, p, 1); r = fma(omega, t, s, 1) (over s) | (r0, r) with the new r | - | none |
| CONFIRM | nothing written | (r, r) | - | none |
| ZERO_X | x = +0 | - | - | none |

Sweeps A, B and C hold 9 + 11 + 4 = 24 multiply-adds per point. They realise unpreconditioned BiCGSTAB: C's p-update is the `p - omega v` half of the next iteration's direction update, and A completes it as `r + beta (p - omega v)`; INIT sets p = v = 0 so that the first A gives p = r.

### 4.4 Allreduce order (the chains)
Row ring r (cluster row 0: tiles 0 -> 1 -> 2 -> 3, row 1: tiles 7 -> 6 -> 5 -> 4, west to east, closing through the chip, or through the testbench in the cluster bench). Column ring c (north tile 7-c -> south tile c, closing likewise). Each ring has exactly one head (ring register HEADS; reset default: row heads tiles 0 and 7, column heads tiles 7, 6, 5, 4).
1. Row reduce lap: the head sends its local value; every other node sends `add(incoming, local)`; the sum returns to the head, which keeps it as the row total.
2. Row broadcast lap: the head sends the row total; every other node keeps a copy and forwards it; the head absorbs it when it returns.
3. Column reduce lap with each node's row total as its local value; 4. column broadcast lap, likewise. The column total is the global sum.
In the cluster bench (the cluster alone is the whole mesh): row total R0 = add(add(add(l0, l1), l2), l3), R1 = add(add(add(l7, l6), l5), l4), global = add(R1, R0).
Allreduces are processed strictly in the order the tiles issue them; a node finishes its part of one lap before taking the next token.

### 4.5 Scalar unit (top), exactly
State: rho_old = 1.0, alpha = 1.0, omega = 1.0, omega_zero = false, iter = 0 at START. Sums arrive in this order: INIT: bb, then r0r0; each iteration: rv = (r0,v); ts; tt; rho = (r0,r); a confirm sweep adds rr. Every received sum that is NaN or infinite stops the solve with ERROR at once.
1. After INIT: if bb == 0 (either sign): broadcast ZERO, status CONVERGED, stop (tiles write x = 0 first). Else rho = r0r0, go to CHECK.
2. CHECK: `pre = le(mul(rho, rho), mul(mul(tol2, r0r0), bb))`. If pre or omega_zero: broadcast CONFIRM, receive rr; if `le(rr, mul(tol2, bb))`: DONE (status CONVERGED), stop. Else if omega_zero or rho == 0: BREAKDOWN, stop. Otherwise continue at 3. If not pre and not omega_zero, continue at 3 directly (rho == 0 always passes pre).
3. If iter == maxiter: LIMIT, stop. Else beta = mul(div(rho, rho_old), div(alpha, omega)); broadcast BETA; iter = iter + 1.
4. Receive rv. If rv == 0: BREAKDOWN, stop. alpha = div(rho, rv); broadcast ALPHA.
5. Receive ts, tt. If tt == 0: omega = +0 else omega = div(ts, tt). omega_zero = (omega == 0). Broadcast OMEGA.
6. rho_old = rho; receive rho; go to CHECK.
The unit never divides by zero: rho_old and rho are nonzero at 3 (a zero rho ends at 2), omega is nonzero at 3, rv and tt are checked.
It receives each sum by watching the column-0 link stage between tile 7 and tile 0: every allreduce passes exactly two tokens there, and the second is the global sum (for any head placement). The token parity restarts at START.

### 4.6 Iteration count and the ISSUE figure
iter counts broadcast BETAs. Each tile counts, for each of sweeps A, B and C, the cycles from the sweep's first FMA issue to its last FMA issue inclusive, and keeps the sum over the latest A, B, C as `status_issue_cycles` (16 bits, saturating). Ring register ISSUE shows tile 0's value. With LANES = 2 and no stalls the sum is 288 + 352 + 128 = 768.

## 5. The tile's schedule (what meets 768)

A slot is 8/LANES cycles in which every lane applies one operation to the 8 points of one group. With LANES = 2, in cycle i = 0..3 of the slot lane 0 takes point 8g+2i and lane 1 point 8g+2i+1 (so both lanes read one vector word per memory per cycle); with LANES = 1, cycle i = 0..7 takes point 8g+i. A result issued in a slot is usable by the same point in the next slot (fma latency 4 = slot length). Operations on different memories may share a slot; each slot reads at most one vector per memory, which the layout in 3.2 allows. Names below: Pp(g) = p update of A, S(g) and X(g) = s and x updates of B, X2, P, R = updates of C; chain(g) = the seven stencil terms in order centre, below, above, north, south, east, west, then the sweep's dot slots.

- A (72 slots): Pp0 Pp1 Pp2 Pp3 chain0 Pp4 chain1 Pp5 chain2 Pp6 chain3 Pp7 chain4 chain5 chain6 chain7 (chain = 7 terms + (r0,v)).
- B (88 slots): S0 X0 S1 X1 chain0 S2 X2 chain1 S3 X3 chain2 ... S7 X7 chain6 chain7 (chain = 7 terms + (t,s) + (t,t)).
- C (32 slots): for g = 0..7: X2(g) P(g) R(g) (r0,r)(g).
- INIT (72 slots, not counted): for g: chain(g) starting from b with negated products, then (r,r) and (b,b). CONFIRM: 8 slots. ZERO_X: 32 word writes.
A sweep stalls (all lanes wait) when a halo value it needs has not arrived; stalls show in the ISSUE figure. The implementer may reorder slots within a sweep if the arithmetic of section 4 is unchanged and the count stays 768; the order used must be documented.

## 6. Tile ports (exact)

| group | port | dir | width | meaning |
|---|---|---|---|---|
| clock, reset, test | clk, rst_n, test_mode, scan_en | in | 1 | rst_n synchronous, active low |
| | scan_in / scan_out | in / out | 16 | scan chains (tied 0 in RTL; stitched in the flow) |
| halo, d in n, s, e, w | halo_d_tx_data | out | 32 | value sent to neighbour d |
| | halo_d_tx_valid | out | 1 | |
| | halo_d_tx_credit | in | 1 | one credit returned per cycle it is high |
| | halo_d_rx_data | in | 32 | |
| | halo_d_rx_valid | in | 1 | |
| | halo_d_rx_credit | out | 1 | one pulse per FIFO entry freed |
| chains | row_in_data, row_in_valid / row_in_ready | in / out | 32, 1 / 1 | |
| | row_out_data, row_out_valid / row_out_ready | out / in | 32, 1 / 1 | |
| | col_in_*, col_out_* | as row | | |
| coefficient SRAM | coef_ce, coef_we | out | 1 | |
| | coef_addr | out | 6 | |
| | coef_wdata | out | 256 | |
| | coef_rdata | in | 256 | |
| vector SRAM j = 0..2 | vecj_ren, vecj_wen | out | 1 | |
| | vecj_raddr, vecj_waddr | out | 6 | |
| | vecj_wdata, vecj_wmask | out | 64 | mask bit = 1 writes that bit |
| | vecj_rdata | in | 64 | |
| scalars | scalar_valid | in | 1 | one-cycle broadcast |
| | scalar_kind | in | 4 | section 7.4 |
| | scalar_value | in | 32 | |
| control | ctrl_start | in | 1 | one-cycle pulse: start the microcode at entry 0 |
| | ctrl_missing | in | 4 | bit 0 north, 1 south, 2 east, 3 west: neighbour missing |
| | ctrl_row_head, ctrl_col_head | in | 1 | this tile heads its row / column ring |
| status | status_busy | out | 1 | sequencer running |
| | status_issue_cycles | out | 16 | 4.6 |
| load | load_valid | in | 1 | one transfer |
| | load_target | in | 3 | 0 coefficients, 1..3 vector memory 0..2, 4 microcode, 5 read request |
| | load_addr | in | 6 | word address (microcode: entry in [4:0]) |
| | load_part | in | 2 | coefficients: 64-bit quarter of the word (0 = bits 63:0), sent in order 0..3, written on 3; read request: vector memory 0..2 |
| | load_data | in | 64 | microcode: entry addr in [31:0], addr+1 in [63:32] |
| unload | unload_valid | out | 1 | read data, in request order, a fixed latency after the request |
| | unload_data | out | 64 | |

Every tile output comes from a register and every input goes into one (the SRAM read data into the tile's read-data register). Loads and read requests arrive only while the tile is not busy.

## 7. Tile protocols

### 7.1 Halo links (credit based)
After reset the sender holds 8 credits per link. It may assert tx_valid (one value) only with a credit, which it then spends; each cycle with tx_credit high returns one. The receiver's 8-entry FIFO cannot overflow; each freed entry is returned as one credit pulse (two entries freed in one cycle give pulses in two cycles). In each sweep with a halo exchange (INIT: x, A: p, B: s) every tile sends its 64 values in point order k = 0..63 on each link whose neighbour is present, and consumes 64 values in point order from each present neighbour. For a missing neighbour (ctrl_missing) nothing is sent, credits are ignored, and every value read from that side is +0. A core reset empties the FIFOs and sets every credit counter to 8.

### 7.2 Chains (valid/ready)
A transfer happens in a cycle with valid and ready both high. A node may hold ready low until it can act (for example until its local value for that allreduce exists). Hop latency through a tile, from the row_in (col_in) transfer to the row_out (col_out) valid for a reduce token: input register, fp_add (3), output register = 5 cycles; at most 6.

### 7.3 Microcode (32 entries x 32 bits, loaded through the stream)
| op [31:28] | name | fields | action |
|---|---|---|---|
| 0 | HALT | | stop; status_busy low |
| 1 | SWEEP | [2:0] type: 0 INIT, 1 A, 2 B, 3 C, 4 CONFIRM, 5 ZERO_X | run the sweep (section 5) |
| 2 | REDUCE | [0] bank | hand the bank's local value to the row chain for the next allreduce (does not wait) |
| 3 | WAIT | [4:0] beta target, [9:5] confirm target | wait for the next scalar broadcast; ALPHA, OMEGA: store, continue; BETA: store, jump to beta target; CONFIRM: jump to confirm target; DONE, BREAKDOWN, ERROR, LIMIT: halt; ZERO: run ZERO_X, then halt |
| 4 | JUMP | [4:0] target | |
| 5 | LOOP | [6:5] counter, [4:0] target | if counter != 0: decrement, jump; else continue |
| 6 | SETC | [6:5] counter, [15:8] value | load a loop counter |
Four loop counters (8 bits). The standard program (written by the model's generator, 18 entries): 0 SWEEP INIT; 1 REDUCE 1; 2 REDUCE 0; 3 WAIT beta 4, confirm 14; 4 SWEEP A; 5 REDUCE 0; 6 WAIT (alpha); 7 SWEEP B; 8 REDUCE 0; 9 REDUCE 1; 10 WAIT (omega); 11 SWEEP C; 12 REDUCE 0; 13 WAIT beta 4, confirm 14; 14 SWEEP CONFIRM; 15 REDUCE 0; 16 WAIT beta 4, confirm 14; 17 HALT.

### 7.4 Scalar broadcast kinds
0 none, 1 BETA, 2 ALPHA, 3 OMEGA, 4 CONFIRM, 5 DONE, 6 ZERO, 7 BREAKDOWN, 8 ERROR, 9 LIMIT. The value is the scalar for 1..3, else 0. All eight tiles receive a broadcast in the same cycle.

## 8. SRAM macros, wrappers and models
- `fakeram7_64x256` pins: clk, ce_in, we_in, addr_in[5:0], wd_in[255:0], rd_out[255:0]. At a rising clk with ce_in: we_in writes wd_in to addr_in and leaves rd_out unchanged; otherwise rd_out takes the word at addr_in. Without ce_in nothing changes.
- `fakeregfile_64x64` pins: wclk, rclk, wen_in, ren_in, waddr_in[5:0], raddr_in[5:0], wdata_in[63:0], wmask_in[63:0], rdata_out[63:0]. At a rising rclk with ren_in, rdata_out takes the word at raddr_in; a read of the address being written in the same cycle returns the old contents. At a rising wclk with wen_in, the bits with wmask_in set take wdata_in. Both clocks are the tile's clock.
- Wrappers `coef_sram` (clk, scan_en, ce, we, addr, wdata, rdata) and `vec_sram` (clk, scan_en, ren, raddr, wen, waddr, wdata, wmask, rdata) instantiate the macros and hold every enable low while scan_en is high.

## 9. Cluster

### 9.1 Placement of tiles and links
Tile t at column c, row r: row 0 holds tiles 0..3 west to east (column = t), row 1 holds tiles 7..4 west to east (column = 7 - t). Inside the cluster: tile t east <-> tile t+1 west (t = 0..2), tile 7-k east <-> tile 6-k west (k = 0..2), tile 7-c south <-> tile c north (c = 0..3). Every tile-to-tile halo and chain link has one `link_stage` register stage (forward and return path); every cluster port of the halo and chain interfaces has one boundary `link_stage`. A valid/ready link stage is a two-entry skid buffer with registered ready.

### 9.2 Cluster ports (exact)
clk, rst_n, ring_clk, ring_rst_n, scan_clk0..scan_clk3, test_mode, scan_en, scan_in[23:0], scan_out[23:0];
halo_n0..halo_n3 (north side of tiles 7, 6, 5, 4), halo_s0..halo_s3 (south of tiles 0..3), halo_w0 (west of tile 0), halo_w1 (west of tile 7), halo_e0 (east of tile 3), halo_e1 (east of tile 4), each with `_tx_data[31:0]`, `_tx_valid` out, `_tx_credit` in, `_rx_data[31:0]`, `_rx_valid` in, `_rx_credit` out;
row0_in_* and row1_in_* (west, into tiles 0 and 7), row0_out_* and row1_out_* (east, from tiles 3 and 4), each `_data[31:0]`, `_valid`, `_ready`;
col0_in_*..col3_in_* (north, into tiles 7, 6, 5, 4), col0_out_*..col3_out_* (south, from tiles 0..3);
s_axis_tdata[127:0], s_axis_tvalid, s_axis_tready, s_axis_tlast; m_axis_tdata[127:0], m_axis_tvalid, m_axis_tready, m_axis_tlast;
ring_in_data[31:0], ring_in_valid, ring_out_data[31:0], ring_out_valid.

### 9.3 Clocks and resets
Five `clock_mux` cells at the clock entry: group k clock = test_mode ? scan_clkk : clk (k = 0..3); ring clock = test_mode ? scan_clk0 : ring_clk. Group 0: the top's core logic and tiles 0, 1; group 1: tiles 2, 3; group 2: tiles 4, 5; group 3: tiles 6, 7. A tile's four SRAMs use the tile's clock.
rst_n passes two top registers (reset_pipe) and then both into every tile (which registers it once more) and into one more top register that resets the top's core logic (scalar unit, stream unit, link stages, crossings' core halves except as below). So the ports and the tiles leave reset in the same cycle, and no port accepts a transfer while the logic behind it is in reset. ring_rst_n resets the ring node; a two-flop synchronised copy in the core domain resets the core halves of the ring crossings. A core reset leaves the ring running; a ring reset leaves the solver running.
Scan: cluster scan_in[15:0] enter tile 7's scan_in, tile 7's scan_out feed tile 6 and so on to tile 0, whose scan_out are cluster scan_out[15:0]; scan_in[23:16] and scan_out[23:16] are the top's eight chains. In RTL all scan outputs are driven 0; chains are stitched in the flow.

### 9.4 Load stream (s_axis)
A packet is a header beat followed by data beats; tlast marks the last beat. Header: [7:0] tile mask (bit t loads tile t), [10:8] target (0 coefficients, 1..3 vector memory 0..2, 4 microcode), [21:16] start address, [31:24] opcode 0x01; other bits 0. Data beats: coefficients: two beats per 256-bit word, low half first; vectors: two words per beat ([63:0] at the address, [127:64] at the next); microcode: four entries per beat, lowest first. The address increments; data past the end of the memory is discarded. A header with another opcode or target: the packet is discarded through tlast. The first beat accepted after a core reset is a header (the DMA channel is reset with the cores). tready is low while a solve or an unload runs, and during reset. The stream unit turns each beat into two 64-bit tile transfers, so tready is high at most every other cycle.

### 9.5 Unload stream (m_axis)
A ring write CTRL.UNLOAD (while idle) sends the solution x: tiles 0..7 in order, 16 beats each, beat n = {word 2n+1, word 2n} of x (points 4n..4n+3, lowest in [31:0]); 128 beats, tlast on the last. A core reset ends it at once (tvalid low from the reset on).

### 9.6 Register ring (ring_clk)
Frames are two consecutive valid words, a header and a data word. Header: [31] response, [30] write (1) or read (0), [23:16] hop count, [7:0] register address, other bits 0. A node that sees response = 0 and hop count 0 performs the access and sends the frame on with response = 1 and the data word replaced by the read value (read) or an outcome code (write: 0 accepted for crossing, 1 done at once, 2 busy: an earlier write is still crossing, not taken, 3 bad address); with response = 0 and a nonzero hop count it decrements the count; a response frame passes unchanged. A node delays the ring by a fixed two cycles.

| addr | name | access | content |
|---|---|---|---|
| 0x00 | ID | R | 0x4D4B4243 |
| 0x01 | CTRL | W (crosses) | bit 0 START, bit 1 UNLOAD |
| 0x02 | STATUS | R | [2:0] state: 0 idle, 1 busy, 2 converged, 3 breakdown, 4 error, 5 limit; [3] core ready (out of reset); [4] unload busy; [31:16] iterations |
| 0x03 | WSTATUS | R | last crossed write: 0 none, 1 pending, 2 done, 3 refused |
| 0x04 | TOL2 | R/W (crosses) | tol^2 as FP32 (reset 0) |
| 0x05 | MAXITER | R/W (crosses) | [15:0] (reset 100) |
| 0x06 | HEADS | R/W (crosses) | [7:0] row head per tile, [15:8] column head per tile (reset 0xF081) |
| 0x07 | MISSING | R/W (crosses) | 4 bits per tile, bits [4t+3:4t] = {west, east, south, north} (reset 0) |
| 0x08 | ISSUE | R | tile 0's issue cycles (4.6) |
Crossing writes: the ring node takes the write into a holding register (answer 0) and crosses it by request and acknowledge (two-flop synchronisers each way). The core half, reset by the synchronised ring_rst_n, performs it and acknowledges DONE, or acknowledges REFUSED without performing it when the core is in reset, or when the write is START, UNLOAD or a settings register while a solve or unload runs. WSTATUS reports only what the acknowledgement said. Reads return ring-domain copies, refreshed continuously from the core by a request/acknowledge snapshot (qualified crossing); during a core reset the copy shows core ready = 0. When the node takes a START write, its STATUS copy shows busy at once and until both the acknowledgement and a snapshot taken after it have arrived (so a read right behind a START never shows the previous result).

## 10. Testbench runs (the cluster bench, at most 12)
workload (sustained, prints `FIGURE issue_cycles`, `FIGURE hop_cycles`, `FIGURE allreduce_cycles`), zero_rhs (b = 0, x0 != 0: x becomes 0, converged), diag2 (A = 2I: omega = 0, confirm, converged), breakdown (rho breakdown), nan (NaN in the data: error, x has no NaN), omega_zero (omega underflow or (t,s) = 0: breakdown before beta), limit (MAXITER), reset_core (DR-6 and the first-packet case), reset_ring (DR-7 and the status-after-start case), shift (scan shift at 200 MHz with staggered phases and random chain data, scan_en asserted high throughout), periodic (halo wrap-around with stalls, chain and stream back-pressure). Edges of the 4 x 2 mesh are missing neighbours unless a run wraps them.

## 11. Figures
issue_cycles (4.6, limit 768), hop_cycles (one tile hop, limit 6: the bench derives it from a column lap at the ports, which crosses two tiles and three registers), allreduce_cycles (from the first row-reduce token leaving row0_out to the last column-broadcast token leaving col0_out, for one allreduce).

## 12. Timing intent
Core paths 1.111 ns at SS with 30 ps setup and 8 ps hold uncertainty and 5% OCV. fma_lane has four stages; the tile's operand multiplexers share the first. Tile ports are registered, so tile-to-tile paths are register, link stage, register.

## 13. Changes from the plan
- The coefficient memory holds one coefficient for 8 points per word (3.1), not one point per word, so that a slot needs one coefficient read per lane.
- Vector words hold two points of one vector (3.2), so that the two lanes share one read per memory per cycle.
- fma_lane latency is exactly 4, which the 4-cycle slot needs.
- Sweeps are three (A, B, C) with four allreduces, and the issue figure sums the three.
- The load side no longer discards through tlast after a core reset (the DMA is reset with the cores).
- Missing-neighbour bits, the ZERO outcome for b = 0, forced confirmation after omega = 0, and the busy STATUS copy after START (cases of a later review).


## 14. Changes in v2 (read these; they refine the sections above)
- 4.5 CHECK: a zero rho always takes the confirming path, whatever TOL2 holds: `if pre or omega_zero or rho == 0: CONFIRM ...; if confirmed: DONE; elif omega_zero or rho == 0: BREAKDOWN`. (With TOL2 >= 0 a zero rho passes pre anyway, so results are unchanged; this only keeps a negative or NaN TOL2 from reaching a division by a zero rho_old.)
- 6 status_busy: a tile's status_busy stays high until its sequencer has halted AND its chain nodes have finished every lap of every allreduce it issued. The cluster's state becomes final only when all tiles' status_busy are low, so no chain token is in flight when a new START can be taken.
- 9.3 reset entry: the top and the tiles also enter reset three cycles after rst_n falls (the pipeline works both ways). Outputs defined "from the reset on" hold from that internal reset.
- 9.6 STATUS[4] is "stream busy": an unload runs or a load packet is partly received (header taken, tlast not yet). START and UNLOAD are refused while stream busy, like while a solve runs.
- 7.3 microcode load: an entry past 31 (the upper half of a transfer that starts at entry 31) is dropped.

SPEC READY (v2)
