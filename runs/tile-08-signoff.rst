Tile, second whole sign-off run
===============================

After the stitch stage stopped putting brackets into the names of the scan-output inverters (tile-07), the tile was rebuilt from the stitch stage on and run whole again, with ``--record``, at commit 08e7e5e. It took 24.6 minutes with ``-j 8``.

Every check passed. The run still ended in FAIL, because the pending rows for parasitics, power, IR and the record stood over checks under which nothing failed any more.

.. code-block:: text

   PASS  parasitics   (3 of 4; the fourth item is the pending row)
   PASS  power        (3 of 4)  note: activity comes from a run without cell delays
   PASS  ir           (2 of 3)  note: static, with ideal supplies: VDD over its 21 pin shapes on M6
   SIGNOFF FAIL zpe_tile (not signed off): 23 passed; failed: power, ir, parasitics, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-08
   * - setup slack, func SS / TT / FF
     - +32.6 / +134.5 / +164.3 ps
   * - hold slack, func SS / TT / FF
     - +22.2 / +12.6 / +5.2 ps
   * - mean clock latency, skew at port registers, clock slew
     - 147.8 ps, 8.4 ps, 34.8 ps
   * - power at TT on the workload
     - 14.5 mW (clock 2.0 mW, leakage 0.04 mW)
   * - static IR drop
     - 0.43% (3.0 mV), limit 0.5%
   * - coverage of lines and branches
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7%, 80%

The rows were removed, and the figures went to ``runs/signoff.csv``. The command was ``signoff run signoff/zpe_tile.toml -j 8 --record``.
