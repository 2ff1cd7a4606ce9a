Top, placed
===========

The scan ports carry no data in functional mode, but every port needs a delay there, and the top's own chains end in the strip and cross the whole die to scan_out[8] to scan_out[10] on the east edge. With half a period on these ports the crossing set the worst path at +6.9 ps (top-02). We gave them 200 ps in functional mode on clk and 400 ps on hclk. The worst path is now the increment of the request counter in the status unit.

.. code-block:: text

   Startpoint: u_status.quad_count[0]$_DFFE_PP_
   Endpoint: u_status.quad_count[31]$_DFFE_PP_
                              62.7   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-02
     - top-03
   * - worst setup slack, func, SS, OCV 5%, uncertainty 27 ps
     - +6.9 ps
     - +62.7 ps
   * - worst setup slack, shift
     - not kept
     - +1762.8 ps
   * - worst hold slack, ideal clocks
     - +20.3 ps
     - +20.4 ps
   * - global placement overflow
     - 0.0985
     - 0.0984
   * - placed cells, area
     - not kept
     - 25,098, 3584.6 um2

Synthesis gave 16,522 cells, 5,108 of them flops, and 19 clock gates in 2523.3 um2 (SLVT 7.3%). The floorplan takes the strip's width from that area, the four SRAMs and 54% utilization over the strip, (2523.3 + 5617.9) / (0.54 x 203.31) = 74.15 um, rounded up to 74.304 um. The die is 443.718 x 203.310 um. After placement the strip holds 21,847 cells in 3379.3 um2, 59.6% with the SRAMs. The chains have 2,308, 2,308 and 492 flops, and each synchronizer's first stage is followed by its second.

An early sign-off run on the placed DEF (``signoff run signoff/zpe.toml --early build/zpe/place/place.def`` in a scratch copy of the repository), made before the last change to the scan output pins, passed the placement and exceptions checks. It failed the constrained check on 128 endpoints, 64 res_depth bits and 64 up_depth pins of the south tiles. The tiles drive these from bits 30 and 31 of each own_depth word, which the tile's timing view gives as constant, with no arc. Its sdc check failed on port budgets, drivers and loads that the sign-off files do not list yet. With port entries for these added to a scratch copy of the sign-off configuration, only the tile's derate item still failed there, because that copy named the slow tile view as the typical one. The tile views came from the tile flow, run in the same build as a prerequisite (36.774 x 91.53 um). Clock tree, routing and hold repair were not run, and clocks are ideal. The picture of this run was replaced by that of top-04.

The run's command was ``make BUILD=/var/cache/zpe/flow-top/build_int THREADS=4 top``.
