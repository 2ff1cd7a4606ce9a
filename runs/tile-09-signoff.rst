Tile, signed off
================

With the four pending rows of tile-08 removed, the third whole ``signoff run signoff/zpe_tile.toml -j 8`` on the same routed tile, at commit 5245fe3, ended in SIGNOFF PASS. It took 24.7 minutes.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS zpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures are those of tile-08 and stand in ``runs/signoff.csv``: setup +32.6 ps at SS, hold +5.2 ps at FF, 0.43% static IR drop, 14.5 mW on the workload at TT, 100% line and branch coverage and 29 of 30 mutants caught. The checks that were not applicable have nothing to judge in the tile: it holds no macro, the kit has no antenna rules, and no view, goal, fault or frozen start is listed for it.
