Tile, scan ports and the placed floorplan
=========================================

An early sign-off run of the tile's constraints on the placed tile of tile-01 failed the check that every port is constrained in every mode:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
     fail input_delay/func: 4 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
     fail output_delay/func: 4 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

Its load check also found no load on the scan outputs in functional mode, and the placed netlist showed scan_en driving flops straight from its pin, since port buffering leaves out inputs under case analysis.

We gave the scan ports the chain's budgets in functional mode (450 ps in, 459 ps out), put the 4 fF load on every output, and gave scan_en a port buffer beside its pin, with the repair building the enable's tree behind it. The same early run then passed the constrained, exceptions and placement checks. Its sdc check still fails, because the tile's sign-off files list no port budgets, drivers or loads. With these entries added to a scratch copy of the sign-off configuration, it passed too (SIGNOFF PARTIAL, the best an early run gives):

.. code-block:: toml

   [[timing.port]]
   name = "*"
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 4
   # func: chain_in*, tile_column*, scan_in* input_ns = [0.0, 0.450]; up_* input_ns = [0.0, 0.309]
   # func: chain_out*, scan_out* output_ns = [0.0, 0.459]; own_*, pass_* output_ns = [0.0, 0.600]
   # shift: "*" input_ns = [0.0, 2.5], output_ns = [0.0, 2.5]

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-01
     - tile-02
   * - constrained items passed
     - 17 of 19
     - 19 of 19
   * - synthesized cells, area
     - 12,985, 1932.5 um2
     - 13,202, 1934.5 um2
   * - SLVT share, synthesis
     - 9.9%
     - 10.7%
   * - placed cells, area
     - 14,519, 2238.0 um2
     - 14,780, 2237.8 um2
   * - SLVT share, placed
     - 7.1%
     - 6.9%
   * - worst setup slack at SS, OCV 5%, uncertainty 27 ps
     - +42.1 ps
     - +41.3 ps
   * - worst hold slack, ideal clocks
     - +18.0 ps
     - +18.1 ps

The worst path runs through the carry-save tree of lane 2, five full adders in a row:

.. code-block:: text

   Startpoint: g_lane[2].u_lane.x_two_q[1]$_DFF_P_
   Endpoint: g_lane[2].u_lane.tree_sum_q[28]$_DFF_P_
                             789.0   data arrival time
                             830.3   data required time
                              41.3   slack (MET)

The worst path from an input (tile_column to the deskew line) has 142.6 ps of slack, and the worst to an output (pass_depth) 93.9 ps. Global placement ended at an overflow of 0.0997, and detailed placement left no fault. The floorplan check passed on the placed DEF, with four chains of 629 to 630 flops that each pass their data uninverted.

The floorplan follows from the synthesized area at 60% utilization over the core, in the first floorplan's aspect of 103 / 40.6 = 2.537:

* core area 1934.5 / 0.60 = 3224 um2, width sqrt(3224 / 2.537) = 35.65 um, height 90.44 um;
* rounded up to 661 sites of 0.054 um and 335 rows of 0.27 um, a core of 35.694 x 90.450 um (3228.5 um2, 59.9%);
* a margin of 0.54 um on every side, giving a die of 36.774 x 91.530 um.

After the scan swap, the port buffers and repair, the cells and taps fill 70.1% of the core. Clock tree, routing, shift-mode timing and hold repair were not run. The picture of this run was replaced by that of tile-04.

The run's command was ``make BUILD=/var/cache/zpe/flow-tile/build tile tile-image``.
