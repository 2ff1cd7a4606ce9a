Tile, equivalence of the stitched netlist
=========================================

The netlist of the stitch stage, the tile after the scan swap, global placement and scan stitching, was proved equal to the tile's RTL. It holds 14,019 cells, with 2,539 scan flops in four chains and 15 clock gates. The reference is written from the seven sources of the tile, and the new target ``tile-equivalence`` passes only on a proof. Any other end of the check fails it, including no answer and a time-out. Registers are matched by behaviour rather than by name, and every power-up state of the netlist must act as one of the RTL.

The check runs under these conditions:

* The scan enable is held low. With it high, the flops load their scan inputs, and the RTL has no chains.
* The scan outputs are removed from both designs. The RTL ties them low, while the chains drive them in the netlist.
* The tile's one clock, clk, is named. The clock gates are the same library cell in the RTL and in the netlist, so they are compared as cells and need no setting of their own.
* Synthesis now writes its inner stages, which guide the search. The synthesized netlist did not change (13,388 cells, the same file byte for byte).
* Nothing may be dropped or guessed. The first attempt was refused because the netlist held 846 taps, which have no model, so the stitch stage now writes its Verilog without them.
* The wall budget is 900 s, and the make rule stops the checker 300 s later.

The proof took 6 to 8 s on 4 threads in 0.5 GB, and the whole target 12 s. To show that the target fails, one AND2 of the stitched netlist was changed to an OR2, which has the same pins, in a copy of the build. The checker found the designs unequal, with 310 points that differ (own_depth[96] first), and the target failed after 58 s. The other variants below were run on the same inputs by hand.

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
     - Wall time
   * - as run by CI
     - proved equal
     - 6.4 s
   * - taps kept in the netlist
     - refused, cell without a model
     - not timed
   * - one AND2 changed to an OR2
     - not equal, target failed
     - 58 s
   * - scan enable not held
     - not equal
     - 17.8 s
   * - scan outputs left in the netlist
     - refused, port missing from the reference
     - 1.1 s
   * - no synthesis stages
     - proved equal
     - 7.9 s
   * - wall budget of 2 s, on the changed netlist
     - no answer
     - 2.1 s

Only the stitched netlist was checked. Repair, detailed placement, the clock tree and routing come later in the flow and are not covered, and neither is scan shift, where the chains are only checked by the floorplan check. The check covers the one clock, so no clock crossing is signed off. It ran with four samples per tile. The job's settings and the checker's messages are in the tools folder (``README.rst`` and ``logs/tile-eq-01.txt``).

The run's command was ``make BUILD=DIR THREADS=4 tile-equivalence``, with a build folder outside the checkout.
