# Malkoha-BCG cluster

Malkoha-BCG is one cluster of a dataflow CFD and reservoir-simulation accelerator: eight solver elements (tiles) that run BiCGSTAB on a seven-point stencil in FP32, each on its own 64-point column, with the scalar unit, the link stages, the load/unload stream, the register ring and 32 SRAMs at the top. It is built on ASAP7 for 900 MHz, hardened as a tile placed eight times and a cluster top: 228,372 cells in all (25,084 a tile, 27,700 at the top) on 452.7 x 229.0 um.

![Cluster layout: the eight tiles as their L (grey), the SRAMs in the notches (magenta), flip-flops (red) and other cells (yellow) in the channels and borders](doc/layout.png)

Every figure below comes from release 1.6, commit `0d8ca4e`, built from a clean checkout by one `make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record`, with `make handoff`, `make reports`, `make doc-picture`, `make reports-skew` and `make crosstalk` in the same build (REL9 in [runs/](runs/README.rst)), unless another run is named; later commits change only documents, records and the ring clock's test and its tool session. **The tile is signed off** (`SIGNOFF PASS`). **The cluster is not signed off**: its sign-off is `SIGNOFF OPEN` with one open item, the macro check, which judges the SRAMs in the tiles' notches by the tiles' bounding boxes (a fault of the check, with `flow/check_floorplan.py` in its place); its other 28 checks pass. Every step of `make signoff`, the project's own checks among them, passes, and so do `make handoff` and `make reports`.

| target | limit | measured |
|---|---|---|
| setup at SS, 1.111 ns, 30 ps uncertainty, 5% OCV | slack >= 0 (release aim +30 ps) | tile +57.0 ps; cluster +46.6 ps (sign-off) |
| hold, 8 ps uncertainty, every mode at SS, TT and FF | slack >= 0 (release aim +5 ps) | tile +7.9 ps; cluster +9.1 ps (sign-off) |
| test modes (shift, capture) | slack >= 0 | tile and cluster met at SS, TT and FF (sign-off) |
| SRAM setup and hold checks | derated 10% with their delays | 55 ps each in every timer that reads the cluster's constraints |
| flat timing across the hierarchy | slack >= 0 | setup +47.1 ps at SS; hold +7.5 ps at FF and +18.4 ps at SS in every mode; hold at every SRAM pin +41.9 ps; no clock at the 56 SRAM clock pins in shift |
| cluster's timing model against sign-off at its ports | within 10 ps of optimism | 56 port groups at SS and FF within it (`make handoff`) |
| tile's timing model against the flat check at its pins | none (aim within 5 ps) | 32 of 32 port groups within 5 ps at SS and FF (`make reports`) |
| SRAM clock lead over the tile's registers | 60 ps at FF to 170 ps at SS, 5 ps inside each | 70.7 ps at FF to 163.5 ps at SS in the flat check |
| each tile's clock skew to the top's link registers, SS to FF | none (aim: moves at most 10 ps) | moves 1.5 to 19.2 ps; four tiles over 10 ps (`make reports-skew`); missed |
| crosstalk bound (coupling doubled late, removed early) | none (aim slack >= 0) | setup at SS: tile -50.6 ps, cluster -154.6, flat -206.6; hold at FF, worst mode: tile -40.3, cluster -65.0, flat -88.7 (`make crosstalk`, all 18 sessions); missed |
| repair and hold buffers | top at most 14,000, tile fewer than 5,748 | top 9,459, tile 4,582 (`make reports`) |
| issue cycles of one iteration, two lanes | at most 768 | 768, checked by the testbench |
| reduction hop through a tile | at most 6 cycles | 5 |
| SLVT share | at most 35% | tile 2.4%, top 2.5% |
| tile utilization over the L | 58% | 59.88% placed |
| channels between tiles | at most 12 um | 10.368 and 10.8 um |
| skew within a shift phase | at most 100 ps | 19.0 to 64.5 ps at SS, 13.7 to 44.1 ps at FF (extracted, `scripts/phase_skew.py`) |
| scan chains, balance within 10% | 16 per tile, 8 at the top | tile 16 of 339 to 340; top 8 of 643 to 644; strings of 2,712 to 2,720; all shift a pattern through |
| scan enable from the port to the last scan flip-flop | within one shift period (5 ns) | 842 ps (top tree) + 314 ps (tile tree) at SS |
| static IR drop, functional | tile 0.7%, top 1.7% | tile 0.28%; top 1.01% (VDD), 1.01% (VSS) |
| static IR drop, shift with random chain data | tile 0.7%, top 1.7% | tile 0.32%; top 0.69% (VDD), 0.50% (VSS) |
| summed IR drop at 1.25 times the power | 3% | 1.60% functional (VDD), 1.26% shift (VDD) |
| routing check at the tiles' pins | no marker | 0 |
| DRC | clean | tile and cluster clean |
| coverage of lines and branches | 90% | tile 97.7% and 95.5%; cluster 97.9% and 96.0% |
| mutants caught, all / control | 85% / 70% | tile 100% / 85%; cluster 96.7% / 80% |
| die area at RTL freeze | tile 9,952 um2, cluster 103,659 um2 | 9,951.7 and 103,658.4 um2 |
| power at TT, functional workload (shift run) | none | tile 6.61 mW (7.76); cluster 130.06 mW (125.91): top's own cells 9.55 (6.95), tiles 52.85 (62.04), SRAMs 14.87 from their models (4.12) and 52.80 added (52.80) |

## Status

- **Tile: signed off** (`SIGNOFF PASS`, 27 items, every mode at SS, TT and FF), and its shift-power variant passes power and IR.
- **Cluster: not signed off** (`SIGNOFF OPEN`: 28 items pass, macros open). Its shift-power variant passes power and IR.
- `make signoff` passes all 18 of its steps. `make handoff` and `make reports` pass.

Open in `signoff/pending`:

- `cluster:macros` (`tool:`): sign-off's macro check judges the 32 SRAMs in the tiles' notches by the tiles' bounding boxes and counts 32 overlaps, also when the kit's technology LEF is given an OVERLAP layer and the tile its L on it. `flow/check_floorplan.py` stands in and passes (every SRAM in its notch, 4 um at every pin edge, no row or cell on a tile or SRAM).

Missed aims and weak points:

- The crosstalk bound misses at both levels and flat (R29): with the coupling doubled for late and removed for early arrivals, setup misses at SS and hold at FF by tens of picoseconds, mostly on the clock trees and on long data nets of small drivers. With the same coupling on both sides of a check, release 1.6 still misses setup by 32.4 ps in the tile and 87.0 ps at the top, and hold by 15.2 ps in the tile and 10.0 ps at the top. On release 1.3 the top's setup bound fell on the broadcast trees from the scalar and stream units into tiles 3 to 5, which double spacing would clear by the bound's own estimate; that was not built (R34), and where the bound falls on release 1.6 was not traced.
- Four tiles' clock skew to the top's link registers moves by 11.8 to 19.2 ps from SS to FF (tiles 1, 4, 6 and 7; R30 for the cause): the branches balanced on placement estimates move apart on the routed wires. An ECO trim of the group roots on extracted wires brought every estimated move under 5.3 ps in a trial, at 369 more hold cells, and was not merged (R33).
- The layout tool's timer takes a port budget's reference register at its late arrival for a hold check, with common-path credit only for the part of its clock path that it shares with the launching register; sign-off's timer and OpenSTA read the same port against the reference's early arrival (REL8, REL9). The project's checks hold to the layout tool's reading, so a reference in another branch of the tree costs hold at the ports in those checks: the test modes' ring domain clock (`scan_clk0_ring`) keeps the references in the ports' own branches.
- The top's SLVT share rose from 0.6% in release 1.5 to 2.5% (692 cells, 386 of them rebuffers), far inside the limit of 35%; which repair step chose them was not traced (REL9).
- The flat check's joint-input timing slowed the FMA paths in four tile instances only; why those four was not found (R26).
- The load and scalar broadcasts and the unload and status returns keep repair's buffers (a buffer every 63 um against a derived optimum of 137 to 190 um on the upper layers); planned trunks were not built (R25).
- The layout tool's timer loads each cell input with the top of its capacitance range, sign-off's timer with the bottom (REL4). The stages time SS and FF only; sign-off judges every corner.
- Sign-off counts a hardened block at zero power when the block's report key names a run made with `--only`, so the shift variant gives it the tile's shift power as `power.macro_mw`, written by the build from the tile's shift run (R28).

Estimates: the SRAMs have typical timing views only (derated 10% on delays and checks) and their power is what their models give plus 3.0 and 1.2 mW each, so every SRAM timing, power and drop figure is an estimate; so are the cluster's figures that rest on the tile's abstract and timing views rather than its layout (the routing check, the top's timing at the tile pins).

No ECO script or patch stands outside the flow: each release is a new run from RTL, and the flow's own ECO stage (`flow/eco.tcl`) is part of it. Earlier releases build from their commits: 1.5 `e59cb09` (REL8), 1.4 `7e8e905` (REL7), 1.3 `decdca4` (REL6), 1.2 `8814170` (REL5).

## Cells

The plan counted about 27,000 cells a tile and 15,000 at the top, 231,000 in all. Placed and routed (`scripts/cell_breakdown.py` on the final layouts of REL9), without taps, endcaps and fill:

| kind | tile | top | cluster (8 tiles and the top) |
|---|---|---|---|
| logic | 14,278 | 12,584 | 126,808 |
| scan flip-flops | 5,426 | 5,150 | 48,558 |
| clock gates | 622 | 56 | 5,032 |
| clock tree | 160 | 443 | 1,723 |
| hold buffers | 1,334 | 3,641 | 14,313 |
| repair and port buffers | 3,264 | 5,826 | 31,938 |
| **cells** | **25,084** | **27,700** | **228,372** |
| taps, endcaps, fill (physical only) | 80,489 | 638,324 | 1,282,236 |

The tiles come in under plan and the top 12,700 over it: its hold buffers (3,641), its repair and port buffers (5,826, among them the port buffers that sign-off asks for and scan enable's planned tree) and its clock tree (443, with the SRAM clock trunks). `make reports-buffers` traces each buffer to the nets it serves; R25 says what each class is for.

## Using the repository

| command | what it does |
|---|---|
| `make check` | the quick test that CI runs (`.ci/run`): the model's and the scripts' tests, the FP and tile unit tests, the four-state reset check, the sign-off command's lock, design, bench and coverage checks on both levels and its mutant check on the cluster, synthesis and placement of the tile, equivalence of the placed tile with the RTL, the early sign-off of both levels, and the floorplan check |
| `make synth-tile`, `make synth-cluster` | synthesis of one level |
| `make place-tile` and the later stages | the layout flow, stage by stage (`flow/`) |
| `make -k -j2 signoff THREADS=8` | the release run (`make signoff` alone runs the same steps one after the other, about three times as long): every level from a clean checkout to GDS, ECO included, then the sign-off command on both levels and their shift-power variants and the project's own checks; each step's status goes to `build/signoff/status` and the run ends with the failed steps. `SIGNOFF_RECORD=--record` records moved figures in `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and scan chain definitions of both levels, each checked (see the integration notes) |
| `make reports` | static IR drop and hold reports of both levels and flat, the buffer accounting, the power split and the tile's timing model against the flat check, from the final layouts and sign-off runs |
| `make reports-skew`, `make crosstalk` | the flat clock skew of each tile to the top at SS and FF, and the crosstalk bound of both levels and flat; both miss their aims on release 1.6 (R29, R30, REL9) |

Sign-off is the installed `signoff` command (configured in `signoff/`); the project needs it and does not copy or wrap its checks. The project's own scripts in `scripts/` cover what it does not measure: the scan shift simulation of every chain, the four-state reset check, flat timing across the hierarchy with the SRAM clock window and the SRAMs unclocked in shift, the summed drop of both levels, SLVT share, chain balance, skew within a shift phase and the floorplan targets. The tools that synthesize, place and route, simulate and check equivalence are named only in [tools/](tools/README.rst), with their versions and the step each runs. Python 3.11 with pytest and numpy runs the model and the scripts' tests.

## RTL freeze

The RTL was frozen at commit `8eb0a7a`. Three changes followed. A clock gate stands in front of each SRAM port (commit `b1c55d6`), since the SRAMs' models charge their clock pins on every edge and the workload enables a port in 6 to 10% of the cycles (R19). The scalar unit ends a solve only once no chain token waits in one of the cluster's six exit link stages (commit `eb76902`). A dot bank's local value stays ready until its next fold starts, so a bank can be reduced twice without a sweep between (commit `a16e04d`). The outlines at freeze are locked limits (`die_area_um2`).

## Documents

- [Specification](doc/specification.rst): the design, its arithmetic, schedules, clocks, floorplan, power grid and budgets.
- [Interface specification](doc/interface.rst): ports, protocols, registers and what happens when requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the tests that cover them.
- [Integration notes](doc/integration.rst): hand-off views, supply, clocks, port budgets, test and resets.
- [Runs](runs/README.rst): every run that decided something.
