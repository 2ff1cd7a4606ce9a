Top at six samples
==================

With six samples the tile grows to 44.280 x 110.700 um, and the top's result ports to 3,072 depth bits and 96 mask bits. The port placement put each result bit below the tile pin that drives it, and stopped at ``res_depth[30]``, which the top now ties to zero and no tile drives. Those bits are now placed within the span of the tile that drives the rest of their value.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-03 (4 samples)
     - top-04 (6 samples)
   * - synthesized cells, flops
     - 16,522, 5,108
     - 17,383, 5,309
   * - die
     - 443.718 x 203.310 um
     - 492.480 x 241.650 um
   * - control strip
     - 74.304 um
     - 63.168 um
   * - worst setup slack, func, SS, OCV 5%, uncertainty 27 ps
     - +62.7 ps
     - +72.9 ps
   * - worst hold slack, ideal clocks
     - +20.4 ps
     - +20.0 ps
   * - placed cells
     - 25,098
     - 27,963

The strip is narrower than at four samples because the die is taller, and the same cells and SRAMs reach 54% in fewer microns. Clock tree, routing and hold repair were not run, and clocks are ideal. The picture is ``top-04-placed.png``. The run's command was ``make BUILD=DIR THREADS=4 top``, with a build folder outside the checkout.
