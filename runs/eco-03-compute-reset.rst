Metal ECO of the compute reset fix
==================================

Release 1.5 wires the compute sides' owed acknowledges (Groutite-ZPE design review, R12) onto two spare cells of release 1.4's routed top. The base is release 1.4's final stage, rebuilt from the committed files through release 1.3's base and release 1.4's metal stage. Its DEF, GDS and netlist have release 1.4's SHA-256 sums (signoff-08's clean build), and ``flow/zpe/release-1.4.sha256`` holds them:

.. code-block:: text

   82e44bbd9c1251a5eafcb2ef0ea799b3133e7ccb63dedb1306e5facc8711391a  zpe/release-1.4/final.def
   0f6025d38bd4c6d0d7e4b3f85844dd19de7573540fcb4eef5e7061e8b624747e  zpe/release-1.4/final.gds
   13c519fa01cba16ed63e8be43ace8c71ce798730e2dcf9dd4835f5ba33aee9b1  zpe/release-1.4/final.v

The metal stage reads ``final.odb`` of that folder, which the same final stage writes with the three summed files. The database is not summed itself (design review, L9).

Choice of spares
----------------

Each acknowledge flop takes its D from a NOR of ``!request_sync`` and ``rst``. The fix replaces ``rst`` on that NOR by ``rst & !acknowledge``, which an AO22 with B1 and B2 on its group's tie net gives from ``rst`` and the flop's QN. No flop is needed, so the group's clock matters only for keeping the compute side's logic among the compute side's flops:

.. list-table::
   :header-rows: 1

   * - Spare
     - Flop it joins
     - Distance
     - Pins
   * - ``spare_c1r4_mux`` at (26.19, 116.91)
     - ``u_apply.acknowledge`` at (30.51, 111.78)
     - 9.5 um
     - A1 ``net1438`` (``rst``), A2 ``_05270_`` (QN), Y onto ``_38121_/B``
   * - ``spare_c1r2_mux`` at (26.19, 65.07)
     - ``u_status.acknowledge`` at (21.76, 87.48)
     - 26.8 um
     - A1 ``net1445`` (``rst``), A2 ``_05269_`` (QN), Y onto ``_27500_/A``

Distances are Manhattan, between lower left corners. Both groups' flops are on ``clk`` leaves of the strip (``clknet_leaf_18`` and ``clknet_leaf_11``). Group ``c1r3`` is 8 um from the status flop but is the strip's only group on ``hclk`` and holds release 1.4's six cells, so it is kept for the register slave. The snapshot gate's enable (``_27501_``) is the AND of the same NOR with QN, which stays ``request_sync & !acknowledge & !rst``. No spare flop is used, so no scan chain changes.

The stage
---------

``make top-metal`` made the 8 connections of ``flow/zpe/spare_edits_1.5.txt`` and routed the touched nets incrementally in 12 s:

.. code-block:: text

   edits: 8, nets rewired: 8
   router violations: 0
   cells changed: 0
   setup 17.5 ps, hold 8.2 ps

The router rerouted exactly the 8 touched nets and no neighbour. The two new nets have 9.1 um and 26.8 um of wire, ``net1438`` and ``net1445`` grew from 38.4 to 41.0 um and from 27.4 to 44.3 um, and the QN nets from 2.0 to 12.9 um and 1.7 to 29.3 um. The top's wire grew from 311,191 um to 311,284 um, with 76 more via placements and the same 146,789 cell placements.

Timing through every edited pin, on the flow's extraction at SS (setup, 800 ps) and FF (hold):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup
     - Hold
   * - ``u_reset.rst`` to the snapshot gate ``u_status.u_gate_snapshot``
     - +243.5 ps
     -
   * - ``u_status.acknowledge`` to the snapshot gate
     - +317.6 ps
     -
   * - ``u_reset.rst`` to ``u_apply.acknowledge``
     - +486.7 ps
     - +94.3 ps
   * - ``u_apply.acknowledge`` to itself
     - +529.3 ps
     - +72.9 ps
   * - ``u_reset.rst`` to ``u_status.acknowledge``
     -
     - +139.4 ps
   * - ``u_status.acknowledge`` to itself
     -
     - +98.7 ps

The final stage then gave setup +17.7 ps and hold +8.2 ps, the same cell area (102,063.1 um2) and 146,789 instances. The commit acknowledge's QN took 10.8 um more wire, so the commit's crossing back to the fabric grew: ``check-crossing-bound`` reads r + a of 391.7 ps for the commit (361.1 ps in release 1.4) and 356.6 ps for the status read (321.1 ps), which leaves +517.3 ps at 909.1 ps and +844.6 ps at 800 ps.

Checks
------

.. code-block:: text

   base layers: PASS, layers below M1 19, cells 263, top placements 146789 (1.4 min)
   netlist: PASS, edits 17, spare cells 6, nets changed 7, new nets 4        (release 1.4 against release 1.3)
   netlist: PASS, edits 8, spare cells 2, nets changed 6, new nets 2         (final against release 1.4)
   base layers: FAIL, differences 14, ...                                    (bad input: one BUFx2 moved a site)
   netlist: FAIL, problems 1, edits 7, ...                                   (bad input: the edit list short of a line)
   crossing bound: FAIL, 4 grades short                                      (bad input: hclk at 1300 ps)
   crossing bound: PASS

``make top-equivalence`` proves the final netlist equal to ``rtl/`` (scan_en at 0). ``make unit-equivalence`` proves ``rtl/``, synthesized, equal to release 1.4 (d2194fc) with ``zpe_apply`` and ``zpe_status`` taken from ``rtl/``, and the tile equal to release 1.4 at all 8 columns. Against release 1.4's own two units the top's proof fails at ``ahb_hrdata[0]``, the ``COMMIT`` read.

The final DEF, GDS and netlist were rebuilt after the edit list's comment was corrected and came out the same byte for byte.

The strip's picture (``make top-image``, ``build/zpe/final/groups.png``) shows groups ``c1r2`` to ``c1r4`` with release 1.4's cells in green and release 1.5's in cyan:

.. image:: eco-03-groups.png
   :width: 250
