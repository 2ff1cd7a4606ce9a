Design review
=============

The plan was reviewed before design work, independently of its writing and from the requirements and the plan alone. The review worked concrete cases through the plan and reported only faults that it could show. A second review of the plan added cases C1 to C5 later, and a review of the register slave and the crossings against the interface note, independent of the RTL, added R11 after release 1.3. R12 was found by a probe of release 1.4's testbench, which cut the handshakes with a compute reset. Each finding is fixed in the plan and the interface note, and each has a test or a run that covers it. Bench runs are named by their plusargs (Groutite-ZPE verification note).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A configuration beat of 138 bits at four samples (174 at six) is shifted with the slots at every tile, so column 7 reads a different beat from column 0.
     - serious
     - A configuration beat passes every tile unshifted.
     - ``test=config``: distinct offsets for every sample, checked at every column
   * - R2
     - D16, ``CONST_BIAS`` = 600 plus a slope term of 2^-33 or of 3 x 2^-34. The exact sums round differently, but guard, round and sticky bits taken from the larger term are equal.
     - serious
     - The larger term is kept exact to two bits below the rounding point and only the smaller term feeds the sticky bit. Clamp and saturation are decided on exact values.
     - model tests of both cases; ``test=bias``
   * - R3
     - A bin closed by a marker with no record is never released, because no request is sent for it, and the block hangs with ``prim_ready`` low.
     - serious
     - A bin closed with no record returns to empty at once and is never read.
     - ``test=bins``: empty bins between full ones at full rate
   * - R4
     - A commit lands while bin B fills in D24 and B is read in D32, so its bias was formed with the wrong r.
     - serious
     - The whole applied configuration is bound to a bin at the edge that accepts its first record or marker.
     - ``test=config``: commits during a fill with the format and bias changed
   * - R5
     - With ``hresetn`` behind a synchronizer, the address phase of a transfer in the first cycle after release is lost.
     - serious
     - ``hresetn`` is released on an ``hclk`` edge and used directly as the fabric domain's synchronous reset.
     - ``test=reset_fabric``: a write and a read in the first cycle after release
   * - R6
     - ``rst_n`` resets the input register at the edge where ``prim_ready`` is still 1, so triangle setup counts a record as sent that is lost.
     - serious
     - Two reset stages: the ready flops from the first, the logic from the second.
     - ``test=reset_compute``: ``rst_n`` at several phases with both ports valid, handshakes checked
   * - R7
     - After ``rst_n`` alone, a commit of the default values sends no configuration beat, and the tiles keep stale offsets.
     - serious
     - The top sends a configuration beat before the first request after every compute reset, and the tiles' configuration is reset through the chain.
     - ``test=reset_compute``: ``rst_n`` after a non-default configuration, then requests with the defaults
   * - R8
     - Records 0 to 511 arrive without end of bin and the 513th carries it. It is dropped, and the bin never closes.
     - serious
     - End of bin and marker always close the bin once the earlier writes have landed.
     - ``test=bins``: an overflowing bin followed by normal bins
   * - R9
     - Two rows of 108 um tiles and a channel fill the 226 um height, leaving no room for the north ties, the result port buffers or the clock's drop.
     - serious
     - Margins of 5 um north and south and about 6 um east; tiles of about 40.6 x 103 um.
     - floorplan check of the top: channels of 9.864 and 9.876 um, strip at 53.9% (run checks-02); sign-off's electrical check finds a buffer at every port (run top-09)
   * - R10
     - 350 ps in the top tree and 200 ps in the tile, with 5% late derate and the port driver, come to about 604 ps, over the limit of 595 ps.
     - serious
     - Budgets of 300 ps in the top tree and 240 ps in the tile.
     - flat timing of the routed block: 491.0 ps from the corner pin at SS (run checks-02)
   * - R11
     - A one-cycle ``hresetn`` clears ``request`` or ``status_request`` while the compute domain's acknowledge is still on its way back, and nothing records it. At 800 or 909.1 ps against 1818.2 ps a ``COMMIT`` write in the first cycle after release then starts a second commit, whose request the late acknowledge clears, so ``COMMIT`` reads 0, 1, 0 for one commit. A counter read cut off the same way lets the next one complete on the old acknowledge while the compute domain takes the snapshot again, so the read can be torn.
     - serious
     - The register slave takes both handshakes as busy during ``hresetn`` and for two ``hclk`` cycles after it. Staging accesses keep taking no wait states.
     - ``zpe_fabric_reset_tb``: ``hresetn`` of 1 to 4 cycles at many phases, a ``COMMIT`` write or a counter read in each of the first cycles after release, counters moving, at both grades' clock pairs; it fails on release 1.3's RTL
   * - R12
     - A compute reset clears the commit's or the status read's acknowledge while the slave's request is still high or its fall is still crossing. Once the reset ends, the compute side lands or takes again and raises a second acknowledge, so ``COMMIT`` reads 1, 0, 1 for one commit, a compute read's data can change in the last cycle of the transfer, and a commit that landed just before the reset is erased while ``COMMIT`` still reads 1.
     - serious
     - During a compute reset an acknowledge can fall with its request but not rise. The interface note states the outcome at each phase of each handshake.
     - ``zpe_fabric_reset_tb``: ``test=compute_commit`` and ``test=compute_counter``, ``rst_n`` of 3 to 40 cycles at many phases of each handshake, accesses in the first cycles after the reset, counters moving, at both grades' clock pairs; they fail on release 1.4's RTL and final netlist
   * - C1
     - A compute reset restores 32 credits while the depth test unit, which is not reset, still holds results, so later beats overflow it.
     - serious
     - A new input ``res_idle``. After a compute reset the count stays 0 and ``quad_ready`` low until ``res_idle`` is seen, then 32 are loaded.
     - ``test=reset_compute``: the depth test unit model keeps its results across the reset
   * - C2
     - The plan left open whether a bin binds its configuration when it is taken or at its first record, so a draw could use the defaults.
     - serious
     - Binding happens at the edge that accepts the bin's first record or marker. ``COMMIT`` reads 1 until the commit has landed.
     - ``test=config``: commit, wait for ``COMMIT`` to read 0, then the first record
   * - C3
     - In D32 the bias exponent came from the screen tile's corners, so one triangle got different biases in neighbouring screen tiles.
     - serious
     - Triangle setup sends the exponent of the triangle's largest depth in ``zexp``, and r uses it for every record of the triangle.
     - model tests and ``test=bias``: D32 with ``zexp`` 0 and 31
   * - C4
     - The asynchronous assertion of ``rst_n`` reached synchronous-reset flops inside their setup window, and the synchronizer could not be scanned.
     - serious
     - Both edges of ``rst_n`` pass a synchronizer of plain scannable flops ahead of the two stages. A minimum pulse of 3 cycles is stated, and ``hresetn`` must be asserted on an ``hclk`` edge.
     - ``test=reset_compute``; the crossing check of the sign-off run
   * - C5
     - Port delays had no stated clock reference, so the block could close against a latency that its neighbours do not build.
     - serious
     - Port delays count from the mean clock arrival at the port registers, and the integration notes give that arrival at SS and FF as a condition on neighbouring trees.
     - sign-off ``clocks`` and ``sdc`` checks (run top-09); the mean arrivals at SS, TT and FF in the integration notes

Resized floorplan
-----------------

The outlines were sized again from routed areas (plan, sections Floorplan and Power grid). A review independent of the change read the requirements and the new plan, and reported the cases below. Where a budget held, the review's figures are kept in the last row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The plan named no top-level M6, so the M5 straps over the SRAMs would join the mesh only every 21.6 um, for an 8.5 mV drop in one span against the top's 9.45 mV.
     - serious
     - None to the layout: the top's grid already has M6 straps of 0.288 um at 5.4 um, joined to M5 and M7. The plan now says so.
     - sign-off ``ir`` of the top, with each SRAM at 6 mW (run signoff-04)
   * - F2
     - With the trunk's buffers placed only at the channel mouths, the corner segment and the trunk to column 0 would exceed the 300 ps budget of the top tree, or the 595 ps limit with the flow's clock wire RC.
     - serious
     - None to the layout: the trunk has a buffer 3 um from the pin and then one at most every 60 um. The plan now says so.
     - flat timing of the routed block: insertion from the corner pin against 595 ps (``make checks``, run signoff-04)
   * - F3
     - CI checks utilization at the stitched tile, which holds 56.3% against a window of 58% to 62%, since repair, tree and hold cells come later.
     - serious
     - CI takes the tile through its clock tree stage, which holds 60.2%, and checks that database. The top's strip is checked at its repair stage in ``make top``.
     - CI ``tile_floorplan``; ``make checks`` on the routed layouts
   * - F4
     - The tile pitch of 58.368 um is no multiple of the M7 pitch of 10.8 um, so the unfed end of a tile's M6 straps differs by column and one tile's analysis is not representative.
     - minor
     - None: the top's drop is taken from the sign-off analysis of the whole block, and the plan now says so.
     - sign-off ``ir`` of the top (run signoff-04)
   * - F5
     - The clock figures and the tile's sign-off cited in the plan came from the old outline.
     - minor
     - The plan's clock and utilization figures come from the runs on the new outlines.
     - runs tile-10, top-14 and signoff-04
   * - F6
     - The west edge was said to carry 290 pins on M4, where 289 are on M4 and ``clk`` on M6, and the heights of the scan pins were not stated.
     - minor
     - The plan gives 289 pins on each side edge and says that every pin that crosses to a neighbour sits at its twin's height.
     - the floorplan check's twin rule; tile link check in ``make checks``
   * - F7
     - Column 0 abuts the strip, so its tap cannot stand in a vertical channel.
     - minor
     - The plan says that column 0's tap stands in the strip's east side.
     - routing and DRC of the top (run signoff-04)
   * - held
     - Tile core 47.412 x 120.420 um and die 48.492 x 121.500 um from 5,700.8 um2; block width and height add up; channels of 9.876 and 9.828 um; every tile pin lands on the top's M4, M5 and M6 tracks; 289 side pins at 0.384 um; 372 south pins at 0.096 um inside the core; chain hops of about 58 um and pass hops of at most 131 um with about 700 ps of setup slack; about 33 ps of input hold delay at FF.
     -
     -
     -

Release 1.1
-----------

The byte-lane change of the register slave and its ECO plan were reviewed independently of the change, from nothing but the requirements, the interface note's section Register slave and the plan's section Release 1.1 ECO. The review stopped at five serious findings. Each is entered below with its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - ``ZMAX`` holds 0x8000_0000 after reset. Halfwords 0xFFFF to 0x018 and then 0x7FFF to 0x01A merge first into 0x8000_FFFF, which is bounded back to 0x8000_0000, and then into 0x7FFF_0000, so the committed bound is 0x7FFF_0000 and not 0x7FFF_FFFF.
     - serious
     - None in the RTL: the bound on the merged word is what the change asks for. The interface note now says that narrow writes to a bound at 1.0 must write lane 3 first or use a word, with this example.
     - ``test=byte_lanes``: both orders, checked against the model
   * - E2
     - The ECO repaired new nets on placement estimates only, and 51 pins missed the slew limit once routed (an INVx1 on 33 loads at 350 ps, a lane register's output at 320.5 ps against 320 ps). Sign-off's electrical check failed.
     - serious
     - Repair keeps a fifth of each limit in hand before routing. The routed nets are extracted, a net that still misses a limit gets one more repair alone and is routed again, and the stage fails on any miss that is left.
     - change stage of run eco-01; sign-off ``electrical`` of the top
   * - E3
     - The spare flops had their clock, scan enable and scan input tied low, so timing listed six unclocked registers and the top had flops on no scan chain.
     - serious
     - The two flops of each spare group take the free-running clock leaf and scan enable of the nearest flop on one and follow it in its chain. Their data inputs stay tied low.
     - scan shift check in ``make checks``; sign-off ``clocks`` and ``constrained``
   * - E4
     - Nothing checked that the rebuilt start was release 1.0. A build at 4 threads changes every stage's stamp and gives another layout, and the exceptions of the ``[frozen]`` table would then name cells of another run.
     - serious
     - ``make eco-start`` compares the rebuilt top's DEF and the tile's DEF, GDS, LEF and Liberty views with the SHA-256 sums of release 1.0 in ``eco/release-1.0.sha256``, and the ECO waits for it. It was seen to fail on a changed sum.
     - ``make eco-start`` in the clean build of run signoff-05
   * - E5
     - The note gave no wait-state rule for byte writes to unmapped addresses, so a check could not be exact there.
     - minor
     - The note states that byte and halfword writes get no wait state but a write of ``COMMIT`` with lane 0 while a commit is in flight.
     - ``test=byte_lanes``
   * - E6
     - The ``hclk`` leaf and scan enable nets that take the new flops are routed again whole, and the latest ``hclk`` launch moved from 120.6 to 125.9 ps.
     - minor
     - None: the router takes a net whole. The ECO layout's clocks and slack are judged again at sign-off, and the scan shift check runs on its chains.
     - sign-off ``clocks`` and ``slack`` of the top; run eco-01
   * - E7
     - The 488 exceptions of the ``[frozen]`` table were pasted from one run, and their reason left out the comparator and decode gates.
     - minor
     - The change stage fails unless its list of removed cells equals the exceptions (``scripts/check_frozen_list.py``, seen to fail on a list with one name missing), and the reason names all three kinds.
     - change stage; sign-off ``frozen``

Release 1.2
-----------

The re-spin's RTL and flow changes were reviewed independently of the change: the tile's deskew ring and the registered column strap, the SRAMs' clock gates and their handling in the top's tree stage, the fold of the byte-lane change into ``rtl/``, and the spare cells of both levels. The review worked cases at limits, resets and mode changes: every column from 0 to 7, the write pointer's wrap, a beat in every cycle against gaps, a chain reset with results in flight, the first cycle after each reset, the clock gates' enables across ``rst_n`` and ``hresetn``, scan shift through the gated registers, and an SRAM enabled in consecutive cycles or after idle ones. It found one minor fault and no serious one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The verification notes still described tile mutant 93 as a change of the deskew shift line, proved by ``make mutant-equivalence`` from ``tile_93.patch``. That patch no longer applies to the ring, and the target had no mutant left to prove.
     - minor
     - The notes now give the ring's draws and survivors. The old patch is kept as ``r11_tile_93.patch``, for release 1.1's RTL, and the target fails while it has no mutant to prove.
     - verification notes, section Surviving mutants
   * - G2
     - Ring against release 1.1's line, every column: release 1.1's tile and the new one side by side on the same random chain input, checked port by port every cycle from the chain reset on, and a proof on the two deskew sections with the lane outputs as free inputs.
     - no fault
     - None. 1.6 million cycles at each of two commits with no mismatch, and the proof (SymbiYosys, ``abc pdr``, data narrowed to 2 bits and the mask to 1, since the section is uniform bit for bit) passed for every column. A pointer that wraps at 8 fails both at once. The scripts stayed in the review's scratch folder and are not part of the project.
     - the bench and ``gatesim`` of both levels; ``make unit-equivalence`` for the tile is undecided (run power-02)
   * - G3
     - SRAM read data after idle cycles: the top's testbench with a probe that inverts an SRAM's read data in every cycle that does not directly follow an enabled edge.
     - no fault
     - None. All 11 runs pass, and a control that corrupts the cycle after the edge fails the workload run.
     - run power-03
   * - G4
     - The SRAM gates in the tree stage: each gate beside its SRAM's buffer, each SRAM padded to the flops' arrival (507.8 to 513.8 ps against 489.9 to 516.1 ps), worst hold into an SRAM pin +7.4 ps at FF, and every SRAM clocked in every cycle in shift mode.
     - no fault
     - None.
     - sign-off ``slack`` and ``clocks`` of the top
   * - G5
     - Spare cells: every logic and flop data input on its group's TIELO, no spare output driving a load, every spare flop clocked from ``clk`` or ``hclk`` through buffers alone and on a chain, and no chain ending on a spare.
     - no fault
     - None.
     - scan shift check in ``make checks``
   * - G6
     - The fold: release 1.1's patch applied to release 1.1's RTL equals ``rtl/zpe_ahb.sv`` and ``rtl/zpe.sv`` of the fold.
     - no fault
     - None.
     - ``test=byte_lanes``

Two observations were not faults. The top's spare flops are joined to the chains by leaf, and a spare on the earliest leaf could stand ahead of a later leaf, which did not happen in the built chains. In four-state RTL the ring's read multiplexer gives 0 instead of X before the first chain reset, where release 1.1 gave X, and the interface calls these outputs unknown then. Not reviewed: the layouts' timing, extraction, gate-level simulation and sign-off, and any power figure.

Release 1.3
-----------

Release 1.3 changes no RTL. Its constraint and flow changes were reviewed independently of the change, from the interface and integration notes and the change itself: the compute clock at 800 ps, the tile's port budgets, the crossings' bounds, the hand-off constraints of the 1.1 GHz grade, the fixed outlines, the hold margins and the power goal and estimate. The review traced every crossing bound through the RTL in both grades, compared the 1.1 GHz hand-off constraints of the top with release 1.2's, and ran the design and bench checks of both levels. It found one serious fault and seven minor ones.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The locked testbench sets ``hclk`` to 2.002 times the ``+period_ns`` clock. At 800 ps every run applied ``hclk`` at 1.602 ns, 11.9% off the design's 1.8182 ns, and the top's ``bench`` check failed on ``clock/hclk``, so neither CI nor ``make signoff`` could pass.
     - serious
     - One more run of the register slave's test at the 1.1 GHz grade (``+test=ahb +period_ns=0.9091``), where the bench gives the fabric clock its own period. The bench is locked and unchanged. No run applies the 1.25 GHz grade's two clocks together, which stands in ``tb/pending``.
     - ``bench`` of the top: ``clock/hclk`` applied 1.602 and 1.82 ns (run signoff-07)
   * - H2
     - The 1.1 GHz hand-off constraints replace only ``clk_period``, so the tile's facing port budgets still add up to 800 ps, not release 1.2's 450 + 459 and 309 + 600 ps, while two comments said that they share one period.
     - minor
     - The comments and the integration notes say that the 1.1 GHz grade keeps the tile's 800 ps budgets, which leaves 109 ps of its period to neither tile and errs on the safe side.
     - hand-off timing of the 1.1 GHz grade (run handoff-06)
   * - H3
     - ``scan_in[*]`` in the input registers' hold margin also reached ``scan_in[10]``, whose first flop is an ``hclk`` register of the commit buffer, and the comment named only the compute ports.
     - minor
     - The margin names ``scan_in[8]`` and ``scan_in[9]``, the strip's compute chains, with the run that asked for it.
     - run speed-03, e5
   * - H4
     - The tile's hold margin was justified by flat timing reading hold inside the tiles 4 to 6 ps under the tile's own figure, which no run showed.
     - minor
     - The comment gives release 1.2's tile hold of +4.0 ps at FF with a margin of 5 ps, on its input ports' paths.
     - run signoff-06
   * - H5
     - The power goal's comment said that the 1.1 GHz grade stays under 256 mW by ``make power-estimate``, with no run behind it.
     - minor
     - Both levels were estimated at both grades on the final layouts.
     - run power-07
   * - H6
     - The power estimate re-creates only ``clk`` at the workload's period, while the bench's ``hclk`` follows ``clk`` at 2.002 times, so at 800 ps the register slave's activity is about 13.5% high.
     - minor
     - None. The register slave takes 0.34 mW, so the error is about 0.05 mW at 1.25 GHz, and the 1.1 GHz estimate runs the fabric clock at its own period.
     - run power-07
   * - H7
     - Run speed-01's tables named classes that ``scripts/path_classes.py`` did not have, and flat timing printed "other (top) (top)".
     - minor
     - The script has the classes, and the tables are its output.
     - run speed-01
   * - H8
     - The README, the integration notes and the interface note still gave only 1.1 GHz, 909 ps and 256 mW.
     - minor
     - The documents give both grades.
     - README, integration notes

Checked and found correct: one ``clk`` period bounds every crossing in both grades (the commit buffer is held for at least two periods before the compute side copies it, the status snapshot for more than two ``hclk`` periods, ``rst_n`` reaches only its synchronizer's first flop, and the fabric side's synchronizers take single-bit handshakes), the top's 1.1 GHz hand-off constraints equal release 1.2's func constraints but for the measured arrivals, every setup-type check is looser at 909.1 ps with hold and the port budgets unchanged, the tile's budgets against the top's result and scan ports and its constant column straps, the case analysis of both modes, the fixed outlines against what the floorplan scripts derive, and the power goal of 290 mW (2.305 pJ a sample plus 5% at 1.25 GHz gives 290.4 mW). The first review did not cover the top's SLVT hold buffers, which came after it (step e7 of run speed-03). A second review, also independent of the change, read that commit, its record and the built layouts, and timed the changed paths again. It found one serious fault and six minor ones.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - The bar on RVT and LVT buffers held only during the hold repair. The router's setup repair also repairs hold and swaps cells between thresholds, so in e7 it added 719 RVT hold buffers in the route stage and moved 192 SLVT ones back, and 921 of the top's 3,664 hold buffers stayed RVT, 159 of their chains on the request port's registers.
     - serious
     - ``repair_hold`` first moves every hold buffer to its twin of ``HOLD_BUFFER_VT`` (SLVT), then repairs hold with SLVT buffers alone (step e8).
     - every hold buffer of e8's top is SLVT, 3,419 of them (run speed-03)
   * - J2
     - The Liberty figures were quoted as the tables' middle, where they are the entry at 10 ps and 5.76 fF. At the middle the ratios are 1.9 and 1.7, about 10% less delay, and in the built chains 2.5 and 2.0.
     - minor
     - The record gives the entry and the range of 10 to 13%.
     - run speed-03
   * - J3
     - Part of e7's gain on ``quad_data[199]`` came from a smaller port buffer (11.4 ps) and less hold padding, and the like-for-like worst input gained 14.7 ps. The bias unit moved by 4.1 ps between builds with no change of its own.
     - minor
     - The record says so and gives e8's figures.
     - run speed-03
   * - J4
     - The comment's "four of 157 ps" read as 157 ps each, and "13% less setup" as slack.
     - minor
     - Reworded: 157 ps together, and less delay on the setup path.
     - ``flow/zpe/hold_margins.tcl``
   * - J5
     - The power comparison named e5 for a figure of build e4, and left out the 1.25 GHz grade.
     - minor
     - The record names e4 and gives both grades.
     - run speed-03
   * - J6
     - The record claimed a sign-off check of the kept layout that had not run.
     - minor
     - Sign-off's figures of the kept layout come from the record run and the release run.
     - runs speed-03 and signoff-07
   * - J7
     - The barred cells were written out in the script, where the top's other cell choices are settings.
     - minor
     - The threshold is the setting ``HOLD_BUFFER_VT`` in ``flow/zpe.mk``.
     - ``flow/zpe.mk``

Checked and found correct in the second review: ``unset_dont_use`` lifts none of the platform's bars, the bar ends with the procedure, the patterns catch no SLVT cell, the hold repair under the bar chose SLVT every time (2,857 buffers at the repair stage and 78 at the ECO stage), no logic gate's sizing is barred, the three stages' stamps include the script, and shift mode and the SRAM and input-port margins are not affected. Not reviewed: the layouts beyond the changed paths, and sign-off itself.

Release 1.4
-----------

Release 1.4's change was reviewed independently of its writing: the settle register of the register slave against R11 at both grades' clock pairs, cycle by cycle with metastability, the edit list against release 1.3's netlist and the fixed RTL, the metal stage and its make rules, the new testbench against the interface note, and the documents. The review built altered copies of the RTL to see what the testbench catches, and timed the four handshake crossings of the final layout. It found three serious faults and eight minor ones.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - The testbench never read ``COMMIT`` in the first three cycles after release. A slave that held the commit busy for one cycle only, or that read ``COMMIT`` from ``commit_busy``, read 0 and then 1 right after release and passed every run.
     - serious
     - A third of the commit trials read ``COMMIT`` three times right after release. The bench checks that such a read in the first cycle gives 1, and that a ``COMMIT`` write takes at least two wait states in the first cycle and one in the second.
     - ``zpe_fabric_reset_tb``: both altered copies and one holding both handshakes for one cycle fail at both clock pairs, ``rtl/`` passes at seeds 1 to 6 (run bench-fabric-reset)
   * - K2
     - Nothing failed when the rebuilt base was not release 1.3: another file of ``rtl/``, new tile views or another thread count gave another base, and every comparison, being against that base, still passed. The metal stage also made any net that it did not find, so a renamed net of the edit list would have left a pin undriven.
     - serious
     - ``flow/zpe/release-1.3.sha256`` holds release 1.3's sums of the top's DEF, GDS and netlist and the tile's layout and views, and the metal stage starts only when the base matches them. The stage takes only ``eco_*`` names as new nets and fails on a rewired net without exactly one driver.
     - ``make top-metal``; the sum check fails on a changed sum
   * - K3
     - ``make top-equivalence`` depended on the final netlist alone, so a change of ``rtl/`` left its pass standing.
     - serious
     - The target also depends on ``rtl/`` and the tile's view, and ``make checks`` runs the proof each time (``check-top-equivalence``).
     - ``make checks``
   * - K4
     - The interface note gave the bound as 1.5 ``clk`` periods plus 100 ps for the synchronizers' clock-to-output and setup times. The crossings of this layout take 361.1 ps (commit) and 321.1 ps (status) with setup, and the derivation needs half their sum.
     - minor
     - The note gives the bound as 2 T(hclk) >= 3 T(clk) + r + a, with the layout's figures. The bound is conservative: the review's phase sweep found the first failing ``clk`` period at about 1.27 ns with hclk at 1818.2 ps.
     - ``check-crossing-bound``: +548.0 ps at 909.1 ps, +875.3 ps at 800 ps
   * - K5
     - The crossings are bounded by one ``clk`` period each, which allows more than the settle register outlasts, so another layout that meets the constraints could break R11 again.
     - minor
     - ``make checks`` measures the four crossings on every layout and fails when the bound is not met at either grade. The constraints stay as they are, since a change would redraw the base.
     - ``check-crossing-bound``, which fails at an ``hclk`` of 1300 ps (``check-eco-faults``)
   * - K6
     - The interface note's wait-state counts were not checked, and a slave holding three cycles passed.
     - minor
     - The bench checks the counts as lower bounds, which is what the note now states. A slave that waits longer is not caught.
     - ``zpe_fabric_reset_tb``
   * - K7
     - A ``COMMIT`` write of 0 with lane 0 also takes the wait states, against the note's bullet on other transfers, and the integration notes' "up to two" missed the wait on a late acknowledge.
     - minor
     - Both notes say "with lane 0 active, whatever its data" and "at least".
     - none needed
   * - K8
     - R11's row named only the 1.1 GHz grade's clock pair, though release 1.3 fails at 800 ps as well.
     - minor
     - The row names both pairs.
     - run bench-fabric-reset
   * - K9
     - Neither the metal stage nor the netlist comparison caught a new net without a driver.
     - minor
     - The metal stage fails on a rewired net without exactly one driver.
     - ``make top-metal``
   * - K10
     - ``make fabric-reset-test`` gets the bench's clock period only because a repeated plusarg takes its first match, as in the tests of the earlier draws.
     - minor
     - Noted here. Both the simulator and Verilator take the first match.
     - ``make fabric-reset-test``
   * - K11
     - ``tb/pending`` said that the new bench settles the fabric clock row for the register slave, the integration notes pointed to slacks that the release notes did not yet give, and their scan table gave release 1.2's chain lengths.
     - minor
     - The row names what the bench runs at the 1.25 GHz grade's ratio and what it does not, the integration notes point to the release notes' timing table, and the scan table gives 2,399, 2,400 and 570 flops.
     - ``make checks``, scan shift

Checked and found correct: the settle register closes R11 at both clock pairs, the owed acknowledge reaching the fabric's synchronizer 548 ps (909.1 ps) and 875 ps (800 ps) before the first edge after release; every use of ``commit_busy`` and ``acknowledge_sync`` in the slave moved, while the commit request's own logic keeps the raw synchronizer; staging transfers keep taking no wait state, ERROR responses during a compute reset are unchanged, and a cut-off commit still lands once with its own values; every connection of the edit list has the right net and polarity, both loads of each replaced net moved and the scan load of ``_05207_`` stayed; chain 10 is unchanged and flushes; timing is met through every edited pin, and the new paths into ``ahb_hrdata[0]`` and ``ahb_hreadyout`` start only at ``hclk`` flops of one leaf; the bench cuts handshakes in their acknowledge phase in about 60% of its trials and checks only at the ports. Not reviewed: the locked testbench's rerun, the gate-level runs of the new bench, sign-off's checks, the compute reset outcomes left open, the layer comparison and spare map scripts beyond their logs, and capture-mode test patterns for the spare flops, which now capture logic and for which the project keeps no patterns.

Release 1.5
-----------

Release 1.5's change was reviewed independently of its writing: the compute sides of both handshakes against the interface note's new outcomes, cycle by cycle at both grades' clock pairs, with compute resets of 3 and 4 cycles and longer at each phase, asynchronous and on a ``clk`` edge, both resets together and in either order, ``rst_n`` released as a request rises and a commit written right behind a cut one; reset from X; every other piece of compute-side state that the fabric side or the tiles wait on; the edit list against release 1.4's netlist; the second metal stage and its make rules; and the documents. The review ran about 31,000 trials of a scratch bench of the handshake subsystem with random crossing delays and synchronizer captures that resolve either way, and ran the same bench on release 1.4's compute sides, where it found 373 failures in 1,500 trials. It found two serious faults and eight minor ones.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The note took the handshake's phase at the edge from which ``prim_ready`` and ``quad_ready`` are 0, but the handshakes are held by the second reset stage, one cycle later. A request in the compute side's synchronizer at the first edge lands or is taken on the next one, so a commit the note said would land after the reset was erased with ``config_lost`` at 1, and a read it said would end with ERROR ended with OKAY (all 120 and 139 such commits, 184 and 185 such reads, at 800 and 909.1 ps).
     - serious
     - The note takes the phase at the edge on which the compute logic enters reset, and a request presented on that edge counts as landed or taken. The row on ``rst_n`` during a commit says the same.
     - ``make handshake-delay-test``: the bench sorts each handshake by its phase at the edge on which ``rst`` rises and checks the row's outcome, and fails on a copy whose commit is held off one edge early; ``test=compute_commit`` and ``test=compute_counter`` at the ports
   * - L2
     - A read that ends with ERROR after a short compute reset still gets a snapshot and a late acknowledge, since its dropped request can still be high at the compute side when the reset ends. With the status crossings above 2 T(hclk) - 3 T(clk) in total (0.45 ns each at 909.1 ps, 0.65 ns at 800 ps), the next read raised its request before the late acknowledge was seen, ended on it, and its data changed in the last cycle. The note said no snapshot is taken. This was already so in release 1.4, and this layout's crossings (356.6 ps in total) are well inside the bound.
     - serious
     - The note states the late snapshot, that the slave starts no compute read while its acknowledge is high, and the bound under which that holds, which is the bound of "After ``hresetn``" and is measured on every layout.
     - ``check-crossing-bound`` in ``make checks``; ``make handshake-delay-test``, which passes at the bound and fails 100 ps above it
   * - L3
     - The edit list and its commit message called the new AO22 input ``rst & acknowledge``. It is ``rst & !acknowledge``, from the flop's QN.
     - minor
     - The edit list's comment is corrected.
     - ``make checks``, ``check-top-equivalence``
   * - L4
     - "A request that the compute domain sees during the reset is answered once the reset ends" does not hold for a read that ends with ERROR during a long reset, whose request is gone by then.
     - minor
     - The note and the RTL comments say that a request still high when the reset ends is answered then.
     - none needed
   * - L5
     - At an acknowledge falling, a read can still be in its last cycle, with its data stable.
     - minor
     - The row says "is in its last cycle or has ended".
     - ``test=compute_counter``
   * - L6
     - A commit written in the last cycles of a reset lands once its request has crossed, later than the first edge after the reset.
     - minor
     - The row says so.
     - ``test=compute_commit``
   * - L7
     - A compute read right after the slave sees the compute domain leave reset can wait for a late acknowledge of L2, so it can take more than its usual wait states.
     - minor
     - The note says so.
     - ``test=compute_counter``
   * - L8
     - ``check-reset-x-netlist`` ran on the base's synthesis, whose acknowledge flops have release 1.4's logic, so the gate-level check never saw the new acknowledge.
     - minor
     - The check runs on the final netlist.
     - ``make checks``, ``check-reset-x-netlist``
   * - L9
     - Only the DEF and GDS sums of release 1.4 appeared in a run record, and the database that the metal stage reads is not summed itself.
     - minor
     - The run record of the metal stage gives all three sums, and states that one final stage writes the database and the summed files.
     - run eco-03
   * - L10
     - The new RTL comments strung clauses with colons, and one line ran past the file's width.
     - minor
     - Reworded.
     - none needed

Checked and found correct: in every trial a commit lands at most once, a snapshot is taken at most once for one request, and no acknowledge rises while the compute logic is in reset; ``COMMIT`` reads 1 then 0 once for each commit, and once it reads 0 the commit is applied or ``config_lost`` reads 1; commits and reads whose acknowledge is high at the reset are erased with ``config_lost`` at 1 and end with OKAY and the earlier snapshot; a reset of 3 cycles is seen by the slave before any acknowledge that follows it; with both resets asserted every handshake flop is known, and with ``rst_n`` alone and ``hresetn`` never applied both acknowledges stay unknown, as in release 1.4; the configuration beat, the chain's reset bit, ``beat_pending``, the sideband's valid bits and the credits hold no answer owed across a reset; every pin of the edit list is on the right net (``net1438`` and ``net1445`` are ``u_reset.rst``, ``_05270_`` and ``_05269_`` the acknowledge flops' QN), the snapshot gate's enable keeps its function, and the final and release 1.4 netlists differ in exactly these 8 pins; both groups' flops are on the ``clk`` strip tree, and every path through an edited pin keeps +243.5 ps of setup and +72.9 ps of hold; the second metal stage cannot start without the sum check of release 1.4's layout, and sign-off's frozen check starts from it. Not reviewed: the layout picture and its script, the metal stage's script beyond its record, the equivalence runs, gate-level simulation of the final netlist, sign-off's checks, and the testbench changes made after the review began.

A second review, of the testbenches against the interface note, was made after the first review's fixes, independently of the benches' writing. It read the fabric reset bench, the handshake bench with crossing delays and the reset trials bench against the note, built 33 altered copies of the RTL that each break one stated outcome, and ran every bench on each. 29 were caught. It found four serious faults and five minor ones.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The handshake bench failed the correct design at seed 10 at 800 ps: ``rst_n`` low for exactly 3 cycles, both edges 6 ps after a ``clk`` edge, was taken one cycle short by the synchronizer, the slave never saw it, and the read ended with OKAY, as the note allows. The bench exempted only resets that its driver had placed on an edge.
     - serious
     - The exemption follows what happened: a reset that held the compute logic for fewer than 3 edges and that the slave never saw.
     - the handshake bench at seeds 1 to 40 at both clock pairs on ``rtl/``
   * - M2
     - The handshake bench required a read taken on the reset's own edge to end with OKAY, which the note does not promise. With a wider capture window the correct design failed.
     - serious
     - Such a read may end with ERROR, and one ending with OKAY must return the snapshot taken on or before the edge.
     - the handshake bench with ``+window_ns=0.2`` at seeds 1 to 10
   * - M3
     - No run checked the wait states of a ``COMMIT`` write of 0, which the note fixes whatever the data. A slave that let a write of 0 through after one wait state passed every bench.
     - serious
     - The fabric reset bench writes 0 in a quarter of the first ``COMMIT`` writes after ``hresetn``, and writes 0 while a commit is in flight, which must wait until ``COMMIT`` would read 0 and start nothing.
     - ``test=commit`` and ``test=compute_commit``; the altered slave fails six runs
   * - M4
     - No run checked the note's lower bound for a compute read in the first cycle after ``hresetn``. A slave that held the status handshake after ``hresetn`` only when a read had been cut passed every bench.
     - serious
     - Every such read must take at least one wait state more than the fewest of any compute read away from resets, at the same clock pair.
     - ``test=commit``, ``test=counter``, ``test=both_resets``; the altered slave fails six runs
   * - M5
     - The fabric reset bench requires ERROR only for a read whose address phase lies well inside a long compute reset, so a slave that gives ERROR a cycle late passed it.
     - minor
     - Stated as a limit of that bench. The handshake bench, which checks each phase at the reset edge, catches it, and ``make checks`` runs it.
     - ``make handshake-delay-test``
   * - M6
     - The fabric reset bench's ready check could not fire for resets of 3 to 5 cycles and did not check that ready stays 0 until the logic behind it has left reset.
     - minor
     - The check covers every compute reset from the 5th edge after ``rst_n`` is first sampled low to the edge on which the ready flops leave reset.
     - all twelve runs; two altered ready stages fail all twelve
   * - M7
     - The shortest reset, 3 cycles with ``rst_n`` changing on ``clk`` edges, met each commit phase of the handshake bench at most once.
     - minor
     - Some commit trials are aimed at such resets.
     - the handshake bench's phase counts
   * - M8
     - Trials 22 to 25 of the reset trials bench, ``rst_n`` alone with a handshake in flight in a compute domain that was never reset, are run by no check, and two of them leave ``ahb_hreadyout`` unknown.
     - minor
     - Stated as outside the note, which asks for both resets at power-up, in the verification note.
     - none
   * - M9
     - "A request still high when the reset ends is answered then" and "on the first ``clk`` edge after the reset at the earliest" disagreed, and a compute side that answered one edge late passed every bench.
     - minor
     - The note says the first ``clk`` edge after the reset, and the handshake bench checks that edge.
     - the handshake bench; a copy that lands one edge late fails it

Checked and found correct: every altered copy that lets an acknowledge rise during a reset, takes a snapshot twice, keeps ``config_lost`` when a landed commit is erased, shortens or lengthens the settle register, reads ``COMMIT`` 0 too early, drops or delays a ``COMMIT`` write during a reset, or lets bit 1 alone clear ``config_lost``, was caught; the fabric reset bench's exact wait states and the range where a handshake was cut, with an overlapping ``rst_n``; all nine orders of the two resets are met in ``test=both_resets``; the fabric reset bench passes seeds 4 to 7. Not reviewed: the netlist runs, the handshake bench's runs at and over the bound and on release 1.4, the locked testbench's own reset tests, and the mutant test script.

Release 2.0
-----------

Release 2.0 re-lays the top on channels and margins sized from what they hold. Its plan (sections Floorplan, Power grid and Clock) was reviewed independently, with the requirements, against the routed layouts of runs top-17 and top-18, by recomputing every width, area and bound and working cases at the limits.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - The plan dropped the input ports' clock advance for its 9.5 ps of setup at sign-off. That loss lies on ``quad_valid`` into ``u_bins.drain[4]``, which the advance does not touch, and the same ``u_bins`` endpoints moved both ways between the two layouts (``bin_count[2]`` from +20.5 to +68.8 ps). The paths into and out of the advanced registers kept more than 50 ps. The stated bound on setup was also wrong: an earlier launch gains setup and loses hold.
     - serious
     - The bound reads setup into the advanced registers and hold out of them. The decision rests on the gain (222 buffers, 19 um2 of cells, no change in the strip's width, and the power) and on the skew counted with OCV, which the advance takes over 100 ps. The setup figure is kept as spread between layouts.
     - run top-17, both layouts through sign-off's slack, clocks, power and IR
   * - N2
     - The plan said the buffers would move only where a port register feeds a register or an SRAM with no logic between. 326 of the 345 that came back lie on paths through logic, and the table left out the flop-to-flop, scan shift and output port classes.
     - minor
     - The prediction and the table are corrected, and the output ports' 48 fewer buffers are marked as spread between layouts.
     - ``scripts/hold_classes.py`` on both final netlists of run top-17
   * - N3
     - The plan counted the 100 ps skew only as the spread of late arrivals (45.2 ps with the advance) and did not say which measure the limit uses. Counted latest late against earliest early, the advance gives 104.0 ps.
     - minor
     - The plan gives both counts and says that the limit is held on the late arrivals. Flat timing now also prints the stricter count, which reads 98.2 ps on the kept layout without an advance, so under it no advance fits.
     - the flow's clock report and ``make checks`` flat timing, run top-18
   * - N4
     - The block is 1.85 to 1, against "about 2:1". The plan put this down to the 2-by-8 array, which holds only for the tile's aspect of 2.537. A tile of the same area with another aspect would give 2:1 at about the same block area.
     - minor
     - The tile is kept unchanged, as release 2.0 requires, so the ratio stands at 1.85 to 1 and the plan and the integration notes say so. A new tile aspect is left to a tile re-spin.
     - none
   * - N5
     - The clock section still gave release 1.0's insertion figures (400.1 to 500.8 ps, about 340 ps in the top tree) and release 1.3's mean arrivals.
     - minor
     - Replaced by run top-18's figures.
     - run top-18, flat timing and sign-off's clocks check
   * - N6
     - The two-row horizontal channel was cited to run top-18's layout, which has three rows. The zero-row result came from a separate two-row floorplan.
     - minor
     - The table cites the two-row trial.
     - run top-18, the two-row floorplan's row check
   * - N7
     - The south margin's derivation over the 35.6 um pin span gave 5.006 rows, which the table's own rule rounds to 6, while over the tile pitch the buffers need 3.6.
     - minor
     - The table gives both counts, and the plan says why 5 rows are kept over 4: the strip would take the next grid step and the block would shrink by 71 um2 only.
     - computed with the floorplan's rules, not laid out
   * - N8
     - The grid table gave one position for both supplies on M8 and M9. VDD lies at 14.8 + 21.6k.
     - minor
     - Corrected.
     - the routed DEF
   * - N9
     - The strip's 60.44 um floor left out the west gap and the launch regions, and the advance table labelled the whole block's cell area as the top's own.
     - minor
     - Corrected.
     - none

Checking the same sections against the routed layout found two more claims that did not hold. The plan said the 1.170 um vertical channels carry no clock track, but where an M7 strap stands over a tile's west edge the router takes M5 inside the channel (``clk_tap_6_out`` in run top-18). One track fits, and the plan now says so. The plan also gave the strip's routed utilization alone, while ``make top`` checks it at the repair stage, where it is 52.8%, 0.8 points inside the band. The plan gives both.

Checked and found correct: the die of 463.806 x 251.100 um (116,461.7 um2) and every channel, margin and band row count against the floorplan script; the strip's width and its 54.0% routed; the top's spare grid (28 groups, 1.15%, no point at mid-height); the strap offsets and the bands that they join; the port edges; the trunk buffer spacing; the clocks check's bound of about 35 ps, with SS binding; every boundary hop's hold at FF. Not reviewed: the power comparison, the tile, and scan stitching with an advance in shift mode, which was never built.

Release 2.0, review of the results
----------------------------------

A second review, with no part in the change, read the floorplan table, the port registers' clock schedule, the constraints and flat timing on run top-18's routed layout, and worked cases at the limits: hold at FF on the shortest hop, column 7 against column 0, shift mode, hold out of the port registers, IR drop over the narrow channels and margins, and the strip's utilization.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q1
     - Counted latest late against earliest early in flat timing, which sees the tiles' own flops, the clock spreads 98.2 ps (481.2 against 383.0 ps at SS), 1.8 ps inside 100 ps. The plan quoted 88.4 ps from the top's own report, which sees the tiles only at their pins, and ``make checks`` prints only the late spread (34.3 ps).
     - minor
     - Flat timing now prints both counts. The plan says that the limit is held on the late arrivals, as in every release, and that on the stricter count no clock advance fits.
     - ``make checks``, ``check-timing`` (``clk_spread_ocv_ps``)
   * - Q2
     - The request port's registers hold by +20.7 ps at FF in the top's sign-off and by +6.0 ps in flat timing (``quad_data[258]``), 14.7 ps apart, more than the 12 ps of extra hold margin meant to cover the gap, so the flat slack rests on the 8 ps hold margin alone.
     - serious
     - Not changed in release 2.0, whose flat hold passes. The gap is stated in the plan and the release notes, and the input hold margin is left open for the next layout of the top.
     - ``make checks`` flat timing on every layout
   * - Q3
     - Finding N5 was recorded as fixed, but the plan's last clock paragraph still gave release 1.0's insertion and release 1.3's mean arrivals.
     - minor
     - The paragraph now gives run top-18's figures: 383.0 to 481.2 ps, 34.3 ps, taps at 284.5 to 287.4 ps, means of 438.1 and 121.9 ps.
     - run top-18
   * - Q4
     - The advance table's classes did not add up to its totals: the 100 buffers on input ports behind logic had no row.
     - minor
     - The row is added.
     - ``scripts/hold_classes.py``
   * - Q5
     - Flat timing had been read before a rebuild rewrote the final views, so it was not shown to belong to the layout under sign-off, and ``make handoff`` refuses flat reports older than the views.
     - minor
     - The rebuild gave the same final DEF (SHA-256 ``dc528c71d2da...``). ``make signoff`` in a fresh clone rebuilds every view and reruns ``make checks`` on them, and the hand-off is taken from that build.
     - the release run

Checked and found correct: the width table and each region's contents, the M5 clock track in column 6's channel, every boundary hop's hold at FF (worst +24.8 ps, the result hop of column 7), the port registers in shift mode (worst scan hold out of one +10.1 ps), IR drop (0.94% and 0.86%, at most 0.73% over the narrow channels and margins), the strip's 54.0% routed and 52.8% at the repair stage, insertion of 481.2 ps, and the constraints, which have no multicycle or false path inside one clock. Not reviewed: DRC beyond the windows drawn, the mutants, an advanced clock in shift mode, which was never built, and flat timing at TT.
