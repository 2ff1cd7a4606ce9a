Top hold buffers at their causes
================================

The routed top of run signoff-01 held 6,641 hold buffers, 534.3 um2 or 11.54% of the top's cell area (repair 5,301, routing 1,252, ECO 122 in run top-08). We timed its clock tree database at FF on placement estimates and sorted the endpoints under the hold margin into classes, and compared the flow's extracted hold slack at FF with sign-off's on every endpoint of the routed top. Runs top-12 to top-14 then fixed the classes one at a time on the new outlines (run tile-10 and the strip sized from routed cells).

Causes and fixes
----------------

* Scan shifts. The strip's chains were stitched by position before the clock tree, so about half of the hops crossed between clock leaves against the skew. They are now stitched after the tree, one leaf after another from the latest mean arrival to the earliest in 5 ps steps at SS, so a shift between leaves is launched no earlier than it is captured (run top-12).
* ``hclk``. Its tree was built from the port, with the clock gate of the commit buffer one level down, so the commit buffer was clocked 50 ps after the register slave at FF and 270 paths from the slave into it failed. ``hclk`` now has a root at the middle of its flops, and its free flops and its gate are balanced as groups, like those of ``clk`` (run top-13).
* Margins. The hold margin had been 15 ps on every endpoint and 35 ps at the SRAMs' clock pins, after the partial sign-off of top-08 had read scan shifts up to 11 ps worse than the flow. That was the layout before 501b3c5 renamed 25 clock nets that had been named after their buffers, and sign-off's report of it (top-09) has those nets without parasitics. Against the whole sign-off of signoff-01, sign-off's hold slack at FF lay at most 6.1 ps under the flow's on any endpoint (4.7 ps at SRAM inputs), and on top-13 and top-14 at most 4.7 and 4.1 ps. The margin is now 5 ps everywhere.
* SRAM clock root. The four SRAM clock buffers now hang on a root of their own beside the strip's root instead of the free flops' root net (run top-13). A first comparison had shown launches from the free flops 13 to 16.5 ps worse at sign-off, but it had been made against a sign-off report of the top-09 layout, in which the free flops' root net was one of the 25 read without parasitics. With signoff-01's report there is no such class, so we credit this change with no hold figure.
* Input ports. These stay. A port budget counts from the mean arrival, with the launching reference at its early arrival and the capturing register at its late one, so with 5% derates an input path needs about 30 to 45 ps of minimum delay at FF even when its register sits at the mean. The port registers of the primitive and request ports are 3 to 6 ps after the mean on their own gated branches. Their 515 endpoints now take most of the top's hold buffers.

Endpoints under the margin at the clock tree stage, at FF on placement estimates:

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-01 layout, 15 ps
     - top-14, 15 ps
     - top-14, 5 ps (its margin)
   * - scan shift between strip flops
     - 1,324
     - 38
     - 4
   * - input port
     - 520
     - 555
     - 515
   * - register slave to commit buffer (``hclk``)
     - 270
     - 0
     - 0
   * - other flop to flop
     - 411
     - 451
     - 26
   * - SRAM input (margin 35 ps in signoff-01)
     - 187
     - 95
     - 39

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01
     - top-12
     - top-13
     - top-14
   * - fixes in place
     - none
     - chains after the tree
     - and ``hclk`` groups, SRAM root, 5 ps margin
     - and strip from top-13's routed cells
   * - hold buffers added by repair, routing and ECO
     - 5,301, 1,252, 122
     - 3,840, 984, 44
     - 1,689, 74, 9
     - 2,051, 588, 10
   * - hold buffers in the routed top, share of its cell area
     - 6,641, 11.54%
     - 4,865, 9.18%
     - 1,772, 3.69%
     - 2,649, 5.19%
   * - strip utilization, routed
     - 65.0%
     - 54.6%
     - 53.3%
     - 54.1%
   * - worst setup slack at SS, sign-off
     - +39.9 ps
     - not run
     - +56.4 ps
     - +38.3 ps
   * - worst hold slack at FF, sign-off
     - +12.4 ps
     - not run
     - +2.8 ps
     - +3.7 ps

Flat timing of top-14 then missed hold at FF on the request port's inputs, which run top-15 mended with 12 ps more margin on the registers of the compute clock's input ports. That took the top to 3,157 hold buffers, 6.13% of its cell area (run top-15).

Top-14 rebuilt the top from its floorplan on the narrower strip, and its routing stage added 588 hold buffers where top-13's added 74. Most of them are on the input ports again. The sign-off figures are those of ``signoff run signoff/zpe.toml --only slack,clocks``. The layouts were built with ``make THREADS=8 top``, 7.4 to 9.1 minutes each.
