# Malkoha-BCG cluster

Malkoha-BCG is one cluster of a dataflow CFD and reservoir-simulation accelerator: eight solver elements (tiles) that run BiCGSTAB on a seven-point stencil in FP32, each on its own 64-point column, with the scalar unit, the link stages, the load/unload stream, the register ring and 32 SRAMs at the top. It is built on ASAP7 for 900 MHz, hardened as a tile placed eight times and a cluster top: 230,044 cells in all (25,245 a tile, 28,084 at the top) on 452.7 x 229.0 um.

![Cluster layout: the eight tiles as their L (grey), the SRAMs in the notches (magenta), flip-flops (red) and other cells (yellow) in the channels and borders](doc/layout.png)

Every figure below comes from release 1.2, one `make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record` run from a clean checkout of commit `8814170` (REL5 in [runs/](runs/README.rst)), with `make handoff` and `make reports` in the same build, and the layout pictures from its layouts, unless another run is named. **The tile is signed off** (`SIGNOFF PASS`). **The cluster is not signed off**: its sign-off is `SIGNOFF OPEN` with one open item, the macro check, which judges the SRAMs in the tiles' notches by the tiles' bounding boxes (a fault of the check, with `flow/check_floorplan.py` in its place); its other 28 checks pass, DRC and IR drop included, and every one of the project's own checks passes. Later commits change only documents and records.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.111 ns, 30 ps uncertainty, 5% OCV | slack >= 0 (release aim +30 ps) | tile +80.5 ps; cluster +34.7 ps (sign-off) | REL5 |
| hold, 8 ps uncertainty, every mode at SS, TT and FF | slack >= 0 (release aim +5 ps) | tile +6.9 ps; cluster +11.0 ps (sign-off) | REL5 |
| test modes (shift, capture) | slack >= 0 | tile and cluster met at SS, TT and FF (sign-off) | REL5 |
| flat timing across the hierarchy | slack >= 0 | setup +31.0 ps at SS, hold +5.6 ps at FF in every mode; hold at every SRAM pin +38.5 ps | REL5 |
| SRAM clock lead over the tile's registers | 60 ps at FF to 170 ps at SS, 5 ps inside each | 67.4 ps at FF (tile 3) to 164.0 ps at SS (tile 4) in the flat check | REL5 |
| repair and hold buffers | top at most 14,000, tile fewer than 5,748 | top 9,652 (23,497 in 1.1), tile 4,724 (5,733) | REL5 |
| issue cycles of one iteration, two lanes | at most 768 | 768, checked by the bench | REL5 |
| reduction hop through a tile | at most 6 cycles | 5 | REL5 |
| SLVT share | at most 35% | tile 3.0%, top 0.8% | REL5 |
| tile utilization over the L | 58% | 59.85% placed | REL5 |
| channels between tiles | at most 12 um | 10.368 and 10.8 um | REL5 |
| skew within a shift phase | at most 100 ps | 21.9 to 51.0 ps at SS (extracted) | REL5 |
| scan chains, balance within 10% | 16 per tile, 8 at the top | tile 16 of 339 to 340; top 8 of 643 to 644; strings of 2,712 to 2,720; all shift a pattern through | REL5 |
| scan enable from the port to the last scan flip-flop | within one shift period (5 ns) | 763 ps (top tree) + 452 ps (tile tree) at SS | REL5 |
| static IR drop, functional | tile 0.7%, top 1.7% | tile 0.20%; top 1.01% (VDD), 0.69% (VSS) | REL5 |
| static IR drop, shift with random chain data | tile 0.7%, top 1.7% | tile 0.33%; top 1.09% (VDD), 0.76% (VSS) | REL5 |
| summed IR drop at 1.25 times the power | 3% | 1.51% functional, 1.77% shift (VDD) | REL5 |
| routing check at the tiles' pins | no marker | 0 | REL5 |
| DRC | clean | tile and cluster clean | REL5 |
| coverage of lines and branches | 90% | tile 97.7% and 95.5%; cluster 97.9% and 96.0% | REL5 |
| mutants caught, all / control | 85% / 70% | tile 30 of 30 / 17 of 20; cluster 29 of 30 / 16 of 20 | REL5 |
| die area at RTL freeze | tile 9,952 um2, cluster 103,659 um2 | 9,951.7 and 103,658.4 um2 | REL5 |
| power at TT, functional workload (shift run) | none | tile 6.75 mW (7.79 mW); cluster 131.2 mW (148.1 mW): top's own cells 9.56 mW (7.07), tiles 106.77, SRAMs 14.87 (34.25) | REL5 |

## Release 1.2

Release 1.2 is commit `8814170`, built and run through sign-off by one `make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record` from a clean checkout in 131 minutes (REL5); `make handoff THREADS=8`, `make reports THREADS=8` and `make doc-picture` then passed in the same build. Two earlier builds of 1.2 gave the same layouts and sign-off figures and failed only at the hand-off's cluster views: REL3 (`adc6214`) judged their hold on the layout tool's own extraction, and REL4 (`270236e`) judged the capture mode's constraints, read last, where the layout tool's timer reads the ring branch's clock some 95 ps later at TT than sign-off's timer. The views now extract as the ECO and final stages do and judge the functional model's own timing at each corner. `-j2` runs the two levels' sign-off side by side; the plain `make signoff` runs the same steps one after the other and took 3 h 28 min on release 1.1. The previous release is 1.1, commit `24b550c` (REL2), and it still builds from its commit.

Release 1.2 recovers area at the top without giving away margin (R25): the top holds 9,652 repair and hold buffers against 23,497, the tile 4,724 against 5,733. Scan enable has a planned buffer tree at both levels (a buffer for every 20 pins or fewer, about 18 loads a buffer), the layout tool's crosstalk cures are off, hold is repaired once, in the ECO stage on extracted wires (the tile in its route stage on its own extracted wires), the stages extract with OpenROAD as sign-off does, and the ECO stage measures the SRAM clock lead as the flat check does, within 0.3 ps. `make reports` now also writes the buffer accounting (`scripts/buffer_classes.py`) and the power split (`scripts/power_split.py`).

- **Tile: signed off** (`SIGNOFF PASS`, 27 items, every mode at SS, TT and FF), and its shift-power variant passes power and IR.
- **Cluster: not signed off** (`SIGNOFF OPEN`: 28 items pass, macros open). Its shift-power variant passes power and IR, and every one of the project's own checks passes.

Open, in `signoff/pending` with its cause:

- `cluster:macros` (`tool:`): sign-off's macro check judges the 32 SRAMs in the tiles' notches by the tiles' bounding boxes and counts 32 overlaps; the kit's technology LEF has no overlap layer to give the L. `flow/check_floorplan.py` stands in and passes (every SRAM in its notch, 4 um at every pin edge, no row or cell on a tile or SRAM).

Weak points, not open items:

- Flat setup is +31.0 ps, 1 ps over the release aim, on the ring reset's crossing bound at the top; flat hold is +5.6 ps at FF in capture mode.
- The flat check times the tile's own FMA paths up to 47 ps worse than the tile's own session; the cause was not found, and the tile's route stage keeps 80 ps of setup in hand for it (R25).
- Tiles 6 and 7 reach FF some 28 ps before the top's registers: the tree is balanced at SS, and the links between them carry hold cells that a tree balanced at FF would move to setup at SS; not attempted (R25).
- The load and scalar broadcasts and the unload and status returns keep repair's buffers (a buffer every 63 um against a derived optimum of 137 to 190 um on the upper layers); planned trunks were not built, since the buffer aim is met without them (R25).
- The crosstalk cures are off and sign-off has no crosstalk check, so no coupling effect is judged.
- The tile draws 0.25 mW more than in 1.1 (6.75 mW) with 885 fewer cells; its clock tree holds 229 cells against 160, and the rise is not split by cause (REL3).
- The SRAMs' spread from the least lead at FF to the greatest at SS is 70 to 96 ps, leaving 14 ps or more of the 110 ps window.
- The layout tool's timer loads each cell input with the top of its capacitance range, sign-off's timer with the bottom: at TT the ring branch's nine delay cells read 46 ps a stage against 39, and the capture mode's output ports read -18.1 ps of hold against sign-off's +73.8 ps on the worst of them (REL4). The stages time SS and FF only; sign-off judges every corner.
- The tile's block views, whose timing models the cluster's stages and sign-off read for the tile, are extracted by the layout tool's own extractor, unlike the tile's route and final stages and the cluster's views.

Estimates: the SRAMs have typical timing views only (derated 10%) and their power is what their models give for their clock pins plus 3.0 and 1.2 mW each, so every SRAM timing, power and drop figure is an estimate; so are the cluster's figures that rest on the tile's abstract and timing views rather than its layout (the routing check, the top's timing at the tile pins).

## Cells

The plan counted about 27,000 cells a tile and 15,000 at the top, 231,000 in all. Placed and routed (`scripts/cell_breakdown.py` on the final layouts of REL5, equal to REL3's), without taps, endcaps and fill:

| kind | tile | top | cluster (8 tiles and the top) |
|---|---|---|---|
| logic | 14,229 | 12,639 | 126,471 |
| scan flip-flops | 5,426 | 5,150 | 48,558 |
| clock gates | 622 | 56 | 5,032 |
| clock tree | 229 | 579 | 2,411 |
| hold buffers | 1,434 | 3,968 | 15,440 |
| repair and port buffers | 3,305 | 5,692 | 32,132 |
| **cells** | **25,245** | **28,084** | **230,044** |
| taps, endcaps, fill (physical only) | 79,817 | 636,680 | 1,275,216 |

The tiles come in under plan and the top 13,084 over it: its hold buffers (3,968), its repair and port buffers (5,692, of them 1,604 port buffers that sign-off asks for and 276 of scan enable's planned tree) and its clock tree (579, with the SRAM clock trunks). `make reports-buffers` traces each buffer to the nets it serves; R25 says what each class is for.

## Using the repository

| command | what it does |
|---|---|
| `make check` | the quick test that CI runs (`.ci/run`): the model's and the scripts' tests, the FP and tile unit tests, the four-state reset check, the sign-off command's lock, design, bench and coverage checks on both levels and its mutant check on the cluster, synthesis and placement of the tile, equivalence of the placed tile with the RTL, the early sign-off of both levels, and the floorplan check |
| `make synth-tile`, `make synth-cluster` | synthesis of one level |
| `make place-tile` and the later stages | the layout flow, stage by stage (`flow/`) |
| `make -k -j2 signoff THREADS=8` | the release run (`make signoff` alone runs the same steps one after the other, about three times as long): every level from a clean checkout to GDS, ECO included, then the sign-off command on both levels and their shift-power variants and the project's own checks; each step's status goes to `build/signoff/status` and the run ends with the failed steps. `SIGNOFF_RECORD=--record` records moved figures in `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and scan chain definitions of both levels, each checked (see the integration notes) |
| `make reports` | static IR drop and hold reports of both levels and flat, the buffer accounting and the power split, from the final layouts and sign-off runs |

Sign-off is the installed `signoff` command (configured in `signoff/`); the project needs it and does not copy or wrap its checks. The project's own scripts in `scripts/` cover what it does not measure: the scan shift simulation of every chain, the four-state reset check, flat timing across the hierarchy with the SRAM clock window, the summed drop of both levels, SLVT share, chain balance and the floorplan targets. The tools that synthesize, place and route, simulate and check equivalence are named only in [tools/](tools/README.rst), with their versions and the step each runs. Python 3.11 with pytest and numpy runs the model and the scripts' tests.

## RTL freeze

The RTL was frozen at commit `8eb0a7a`. One change followed, for power: a clock gate in front of each SRAM port (commit `b1c55d6`), since the SRAMs' models charge their clock pins on every edge and the workload enables a port in 6 to 10% of the cycles (R19). The outlines at freeze are locked limits (`die_area_um2`).

## Documents

- [Specification](doc/specification.rst): the design, its arithmetic, schedules, clocks, floorplan, power grid and budgets.
- [Interface specification](doc/interface.rst): ports, protocols, registers and what happens when requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the tests that cover them.
- [Integration notes](doc/integration.rst): hand-off views, supply, clocks, port budgets, test and resets.
- [Runs](runs/README.rst): every run that decided something.
