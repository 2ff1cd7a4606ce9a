Top, tile views with the tile's tree
====================================

The top's tree was first built on the views of the placed tile, which had no tree of its own. Those views time the tile's flops at the tile's clock pin, about 165 ps before the real ones. The tile's outputs then launched that much early against the strip's flops and the result ports, whose budgets count from the strip's mean arrival. Hold repair after the tree found 4,981 failing endpoints and stopped at its buffer limit.

Until the routed tile's views were ready, we wrote stand-in views from the placed tile with the tile's tree as an ideal clock latency: 165 ps at SS from the tile flow's first tree report, and 130 ps at TT and 110 ps at FF, scaled as the top's own SLVT trunk scales. A first try used 165 ps at every corner, which left the tiles late at FF. The stand-ins served only for runs in a scratch folder and are not in the repository.

.. list-table::
   :header-rows: 1

   * - Tile views
     - endpoints failing hold
     - hold buffers
     - worst hold after repair
   * - placed, no tree
     - 4,981
     - 9,145, limit reached
     - -115.5 ps
   * - 165 ps at every corner
     - 2,557
     - 9,118, limit reached
     - -35.3 ps
   * - 165, 130 and 110 ps, SLVT clock cells
     - 2,149
     - 6,380
     - +6.2 ps

The counts are those of the repair stage at SS and FF on placement estimates, with a hold margin of 5 ps and 20 ps more at the SRAMs' clock pins. Of the endpoints that failed in the last run before its repair, 1,367 were scan shifts from flop to flop, 527 functional inputs, whose budget of 0 ps at the mean arrival leaves the flops after the mean short by OCV, and 186 SRAM inputs.

The route stage's hold repair on global routes then added 5,210 buffers for 143 failing endpoints, which missed by at most 1 ps, because the repair also pads ends that meet. That repair, and those of the other stages, now use -hold_missed_only.

The command was ``make BUILD=/var/cache/zpe/be-top/build THREADS=4 TILE_LEF=... TILE_LIB_SS=... TILE_LIB_FF=... TILE_LIB_TT=... top-repair``, with the stand-in views.
