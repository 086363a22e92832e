# Malkoha-BCG cluster

Malkoha-BCG is one cluster of a dataflow CFD and reservoir-simulation accelerator: eight solver elements (tiles) that run BiCGSTAB on a seven-point stencil in FP32, each on its own 64-point column, with the scalar unit, the link stages, the load/unload stream, the register ring and 32 SRAMs at the top. It is built on ASAP7 for 900 MHz, hardened as a tile placed eight times and a cluster top: 250,845 cells in all (26,130 a tile, 41,805 at the top) on 452.7 x 229.0 um.

![Cluster layout: the eight tiles as their L (grey), the SRAMs in the notches (magenta), flip-flops (red) and other cells (yellow) in the channels and borders](doc/layout.png)

Every figure below comes from release 1.1, one `make signoff` run from a clean checkout of commit `24b550c` (REL2 in [runs/](runs/README.rst)), and the layout pictures from its layouts, unless another run is named. **The tile is signed off** (`SIGNOFF PASS`). **The cluster is not signed off**: its sign-off is `SIGNOFF OPEN` with one open item, the macro check, which judges the SRAMs in the tiles' notches by the tiles' bounding boxes (a fault of the check, with `flow/check_floorplan.py` in its place); its other 28 checks pass, DRC and IR drop included, and every one of the project's own checks passes. Later commits change only documents and records.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.111 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | tile +67.6 ps; cluster +40.0 ps (sign-off) | REL2 |
| hold, 8 ps uncertainty, every mode at SS, TT and FF | slack >= 0 | tile +6.1 ps; cluster +5.6 ps (sign-off) | REL2 |
| test modes (shift, capture) | slack >= 0 | tile and cluster met at SS, TT and FF (sign-off) | REL2 |
| flat timing across the hierarchy | slack >= 0 | setup +33.8 ps at SS, hold +5.6 ps at FF in every mode; hold at every SRAM pin +42.8 ps | REL2 |
| SRAM clock lead over the tile's registers | 60 ps at FF to 170 ps at SS | 64.8 ps at FF to 169.8 ps at SS (tile 1) in the flat check: met, with 0.2 ps to spare at SS | REL2 |
| issue cycles of one iteration, two lanes | at most 768 | 768, checked by the bench | REL2 |
| reduction hop through a tile | at most 6 cycles | 5 | REL2 |
| SLVT share | at most 35% | tile 1.3%, top 8.1% | REL2 |
| tile utilization over the L | 58% | 59.85% placed, 65.39% routed | REL2, R16 |
| channels between tiles | at most 12 um | 10.368 and 10.8 um | REL2 |
| skew within a shift phase | at most 100 ps | 24.4 to 71.5 ps at SS (extracted) | REL2 |
| scan chains, balance within 10% | 16 per tile, 8 at the top | tile 16 of 339 to 340; top 8 of 643 to 644; strings of 2,712 to 2,720; all shift a pattern through | REL2 |
| static IR drop, functional | tile 0.7%, top 1.7% | tile 0.20%; top 1.01% (VDD), 0.68% (VSS) | REL2 |
| static IR drop, shift with random chain data | tile 0.7%, top 1.7% | tile 0.29%; top 1.09% (VDD), 0.76% (VSS) | REL2 |
| summed IR drop at 1.25 times the power | 3% | 1.52% functional, 1.72% shift (VDD) | REL2 |
| routing check at the tiles' pins | no marker | 0 (4,338 in S09) | REL2 |
| DRC | clean | tile and cluster clean (10 V4 spacing markers at the tiles' pins in REL1) | REL2 |
| coverage of lines and branches | 90% | tile 97.7% and 95.5%; cluster 97.9% and 96.0% | REL2 |
| mutants caught, all / control | 85% / 70% | tile 30 of 30 / 17 of 20; cluster 29 of 30 / 16 of 20 | REL2 |
| die area at RTL freeze | tile 9,952 um2, cluster 103,659 um2 | 9,951.7 and 103,658.4 um2 | REL2 |
| power at TT, functional workload (shift run) | none | tile 6.50 mW (7.70 mW); cluster 129.4 mW (147.0 mW) | REL2 |

## Release 1.1

Release 1.1 is commit `24b550c`, built and run through sign-off by one `make signoff` from a clean checkout in 66 minutes (REL2); `make handoff`, `make reports` and `make doc-picture` then ran in the same build. Release 1.0 (`b174d00`, REL1) failed the cluster's DRC on ten V4 markers and missed the flat SRAM clock window by fractions of a picosecond; 1.1 closes both (R23, R24).

- **Tile: signed off** (`SIGNOFF PASS`, 27 items, every mode at SS, TT and FF), and its shift-power variant passes power and IR.
- **Cluster: not signed off** (`SIGNOFF OPEN`: 28 items pass, macros open). Its shift-power variant passes power and IR, and every one of the project's own checks passes.

Open, in `signoff/pending` with its cause:

- `cluster:macros` (`tool:`): sign-off's macro check judges the 32 SRAMs in the tiles' notches by the tiles' bounding boxes and counts 32 overlaps; the kit's technology LEF has no overlap layer to give the L. Tried again with signoff 1.6d: unchanged. `flow/check_floorplan.py` stands in and passes (every SRAM in its notch, 4 um at every pin edge, no row or cell on a tile or SRAM).

Weak points, not open items: the greatest SRAM clock lead at SS is 169.8 ps against 170, and the ECO stage's estimate of it lies 3.5 to 7.1 ps short of the flat check's for five tiles (R24); the flat hold slack (+5.6 ps) and the top's hold slack at sign-off (+5.6 ps) leave little to the SRAMs' typical-only models.

Estimates: the SRAMs have typical timing views only (derated 10%) and their power is what their models give for their clock pins plus 3.0 and 1.2 mW each, so every SRAM timing, power and drop figure is an estimate; so are the cluster's figures that rest on the tile's abstract and timing views rather than its layout (the routing check, the top's timing at the tile pins).

## Cells

The plan counted about 27,000 cells a tile and 15,000 at the top, 231,000 in all. Placed and routed (`scripts/cell_breakdown.py` on the final layouts of REL2), without taps, endcaps and fill:

| kind | tile | top | cluster (8 tiles and the top) |
|---|---|---|---|
| logic | 14,174 | 12,668 | 126,060 |
| scan flip-flops | 5,426 | 5,150 | 48,558 |
| clock gates | 622 | 56 | 5,032 |
| clock tree | 160 | 430 | 1,710 |
| hold buffers | 1,764 | 4,656 | 18,768 |
| repair and port buffers | 3,984 | 18,845 | 50,717 |
| **cells** | **26,130** | **41,805** | **250,845** |
| taps, endcaps, fill (physical only) | 78,035 | 603,917 | 1,228,197 |

The tiles come in under plan; the top's excess over its 15,000 is buffers: the route stage's repair buffers on the long channel and border nets, and the hold cells that the ECO stage keeps on extracted wires (4,656 of 12,990).

## Using the repository

| command | what it does |
|---|---|
| `make check` | the quick test that CI runs (`.ci/run`): the model's and the scripts' tests, the FP and tile unit tests, the four-state reset check, the sign-off command's lock, design, bench and coverage checks on both levels and its mutant check on the cluster, synthesis and placement of the tile, equivalence of the placed tile with the RTL, the early sign-off of both levels, and the floorplan check |
| `make synth-tile`, `make synth-cluster` | synthesis of one level |
| `make place-tile` and the later stages | the layout flow, stage by stage (`flow/`) |
| `make signoff` | every level from a clean checkout to GDS, ECO included, then the sign-off command on both levels and their shift-power variants and the project's own checks; each step's status goes to `build/signoff/status` and the run ends with the failed steps. `SIGNOFF_RECORD=--record` records moved figures in `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and scan chain definitions of both levels, each checked (see the integration notes) |
| `make reports` | static IR drop and hold reports of both levels and flat, from the final layouts and sign-off runs |

Sign-off is the installed `signoff` command (configured in `signoff/`); the project needs it and does not copy or wrap its checks. The project's own scripts in `scripts/` cover what it does not measure: the scan shift simulation of every chain, the four-state reset check, flat timing across the hierarchy with the SRAM clock window, the summed drop of both levels, SLVT share, chain balance and the floorplan targets. The tools that synthesize, place and route, simulate and check equivalence are named only in [tools/](tools/README.rst), with their versions and the step each runs. Python 3.11 with pytest and numpy runs the model and the scripts' tests.

## RTL freeze

The RTL was frozen at commit `8eb0a7a`. One change followed, for power: a clock gate in front of each SRAM port (commit `b1c55d6`), since the SRAMs' models charge their clock pins on every edge and the workload enables a port in 6 to 10% of the cycles (R19). The outlines at freeze are locked limits (`die_area_um2`).

## Documents

- [Specification](doc/specification.rst): the design, its arithmetic, schedules, clocks, floorplan, power grid and budgets.
- [Interface specification](doc/interface.rst): ports, protocols, registers and what happens when requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the tests that cover them.
- [Integration notes](doc/integration.rst): hand-off views, supply, clocks, port budgets, test and resets.
- [Runs](runs/README.rst): every run that decided something.
