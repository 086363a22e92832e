Malkoha-BCG interface specification
===================================

This is what the cluster and its tile show at their ports and registers, in enough detail to build a testbench from. Times are in cycles of the port's clock. Every synchronous reset is active low. The cluster's logic enters and leaves a core reset three cycles after ``rst_n`` falls or rises, through its reset pipeline; outputs said below to hold "from the reset on" hold from then. The solver's state becomes final only when every tile has halted and no chain token is in flight.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
   * - clocks, reset, test
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_clk0`` to ``scan_clk3``, ``test_mode``, ``scan_en``
     - west, central channel
     -
   * - scan
     - ``scan_in[23:0]``, ``scan_out[23:0]``
     - west
     - strings 0 to 15: in ``scan_clk3``, out ``scan_clk0``; chains 16 to 23 ``scan_clk0``
   * - halo links
     - ``halo_n0`` to ``halo_n3`` (north side of tiles 7, 6, 5, 4), ``halo_s0`` to ``halo_s3`` (south of tiles 0 to 3), ``halo_w0`` (tile 0), ``halo_w1`` (tile 7), ``halo_e0`` (tile 3), ``halo_e1`` (tile 4); each ``_tx_data[31:0]``, ``_tx_valid`` out, ``_tx_credit`` in, ``_rx_data[31:0]``, ``_rx_valid`` in, ``_rx_credit`` out
     - their own edge
     - ``clk``
   * - row chains
     - ``row0_in_*``, ``row1_in_*`` (into tiles 0 and 7); ``row0_out_*``, ``row1_out_*`` (from tiles 3 and 4); each ``_data[31:0]``, ``_valid``, ``_ready``
     - west in, east out
     - ``clk``
   * - column chains
     - ``col0_in_*`` to ``col3_in_*`` (into tiles 7, 6, 5, 4); ``col0_out_*`` to ``col3_out_*`` (from tiles 0 to 3)
     - north in, south out
     - ``clk``
   * - load stream
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - south
     - ``clk``
   * - unload stream
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - south
     - ``clk``
   * - register ring
     - ``ring_in_data[31:0]``, ``ring_in_valid``, ``ring_out_data[31:0]``, ``ring_out_valid``
     - south
     - ``ring_clk``

Every halo and chain port has a boundary register in the cluster. Inside the cluster, tile t's east side meets tile t+1's west side in row 0 (t = 0 to 2), tile 7's east side meets tile 6's west side and so on in row 1, and tile 7-c's south side meets tile c's north side (c = 0 to 3). Each of these links has one register stage in the channel.

Halo links
----------

A link carries one 32-bit value a cycle from sender to receiver and returns credits the other way.

* After a core reset the sender holds 8 credits. It asserts ``tx_valid`` only with a credit in hand, and spends it. Each cycle with ``tx_credit`` high returns one credit.
* The receiver's FIFO has 8 entries, so it never overflows. Every entry freed is returned as one ``rx_credit`` pulse; two entries freed in one cycle give pulses in two cycles.
* In a sweep with a halo exchange (INIT sends x, A sends the new p, B sends the new s) each element sends its 64 values in point order 0 to 63 on every link whose neighbour is present, and takes 64 values in point order from each present neighbour. Values of one exchange never overtake another's.
* A side marked missing (ring register MISSING) sends nothing, ignores credits and reads +0 for every value.
* A core reset empties the FIFOs and sets every credit counter to 8, so the links are defined only if the neighbouring clusters' cores are reset in the same cycle, as the chip does.

The credit loop of a link inside the cluster is about 8 cycles (tile register, link stage, tile register each way, and the FIFO), covered by the 8 credits. A link stalls only when the receiver's element is more than about eight values behind.

Reduction chains
----------------

A transfer happens in a cycle with ``valid`` and ``ready`` both high; data is 32 bits. A node takes one token into its input register whenever that register is empty, also while the tile is idle or its local value for that allreduce does not exist yet, and acts on the token once it can. The tokens of one allreduce pass in this order on every ring: the row reduce lap, the row broadcast lap, then the column reduce lap and the column broadcast lap. Allreduces follow each other in the order that the tiles issue them (bank 1 before bank 0 in INIT, (t, s) before (t, t) in sweep B).

.. list-table:: Node actions
   :header-rows: 1

   * - lap
     - head node
     - other node
   * - reduce
     - sends its local value; keeps the returning sum as the total
     - sends ``add(incoming, local)``
   * - broadcast
     - sends the total; absorbs it when it returns
     - keeps a copy and forwards it

A reduce token transferred after the local value exists crosses a tile from its ``row_in`` (or ``col_in``) transfer to the ``row_out`` (``col_out``) valid in 5 cycles: an input register, the three-stage adder and an output register. The testbench's ``hop_cycles`` figure measures it on column 3, whose head the testbench plays in the workload run: the cycles from the reduce token's ``col3_in`` transfer to its ``col3_out`` transfer, less one for each of the three link stages on the way, divided by the two tiles and rounded up. A reduce token taken earlier leaves 4 cycles after the local value exists. The column node's local value is the row total, which exists from the cycle in which the row broadcast token raises ``row_out_valid``. Both figures hold while the tile's adder and the node's output register are free. The fold of a sweep's dot products holds the adder, and a column add waits one cycle for a row add that starts in the same cycle.

Load stream
-----------

The load stream is an AXI4-Stream slave of 128 bits. A packet is a header beat followed by data beats, with ``s_axis_tlast`` on the last beat. A header beat with ``s_axis_tlast`` loads nothing, and the next beat is a header.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - tile mask: bit t loads tile t (several bits load the same data into several tiles)
   * - [10:8]
     - target: 0 coefficient memory, 1 to 3 vector memory 0 to 2, 4 microcode
   * - [21:16]
     - start address for every target (a microcode start of 32 or more lies past the end, so its data is dropped)
   * - [31:24]
     - opcode 0x01
   * - others
     - 0

.. list-table:: Data beats
   :header-rows: 1

   * - target
     - one beat holds
   * - coefficients
     - half of a 256-bit word, the low half ([127:0]) first
   * - vector memory
     - two 64-bit words, the word at the current address in [63:0]
   * - microcode
     - four 32-bit entries, the lowest address in [31:0]

The address rises with every word or entry, and data past the end of the memory is dropped. A header with another opcode or target is dropped together with its data through ``tlast``. Each beat becomes two 64-bit transfers on the tiles' load bus, so ``s_axis_tready`` is high at most every other cycle.

``s_axis_tready`` is low during a core reset, while a solve runs and while an unload runs; no data beat is therefore taken while a solve runs, and the order between a load packet and a START is the order in which the host sends them. The first beat accepted after a core reset is a header: the chip resets the DMA channel with the cluster cores, so a packet cut by the reset is not continued by either side.

Unload stream
-------------

A ring write of CTRL.UNLOAD while the solver is idle sends the solution x as one packet of 128 beats: tiles 0 to 7 in order, 16 beats each, beat n of a tile holding x words 2n ([63:0]) and 2n+1 ([127:64]), that is points 4n to 4n+3 with the lowest point in [31:0]. ``m_axis_tlast`` marks beat 128. Back-pressure on ``m_axis_tready`` never loses or repeats a beat. A core reset ends the unload at once: ``m_axis_tvalid`` is low from the reset on, and the DMA, which is reset together with the cores, drops its part of the packet.

Register ring
-------------

The ring carries frames of two consecutive valid words, a header and a data word, from cluster to cluster on ``ring_clk``. Each cluster delays the ring by exactly two cycles.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - response (set by the addressed cluster)
   * - [30]
     - write (1) or read (0)
   * - [23:16]
     - hop count
   * - [7:0]
     - register address
   * - others
     - 0

A cluster that sees a request (response 0) with hop count 0 performs it and sends the frame on with the response bit set. For a read the data word becomes the register's value; for a write it becomes an outcome code: 0 accepted (the write is crossing into the core), 1 done at once, 2 busy (an earlier write is still crossing; this one is not taken), 3 bad address. A request with a nonzero hop count is sent on with the count decreased by one, and a response passes unchanged.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - read
     - 0x4D4B4243
     - constant
   * - 0x01
     - CTRL
     - write, crosses
     -
     - bit 0 START a solve, bit 1 UNLOAD the solution
   * - 0x02
     - STATUS
     - read
     - 0
     - [2:0] state (0 idle, 1 busy, 2 converged, 3 breakdown, 4 error, 5 limit), [3] core ready (1 while the core is out of reset), [4] stream busy (an unload runs or a load packet is partly received), [31:16] iterations
   * - 0x03
     - WSTATUS
     - read
     - 0
     - outcome of the last crossing write: 0 none, 1 pending, 2 done, 3 refused
   * - 0x04
     - TOL2
     - read/write, crosses
     - 0
     - the tolerance squared, FP32
   * - 0x05
     - MAXITER
     - read/write, crosses
     - 100
     - [15:0] iteration limit
   * - 0x06
     - HEADS
     - read/write, crosses
     - 0xF081
     - [7:0] row head per tile, [15:8] column head per tile
   * - 0x07
     - MISSING
     - read/write, crosses
     - 0
     - bit 4t north, 4t+1 south, 4t+2 east and 4t+3 west neighbour of tile t missing
   * - 0x08
     - ISSUE
     - read
     - 0
     - [15:0] tile 0's issue cycles, the sum of the latest sweeps A, B and C. Each sweep's count, from its first to its last multiply-add issue, is taken when the sweep ends, and each count and the sum saturate at 65535, so the register shows the last iteration's figure once that iteration's sweep C has ended. Without stalls it reads 0 after a core reset, then 288, 640 and 768 through the first iteration.

A crossing write is held in the ring domain and crossed by request and acknowledge. Every writable register of this cluster crosses, so outcome 1 is never returned. Reads of CTRL and of unused addresses return 0, and bits that a row does not list read 0 and are not stored (MAXITER [31:16], HEADS [31:16]); writes to a read-only or unused address answer 3 and do nothing. CTRL with both START and UNLOAD set is refused, and CTRL = 0 is done with no effect. The core side performs it and acknowledges DONE, or acknowledges REFUSED without performing it when the core is in reset, or when the write is START, UNLOAD or a setting while a solve runs or the stream is busy. WSTATUS reports what the acknowledgement said, so a write takes effect exactly once when it reads done and never when it reads refused. After a done write WSTATUS keeps reading pending until a copy made after the acknowledgement has arrived, so any read that follows a done shows the write. TOL2, MAXITER, HEADS and MISSING are core registers and return to their reset values on a core reset.

Reads are answered from ring-domain copies of the core's registers, refreshed continuously through a held-data crossing, so that a copy is never more than eight ring cycles old; during a core reset the copies stay readable and STATUS shows core ready = 0. A ring reset alone clears the ring node and its crossings and leaves a running solve alone. The ring node handles a frame that enters at the first ``ring_clk`` edge with ``ring_rst_n`` high.

When the node takes a START write, STATUS reads busy at once, and until both its acknowledgement and a copy made after it have arrived. A read right behind a START therefore never returns the previous solve's result. A refused START ends the busy reading with its acknowledgement.

Settings the host must keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

HEADS must name exactly one head in every row and column ring of the chip, and every column ring must be headed in the same chip row, so that every column adds the same row totals in the same order. MISSING must mark both ends of a link alike (a side is missing exactly when the tile across it is absent). The cluster does not check either; other settings leave the solve undefined, and the reference model refuses them. TOL2 is meant to be a non-negative number.

Tile ports
----------

Every tile output comes from a register and every input goes into one.

.. list-table::
   :header-rows: 1

   * - interface
     - port
     - direction
     - width
     - meaning
   * - clock, reset, test
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     -
   * -
     - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains
   * - halo (d = n, s, e, w)
     - ``halo_d_tx_data``, ``halo_d_tx_valid``, ``halo_d_tx_credit``
     - out, out, in
     - 32, 1, 1
     - as the cluster's halo links
   * -
     - ``halo_d_rx_data``, ``halo_d_rx_valid``, ``halo_d_rx_credit``
     - in, in, out
     - 32, 1, 1
     -
   * - chains
     - ``row_in_data``, ``row_in_valid``, ``row_in_ready``
     - in, in, out
     - 32, 1, 1
     -
   * -
     - ``row_out_data``, ``row_out_valid``, ``row_out_ready``
     - out, out, in
     - 32, 1, 1
     -
   * -
     - ``col_in_*``, ``col_out_*``
     - as the row chain
     -
     -
   * - coefficient SRAM
     - ``coef_ce``, ``coef_we``, ``coef_addr``, ``coef_wdata``
     - out
     - 1, 1, 6, 256
     -
   * -
     - ``coef_rdata``
     - in
     - 256
     -
   * - vector SRAM j = 0 to 2
     - ``vecj_ren``, ``vecj_raddr``, ``vecj_wen``, ``vecj_waddr``, ``vecj_wdata``, ``vecj_wmask``
     - out
     - 1, 6, 1, 6, 64, 64
     - a mask bit of 1 writes that bit
   * -
     - ``vecj_rdata``
     - in
     - 64
     -
   * - scalars
     - ``scalar_valid``, ``scalar_kind``, ``scalar_value``
     - in
     - 1, 4, 32
     - one-cycle broadcast to all tiles in the same cycle
   * - control
     - ``ctrl_start``
     - in
     - 1
     - one-cycle pulse: run the microcode from entry 0
   * -
     - ``ctrl_missing``
     - in
     - 4
     - bit 0 north, 1 south, 2 east, 3 west
   * -
     - ``ctrl_row_head``, ``ctrl_col_head``
     - in
     - 1
     - this tile heads its row or column ring
   * - status
     - ``status_busy``, ``status_issue_cycles``
     - out
     - 1, 16
     - microcode running, a lap of an issued allreduce unfinished, or a token waiting in a chain input register (in an idle tile it rises two cycles after such a token is taken); issue cycles as register ISSUE reads them
   * - load
     - ``load_valid``, ``load_target``, ``load_addr``, ``load_part``, ``load_data``
     - in
     - 1, 3, 6, 2, 64
     - see below
   * - unload
     - ``unload_valid``, ``unload_data``
     - out
     - 1, 64
     - read data, in request order

.. list-table:: Load bus targets
   :header-rows: 1

   * - target
     - meaning
   * - 0
     - coefficient word ``load_addr``, 64-bit quarter ``load_part`` (0 holds bits [63:0]); quarters arrive in order 0 to 3 and the word is written with quarter 3
   * - 1 to 3
     - vector memory 0 to 2, word ``load_addr``
   * - 4
     - microcode entries ``load_addr[4:0]`` ([31:0]) and the next one ([63:32]); an entry past 31 is dropped
   * - 5
     - read request: vector memory ``load_part`` (0 to 2), word ``load_addr``; the word returns on ``unload_data`` with ``unload_valid`` a fixed number of cycles later

The load bus is used only while the tile is not busy.

.. list-table:: Scalar kinds
   :header-rows: 1

   * - kind
     - name
     - tile action
   * - 1
     - BETA
     - store the value, continue at the WAIT's beta target
   * - 2
     - ALPHA
     - store, continue
   * - 3
     - OMEGA
     - store, continue
   * - 4
     - CONFIRM
     - continue at the WAIT's confirm target
   * - 5
     - DONE
     - halt
   * - 6
     - ZERO
     - write x = 0, halt
   * - 7, 8, 9
     - BREAKDOWN, ERROR, LIMIT
     - halt

.. list-table:: Microcode (32 bits an entry)
   :header-rows: 1

   * - [31:28]
     - operation
     - fields
   * - 0
     - HALT
     -
   * - 1
     - SWEEP
     - [2:0]: 0 INIT, 1 A, 2 B, 3 C, 4 CONFIRM, 5 ZERO_X
   * - 2
     - REDUCE
     - [0] dot bank; does not wait
   * - 3
     - WAIT
     - [4:0] beta target, [9:5] confirm target
   * - 4
     - JUMP
     - [4:0] target
   * - 5
     - LOOP
     - [6:5] counter, [4:0] target: jump and decrement while the counter is not zero
   * - 6
     - SETC
     - [6:5] counter, [15:8] value

The standard program is: 0 SWEEP INIT, 1 REDUCE 1, 2 REDUCE 0, 3 WAIT (beta 4, confirm 14), 4 SWEEP A, 5 REDUCE 0, 6 WAIT, 7 SWEEP B, 8 REDUCE 0, 9 REDUCE 1, 10 WAIT, 11 SWEEP C, 12 REDUCE 0, 13 WAIT (beta 4, confirm 14), 14 SWEEP CONFIRM, 15 REDUCE 0, 16 WAIT (beta 4, confirm 14), 17 HALT.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a vector SRAM read and a write to the same address in one cycle
     - the read returns the old contents
   * - a coefficient SRAM access with write enable
     - the word is written; the read data keeps its previous value
   * - a ring write to a setting while a solve runs
     - refused; the solve keeps the setting it started with
   * - START while a solve runs, an unload runs or a load packet is partly received
     - refused
   * - a load packet while a solve or an unload runs
     - held by ``s_axis_tready`` low until the cluster is idle
   * - a load header in the cycle in which START or UNLOAD takes effect
     - the header is taken, and the packet's data beats wait until the solve or unload has ended (STATUS shows the stream busy)
   * - UNLOAD while a solve runs
     - refused
   * - a ring write of a setting and the solver
     - never meet: the solver writes only STATUS and ISSUE, which the ring cannot write
   * - two ring writes in a row
     - the second is answered busy while the first still crosses, and is not taken
   * - a halo value and a sweep that needs it
     - the sweep waits for the value; the order of values on a link is fixed
   * - two allreduces in flight
     - their tokens keep their issue order on every chain
