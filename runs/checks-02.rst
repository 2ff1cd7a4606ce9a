Own checks on the routed levels
===============================

``make THREADS=4 checks`` ran on the final views of both levels in ``build/``: the routed tile of tile-08 and the routed top of top-08, at commit 5245fe3. All nine checks passed, in about five minutes.

.. code-block:: text

   PASS timing (183 s)
   PASS hold-buffers (2 s)
   PASS vt (1 s)
   PASS utilization (12 s)
   PASS tile-links (6 s)
   PASS scan-tile (3 s)
   PASS scan-top (15 s)
   PASS reset-x (1 s)
   PASS reset-x-netlist (5 s)

Flat timing read both final netlists, the top's SPEF and each tile's SPEF at its instance, with every loaded net annotated.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup WNS
     - hold WNS
     - clk insertion, latest and earliest
     - clk skew (late arrivals)
   * - func, SS
     - +23.8 ps
     - +22.5 ps
     - 491.0 ps, 393.4 ps
     - 38.0 ps
   * - func, FF
     - +218.4 ps
     - +5.4 ps
     - 327.2 ps, 256.4 ps
     - 32.6 ps
   * - shift, SS
     - +1484.6 ps
     - +22.5 ps
     - 491.0 ps, 393.4 ps
     - 38.0 ps
   * - shift, FF
     - +1979.0 ps
     - +5.4 ps
     - 327.2 ps, 256.4 ps
     - 32.6 ps

Flat setup at SS is 8.8 ps worse than the tile alone (+32.6 ps), as the notes on flat timing lead one to expect. In func mode 2,604 flops of deskew stages that the column strap leaves unused have no clock, and are left out of the insertion figures. ``hclk`` has 67.6 to 169.5 ps of insertion at SS and no limit of its own.

The other checks gave: hold buffers 1,146, 2.96% of the tile's cell area; SLVT 10.4% of the tile's cells and 6.6% of the top's; the control strip at 53.9% from the synthesized cells and the SRAMs; channels of 9.864 um and 9.876 um; 5,534 nets between neighbouring tiles, none longer than its pin-to-pin distance by more than 0.030 um, and 475 pin pairs of the tile's LEF in matching order; every chain shifts a random pattern with the polarity that the stitching recorded; and no control output is unknown after both resets, on the RTL and on the synthesized netlists. Each script was seen to fail on a bad input in checks-01.
