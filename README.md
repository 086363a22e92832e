# Malkoha-BCG cluster

Malkoha-BCG is one cluster of a dataflow CFD and reservoir-simulation accelerator: eight solver elements (tiles) that run BiCGSTAB on a seven-point stencil in FP32, each on its own 64-point column, with the scalar unit, the link stages, the load/unload stream, the register ring and 32 SRAMs at the top. It is built on ASAP7 for 900 MHz, hardened as a tile placed eight times and a cluster top: 250,582 cells in all (26,130 a tile, 41,542 at the top) on 452.7 x 229.0 um.

![Cluster layout: the eight tiles as their L (grey), the SRAMs in the notches (magenta), flip-flops (red) and other cells (yellow) in the channels and borders](doc/layout.png)

Every figure below comes from release 1.0, one `make signoff` run from a clean checkout of commit `b174d00` (REL1 in [runs/](runs/README.rst)), unless another run is named. **The tile is signed off** (`SIGNOFF PASS`). **The cluster is not**: its sign-off fails DRC on ten V4 spacing markers at the tiles' pins, and its macro check stays open as a fault of the check; every other item passes, its IR drop included. Later commits change only documents, records, the hand-off's order of steps and the pending list.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.111 ns, 30 ps uncertainty, 5% OCV | slack >= 0 | tile +67.6 ps; cluster +39.8 ps (sign-off) | REL1 |
| hold, 8 ps uncertainty, every mode at SS, TT and FF | slack >= 0 | tile +6.1 ps; cluster +5.6 ps (sign-off) | REL1 |
| test modes (shift, capture) | slack >= 0 | tile and cluster met at SS, TT and FF (sign-off) | REL1 |
| flat timing across the hierarchy | slack >= 0 | setup +33.8 ps at SS, hold +3.4 ps at FF in every mode; hold at every SRAM pin +38.4 ps | REL1 |
| SRAM clock lead over the tile's registers | 60 ps at FF to 170 ps at SS | 59.9 ps at FF (tile 1) to 170.4 ps at SS (tile 0) in the flat check: missed by 0.1 and 0.4 ps | REL1 |
| issue cycles of one iteration, two lanes | at most 768 | 768, checked by the bench | REL1 |
| reduction hop through a tile | at most 6 cycles | 5 | REL1 |
| SLVT share | at most 35% | tile 1.3%, top 8.1% | REL1 |
| tile utilization over the L | 58% | 59.85% placed, 65.39% routed | REL1, R16 |
| channels between tiles | at most 12 um | 10.368 and 10.8 um | REL1 |
| skew within a shift phase | at most 100 ps | 24.6 to 69.8 ps at SS (extracted) | REL1 |
| scan chains, balance within 10% | 16 per tile, 8 at the top | tile 16 of 339 to 340; top 8 of 643 to 644; strings of 2,712 to 2,720; all shift a pattern through | REL1 |
| static IR drop, functional | tile 0.7%, top 1.7% | tile 0.20%; top 1.01% (VDD), 0.68% (VSS) | REL1 |
| static IR drop, shift with random chain data | tile 0.7%, top 1.7% | tile 0.29%; top 1.09% (VDD), 0.76% (VSS) | REL1 |
| summed IR drop at 1.25 times the power | 3% | 1.52% functional, 1.72% shift (VDD) | REL1 |
| routing check at the tiles' pins | no marker | 0 (4,338 in S09) | REL1 |
| DRC | clean | tile clean; cluster 10 V4 spacing markers at the tiles' south pins: missed | REL1 |
| coverage of lines and branches | 90% | tile 97.7% and 95.5%; cluster 97.9% and 96.0% | REL1 |
| mutants caught, all / control | 85% / 70% | tile 30 of 30 / 17 of 20; cluster 29 of 30 / 16 of 20 | REL1 |
| die area at RTL freeze | tile 9,952 um2, cluster 103,659 um2 | 9,951.7 and 103,658.4 um2 | REL1 |
| power at TT, functional workload (shift run) | none | tile 6.50 mW (7.70 mW); cluster 129.4 mW (147.0 mW) | REL1 |

## Release 1.0

Release 1.0 is commit `b174d00`, built and signed off by one `make signoff` from a clean checkout in 86 minutes (REL1). The hand-off views were then built in the same build by `make views-cluster` and `make handoff`, which passed every check.

- **Tile: signed off** (`SIGNOFF PASS`, 27 items, every mode at SS, TT and FF), and its shift-power variant passes power and IR.
- **Cluster: not signed off** (`SIGNOFF FAIL`: 27 items pass, DRC fails, macros open). Its shift-power variant passes power and IR, and the project's own checks pass except the flat check's SRAM clock window.

Open, each in `signoff/pending` with its cause:

- `cluster:drc`: ten V4 spacing markers (33 nm rule) at the first-row tiles' south pins, where the top's V4 lands on the pin's own wire, which the abstract now carries to clear the routing check, beside the tile's own V4, which the abstract does not carry. A via-free band of 1.3 um at the tiles' edges left router violations and shorts (R21), and pins taken in only 0.35 um cleared the deck but brought back 5,566 end-of-line markers in the routing check (R22); the next attempt gives the abstract the tile's cuts.
- `cluster:macros` (`tool:`): sign-off's macro check judges the 32 SRAMs in the tiles' notches by the tiles' bounding boxes and counts 32 overlaps; the kit's technology LEF has no overlap layer to give the L. `flow/check_floorplan.py` stands in and passes (every SRAM in its notch, 4 um at every pin edge, no row or cell on a tile or SRAM).
- `flat_timing`: the SRAM clock lead misses its window by 0.1 ps at FF (tile 1, 59.9 ps) and 0.4 ps at SS (tile 0, 170.4 ps); the ECO stage's trim keeps 5 ps to the window on its own estimate, which lies up to 5.4 ps from the flat check's.
- The IR report's current per bump is not written: its own check finds only 55 of 185 mA at the feed points with two straps under each pad (REL1).

Estimates: the SRAMs have typical timing views only (derated 10%) and their power is what their models give for their clock pins plus 3.0 and 1.2 mW each, so every SRAM timing, power and drop figure is an estimate; so are the cluster's figures that rest on the tile's abstract and timing views rather than its layout (the routing check, the top's timing at the tile pins).

## Cells

The plan counted about 27,000 cells a tile and 15,000 at the top, 231,000 in all. Placed and routed (`scripts/cell_breakdown.py` on the final layouts of REL1), without taps, endcaps and fill:

| kind | tile | top | cluster (8 tiles and the top) |
|---|---|---|---|
| logic | 14,174 | 12,668 | 126,060 |
| scan flip-flops | 5,426 | 5,150 | 48,558 |
| clock gates | 622 | 56 | 5,032 |
| clock tree | 160 | 430 | 1,710 |
| hold buffers | 1,764 | 4,391 | 18,503 |
| repair and port buffers | 3,984 | 18,847 | 50,719 |
| **cells** | **26,130** | **41,542** | **250,582** |
| taps, endcaps, fill (physical only) | 78,035 | 604,573 | 1,228,853 |

The tiles come in under plan; the top's excess over its 15,000 is buffers: the route stage's repair buffers on the long channel and border nets, and the hold cells that the ECO stage keeps on extracted wires (4,391 of 12,990).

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
