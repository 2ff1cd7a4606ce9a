ECO of the register slave's byte lanes
======================================

``make eco`` on the rebuilt release 1.0 applied the byte-lane change of the register slave to the routed top. The rebuilt top's DEF and the tile's DEF, GDS, LEF and Liberty views matched the SHA-256 sums of release 1.0 (``make eco-start``), so the ECO started from the released layout itself. Three sign-off runs of the top judged the layouts on the way, and the clean build of run signoff-05 judged the last one.

Changed logic
-------------

The equivalence tool compared the released and the resynthesized netlist register by register and listed 279 points that differ: all 270 staging register bits, the four new lane registers, ``ahb_hreadyout``, ``ahb_hresp``, ``status_request``, ``u_commit.request`` and the enable of the commit buffer's clock gate. A straight comparison of cone structures had flagged 1,758 endpoints, nearly all of them unchanged logic that synthesis had built another way. Random simulation alone missed some true changes, because a lane write to one register is a rare event on random leaves.

.. code-block:: text

   differing points: 279
   first pass: cells copied 541, proof NOT-EQUIVALENT on 120 points
   second pass: cells copied 608, released nets reused 350
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register

The first pass reused released nets whose values matched on 65,536 random patterns. On 120 points, mostly ``ZMAX`` and ``ZMIN`` bits, the value match had found the old write logic, which differs from the new only when a narrow write hits that register. The second pass copied those cones with structural reuse only, and the patched released netlist was proved equal to the new netlist.

Layout
------

The change stage added the 608 copied cells and 4 lane registers, 5 port buffers on the newly read size and address inputs, 42 spare cells and 25 repair cells, and removed 488 released cells. No released cell moved or changed size. The lane registers and the ``ahb`` spare flops joined chain 10 on ``clknet_leaf_4_clk_fabric_free_out`` and ``clknet_leaf_5_clk_fabric_free_out``, and the other spare flops joined chain 9 on free ``clk`` leaves.

The first layout failed sign-off's electrical check (run eco-try1):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 32 pins over; worst eco_596/A1 0.3325 ns (at most 0.32)

Repair had run on placement estimates, and an INVx1 of the merge logic on 33 loads and a lane register's output came out over the 320 ps limit once routed. The stage now keeps a fifth of each limit in hand before routing, extracts the routed nets, repairs any net that still misses a limit on its own and routes it again. On the final layout one net missed after the first route (the output of ``u_ahb.data_lanes[1]``), two cells mended it, and the final limits report is empty.

A second repair opened to every new net buffered 284 of them over the SRAMs for sharper edges, which no limit asks for, so only the missing nets are opened to it. The size and address inputs had no port buffer in release 1.0, and their long wires from the west edge drew the same buffering until they got port buffers.

The second layout clocked the spare flops from the leaves of their units, which are gated for the bias and request units, and equivalence could not decide two of them (run eco-try2):

.. code-block:: text

   ERROR equiv        5 of 6 items passed
         error registers: 2 of 5316 registers' next states are undecided: spare_bias_flop_0, spare_request_flop_0

They now take free-running leaves, and run eco-try3 passed structure, equivalence, frozen, electrical, slack, clocks and constrained.

.. image:: eco-01-strip.png
   :width: 300
   :alt: The control strip with the released cells in grey, the cells added by the ECO in red and the spare cells in cyan, between the four SRAMs

The picture shows the strip of the final layout. The added cells gather between the SRAM columns beside the register slave, and the three spare groups stand beside the register slave, the request logic and the bias unit, from bottom to top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (signoff-04)
     - ECO (signoff-05, the same layout as eco-try3)
   * - cells added, removed, resized and moved (frozen check)
     -
     - 681, 488, 0, 0
   * - nets routed again (frozen check)
     -
     - 2,097
   * - setup, func, SS / TT / FF
     - +28.4 / +143.6 / +202.8 ps
     - +28.0 / +142.8 / +202.7 ps
   * - hold, func, SS / TT / FF
     - +31.0 / +15.1 / +3.5 ps
     - +29.2 / +14.0 / +3.5 ps
   * - setup, shift, SS / TT / FF
     - +1,905.5 / +2,095.8 / +2,197.5 ps
     - +1,719.9 / +1,978.6 / +2,121.9 ps
   * - hold, shift, SS / TT / FF
     - as func
     - as func
   * - slew, capacitance and fanout misses
     - 0
     - 0
   * - strip utilization, routed
     - 54.3%
     - 54.4%
   * - top cells placed, hold buffers and their share of the top's cell area
     - 31,853; 3,157, 6.13%
     - 32,049; 3,156, 6.10%
   * - flat setup at SS and hold at FF, func
     - +22.7 ps, +5.2 ps
     - +22.7 ps, +4.0 ps
   * - flat clk insertion at SS, latest, and skew
     - 500.8 ps, 37.2 ps
     - 502.4 ps, 38.8 ps
   * - scan chains 8, 9 and 10
     - 2,372, 2,373, 564
     - 2,372, 2,377, 570

The shift-mode setup slack fell by 186 ps on the new paths from ``ahb_hwdata`` through the lane merge and the range compare into ``ZMAX``, which leave more than 1.7 ns at 200 MHz.

Not run here
------------

DRC ran on the first layout only (run eco-try1: no marker outside the rules that stock blocks break, on 292 of 1,458 windows). The later layouts were judged by DRC in run signoff-05.
