Metal ECO of the fabric reset fix
=================================

Release 1.4 wires the register slave's settle register (Groutite-ZPE design review, R11) onto the strip's spare cells of release 1.3's routed top. The base is rebuilt from the committed files with release 1.3's register slave (``rtl/base/zpe_ahb.sv``), and its DEF and GDS have release 1.3's SHA-256 sums (signoff-07's clean build):

.. code-block:: text

   3bb5565d5abeb068488efcc33ed66a2c3aca44664501b06acdfc8ea719cb7394  build/zpe/base/final.def
   15170c46b84159431480b2bed11f86e765b5eaf0f05902c90d84a925646d8e56  build/zpe/base/final.gds

The tile and its views are release 1.3's as well, byte for byte.

Choice of spares
----------------

The change needs two flops on ``hclk``. Of the strip's 28 groups only ``c1r3`` (24.1, 90.7 um) has its flops on an ``hclk`` leaf (``clknet_leaf_3_clk_fabric_free_out``, chain 10), since the spare flops take the clock of their neighbours. That group lies 3 to 4 um from the status acknowledge's synchronizer and 14 um from the commit busy gate, so the whole change is placed there, and the settle register is shared by both handshakes in the RTL. ``c1r4``, the next group up, is on ``clk``. The gates were chosen by the polarities at hand: ``SDFHx1`` gives only QN, so the AO22 and the AOI22 (with B1 and B2 left on the tie net) give AND and NAND of the active-low nets, and the hresetn tree offers both polarities beside the group.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Pins
   * - ``spare_c1r3_flop0``
     - ``settle[0] <= !hresetn``
     - D ``net16265`` (an inverted hresetn branch)
   * - ``spare_c1r3_nand``, ``spare_c1r3_flop1``
     - ``settle[1] <= settle[0] | !hresetn``
     - NAND of ``net1487`` (a true hresetn branch) and flop0's QN, into flop1's D
   * - ``spare_c1r3_mux`` (AO22)
     - ``!acknowledge_seen``
     - the status synchronizer's QN ``_05207_`` and flop1's QN, onto ``_38009_/A`` and ``_38146_/A1``
   * - ``spare_c1r3_aoi``, ``spare_c1r3_inv0``
     - ``!commit_waits``
     - ``_13458_`` (``!commit_busy``) and flop1's QN, onto ``_26084_/A`` and ``_38016_/A``

The flops keep their clock, scan enable and scan path, so chain 10 keeps its 570 flops and the chains their lengths (8: 2,399, 9: 2,400, 10: 570). Their QN nets now also carry the function, as every other flop's does.

The stage
---------

``make top-metal`` read the base's routed database and ``flow/zpe/spare_edits.txt``, made the 17 connections, destroyed the wires of the 11 nets whose pins changed and routed them incrementally. It took 23 s:

.. code-block:: text

   edits: 17, nets rewired: 11
   router violations: 0
   cells changed: 0
   setup 17.5 ps, hold 8.2 ps

The router rerouted the 7 changed nets of the base, one neighbour (``net6443``) and the 4 new nets, and left the other 45,741 nets as they were. The 4 new nets have 24.7 um of wire on M2 to M5. The final layout has 54 more via placements than the base (365,381 against 365,327) and the same 146,789 cell placements.

Timing through every edited pin, on the flow's extraction at SS (setup) and FF (hold):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup
     - Hold
   * - commit synchronizer to ``ahb_hrdata[0]`` (317 ps in the base)
     - +274.5 ps
     -
   * - ``spare_c1r3_flop1`` to ``ahb_hrdata[0]``
     - +317.9 ps
     -
   * - ``hresetn`` to the settle flops
     - +433.3 ps
     - +42.5 ps
   * - ``spare_c1r3_flop0`` to ``spare_c1r3_flop1``
     - +1408.8 ps
     - +37.4 ps
   * - ``spare_c1r3_flop1`` and the status synchronizer to ``u_ahb.status_request``
     -
     - +80.5 ps

The final stage then gave the base's figures: setup +17.7 ps, hold +8.2 ps, the same cell area.

Checks
------

.. code-block:: text

   base layers: PASS, layers below M1 19, cells 263, top placements 146789 (1.4 min)
   netlist: PASS, edits 17, spare cells 6, nets changed 7, new nets 4
   make top-equivalence: Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ... scan_en=0 ... boxes, compared at their pins alone: 20
   signoff run signoff/zpe.toml --only frozen,structure,crossings,slack: PASS, setup +18.1 ps, hold +8.1 ps

On bad inputs (``make check-eco-faults``) the layer comparison fails on the base with one ``BUFx2`` moved by a site, with 14 differences on 12 of the 19 base layers and the two placements, and the netlist comparison fails on the edit list without its last line:

.. code-block:: text

   base layers: FAIL, differences 14, layers below M1 19, cells 263, top placements 146789 (2.0 min)
   _38016_/A moved from _13458_ to eco_commit_waits_n, not in the edit list
   netlist: FAIL, problems 1, edits 16, spare cells 6, nets changed 7, new nets 4

``make unit-equivalence`` proved the top's resynthesized ``rtl/`` equal to release 1.3 with the register slave taken from ``rtl/``, so every other unit is unchanged, and each of the tile's 8 columns equal to release 1.3. With release 1.3's own register slave the top's comparison fails at ``ahb_hrdata[0]``, the ``COMMIT`` read, as it should.

Not done: a timing-driven choice among the hresetn branches (the nearest of each polarity was taken), and any change on the compute side (``tb/pending``, row ``compute-reset-cut``).
