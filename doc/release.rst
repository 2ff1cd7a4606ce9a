Groutite-ZPE releases
=====================

Release 2.0
-----------

Release 2.0 recovers area at the top. The tiles, the RTL and the testbench are release 1.5's, and the top is laid out again from ``rtl/`` on channels and margins that are each sized from what they hold, where releases 1.2 to 1.5 gave every channel the 10 um ceiling and the margins 5 to 6 um. The block shrinks from 525.150 x 259.470 um (136,261 um2) to 463.806 x 251.100 um (116,461.7 um2), 14.5% less and 6.8% under the specification's 125,000 um2. The outline and every pin's position change, so chip integration places the block anew. Releases 1.3 to 1.5 stay buildable from their commits.

What did not change
~~~~~~~~~~~~~~~~~~~

* ``rtl/`` is release 1.5's. ``make unit-equivalence`` proves every unit of both levels equal to release 1.5 (5280af0) with no unit taken as changed, and the final netlist is proved equal to ``rtl/`` (``make checks``).
* The testbench under ``tb/`` and ``tests/cases/`` is release 1.5's, and ``signoff lock`` passes.
* The tile is release 1.3's layout, rebuilt from the committed files: its final DEF and GDS and its LEF and Liberty views have release 1.3's SHA-256 sums (``9b08cb544f52...``, ``7a365ce51fec...``, ``4ad400ab73db...``).

Main builds the top from ``rtl/`` alone. Release 1.3's base, the two metal ECO stages, their SHA-256 sums, the edit lists and the ``[frozen]`` section are out of main's build. The stage, the sums, the edit lists and the comparison scripts are kept in ``eco/``, outside the build and CI, and run from a checkout of 5280af0, and their records stay in runs eco-02, eco-03 and signoff-07 to signoff-09. Release 1.3's register slave and release 1.4's compute sides, which the fabric reset, compute reset and handshake benches must fail on, stand in ``tests/regression``.

Area by region
~~~~~~~~~~~~~~

The plan (section Floorplan) gives the width table: what each channel and margin holds, the width it needs and the width chosen. Areas from ``scripts/region_report.py`` on the final DEFs:

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.5 (signoff-09)
     - Release 2.0
   * - die
     - 525.150 x 259.470 um, 136,261 um2, 2.02 to 1
     - 463.806 x 251.100 um, 116,461.7 um2, 1.85 to 1
   * - tiles, 16 of 47.790 x 119.610 um
     - 91,458.6 um2
     - 91,458.6 um2
   * - control strip
     - 68.160 um, 17,685.5 um2, 55.5% routed
     - 70.080 um, 17,597.1 um2, 54.0% routed
   * - each of the 7 vertical channels
     - 9.810 um, 2,444.8 um2
     - 1.170 um, 286.0 um2
   * - horizontal channel
     - 9.990 um, 4,505.4 um2
     - 5.190 um (3 rows), 2,026.7 um2
   * - south margin
     - 5.184 um, 2,337.9 um2
     - 3.456 um (5 rows), 1,349.6 um2
   * - north margin
     - 5.076 um, 2,289.2 um2
     - 3.234 um (4 rows), 1,262.9 um2
   * - east margin
     - 6.000 um, 1,556.8 um2
     - 3.216 um (22 sites), 807.5 um2
   * - channels and margins together
     - 27,117.0 um2
     - 7,405.9 um2

The vertical channels hold no rows: the chain links cross them straight on M4, and each column's clock branch runs on M7 over the tiles' edge, or on one M5 track inside the channel. Their width is the top grid's 0.5 um keep-out on both sides, rounded up to the 0.192 um grid. The horizontal channel needs two rows for each column's trunk buffer and tap, and the tap stage removes a band of two rows, so it has three. The south margin holds the result ports' 3,168 buffers and 24 ties under the south tiles, the north margin the north row's 1,512 ties in the tap stage's least band of four rows, and the east margin one clock trunk buffer between endcaps. The block is 1.85 to 1, where the architecture asks for about 2:1: with the tile unchanged the 2-by-8 array sets the ratio once the channels carry no slack.

Hold buffers
~~~~~~~~~~~~

By class in the final netlists (``scripts/hold_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5
     - Release 2.0
   * - input port (``quad_data``, ``prim_data``, others)
     - 3,103 (2,409, 694)
     - 2,770 (2,063, 705, 2)
   * - input port behind logic
     - 71
     - 142
   * - SRAM input
     - 77
     - 153
   * - flop to flop through logic
     - 85
     - 137
   * - flop to flop
     - 14
     - 40
   * - scan shift
     - 34
     - 49
   * - output port
     - 327
     - 23
   * - total
     - 3,711
     - 3,314

Every class moved with the new layout's clock arrivals and wire lengths. We traced only the input ports', which keep most of their buffers, since the budget counts from the mean clock arrival and these registers capture the port directly (plan, section Port registers' clock schedule). Clocking the two input gates 20 ps early removed 545 of them, but 345 came back on the paths out of the advanced registers, and the gain (222 buffers, 19 um2, 0.3 mW, no change to the strip's width) did not justify the clock's spread with OCV of 104 ps that it caused (run top-17).

Tried and not kept
~~~~~~~~~~~~~~~~~~

* The input port registers clocked 20 ps early (run top-17), as above.
* A horizontal channel of two rows (run top-18): the tap stage removed the band and the floorplan's row check stopped the run.
* A south margin of four rows, computed with the floorplan's rules and not laid out: the die would lose one row, but the strip would take the next grid step, for 71 um2 (0.06%) less.

Timing, power and IR drop against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (signoff-09)
     - Release 2.0
   * - Top, setup at SS, TT and FF, func at 800 ps
     - +18.1, +101.9, +144.0 ps
     - +20.8, +99.8, +139.9 ps
   * - Top, hold at SS, TT and FF
     - +31.5, +17.8, +8.1 ps
     - +25.2, +14.5, +7.8 ps
   * - Top, shift setup at SS, TT and FF
     - +1866.4, +2066.0, +2176.0 ps
     - +1921.0, +2096.1, +2198.5 ps
   * - Tile
     - +34.9 ps setup at SS, +7.8 ps hold at FF
     - unchanged, the same layout
   * - Flat at 800 ps, setup at SS and hold at FF (``make checks``)
     - +24.3 and +7.7 ps
     - +29.8 and +6.0 ps
   * - Flat at 909.1 ps with ``hclk`` at 1818.2 ps, setup at SS and FF, hold at SS and FF
     - +133.4 and +264.8 ps, +25.7 and +7.7 ps
     - +138.9 and +264.0 ps, +25.6 and +6.0 ps
   * - Hand-off at 909.1 ps, setup at SS, tile and top
     - +139.0 and +126.6 ps (run handoff-08)
     - +139.0 and +129.1 ps (run handoff-09)
   * - Clock insertion at SS, flat, earliest early to latest late
     - 391.7 to 494.7 ps
     - 383.0 to 481.2 ps
   * - Skew, spread of the late arrivals (flat)
     - 38.2 ps
     - 34.3 ps
   * - Spread with OCV, latest late against earliest early (flat)
     - 103.0 ps
     - 98.2 ps
   * - Port registers from sign-off's mean at SS, ``clk``
     - 17.2 ps at most
     - 14.6 ps (mean 438.1 ps)
   * - Power at 1.25 GHz, TT, workload (sign-off)
     - 278.133 mW
     - 277.445 mW
   * - Power at 1.1 GHz (``make power-estimate``, 16 tiles at 208.22 mW, 24 mW of SRAM allowance)
     - 253.5 mW (top 21.294 mW)
     - 252.5 mW (top 20.257 mW)
   * - Static IR drop at the top, VDD and VSS
     - 0.93%
     - 0.94% and 0.86%
   * - Top's cells and cell area, SLVT share
     - 33,881, 4,442.1 um2, 27.4%
     - 30,344, 4,100.9 um2, 26.9%
   * - Top's hold buffers and their share of its cell area
     - 3,711, 7.11%
     - 3,314, 6.91%
   * - Top's wire length
     - 311,284 um
     - 249,633 um

The top's worst setup path at SS is a request port path into the bin control (``quad_data[9]`` into ``u_bins.read_bin``), as in every release since 1.2, and its worst hold path at FF lies inside the bias unit (``u_prim.u_bias.s6_word[62]`` into ``s7_word[62]``). Flat hold falls to +6.0 ps, on the request port's registers: their flat reference reaches them 14.7 ps shorter than the top's own, more than the 12 ps of extra hold margin that the repairs give them, so the flat slack there rests on the 8 ps hold margin alone. The top's estimate at 1.25 GHz is 22.906 mW against 24.071 mW, and at 1.1 GHz the block's estimate is 208.22 + 20.26 + 24 = 252.5 mW against the 256 mW limit. The power and every path into and out of the SRAMs rest on their typical-only model, so they are estimates.

Boundary hops
~~~~~~~~~~~~~

Flat timing reports the worst setup at SS and hold at FF through each tile's receiving pins, by class (``make checks``, ``hops.txt``). Column 7 is nearest the clock corner and column 0 farthest.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup at SS
     - Worst hold at FF
     - Column 7, setup and hold
     - Column 0, setup and hold
   * - chain, from the west neighbour or the strip
     - +139.1 ps, strip into r0 c0
     - +49.6 ps, into r0 c6
     - +242.7 and +50.5 ps (r0), +243.3 and +50.2 ps (r1)
     - +139.1 and +66.4 ps (r0), +250.4 and +71.1 ps (r1)
   * - pass-through, north row into south row
     - +475.3 ps, column 6
     - +57.6 ps
     - +476.1 and +57.6 ps
     - +476.0 and +57.8 ps
   * - result, south row to the ports
     - +140.0 ps, column 7
     - +24.8 ps, column 7
     - +140.0 and +24.8 ps
     - +151.6 and +45.0 ps
   * - scan, shift mode
     - +2159.5 ps, strip into r0 c0
     - +13.3 ps, strip into r0 c0
     - +4602.4 and +58.8 ps (r0)
     - +2159.5 and +13.3 ps (r0), +2193.8 and +15.3 ps (r1)

At 909.1 ps every setup slack grows by the 109.1 ps of period and the hold slacks are the same (``make check-timing FLAT_GRADE=909.1:1818.2``).

The tightest hop is the scan hop from the strip into column 0 at FF, +13.3 ps in shift mode, and in func mode the result hop of column 7 at FF, +24.8 ps.

Scan chains
~~~~~~~~~~~

The chains are stitched after the tree as before. Chains 0 to 7 run through the eight tiles of a row, 7,264 or 7,272 flops each. Chains 8 and 9 hold the strip's ``clk`` flops, 2,399 and 2,400, and chain 10 its ``hclk`` flops, 572, two more than in release 1.5, since release 1.4's settle register is now built from RTL in place of two spare flops. ``make checks`` flushes all 11 chains of the top and the tile's 4 through the final netlists.

Spare cells
~~~~~~~~~~~

The strip's spare grid is placed anew on the new strip: 4 columns and 10 rows at 17.520 and 25.110 um, 28 groups, 336 cells and 44.9 um2, 1.15% of the strip's routed cells and taps, all free. Releases 1.4 and 1.5 used eight of release 1.3's spare cells; their functions are in ``rtl/`` and synthesized like the rest. The tile's 21 groups are release 1.3's. ``make spare-map`` regenerated the tables of the integration notes.

Checks of the re-spin
~~~~~~~~~~~~~~~~~~~~~

* ``make unit-equivalence`` against release 1.5 (5280af0), with no unit taken from ``rtl/``: the top and all 8 columns of the tile EQUIVALENT.
* ``make checks``, 14 of 14: flat timing at both corners in both modes, hold buffers, Vt mix, utilization, straight tile links (5,534 nets, none routed beyond its pin-to-pin distance), the scan shift of every chain, reset from X on the synthesis and final netlists, the crossing bound's bad input, the fabric reset bench on the final netlists at both grades' clock pairs, the final netlist against ``rtl/`` (EQUIVALENT), the crossing bound at the layout's delays (+557.1 ps at least, the commit handshake at 909.1 ps, against 517.3 ps in release 1.5), and the handshake bench at the bound and over it.
* The handshake bench at the layout's own crossing delays, read from its crossing-bound report (commit 169.9 + 182.1 ps, status 175.1 + 158.8 ps): it passes at both clock pairs and fails on release 1.4's compute sides, and the layout's runs fail on a report with the status read over the bound, on one that does not parse and without one (``make checks``, 14 of 14, on a rebuild of this layout with the same SHA-256 sums, run checks-03).
* Sign-off's ``gatesim`` runs the locked testbench on the final netlists of both levels, at 800 ps with ``hclk`` at 1.602 ns and, in its ``test=ahb,period_ns=0.9091`` run, at the 1.1 GHz grade's pair.
* A second DRC draw of the top (``--seed 2``) on 245 of its 1,222 windows, with no judged marker (run drc-03).
* ``scripts/region_report.py`` and ``scripts/hold_classes.py``, which gave the tables above, each failed on a bad input (run top-18).

Reviews
~~~~~~~

The plan's floorplan, power grid and clock sections were reviewed independently against the requirements before the release build (design review, findings N1 to N9). The serious one, N1, found that the first reason for dropping the input ports' early clock rested on setup changes between two layouts on paths that the advance does not touch. The decision now rests on the gain and on the clock's spread. A second review read the routed results (Q1 to Q5). Its serious finding, Q2, is that flat hold on the request port's registers rests on the 8 ps hold margin alone, since the flat reference reaches them 14.7 ps shorter than the top's own, more than the 12 ps of extra margin that the repairs give them. Flat hold passes at +6.0 ps, and the margin is left open for the next layout of the top. Checking the plan against the layout also found that column 6's clock branch takes one M5 track in its vertical channel, which the plan had said carries none.

Sign-off
~~~~~~~~

``make signoff`` at 693e8d9 ran in a fresh clone with an empty build and the specification's lock beside it, and judged both levels with the release bars (run signoff-10). Its final DEF, GDS and netlist equal the development build's of run top-18, whose whole sign-off run had recorded the top's figures beforehand. Later commits change documents, run records and pictures, keep the files of the ECO flows of releases 1.1, 1.4 and 1.5 in ``eco/`` outside the build, and have the handshake bench read the layout's crossing delays from its crossing-bound report. None changes ``rtl/``, the constraints or the layout's flow: a rebuild of main gave this layout's final DEF, GDS and netlist by SHA-256 (run checks-03).

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff run signoff/zpe_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed, in 1,259 s
   * - ``signoff run signoff/zpe.toml --release``
     - SIGNOFF PASS, 30 checks passed, in 1,225 s: DRC, LVS, levels, the goals (die 116,462 um2 against at most 125,000, power 277.4 mW against at most 290 mW), the lock and the record among them
   * - ``make checks``
     - 14 of 14 passed in 203 s
   * - ``make handoff`` and ``make handoff-timing``
     - 45 files and their manifest from a clean checkout; every slack positive at SS, TT and FF in both grades (run handoff-09)
   * - ``.ci/run`` in a fresh clone at 693e8d9 with an empty home folder
     - 9 of 9 passed in 801 s (run ci-11)

The whole ``make signoff`` call took 2,924 s. ``signoff lock`` passes. The area goal is met, so release 2.0 is signed off and takes the place of release 1.5.

Closed since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

* The block's area goal of 125,000 um2: 116,461.7 um2.
* The channels and margins sized from what they hold, with the plan's width table.
* Main builds from ``rtl/`` alone, with no stage that only an earlier release needs.
* The block's own LEF and the position of every pin for chip integration.

Open
~~~~

* The block is 1.85 to 1, where the architecture asks for about 2:1. With the tile kept, the array sets the ratio. A tile of another aspect would restore it at about the same area (design review, N4).
* Flat hold on the request port's registers rests on the 8 ps hold margin alone (design review, Q2).
* Hold buffers on the input ports by design: the earlier clock for their registers saved too little and was not kept (run top-17). The clock's spread counted latest late against earliest early is 98.2 ps, while the limit is held on the late arrivals (34.3 ps), so that count leaves no room for such an advance.
* The handshake bench does not fail with the commit handshake alone over the bound 2 T(hclk) >= 3 T(clk) + r + a: its layout's runs pass with the commit's r and a at 750 ps each, 264 ps over at 800 ps, and fail first at 790 ps each (run checks-03, ``tb/pending``). This layout's commit handshake is 557.1 ps under the bound at 909.1 ps.
* Carried from release 1.5: the crossings' constraints looser than the bound 2 T(hclk) >= 3 T(clk) + r + a, which ``make checks`` measures on every layout (557.1 ps to spare); the benches' limits that the verification note lists; no capture-mode test patterns; the locked testbench's fabric clock at 800 ps outside the register slave's handshakes; the SRAM's typical-only model and the 1.1 GHz power as an estimate; top mutants 0 and 1 (``tb/pending``); ``equiv`` and ``rtl`` with ``scan_en`` at 0, and 70 of the top's register compare points settled on random cycles; DRC on sampled windows, with two draws of the top (runs signoff-10 and drc-03).

Release 1.5
-----------

Release 1.5 mends the compute sides of the commit and status handshakes at a compute reset (design review, finding R12) in metal alone, on release 1.4's top. Every cell of release 1.3, its master, place and orientation, the fillers included, and every layer below M1 stay as they were, and release 1.4's metal stays under the new wiring. The change is made by two spare AO22 cells of the strip and new wiring on M1 and above, so the metal and via masks change again, and the tile does not change. Releases 1.3 and 1.4 stay buildable from commits 545c226 and d2194fc.

The defect
~~~~~~~~~~

A compute reset cleared the acknowledge of the commit (``u_apply.acknowledge``) and of the status read (``u_status.acknowledge``), while the landing and the snapshot were gated by ``request_sync & !acknowledge & !rst``. A reset while an acknowledge was high dropped it while the fabric side's request was still high or its fall was still crossing. Once the reset ended, ``request_sync`` was still high, so the compute side landed the commit or took the snapshot a second time and raised a second acknowledge, after the slave had finished on the first. ``COMMIT`` then read 1, 0 and 1 for one commit, a compute read's data could change in the last cycle of the transfer, and a commit landed just before the reset was erased while ``COMMIT`` still read 1. Release 1.4's probe of its new bench found this at both clock pairs and left it open (``tb/pending``, row ``compute-reset-cut``).

Every other piece of compute-side state that the fabric side or the tiles wait on across a reset was read for the same pattern, an answer owed across the reset or a one-shot action done twice: the chain's reset bit and the configuration beat (``zpe_launch``, ``zpe_tile``), ``beat_pending`` and the bins' configuration identity (``zpe_bins``), the credits (``zpe_credit``), the sideband's valid bits (``zpe_sideband``), ``config_lost``, the counters and the sticky errors. None has it. The chain's reset bit and a beat are levels that the tiles take as they pass, with no answer, a beat cut by the reset is followed by the reset bit and the bins' identity is cleared so that a new beat follows, and the credits reload on ``res_idle`` as the interface note already states. The review read them again and agreed.

The outcomes
~~~~~~~~~~~~

The interface note, section "A compute reset and the handshakes", was written ahead of the fix and corrected after the review. It states the outcome of a commit and a compute read at each phase of the handshake on the edge on which the compute logic enters reset (request not yet seen, landed or taken with the acknowledge high, acknowledge falling), for resets of 3 cycles and longer, and what holds in every phase: ``COMMIT`` reads 1 then 0 exactly once for each commit, once it reads 0 the commit is applied or ``config_lost`` reads 1, and a compute read returns one snapshot whose data holds in the last cycle, or ends with ERROR. It also gives when the slave sees a compute reset, what a ``COMMIT`` write and a compute read do right after it, and the late snapshot of a read that ended with ERROR after a short reset (design review, L2), which the crossing bound keeps away from the next read. The paragraph that listed the three outcomes as open, and its advice to software, gave way to these. The note's section "After ``hresetn``" now gives the wait states of a ``COMMIT`` write exactly, and the range where a handshake was cut.

The test
~~~~~~~~

The fabric reset bench's compute reset trials became sign-off runs, ``test=compute_commit`` and ``test=compute_counter`` at both grades' clock pairs, and two more runs cover both resets together and in either order and the sticky errors (``test=both_resets``, ``test=sticky``). They check the note's outcomes at the ports, and the wait states after ``hresetn`` exactly where the note fixes them (run bench-compute-reset, verification note). The compute runs fail on release 1.4's RTL and on its final netlist, with the errors of the defect (``COMMIT reads 1 after 0 with no commit written in between``, ``ahb_hrdata moved ... in the last cycle of the transfer``), and all twelve runs pass on ``rtl/`` and on release 1.5's final netlists. A bench of the handshake subsystem with a crossing delay in every synchronizer (``make handshake-delay-test``) checks each phase's outcome exactly and the bound, and the reset-from-X bench now sees every handshake flop reach a known value through the ports.

The fix
~~~~~~~

``acknowledge <= request_sync & (!rst | acknowledge)`` in ``rtl/zpe_apply.sv`` and ``rtl/zpe_status.sv``, in place of a clear by ``rst``. During a reset an acknowledge can fall with its request but not rise, and a request still high when the reset ends is answered on the first ``clk`` edge after it, so the compute side never answers one request twice. Landing and taking are unchanged. The fix rests on no new crossing delay: the slave sees a reset of 3 ``clk`` cycles before any acknowledge that follows it, by the clocks alone, and the late acknowledge of a read that ended with ERROR rests on the bound of release 1.4's settle register, 2 T(hclk) >= 3 T(clk) + r + a, which ``check-crossing-bound`` already measures on every layout and ``make handshake-delay-test`` shows failing 100 ps over. With both resets asserted at power-up every handshake flop reaches a known value, and with ``rst_n`` alone too once ``hresetn`` has been applied.

Spares and nets
~~~~~~~~~~~~~~~

The base is release 1.4's final top, rebuilt from the committed files through release 1.3's base and release 1.4's metal stage, and ``flow/zpe/release-1.4.sha256`` holds the SHA-256 sums of its DEF, GDS and netlist from release 1.4's clean build; the second metal stage starts only when they match. ``flow/zpe/spare_edits_1.5.txt`` holds 8 connections (run eco-03):

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
     - Connections
   * - ``spare_c1r4_mux`` (AO22, B1 and B2 on the tie)
     - ``rst & !acknowledge`` of the commit
     - ``net1438`` (``rst``) and ``_05270_`` (the flop's QN), new net ``eco_apply_acknowledge_hold`` to ``_38121_/B`` in place of ``rst``
   * - ``spare_c1r2_mux`` (AO22, B1 and B2 on the tie)
     - ``rst & !acknowledge`` of the status read
     - ``net1445`` (``rst``) and ``_05269_`` (the flop's QN), new net ``eco_status_acknowledge_hold`` to ``_27500_/A`` in place of ``rst``

Each acknowledge flop's D comes from a NOR of ``!request_sync`` and ``rst``, which now takes ``rst & !acknowledge``. The snapshot gate's enable is the AND of the same NOR with QN, which keeps its function. Both groups are clocked by ``clk``: ``c1r4`` is 9.5 um from the commit's flop, and ``c1r2`` 26.8 um from the status flop, the nearest group on ``clk``, since ``c1r3`` between them is the strip's only group on ``hclk`` and holds release 1.4's cells. The nets whose pins changed are ``net1438`` and ``net1445`` (a load moved to the spare), ``_05270_`` and ``_05269_`` (a load more), ``spare_c1r4_low`` and ``spare_c1r2_low`` (two spare inputs fewer), and the two new nets. The router rerouted exactly these 8 nets, and the stage changed no cell.

No spare flop is used, so no scan chain changes: chains 0 to 7 keep 7,264 and 7,272 flops, 8 and 9 keep 2,399 and 2,400, and 10 keeps 570, and ``make checks`` flushes all 11 through the final netlist.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

* Layers: ``scripts/compare_base_layers.py`` finds the final GDS equal to release 1.3's base on all 19 layers below M1, on the 263 cells' own layouts and in all 146,789 placements; on the base with one ``BUFx2`` moved by a site it fails with 14 differences.
* Netlists: ``scripts/compare_eco_netlist.py`` finds release 1.4's netlist equal to the base's but for its 17 edits, and the final netlist equal to release 1.4's but for the 8 edits of release 1.5, with the same instances, cells and ports; it fails on the edit list without its last line.
* Equivalence: ``make top-equivalence`` proves the final netlist equal to ``rtl/``. ``make unit-equivalence`` proves ``rtl/``, synthesized, equal to release 1.4 (d2194fc) with ``zpe_apply`` and ``zpe_status`` taken from ``rtl/``, so every other unit is unchanged, and the tile equal to release 1.4 at each of its 8 columns. Against release 1.4's own two units the top's proof fails at ``ahb_hrdata[0]``. The two changed units rest on the benches and the top's proof against ``rtl/``.
* Crossing bound: r + a is 391.7 ps for the commit and 356.6 ps for the status read at SS (361.1 and 321.1 ps in release 1.4, the commit's QN carrying a new load), which leaves +517.3 ps at 909.1 ps and +844.6 ps at 800 ps; it fails with ``hclk`` at 1300 ps.
* Sign-off's ``frozen`` check compares the final layout with release 1.4's: ports, pins and their order, outline, placement, base layers and clock tree.
* Every path through an edited pin keeps at least +243.5 ps of setup at SS and +72.9 ps of hold at FF (run eco-03).

Review
~~~~~~

Two reviews were made independently of the change's writing (design review, section Release 1.5). The first worked the fix, the note's outcomes, the edit list and the second metal stage through about 31,000 trials of a scratch bench with random crossing delays, and found two serious faults, both in the note: the phase was taken one edge too early (L1), and a read that ended with ERROR after a short reset still gets a late snapshot, which the bound keeps from the next read (L2). The second read the benches against the note and ran them on 33 altered copies of the RTL, 29 of which were caught. Its four serious findings were a false failure and a too strict check of the handshake bench (M1, M2) and two outcomes that no run checked, the wait states of a ``COMMIT`` write of 0 and a compute read right after ``hresetn`` (M3, M4). Each serious finding has its test, and the minor ones are fixed or stated.

Timing and power against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal stage rerouted the 8 nets whose pins changed and no neighbour, and gave the 2 new nets 35.9 um of wire. Sign-off reads the top's slacks within 0.1 ps of release 1.4's (run signoff-09):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-08)
     - Release 1.5 (signoff-09)
   * - Top, setup at SS, TT and FF, func at 800 ps
     - +18.1, +101.9, +143.9 ps
     - +18.1, +101.9, +144.0 ps
   * - Top, hold at SS, TT and FF
     - +31.5, +17.8, +8.1 ps
     - +31.5, +17.8, +8.1 ps
   * - Top, shift setup at SS, TT and FF
     - +1866.5, +2065.9, +2176.0 ps
     - +1866.4, +2066.0, +2176.0 ps
   * - Tile, setup and hold
     - +34.9, +108.2, +132.9 ps; +25.1, +14.3, +7.8 ps
     - unchanged, the same layout
   * - Flat at 800 ps, setup at SS and hold at FF (``make checks``)
     - +21.5 and +8.0 ps
     - +24.3 and +7.7 ps
   * - Flat at 909.1 ps with ``hclk`` at 1818.2 ps, setup and hold at SS and FF (``make check-timing FLAT_GRADE=909.1:1818.2``)
     - setup +130.6 and +265.1 ps, hold +25.7 and +8.0 ps
     - setup +133.4 and +264.8 ps, hold +25.7 and +7.7 ps
   * - Hand-off at 909.1 ps, setup at SS, tile and top
     - +139.0 and +126.7 ps
     - +139.0 and +126.6 ps (run handoff-08)
   * - Power at 1.25 GHz, TT, workload
     - 278.133 mW
     - 278.133 mW
   * - Power at 1.1 GHz, ``make power-estimate``
     - 253.5 mW (top 21.294 mW)
     - 253.5 mW (top 21.294 mW)
   * - Wire length of the top
     - 311,191 um
     - 311,284 um

The top's worst setup path is still ``quad_valid`` into ``u_bins.beat_pending``, and its worst hold path ``ahb_haddr[2]`` into ``u_ahb.data_address[0]``. Flat timing moved on its own worst paths, ``quad_valid`` into ``u_bins.beat_pending`` for setup and ``scan_in[3]`` into the chain of tile r0 c0 for hold, the same as in release 1.4, with no change to their cells or wires: the register that the flat check takes as the ports' clock reference, the one nearest the mean arrival, moved from 473.8 to 471.0 ps at SS and from 267.6 to 267.3 ps at FF, so flat setup rose by 2.8 ps and flat hold fell by 0.3 ps.

Sign-off
~~~~~~~~

``make signoff`` at 5280af0 ran in a fresh clone with an empty build and the specification's lock beside it, and judged both levels with the release bars (run signoff-09). Every later commit changes only documents, run records and pictures. In that build the base matched release 1.3's sums and the release 1.4 stage release 1.4's, and the final DEF, GDS and netlist equal the development build's.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff run signoff/zpe_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed, in 1,761 s
   * - ``signoff run signoff/zpe.toml --release``
     - SIGNOFF PASS, 31 checks passed, in 2,886 s: the frozen check against release 1.4's layout (0 changes, 8 nets rerouted, no cell added, removed, resized or moved), DRC, LVS, levels, the goals (power 278.1 mW against at most 290 mW), the lock and the record among them
   * - ``make checks``
     - 16 of 16 passed in 749 s, the two metal revisions' checks, the benches on three netlists and the handshake bench with crossing delays among them
   * - ``make handoff`` and ``make handoff-timing``
     - 44 files and their manifest from a clean checkout; every slack positive at SS, TT and FF in both grades, within 0.1 ps of release 1.4's (run handoff-08)
   * - ``.ci/run`` in a fresh clone at 5280af0 with an empty home folder
     - 9 of 9 passed in 26.1 minutes (run ci-10)

The whole ``make signoff`` call took 6,042 s. ``signoff lock`` passes.

Closed since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

* R12, the acknowledge owed across a compute reset, at both grades' clock pairs, by a second metal-only change, with the outcome of each phase stated in the interface note and checked at the ports, with both resets together and in either order, and with crossing delays in a bench of the handshakes.
* The wait states of a ``COMMIT`` write after ``hresetn``, now checked as exact counts, and as the note's range where a handshake was cut.
* The reset from X of both handshakes, through both resets in either order and through ``rst_n`` alone after ``hresetn``.
* ``COMMIT`` writes of 0, narrow ``COMMIT`` writes and the sticky errors around both resets, which no run had checked.

Open
~~~~

* The crossings' constraints allow more delay than the bound 2 T(hclk) >= 3 T(clk) + r + a, on which the settle register and a read behind an ERROR both rest. ``make checks`` measures every layout against it (517.3 ps to spare here), and ``make handshake-delay-test`` shows the failure over it.
* The benches' limits, which the verification note lists: the fabric reset bench places phases by port timing and leaves the exact phase of ERROR to the handshake bench; the handshake bench runs the subsystem alone with one fixed delay per synchronizer; the reset trials bench accepts an unknown ``COMMIT`` state in one cycle after a one-cycle ``hresetn``, where the note's range allows either value.
* The spare flops capture logic since release 1.4. The project keeps no capture-mode test patterns for them or for any other flop, and scan is checked by shifting alone.
* Carried from release 1.4: the locked testbench's fabric clock at 800 ps outside the register slave's handshakes, the SRAM's typical-only model, the 1.1 GHz power as an estimate, top mutants 0 and 1, ``equiv`` and ``rtl`` with ``scan_en`` at 0, DRC on sampled windows (the second draw, run drc-02, read release 1.3's layouts and was not repeated on the changed metal), hold buffers on the input ports, and the top's worst path through the bin control.


Release 1.4
-----------

Release 1.4 mends one fault of the register slave at the fabric reset (design review, finding R11) in metal alone, on release 1.3's top. Every cell of release 1.3, its master, place and orientation, the fillers included, and every layer below M1 stay as they were. The change is made by six spare cells of the strip and new wiring on M1 and above, and the tile does not change. Release 1.3 stays buildable from commit 545c226.

The defect
~~~~~~~~~~

``hresetn`` resets the commit request (``u_commit.request``) and the status request (``u_ahb.status_request``), while the synchronized acknowledges rightly have no reset, and nothing recorded that an acknowledge was still on its way back. With ``clk`` at 909.1 ps and ``hclk`` at 1818.2 ps, a ``COMMIT`` write raises the request, the compute domain sees it, and ``hresetn`` falls for one cycle. A ``COMMIT`` write in the first cycle after release then takes no wait state and starts a second commit, and the first commit's acknowledge clears the second's request before its own acknowledge comes. ``COMMIT`` reads 0, 1 and 0 for one commit, and the four-phase handshake becomes a pulse handshake. A counter read cut off the same way lets the next read complete on the old acknowledge while the compute domain takes the snapshot again inside the data cycle, so the read data can change within about 912 ps of the edge at which the master samples it. The interface note (sections "Where requests meet" and "Register slave") and the plan (section "Crossings") promised otherwise, and the testbench had waited 60 cycles after cutting off a commit, with no counter moving when it cut off a read.

The test
~~~~~~~~

A new extra bench of the top, ``zpe_fabric_reset_tb``, drives ``hresetn`` low for 1 to 4 cycles at many phases of ``clk`` against ``hclk``, with a ``COMMIT`` write or a counter read in each of the first cycles after release and the counters moving under traffic, and checks at the ports alone (run bench-fabric-reset). Its four runs, both sign-off grades' clock pairs as the block runs them (800 or 909.1 ps against 1818.2 ps), fail on release 1.3's RTL and on its netlist, and pass on ``rtl/`` and on release 1.4's final netlists (``make fabric-reset-test``, ``make checks``). The locked testbench passes unchanged.

The fix
~~~~~~~

A settle register of two flops in the register slave (``u_ahb.settle``) is loaded while ``hresetn`` is low and clears over the two cycles after it. While ``settle[1]`` is set, the slave takes the commit as busy (``commit_waits``) and the status acknowledge as high (``acknowledge_seen``). A ``COMMIT`` write therefore waits, ``COMMIT`` reads 1, and a compute read does not raise its request, until an owed acknowledge has fallen. The old acknowledge must have fallen at the fabric's synchronizer two ``hclk`` edges after the reset edge, which is three ``clk`` cycles and the two crossings' delays after the request fell, so the bound is 2 T(hclk) >= 3 T(clk) + r + a. On this layout r + a is at most 361.1 ps at SS, which leaves 548.0 ps at the 1.1 GHz grade and 875.3 ps at the 1.25 GHz grade. The crossings' constraints allow each delay a ``clk`` period, so ``make checks`` measures them on every layout (design review, K4 and K5). Staging writes and reads keep taking no wait state in the first cycle after release. The interface note gives the outcomes in its new section "After ``hresetn``", and also what a ``COMMIT`` with bit 1 alone does to ``config_lost``.

The other handshakes between the domains were read for the same pattern, an acknowledge owed across a reset of one side. The commit and status handshakes under ``hresetn`` are the two above. The compute reset's state crosses as a level through its own synchronizer, with no acknowledge, and the commit buffer and the snapshot are held data. A compute reset in a handshake's acknowledge phase does show the pattern from the other side, and a probe of the new bench (``make compute-reset-probe``) finds three outcomes on ``rtl/`` at both clock pairs: a commit landed just before ``rst_n`` is erased and not applied again while ``COMMIT`` still read 1, ``COMMIT`` reads 1, 0, 1 for one commit, and a read's data can change in its last cycle. The fix needs the compute side's acknowledge to outlast its reset, in the compute domain, and release 1.4 leaves it open (``tb/pending``, row ``compute-reset-cut``; interface note, section "Reset of one domain").

The metal ECO
~~~~~~~~~~~~~

The base is release 1.3's top, rebuilt from the committed files with release 1.3's register slave (``rtl/base/zpe_ahb.sv``); its DEF and GDS have release 1.3's SHA-256 sums. ``flow/zpe/metal.tcl`` reads the base's routed database and ``flow/zpe/spare_edits.txt``, 17 connections, routes the changed nets incrementally, and fails on a router violation or on any cell added, removed, moved or resized (run eco-02).

The whole change sits in group ``c1r3``, the only group of the strip whose flops are clocked by ``hclk``, 3 to 4 um from the status acknowledge's synchronizer and 14 um from the commit busy gate. The settle register is therefore shared by both handshakes.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
     - Connections
   * - ``spare_c1r3_flop0``
     - ``settle[0] <= !hresetn``
     - D from ``net16265``, an inverted ``hresetn`` branch
   * - ``spare_c1r3_nand``, ``spare_c1r3_flop1``
     - ``settle[1] <= settle[0] | !hresetn``
     - NAND of ``net1487``, a true ``hresetn`` branch, and flop0's QN, new net ``eco_settle_next`` to flop1's D
   * - ``spare_c1r3_mux`` (AO22, B1 and B2 on the tie)
     - ``!acknowledge_seen``
     - ``_05207_``, the status synchronizer's QN, and flop1's QN, new net ``eco_acknowledge_seen_n`` to ``_38009_/A`` and ``_38146_/A1``
   * - ``spare_c1r3_aoi`` (B1 and B2 on the tie), ``spare_c1r3_inv0``
     - ``!commit_waits``
     - ``_13458_`` (``!commit_busy``) and flop1's QN, new nets ``eco_commit_waits`` and ``eco_commit_waits_n`` to ``_26084_/A`` and ``_38016_/A``

The nets whose pins changed are ``_05207_`` and ``_13458_`` (their loads moved behind the spares), ``net16265``, ``net1487``, ``spare_c1r3_flop0_scan_qn`` and ``spare_c1r3_flop1_scan_qn`` (a load more each), ``spare_c1r3_low`` (nine spare inputs fewer), and the four new nets. The router also rerouted one neighbour, ``net6443``. The group's NOR2, second inverter, OAI22, buffer and TIEHI stay free, as do the strip's other 27 groups and every tile's spares.

The spare flops have been clocked from the free ``hclk`` leaf and stitched on chain 10 since release 1.2, so no chain changes: chain 10 keeps its 570 flops, chains 8 and 9 their 2,399 and 2,400, and the scan check of ``make checks`` flushes all 11 chains through the final netlist. Their QN nets now carry the function as well as the scan path.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

* Layers: ``scripts/compare_base_layers.py`` finds the final GDS equal to release 1.3's on all 19 layers below M1 (XOR of the flattened top), on every one of the 263 cells' own layouts on every layer, and in all 146,789 cell placements. The final layout adds 54 via placements. On the base with one ``BUFx2`` moved by a site it fails with 14 differences on 12 layers (``make check-eco-faults``).
* Netlist: ``scripts/compare_eco_netlist.py`` finds the final netlist equal to release 1.3's but for the 17 pins of the edit list, with the same instances, cells and ports. It fails on the edit list without its last line.
* Equivalence: ``make top-equivalence`` proves the final netlist equal to ``rtl/``. ``make unit-equivalence`` proves ``rtl/``, synthesized, equal to release 1.3 with the register slave taken from ``rtl/``, so every other unit is unchanged, and the tile equal to release 1.3 at each of its 8 columns. Against release 1.3's own register slave the top's proof fails at ``ahb_hrdata[0]``. The changed unit rests on the new bench and the top's proof against ``rtl/``.
* Sign-off's ``frozen`` check compares the final layout with the base: ports, pins and their order, outline, placement, base layers and clock tree.

Timing and power against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal stage rerouted the 7 nets whose pins changed and one neighbour and gave the 4 new nets 24.7 um of wire. Every path through an edited pin keeps at least 274.5 ps of setup and 37.4 ps of hold (run eco-02). Sign-off reads the top's slacks within 0.3 ps of release 1.3's (run signoff-08):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-07)
     - Release 1.4 (signoff-08)
   * - Top, setup at SS, TT and FF, func at 800 ps
     - +18.1, +101.7, +143.9 ps
     - +18.1, +101.9, +143.9 ps
   * - Top, hold at SS, TT and FF
     - +31.5, +17.8, +8.2 ps
     - +31.5, +17.8, +8.1 ps
   * - Top, shift setup at SS, TT and FF
     - +1866.5, +2066.0, +2176.0 ps
     - +1866.5, +2065.9, +2176.0 ps
   * - Tile, setup and hold
     - +34.9, +108.2, +132.9 ps; +25.1, +14.3, +7.8 ps
     - unchanged, the same layout
   * - Flat at 800 ps, setup at SS and hold at FF (``make checks``)
     - +21.5 and +8.0 ps
     - +21.5 and +8.0 ps
   * - Flat at 909.1 ps with ``hclk`` at 1818.2 ps, setup and hold at SS and FF (``make check-timing FLAT_GRADE=909.1:1818.2``)
     - not run
     - setup +130.6 and +265.1 ps, hold +25.7 and +8.0 ps
   * - Hand-off at 909.1 ps, setup at SS, tile and top
     - +139.0 and +126.7 ps
     - +139.0 and +126.7 ps (run handoff-07)
   * - Power at 1.25 GHz, TT, workload
     - 278.132 mW
     - 278.133 mW
   * - Power at 1.1 GHz, ``make power-estimate``
     - 253.5 mW (top 21.294 mW)
     - 253.5 mW (top 21.294 mW)
   * - Wire length of the top
     - 311,149 um
     - 311,191 um

The top's worst setup path is still ``quad_valid`` into ``u_bins.beat_pending``, and its worst hold path ``ahb_haddr[2]`` into ``u_ahb.data_address[0]``, 0.008 ps tighter than in release 1.3.

Sign-off
~~~~~~~~

``make signoff`` at d2194fc ran in a fresh clone with an empty build and the specification's lock beside it, and judged both levels with the release bars (run signoff-08). Every later commit changes only documents, run records and pictures. The base's sums matched release 1.3's in that build, and its final DEF and GDS equal the development build's.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff run signoff/zpe_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed, in 1,514 s
   * - ``signoff run signoff/zpe.toml --release``
     - SIGNOFF PASS, 31 checks passed, in 3,160 s: the frozen check against the base, DRC, LVS, levels, the goals (power 278.1 mW against at most 290 mW), the lock and the record among them
   * - ``make checks``
     - 15 of 15 passed in 411 s, the metal ECO's own checks among them
   * - ``make handoff`` and ``make handoff-timing``
     - 44 files and their manifest from a clean checkout; every slack positive at SS, TT and FF in both grades, equal to release 1.3's (run handoff-07)
   * - ``.ci/run`` in a fresh clone at d2194fc with an empty home folder
     - 9 of 9 passed in 15.5 minutes (run ci-09)

Closed since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

* R11, the acknowledge owed across a fabric reset, at both grades' clock pairs, by a metal-only change.
* The register slave's handshakes, fabric resets and counter reads run at the 1.25 GHz grade's clock pair as the block runs it (``zpe_fabric_reset_tb``).
* Flat timing at 909.1 ps.
* The interface note says what a ``COMMIT`` with bit 1 alone does to ``config_lost``.

Open
~~~~

* A compute reset in a handshake's acknowledge phase: a commit landed just before ``rst_n`` is erased and not applied again, ``COMMIT`` can read 1, 0, 1 for one commit, and a compute read's data can change in its last cycle (``make compute-reset-probe`` fails; ``tb/pending``, row ``compute-reset-cut``). The fix needs the compute domain's acknowledge to outlast its reset.
* The crossings' constraints allow more delay than the settle register outlasts. ``make checks`` measures every layout against the bound (548.0 ps to spare here) instead, since a constraint change would redraw the base.
* The new bench checks the wait states after ``hresetn`` as lower bounds, so a slave that waits longer than the note states passes.
* The spare flops now capture logic. The project keeps no capture-mode test patterns for them or for any other flop, and scan is checked by shifting alone.
* Carried from release 1.3: the locked testbench's fabric clock at 800 ps outside the register slave's handshakes, the SRAM's typical-only model, the 1.1 GHz power as an estimate, top mutants 0 and 1, ``equiv`` and ``rtl`` with ``scan_en`` at 0, DRC on sampled windows (the second draw, run drc-02, read release 1.3's layouts and was not repeated on the changed metal), hold buffers on the input ports, and the top's worst path through the bin control.

Release 1.3
-----------

Release 1.3 closes release 1.2's function at a compute clock of 800 ps, so that one layout serves a 1.25 GHz speed grade and the specification's 1.1 GHz with the margin that follows. The RTL, the latency, the outlines and every target of the specification stay as they were, and both levels are rebuilt through the main flow. Release 1.2 stays buildable from commit 5219e65.

The change
~~~~~~~~~~

* ``clk`` is 800 ps in the func constraints of both levels and in both design files, set once as ``clk_period``. The crossings' bounds follow it. The locked period of 909 ps is a ceiling.
* The tile's facing port budgets share 800 ps: 396 + 404 ps along the chain and 272 + 528 ps down a column, release 1.2's split scaled by 800/909.09.
* The fabric clock is signed off at 1601.6 ps, 14% faster than the 550 MHz at which it runs, because sign-off's power check runs the locked testbench's workload, which ties ``hclk`` to 2.002 times ``clk`` (design review, finding H1). The hand-off gives it at 1818.2 ps.
* The floorplans take release 1.2's outlines as given (the tile's core of 865 sites by 439 rows, the strip of 68.160 um), instead of deriving them from the synthesized area.
* The tile's hold repair keeps the top's margin of 8 ps, and the strip's two compute scan inputs keep the input ports' hold margin.
* Every hold buffer of the top is SLVT (``HOLD_BUFFER_VT``).
* The power goal is 290 mW at 1.25 GHz, release 1.2's 2.30 pJ a sample plus 5%.
* The hand-off carries the constraints of both grades, and ``make handoff-timing`` times both.
* The RTL is release 1.2's. The locked testbench passes unchanged, with one more run of the register slave's test at the 1.1 GHz grade, the only run in which it gives the fabric clock its own period.

Baseline
~~~~~~~~

Release 1.2's signed-off layouts, timed at 800 ps with no rebuild, failed at both levels and flat (run speed-01). The worst classes of failing paths at SS were:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst
     - Failing endpoints
     - Leading classes
   * - tile
     - -65.5 ps
     - 541
     - the lanes' partial products and tree (-65.5), the format register into the rounding (-58.4), the configuration into the lanes (-57.5), the final adder (-51.9), clamp and leading zeros (-46.6), rounding (-39.2), chain register (-32.1)
   * - top
     - -80.3 ps
     - 278
     - the input ports into the bin control (``prim_valid`` into ``u_bins.fill_open``, -80.3; ``quad_valid`` into ``u_bins.quad_ready``, -76.1), into the status counters (-78.4), the bias unit (-70.4), the status counters (-62.9)
   * - flat
     - -76.3 ps
     - 8,933
     - the same classes, each inside the tiles exactly as in the tile alone

The deskew ring (+41.4 ps), the pass-through (+40.2 ps), the SRAM paths (+42.9 ps), the result launch and every path between tiles passed.

Tile against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's tile read +52.9 ps at sign-off and flat timing +32.8 ps (run speed-02). Flat timing's worst path was a top port path, not one inside a tile, and inside the tiles flat timing read the tile alone exactly, to 0.1 ps, with the same parasitics. The top tree's insertion and derate lie on the common part of each path inside a tile and cancel. The remaining 9.3 ps come from the extraction: the flow's parasitics hold 9.7% more capacitance than sign-off's over the tile's nets, so flat timing errs on the safe side. At 800 ps the tile alone and flat timing inside the tiles agree to 0.1 ps again (+29.8 and +29.9 ps), and sign-off reads +34.9 ps. The constraints were kept, and the tile's setup margin of 25 ps covers the difference.

Fixes
~~~~~

Each step is a complete build of both levels, judged by the flow's final report and flat timing (run speed-03). Slacks are setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Cause
     - Tile
     - Top
     - Flat
     - Kept
   * - constraints at 800 ps (e1, e2)
     - synthesis and the repairs had built every class for 909 ps
     - +34.5, +5.1
     - +6.7, +8.2
     - +16.7, +2.3
     - yes, with the outline held (e2); e1 let the outlines grow to 47.952 x 120.150 and 526.662 x 260.550 um
   * - hold margins (e3)
     - tile hold +5.1 ps, flat hold +2.3 ps on a strip scan input
     - +29.8, +8.2
     - +14.8, +8.0
     - +20.4, +4.7
     - yes
   * - synthesis at high effort (e6)
     - synthesis estimated a miss of 44 ps
     - +30.0, +3.9
     - not built
     - not built
     - no: hold fell and 237 more hold buffers
   * - SLVT hold buffers at the top (e7, e8)
     - the input ports' setup paths carry their hold buffers, whose delay grows 1.95 times from FF to SS in RVT and 1.7 times in SLVT
     - as e3
     - +20.8, +8.2
     - +20.8, +4.2
     - yes, as e8; e7 left 921 hold buffers RVT (design review, finding J1)
   * - fabric clock at 1601.6 ps (e9)
     - sign-off's power check, not timing
     - as e3
     - +17.7, +8.2
     - +21.5, +8.0
     - yes, as the constraint it needs

The repairs at 800 ps closed every class by sizing and by faster thresholds, path by path. No RTL change was needed. The top's worst path at the release is ``quad_valid`` into ``u_bins.beat_pending`` through seven gates of the bin control's next-state logic, and taking the port bits last there would be the next fix.

Vt mix, hold buffers and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - tile LVT, RVT, SLVT share of cells
     - 22.7%, 66.3%, 11.1%
     - 36.6%, 51.9%, 11.5%
   * - top LVT, RVT, SLVT share of cells
     - 14.8%, 79.3%, 5.8%
     - 11.1%, 61.5%, 27.4%
   * - tile hold buffers
     - 1,280, 3.27% of its cell area
     - 1,306, 3.18%
   * - top hold buffers
     - 3,343, 6.36% of its cell area
     - 3,711, 7.11%, all SLVT
   * - tile placed cells and utilization
     - 21,401, 61.1%
     - 21,703, 61.5%
   * - block power on the workload at TT, sign-off
     - 243.4 mW at 1.1 GHz
     - 278.1 mW at 1.25 GHz (goal 290 mW); 2.32 pJ a sample against 2.30
   * - tile power, sign-off
     - 12.57 mW at 1.1 GHz
     - 14.51 mW at 1.25 GHz
   * - block power at 1.1 GHz, ``make power-estimate``
     - 249.2 mW (16 x 12.81 + 20.22 + 24)
     - 253.5 mW (16 x 13.01 + 21.29 + 24), at most 256 mW
   * - block power at 1.25 GHz, ``make power-estimate``
     -
     - 284.8 mW (16 x 14.80 + 24.07 + 24)

The estimates count each tile at the estimate of column 0, the top with its SRAMs from their Liberty, and the specification's 6 mW allowance for each SRAM, as sign-off does, and they run about 2.4% above sign-off at 1.25 GHz (run power-07).

Verification
~~~~~~~~~~~~

* ``make unit-equivalence RELEASE_REVISION=5219e65`` proves the tile at every column and the whole top equal to release 1.2 (run unit-eq-01). The top's comparison with release 1.1 now proves every point, with release 1.2's SRAM clock gate given to release 1.1's side, and fails on a netlist with one gate changed.
* ``make ring-proof`` proves the deskew ring equal to release 1.1's deskew line at every column in 18.6 minutes, and fails on a ring whose pointer wraps at 8 (run ring-01). It also proves the surviving enable mutants 102 and 109 equal to the line (run ring-02).
* Two extra benches catch the second draw's survivors tile 105, top 112 and top 15, and ``make mutant-tests`` shows each failing on its mutant and passing on ``rtl/`` (verification notes, section Tests for the second draw's survivors). Top 1 changes no output by reasoning, and its test passes on it. The second draws now catch 28 of 30 and 17 of 20 at the tile, and 29 of 30 and 19 of 20 at the top.
* DRC ran once more at each level with ``--seed 2`` on the release layouts (run drc-02).

Review
~~~~~~

A review independent of the change read the constraint and flow changes at limits, resets and mode changes, and a second one the top's SLVT hold buffers, which came later (design review, section Release 1.3). The first found that the locked testbench's fabric clock fails the bench check at 800 ps (H1), and seven minor faults. The second found that setup repair left a quarter of the hold buffers RVT (J1), and six minor faults. Each has its fix and its test or run.

Sign-off
~~~~~~~~

``make signoff`` at 545c226 ran in a fresh clone with an empty build and the specification's lock beside it, and judged both levels with the release bars (run signoff-07). Every later commit changes only documents, run records and pictures. The main figures were recorded beforehand in runs of their own on the development build, whose layouts the clean build repeats byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff run signoff/zpe_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed, in 1,471 s
   * - ``signoff run signoff/zpe.toml --release``
     - SIGNOFF PASS, 30 checks passed, DRC, LVS, levels, the goals (power 278.1 mW against at most 290 mW), the lock and the record among them, in 2,966 s
   * - ``make checks``
     - 9 of 9 passed in 120 s
   * - ``signoff run CONFIG --only drc --seed 2`` at each level
     - PASS: 36 of the tile's 60 windows and 276 of the top's 1,378, other draws than the release runs' (run drc-02)
   * - ``make handoff`` and ``make handoff-timing``
     - 44 files and their manifest in 193 s; every slack positive at SS, TT and FF in both grades, and at 1.25 GHz within 12.2 ps of sign-off's (run handoff-06)
   * - ``.ci/run`` in a fresh clone at ef30d40 with an empty home folder
     - 9 of 9 passed in 13.9 minutes (run ci-08)

Slack in ps at SS, TT and FF, TNS 0 everywhere (signoff-07 at 800 ps, and the hand-off constraints at 909.1 ps in run handoff-06):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup at 800 ps
     - Hold
     - Setup at 909.1 ps, hand-off
   * - tile, func
     - +34.9, +108.2, +132.9
     - +25.1, +14.3, +7.8
     - +139.0, +213.4, +239.6
   * - tile, shift
     - +2178.8, +2261.2, +2307.7
     - as func
     - as at 800 ps
   * - top, func
     - +18.1, +101.7, +143.9
     - +31.5, +17.8, +8.2
     - +126.7, +210.8, +252.9
   * - top, shift
     - +1866.5, +2066.0, +2176.0
     - as func
     - as at 800 ps
   * - flat (``make checks``), func, SS and FF only
     - +21.5 at SS, +156.0 at FF
     - +25.7 at SS, +8.0 at FF
     - not run
   * - flat, shift, SS and FF only
     - +1842.9 at SS, +2160.0 at FF
     - +25.7 at SS, +8.0 at FF
     - not run

Clock insertion from the corner pin reaches 494.7 ps at SS (limit 595 ps) with 38.1 ps of skew, IR drop is 0.43% at the tile and 0.93% at the top, the strip's routed utilization is 55.5% and the tile's 61.5%, and the spare cells are release 1.2's, 252 a tile and 336 in the strip.

Closed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

* The 1.25 GHz grade, at SIGNOFF PASS with the release bars, and the 1.1 GHz grade in the hand-off.
* The deskew ring against release 1.1's line, by a sequential proof in the project at every column (``make ring-proof``), which also decides the ring's surviving enable mutants 102 and 109.
* The top's unit comparison proves every point against releases 1.1 and 1.2.
* Tests for the second draw's survivors tile 105, top 112 and top 15.
* A second draw of DRC windows at both levels.
* The documents say what the reviews and the testbench were, without naming a person.

Open
~~~~

* The locked testbench ties ``hclk`` to 2.002 times ``clk``, right only at 909.1 ps. At 800 ps the fabric runs at 624 MHz in every run but one, so the func constraints sign it off at 1601.6 ps, the power workload counts the register slave about 13.5% high, and no run applies both clocks of the 1.25 GHz grade together (``tb/pending``).
* The SRAM's typical-only model makes power, IR drop and the SRAM paths' timing estimates, and sign-off counts every tile at the power of column 0.
* The 1.1 GHz grade's power is an estimate (``make power-estimate``, 253.5 mW, run power-07); sign-off judges the committed grade alone.
* Top mutant 1 of the second draw changes no output by reasoning and a random comparison, not by a proof, and top mutant 0 survives (carried from release 1.0). The second draws' other survivors change no output by reasoning.
* ``equiv`` and ``rtl`` compare with ``scan_en`` at 0, the top's ``rtl`` check settles 70 of 27,412 compare points on random cycles, and DRC reads two sampled draws of windows.
* Input ports take hold buffers by design. The top's worst path is an input port's path through the bin control's next-state logic (+18.1 ps), and taking the port bits last there is not done.
* The equivalence tool still leaves the tile undecided against release 1.1, which the ring proof covers at RTL.
* Not run: sign-off on the hand-off constraints, and flat timing at 909.1 ps.

Release 1.2
-----------

Release 1.2 is a re-spin of both levels for the next tape-out. It has release 1.1's function, now in ``rtl/`` itself, and is rebuilt from the RTL through the main flow with less power and with spare cells at both levels. Release 1.1 and its ECO flow stay buildable from commit 1e7b22a.

The change
~~~~~~~~~~

* The register slave's byte and halfword writes, which release 1.1 applied as a patch to a copy, are folded into ``rtl/zpe_ahb.sv`` and ``rtl/zpe.sv``, and ``designs/zpe.json`` lists only files under ``rtl/``. The ECO flow, its patch, its start sums and its frozen exception list are removed, and ``make top`` builds the top from the RTL again.
* The tile's deskew line is a ring of seven entries, written once and read once a beat, in place of a shift line of eight stages (plan, section Request pipeline and latency). The tile's ports see the same values on the same edges.
* Each SRAM is clocked through a clock gate on its enable (plan, section Bins and SRAMs).
* The flow places spare cells at both levels on a grid over each core (plan, section Floorplan), and the integration notes list them.
* The function does not change. The bench, its vectors, the model and the interface note are those of release 1.1, and the bench passes at RTL and on both levels' netlists.

Power
~~~~~

The target is 256 mW for the block on the workload at TT, 10% under release 1.1's 284.5 mW, set as a goal on the top's ``power_mw`` in ``signoff/zpe.toml``, which counts each tile with its own run's power. The breakdown of release 1.1 is in run power-01. Each fix was judged on the clock tree stage's database with the workload's activity (``make power-estimate``), against a re-spin of release 1.1's function with the spare cells through the main flow, and kept only with its measured gain.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cause in the breakdown
     - Gain at the clock tree stage
     - Run
   * - Deskew ring in the tile
     - column 0's deskew line clocks all 1,488 of its flops every beat, 2.99 of the tile's 14.81 mW
     - 14.80 to 12.71 mW a tile, 33 mW for the block
     - power-02
   * - Clock gates for the SRAMs
     - each SRAM's clock pin takes 2.96 mW whether enabled or not, and two of the four are never enabled on the workload
     - 28.58 to 20.18 mW for the top's own power
     - power-03
   * - LVT clock buffers of x4f to x8 in the tile
     - the tree's 121 SLVT buffers take 1.99 mW
     - 7% of the tree's power for 36 ps more insertion; not kept
     - power-04
   * - Power recovery by sizing
     - cells sized above their paths' need
     - no cell resized; not kept, and no sizing stage was added
     - power-04

Sign-off's power check gives the block's figure: each tile counts with its own run's power, taken at ``u_tile_r0_c0``, the SRAMs with their Liberty power and the specification's 6 mW allowance each, and the top's own cells with theirs.

.. list-table:: The block's power on the workload at TT, sign-off (runs signoff-05 and signoff-06)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.2
   * - 16 tiles
     - 234.0 mW (14.62 each)
     - 201.1 mW (12.57 each)
   * - Four SRAMs, of which 24 mW allowance
     - 36.4 mW
     - 28.1 mW
   * - Top's own cells
     - 14.1 mW
     - 14.2 mW
   * - Block
     - 284.5 mW
     - 243.4 mW, 14.4% less

By group and unit, from ``make power-estimate`` on each release's final layouts (runs power-01 and power-06). The estimate reads the flow's own parasitics and runs 1.8% above sign-off on the tile.

.. list-table:: Tile, mW
   :header-rows: 1

   * - Group or unit
     - Release 1.1
     - Release 1.2
   * - clock network
     - 2.054
     - 1.547
   * - registers
     - 5.831
     - 4.467
   * - combinational
     - 6.761
     - 6.565
   * - hold buffers
     - 0.239
     - 0.234
   * - of it leakage
     - 0.033
     - 0.040
   * - lanes
     - 8.117
     - 8.110
   * - deskew and result path
     - 2.990
     - 1.341
   * - chain register
     - 1.036
     - 1.046
   * - configuration
     - 0.242
     - 0.240
   * - pass-through registers
     - 0.208
     - 0.238
   * - spare cells
     - none
     - 0.057
   * - total
     - 14.885
     - 12.813

.. list-table:: Top's own cells and SRAMs, without the allowance, mW
   :header-rows: 1

   * - Group or unit
     - Release 1.1
     - Release 1.2
   * - clock network (trunk and strip tree)
     - 3.032
     - 3.111
   * - registers
     - 5.157
     - 5.234
   * - combinational
     - 5.152
     - 5.012
   * - hold buffers
     - 0.988
     - 1.091
   * - macros (SRAMs and the nets that the tiles drive)
     - 13.973
     - 5.773
   * - of it leakage
     - 0.554
     - 0.553
   * - SRAMs
     - 12.472
     - 4.095
   * - launch and sideband
     - 3.899
     - 3.843
   * - bias
     - 2.596
     - 2.561
   * - request
     - 1.777
     - 1.758
   * - register slave
     - 0.347
     - 0.338
   * - SRAM interface, bins, credits
     - 0.242
     - 0.243
   * - spare cells
     - none
     - 0.073
   * - total
     - 28.302
     - 20.220

The tile's 16 x 2.05 mW and the SRAMs' 8.4 mW make the cut. The tile's registers and clock network carry its gain, since the ring clocks two of the deskew's registers a beat where the line clocked eight in column 0. The top's hold buffers rose by 0.10 mW with the hold margin of 8 ps that the re-spin needed (run power-05), and the spare cells cost 0.06 mW a tile and 0.07 mW at the top, their flops' clock pins.

Timing margins
~~~~~~~~~~~~~~

The re-spin's first complete layout read +7.4 ps of setup at SS in flat timing, inside the tiles, on the lanes' conversion paths from the format register, and +1.0 ps of hold at FF. The tile's repairs now keep 25 ps of setup margin and the top's 20 ps, and the top's hold margin is 8 ps (run power-05). Setup at SS stays above +20 ps at each level and flat, and hold at FF stays positive with its 8 ps uncertainty.

Spare cells
~~~~~~~~~~~

Each level holds spare groups on a grid over its core, 21 in each tile and 28 in the control strip, each of two scan flops, NAND2, NOR2, two inverters, AOI22, OAI22, AO22 as a multiplexer with an inverter, a buffer and both tie cells, all RVT. Inputs are tied low, the flops are clocked from free-running nets and sit on the scan chains. They come to 252 cells and 33.7 um2 in the tile (1.00% of its cells and taps) and 336 cells and 44.9 um2 in the strip (1.11%), and count in the utilization (plan, section Floorplan; integration notes, section Spare cells).

Sign-off
~~~~~~~~

``make signoff`` at 5219e65 ran in a fresh clone with an empty build and the specification's lock beside it, and judged both levels with the release bars (run signoff-06). Every later commit changes only documents, run records, the generated pin and spare tables, and the unit comparison's script, which ``make signoff`` does not run. The main figures were recorded beforehand in runs of their own: a whole run of the tile with ``--record``, which gave SIGNOFF PASS, and a run of the top's checks that give them.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff run signoff/zpe_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed, in 949 s
   * - ``signoff run signoff/zpe.toml --release``
     - SIGNOFF PASS, 30 checks passed, DRC, LVS, levels, the goals (power 243.4 mW against at most 256 mW), the lock and the record among them, in 2,754 s
   * - ``make checks``
     - 9 of 9 passed in 91 s: flat timing, hold buffers, Vt mix, utilization, tile links, scan shift at both levels, reset from X at RTL and on the netlists
   * - ``make handoff`` and ``make handoff-timing``
     - 38 views and their manifest in 144 s; hand-off timing at SS, TT and FF in both modes in 320 s, every slack positive and within 19.2 ps of sign-off's (run handoff-05)
   * - ``.ci/run`` in a fresh clone at 527824e with an empty home folder
     - 9 of 9 passed in 12.7 minutes (run ci-07)

Slack in ps at SS, TT and FF, TNS 0 everywhere (signoff-06; release 1.1 in brackets):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup
     - Hold
   * - tile, func
     - +52.9, +147.7, +172.0 (+36.3, +126.7, +154.3)
     - +18.3, +12.1, +4.0 (+22.2, +13.4, +6.6)
   * - tile, shift
     - +2165.0, +2254.5, +2302.6
     - as func
   * - top, func
     - +29.0, +152.7, +212.0 (+28.0, +142.8, +202.7)
     - +24.0, +15.0, +6.9 (+29.2, +14.0, +3.5)
   * - top, shift
     - +1851.1, +2053.7, +2166.8 (+1719.9, +1978.6, +2121.9)
     - as func
   * - flat (``make checks``), func, SS and FF only
     - +32.8 at SS, +221.3 at FF (+22.7, +211.0)
     - +20.6 at SS, +6.4 at FF (+23.7, +4.0)
   * - flat, shift, SS and FF only
     - +1820.0 at SS, +2151.8 at FF (+1702.8, +2114.2)
     - +20.6 at SS, +6.4 at FF (+23.7, +4.0)

Closed since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* The register slave's byte lanes stand in ``rtl/`` and ``designs/zpe.json`` lists only ``rtl/`` files (review of release 1.1).
* The block draws 243.4 mW on the workload, under the goal of 256 mW.
* Spare cells at both levels, from the main flow, listed by a generator in the integration notes.
* A second draw of the mutants at both levels (verification notes, section Release 1.2 draws).

Open
~~~~

* The SRAM's typical-only model makes power, IR drop and the SRAM paths' timing estimates, and sign-off counts every tile at the power of column 0, whose results wait longest.
* The equivalence tool left the tile's ring undecided against release 1.1's line, and found the top different at the SRAMs' gated clock pins, as intended, without proving the rest (verification notes, section Comparison with release 1.1).
* The second mutant draw left tile 105 and top 1, 15 and 112 as survivors that need tests which the locked benches lack. They stand in ``tb/pending`` as the project's own items, since no release check fails on them. By the top's testbench alone the tile's second draw catches 83.3% of all mutants, under the bar of 85% that binds the default draw. The other survivors of both draws change no output by reasoning, and tile 102 and 109 were proved so at reduced width outside the project. The equivalence tool left mutant 102 undecided at column 0.
* Top mutant 0 survives, and its proof is undecided (carried from release 1.0).
* ``equiv`` and ``rtl`` compare with ``scan_en`` at 0, the top's ``rtl`` check settles 70 of 27,414 compare points on random cycles, and DRC reads sampled windows.
* Input ports take hold buffers by design, and the tile's hold at FF is +4.0 ps, down from +6.6 ps.
* Not run: sign-off on the hand-off constraints.


Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, made as an ECO on the released top's layout: the register slave takes byte and halfword writes and updates only the byte lanes that the transfer selects (interface note, section Byte lanes). Release 1.0 took every write as a full word, so a byte or halfword store wrote whatever the master drove on the other lanes into the staging registers. The tile is not touched: its GDS, LEF and Liberty views are byte for byte those of release 1.0.

The change
~~~~~~~~~~

* ``rtl/`` keeps the released RTL. The change is the patch ``eco/register_byte_lanes.patch`` to ``zpe_ahb`` and its connection in ``zpe``, which make applies to a copy. The RTL freeze otherwise stands.
* The bench gained ``test=byte_lanes``. It fails on the release 1.0 RTL and passes on the patched RTL and on both netlists (run bench-byte-lanes, and the bench and gate-level checks of run signoff-05).
* A review independent of the change reported five serious and two minor findings (E1 to E7 in the design review). Each has its fix and the test or run that covers it.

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
