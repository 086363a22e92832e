R24: The SRAM clock trim, with a margin of 8 ps and a second pass
=================================================================

In REL1 the flat check read the SRAM clock lead 0.1 ps under its window at
FF (tile 1, 59.9 ps) and 0.4 ps over it at SS (tile 0, 170.4 ps). The ECO
stage's trim had kept 5 ps to each bound on its own estimate, which lay up
to 5.4 ps from the flat check's.

First run (cache build, with R23): 8 ps kept to both bounds, and a tile
that has less is trimmed to the cell and tap that leave it the most to
both; the trim also tries BUFx3, x5, x6f, x10 and x12 at the trunk's
head. The stage's estimate and the flat check (func, on sign-off's
parasitics of S14)::

    sram_trim u_tile1 ... BUFx8 on clknet_leaf_1__18122_ to BUFx3 on clknet_4_0__f__18122_:
      lead 144.4 to 161.9 ps at SS, 55.1 to 68.9 at FF
    FLAT func fast sram_lead_ps tile 1 59.649 to 84.422
    flat_timing: FAIL ... least SRAM clock lead 59.6 ps; missed: SRAM clock lead under 60 ps

Diagnosis: tile 1's trim moved the head's input to a net nearer the
root. That net's extracted parasitics predate the new pin, so the trial
timed it without the wire that the router then drew to the head, and the
lead came out 9.3 ps smaller at FF than estimated (tile 0, also moved,
6 ps larger).

Second run: after the ECO's reroute and extraction, the stage measures the
leads again on its own wires and changes only the head's cell (no tap),
which leaves every net's wires valid for the estimate; then it routes and
extracts once more. Lines ``sram_retrim`` in ``eco.rpt``::

    sram_retrim u_tile0 ... HB1xp67 to HB2xp67: lead 163.7 to 149.6 ps at SS, 77.2 to 68.2 at FF
    sram_retrim u_tile1 ... BUFx3 to BUFx12: lead 151.0 to 165.8 ps at SS, 61.8 to 64.8 at FF

Sign-off's parasitics of that layout (``--only parasitics``, S15) and the
flat check in func::

    flat_timing: PASS, func at slow (8 tiles, 32 SRAMs): setup 33.8 ps, hold 17.5 ps, greatest SRAM clock lead 169.8 ps
    flat_timing: PASS, func at fast (8 tiles, 32 SRAMs): setup 242.1 ps, hold 5.6 ps, SRAM hold 42.8 ps, least SRAM clock lead 64.8 ps

==========================================  ==========  ==========  ==========
                                            REL1        R24 run 1   R24 run 2
==========================================  ==========  ==========  ==========
least lead at FF (flat), at least 60 ps     59.9        59.6        64.8
greatest lead at SS (flat), at most 170 ps  170.4       167.9       169.8
ECO estimate minus flat, at SS              -5.4..+1.6  -8.8..+10.3 -7.1..+2.3
flat setup at SS / hold at FF (func)        33.8 / 3.4  33.8 / 5.6  33.8 / 5.6
final stage setup at SS / hold at FF        \-          \-          30.0 / 5.8
==========================================  ==========  ==========  ==========

The window is met, but at SS with 0.2 ps to spare (tile 1 at 169.8 ps; tiles
5 and 6 at 169.5). The stage's estimate still reads the SS lead 3.5 to 7.1
ps short for five tiles: it counts the tile's registers from the tile's own
timing view and register spread, where the flat check times them with the
clock's slew at each tile's pin in the cluster. Left as it stands: the
figure rests on the estimate's error staying below the margin, and a
trim that times the tiles' registers flat would remove it.

A probe after the release (a timer session on the cache build's ECO
database and parasitics, not part of the flow) looked for the estimate's
error. The clock's slew at the tiles' clock pins (report_slews, its min
and max figures read as FF and SS) is 8 to 16 ps at FF and 14 to 22 ps at
SS, and the tile's timing model gives its latest clock tree path
4 to 6 ps longer at those slews than at the zero slew of the tile's own run,
from which the stage takes the register latency. That matches tiles 1 and 4
(+4.0 and +5.6 ps) but not tiles 2, 3 and 7 (-2.3, +1.9 and +0.4 ps). A
second difference, found by reading the two scripts: the stage takes the
mean of the early and late arrival, and the flat check the late arrival
with its 5% derate, which lengthens the lead by a few percent. Neither is
folded into the trim yet; the record keeps the release's 0.2 ps at SS as a
weak point.
