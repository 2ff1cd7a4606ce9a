Groutite-ZPE integration notes
==============================

Groutite-ZPE is one hard block of 463.806 x 251.100 um (116,461.7 um2, 1.85 to 1) for each raster partition. Releases 1.2 to 1.5 were 525.150 x 259.470 um, and releases 1.0 and 1.1 530.118 x 263.250 um, so the partition places release 2.0 anew. It is placed with its long side along the partition's depth test unit, which takes the results on the block's south edge. Inside, a control strip with the four SRAMs lies along the west edge, and a 2 by 8 array of evaluation tiles fills the rest. These notes give what the partition must provide around the block. The ports and registers are in the interface note, and the sizes are derived in the plan.

Outline and pins
----------------

Every pin lies on the outline. The register slave, the primitive port, the request port, ``hclk``, both resets and the scan inputs are on the west edge, on M6. The result ports are on the south edge, on M5, each depth and mask bit below the tile that produces it, with ``res_valid``, ``res_tag``, ``res_attr``, ``res_credit`` and ``res_idle`` at the south end of the control strip. ``clk`` is on M5 on the north edge at x 462.204 um, over the east margin at the northeast corner, and the scan outputs are on the east edge. The tile's pins are listed as well, for the flat views and the tile's own GDS.

The tables below give each bus's span and pitch. ``doc/block_pins.csv`` gives the centre of every one of the block's 3,818 signal pins, with its edge, direction and layer, and the block's LEF in the hand-off (``lef/zpe.lef``) gives each pin's shape. Both are generated from the final DEF by ``make pin-map`` and ``make top-abstract``.

.. include:: pin_map.rst

Keep-outs and channels
----------------------

* The block's wiring and grid take every layer from M1 to M9 inside its outline. Signals run on M1 to M7, and M8 and M9 carry power only. The partition places no cell and routes no wire inside the outline.
* The block's rows reach the outline on every edge, so its cells can stand right at it. The partition must keep its own cells far enough from the outline to meet the kit's spacing rules across the edge, since the block's own DRC does not check them.
* Every pin is reached from outside on its own layer, in that layer's direction: M6 westwards, M5 southwards, M4 and M6 eastwards, and M5 northwards for ``clk``. The west pins stand at least two M6 tracks apart (0.128 um), and the result bits on neighbouring M5 tracks (0.048 um), so the result wires must leave the edge straight, one track each.
* The result bits on the south edge lie below the tiles that drive them, from x 76.2 to 454.5 um. The depth test unit takes them straight south, so the partition keeps its M5 tracks below that span free of other wiring.

Supply
------

The block has one supply, ``VDD``, with ``VSS`` as its ground, at 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. The partition connects both on the block's M9 straps, which run the full height of the block at the pitch and positions given in the pin map. The shapes on M1, M2, M6 and M8 at the edges are the ends of the block's own grid and need no connection. Inside, the top's M8 and M9 mesh feeds M7 straps at 10.8 um, which join each tile's M6 pins.

.. list-table:: Power on the workload at TT (``test=workload``, run signoff-06; release 1.1 in brackets)
   :header-rows: 1

   * - Part
     - ``VDD`` power
   * - Whole block
     - 243.4 mW (284.5 mW)
   * - 16 tiles
     - 201.1 mW (234.0 mW), 12.57 mW each, from the tile's own run of ``u_tile_r0_c0``
   * - Four SRAMs
     - 28.1 mW (36.4 mW), of which 24 mW is the requirements' allowance of 6 mW a macro
   * - Top's own cells
     - 14.2 mW (14.1 mW)

The tiles count at the power of column 0, whose results wait longest before the output stage, so the sum over the 16 tiles is somewhat lower than their row in the table. From release 1.2 each SRAM is clocked through a clock gate on its enable, so a macro that is neither read nor written in a cycle takes no clock edge and holds its read data.

The SRAMs' power comes from their typical-only Liberty and is an estimate. The IR-drop analysis takes each SRAM at 6 mW, as the requirements state.

The static IR-drop limit of 2% is shared as 1.5% at the top and 0.5% inside each tile. Sign-off measures the top's drop from ideal supplies on the M9 straps, so the partition's own drop up to the straps is not part of these figures and must be budgeted by the partition.

.. list-table:: Static IR drop (run signoff-06)
   :header-rows: 1

   * - Level
     - Limit
     - Drop
   * - Top, from the M9 straps to the tiles' pins and the top's cells
     - 1.5%
     - 0.93% (1.08% in release 1.1)
   * - Tile, from its M6 pins to its cells
     - 0.5%
     - 0.41% (0.39%)

Clocks and resets
-----------------

* ``clk`` enters at the northeast corner from the GPU's clock spine, at 1.25 GHz (800 ps) in the faster speed grade or 1.1 GHz (909.1 ps) in the slower one. One layout serves both. ``hclk`` (550 MHz) enters on the west edge and is asynchronous to ``clk`` in both grades.
* ``rst_n`` may be asserted and released at any time, asynchronously, but must stay low for at least 3 ``clk`` cycles. The block synchronizes both of its edges.
* ``hresetn`` may be asserted between ``hclk`` edges, as AMBA allows, and then acts from the next rising edge of ``hclk`` and must stay low over the one after. It is released synchronously to ``hclk``, as AMBA requires. The block uses it as it arrives, as a synchronous reset of the fabric domain.
* From release 1.4 the register slave takes a commit and a compute read as busy for two ``hclk`` cycles after ``hresetn`` is released, so that an acknowledge that the reset cut off cannot meet the next handshake. A ``COMMIT`` write with lane 0 then takes two wait states in the first cycle and one in the second, or one more after a one-cycle reset that cut off a handshake, a compute read at least one more, and other transfers none (interface note, section After ``hresetn``). The two cycles hold while two ``hclk`` periods cover three ``clk`` periods and the handshakes' two crossing delays, 352.0 ps at most on release 2.0's layout (the commit's; the status read's are 333.9 ps), which leaves 557.1 ps at the 1.1 GHz grade with ``hclk`` at 1818.2 ps (``make checks``, ``check-crossing-bound``). From release 1.5 the same bound also keeps a compute read that follows one ended with ERROR off that read's late acknowledge. The crossings' constraints alone do not keep this, so a partition that changes the block's clocks should keep the ratio of ``hclk`` to ``clk`` periods at 2 or more.
* Both resets must be asserted at power-up, and at power-up neither reset may be released before both have acted: ``hresetn`` sampled low on a rising edge of ``hclk``, and ``rst_n`` low for 3 ``clk`` cycles. Until ``hclk`` has given ``hresetn`` an edge, the fabric sides of the handshakes hold their power-up values, so a compute domain released first can land the commit buffer's power-up contents as a commit. After that either domain can be reset alone. The interface note says what each reset does.
* From release 1.5 a compute reset never answers one commit or compute read twice, so software sees each commit end once. After a compute reset alone, software waits for ``COMMIT`` to read 0 and reads ``STATUS``. If ``config_lost`` reads 1, the applied configuration is the register defaults and the staging registers, which the reset leaves as they are, are committed again. A commit that the compute domain had landed just before the reset is among those erased, and one that it had not yet seen lands after the reset. A compute read during the reset ends with ERROR and can be repeated, and one whose snapshot was taken just before the reset returns that snapshot (interface note, section A compute reset and the handshakes). Release 1.4 could show ``COMMIT`` reading 1, 0 and 1 for one commit, and a compute read whose data changed in its last cycle.

Port timing
-----------

The port budgets are taken from the requirements: 410 ps on the primitive port, 455 ps on the request port, 365 ps on the result port in both directions, and 910 ps on the register slave in both directions, on ``hclk``. Every budget counts from the mean arrival of the block's clock at the block's own registers, not from the clock pin. Each register counts at the middle of its early and late arrival, and the tiles and SRAMs are left out. A neighbour meets the budget only if its own port registers are clocked at that same mean arrival, within the tolerance that sign-off allows (5% of the period or 30 ps on ASAP7). The mean arrivals below were measured on the routed top of release 2.0 by the hand-off's session (run handoff-09), on the hand-off netlist and SPEF with 5% derates, each register at the middle of its early and late arrival. A neighbour's port registers must be clocked at these arrivals, counted from the same clock source at the block's pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, from the northeast corner pin
     - 434.6 ps (446.3 ps in releases 1.3 to 1.5)
     - 339.9 ps (349.9 ps)
     - 289.4 ps (298.9 ps)
   * - ``hclk``, from its west-edge pin
     - 123.0 ps (147.6 ps)
     - 92.6 ps (110.5 ps)
     - 76.7 ps (90.9 ps)

Release 2.0's top is a new layout with its own tree, so both means moved again. The registers on port paths lie within 14.6 ps of sign-off's means (sign-off's port skew). The hand-off constraints carry these means (section Hand-off views). The means and the budgets are the same in both speed grades.

The ready outputs come straight from flops and take the budget of their port's inputs.

Speed grades
------------

The block is signed off at 1.25 GHz, with ``clk`` at 800 ps in the committed constraints of both levels. The 1.1 GHz grade takes the same constraints with ``clk`` at 909.1 ps, which the hand-off writes under ``sdc/1100mhz`` (section Hand-off views). The two grades differ only in the period of ``clk``:

* The port budgets above are the neighbours' share and hold in both grades, so at 1.1 GHz the block's own part of each port path grows by 109 ps.
* The crossings are bounded by one ``clk`` period, 800 or 909.1 ps.
* The tile's own port budgets split 800 ps between facing tiles (396 + 404 ps along the chain, 272 + 528 ps down a column), and the 1.1 GHz grade keeps them.
* ``hclk`` stays at 550 MHz, and shift mode at 200 MHz. The committed func constraints sign ``hclk`` off at 1601.6 ps, faster than it runs, because sign-off's power check takes the locked testbench's workload, which runs it at 2.002 times ``clk``. The hand-off constraints of both grades give it at 1818.2 ps.

Every setup check is looser at 1.1 GHz and every hold check the same, so the layout that meets 1.25 GHz meets 1.1 GHz. ``make handoff-timing`` times both grades (section Hand-off views).

Depth test unit
---------------

* The depth test unit must have 32 result slots. Each beat that it frees returns one pulse on ``res_credit``.
* ``res_idle`` must be 1 only while its result buffer is empty and it owes no credit. The block is not able to tell how many slots are free after its own compute reset, so it waits for ``res_idle`` before it sends again.
* ``res_depth`` and ``res_mask`` are meaningful only with ``res_valid``. For 16 cycles after a compute reset they may change without ``res_valid``.

Scan
----

``scan_en`` is 1 while shifting, with both clocks at 200 MHz, and it also opens every clock gate. Chains 0 to 7 run through the eight tiles of a row, each chain through the same tile chain of every tile, chains 8 and 9 hold the top's ``clk`` flops, and chain 10 its ``hclk`` flops. ASAP7's scan flop has only an inverted output, so a chain may invert its data. The inversion of each chain is recorded by the stitching step of the flow, and ``make checks`` flushes every chain on both levels' netlists.

.. list-table:: Scan chains, with the spare flops, in release 2.0 (make checks, run top-18)
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - Length (flops)
     - Output against input
   * - 0 to 3
     - the north row of tiles
     - ``clk``
     - 7,264 (chain 0) and 7,272 (chains 1 to 3), as in releases 1.3 to 1.5 (7,168 and 7,176 in release 1.1)
     - not inverted
   * - 4 to 7
     - the south row of tiles
     - ``clk``
     - 7,264 (chain 4) and 7,272 (chains 5 to 7), as in releases 1.3 to 1.5 (7,168 and 7,176 in release 1.1)
     - not inverted
   * - 8 and 9
     - the top's compute domain
     - ``clk``
     - 2,399 and 2,400, as in releases 1.3 to 1.5 (2,397 and 2,398 in release 1.2, 2,372 and 2,377 in release 1.1)
     - not inverted
   * - 10
     - the top's fabric domain
     - ``hclk``
     - 572 (570 in releases 1.3 to 1.5, 574 in release 1.2, 570 in release 1.1)
     - not inverted

Register slave
--------------

From release 1.1 the register slave takes byte and halfword writes and merges only the byte lanes that the transfer's size and address select. Release 1.0 took every write as a full word, so software that used byte or halfword stores there overwrote the other bytes of the register with whatever the master drove on the inactive lanes of ``ahb_hwdata``. Word accesses and all reads behave as before. The interface note (section Byte lanes) gives the outcome for each register and for the transfers that AHB-Lite does not allow.

Masks of releases 1.4, 1.5 and 2.0
----------------------------------

Release 2.0 is a new layout of the top, so every mask of the block changes, while the tile's layout, and so its part of every mask, is release 1.3's. Release 1.4 is a metal-only change of release 1.3's top, and release 1.5 a second one, of release 1.4's top. In both every cell, its master, place and orientation, the fillers included, and every layer below M1 are release 1.3's, and the tile is unchanged. Only the metal and via layers from M1 up differ, so the masks below M1 of release 1.3 serve both, and release 1.5 changes the metal and via masks again. The pins and the outline are release 1.3's, and the views' slacks are within 0.1 ps of release 1.4's (release notes, section Release 1.5).

Spare cells
-----------

Both levels hold spare cells, so that a fault in a tile, or in the top's own logic, can be mended in metal alone. The main flow places them in groups on a regular grid, fixed before placement: 21 groups over the whole core of the tile, in 3 columns and 7 rows at pitches of 15.804 and 17.203 um, in each of the 16 tiles, and 28 groups over the control strip, in 4 columns and 10 rows at 17.520 and 25.110 um, where the SRAMs and the launch regions leave rows. Each group has two scan flops (``SDFHx1``), a ``NAND2x1``, a ``NOR2x1``, two ``INVx2``, an ``AOI22x1``, an ``OAI22x1``, an ``AO22x1``, which serves as a multiplexer with one of the inverters, a ``BUFx2``, a ``TIEHIx1`` and a ``TIELOx1``, all RVT, 1.604 um2. The logic cells' inputs and the flops' data inputs are tied to the group's ``TIELOx1`` output (net ``spare_GROUP_low``), the outputs are open, and every cell but the flops is dont_touch. The flops are clocked from a free-running net and sit on the scan chains, stitched by place like every other flop: in the tile on ``clk`` ahead of its clock gates, in the tile's chains, and at the top on the port net of the clock that most of the group's neighbouring flops are on, in chains 8 and 9 for ``clk`` and chain 10 for ``hclk``. No chain ends on a spare flop. A spare flop that is used therefore needs no new clock wire, only its data input and output in metal, and keeps its place in its chain. The tile holds 252 spare cells, 33.7 um2 or 0.99% of its cells and taps, and the strip 336, 44.9 um2 or 1.15%. In release 2.0 every spare cell is free: the changes of releases 1.4 and 1.5, which used eight of release 1.3's spare cells, are in ``rtl/`` and synthesized like the rest of the top. ``make spare-map`` writes the tables below from both levels' final DEFs, and the pictures of ``make tile-image`` and ``make top-image`` mark the spare cells in red (``build/zpe/final/strip.png`` draws the control strip alone).

.. include:: spares.rst

Hand-off views
--------------

``make handoff`` gathers the views from the final databases into ``build/handoff/`` and builds nothing else. It fails if a view is missing, or if the flat timing of ``make checks`` has not passed on the same final views. A manifest (``manifest.tsv``) lists each file with its size, SHA-256, corner and the make target that wrote it, and the commit of the checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner
     - How it is made
   * - GDS of the tile and of the block
     - ``gds/zpe_tile.gds``, ``gds/zpe.gds``
     - all
     - The routed DEF merged with the cells' layouts, and at the top with the tile's GDS, by KLayout. The SRAMs have no layout and stay empty cells, to be filled from the memory's own GDS.
   * - LEF of the tile
     - ``lef/zpe_tile.lef``
     - all
     - Abstract of the routed tile.
   * - LEF of the block
     - ``lef/zpe.lef``
     - all
     - Abstract of the routed top, with its outline, every pin's shape and every layer that it uses blocked, for placing the block in the partition. New in release 2.0.
   * - Liberty of the tile
     - ``lib/zpe_tile_{ss,tt,ff}.lib``
     - each
     - Timing model of the routed tile with its extracted parasitics, one corner a session, from constraints without input drivers.
   * - Netlists
     - ``netlist/zpe_tile.v``, ``netlist/zpe.v``
     - all
     - Written from each level's final database.
   * - Parasitics
     - ``spef/zpe_tile_{ss,tt,ff}.spef``, ``spef/zpe_{ss,tt,ff}.spef``
     - each
     - Extracted from each level's final database. ASAP7 has one set of RC rules, so the three corners' files are the same.
   * - Constraints, 1.25 GHz grade
     - ``sdc/{zpe_tile,zpe}_{func,shift}_{ss,tt,ff}.sdc``
     - each
     - Written from the committed constraints with the mean clock arrivals as numbers (see below).
   * - Constraints, 1.1 GHz grade
     - ``sdc/1100mhz/{zpe_tile,zpe}_func_{ss,tt,ff}.sdc``
     - each
     - The same with ``clk`` at 909.1 ps. Shift mode runs at 200 MHz in both grades and takes the files above.
   * - Flat timing
     - ``timing/zpe_flat_{func,shift}_{ss,ff}_{setup.rpt,hold.rpt,metrics.txt}``
     - SS, FF
     - ``make checks``: both netlists, each tile's SPEF read at its instance, both modes.

The SRAM's LEF and Liberty (``fakeram_256x128``) are the kit's own and are not copied. Its Liberty is typical only, so every figure that rests on it is an estimate: the block's power, and the timing of every path into and out of the SRAMs, which carries a doubled derate (10%) at every corner to cover the missing corners.

The committed constraints place the port budgets through a procedure of the sign-off install, which an integrator does not have. The hand-off constraints stand alone. For each level and corner, the mean clock arrivals are measured in OpenSTA on the hand-off netlist and SPEF, with the level's clocks, drivers, loads and derates in func mode, and written into each mode's constraints as plain input and output delays against the clock. A ``-max`` delay counts from the late mean and a ``-min`` delay from the early mean, so an input delay is the budget plus the arrival and an output delay the budget less it. Each file names, in its header, the database and the SHA-256 of the netlist and SPEF it was measured on, and the arrivals it holds.

``make handoff-timing`` reads each level's hand-off constraints with its hand-off netlist and SPEF in OpenSTA, at SS, TT and FF in both modes, and prints the worst setup and hold slack beside sign-off's. OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode the session moves that constant from ``scan_en`` to the pins that it reaches, the gates' own aside.

Read on sign-off's own netlists and parasitics, the hand-off constraints gave sign-off's slacks within 0.3 ps, but for setup into the ``hclk`` outputs in shift mode, which came out 40 ps better at SS (run handoff-01). Sign-off counts the budgets from one reference register, and the one that it takes for ``hclk``, a flop of the register slave, is clocked about 40 ps before the mean, which the later flops of the gated commit buffer pull up. On the hand-off views the slacks differ further by the parasitics, because sign-off extracts its own. On the layout of release 2.0 the hand-off views give these worst slacks beside sign-off's, whose layouts they are (run handoff-09). The tile's are release 1.3's:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Sign-off setup SS / TT / FF
     - Sign-off hold SS / TT / FF
   * - tile, func
     - +29.9 / +104.3 / +130.5
     - +25.7 / +14.7 / +7.8
     - +34.9 / +108.2 / +132.9
     - +25.1 / +14.3 / +7.8
   * - tile, shift
     - +2177.5 / +2261.6 / +2307.9
     - +25.7 / +14.7 / +7.8
     - +2178.8 / +2261.2 / +2307.7
     - +25.1 / +14.3 / +7.8
   * - top, func
     - +20.0 / +101.1 / +141.8
     - +25.6 / +14.7 / +8.3
     - +20.8 / +99.8 / +139.9
     - +25.2 / +14.5 / +7.8
   * - top, shift
     - +1893.6 / +2082.8 / +2188.1
     - +25.6 / +14.7 / +8.3
     - +1903.9 / +2096.1 / +2196.0
     - +25.2 / +14.5 / +7.8
   * - tile, func, 1.1 GHz
     - +139.0 / +213.4 / +239.6
     - +25.7 / +14.7 / +7.8
     - not judged
     - not judged
   * - top, func, 1.1 GHz
     - +129.1 / +210.2 / +250.9
     - +25.6 / +14.7 / +8.3
     - not judged
     - not judged

Release 2.0 changes the top's layout and outline and keeps the tile. The block is 463.806 x 251.100 um, every pin of the block moved, and the hand-off adds the block's LEF (``lef/zpe.lef``), so the partition places and connects the block anew from the pin map, ``doc/block_pins.csv`` and that LEF. The tile's LEF, Liberty views, netlist and GDS are release 1.3's, equal by SHA-256 (GDS ``7a365ce51fec...``). The block's netlist, SPEF, constraints' mean arrivals and GDS (SHA-256 ``3a3db7589735...``) are new, equal in the development build and in the clean build of run signoff-10.

Release 1.3 changes the layouts of both levels and keeps both outlines. The tile's LEF has release 1.2's size and every pin in release 1.2's place, and its Liberty views are new. The block's ports keep their edges, but the pin placement moved those of the west edge along it, so the pin map above is regenerated from the new DEF. The netlists differ by the repairs. The GDS of the tile has SHA-256 ``7a365ce51fec...`` and that of the block ``15170c46b841...``, equal in the development build and in the clean build of run signoff-07.

Release 1.2 changes every view against release 1.1. The tile's outline is 47.790 x 119.610 um (48.492 x 121.500 um before), so its LEF, its pin places, its Liberty views and the block's outline of 525.150 x 259.470 um differ, and the pin map above is regenerated from the new LEF and DEF. The netlists hold the spare cells, the deskew ring and the SRAMs' clock gates. The GDS of the tile has SHA-256 ``0cef50fa624c...`` and that of the block ``0084d8839409...``, equal in the development build and in the clean build of run signoff-06.
