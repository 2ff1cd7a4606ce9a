Top, first sign-off run
=======================

The routed top of top-08, rebuilt in ``build/`` on the signed-off tile of tile-09, was run through every sign-off check but DRC at commit 68a51e3 (``signoff run signoff/zpe.toml -j 10 --record --only`` all checks but ``drc``). It took 18.8 minutes. DRC was left out because it reads a fifth of the top's windows, about 240, where the tile's 36 took 17 minutes.

.. code-block:: text

   PASS  placement, grid, macros, routing, electrical, slack, clocks, sdc, constrained, exceptions
   PASS  design, bench, coverage, mutants, size, goals
   FAIL  lvs, levels, record, antenna, corners   (only their pending rows, under which nothing failed)
   OPEN  gatesim, equiv, rtl, structure, crossings, power, ir
           error run: yosys exited with 1: .../layout/final.v:89243: ERROR: Cannot add cell `\clk_sram_0'
           because a signal with the same name was already created at .../layout/final.v:25662
   OPEN  parasitics
           fail SS: 25 of 47037 loaded nets have no or partial parasitics (unrouted or open?):
           clk_sram_0, clk_sram_1, clk_sram_2, clk_sram_3, clk_strip_free and 20 more
   SIGNOFF FAIL zpe (not signed off): 17 passed; failed: antenna, lvs, corners, levels, record;
   open: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; not run: drc

The clock tree script made each trunk, tap, strip and SRAM buffer with an output net of the buffer's own name. The database allows that, but the written netlist then declares a wire and a cell alike, which the netlist reader refuses, so every check that reads the final netlist could not run, and the 25 nets carried no parasitics. The script now names each such net after its buffer with the suffix ``_out`` (commit 501b3c5). The layout has not been rebuilt and run again with it yet.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, OCV 5%)
     - top-09
   * - setup slack func SS / TT / FF
     - +35.3 / +151.3 / +208.2 ps
   * - hold slack func SS / TT / FF
     - +28.4 / +12.5 / +1.6 ps
   * - setup and hold slack shift SS / FF
     - +1497.3 / +1984.6 ps, +28.4 / +1.6 ps
   * - mean clock arrival at registers, skew, clock slew
     - 339.7 ps, 83.0 ps, 30.9 ps
   * - port skew
     - 42.0 ps
   * - router violations
     - 0
   * - placed cells, utilization of the core
     - 36,971, 74.9%
   * - coverage of lines and branches
     - 99.7%, 98.2%
   * - mutants caught, all and control
     - 96.7%, 100%
   * - cells at every level (all_levels_cells)
     - 327,161

LVS passed, and so did the levels check, which holds the tile's whole run (tile-09) to this GDS and RTL.
