Top, compute clock trunk and taps
=================================

The trunk follows the plan. Buffers of BUFx12f run from the clock pin at the northeast corner down the east margin to the channel between the tile rows, and west along it with one buffer at the mouth of every vertical channel. One tap a column drives the clock pins of the column's two tiles, which lie at the same distance north and south of the channel. The strip's branch leaves the trunk after the west column. The tree builder then builds trees only on the nets below the strip's root, so the trunk stays as placed.

Each column's tap meets the trunk one junction later than the column east of it, about 16 ps at SS on these wires, so the columns came 109 ps apart. The first tree hung the strip's flops and its 18 clock gates on one root and built the gated trees apart from it. The tree builder does not balance those against each other, and the strip's flops spread over 280 ps.

We made three changes.

* The clock gates stand beside the strip's root and hang on its net. The free flops get a buffer of their own, so every gated tree starts where the free one does. The gates are ICGx4, since one gate drives up to 460 flops.
* Every column, every gate, the free flops and each SRAM are one group with a root pin of its own. Delay buffers ahead of the roots bring each group's mean arrival to that of the latest group, within half a buffer. A tile's flops count with the tile's own insertion from its slow view.
* The trunk, taps, gates, delay buffers and the tree builder's buffers are all SLVT, so that the groups balanced at SS scale alike to FF. The tree builder had picked RVT buffers below the SLVT trunk.

The SRAMs' clock pins are taken off before the tree is built and get a buffer each beside the pin, fed from the free flops' root, so they are balanced like a group. Balancing reads global routes, which came nearer the routed clock than the placement estimate.

.. list-table::
   :header-rows: 1

   * - clk at SS, derates 0.95 and 1.05
     - first tree
     - groups balanced
     - SLVT, on global routes
   * - latest late arrival
     - 730.5 ps
     - 593.3 ps
     - 569.9 ps
   * - latest late against earliest early, no CRPR
     - 337.7 ps
     - 112.8 ps
     - 113.5 ps
   * - strip flops, late
     - 451.6 to 730.5 ps
     - 553.2 to 586.6 ps
     - 523.6 to 569.9 ps
   * - delay buffers
     - 21 (columns only)
     - 126
     - 137

These runs used the placed tile's views, with the tile's tree put in as an ideal latency of 165 ps at SS (see top-06). The first tree counted 220 ps for the tile, and its arrivals were estimated from placement, like those of the second. The same flow on the routed tile's views is in top-08.

The commands were ``make BUILD=/var/cache/zpe/be-top/build THREADS=4 TILE_LEF=... TILE_LIB_SS=... TILE_LIB_FF=... TILE_LIB_TT=... top-cts``, with the views of top-06, and for the first two trees the same scripts run by hand on the placed database.
