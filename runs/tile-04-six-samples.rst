Tile at six samples
===================

The first synthesis at four samples gave 13,202 cells (tile-02), about half the 25,000 that the requirements estimate. We set ``SAMPLES`` to 6, the largest value the architects accept, and narrowed the tile's result ports to 30 bits a sample, since bits 31:30 are zero in every format. The constant outputs had left the top with 128 endpoints that the tile's timing view gave no arc.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-02 (4 samples)
     - tile-04 (6 samples)
   * - synthesized cells, flops
     - 13,202, 2,519
     - 19,387, 3,587
   * - synthesized area
     - 1934.5 um2
     - 2835.3 um2
   * - SLVT share at synthesis
     - 10.7%
     - 11.4%
   * - die
     - 36.774 x 91.530 um
     - 44.280 x 110.700 um
   * - placed cells, area
     - 14,780, 2237.8 um2
     - 22,412, 3288.5 um2
   * - worst setup slack at SS, OCV 5%, uncertainty 27 ps
     - +41.3 ps
     - +31.1 ps
   * - worst hold slack, ideal clocks
     - +18.1 ps
     - +18.0 ps

The worst path is still a lane's carry-save tree, five full adders in a row:

.. code-block:: text

   Startpoint: g_lane[3].u_lane ... (position stage)
   Endpoint: g_lane[3].u_lane.tree_sum_q[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             798.8   data arrival time
                             829.9   data required time
                              31.1   slack (MET)

The new gate stage ran on the stitched tile. Its first run failed on two faults that it was written to find: 3,587 unconstrained endpoints, because it ran before the scan inputs were stitched, and the scan inverters that the stitch stage adds, whose supply pins were on no net. The gate now runs after stitching, and the stitch and place stages run global_connect. It was also seen to fail on a constraints file with one line that matches no port. It then passed: no unconstrained endpoint, no unmatched constraint, no macro fault and no floating supply pin.

Clock tree, routing and hold repair were not run. The picture is ``tile-04-placed.png``. The run's command was ``make BUILD=DIR THREADS=4 tile tile-image tile-gate``, with a build folder outside the checkout.
