Groutite-ZPE releases
=====================

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, made as an ECO on the released top's layout: the register slave takes byte and halfword writes and updates only the byte lanes that the transfer selects (interface note, section Byte lanes). Release 1.0 took every write as a full word, so a byte or halfword store wrote whatever the master drove on the other lanes into the staging registers. The tile is not touched: its GDS, LEF and Liberty views are byte for byte those of release 1.0.

The change
~~~~~~~~~~

* ``rtl/`` keeps the released RTL. The change is the patch ``eco/register_byte_lanes.patch`` to ``zpe_ahb`` and its connection in ``zpe``, which make applies to a copy. The RTL freeze otherwise stands.
* The bench gained ``test=byte_lanes``. It fails on the release 1.0 RTL and passes on the patched RTL and on both netlists (run bench-byte-lanes, and the bench and gate-level checks of run signoff-05).
* A reviewer who had no part in the change reported five serious and two minor findings (E1 to E7 in the design review). Each has its fix and the test or run that covers it.

The ECO
~~~~~~~

``make eco`` rebuilds release 1.0, checks it against the SHA-256 sums of the released views, and applies the change to the routed top (plan, section Release 1.1 ECO; run eco-01).

The changed logic was found by the equivalence tool, copied cone by cone from the resynthesized netlist and proved equal before any layout work. The layout change moved and resized no released cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Registers whose next state changes
     - 279, with 4 new lane registers
     - eco-01
   * - Cells added, removed, resized and moved (sign-off's frozen check)
     - 681, 488, 0, 0
     - signoff-05
   * - Nets routed again (frozen check)
     - 2,097
     - signoff-05
   * - Spare cells
     - 42 in three groups of 14 (integration notes, section Spare cells)
     - eco-01
   * - Strip utilization, routed
     - 54.4% (54.3% in release 1.0), target 54% within 2 points
     - signoff-05
   * - Hold buffers of the top
     - 3,156 and 6.10% of its cell area (3,157 and 6.13%)
     - signoff-05
   * - Scan chains 8, 9 and 10
     - 2,372, 2,377 and 570 flops (2,372, 2,373 and 564)
     - signoff-05
   * - Top's GDS, SHA-256
     - ``d6ffb3c4a8b8...``, equal in the build of eco-01 and the clean build of signoff-05
     - signoff-05

Sign-off
~~~~~~~~

``make signoff`` at 211db97 ran in a fresh clone with an empty build and the specification's lock beside it. It rebuilt release 1.0 to the same SHA-256 sums, applied the ECO, and judged both levels with the release bars (run signoff-05). The top's main figures were recorded beforehand in a run of their own, since the release bars compare with that record and do not write it. Every commit after 211db97 changes only documents and run records.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff run signoff/zpe_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed, in 1,432 s
   * - ``signoff run signoff/zpe.toml --release``
     - SIGNOFF PASS, 31 checks passed, DRC, LVS, frozen, the lock and the record among them, in 3,622 s
   * - ``make checks``
     - 9 of 9 passed in 92 s: flat timing, hold buffers, Vt mix, utilization, tile links, scan shift at both levels, reset from X at RTL and on the netlists
   * - ``make handoff`` and ``make handoff-timing``
     - 38 views and their manifest in 2.0 minutes; hand-off timing at SS, TT and FF in both modes in 4.5 minutes, every slack positive and within 17.4 ps of sign-off's (run handoff-04)
   * - ``.ci/run`` in a fresh clone at 9fb0fe4 with an empty home folder
     - 10 of 10 passed in 15.7 minutes (run ci-06)

Slack in ps at SS, TT and FF, TNS 0 everywhere (signoff-05):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup
     - Hold
   * - tile, func
     - +36.3, +126.7, +154.3
     - +22.2, +13.4, +6.6
   * - tile, shift
     - +2101.1, +2204.1, +2262.5
     - as func
   * - top, func
     - +28.0, +142.8, +202.7 (release 1.0: +28.4, +143.6, +202.8)
     - +29.2, +14.0, +3.5 (+31.0, +15.1, +3.5)
   * - top, shift
     - +1719.9, +1978.6, +2121.9 (+1905.5, +2095.8, +2197.5)
     - as func
   * - flat (``make checks``), func, SS and FF only
     - +22.7 at SS, +211.0 at FF
     - +23.7 at SS, +4.0 at FF (release 1.0: +5.2)
   * - flat, shift, SS and FF only
     - +1702.8 at SS, +2114.2 at FF
     - +23.7 at SS, +4.0 at FF

The tile's figures are those of release 1.0, since its layout is the same. The README's table gives every target.

Closed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* The top's GDS is written without time stamps, so two builds are equal byte for byte (run handoff-03).
* ``make handoff-timing`` runs at TT as well as SS and FF (run handoff-03).
* The release is judged by ``signoff run --release`` at both levels, with the record written beforehand in a run of its own.

Open
~~~~

Carried over from release 1.0 (section Known limitations below), and still open:

* The SRAM's typical-only model makes power, IR drop and the SRAM paths' timing estimates.
* Top mutant 0 survives and its proof is undecided. The top's ``rtl`` comparison now settles 70 of 27,391 points, the bias unit's product register, on random cycles.
* ``equiv`` and ``rtl`` compare with ``scan_en`` at 0, and DRC reads sampled windows (the top's 292 of 1,458).
* Input ports take hold buffers by design.

New in release 1.1:

* A bound at 0x8000_0000 that is lowered with byte or halfword writes to its lower lanes first loses those writes, as the interface note states (review finding E1). No RTL fix: the bound on the merged word is the specified outcome.
* An applied bound of 0x7FFF_FFFF gives the same depths as 0x8000_0000 in every format, so ``test=byte_lanes`` sees that value exactly only on the read-back.
* The ECO's cone reuse by simulated values is proved by the equivalence tool for the patch, and again by sign-off's ``equiv`` on the layout. The second pass that copies cones with structural reuse only ran here, on 120 points.
* The routed ``hclk`` leaf and scan enable nets that took new flops were routed again whole (review finding E6). Sign-off's clock and slack checks and the scan shift check ran on the result.
* Not run: sign-off on the hand-off constraints, and a second draw of the top's mutants with the final bench.

Release 1.0
-----------

Release 1.0 is the depth plane evaluator as signed off at commit 68dc4b6: one top level with the control strip, the bias unit and four 256 x 128 SRAMs, and 16 identical hardened tiles in a 2 by 8 array, on ASAP7 at 1.1 GHz. The RTL is frozen at dbb6e71. The outlines were sized from the routed layouts (plan, section Floorplan).

Views
~~~~~

Every view is built from the committed files and the installed tools. ``make signoff`` builds both levels from the sources to GDS and runs sign-off and the project's checks, and ``make handoff`` then gathers the views into ``build/handoff/`` with a manifest of sizes, SHA-256 sums, corners and the targets that wrote them. The integration notes (section Hand-off views) describe each view.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/``
   * - GDS of the tile and of the block
     - ``gds/zpe_tile.gds``, ``gds/zpe.gds``
   * - LEF of the tile
     - ``lef/zpe_tile.lef``
   * - Liberty of the tile at SS, TT and FF
     - ``lib/zpe_tile_{ss,tt,ff}.lib``
   * - Netlists of both levels
     - ``netlist/zpe_tile.v``, ``netlist/zpe.v``
   * - SPEF of both levels at each corner
     - ``spef/{zpe_tile,zpe}_{ss,tt,ff}.spef``
   * - Stand-alone constraints of both levels, each mode and corner
     - ``sdc/{zpe_tile,zpe}_{func,shift}_{ss,tt,ff}.sdc``
   * - Flat timing of the whole block at SS and FF in both modes
     - ``timing/zpe_flat_*``
   * - Manifest
     - ``manifest.tsv``

Sign-off
~~~~~~~~

``make signoff`` at 68dc4b6, from a fresh clone with an empty build and the specification's lock beside it, took 1:33:57 at 8 cores (run signoff-04). Later commits change only documents and run records.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff run signoff/zpe_tile.toml``
     - SIGNOFF PASS, 27 checks passed, in 1,340 s
   * - ``signoff run signoff/zpe.toml``
     - SIGNOFF PASS, 29 checks passed, DRC, LVS and the lock among them, in 3,643 s
   * - ``make checks``
     - 9 of 9 passed: flat timing, hold buffers, Vt mix, utilization, tile links, scan shift at both levels, reset from X at RTL and on the netlists
   * - ``make handoff``
     - every view built, with its manifest (run handoff-02)
   * - ``.ci/run`` in a fresh clone with an empty home folder
     - 9 of 9 passed in 14.4 minutes (run ci-05)

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 45 10

   * - Target
     - Limit
     - Result
     - Run
   * - Compute clock, setup at SS, 5% OCV, 27 ps uncertainty
     - 909 ps, slack >= 0
     - tile +36.3 ps; top +28.4 ps; flat +22.7 ps
     - signoff-04
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - tile +6.6 ps; top +3.5 ps; flat +5.2 ps
     - signoff-04
   * - Shift mode at 200 MHz, SS and FF
     - slack >= 0
     - flat setup +1885.1 ps, hold +5.2 ps
     - signoff-04
   * - Clock insertion from the corner pin to any flop
     - <= 595 ps
     - 500.8 ps at SS
     - signoff-04
   * - Clock skew across the block
     - <= 100 ps
     - 37.2 ps (late arrivals)
     - signoff-04
   * - Hold buffers
     - < 8% of tile cell area
     - tile 3.01% (1,151 buffers); top, which has no limit, 3,157 buffers and 6.13% of its cell area (6,641 and 11.54% at signoff-01)
     - signoff-04
   * - SLVT share at each level
     - <= 35% of cells
     - tile 9.7%, top 6.5%
     - signoff-04
   * - Utilization, routed
     - tile 60% of its core, top 54% of the control strip, within 2 points
     - tile 60.4% (60.2% at the clock tree stage); strip 54.3% (53.8% at the repair stage)
     - signoff-04
   * - Outline
     - tile at most 6,150 um2, block at most 147,000 um2
     - tile 48.492 x 121.500 um (5,891.8 um2); block 530.118 x 263.250 um (139,553.6 um2, 2.01 to 1)
     - signoff-04
   * - Channels between tiles
     - <= 10 um
     - 9.876 um and 9.828 um
     - signoff-04
   * - Nets between neighbouring tiles
     - straight, within 2 um
     - 5,534 nets, at most 0.057 um over
     - signoff-04
   * - Static IR drop
     - tile 0.5%, top 1.5%
     - tile 0.39%; top 1.08%
     - signoff-04
   * - Throughput
     - >= 64 samples a cycle
     - 96.00 samples a cycle
     - bench ``test=workload``, signoff-04
   * - Latency, request to result
     - <= 20 cycles
     - 17 cycles
     - bench ``test=workload``, signoff-04
   * - Bit-exact against the reference model
     - every beat
     - every beat of every run, at RTL and on both levels' netlists
     - signoff-04
   * - Coverage of lines and branches
     - >= 90%
     - tile 100% and 100%; top 99.7% and 98.2%
     - signoff-04
   * - Mutants caught, all and control
     - >= 85% and 70%
     - tile 96.7% and 80% by the top's bench alone, which binds at a release (100% and 95% with the tile's own bench); top 96.7% and 100%
     - signoff-04
   * - DRC, LVS and routing
     - clean
     - 0 markers outside the rules that stock blocks break (tile 36 of 65 windows, top 292 of 1,458); LVS passes; 0 router violations
     - signoff-04
   * - Cells
     - about 415,000 placed
     - 16 x 22,917 + 31,853 = 398,525 placed; 16 x 19,387 + 17,275 = 327,467 at synthesis
     - signoff-04

Known limitations
~~~~~~~~~~~~~~~~~

Estimates:

* The SRAM has a typical-only timing view. Paths into and out of the SRAMs are timed on it with a doubled derate of 10% at every corner, and the block's power and IR drop take each SRAM at 6 mW. These figures are estimates.
* Power is measured at TT on the activity of the bench's sustained workload.

Misses and weak points:

* Top mutant 0 (a Booth digit of -0 flagged negative) survives. It changes no result, and its equivalence proof ended undecided (verification note, section Surviving mutants).
* The top's ``rtl`` comparison settles 70 of its 27,376 compare points, the high bits of the bias unit's product register, on 20,000 random cycles rather than by proof.
* ``equiv`` and ``rtl`` compare with ``scan_en`` at 0. The chains are flushed by ``make checks`` instead.
* DRC reads the windows that the check draws, 250 of the top's 1,250 and 36 of the tile's 60.
* Input ports take hold buffers by design: their budgets count from the mean arrival with the reference at its early and the register at its late arrival (plan, section Clock).
* The hand-off SPEF is the flow's own extraction, and sign-off extracts its own. On the hand-off views the mean clock arrivals lie within 1.2 ps of sign-off's and the worst slacks within 9.2 ps (the tile's setup at SS, lower on the hand-off views), by run handoff-02.
* The top's GDS carries date stamps, so its bytes differ between builds. The DEF that it is merged from does not.

Not run:

* The TT corner of ``make handoff-timing``, and sign-off on the hand-off constraints.
* The equivalence proof of tile mutant 93 is not part of CI.
