Tile on the outline sized from its routed cells
===============================================

The tile's floorplan had been sized from its synthesized netlist at 60%. The routed tile of run signoff-01 held 3,420.5 um2 of cells and taps in a core of 4,735.6 um2, 72.2%, where the target is 60% of the routed layout within 2 points. The floorplan now scales the synthesized area by that run's growth, 3,420.5 / 2,835.3 = 1.2064, before it applies the target. The core grew from 43.200 x 109.620 um to 47.412 x 120.420 um in the same aspect, and the die from 44.280 x 110.700 um to 48.492 x 121.500 um (5,891.8 um2, under the specification's goal of 6,150 um2). No other setting changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01 outline
     - tile-10
   * - die
     - 44.280 x 110.700 um
     - 48.492 x 121.500 um
   * - cells and taps over the core, stitched
     - 67.7%
     - 56.3%
   * - cells and taps over the core, clock tree stage
     - 71.7%
     - 60.2%
   * - cells and taps over the core, routed
     - 72.2%
     - 60.4%
   * - hold buffers, share of cell area
     - 1,146, 2.96%
     - 1,151, 3.01%
   * - worst setup slack at SS, sign-off
     - +32.6 ps
     - +36.3 ps
   * - worst hold slack at FF, sign-off
     - +5.2 ps
     - +6.6 ps
   * - router violations
     - 0
     - 0

The stitched tile lies 3.7 points under the target, because repair, the clock tree and the hold buffers come later. CI therefore checks the clock tree stage, which holds 60.2%. The floorplan check failed, as it should, on the old tile (72.2%) and on the new stitched tile (56.3%):

.. code-block:: text

   core 4735.6 um2; cells and taps 3420.5 um2 fill 72.2% (target 60% within 2 points); the synthesized cells alone would fill 59.9%
   FAULT: cells and taps fill 72.2% of the core, more than 2 points from 60%
   check_floorplan: FAIL: 1 faults

The slacks are those of ``signoff run signoff/zpe_tile.toml --only slack,clocks -j 4`` on the routed tile (30 of 30 and 10 of 10 items passed). The flow's own extracted figures were +22.7 ps and +7.3 ps. The command for the layout was ``make THREADS=8 tile-final tile-abstract tile-image``, 2.5 minutes.
