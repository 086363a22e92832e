# Malkoha-BCG cluster

Malkoha-BCG is one cluster of a dataflow CFD and reservoir-simulation accelerator: eight solver elements (tiles) that run BiCGSTAB on a seven-point stencil in FP32, each on its own 64-point column, with the scalar unit, the link stages, the load/unload stream, the register ring and 32 SRAMs at the top. It is built on ASAP7 for 900 MHz, hardened as a tile placed eight times and a cluster top: 228,382 cells in all (25,066 a tile, 27,854 at the top) on 452.7 x 229.0 um.

![Cluster layout: the eight tiles as their L (grey), the SRAMs in the notches (magenta), flip-flops (red) and other cells (yellow) in the channels and borders](doc/layout.png)

Every figure below comes from release 1.3, one `make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record` run from a clean checkout of commit `decdca4` (REL6 in [runs/](runs/README.rst)), with `make handoff` and `make reports` in the same build, and the layout pictures from its layouts, unless another run is named. **The tile is signed off** (`SIGNOFF PASS`). **The cluster is not signed off**: its sign-off is `SIGNOFF OPEN` with one open item, the macro check, which judges the SRAMs in the tiles' notches by the tiles' bounding boxes (a fault of the check, with `flow/check_floorplan.py` in its place); its other 28 checks pass, DRC and IR drop included, and every one of the project's own checks in `make signoff` passes. Two checks after it missed on one port each, the hand-off's model check and the tile model's comparison with the flat check; later commits mend both (R35). Release 1.4 (commit `7e8e905`, its own section below) signs off the tile and leaves the cluster open on the macro check alone.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.111 ns, 30 ps uncertainty, 5% OCV | slack >= 0 (release aim +30 ps) | tile +61.7 ps; cluster +38.8 ps (sign-off) | REL6 |
| hold, 8 ps uncertainty, every mode at SS, TT and FF | slack >= 0 (release aim +5 ps) | tile +7.7 ps; cluster +7.1 ps (sign-off) | REL6 |
| test modes (shift, capture) | slack >= 0 | tile and cluster met at SS, TT and FF (sign-off) | REL6 |
| flat timing across the hierarchy | slack >= 0 | setup +41.0 ps at SS, hold +7.1 ps at FF in every mode; hold at every SRAM pin +44.3 ps; no clock at the 56 SRAM clock pins in shift | REL6 |
| tile's own paths, flat check against the tile's session | none (aim within 5 ps) | worst setup within each tile +61.7 ps flat in all eight, +61.7 ps at the tile's sign-off (joint inputs timed one by one as sign-off does, R26) | REL6 |
| tile's timing model against the flat check at its pins | none (aim within 5 ps) | 31 of 32 port groups within 5 ps at SS and FF; the row chain's ready inputs up to 6.3 ps (`make reports-tile-model`); missed | REL6 |
| SRAM clock lead over the tile's registers | 60 ps at FF to 170 ps at SS, 5 ps inside each | 70.9 ps at FF (tile 5) to 160.0 ps at SS (tile 6) in the flat check | REL6 |
| each tile's clock skew to the top's link registers, SS to FF | none (aim: moves at most 10 ps) | moves 4.4 to 19.3 ps (7.3 to 21.1 in 1.2); five tiles over 10 ps; missed | R30 |
| crosstalk bound (coupling doubled late, removed early) | none (aim slack >= 0) | setup at SS: tile -60.6 ps, cluster -138.8 (release 1.3), flat -183.2 (release 1.2); hold at FF: tile -43.4, cluster -66.0 (release 1.3), flat -94.2 (release 1.2); missed | R29, REL6 |
| repair and hold buffers | top at most 14,000, tile fewer than 5,748 (release 1.3: no more than 1.2's) | top 9,352 (9,652 in 1.2), tile 4,603 (4,724) | REL6 |
| issue cycles of one iteration, two lanes | at most 768 | 768, checked by the bench | REL6 |
| reduction hop through a tile | at most 6 cycles | 5 | REL6 |
| SLVT share | at most 35% | tile 2.8%, top 1.6% | REL6 |
| tile utilization over the L | 58% | 59.85% placed | REL6 |
| channels between tiles | at most 12 um | 10.368 and 10.8 um | REL6 |
| skew within a shift phase | at most 100 ps | 20.1 to 41.2 ps at SS (extracted) | REL6 |
| scan chains, balance within 10% | 16 per tile, 8 at the top | tile 16 of 339 to 340; top 8 of 643 to 644; strings of 2,712 to 2,720; all shift a pattern through | REL6 |
| scan enable from the port to the last scan flip-flop | within one shift period (5 ns) | 969 ps (top tree) + 316 ps (tile tree) at SS | REL6 |
| static IR drop, functional | tile 0.7%, top 1.7% | tile 0.22%; top 1.01% (VDD), 0.96% (VSS) | REL6 |
| static IR drop, shift with random chain data | tile 0.7%, top 1.7% | tile 0.27%; top 0.69% (VDD), 0.50% (VSS) | REL6 |
| summed IR drop at 1.25 times the power | 3% | 1.53% functional, 1.21% shift (VDD) | REL6 |
| routing check at the tiles' pins | no marker | 0 | REL6 |
| DRC | clean | tile and cluster clean | REL6 |
| coverage of lines and branches | 90% | tile 97.7% and 95.5%; cluster 97.9% and 96.0% | REL6 |
| mutants caught, all / control | 85% / 70% | tile 30 of 30 / 17 of 20; cluster 29 of 30 / 16 of 20 | REL6 |
| die area at RTL freeze | tile 9,952 um2, cluster 103,659 um2 | 9,951.7 and 103,658.4 um2 | REL6 |
| power at TT, functional workload (shift run) | none | tile 6.65 mW (7.77); cluster 130.4 mW (126.1): top's own cells 9.58 (7.08), tiles 53.17 (62.12), SRAMs 14.87 from their models (4.12) and 52.80 added (52.80) | REL6 |

## Release 1.4

Release 1.4 is commit `7e8e905`, built from a clean checkout by one `make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record` started at 13:39 UTC (REL7, third run). Its sign-off verdicts are **tile `SIGNOFF PASS`** (27 items; setup +63.1 ps, hold +7.8 ps, 25,080 cells, 6.65 mW, IR 0.22%) and **cluster `SIGNOFF OPEN`** with `cluster:macros` alone (28 items pass; setup +42.8 ps at SS, hold +9.1 ps at FF in every mode, 27,991 cells at the top, 130.4 mW, IR 1.01%). Both shift variants pass power and IR, and `make signoff` passed all 17 steps in 140 minutes, among them the flat check (setup +43.7 ps at SS, hold +7.8 ps at FF in every mode, SRAM clock lead 67.2 to 157.6 ps). `make handoff` then passed with the model check (every port within 10 ps), and `make reports` passed with the tile model within 5 ps of the flat check on all 32 port groups. The layout pictures are this run's. The target table above keeps release 1.3's figures.

Release 1.4 mends both model checks that release 1.3 missed (R35). The hand-off's model check now counts an output pin's own capacitance, and the tile's port buffers go back to their pins after each setup repair, so the tile's model lies within 2.2 ps of the flat check. Its first run (`0d91aab`) found three faults, each mended (REL7). A top chain ended on a ring-domain register, now a listed functional-mode crossing into `scan_out`. The test modes' budgets counted from a ring-domain register at FF, and now count from a link register. The tile model's comparison found no end past a tile output that drives another tile directly. A second run stopped at the cluster's final stage, since the test modes' constraints had left the clocks ideal once they no longer called `at_mean_arrival`.

## Release 1.3

Release 1.3 is commit `decdca4`, built and run through sign-off by one `make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record` from a clean checkout in 142 minutes (REL6), all 17 steps passing; `make handoff THREADS=8`, `make reports THREADS=8` and `make doc-picture` followed in the same build. The hand-off wrote and checked its views but its model check failed on one port, and `make reports` failed on one port group of the tile model's comparison (below). The previous release is 1.2, commit `8814170` (REL5), and it still builds from its commit.

Release 1.3 makes the figures that the chip reads agree with the flat design. The flat check times joint inputs one by one, as sign-off's timer does, and then reads the tiles' own paths as the tile's session does, so the tile's route stage keeps 35 ps of setup in hand instead of 80 (R26). The tile's block views carry OpenROAD's parasitics, and the model lies within 5 ps of the flat check on 31 of 32 port groups, so the ECO keeps 9 ps of hold in hand instead of 11, and repairs hold once more where the SRAM trim's reroute takes an end under 7 ps (R27). The cluster's shift variant counts the tiles' shift power, and the power split takes each part from what the run states (R28). The SRAM clock gates keep their test enable tied low, as the specification gives, so the SRAMs see no clock edge in shift, which takes 30 mW off the shift power (R32). The tile's tree builds sink clusters for a BUFx12 (154 tree cells against 229) and its root delay of buffers (R30, R31), and the cluster pads the tiles' branches at SS and FF at once. A crosstalk bound (`make crosstalk`) and the flat skew of each tile (`make reports-skew`) are measured and missed (R29, R30).

- **Tile: signed off** (`SIGNOFF PASS`, 27 items, every mode at SS, TT and FF), and its shift-power variant passes power and IR.
- **Cluster: not signed off** (`SIGNOFF OPEN`: 28 items pass, macros open). Its shift-power variant passes power and IR, and every one of the project's own checks in `make signoff` passes.

Open, in `signoff/pending` with its cause:

- `cluster:macros` (`tool:`): sign-off's macro check judges the 32 SRAMs in the tiles' notches by the tiles' bounding boxes and counts 32 overlaps, also when the kit's technology LEF is given an OVERLAP layer and the tile its L on it. `flow/check_floorplan.py` stands in and passes (every SRAM in its notch, 4 um at every pin edge, no row or cell on a tile or SRAM).

Missed aims and weak points, not open items:

- The hand-off's model check found the cluster's SS timing model 13.6 ps optimistic on the setup of `scan_out[18]` (REL6). The check read the model's arcs at the budget's load and left out the output pin's own capacitance, which the model gives for the wire behind the pin and the chip's timer adds. Mended after release 1.3, the check passes on release 1.3's data and on release 1.4's first run, every output within 1.9 ps (R35, REL7).
- The tile's timing model read the row chain's ready inputs (`row_out_ready`) up to 6.8 ps away from the flat check (REL6). Their port buffer stood 87 um from the pin, moved there by the tree stage's setup repair, and the model lumps the 24 fF of wire at the pin. The tile's port buffers now go back to their pins after each setup repair; in a trial and in release 1.4's first run the model lies within 2.2 ps of the flat check on all 32 groups (R35, REL7).
- The crosstalk bound misses at both levels and flat (R29): with the coupling doubled for late and removed for early arrivals, setup misses at SS and hold at FF by tens of picoseconds, mostly on the clock trees (20 to 53% of their wire capacitance is coupling) and on long data nets of small drivers. With the same coupling on both sides of a check, release 1.3 still misses setup by 48 ps in the tile and 70 ps at the top, and hold by 9 to 14 ps in the tile and 2.5 to 8 ps at the top. The top's setup bound fell from -84.2 ps in release 1.2 to -138.8 ps on the broadcast trees from the scalar and stream units into tiles 3 to 5, longer in 1.3 as the scalar unit was placed further west; double spacing on those nets would clear them by the bound's own estimate, and was not built (R34). No timing-window analysis was run, and the flat figures are release 1.2's.
- Five tiles' clock skew to the top's link registers still moves by 12 to 19 ps from SS to FF: the branches balanced on placement estimates move apart on the routed wires, and the links carry 776 hold cells against 680 in 1.2, while the top's hold cells fell from 3,968 to 3,461 (R30). The move follows the imbalance at SS in cell delay against wire (tile 6's side has 29 ps more cell delay at SS than the top's side, and cells keep 0.54 to 0.57 of their SS delay at FF while wires keep all of it); an ECO trim of the group roots on extracted wires brought every estimated move under 5.3 ps in a trial, at 369 more hold cells, and was not merged (R33).
- The flat check's joint-input timing slowed the FMA paths in four tile instances only; why those four was not found, and the flat run in sign-off's own timer was not made (R26).
- The tile's tree stage swaps some 480 clock gates to SLVT in its setup repair, most of the tile's 0.15 mW over release 1.1 (6.65 against 6.50 mW); why was not traced (R31).
- The load and scalar broadcasts and the unload and status returns keep repair's buffers (a buffer every 63 um against a derived optimum of 137 to 190 um on the upper layers); planned trunks were not built (R25).
- The layout tool's timer loads each cell input with the top of its capacitance range, sign-off's timer with the bottom: at TT the ring branch's nine delay cells read 46 ps a stage against 39 (REL4). The stages time SS and FF only; sign-off judges every corner.
- Sign-off counts a hardened block at zero power when the block's report key names a run made with `--only`, so the shift variant gives it the tile's shift power as `power.macro_mw`, written by the build from the tile's shift run (R28).

Estimates: the SRAMs have typical timing views only (derated 10%) and their power is what their models give plus 3.0 and 1.2 mW each, so every SRAM timing, power and drop figure is an estimate; so are the cluster's figures that rest on the tile's abstract and timing views rather than its layout (the routing check, the top's timing at the tile pins).

## Release 1.2

Release 1.2 is commit `8814170` (REL5). It recovered area at the top without giving away margin (R25): 9,652 repair and hold buffers at the top against 23,497 in 1.1, and 4,724 in the tile against 5,733. Its README's power split was wrong (tiles 106.77 mW where the run counted 53.97, R28), and its layout clocked every SRAM at every shift edge (R32).

## Cells

The plan counted about 27,000 cells a tile and 15,000 at the top, 231,000 in all. Placed and routed (`scripts/cell_breakdown.py` on the final layouts of REL6), without taps, endcaps and fill:

| kind | tile | top | cluster (8 tiles and the top) |
|---|---|---|---|
| logic | 14,245 | 12,677 | 126,637 |
| scan flip-flops | 5,426 | 5,150 | 48,558 |
| clock gates | 622 | 56 | 5,032 |
| clock tree | 154 | 611 | 1,843 |
| hold buffers | 1,378 | 3,461 | 14,485 |
| repair and port buffers | 3,241 | 5,899 | 31,827 |
| **cells** | **25,066** | **27,854** | **228,382** |
| taps, endcaps, fill (physical only) | 79,895 | 637,843 | 1,277,003 |

The tiles come in under plan and the top 12,854 over it: its hold buffers (3,461), its repair and port buffers (5,899, among them the port buffers that sign-off asks for and scan enable's planned tree) and its clock tree (611, with the SRAM clock trunks). `make reports-buffers` traces each buffer to the nets it serves; R25 says what each class is for.

## Using the repository

| command | what it does |
|---|---|
| `make check` | the quick test that CI runs (`.ci/run`): the model's and the scripts' tests, the FP and tile unit tests, the four-state reset check, the sign-off command's lock, design, bench and coverage checks on both levels and its mutant check on the cluster, synthesis and placement of the tile, equivalence of the placed tile with the RTL, the early sign-off of both levels, and the floorplan check |
| `make synth-tile`, `make synth-cluster` | synthesis of one level |
| `make place-tile` and the later stages | the layout flow, stage by stage (`flow/`) |
| `make -k -j2 signoff THREADS=8` | the release run (`make signoff` alone runs the same steps one after the other, about three times as long): every level from a clean checkout to GDS, ECO included, then the sign-off command on both levels and their shift-power variants and the project's own checks; each step's status goes to `build/signoff/status` and the run ends with the failed steps. `SIGNOFF_RECORD=--record` records moved figures in `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and scan chain definitions of both levels, each checked (see the integration notes) |
| `make reports` | static IR drop and hold reports of both levels and flat, the buffer accounting, the power split and the tile's timing model against the flat check, from the final layouts and sign-off runs |
| `make reports-skew`, `make crosstalk` | the flat clock skew of each tile to the top at SS and FF, and the crosstalk bound of both levels and flat; both miss their aims today (R29, R30) |

Sign-off is the installed `signoff` command (configured in `signoff/`); the project needs it and does not copy or wrap its checks. The project's own scripts in `scripts/` cover what it does not measure: the scan shift simulation of every chain, the four-state reset check, flat timing across the hierarchy with the SRAM clock window and the SRAMs unclocked in shift, the summed drop of both levels, SLVT share, chain balance and the floorplan targets. The tools that synthesize, place and route, simulate and check equivalence are named only in [tools/](tools/README.rst), with their versions and the step each runs. Python 3.11 with pytest and numpy runs the model and the scripts' tests.

## RTL freeze

The RTL was frozen at commit `8eb0a7a`. One change followed, for power: a clock gate in front of each SRAM port (commit `b1c55d6`), since the SRAMs' models charge their clock pins on every edge and the workload enables a port in 6 to 10% of the cycles (R19). The outlines at freeze are locked limits (`die_area_um2`).

## Documents

- [Specification](doc/specification.rst): the design, its arithmetic, schedules, clocks, floorplan, power grid and budgets.
- [Interface specification](doc/interface.rst): ports, protocols, registers and what happens when requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the tests that cover them.
- [Integration notes](doc/integration.rst): hand-off views, supply, clocks, port budgets, test and resets.
- [Runs](runs/README.rst): every run that decided something.
