Top, second sign-off run on the rebuilt top
===========================================

With the clock buffers' nets renamed (commit 501b3c5), the top was rebuilt from placement on, since the port buffer script changed too, and the checks that top-09 could not run were run again with the layout checks and timing, at commit 501e29c (``signoff run signoff/zpe.toml -j 12 --only gatesim,equiv,rtl,structure,crossings,power,ir,parasitics,slack,clocks,electrical,routing,placement,macros,grid,lvs``). It took 14 minutes. The clock figures of the flow were unchanged: 491.0 ps latest arrival at SS and 96.3 ps from latest to earliest.

.. code-block:: text

   PASS  placement, grid, macros, electrical, slack, routing, lvs, clocks
   FAIL  gatesim, equiv, rtl, crossings, power, ir, parasitics   (only their pending rows)
   OPEN  structure
           fail constant_output: 192 constant outputs not listed under [[allow]] what = "constant_output":
           res_depth[1022], res_depth[1023], res_depth[1054], res_depth[1055], res_depth[1086] and 187 more
           fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input":
           ahb_haddr[0], ahb_haddr[1], ahb_hburst[0], ahb_hburst[1], ahb_hburst[2] and 8 more

Every check that reads the final netlist now runs and passes, among them equivalence with the synthesized netlist, the RTL comparison (with ``scan_en`` at 0), the crossing check and gate-level simulation of all ten bench runs. The structure check found what the specification calls for: bits 31:30 of every depth value are tied to zero, and the register slave does not decode ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hsize``, ``ahb_hburst`` or ``ahb_hprot``. Both are now listed under ``[[allow]]`` with their reasons. A structure-only run afterwards (``--only structure``) passed every item with 192 constant outputs and 13 unread inputs listed, and failed only on its pending row, which was then removed. DRC was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-09
     - top-10
   * - worst setup slack, all modes and corners
     - +35.3 ps
     - +39.9 ps
   * - worst hold slack, all modes and corners
     - +1.6 ps
     - +12.4 ps
   * - clock skew, port skew
     - 83.0 ps, 42.0 ps
     - 83.0 ps, 42.0 ps
   * - nets without parasitics
     - 25
     - 0
   * - power on the workload at TT
     - not run
     - 283.9 mW (tiles 16 x 14.5 mW, SRAMs 4 x 6 mW)
   * - static IR drop
     - not run
     - 1.17% (8.2 mV), limit 1.5%

In top-09 the 25 clock nets without parasitics were timed without their wires, so the hold figure of that run was not the layout's.
