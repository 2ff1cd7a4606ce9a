Tile timing against flat timing
===============================

In release 1.2 the tile's sign-off read +52.9 ps of setup at SS and flat timing +32.8 ps, and the gap had been taken
for what flat timing reads inside the placed tiles. We traced both figures on the layouts of run signoff-06 at their
own period of 909.1 ps, with ``scripts/path_slacks.tcl`` at the tile alone and flat.

.. code-block:: text

   timing                                   parasitics            worst setup at SS  path
   tile sign-off                            sign-off's extraction      +52.9 ps      x_one_q[0] -> tree_sum_q[25]
   tile alone, flow's timer                 sign-off's extraction      +50.8 ps      x_two_q[3] -> tree_sum_q[19]
   tile alone, flow's timer                 flow's extraction          +43.6 ps      x_two_q[3] -> tree_sum_q[19]
   flat, inside the tiles                   flow's extraction          +43.6 ps      same path, all 16 tiles
   flat, worst                              flow's extraction          +32.8 ps      prim_valid -> u_bins.fill_open

Two things make up the 20 ps. Flat timing's worst path is not inside a tile at all. It is the primitive port's path
into the bin control, which the top's own sign-off reads at +29.0 ps. Inside the tiles flat timing reads every path
exactly as the tile alone does with the same parasitics, to 0.1 ps and in every one of the 16 instances. The top
tree's insertion of about 300 ps and its 5% derate lie on the common part of launch and capture inside a tile, and
clock reconvergence pessimism removal takes them out again, so the tile's constraints need no latency or derate of
the top's tree.

The 9.3 ps that remain come from the parasitics. Flat timing in ``make checks`` reads the flow's own extraction of
the final layouts, and sign-off extracts afresh. Over the tile's 23,726 nets the flow's file holds 24.64 pF against
sign-off's 22.46 pF, 9.7% more. With sign-off's file read into the same timer, the tile alone gives +50.8 ps, and
+52.4 ps on sign-off's own worst path, so the timers differ by 0.5 to 2 ps. Both extractions read the platform's
rules file, so the capacitance differs between the two extractors, and the flow's errs on the safe side.

We kept the constraints. The tile's repairs keep a setup margin of 25 ps, which covers the extraction's 7 to 9 ps,
and flat timing stays the stricter of the two figures for the tile's paths. At 800 ps the 1.25 GHz layout gives
the same picture (run speed-03).
