R28: Power split, and the tiles' shift power at the cluster
===========================================================

The chip multiplies the cluster's power by 256, so it needs the cluster's
figure split by where it comes from, in both modes. Release 1.2 (REL5,
commit ``8814170``) gave that split wrongly, and its shift variant counted
the tiles with their functional power. Both are fixed here. The layouts are
REL5's, copied into this build, and every run named below reads them.

How the cluster's power is made up
----------------------------------

The cluster's power check runs the timer on the final netlist and then adds
two things that the timer does not see. Each tile copy counts with the
power of the tile's own sign-off run, and each SRAM gets the specification's
3.0 mW (64x256) or 1.2 mW (64x64) on top of what its model gives. The notes
of REL5's cluster run say so::

    each bcg_tile counts with the 6.746 mW of its own run
    the power of fakeram7_64x256, fakeregfile_64x64 is only what Liberty and
    power.macro_mw state, if anything, so power and IR drop are estimates

``power/instances.tsv`` holds the timer's figures from before the additions:
every ``bcg_tile`` row is 0.0, and the 32 SRAM rows sum to 14.87 mW (their
clock pins and leakage).

Cause
-----

``scripts/power_split.py`` took the tiles as ``macro_power_mw`` less the
SRAM rows, 121.64 - 14.87 = 106.77 mW. That remainder holds the SRAMs'
52.80 mW of added power as well as the tiles' 53.97 mW (8 x 6.746). The
README, REL3 and the integration notes carry 106.77 mW of tiles.

The shift variant (``-D variant=shift``) changes only the workload and the
mode. The tile copies still counted with the functional 6.746 mW (its note
reads as above), where the tile's shift run gives 7.788 mW
(``build/signoff/tile-shift``). The cluster's shift power, and the current
behind its shift drop, lacked 8 x 1.042 = 8.34 mW.

Fix
---

``scripts/power_split.py`` now reads each part where the run states it: the
timer's rows, the note on each hardened block's own run (or
``power.macro_mw``, see below), and ``power.macro_mw`` from the run's
configuration, which it is given with the run. It fails on a missing file,
figure or note, on a note or row that it can't read, and when the parts do
not make up ``power_mw`` and ``macro_power_mw`` within 0.01 mW. Its cases in
``tests/cases/power`` carry tiles and SRAMs with added power, and a run
without the note on the tiles must fail.

For the shift variant we first gave the tile's ``[[macro]]`` a ``report``
key, set by make to the tile's shift run. Sign-off took the key without an
error, but that run is ``--only power,ir`` and ends ``SIGNOFF PARTIAL``, and
the cluster's power check then counted every copy at zero
(``build/signoff/cluster-shift-reportkey``)::

    PASS  power        8 of 8 items passed, 364 s
            note: the power of fakeram7_64x256, bcg_tile, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 846 s
    figures: power_mw=94.125

Its drop passed at 1.0186% (VDD) and 0.68286% (VSS), lower than before, and
``scripts/ir_sum.py`` passed it too. The power split is what catches it::

    power_split: FAIL, build/signoff/cluster-shift-reportkey/report.json: no note counts bcg_tile with its own run or with power.macro_mw

Whether the key works when it names a run that ended ``PASS`` was not
tried. The key was taken out again. Instead, ``make signoff-cluster-shift``
now writes ``build/signoff/cluster-shift.toml`` with
``scripts/block_power.py``: a configuration that includes
``signoff/cluster.toml`` and sets ``power.macro_mw.bcg_tile`` to the tile's
shift run's ``power_mw``. The script fails unless that run's power check
passed. The variant runs on that file, and the power split reads the same
file for the shift run.

Power at TT
-----------

``scripts/power_split.py`` on REL5's runs (the workload, and the shift run
before) and on this build's shift run (after), in mW. The tiles' figure is
eight copies of the power in brackets, which is the tile's own run: REL5's
``tile`` on the workload, and its ``tile-shift`` after the fix.

==========================  ==============  ============  ==============
part                        workload        shift before  shift after
==========================  ==============  ============  ==============
top's own cells             9.56            7.07          7.07
tiles (8 copies)            53.97 (6.746)   53.97 (6.746) 62.31 (7.788)
SRAMs, models               14.87           34.25         34.25
SRAMs, added                52.80           52.80         52.80
cluster                     131.20          148.10        156.43
==========================  ==============  ============  ==============

The SRAMs' models give more in shift although their clocks stay gated: their
Liberty charges every toggle of the address, data and mask pins, and the
tiles' port registers, being scan flip-flops, shift chain data onto those
pins. The share of each pin was not traced.

Static IR drop, shift
---------------------

The shift variant on this build's configuration
(``signoff run -j 8 build/signoff/cluster-shift.toml -D variant=shift
--only power,ir --out build/signoff/cluster-shift``), then
``scripts/ir_sum.py``::

    PASS  ir           2 of 2 items passed, 956 s
    drop/VDD 1.0993 % (at most 1.7), 7.7 mV at u_vec4_1.u_macro (429.556, 207.072)
    drop/VSS 0.77014 % (at most 1.7), 5.39 mV at u_vec7_1.u_macro (91.3, 207.072)
    figures: power_mw=156.43
    shift  pass  VDD: (0.329% tile-shift + 1.099% cluster-shift) x 1.25 = 1.785% (at most 3%)
    shift  pass  VSS: (0.187% tile-shift + 0.770% cluster-shift) x 1.25 = 1.196% (at most 3%)

=====================================  =============  =============  =========
figure                                 before (REL5)  tiles at zero  after
=====================================  =============  =============  =========
power, shift                           148.10 mW      94.12 mW       156.43 mW
drop/VDD, top (limit 1.7%)             1.0884%        1.0186%        1.0993%
drop/VSS, top                          0.7586%        0.6829%        0.7701%
summed at 1.25 times, VDD (limit 3%)   1.771%         1.684%         1.785%
summed at 1.25 times, VSS              1.182%         1.087%         1.196%
=====================================  =============  =============  =========

The worst node is the same in all three. Static drop is linear in the
currents, and the three runs differ only in the tiles' current, so each
node's voltage after the fix should be ``V0 + k (V1 - V0)`` of the other
two runs' ``ir/NET.voltage.csv``, with k = 7.788 / 6.746. That estimate,
made while the run waited for the machine, gave 1.0992% and 0.7703%,
within 0.0002% of the run.

What was not checked
--------------------

- The whole ``make signoff`` was not run. The rule was read with
  ``make -n``, and its two commands were run by hand on the copied build.
- The functional cluster run was not repeated: only the split of its
  figures changed.
- Whether the tile's ``report`` key works when it names a run that ended
  ``PASS`` was not tried, so the cause of the zero (the ``PARTIAL`` verdict
  or something else of the ``--only`` run) is not isolated.
- ``scripts/ir_sum.py`` passed the run with the tiles at zero, and
  ``make signoff`` does not run the power split (``make reports`` does), so
  such a run would pass every step of ``make signoff``.
- The tile's shift power is that of ``u_tile0`` in the cluster bench, the
  tile's bench instance, and counts for all eight copies. Under random
  chain data the copies should draw alike, but this was not measured.
- The SRAMs' power is their models' plus the specification's estimates, so
  every figure here that includes them is an estimate.
- The tile's shift figure rests on REL5's tile layout. A change to the
  tile's power moves every figure above through its run.
