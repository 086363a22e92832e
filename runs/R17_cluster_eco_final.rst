R17: Cluster ECO and final layout
=================================

The cluster was run again from its floorplan on the tile with loaded SRAM
outputs (R16), with the trunks aimed at 55 to 140 ps. Route: no overflow,
no router marker, no antenna violation.

On extracted wires the final stage then found setup at SS -24.5 ps on 51
endpoints, all stream inputs into ``u_stream_unit.beat``::

    611.00 1431.81 v input external delay
     80.43 1580.67 v hold36200/Y (HB4xp67_ASAP7_75t_L)
     83.62 1664.30 v hold36201/Y (HB4xp67_ASAP7_75t_L)
     83.14 1747.44 v hold36202/Y (HB4xp67_ASAP7_75t_L)
     45.13 1792.57 v hold51166/Y (HB2xp67_ASAP7_75t_L)
    -24.48   slack (VIOLATED)

The route stage repairs hold on global-route estimates (-35 ps at FF there),
and these four delay cells stayed although the same ends had +69 ps of hold
on extracted wires. The new ECO stage (``flow/eco_cluster.tcl``, between
route and final) extracts the routed database, repairs setup, mends only the
hold ends that then miss, takes the wires off the nets whose cells or pins
changed and routes them again. A first try with a hold margin of 3 ps kept
everywhere added 1,392 buffers and was stopped.

The final stage's own check then reported one hold miss (-2.9 ps) that its
report did not show. The port budgets count from the mean clock arrival,
which the constraints measure when they are read, and they had been read
before the extraction; read again on the extracted wires, as sign-off reads
them, one scan input path into ``g_halo[6]`` moved 23 ps. The ECO and final
stages now read the constraints again after the parasitics.

======================  =============  ==========
                        before the ECO  after
======================  =============  ==========
cells resized or added  -              145
nets routed again       -              301
router markers          0              0
setup func SS           -24.5 ps       +3.2 ps
hold, every mode, FF    +1.9 ps        +1.9 ps
slew violations         0              0
======================  =============  ==========

After the ECO, on extracted wires: SRAM clock leads 122.3 to 167.2 ps at SS
and 65.7 to 97.0 ps at FF (window 60 to 170); branch means 737 to 745 ps at
SS; skew within a branch 24.1 to 26.4 ps at SS for groups 1 to 3, 72.4 ps
for group 0 with the ring branch (at most 100). The GDS merges the tile's
own GDS; the two SRAM masters have no layout and stay empty.
