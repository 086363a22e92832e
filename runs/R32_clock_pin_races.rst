R32: Mode inputs and SRAM enables at clock pins
===============================================

At the top of the cluster two kinds of cell decide whether an edge reaches a
clock pin. Five clock-entry multiplexers pass ``clk`` (or ``ring_clk``) in
functional mode and a scan clock in the test modes, selected by
``test_mode``. Fifty-six clock gates, one for each SRAM port, pass the
port's clock only in the cycles that the port is enabled, and the enable is
the tile's registered port enable with ``scan_en`` masking it. Synthesis of
release 1.2 warns 22 times that one of these inputs can change a clock pin
and a data pin of the same cell together: 11 distinct warnings, each printed
for the netlist and again for the reference (``tools/log_excerpts.rst``,
R32). This record traces each kind on release 1.2's final netlists and
judges it in every mode.

The timing figures come from ``runs/R32_clock_pin_races.tcl``, one
openroad session a mode and corner on release 1.2's final cluster layout
(``build/signoff/cluster/layout/final.odb`` of REL5) with sign-off's
parasitics and the tile's timing views, set up as sign-off sets up its own
sessions. Its worst slacks at the gates and SRAM enables equal those in
sign-off's ``timing/MODE/CORNER/sta.tsv`` of the same release to the tenth
of a picosecond, in func and capture at SS, TT and FF. Power figures are
sign-off's, from the same release.

The sessions ran on one or two threads each, four threads at most in all:
func, shift and capture at SS, TT and FF, and capture at SS and FF with
``scan_en`` or ``test_mode`` freed (below). Their sequential libraries are
run-time copies of the kit's, made outside the repository, without the
condition on the clock gates' falling output arc, as sign-off reads them::

    awk '{ if ($0 ~ /when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /combinational_fall;/) print ""; else print; previous = $0 }' KIT.lib > LIBS/KIT.lib

Cells in the final netlist
--------------------------

.. list-table::
   :header-rows: 1

   * - kind
     - warnings
     - signal
     - path in ``build/cluster/final.v``
     - clock pin
   * - clock-entry multiplexer
     - 8 (``u_tile0/clk`` to ``u_tile7/clk``)
     - ``test_mode``
     - port buffer ``input15655`` to pin B1, and through ``_30663_``
       (INVx1) to pin A1, of the OA222x2 cells ``_31128_`` (group 0),
       ``_31857_`` (1), ``_31643_`` (2) and ``_30664_`` (3); ``_33579_``
       does the same for the ring domain and draws no warning
     - each group's tree, then the tiles' ``clk`` and the SRAM clock trunks
   * - coefficient SRAM clock gate
     - 1 (``coef_sram``, named for tile 0, stands for all 8)
     - the tile's ``coef_ce``, and ``scan_en``
     - ``coef_ce`` is the tile's register ``u_coef_port.ce`` (QN, an
       inverter, output buffer); at the top an AND2x2 with the inverted
       ``scan_en`` drives ICGx2 ``u_coefK.u_clock_gate.u_cell`` pin ENA and
       the macro's ``ce_in`` from one net
     - GCLK to ``u_coefK.u_macro/clk``
   * - vector SRAM clock gates
     - 2 (``vec_sram`` read and write)
     - ``scan_en``, and the tile's ``vecN_ren`` and ``vecN_wen``
     - the same AND2x2 and ICGx2 for each of the 24 read and 24 write
       ports (``u_vecK_N.u_read_clock_gate``, ``u_write_clock_gate``),
       whose ENA net also drives ``ren_in`` or ``wen_in``
     - GCLK to ``rclk`` and ``wclk``
   * - all 56 gates
     - none
     - ``scan_en``
     - pin SE, on the scan enable tree (``scan_en_tree16623`` for tile
       0's gates)
     - GCLK

The multiplexer is a product of sums, (not ``test_mode`` or scan clock) and
(``test_mode`` or ``clk``) and (scan clock or ``clk``). The third term,
which synthesis kept, holds the output wherever both clocks stand at the
same level, so a change of ``test_mode`` while both are low makes no edge.
The gate is the kit's latch-based cell: its latch is open while CLK is low
and holds ENA or SE through the high phase, and the timer checks ENA and SE
for setup and hold against the rising CLK (the report's "clock gating-check
end-point").

Note that the RTL ties each SRAM gate's SE low (``clock_gate``), and the
specification (Clocks, resets and modes) says that the SRAMs see no clock
edge during shift. The
synthesized netlist keeps that tie; the layout's scan step
(``scan_swap`` in ``flow/scan.tcl``) moves the test enable of every clock
gate at the level onto ``scan_en``, and at the top every gate is an SRAM
gate.

Modes
-----

.. list-table::
   :header-rows: 1

   * - input
     - func
     - shift
     - capture
     - set by
   * - ``test_mode``
     - 0
     - 1
     - 1
     - case analysis in ``cluster_*.sdc`` and ``tile_*.sdc``; the testbench
       holds it through each mode
   * - ``scan_en``
     - 0
     - 1
     - 0
     - case analysis in the same files; the testbench asserts it low at
       every ``clk`` edge outside test mode and high at every shift edge

.. list-table::
   :header-rows: 1

   * - kind
     - func
     - shift
     - capture
     - verdict
   * - ``test_mode`` at the multiplexers
     - select 0: every tile's ``clk`` carries ``clk``, the ring branch
       ``ring_clk``
     - select 1: tiles 0 and 1 on ``scan_clk0``, 2 and 3 on ``scan_clk1``,
       4 and 5 on ``scan_clk2``, 6 and 7 on ``scan_clk3``
     - as shift
     - safe: constant within every mode, so each multiplexer carries one
       clock; a change between modes is safe while both of its clocks are
       low (below)
   * - ``coef_ce``, ``vecN_ren``, ``vecN_wen`` at the gates
     - ENA follows the enable, launched by the tile's register on the same
       group clock; setup and hold met at SS, TT and FF (table below)
     - ENA and the macro's enable held at 0 by ``scan_en``
     - as func, on the group's scan clock
     - safe: the enable is timed against the latch in both modes where it
       moves
   * - ``scan_en`` at the gates
     - ENA and SE: no effect (SE 0)
     - ENA 0 and the macro's enable 0, but SE 1, so GCLK follows the scan
       clock: every SRAM is clocked at every shift edge with its enables low
     - as func
     - safe for the arrays (no port is enabled), but not as specified; the
       fix is below

Enable timing at the gates
--------------------------

Worst slack over the 56 gates (ENA against the latch) and over the 56
macro enable pins, in ps; the vector gates set every worst case.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ENA setup
     - ENA hold
     - macro enable setup
     - macro enable hold
   * - func SS
     - 515.0 (``u_vec5_1`` read)
     - 341.1
     - 601.5
     - 168.6
   * - func TT
     - 682.3
     - 239.4
     - 724.5
     - 107.0
   * - func FF
     - 774.1
     - 177.7 (``u_vec6_2`` write)
     - 792.3
     - 67.1 (``u_vec6_2.u_macro/wen_in``)
   * - capture SS
     - 4,404.0
     - 341.1
     - 4,490.5
     - 168.6
   * - capture FF
     - 4,663.1
     - 177.7
     - 4,681.3
     - 67.1
   * - shift, every corner
     - untimed (ENA 0)
     - untimed
     - untimed (enables 0)
     - untimed

The hold margin is wide because the enable leaves the tile 261 ps after
the tile's clock pin (the tile's own tree, the register and its output
buffer), while the gate's clock arrives 134 ps after that pin. The worst
hold path of ``scan_clk0``'s gates at FF in capture, on the coefficient gate
of tile 1::

    Endpoint: u_coef1.u_clock_gate.u_cell
              (rising clock gating-check end-point clocked by scan_clk0)
       21.7    5.9  227.8 ^ u_tile1/clk (bcg_tile)
        2.0   17.9  261.1  488.9 v u_tile1/coef_ce (bcg_tile)
        6.6   20.0   18.7  507.9 v _31998_/Y (AND2x2_ASAP7_75t_L)
       20.0    0.6  508.5 v u_coef1.u_clock_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)
       43.8   11.6  362.1 ^ u_coef1.u_clock_gate.u_cell/CLK (ICGx2_ASAP7_75t_L)
                       324.0   data required time
                       184.5   slack (MET)

Scan enable on the SRAM gates' test pin
---------------------------------------

In shift the timers read the gates as closed. OpenSTA takes GCLK as
constant 0 with ENA at 0, although SE is 1, so our sessions find no
clock at the 56 SRAM clock pins in shift (``gate u_coef0.u_clock_gate.u_cell
ENA=0 SE=1 GCLK=0 clock=scan_clk0 gated=none``), and sign-off counts 5,158
clock pins in shift against 5,190 in func and capture
(``report.json``, check ``clocks``, items ``tree/MODE``). The cell's own
table passes the clock when SE is high, and sign-off's shift-power run,
which simulates the final netlist, shows the SRAMs clocked at every shift
edge (``build/signoff/cluster-shift/power/instances.tsv`` against
``build/signoff/cluster/power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - SRAMs
     - internal power, functional workload
     - internal power, shift run (5 ns)
   * - 8 coefficient macros
     - 1.36 mW
     - 4.30 mW (0.538 mW each)
   * - 24 vector macros (two clock pins each)
     - 9.29 mW
     - 25.82 mW (1.076 mW each)

At 0.538 mW a pin for a 5 ns clock, each pin takes one edge every shift
cycle; in functional mode the same energy gives about 7% of the 900 MHz
edges, the duty of the workload's enables. With the enables low no port
reads or writes, so the arrays and the chains are unharmed, and shift IR
drop was signed off with this power included (it is the pessimistic side).
What it costs: about 30.1 mW of the 148.1 mW of shift power, address and
data pins that toggle at a clocked macro while no timer checks them in
shift (harmless for the kit's models, which ignore them with the enable
low), and a layout that differs from the RTL and the specification in shift,
which equivalence, proved with ``scan_en`` at 0, cannot see.

The fix is in the scan step and not in the RTL (commit ``63c1ee1``, in
release 1.3): ``scan_swap`` leaves the test enable of a clock gate whose
gated clock reaches only macros on its tie, and moves the others onto
``scan_en``. A session of the layout tool on release 1.2's floorplans ran
the new step: at the top all 56 gates kept their tie (5,150 flip-flops
swapped), and in the tile all 622 gates took ``scan_en``, as before. The
flat check now fails in shift mode if a clock reaches any SRAM clock pin;
the integrated trial of release 1.3 (commit ``97fe271``) read none::

    flat_timing: PASS, shift at slow (8 tiles, 32 SRAMs): setup 298.0 ps, hold 13.5 ps, no clock at the 56 SRAM clock pins

The shift power and shift drop of release 1.3 are in REL6.

Mode changes
------------

No mode times a change of ``test_mode`` or ``scan_en``, since each is a
constant in every mode. Two further sessions free one of them from its case
analysis in the capture constraints and launch it at the port with the
rising edge of ``scan_clk0`` (input delay 0), which shows how close to an
edge a change may come.

.. list-table::
   :header-rows: 1

   * - change of ``scan_en`` at the port
     - SS
     - FF
   * - hold at the SRAM pins (``u_coef2.u_macro``, ``scan_clk1``)
     - -465.0
     - -295.7
   * - hold at the gates' ENA (``u_coef2``)
     - -284.7
     - -182.0
   * - hold at the gates' SE (``u_vec1_1`` read)
     - -88.8
     - -71.4
   * - hold at a top flip-flop's SE, worst of ``scan_clk0``'s
     - -484.4 (``u_ring_node.u_status.copy_missing[13]``)
     - -282.2
   * - setup at the gates, to the next edge
     - 4,640.6 (``u_coef6``)
     - 4,787.3

A change of ``scan_en`` that lands on a rising scan clock edge reaches the
gates, the SRAM enables and the top's scan flip-flops before that edge's
clock does, inside their hold windows: a gate could cut the edge short, and
a flip-flop could take either input. For the top and its SRAMs a change is
safe from 0.49 ns after a rising edge (484 ps at SS) up to 0.36 ns before
the next (5,000 less 4,640.6 ps); the tiles' own scan enable trees were not
judged here. The integration notes (Test) ask the tester to change
``test_mode`` and ``scan_en`` at least one shift period before the next scan clock edge,
which with free-running scan clocks allows a change on an edge; they should
also ask for the change to come at least 0.5 ns after the last rising edge.

``test_mode`` reaches the multiplexers through one port buffer (pin B1)
and an inverter after it (pin A1), which have no check of their own. The
second session reads its arrivals there:

.. list-table::
   :header-rows: 1

   * - ``test_mode`` at the five multiplexers, ps from the port
     - SS
     - FF
   * - B1, buffered
     - 33.4 to 43.6
     - 18.3 to 24.0
   * - A1, inverted
     - 60.1 to 77.2
     - 31.4 to 42.3

So a change is safe while both inputs of every multiplexer are low and
stay low for 80 ps after it, and the skew of about 35 ps between A1 and B1
is covered by the third term while they are. The 479 ps that the
integration notes give for ``test_mode`` is the latest of its 18 loads
(``test_mode_tree_slow_ps 480.8`` in the cluster's ``final.rpt``), the
tiles' pins among them, not the multiplexers.

The testbench makes both changes 0.1 ns after a falling ``clk`` edge with
every scan clock low, as the notes ask, but the first scan edge of the next
mode follows in the same time step: ``test_shift`` sets ``test_mode`` and
``scan_en``, then starts the scan clocks, whose first phase rises at once,
and at capture it lowers ``scan_en`` and raises the aligned clocks at the
same time. Which value a gate or flip-flop sees at that edge then rests on
the simulator's order of events, which is the simulator's side of the
warning. No check of the bench depends on that edge (the shifted state is
thrown away and the core is reset), and the project's shift simulation
holds both inputs from the start. Starting the first scan cycle one shift
period after the change would take the race out of the bench without
touching the RTL.

Summary
-------

.. list-table::
   :header-rows: 1

   * - kind
     - signal
     - cell and pin
     - constant in func, shift, capture
     - verdict
   * - clock-entry multiplexer
     - ``test_mode``
     - OA222x2 ``_31128_``, ``_31857_``, ``_31643_``, ``_30664_`` (and
       ``_33579_``), A1 and B1
     - 0, 1, 1
     - safe in every mode; a change must be made with both clocks low, and
       they stay low for 80 ps after it
   * - SRAM gate enable
     - ``coef_ce``, ``vecN_ren``, ``vecN_wen``
     - ICGx2 ``*clock_gate.u_cell`` ENA, and the macro's enable
     - free, 0 (masked), free
     - safe: met against the latch at SS, TT and FF in func and capture
   * - SRAM gate, through the enable
     - ``scan_en``
     - the same ENA and macro enables
     - 0, 1, 0
     - safe in every mode; a change must land at least 0.5 ns after a
       rising edge and 0.36 ns before the next
   * - SRAM gate, through the test pin
     - ``scan_en``
     - ICGx2 SE
     - 0, 1, 0
     - safe for the data, but the SRAMs are clocked in shift against the
       specification; fix in the scan step

Not checked
-----------

- Flat timing. Flat sessions (both levels' netlists, each tile with its
  own parasitics, func at FF and SS) waited 30 and then 38 minutes in the
  queue for heavy jobs and were stopped unrun; the tile's side of every enable path rests on the tile's SS,
  TT and FF timing views, as sign-off's does.
- The tiles' scan flip-flops under a change of ``scan_en``, which the
  tile's timing view does not carry; at the top only each clock group's
  worst end was read. The mode changes were timed in the capture
  constraints at SS and FF only.
- Any simulation with delays of a mode change, and a real SRAM's rules for
  address and data pins while its enable is low.
- The fix to the scan step was neither made nor tried.
