# Malkoha-BCG cluster

Malkoha-BCG is one cluster of a dataflow CFD and reservoir-simulation accelerator: eight solver elements (tiles) that run BiCGSTAB on a seven-point stencil in FP32, each on its own 64-point column, with the scalar unit, the link stages, the load/unload stream, the register ring and 32 SRAMs at the top. It is built on ASAP7 for 900 MHz, hardened as a tile placed eight times and a cluster top: 256,500 cells in all (26,130 a tile, 47,494 at the top) on 452.7 x 229.0 um.

![Cluster layout](doc/layout.png)

The figures below come from the runs named beside them (records in [runs/](runs/README.rst)); the layouts were built from commit `fd80f7c`, and later commits change only sign-off settings, the project's check scripts and documents. **The tile is signed off** (S08: `SIGNOFF PASS`). **The cluster is not**: its second whole sign-off (S09) fails on IR drop, and on crossings that have since been listed (a crossings run then passed); the fresh routing check at the tiles' pins and the macro overlap that the tiles' notches make stay open. "Open" below lists each miss.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.111 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | tile +67.6 ps; cluster +39.9 ps (sign-off) | S08, S09 |
| hold, 8 ps uncertainty, every mode at SS, TT and FF | slack >= 0 | tile +6.1 ps; cluster +6.9 ps (sign-off) | S08, S09 |
| test modes (shift, capture) | slack >= 0 | tile and cluster met at SS, TT and FF (sign-off) | S08, S09 |
| flat timing across the hierarchy | slack >= 0 | setup -19.9 ps and hold -2.9 ps at SS, both at the cluster's own ports; hold at every SRAM pin +18.2 ps at FF | C02 |
| issue cycles of one iteration, two lanes | at most 768 | 768, checked by the bench | S08 |
| reduction hop through a tile | at most 6 cycles | 5 | S08 |
| SLVT share | at most 35% | tile 1.3%, top 11.2% (final netlists) | C02 |
| tile utilization over the L | 58% | 59.85% placed, 65.39% routed | C02, R16 |
| channels between tiles | at most 12 um | 10.368 and 10.8 um | C02 |
| skew within a shift phase | at most 100 ps | 24.8 to 49.0 ps at SS (extracted) | R18 |
| scan chains, balance within 10% | 16 per tile, 8 at the top | tile 16 of 339 to 340; top 8 of 643 to 644; strings of 2712 to 2720; all shift a pattern through | C02 |
| SRAM clock lead over the tile's registers | 60 ps at FF to 170 ps at SS | six tiles within; tile 1 51.4 ps at FF, tile 3 174.6 ps at SS (extracted) | R18 |
| static IR drop, functional | tile 0.7%, top 1.7% | tile 0.21%; top 7.06% (VDD), 4.18% (VSS): missed | S08, S09 |
| static IR drop, shift with random chain data | tile 0.7%, top 1.7% | tile 0.29%; top 3.06% (VDD), 1.84% (VSS): missed | S10, S11 |
| summed IR drop at 1.25 times the power | 3% | 9.08% in functional mode, 4.18% in shift mode (VDD): missed | S09 |
| DRC | clean | tile clean; cluster no judged marker (the deck on 212 of 1,058 windows); router markers 0 | S08, S09 |
| coverage of lines and branches | 90% | tile 97.7% and 95.5%; cluster 97.9% and 96.0% | S08, S09 |
| mutants caught, all / control | 85% / 70% | tile 30 of 30 / 17 of 20; cluster 28 of 30 / 16 of 20 | S08, S09 |
| die area at RTL freeze | tile 9,952 um2, cluster 103,659 um2 (goals) | 9,951.7 and 103,658.4 um2 | S08, S09 |
| power at TT, functional workload (shift run) | none | tile 6.50 mW (7.70 mW); cluster 255 mW (147 mW) | S08, S09 |

## RTL freeze

The RTL (`rtl/`) is frozen at commit `8eb0a7a`, its last change. Since then an RTL change needs a reason from a report, a review or a failing test; none has been made. The outlines at freeze are goals on `die_area_um2` in `signoff/tile.toml` and `signoff/cluster.toml`.

## Closed and open

Closed:

- The specification, interface specification and review table, the bit-exact reference model and its generated cases, the full-size RTL of both levels with `LANES = 2`, and the self-checking cluster testbench (12 runs, checking ISSUE against 768).
- The tile, from synthesis through GDS and views, signed off in every mode (S08), and its shift-power variant (S10).
- The cluster routed with no router marker, with an ECO stage on the routed database, GDS and views; its timing, electrical limits, crossings of the ring, equivalence, LVS, gate simulation, coverage and power pass at sign-off (S09).
- Scan: 16 chains a tile and 8 at the top, shifted through on the final netlists in four staggered phases; the four-state reset check on the final netlists.
- CI (`make check`) on a clean clone.

Open (each also stands in `signoff/pending`, or in the runs):

- IR drop at the top: 7.06% (VDD), 4.18% (VSS) in functional mode against 1.7%, worst at the second row's stacked SRAMs; the supply is fed at the bumps over thin M9, and needs denser or wider M9 straps (S09).
- Sign-off's fresh routing check counts end-of-line keep-out markers where top wires end at the tiles' pins, against the abstract's obstruction beyond each pin (S07, S09).
- The SRAMs in the tiles' notches count as overlapping the tiles for sign-off's macro check (a `tool:` row; `flow/check_floorplan.py` stands in).
- The SRAM clock leads of tiles 1 and 3 (R18), and flat timing's misses at the cluster's own ports (C02).
- The shift-power variants ran only their power and IR checks (S10, S11); the whole runs in func, shift and capture are S08 and S09.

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
