S10 and S11: Shift-power variants of both levels
================================================

``signoff run -D variant=shift --only power,ir`` on the tile (S10) and on
the cluster (S11), with the layouts of S08 and S09. The variant takes power
from the shift run with random chain data (``test=shift,seed=6``), counted
over the shifting itself (the FIGUREs shift_from_ns to shift_to_ns), with
the core clock at the 5 ns shift period (``+period_ns=5``): sign-off holds
the workload to the mode's period, and a first tile run with the core at
1.111 ns stopped on that. Only the power and IR checks were run: the whole
runs in every mode are S08 and S09, and the other checks do not depend on
the variant.

S10, tile::

    total    7.697 mW on the run test=shift,seed=6 +period_ns=5, mode shift, corner TT
    drop/VDD 0.28914 % (at most 0.7), 2.02 mV at _20376_ (95.445, 38.07)
    drop/VSS 0.136 % (at most 0.7), 0.952 mV at output4893 (95.985, 36.72)
    SIGNOFF PARTIAL tile-shift (not signed off): 2 passed

S11, cluster::

    total    147.3 mW on the run test=shift,seed=6 +period_ns=5, mode shift, corner TT
    fail drop/VDD: 3.0581 % (at most 1.7), 21.4 mV at u_vec4_1.u_macro (429.556, 207.072)
    fail drop/VSS: 1.8413 % (at most 1.7), 12.9 mV at u_vec3_2.u_macro (441.94, 70.608)
    SIGNOFF FAIL cluster-shift (not signed off): 1 passed; failed: ir

The SRAMs count at their fixed powers (3.0 and 1.2 mW) in both modes, so
the drop in shift mode is again worst at the stacked SRAMs of the
second row.
