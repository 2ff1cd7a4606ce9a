Top, routed on the routed tile
==============================

The top was built again from synthesis on the views and GDS of the routed tile, whose slow view gives an insertion of 145 to 164 ps by the slew at its clock pin. Both the balancing and the clock report now read the insertion at each tile pin's slew, where they had taken the largest value of the table. The picture is ``top-08-routed.png``, with M5 to M7 drawn.

The balance on global routes left the tile columns up to 35 ps later than the mean of the strip's flops once routed and extracted, because the strip's trees came out faster than their global routes. The ECO stage now measures each column against the mean of the strip's flops on extracted wires and takes delay buffers out ahead of the taps, or adds them, before any repair. In this run it took one buffer from each of columns 2 to 7 and rewired the nets touched.

Two earlier partial sign-offs on the routed tile failed two items that were the flow's fault.

* electrical: three inputs (ahb_hwdata[7], [19] and [20]) met logic with no buffer. Setup repair at placement had moved loads ahead of their port buffers. Each stage that repairs now puts a buffer back on any port that lacks one, which took four ports at placement.
* slack: 45 scan shifts between strip flops missed hold at FF by up to 6.3 ps, where the flow read +5.1 ps. Sign-off times the layout with its own extraction and timer. Hold is now repaired to 15 ps instead of 5, and the port budgets are read again once the wires are extracted, so that they count from the register nearest the mean arrival on those wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - hold margin 5 ps
     - hold margin 15 ps
   * - worst setup slack, SS and FF, extracted
     - +35.8 ps
     - +38.0 ps
   * - worst hold slack, flow's extraction
     - +5.1 ps
     - +14.5 ps
   * - hold buffers, repair, route and ECO
     - 4,010, 419 and 40
     - 5,301, 1,252 and 122
   * - router violations
     - 0
     - 0
   * - clk latest late arrival at SS, tiles' flops included
     - 488.9 ps
     - 491.0 ps
   * - latest late against earliest early, no CRPR
     - 96.5 ps
     - 96.3 ps
   * - cells without taps, fill and macros, area
     - 34,697, 4,449.8 um2
     - 36,991, 4,629.0 um2

.. code-block:: text

   clk at the slow corner with derates 0.95 and 1.05, parasitics extracted
   latest arrival 491.0 ps at u_launch.south_payload[66]$_DFF_P_/CLK
   earliest arrival 394.7 ps at u_request.request_slots[140]$_DFF_P_/CLK
   strip flops: 4745 sinks, late arrival 453.0 to 491.0 ps
   SRAMs: 4 sinks, late arrival 476.6 to 490.1 ps
   tile flops: 16 sinks, late arrival 466.3 to 485.2 ps

hclk has a tree of its own from its port, with 67.6 to 169.5 ps of insertion at SS, early against late. Its gated branch to the commit buffer is the late one.

The partial sign-off of the final layout (checks placement, macros, grid, routing, slack, clocks and electrical) passed every item of the seven checks but one in each, which says that nothing fails under the check's pending row any more and that the row should be removed. Its worst slacks were these.

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +35.3 ps
     - +208.2 ps
     - +28.4 ps
     - +1.6 ps
   * - shift
     - +1497.3 ps
     - +1984.6 ps
     - +28.4 ps
     - +1.6 ps

Its clock figures, which count the top's own registers only, were a mean clk latency of 339.7 ps at SS, a skew of 83.0 ps, a port skew of 42.0 ps and a clock slew of 30.9 ps. Antenna, DRC, LVS, power, IR and the logic checks were not run on this layout.

The commands were ``make BUILD=/var/cache/zpe/be-top/build THREADS=4 TILE_LEF=... TILE_LIB_SS=... TILE_LIB_FF=... TILE_LIB_TT=... TILE_GDS=... top``, with the routed tile's files, and ``signoff run signoff/zpe.toml --only placement,macros,grid,routing,slack,clocks,electrical -j 4`` in a copy of the repository whose build folder held this layout and those tile files.
