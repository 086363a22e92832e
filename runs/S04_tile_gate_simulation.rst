S04: gate simulation of the tile on the final bench
===================================================

The gate-level shift runs of S02 had failed with "register ring: no frame came back" on a bench that was still being changed. On the bench of commit 66fded4, ``signoff run signoff/tile.toml --only gatesim`` ran every bench run on the synthesized and the final netlist of the tile, from three random starts and from all ones:

.. code-block:: text

    FAIL  gatesim      24 of 25 items passed, 730 s
            fail pending/*test=shift: nothing fails under the pending row tile:gatesim:*test=shift: remove the row

Every run passed; the one failing item was the pending row itself, which is now removed.
