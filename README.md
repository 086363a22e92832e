# Malkoha-BCG cluster

Malkoha-BCG is one cluster of a dataflow CFD and reservoir-simulation accelerator: eight solver elements (tiles) that run BiCGSTAB on a seven-point stencil in FP32, each on its own 64-point column, with the scalar unit, the link stages, the load/unload stream, the register ring and 32 SRAMs at the top. It is built on ASAP7 for 900 MHz, hardened as a tile placed eight times and a cluster top.

![Cluster layout](doc/layout.png)

The figures below come from the runs named beside them, on the RTL and layout scripts of commit `de2e6b0` (records in [runs/](runs/README.rst)). **The design is not signed off**: the tile's one whole sign-off run (S02) failed four items, of which three have since been answered, the cluster has had no whole run, and the items under "Open" are misses.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.111 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | tile +64.7 ps (sign-off); cluster +13.0 ps after the clock tree, an estimate: not routed clean | S02, R12 |
| hold at FF, 8 ps uncertainty | slack >= 0 | tile +5.8 ps (sign-off); cluster -14.9 ps at SRAM inputs of tiles 4 and 6, an estimate | S02, R13 |
| test modes (shift, capture) | slack >= 0 | tile met at SS and FF (sign-off); cluster scan-in hold +16.8 ps at FF, an estimate | S02, R12 |
| issue cycles of one iteration, two lanes | at most 768 | 768 | S01 |
| reduction hop through a tile | at most 6 cycles | 5 | S01 |
| SLVT share | at most 35% | tile 1.4% (routed), cluster 5.1% (synthesized) | C01 |
| tile utilization over the L | 58% | 59.8% placed, 65.3% routed | R03, R10 |
| channels between tiles | at most 12 um | 10.368 and 10.8 um | R11 |
| skew within a shift phase | at most 100 ps | 29.3 to 31.3 ps at SS, an estimate before routing | R12 |
| scan chains, balance within 10% | 16 per tile, 8 at the top | tile 16 chains of 339 to 340; top 8 chains of 643 to 644 | C01, R03 |
| SRAM clock lead over the tile's registers | 60 ps at FF to 170 ps at SS | tiles 0 to 3 within; tiles 4 to 7 short at FF (tile 4: -5.8 to 5.2 ps) | R13 |
| static IR drop, functional | tile 0.7%, top 1.7%, 3% summed at 1.25 times the power | tile 0.21% (sign-off); top not run | S02 |
| static IR drop, shift with random chain data | as above | not run | |
| router DRC markers | 0 | tile 0; cluster 69 (6 shorts) at the tiles' outer pins | S02, R13 |
| coverage of lines and branches | 90% | 97.5% of lines, 95.3% of branches | S03 |
| mutants caught, all / control | 85% / 70% | 28 of 30 (93%) / 16 of 20 (80%) | S03 |
| cells | tile about 27,000, top 15,000 | tile 20,423 synthesized, 26,172 placed; top 17,739 synthesized | S02, R02 |

## Closed and open

Closed:

- The specification, interface specification and review table, the bit-exact reference model and its generated cases, the full-size RTL of both levels with `LANES = 2`, and the self-checking cluster testbench (12 runs) that passes in Verilator as sign-off runs it and in the project's simulator.
- The tile from synthesis through routing, GDS and its hand-off views. Its first whole sign-off passed every layout, timing, power, IR, DRC and LVS check (S02).
- CI (`make check`) on a clean clone.

Open (each also stands in `signoff/pending` where sign-off judges it, or in the runs):

- The cluster is not routed clean: detailed routing leaves 69 markers at the tiles' outer pins, which need the tile's outer pins placed again with room by the straps (R13). No cluster GDS, views or sign-off run exist yet, so the cluster's timing figures above are estimates before routing.
- The SRAM clocks of the second row (tiles 4 to 7) lead the tiles' registers by less than 60 ps at FF, and 197 SRAM inputs of tiles 4 and 6 miss hold by up to 14.9 ps (R13).
- The tile's record row (`runs/signoff.csv`) and the shift-mode sign-off variants of both levels; flat timing across the hierarchy and the summed IR drop wait for the routed cluster. The tile's gate-level simulation passes on the final bench (S04).
- RTL freeze is not declared.

## Using the repository

| command | what it does |
|---|---|
| `make check` | the quick test that CI runs (`.ci/run`): the model's and the scripts' tests, the FP and tile unit tests, the four-state reset check, the sign-off command's lock, design and bench checks on both levels and its mutant check on the cluster, synthesis and placement of the tile, equivalence of the placed tile with the RTL, the early sign-off of both levels, and the floorplan check |
| `make synth-tile`, `make synth-cluster` | synthesis of one level |
| `make place-tile` and the later stages | the layout flow, stage by stage (`flow/`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and scan chain definitions of both levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

Sign-off is the installed `signoff` command (configured in `signoff/`); the project needs it and does not copy or wrap its checks. The project's own scripts in `scripts/` cover what it does not measure. The tools that synthesize, place and route, simulate and check equivalence are named only in [tools/](tools/README.rst), with their versions and the step each runs. Python 3.11 with pytest and numpy runs the model and the scripts' tests.

## Documents

- [Specification](doc/specification.rst): the design, its arithmetic, schedules, clocks, floorplan, power and budgets.
- [Interface specification](doc/interface.rst): ports, protocols, registers and what happens when requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the tests that cover them.
- [Integration notes](doc/integration.rst): what the chip must provide.
- [Runs](runs/README.rst): every run that decided something.
