Top, chain launch flops and the tile channels
=============================================

The first placement with the top's RTL and the tile flow's views met timing, but the placer spread the flops that launch the north row's chain over the whole height of the strip, from y = 16.7 um to 193.9 um, while the north row's chain inputs lie between 106.6 um and 198.1 um.

We put each row's launch flops into an inclusive region at the strip's east side, level with that row's tiles. The flops are found from the chain_in pins of the row's west tile. A first region, 19.6 um wide from the east SRAM column to the tiles, kept the launch flops in place, but the placer then kept other cells out of it and pushed some of the strip's logic into the channels between tile columns 0, 1 and 2, up to 100 um from the rest of its logic.

The regions were cut to 6 um at the strip's east edge, and soft placement blockages now cover the channels between the tiles. The logic stays in the strip, while clock and repair buffers can still be placed in the channels.

.. list-table::
   :header-rows: 1

   * - Run
     - Launch flops, north row
     - Logic in the tile channels
     - Worst setup slack
   * - no region
     - y = 16.7 to 193.9 um
     - none
     - +48.2 ps
   * - region 19.6 um wide
     - y = 106.7 to 192.5 um
     - columns 0 to 2
     - +49.8 ps
   * - region 6 um wide, soft channel blockages
     - y = 106.7 to 192.5 um
     - none
     - +6.9 ps

The last run's worst path ran from the end of scan chain 8 to scan_out[8], across the tile array to the east edge, against a functional-mode budget of 455 ps on the scan outputs (see top-03). The bias unit's RTL changed between these runs, so its slack does not compare between them.
