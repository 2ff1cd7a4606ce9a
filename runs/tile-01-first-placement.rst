Tile, first placement
=====================

This was the first pass of the tile RTL through synthesis, floorplan, power grid, scan swap, global placement, scan stitching and timing repair. It showed that the lanes meet the clock at placement, so the RTL needs no change for timing yet.

Synthesis gave 12,985 cells, 2,519 of them flops, and 15 clock gates, in 1932.5 um2. The Vt shares were 20.9% LVT, 69.1% RVT and 9.9% SLVT, well under the 35% bound on SLVT. The tile holds about half the 25,000 cells that the first floorplan assumed, so it comes out smaller than 40.6 x 103 um (see tile-02 for the derivation).

.. list-table::
   :header-rows: 1

   * - Placed
     - Value
   * - worst setup slack at SS, OCV 5%, uncertainty 27 ps
     - +42.1 ps
   * - total negative slack
     - 0
   * - worst hold slack, ideal clocks
     - +18.0 ps
   * - cells, area
     - 14,519, 2238.0 um2
   * - SLVT share
     - 7.1%

The clock is ideal at this stage, so the slack leaves out skew and the tree's derate, and the hold figure means little. The global placement overflow of this run was not kept. Clock tree, routing and shift-mode timing were not run.

The run's command was ``make BUILD=/var/cache/zpe/flow-tile/real tile-place``.
