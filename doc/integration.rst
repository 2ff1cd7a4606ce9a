Groutite-ZPE integration notes
==============================

Groutite-ZPE is one hard block of 492.480 x 241.650 um for each raster partition. It is placed with its long side along the partition's depth test unit, which takes the results on the block's south edge. These notes give what the block needs from the partition around it. The ports and registers are in the interface note, and the sizes are derived in the plan.

Clocks and resets
-----------------

* ``clk`` (1.1 GHz) enters at the northeast corner from the GPU's clock spine. ``hclk`` (550 MHz) enters on the west edge and is asynchronous to ``clk``.
* ``rst_n`` may be asserted and released at any time, asynchronously, but must stay low for at least 3 ``clk`` cycles. The block synchronizes both of its edges.
* ``hresetn`` must be asserted and released synchronously to ``hclk``, as AMBA requires. The block uses it as it arrives.
* Either domain can be reset alone. The interface note says what each reset does.

Depth test unit
---------------

* The depth test unit must have 32 result slots. Each beat that it frees returns one pulse on ``res_credit``.
* ``res_idle`` must be 1 only while its result buffer is empty and it owes no credit. The block is not able to tell how many slots are free after its own compute reset, so it waits for ``res_idle`` before it sends again.
* ``res_depth`` and ``res_mask`` are meaningful only with ``res_valid``. For 16 cycles after a compute reset they may change without ``res_valid``.

Port timing
-----------

The port budgets are taken from the requirements: 410 ps on the primitive port, 455 ps on the request port, 365 ps on the result port in both directions, and 910 ps on the register slave in both directions, on ``hclk``. Every budget counts from the mean arrival of the block's clock at the registers of that port, not from the clock pin. A neighbour meets the budget only if its own port registers are clocked at that same mean arrival, within the tolerance that sign-off allows (5% of the period or 30 ps on ASAP7). The mean arrivals below were measured by sign-off's timing on the routed top of run top-08, with parasitics extracted and 5% derates. A neighbour's port registers must be clocked at these arrivals, counted from the same clock source at the block's pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, from the northeast corner pin
     - 339.7 ps
     - 261.0 ps
     - 219.6 ps
   * - ``hclk``, from its west-edge pin
     - 113.4 ps
     - 84.7 ps
     - 69.5 ps

The registers on port paths lie within 42 ps of these means (sign-off's port skew).

The ready outputs come straight from flops and take the budget of their port's inputs.

Physical
--------

* Signals use M1 to M7. M8 and M9 carry power only, and the partition's supply connects on the block's M9 straps.
* The register slave, the primitive port, the request port, ``hclk``, both resets and the scan inputs are on the west edge. The result ports are on the south edge, each depth and mask bit below the tile that produces it, with ``res_valid``, ``res_tag``, ``res_attr``, ``res_credit`` and ``res_idle`` at the south end of the control strip. ``clk`` is at the northeast corner and the scan outputs are on the east edge.
* The static IR-drop limit of 2% is shared as 1.5% at the top and 0.5% inside each tile. Each SRAM is modelled at 6 mW.

Scan
----

``scan_en`` is 1 while shifting, with both clocks at 200 MHz. Chains 0 to 7 run through the eight tiles of a row (0 to 3 the north row, 4 to 7 the south row), chains 8 and 9 hold the top's ``clk`` flops and chain 10 its ``hclk`` flops. ASAP7's scan flop has only an inverted output, so a chain may invert its data. The inversion of each chain is recorded by the stitching step of the flow.

Hand-off views
--------------

The hand-off is built by ``make``: the GDS of the tile and of the top (``build/zpe_tile/final/final.gds``, ``build/zpe/final/final.gds``), the tile's LEF and its Liberty models at SS, TT and FF (``build/zpe_tile/abstract/``), the netlists and the SPEF of each level at each corner (``build/*/final/``), and the constraints in ``constraints/``. The tile's views come from the routed tile, each corner written in a session of its own from constraints without input drivers.
