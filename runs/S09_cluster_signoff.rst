S09: Second whole sign-off of the cluster
=========================================

``signoff run -j 10 signoff/cluster.toml --record`` on the cluster of R18
(layout from commit fd80f7c, with the tile of S08); 62 minutes::

    SIGNOFF FAIL cluster (not signed off): 25 passed; failed: crossings, ir; open: macros, routing; not applicable: frozen, antenna, rebuilt, faults, record

Passed, among others: slack (54 items: every mode at SS, TT and FF),
electrical, clocks, constrained, exceptions, sdc, DRC (the deck on 212 of
1,058 windows, no judged marker), LVS, equivalence, gate simulation (24
runs), bench (20 items), coverage, mutants, power, grid, levels (the tile's
S08 says PASS) and goals. Key lines::

    setup/func/SS   0.039866 ns (at least 0), s_axis_tdata[57] to u_stream_unit.beat[57]$_DFFE_PP_/D
    hold            0.006879 ns (worst over modes and corners)
    lines           97.868 % (at least 90), 1515 of 1548 covered
    branches        96.012 % (at least 90), 650 of 677 covered
    mutants all     93.333 % (at least 85), 28 of 30 caught
    mutants control 80 % (at least 70), 16 of 20 caught
    total           255 mW on the run test=workload, mode func, corner TT
    fail drop/VDD: 7.0604 % (at most 1.7), 49.4 mV at u_vec4_1.u_macro (429.556, 207.072)
    fail drop/VSS: 4.1837 % (at most 1.7), 29.3 mV at u_vec3_2.u_macro (441.94, 70.608)
    figures: synth_cells=17683 cell_area_um2=5396.2 wire_length_um=5.7341e+05 power_mw=254.96 die_area_um2=103658.4

Failing and open items by class:

=========  ===============================================================  ===========================================
class      item                                                             state
=========  ===============================================================  ===========================================
logic      crossings: the scan inputs, false in functional mode, and a      entries added with their reasons; an
           ring register at the end of top chain 19 driving scan_out[19]   ``--only crossings`` run then passed 11 of
                                                                            11 items
layout     ir: 7.06% VDD, 4.18% VSS against 1.7%, worst at the second      open: the supply comes from the bumps
           row's stacked SRAMs (was 12.4% at S07)                           through 1.6 um M9 straps 50 um apart
layout     routing: 4,338 end-of-line keep-out markers at the tiles' pins   open (pending row), as at S07
layout     macros: 32 SRAM-tile overlaps                                    tool row in pending
=========  ===============================================================  ===========================================

The IR drop map (worst drop in each 50 um square, mV) shows it gathered at
the tiles' notches, where each tile's four SRAMs draw 6.6 mW::

     9.7  28.5  13.6  13.5  31.3  15.1  35.0  21.8  49.4  36.5
     8.4  29.9  28.7   9.8  32.6  14.2  34.9  12.5  47.3  40.6
     7.5   9.1  10.2   9.1  10.4   9.6  12.7  12.0  23.6  23.6
     7.3  29.8  28.1   8.3  30.9  11.7  31.4   9.0  39.9  34.1
     7.2   8.7   8.5   9.5   9.5  10.1   8.6   9.6  13.7  13.6

The next grid would give M9 the density that M8 now has, or wider M9 straps
under the bumps; neither was run.

Summed drop of both levels at 1.25 times the power (``scripts/ir_sum.py``)::

    func   FAIL  VDD: (0.203% tile + 7.060% cluster) x 1.25 = 9.080% (at most 3%)
    func   FAIL  VSS: (0.209% tile + 4.184% cluster) x 1.25 = 5.491% (at most 3%)
    shift  FAIL  VDD: (0.289% tile-shift + 3.058% cluster-shift) x 1.25 = 4.184% (at most 3%)
    shift  pass  VSS: (0.136% tile-shift + 1.841% cluster-shift) x 1.25 = 2.472% (at most 3%)
