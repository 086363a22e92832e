R04: Tile clock tree: gated branches
====================================

The first tree (BUFx12 root, BUFx4/8/12, a skew bound of 20 ps, clock gates barred
from sizing) put a BUFx12 behind each of the 622 ICGx1 gates, since an x1 gate
could not meet the leaf slew aim of 32.6 ps. Gated registers came out up to
140 ps late::

    latency 249.2 - 350.9 ps, skew 101.6 ps (the tree builder's summary)
    clockgate$_458/GCLK (ICGx1)  88.44 ps, then clkbuf_0__05901_/Y 58.29 ps
    hold func_slow -139.9 ps at g_fifo[1].u_fifo.even_bank[1][15]/D (input port path)

Fix: clock gates may be sized (ICG* left out of the dont-use list) and the
leaf slew aim is 50 ps (the tree builder's aim; about 40 ps at TT against the 60 ps
limit). The tree then needs no buffer behind the gates.

==================  ==============  =============
                    before          after
==================  ==============  =============
clock buffers       811             200
latency at SS       262-368 ps      208-236 ps
worst hold (SS)     -139.9 ps       -55.9 ps
hold buffers        4,840 (capped)  2,584
==================  ==============  =============

Freeing the platform's HB delay cells for hold repair (every input has a hold
budget of 0 in the test modes) then cut the hold buffers to 1,453.
