R09: Cluster global route: stopped on overflow
==============================================

The route stage stops before detailed routing when global routing leaves any
overflow. On the 08:04 netlists (tile and cluster), first run::

    Total          8677122       1506793           17.37%             6 /  3 / 3353
    tightest area (215.5, 6.8) (217.7, 9.1) um: 360% of what detailed
    routing can fill; 6.5% of the die above 100% (the router's summary)

2,128 of the 2,168 congested gcell edges are horizontal, in two places: the
south border (6.48 um tall) from x = 180 to 330, and x = 200 to 240 from the
south border up to y = 110 (tile 1's east edge and the middle channel). The
named nets there are the load stream (s_axis_tdata, 1,000 entries), the ring
and the clock nets. The load and unload streams' ports lie along the south
edge from x = 200 to 330 and climb the 10.4 um middle channel, where the
ring node and the links between tiles 1 and 2 also sit; the south border's
about 400 horizontal tracks also carry the row-0 tiles' south-edge buses.
The trial route of the placement stage showed the same area (overflow 1,547
on the 07:38 netlist, 16,534 on the 08:04 one).

The last run (same netlists, tile views after the slew repair) overflowed by
5,596, tightest at (216.6, 43.3), 551%: the same two places.

Not fixed: it needs a floorplan change (stream ports at the middle channel's
mouth or a taller south border and a wider middle channel), which is outside
the layout stages. Detailed route, final, GDS and views of the cluster were
not run.
