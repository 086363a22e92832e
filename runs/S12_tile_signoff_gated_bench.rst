S12: Tile sign-off with the gated SRAM models in its bench
==========================================================

The tile's bench instantiates the SRAM wrappers, which now gate each port's
clock (R19), so the tile was signed off again on the layout of S08:
``signoff run signoff/tile.toml --out build/signoff/tile-s12`` (8 threads,
about 45 minutes beside the cluster's layout runs).

::

    PASS  bench        20 of 20 items passed, 1074 s
    PASS  mutants      ...
    PASS  slack        45 of 45 items passed, 212 s
    PASS  routing      6 of 6 items passed, 217 s
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==========================  ============  ============
figure                      S08           S12
==========================  ============  ============
setup at SS                 +67.6 ps      +67.6 ps
hold at FF                  +6.1 ps       +6.1 ps
IR drop                     0.20%         0.21%
lines, branches             97.7%, 95.5%  97.7%, 95.5%
mutants, control mutants    30/30, 17/20  30/30, 17/20
power                       6.50 mW       6.50 mW
==========================  ============  ============

The layout and its figures are those of S08; the bench and its coverage and
mutants ran with the clock gates in front of the SRAM models.
