R31: The tile's power against release 1.1, and its clock tree's leaves
======================================================================

On the functional workload at TT the tile draws 6.746 mW in release 1.2
(REL5) against 6.499 mW in release 1.1 (REL2), 0.247 mW more with 885
fewer cells, and its clock tree holds 229 cells against 160. This record
splits the rise by cause from sign-off's per-instance power of both
releases, finds why the tree grew, and changes the tree stage so that it
builds 147 cells, which takes 0.107 mW off the tile.

Builds
------

Release 1.1's per-instance power was not kept, so its tile was built again
from a worktree of commit ``24b550c`` (``make build/tile/final.odb
THREADS=8``, as REL2 built it; synthesis ran again and gave the same
netlist as release 1.2's, byte for byte). Its layout is REL2's: 5,733
repair and hold buffers, 1,764 of them hold cells, and sign-off's power
check (``--only power``) gave 6.4989 mW, the figure in ``signoff.csv``.
Release 1.2's figures are REL5's sign-off run. Release 1.2's stages from
the clock tree on were also run again at ``THREADS=4`` on REL5's placed
database; the final DEF has REL5's checksum (``29ed6c16...``), so REL5's
sign-off figures are those of this branch's starting point at 4 threads.

The placement stage gives the same database in both releases (``place.def``
is equal byte for byte). Everything that differs in the tile comes from the
clock tree, route and final stages.

Where the 0.25 mW went
----------------------

``instances.tsv`` of both power runs, each instance put in a class by its
name and cell (tree cells ``clkbuf*`` and ``clock_root_delay*``; scan
enable's buffers traced from its port through buffers and inverters in the
final DEF), then the SLVT cells' part measured by swapping every SLVT cell
for its LVT twin in an OpenROAD session on the same layout, parasitics and
activity (the session gave sign-off's totals to 0.1 uW before the swap).

=====================================  ==========  ===========================================
cause                                  mW          how measured
=====================================  ==========  ===========================================
clock tree: 69 more cells, BUFx4        +0.147     tree cells' power, 1.2 less 1.1: internal
leaves, their input pins and wire                  +0.112, switching +0.035 (less the SLVT
                                                   gates' pins below), leakage +0.000
SLVT cells (339 to 765)                 +0.097     swap to LVT in each release: 0.174 mW in
                                                   1.2, 0.077 in 1.1; of the rise, clock gates
                                                   +0.084, their clock pins on the tree
                                                   +0.010, logic and repair +0.003
clock gates' sizes (beside Vt)          +0.005     clock gates' class less their SLVT part
logic (55 more cells, other sizes)      +0.039     logic class less its SLVT part, nearly all
                                                   switching (+0.040)
flip-flops                              -0.007     flip-flops' class less their SLVT part
repair buffers (1,528 to 1,380)         -0.021     repair class (``rebuffer*``, ``split*``
                                                   and the like)
hold cells (1,764 to 1,434)             -0.011     hold class
port buffers                            -0.001     ``input*`` and ``output*``
scan enable (853 to 321 buffers)        +0.000     the net is constant in the workload: their
                                                   leakage alone, 0.4 uW to 0.8 uW
**total**                              **+0.247**  6.4989 to 6.7463 mW, sign-off
=====================================  ==========  ===========================================

By kind the rise is internal power +0.177 mW, switching +0.058 mW and
leakage +0.012 mW (0.044 to 0.056 mW, of which SLVT cells +0.012). The
clock network accounts for the whole rise: the tree's extra cells and the
clock gates' SLVT twins, which draw internal power on every clock edge,
come to +0.246 mW, and the logic's +0.039 mW is about offset by the fewer
repair and hold cells.

The SLVT cells did not come mainly from the route stage's 80 ps setup
margin. After the clock tree stage the tile already holds 641 SLVT cells
in release 1.2 against 326 in release 1.1, 479 of them clock gates (194);
the route stage then adds 124 (13 in 1.1). The clock gates are swapped by
the tree stage's setup repair. In release 1.2 that repair starts from a
netlist that the stage's incremental placement no longer repairs (R25),
which may be why it swaps more, but that was not traced. The SLVT part of
the logic and repair cells, where the route stage's 124 come in, rose by
about 3 uW.

Why the tree grew
-----------------

The tree command is the same in both releases. A probe saved each
release's database just before the tree and built the tree on it alone:
release 1.1's gave 158 buffers and release 1.2's 227, as in the stages.
The difference is in the leaves::

    release 1.1   158 buffers: BUFx12 32, BUFx8 126; 139 leaves
    release 1.2   227 buffers: BUFx12 30, BUFx8 122, BUFx4 75; 184 leaves

In release 1.2's final layout 64 leaves are BUFx4 with 5 to 16 pins each.
The stage's incremental placement differs between the releases, since
release 1.2 keeps the netlist there (R25), but the count does not follow
the placement in any simple way. On release 1.2's stage with release 1.1's
placement setting (the mixed placement below) the same command built 142
buffers, and on release 1.1's placement with the tree's timing turned off,
221. A limit on the pins of a leaf made the count swing as much::

    pins a leaf   1.1   1.2   mixed
    24            198   208   172
    28            211   156   217
    32            208   154   218
    40            208   164   221

With BUFx4 taken out of the list the three gave 159 to 161, and with the
sink clusters sized for a BUFx12 (``-sink_clustering_buffer``) 144, 145
and 145, at the same slew (37.6 to 39.1 ps at the registers) and with no
more skew. The builder chooses the leaf cell per placement, and a BUFx4
leaf, which drives about a third of what a BUFx12 leaf does at 38 ps, makes
more leaves and more buffers above them. The stage now sizes the clusters
for a BUFx12 (``flow/cts_tile.tcl``); the builder still uses BUFx8 for the
lightly loaded leaves.

Trial
-----

The tile's stages from the clock tree on were run at ``THREADS=4`` on
REL5's placed database with the new command (the committed script differs
only in its comment), then sign-off's timing and power checks (``--only
timing``, ``--only power``). The route stage keeps its 80 ps setup margin.

``cts_tree.rpt``::

    Total number of Buffers Inserted: 145.
    Total number of Sinks: 5426.
    Buffers used:
      BUFx12_ASAP7_75t_L: 73
      BUFx8_ASAP7_75t_L: 72

``clock_latency.txt`` (final stage)::

    registers slow mean 370.1 min 363.4 max 380.7 count 5426
    registers fast mean 202.4 min 197.8 max 208.8 count 5426
    registers_late slow mean 395.9 min 389.1 max 407.4 count 5426
    registers_late fast mean 215.9 min 210.8 max 222.8 count 5426

Sign-off's power check on the trial and on release 1.1's rebuild::

    PASS  power        3 of 3 items passed, 1115 s
    figures: power_mw=6.6397
    PASS  power        3 of 3 items passed, 1188 s
    figures: power_mw=6.4989

Sign-off, worst slack in each mode and corner (ps)::

    func     SS setup 80.9 hold 17.8   TT 186.6 / 13.9   FF 242.1 / 8.0
    shift    SS setup 2583.0 hold 17.8 TT 2704.1 / 13.9  FF 2768.8 / 8.0
    capture  as shift

Sign-off's timing group passed on the trial (``--only timing``: slack,
clocks, electrical, sdc, constrained, exceptions, corners, parasitics)::

    PASS  clocks       15 of 15 items passed, 1972 s
    figures: period_ns=1.111 setup_slack_ns=0.080859 hold_slack_ns=0.008015 timed_endpoints=36630 exceptions=6 excepted_endpoints=0

=======================================  ======================  ======================  ==================
figure                                   release 1.2 (REL5)      this change (trial)     release 1.1
=======================================  ======================  ======================  ==================
tree cells (buffers and delay cells)     229 (227 + 2)           147 (145 + 2)           160 (158 + 2)
tree buffers BUFx4 / BUFx8 / BUFx12      75 / 122 / 30           0 / 72 / 73             0 / 126 / 32
leaf buffers                             184                     120                     139
tree wire at the tree stage              9,705 um                9,517 um                9,499 um
tree skew at SS at the tree stage        13.5 ps                 12.4 ps                 16.2 ps
register latency at SS, mean (spread)    372.7 ps (21.0)         370.1 ps (17.3)         371.4 ps (23.2)
register latency at FF, mean (spread)    204.4 ps (14.9)         202.4 ps (11.0)         201.5 ps (15.5)
setup at SS after the tree stage         +30.4 ps                +67.8 ps                +40.8 ps
setup at SS, sign-off                    +80.5 ps                +80.9 ps                +67.6 ps (REL2)
hold at FF, sign-off, func / shift       +7.5 / +6.9 ps          +8.0 / +8.0 ps          +6.1 ps (REL2)
clock skew, port skew, slew (sign-off)   20.9 / 12.4 / 29.6 ps   17.2 / 10.6 / 28.0 ps
repair and hold buffers                  4,724                   4,604                   5,733
hold cells                               1,434                   1,367                   1,764
power at TT, workload                    6.746 mW                6.640 mW                6.499 mW
=======================================  ======================  ======================  ==================

The spread is the registers' latency from the clk pin in the final stage's
session (``clock_latency.txt``), the tree's skew the tree builder's own
estimate when it has built the tree.

Sign-off's power check on the trial gave 6.6397 mW, 0.107 mW less than
release 1.2. By class against release 1.2: the tree -0.118 mW (82 cells
fewer), repair buffers -0.017, hold cells -0.001, the clock gates +0.021
(the tree stage's repair swapped 519 of them to SLVT, 40 more) and the
flip-flops +0.007. Of the 0.247 mW rise over release 1.1, 0.141 mW remains,
most of it, by the split above, the SLVT clock gates. With a cluster limit of 32 pins the first
trial drew 6.595 mW (154 tree buffers, 474 SLVT clock gates), but that
limit does not hold on other placements (above).

The cluster's tree is balanced against the tile's latency, which the
change moves by -2.6 ps at SS and -2.0 ps at FF (mean), so the cluster's
tree reaches the tiles' pins that much later. The flat check's SRAM lead
takes the tile's latest register at SS and its earliest at FF. Against the
tile's mean late arrival, the latest register at SS comes 1.5 ps earlier
(13.0 ps after the mean, now 11.5) and the earliest at FF 1.5 ps later (6.6
ps before the mean, now 5.1). With the SRAM clocks unmoved against the
mean, the greatest lead at SS falls and the least at FF rises by about
1.5 ps, both inward in REL5's window (67.4 ps at FF, 164.0 ps at SS); the
ECO stage trims the leads again in any case.

What went unchecked
-------------------

- The cluster was not built on the new tile, so the cluster's tree balance,
  the SRAM leads, the flat check and the tile's block views are not
  measured; the figures above are the tile's own. The lead estimate is
  arithmetic on ``clock_latency.txt``.
- Of sign-off only the timing and power checks ran on the trial; the
  routing, DRC, LVS, IR drop and shift-power runs did not.
- The route stage's setup margin of 80 ps may change; the tree was judged
  at the tree stage and after routing with that margin.
- Why the tree stage's setup repair swaps 479 clock gates to SLVT (519 in
  the trial) was not traced; they draw 0.08 mW more than in release 1.1.
- The switching part of the tree's rise is not split between wire and the
  extra buffers' pins: the probe's reading of net capacitance was too
  coarse to use.
- A cluster limit of 32 pins was tried first in full (154 tree buffers,
  6.595 mW, sign-off setup +81.4 ps and hold +8.0 ps at FF) and set aside,
  since the same limit gave 208 buffers on release 1.1's placement. A tree
  without BUFx4 (159 buffers) stopped at the route stage with 93 router
  markers left; it was not pursued. Clusters sized for a BUFx8 gave 163
  to 172 buffers on the three placements in the probe and were not built
  in full.
