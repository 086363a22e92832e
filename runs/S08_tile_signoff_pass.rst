S08: The tile signed off
========================

``signoff run -j 6 signoff/tile.toml --record`` on the tile of S06 (layout
unchanged since R16), with the committed bench (ISSUE check, the two new
cases, the scan-enable assertion) at commit c76ce42; 27 minutes::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Key lines::

    setup/func/SS   0.067579 ns (at least 0), g_lane[1].u_fma.subtract_1$_DFF_P_/QN to g_lane[1].u_fma.magnitude_2[74]$_DFF_P_/D
    hold            0.006059 ns (worst over modes and corners)
    drop/VDD        0.20343 % (at most 0.7)       drop/VSS 0.20871 % (at most 0.7)
    mutants all     100 % (at least 85), 30 of 30 caught
    mutants control 85 % (at least 70), 17 of 20 caught
    lines           97.697 % (at least 90), 891 of 912 covered
    branches        95.466 % (at least 90), 379 of 397 covered
    figures: synth_cells=20319 cell_area_um2=4118.6 power_mw=6.4989 die_area_um2=9951.7 wire_length_um=2.2581e+05

The figures are in runs/signoff.csv. The run covers the three modes (func,
shift, capture) at SS, TT and FF; power and IR are the functional
workload's. The control draw's survivors 107 to 109 stand as argued in S06.
