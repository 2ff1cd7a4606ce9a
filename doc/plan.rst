Groutite-ZPE plan
=================

Groutite-ZPE is the depth plane evaluator of one raster partition. Triangle setup writes one plane record per primitive into a double-buffered store of four 256 x 128 SRAMs. Quad requests then name a record and give one position to each of 16 evaluation tiles. Each tile evaluates ``SAMPLES`` samples exactly, clamps them to the viewport depth range and rounds them once into D16, D24 or FP32. All 16 results of a request leave in one cycle towards the depth test unit, 96 samples a cycle at 1.25 GHz or 1.1 GHz, by speed grade. The ports and registers are in the Groutite-ZPE interface note. This plan is the specification of everything behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - top
     - ``zpe``
     - 1: register slave, configuration crossing, bias unit, bin control, four SRAMs, request path, chain launch, credits, result sideband
   * - tile
     - ``zpe_tile``
     - 16, ``u_tile_r0_c0`` to ``u_tile_r1_c7``, hardened once

Row 0 is the north row and column 0 the west column. Every tile is identical. The top ties the strap ``tile_column[2:0]`` of each tile to its column number.

``SAMPLES`` is a constant in ``zpe_pkg``. It is 6, chosen from the first synthesis (see "Size" below).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ``z0``
     - signed 40 bits, 32 fraction bits
   * - ``dzdx``, ``dzdy``
     - signed 32 bits, 28 fraction bits, depth per pixel
   * - positions
     - unsigned 8 bits, 4 fraction bits (1/16 pixel)
   * - ``zmin``, ``zmax``
     - unsigned 32 bits, 31 fraction bits, at most 1.0
   * - ``SLOPE_SCALE``, ``CONST_BIAS``, ``BIAS_CLAMP``
     - IEEE 754 binary32, subnormals taken at their value

Lane arithmetic
---------------

For sample s of a slot at ``(x, y)``, with the offsets of the table that the request's mode selects:

* ``sx = (x + off_x[s]) mod 256`` and ``sy = (y + off_y[s]) mod 256``.
* ``z = z0 + dzdx * sx + dzdy * sy``. Both products have their least significant bit at 2^-32, as ``z0`` has, so the sum is an exact signed integer of 42 bits in units of 2^-32.
* ``zc = min(max(z, 2 zmin), 2 zmax)``, also in units of 2^-32, so ``0 <= zc <= 2^32``. With ``zmin`` above ``zmax`` the result is ``2 zmax``.
* The result is rounded once, to nearest with ties to even:

  * D16: ``round(zc * 65535 / 2^32)``, 0 to 65535.
  * D24: ``round(zc * (2^24 - 1) / 2^32)``, 0 to 2^24 - 1.
  * FP32: ``zc / 2^32`` rounded to 24 significant bits. Zero gives 0x0000_0000 and 1.0 gives 0x3F80_0000. The smallest nonzero value, 2^-32, is a normal number, so no subnormal occurs.

* D16 and D24 results are zero-extended into the 32-bit field.

The lane is pipelined in six stages from the tile's chain register: sample positions with radix-4 Booth recoding of ``sx`` and ``sy``; one carry-save tree of the ten partial products and ``z0``; the 42-bit final adder; the clamp; the conversion; and the output register at the tile's south edge, which loads after the deskew delay. The multiplicands ``dzdx`` and ``dzdy`` are signed and the multipliers ``sx`` and ``sy`` unsigned, so each Booth recoding has five digits.

Bias unit
---------

Once per record with ``bias_en`` set, on the write path, the bias unit replaces ``z0`` with ``z0 + o``:

* ``m = max(|dzdx|, |dzdy|)``, in units of 2^-28 (``|-2^31|`` is 2^31).
* ``r`` is 2^-16 for D16, 2^-24 for D24 and ``2^(-n-23)`` for D32, where n is the record's ``zexp``. The exponent therefore belongs to the whole triangle, and every screen tile of a triangle gets the same bias.
* ``o = m 2^-28 SLOPE_SCALE + CONST_BIAS r``, formed exactly.
* With ``BIAS_CLAMP`` above zero, ``o = min(o, BIAS_CLAMP)``. Below zero, ``o = max(o, BIAS_CLAMP)``. At zero of either sign the sum is not clamped.
* ``b = round(o 2^32)``, to nearest with ties to even, once.
* ``z0 + b`` is saturated to the signed 40-bit range, -2^39 to 2^39 - 1.

The format is that of the configuration bound to the record's bin. Special register values follow IEEE 754: an infinite product or sum stays infinite, is clamped like a finite one, and saturates ``z0 + b`` if it is still infinite, and a NaN in ``SLOPE_SCALE`` or ``CONST_BIAS``, or a product of zero and infinity, or a sum of opposite infinities, gives ``o = 0``. A NaN in ``BIAS_CLAMP`` clamps nothing.

The clamp and the saturation are decided on the exact values. Because rounding to nearest is monotonic, ``round(min(o, K)) = min(round(o), round(K))``, so the hardware may round the sum and the clamp separately and compare the rounded integers. The sum itself must be formed with the larger term kept exact down to at least two bits below the 2^-32 rounding point, and only the smaller term's shifted-out bits may fold into the sticky bit. Taking guard, round and sticky bits relative to the larger term alone gives wrong results (Groutite-ZPE design review, finding R2).

The write path has no latency bound, so the bias unit is pipelined as deep as its timing needs.

Bins
----

Bin b uses SRAMs 2b and 2b + 1, and bit 8 of the record index selects one of the two. A stored word holds ``dzdx`` in bits 31:0, ``dzdy`` in 63:32, the biased ``z0`` in 103:64, ``attr`` in 119:104 and zeros in 127:120. The wrapper clocks each macro through a clock gate on its enable, so an SRAM takes no clock edge in a cycle in which it is neither read nor written. Its read data then holds, and the request path uses it only in the cycle after an enabled edge.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
   * - empty
     - after reset; when a bin closes with no record; one cycle after the edge that accepts a bin's last request
   * - filling
     - the edge that accepts a bin's first record or marker; the configuration is bound on that edge
   * - full
     - the write of the closing record lands (a closing marker or dropped record lands in order with the writes before it)
   * - reading
     - the bin is the oldest full bin and the read side is free

The fill side fills one bin at a time. After a bin closes with records it moves to the other bin, and after a bin closes with none it stays. The read side reads the bins in the order in which they were filled. Reads and writes never meet in one SRAM.

Request pipeline and latency
----------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - request accepted into the west-edge input register
   * - E1
     - the SRAM latches the address
   * - E2
     - record and slots registered; north chain launched
   * - E3
     - north tile of column 0 registers the chain; south chain launched
   * - E3 + c, E4 + c
     - north and south tiles of column c register the chain
   * - E8 + c
     - north lane results of column c converted
   * - E16
     - north tiles' deskewed results registered at their south edge (``own_*``)
   * - E17
     - south tiles register their own results and the north results (``pass_*``); ``res_valid``, ``res_tag`` and ``res_attr`` change

Latency is 17 cycles, against the limit of 20. A tile delays its lane results by ``7 - tile_column`` cycles before its output stage, so every column's results reach the south edge on the same edge. The delay is a ring of seven entries, each behind a clock gate of its own. A free-running write pointer counts 0 to 6 and back from the chain reset on, a converted result is written into the entry under the pointer, and the output stage loads the entry that was written ``7 - tile_column`` cycles earlier, with a valid bit delayed alike. Column 7 loads its output stage from the lane directly. Each result is thus clocked into one entry and the output stage, where release 1.1's shift line of eight stages clocked every stage between its entry and the output (2.28 of the tile's 14.62 mW in column 0, run power-02). The south chain starts one cycle after the north chain, so the north results reach the south tile in step with its own. The top delays ``res_valid``, ``res_tag`` and ``res_attr`` to the same edge.

Chain and tile
--------------

.. list-table::
   :header-rows: 1

   * - Chain bits
     - Field
   * - 0
     - reset
   * - 1
     - valid (a request beat)
   * - 2
     - config (a configuration beat)
   * - 3
     - mode
   * - 35:4
     - ``dzdx``
   * - 67:36
     - ``dzdy``
   * - 107:68
     - ``z0``
   * - 108 + 22j + 21 : 108 + 22j
     - slot j (0 to 7): ``x`` in bits 7:0, ``y`` in 15:8, ``cover`` in 21:16

The chain is 284 bits at six samples, 108 + 8 (16 + ``SAMPLES``) in general. Each tile registers ``chain_in`` at its west edge, evaluates slot 0, and drives ``chain_out`` from its east edge with slot j + 1 moved to slot j and slot 0 moved to slot 7. A configuration beat passes every tile unshifted, so all 16 tiles read the same payload.

.. list-table::
   :header-rows: 1

   * - Configuration beat bits
     - Field
   * - 5:4
     - format
   * - 37:6
     - ``zmin``
   * - 69:38
     - ``zmax``
   * - 70 + 8s + 7 : 70 + 8s
     - pixel table, sample s: ``off_x`` in 3:0, ``off_y`` in 7:4
   * - 70 + 8 SAMPLES + 10s + 9 : 70 + 8 SAMPLES + 10s
     - quad table, sample s: ``off_x`` in 4:0, ``off_y`` in 9:5

The beat needs 66 + 18 ``SAMPLES`` bits (174 at six samples), which fit in the 280 bits that follow the mode bit.

The reset bit is registered in every tile like the rest of the chain. It resets the tile's control flops (the valid bits) and returns the tile's configuration to the register defaults. Data flops have no reset.

.. list-table:: Tile ports
   :header-rows: 1

   * - Port
     - Edge
     - Width
   * - ``clk``
     - west, mid-height
     - 1
   * - ``chain_in``
     - west
     - 284
   * - ``chain_out``
     - east, same order and heights as ``chain_in``
     - 284
   * - ``up_depth``, ``up_mask``
     - north
     - 180, 6
   * - ``own_depth``, ``own_mask``
     - south, below ``up_*``
     - 180, 6
   * - ``pass_depth``, ``pass_mask``
     - south
     - 180, 6
   * - ``tile_column``
     - north
     - 3
   * - ``scan_en``, ``scan_in[3:0]``
     - west
     - 5
   * - ``scan_en_out``, ``scan_out[3:0]``
     - east
     - 5

Bits 31:30 of a depth value are zero in every format (D16 and D24 are zero-extended, and FP32 values lie in [0, 1]), so the tiles carry 30 bits of each value, and the top adds the two zero bits at the result port. The north row's ``up_*`` inputs are tied to 0, and its ``pass_*`` outputs are left open. The south tile of column c drives ``res_depth`` and ``res_mask`` of slot c from ``pass_*`` and of slot 8 + c from ``own_*``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - northeast corner
     - 800 ps (1.25 GHz), or 909.09 ps (1.1 GHz) for the slower grade
     - compute: everything but the register slave
   * - ``hclk``
     - west edge
     - 1818.18 ps
     - fabric: AHB-Lite slave and registers

The clocks are asynchronous. In mode ``func``, ``scan_en`` is 0. In mode ``shift``, ``scan_en`` is 1 and both clocks run at 5 ns.

``rst_n`` is asynchronous at the pin. It passes a two-flop synchronizer built from plain scannable flops, so its assertion and its release both reach the logic on ``clk`` edges, and then two reset stages. The ready flops are reset from the first stage and the rest of the compute logic from the second, so ``prim_ready`` and ``quad_ready`` are 0 at every edge at which the logic behind them is in reset. ``hresetn`` is released on an ``hclk`` edge, and the fabric domain uses it directly as a synchronous reset. Every flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset.

Crossings
~~~~~~~~~

* Commit: a four-phase request and acknowledge through ``zpe_sync`` in each direction. The commit buffer is loaded from the staging registers in the fabric domain, has no reset, and is held until the acknowledge rises. The compute domain copies it into the applied configuration when the synchronized request rises.
* Status read: the same handshake. The compute domain copies ``STATUS``, ``PRIM_COUNT`` and ``QUAD_COUNT`` into a snapshot, which the fabric domain reads after the synchronized acknowledge rises.
* Compute reset: the second reset stage is synchronized into the fabric domain, where it ends a waiting status read with ERROR. It does not clear the compute side's acknowledges: during a compute reset an acknowledge can fall with its request but not rise, so no request is answered twice (Groutite-ZPE interface, section "A compute reset and the handshakes"). A read that ended with ERROR after a short reset can still be answered late, and the bound of the fabric reset below keeps that answer from the next read.
* Fabric reset: ``hresetn`` clears both requests at once, while an acknowledge of the compute domain may still be on its way back. The register slave takes both handshakes as busy during ``hresetn`` and for two ``hclk`` cycles after it, which outlasts such an acknowledge while two ``hclk`` periods cover three ``clk`` periods and the two crossings' delays (Groutite-ZPE interface, section "After ``hresetn``").

All crossings are bounded in the constraints by ``set_max_delay`` of one ``clk`` period with ``set_false_path -hold``.

Test and scan
-------------

Every flop is on a scan chain. Clock gates are ICG cells behind ``zpe_clock_gate``, with ``scan_en`` on their test enable. Synchronizers are behind ``zpe_sync``. The tile has four chains, stitched by placement from west to east. The top joins them row by row into eight chains through the eight tiles of each row, which leave on the east edge. The top's own flops form two chains on ``clk`` and one on ``hclk``, stitched once the clock tree is built. Each chain takes the flops of one clock leaf together and the leaves from the latest mean arrival to the earliest, in steps of 5 ps at SS, so that a shift from one leaf to the next is never launched more than a step before it is captured. No chain ends on a synchronizer's first stage.

Size
----

The requirements estimate 25,000 cells per tile and let ``SAMPLES`` range from 3 to 6 once trial synthesis is in. We synthesized the tile at the planned four samples and at six, with the flow's synthesis script at the slow corner (runs tile-02 and tile-04).

.. list-table::
   :header-rows: 1

   * - ``SAMPLES``
     - Cells
     - Flops
     - Area (um2)
   * - 4
     - 13,202
     - 2,519
     - 1,934.5
   * - 6
     - 19,387
     - 3,587
     - 2,835.3

Each sample adds about 3,100 cells (its lane and its share of the deskew line and result registers), so five samples would give about 16,300 and six come nearest 25,000. We set ``SAMPLES`` to 6. Throughput is 96 samples a cycle, against the 64 that the partition needs. The top synthesizes to 17,383 cells of its own (run top-04), so the block holds about 327,600 cells at synthesis.

Floorplan
---------

Utilization is counted on the routed layout. For the tile it is the area of the standard cells that the layout holds (scan flops, clock tree, repair and hold buffers, taps and endcaps included, fillers excluded) over the core. For the top it is the cells placed in the control strip plus the four SRAMs over the strip, since the channels and margins hold only buffers and wires. Each must lie within 2 points of its target, 60% and 54%. The flow sizes both outlines from the synthesized areas, scaled by the growth that a routed layout showed over its own netlist.

The tile keeps the aspect 103 / 40.6 = 2.537 of the first floorplan:

* The routed tile of run signoff-01 held 3,420.5 um2 of cells and taps for 2,835.3 um2 synthesized, a growth of 1.2064.
* Core area 3,420.5 / 0.60 = 5,700.8 um2, width sqrt(5,700.8 / 2.537) = 47.40 um.
* Rounded up to 878 sites of 0.054 um and 446 rows of 0.27 um, a core of 47.412 x 120.420 um.
* A margin of 0.54 um on every side gives a die of 48.492 x 121.500 um, 5,891.8 um2.

Routed, the tile's cells and taps fill 60.4% of its core (run tile-10). The clock tree stage, which CI checks, holds 60.2%, and the stitched tile 56.3%, before repair, tree and hold cells. The tile's chain pins sit on M4 at the same heights on its west and east edges, bit for bit, so a chain net crosses the channel straight. ``up_*`` on the north edge and ``own_*`` on the south edge share their x positions, ``pass_*`` take the slots between them, and ``clk`` enters on M6 at the middle of the west edge. The west and east edges carry 289 pins each on M4 at a pitch of 0.384 um, over 110.6 um of the 121.5 um edge, with ``clk`` on M6 besides. Every pin that crosses to a neighbouring tile (``chain_*``, ``scan_in`` and ``scan_out``, ``scan_en`` and ``scan_en_out``) sits at the height of its twin. The south edge carries 372 pins on M5 at 0.096 um and the north edge 189, over 35.6 um of the 48.5 um edge.

In release 1.2 the deskew ring takes the tile's synthesized area to 2,751.1 um2, and the same rule gives a core of 46.710 x 118.530 um and a die of 47.790 x 119.610 um, 5,716.2 um2. Routed, its cells and taps fill 61.1% of the core, and 60.7% at the clock tree stage (run signoff-06).

The top follows the data flow from west to east. Release 2.0 keeps the tile of releases 1.3 to 1.5 (47.790 x 119.610 um) and sets every channel and margin from what it holds, where releases 1.2 to 1.5 gave each channel the 10 um ceiling and the margins 5 to 6 um. Each width below is the least that holds its row's contents, rounded up to the floorplan's grid: macro origins lie on a 0.192 um grid (a common multiple of the M4 to M7 track pitches), rows are 0.27 um high and sites 0.054 um wide, and the tap stage keeps rows 2 um off every macro. The contents are counted on the routed layouts of runs top-17 and top-18.

.. list-table::
   :header-rows: 1

   * - Region
     - What it holds
     - Width it needs
     - Width chosen
   * - Each of the 7 vertical channels
     - No rows, since the tap stage's 2 um halos of both tiles overlap. The chain links and the scan and enable links cross it straight on M4, pin to pin (284 chain bits, 4 scan bits and the enable a tile). The clock branch of the column runs on M7 over the tiles' edge and drops to each ``clk`` pin on M6, or on M5 inside the channel where an M7 strap stands over the edge (column 6 in run top-18), one track. The top's grid keeps 0.5 um off each tile.
     - 1.0 um (the grid's keep-out on both sides)
     - 1.170 um, a tile pitch of 48.960 um on the 0.192 um grid
   * - Horizontal channel
     - 2 um halos on both sides. Rows for each column's trunk buffer and tap (``BUFx12f``, 18 sites), one above the other at the mouth of its vertical channel, 28 delay buffers of the tree (``BUFx4``), 18 buffers from timing repair, 24 ties of the south row's ``tile_column`` pins and 40 taps: 10.2 um2 in all, 3.3% of the rows. The 186 pass-through bits of each column cross it straight on M5, and one M6 strap pair runs along it.
     - 4 um of halo and 2 rows for the trunk buffer and the tap. With 2 rows the tap stage removed the band between the two rows of tiles' halos (the floorplan of a two-row trial in run top-18, at a die of 464.022 x 250.830 um, found 0 rows), so 3.
     - 3 rows, 5.190 um (tile row pitch 124.800 um)
   * - South margin
     - A 2 um halo and the result ports' buffers below the south tiles. Each south tile drives 372 result pins (``own_*`` and ``pass_*``) over 35.6 um of its south edge, and each bit leaves the block straight below its pin through a ``BUFx2`` (5 sites, 0.27 um), with 24 more buffers for the tied bits 31:30. That is 396 buffers, 106.9 um of row, under 35.6 um of edge.
     - At the placement density of 0.60, 106.9 / (48.96 x 0.60) = 3.6 rows over the tile pitch, and 5.0 over the pin span alone; 4 rows and 2 um of halo are 3.080 um
     - 5 rows, 3.456 um (the first tile row at y = 3.456 on the 0.192 um grid)
   * - North margin
     - A 2 um halo and the ties of the north row's ``up_*`` and ``tile_column`` pins: 189 ``TIELOx1`` or ``TIEHIx1`` (3 sites each) a tile, 30.6 um of row under 35.6 um of edge, 1.4 rows at a density of 0.60. The tap stage drops a band of fewer than 4 rows between a macro's halo and the core's edge, so the floorplan's row check fails at 3.
     - 4 rows (the tap stage's least band) and 2 um of halo: 3.080 um
     - 4 rows, 3.234 um with the die height rounded to whole rows
   * - East margin
     - A 2 um halo east of column 7 and one column of rows for the trunk: a ``BUFx12f`` (18 sites) between two endcaps of 2 sites, at most every 60 um from the ``clk`` pin down to the channel (4 buffers), and the 8 scan output buffers. An M5 strap pair at the core's edge joins these rows.
     - 22 sites (1.188 um) and 2 um of halo: 3.188 um
     - 22 sites, 3.216 um with the die width rounded to whole sites
   * - Strip's edge against column 0
     - Column 0 abuts the strip, whose east 2 um are the tap stage's halo. The chain launch regions (6 um) and column 0's tap stand in the strip's rows west of it, as in release 1.5.
     - 2 um inside the strip's width
     - no channel; the strip's width follows from its utilization

The south margin has one row more than its buffers need over the tile pitch. With 4 rows the die would lose one row, 0.27 um, but the strip would then need 70.133 um for its 54% and take the next grid step, 70.272 um, so the block would be 464.022 x 250.830 um, 116,390.6 um2, 71 um2 (0.06%) less, with the result buffers packed at 0.55 over each tile pitch. We kept 5 rows. The 4-row outline was computed with the floorplan's rules and not laid out.

The control strip holds the top's routed cells and the four SRAMs at 54%. Its width is (cells x growth + 4 x 1,404.5) / (0.54 x die height), where the growth is what the routed strip of the previous run showed over its own synthesized cells, 1.4567 in run top-17 (3,881.5 um2 of routed cells and taps for 2,664.6 um2 synthesized), which gives 70.080 um. Routed, the strip then holds 9,507.7 um2 of cells, taps and SRAMs, 54.0% (run top-18), and 52.8% at the repair stage, which ``make top`` checks against the same band, 0.8 points inside it. The floor is 60.44 um: the 1.0 um gap at the west edge, two SRAM columns of 16.72 um with a channel of 20 um between them, and the 6.0 um launch regions.

The widths give a block of 463.806 x 251.100 um, 116,461.7 um2 (run top-18), against the specification's 125,000 um2 and release 1.5's 525.150 x 259.470 um, 136,261 um2. The tiles take 91,458.6 um2 of it and the strip 17,597.1 um2, so the channels and margins take 7,405.9 um2, against 27,117.0 um2 in release 1.5. The block is 1.85 to 1, where release 1.5 was 2.02 to 1: the 2-by-8 array of tiles sets the ratio once the channels carry no slack, and the width lost the most, 8.6 um at each of seven channels.

Releases 1.0 to 1.5 derived the die from 10 um channels (run top-14): 530.118 x 263.250 um with the first tile, and 525.150 x 259.470 um, 136,261 um2 with the release 1.2 tile, whose strip was 68.160 um wide.

* The SRAMs stand in two columns of two in the strip. The west column is mirrored so that both columns' pins face the channel between them, where the request path and bin control sit. Port flops, the register slave and the bias unit fill the strip's north and south ends.
* The chain launch flops are held in regions at the strip's east side, level with each row's ``chain_in`` pins.
* The result ports leave the south edge straight below the tile pin that drives each bit, and ``res_valid``, ``res_tag``, ``res_attr``, ``res_credit`` and ``res_idle`` at the south end of the strip. The register slave, primitive and request ports are on the west edge, ``clk`` on the north edge over the east margin and the scan outputs on the east edge.

Both levels carry spare cells, so that a fault in a tile or in the top's own logic can be mended in metal alone. The main flow places them ahead of global placement (``flow/common/spares.tcl``), the tile's at its scan stage and the top's at its floorplan, in groups on a regular grid, fixed, so that placement and repair work around them. A group holds what a typical metal fix takes, all RVT: two scan flops (``SDFHx1``, as the scan swap gives), a ``NAND2x1``, a ``NOR2x1``, two ``INVx2``, an ``AOI22x1``, an ``OAI22x1``, an ``AO22x1``, which serves with an inverter as the multiplexer that the kit lacks (its LEFs hold no MUX2), a ``BUFx2``, a ``TIEHIx1`` and the ``TIELOx1`` that holds every logic input of the group low. That is 110 sites, 5.94 um of row, 1.604 um2, laid out in two neighbouring rows. The budget is about 1% of each level's cell area, and the grid follows from it:

* Tile: 1% of the 3,420.5 um2 of routed cells and taps is 34.2 um2, 21 groups. A grid of 3 columns by 7 rows over the whole core of 47.412 x 120.420 um has pitches of 15.804 and 17.203 um, near square, and gives 21 groups, 252 cells and 33.7 um2 (0.98%), so that every point of the core lies within 7.9 um across and 8.6 um up of a group's grid point.
* Top: 1% of the strip's own routed cells and taps, 3,889.8 um2 in run top-18, is 38.9 um2, 24 groups. Points inside the SRAMs' halos, the blockage between them and the launch regions get no group. Four columns at a pitch of 17.520 um put one in each lane of the strip: the west SRAM column, the channel between the columns, the east SRAM column and the band east of it, and the SRAM columns take groups only at the strip's north and south ends. Ten rows at 25.110 um then give 28 groups, 336 cells and 44.9 um2 (1.15%), and no grid point at mid-height, where the strip's clock root stands. Nine rows would put a point there.

The logic cells, the ties and the tie nets are dont_touch, so that repair neither uses nor removes them. The flops are left free, since the tree builder must connect their clock pins. They are clocked from a free-running net, since a flop on a gated leaf would hold its power-up value until its gate first opened: in the tile the clock port's net, ahead of every clock gate, and at the top the port net of the clock that most of the group's 32 nearest flops are on after global placement, which gives ``hclk`` to the two groups among the register slave's flops and ``clk`` to the rest. They take the scan enable and join the chains like any other flop, the tile's stitched by place after global placement and the top's leaf by leaf behind the tree. No chain ends on a spare flop, whose tied data input would hold its scan output in functional mode. The utilization figures count the spare cells like any other: they take 0.59 points of the tile's core and 0.26 points of the strip. With them the release 1.2 tile holds 60.7% at the clock tree stage and 61.1% routed, and the strip 54.1% at the repair stage and 54.7% routed, all within 2 points of the targets (run signoff-06). The integration notes list every spare cell.

RTL freeze
----------

The RTL is frozen at commit dbb6e71, the last change to ``rtl/`` (six samples and 30-bit tile results). The runs that followed called for no RTL change: the tile signs off on it, and the top's misses lie in the layout. From here an RTL change needs a reason from a report, a review or a failing test, named in its commit. Release 1.2 changed ``rtl/`` three times on such reasons: the byte-lane change of release 1.1 folded in (review of release 1.1), the deskew ring and the SRAMs' clock gates (release 1.1's power breakdown, run power-01), and the registered column strap (sign-off's slack check, run power-02).

The outlines are derived from routed areas (section Floorplan), which needs no RTL change: the tile was 48.492 x 121.500 um and the block 530.118 x 263.250 um in releases 1.0 and 1.1. At the freeze they were 44.280 x 110.700 um and 492.480 x 241.650 um, sized from the synthesized netlists, at which the routed tile held 72.2% and the strip 65.0%.

Power grid
----------

The tile has M1 and M2 rails under every row, M5 and M6 straps at a pitch of 5.4 um, and its supply pins on the M6 straps, so it uses no layer above M6. The top has the same rails and M5 and M6 straps over the control strip and the channels, M7 straps at 10.8 um that join its own M6 straps and the tiles' M6 pins, and a mesh of 1.6 um straps on M8 and M9 at 21.6 um. The M5 straps reach the SRAMs' supply pins on M4 and are joined to M6 at every crossing, every 5.4 um. The tile pitch is not a multiple of the M7 pitch, so the M7 straps fall at a different offset over each column, and the top's drop is taken from the sign-off analysis of the whole block rather than from one tile. The static drop limit of 2% is shared as 0.5% inside the tile and 1.5% at the top, since the drops add.

Every strap is placed from the die's origin, and pdngen cuts the top's straps 0.5 um short of each tile. In release 2.0 the channels and margins are narrow, so each band of rows must still cross a strap of each supply, or its rails would be fed only from their ends, up to 390 um away. The offsets and the bands are:

.. list-table::
   :header-rows: 1

   * - Layer
     - VSS and VDD positions (um)
     - Bands that they join
   * - M5, vertical, 0.12 um
     - x = 0.300 + 5.4k and 0.492 + 5.4k, and a pair at the core's east edge
     - every row of the strip, the channel and the south and north margins, every 5.4 um; the east margin's rows only through the edge pair
   * - M6, horizontal, 0.288 um
     - y = 0.513 + 5.4k and 0.897 + 5.4k
     - the south margin at 0.513 and 0.897, the channel (y 123.066 to 128.256) at 124.713 and 125.097, the north margin at 248.913 and 249.297
   * - M7, vertical, 0.544 um
     - x = 2.0 + 10.8k and 7.4 + 10.8k, and a pair at the core's east edge
     - the M6 straps, and the tiles' M6 supply pins at four or five pairs a tile
   * - M8 and M9, 1.6 um
     - 4.0 + 21.6k and 14.8 + 21.6k
     - the mesh, joined to M7

The channel's M6 pair lies 1.6 um above the south tiles' top edge and 3.1 um below the north tiles' bottom edge, inside the grid's keep-out on both sides, so the channel's three rows reach M6 and M7 through the M5 straps every 5.4 um. A channel pitch that put the pair within 0.5 um of a tile would lose it, and the floorplan would then need another offset. The grid's connectivity check in the layout tool finds every shape of VDD and VSS connected (run top-17), and sign-off's grid check passes on run top-18.

Clock
-----

The compute clock enters on the north edge over the east margin, at the northeast corner. Its trunk runs down the east margin to the horizontal channel between the rows and west along it, with a buffer 3 um below the pin and then at most every 60 um. At the mouth of each vertical channel a trunk buffer and the column's tap stand one above the other in the horizontal channel, and the tap drives the clock pins of both tiles of its column, at the middle of their west edges, so both rows lie at the same distance from the trunk. The branch to each pin runs on M7 over the tile's west edge and drops to the pin on M6. Where an M7 strap stands over that edge, the router takes M5 inside the vertical channel instead (column 6 in run top-18), one track of the channel's 1.170 um. Column 0 abuts the strip, so its tap stands in the strip's east side.

Inside the tile the tree starts at the west-edge pin and is built from SLVT buffers of BUFx12f to BUFx24 only, in six levels. The tree builder's own choice of RVT cells gave 267 ps of late insertion at SS, over the budget, and twice the hold buffers. The SLVT tree gives 173 ps at SS with OCV (run tile-05). On the resized tile, sign-off measures a mean arrival of 160.3 ps at SS over the tile's registers, with 14.7 ps of skew (run signoff-04).

At the top the trunk is built by the flow's own script from SLVT BUFx12f buffers, one at the mouth of every vertical channel, and one tap a column drives both tiles of the column. The tree builder works only below the roots of the strip's groups. It does not balance gated branches against free ones, so every column, every clock gate, the free flops and each SRAM form a group with a root of its own, and delay buffers ahead of the roots bring each group's mean arrival to that of the latest. ``hclk`` is built the same way from a root at the middle of its flops, with its free flops and its clock gate as groups of their own. Each SRAM is clocked through a clock gate of its own on its enable, because the macro's Liberty charges 1.35 pJ on every clock edge, enabled or not. The tree stage places each gate beside its SRAM's clock pin, feeds the four from a root of their own beside the strip's root, so that their long wires load no flop group's root net, builds no tree below them and puts one buffer between each gate and its pin. Each SRAM is balanced as a group from its gate's clock pin.

Port budgets count from the mean arrival at the level's registers, with the launching register taken at its early arrival and the capturing one at its late arrival. An input path therefore needs about 5% of the clock's latency on each side as minimum delay, some 30 ps at FF, even at a register clocked exactly at the mean, and these paths take hold buffers by design. Flat timing takes the mean over the tiles' registers as well, and its reference register reaches the request port's registers up to 9 ps shorter than the top's own, so the repairs give the registers of the compute clock's input ports 12 ps more hold margin (run top-15). On the release 2.0 layout the gap is larger: ``quad_data[258]`` into ``u_request.input_data[258]`` holds by +20.7 ps at FF in the top's sign-off and by +6.0 ps in flat timing, 14.7 ps apart, so the flat slack there rests on the 8 ps hold margin alone (run top-18).

Port registers' clock schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.5 most of the top's hold buffers sat on the 515 input-port endpoints: 3,103 of 3,711, 2,409 of them on ``quad_data`` and 694 on ``prim_data``. These registers (``u_request`` and ``u_prim``, each behind its own input clock gate ``u_gate_input``) capture the port directly, and their hold at FF needs the minimum delay that the port budget leaves: the input changes at the early mean arrival plus 0 ps, the register is clocked at its late arrival, and the hold margin of 12 ps and the 8 ps uncertainty come on top. A register whose group is clocked earlier needs less delay, and the tree stage can give a group an earlier arrival (``CLOCK_ADVANCE`` ps at SS on the named gates' roots, ``CLOCK_ADVANCE_GROUPS``) in place of the buffers.

The advance is bounded three ways:

* Sign-off's clocks check holds every register on a port path within 5% of the period of the mean port arrival, 40 ps at 800 ps, at every corner. SS binds, since the tree's delays there are about 1.5 times those at FF. In run top-17 without an advance the earliest port register, ``u_launch.north_payload[187]``, lies 15.9 ps before the mean at SS, and the input registers about 5 ps before it (24.8 ps with an advance of 20 ps), so an advance can reach about 35 ps.
* The skew across the block stays within 100 ps. ``make checks`` counts it as the spread of the late arrivals over every flop of the block in flat timing, which reads 45.2 ps with an advance of 20 ps (run top-17). Counted with OCV, latest late against earliest early, the flow's clock report reads 93.2 ps without an advance and 104.0 ps with it, since the advanced registers become the earliest. On that count the top's own report caps the advance at about 17 ps on run top-17's layout and 12 ps on run top-18's, whose earliest register, ``u_request.request_slots[126]``, arrives at 392.8 ps against a latest of 481.2 ps. Flat timing also counts the tiles' own flops, the earliest at 383.0 ps, and reads 98.2 ps on run top-18 without an advance, so on the stricter count no advance fits at all. The limit is held on the late arrivals, as in every release since 1.0.
* A port path into an advanced register loses the advance, less the hold delay that comes off it, and a path out of it gains the advance, less any hold delay that repair adds. In run top-17 the worst ``quad_data`` path into ``u_request.input_data`` went from +53.5 to +56.3 ps at SS and the worst path out of ``u_prim.input_word`` from +95.4 to +83.7 ps, both far above the 20 ps that the top keeps (section Timing margins of the release notes).

Each port register passes the advance on to the registers and SRAM inputs that it feeds, whose hold paths become shorter by as much. We predicted that the buffers would move where a port register feeds another register or an SRAM with no logic between. In run top-17 they moved mostly to paths through logic. The input port endpoints behind logic, such as ``quad_valid`` and ``prim_valid`` into ``u_bins.beat_pending``, ``u_bins.bin_state`` and ``u_bins.drain``, are not advanced and keep the buffers that their hold needs (100 in run top-17), since those paths also carry the top's worst setup.

Run top-17 routed the same floorplan twice, without an advance and with 20 ps on both input gates:

.. list-table::
   :header-rows: 1

   * - Figure
     - No advance
     - 20 ps advance
   * - hold buffers, all
     - 3,362
     - 3,140
   * - input port (``quad_data``, ``prim_data``, others)
     - 2,634 (1,961, 668, 5)
     - 2,089 (1,560, 525, 4)
   * - flop to flop through logic
     - 203
     - 529
   * - SRAM input
     - 283
     - 302
   * - input port behind logic
     - 100
     - 100
   * - flop to flop, scan shift, output port
     - 45, 40, 57
     - 75, 36, 9
   * - cells, cell area of the block's netlist (tiles and SRAMs included)
     - 30,385, 101,172.0 um2
     - 30,233, 101,152.7 um2
   * - strip's cells, taps and SRAMs
     - 9,499.4 um2
     - 9,484.3 um2
   * - setup at SS, sign-off
     - +20.5 ps (``prim_valid`` to ``u_bins.bin_count[2]``)
     - +11.0 ps (``quad_valid`` to ``u_bins.drain[4]``)
   * - power on the workload at TT
     - 277.4 mW
     - 277.1 mW
   * - port registers at SS, sign-off's clocks check
     - 15.9 ps from the mean
     - 24.8 ps from the mean (``u_prim.input_word[103]``)

The advance removed 545 input-port buffers, and 326 came back on flop-to-flop paths through logic, 30 on paths with no logic between and 19 at SRAM inputs. The output ports' 48 fewer buffers lie on paths that the advance does not touch, and we take them, with the setup at sign-off, for the spread between two layouts: the same ``u_bins`` endpoints moved both ways between the runs (``drain[4]`` from +28.8 to +11.0 ps, ``bin_count[2]`` from +20.5 to +68.8 ps). In all the advance saved 222 buffers and 19 um2 of cells, which leave the strip's width on its 0.192 um grid unchanged, and 0.3 mW of power at TT on the workload (277.4 to 277.1 mW). It takes the clock's spread counted with OCV over 100 ps, and on the kept layout the stricter count leaves no room for it. It is not kept: ``CLOCK_ADVANCE`` stays 0, and the input ports keep their hold buffers.

Routed and extracted, flat timing on release 2.0 reaches the flops from the corner pin in 383.0 to 481.2 ps at SS, the tiles' flops included, against the limit of 595 ps, with 34.3 ps between the late arrivals (run top-18). The taps fire at 284.5 to 287.4 ps and the tiles' clock pins lie near 300 ps, so the top tree now takes about its budget of 300 ps, and the tile's 160 ps come on top. Sign-off measures mean arrivals at the top's own registers of 438.1 ps for ``clk`` and 121.9 ps for ``hclk`` at SS. Release 1.0's wider block took about 340 ps in the top tree (run signoff-04).

Release 1.1 ECO
---------------

Release 1.1 adds byte and halfword writes to the register slave (interface note, section Byte lanes). The change is made as a functional ECO on the routed top of release 1.0. The tile is not touched. This section describes that ECO as release 1.1 built it, from commit 1e7b22a. Release 1.2 folded the change into ``rtl/`` and removed the ECO flow, its patch and its start sums, and builds the top from the RTL through the main flow.

The start database is rebuilt, not kept. ``rtl/`` still holds the released RTL and the flow scripts are the released ones, so ``make top`` rebuilds the released top through the same stages. ``eco/release-1.0.sha256`` holds the SHA-256 sums of the top's routed DEF and of the tile's DEF, GDS, LEF and Liberty views from the build of run signoff-04 at commit 68dc4b6, written there by ``sha256sum``. The ECO starts only after ``make eco-start`` has found the rebuilt files equal to them. A build at another thread count than the default of 8 gives another layout and stops there. The RTL change stands in ``eco/register_byte_lanes.patch``, which make applies to a copy of ``rtl/`` in ``build/zpe_eco/src``. The benches, the reset check and the sign-off configurations read that copy for the register slave and the top.

The ECO runs in these stages, each with its own folder under ``build/zpe_eco``:

- ``eco-synth`` synthesizes the patched RTL with the released synthesis script and settings.
- ``eco-patch`` finds the changed logic. The equivalence tool compares the released and the new netlist register by register and lists the registers whose next state differs. In this change they are 279: every staging register bit, the three flops of the data phase that depend on the commit write, the commit request and the enable of the commit buffer's clock gate. ``flow/zpe/eco_patch.py`` copies the fan-in cone of each of them from the new netlist, with four new registers for the byte lanes. A cone reuses every released net of the same structure, and every released net with the same values on 65,536 random patterns of its leaves. The released netlist with the patch applied must then be proved equal to the new netlist. Where a net reused by its values fails that proof, the cones of the failing points are copied again with structural reuse only, and the proof is repeated.
- ``eco-change`` applies the patch to the released routed database. Fill is taken out, and each new cell is placed at the mean place of the cells that it connects to and then legalized into the nearest free sites, with every released cell locked. A new register takes the ``hclk`` leaf net and scan enable of the nearest register slave flop and follows that flop in the ``hclk`` chain. Released cells that now drive nothing are removed. The byte address and size inputs, unread in release 1.0, get port buffers like every other input. Repair sizes and buffers the new cells and the nets that touch them, with a fifth of each slew and capacitance limit in hand, while every released cell and net is marked dont-touch. The nets that gained, lost or moved a pin are then routed again incrementally. The routed nets are extracted, and a net that still misses a limit on its extracted wires gets one more repair, alone, and is routed again. The stage fails if a limit is still missed or the router leaves a violation. Fill goes back in.
- ``eco-final`` extracts the changed top, times it at SS, TT and FF in both modes and merges its GDS with the tile's, as ``top-final`` does for the released top.

The new registers join the ``hclk`` chain of ``scan_in[10]``, which grows from 564 to 570 flops with the two spare flops of the ``ahb`` group. An even count keeps the chain's output polarity, so the chain needs no new inverter at ``scan_out[10]``, and the stage fails on an odd count. The stage writes the chain record with the new flops in place, and the scan shift check reads it.

The change stage also places three groups of spare cells, beside the register slave, the bias unit and the request logic, at the mean place of each unit's flops. Each group has two scan flops, two NAND2, two NOR2, two inverters, two AO22 (used as a multiplexer with an inverter), two buffers, a TIEHI and a TIELO. The logic cells' inputs and the flops' data inputs are tied to the group's TIELO, and the outputs are open. The two flops of a group take the clock leaf and scan enable of the flop nearest to the group among those on a free-running leaf of the unit's clock, and follow it in its chain, so the ``ahb`` group's flops are on ``hclk`` and chain 10, and the others on ``clk`` and chain 9. A flop on a gated leaf would keep its power-up value until its gate first opened, and equivalence could not decide its next state. A used spare flop then needs no new clock wire, and no flop of the top is left out of the scan chains. Two flops keep each chain's output polarity. The next change of the top can then be made in metal alone. The integration notes list the places. The ECO flow is removed, and the main flow's spare cells at both levels (section Floorplan) take the place of these three groups.

The top's sign-off configuration carries a ``[frozen]`` table with the released final DEF as its start. It keeps placement, pins, pin order and outline. The 488 released cells that the change removes are listed as exceptions: 270 AO32 multiplexers of the old write logic, 161 buffers and inverters, and 57 gates of the old range comparators and address decode. The change stage writes the cells it removed to ``removed.txt``, and ``scripts/check_frozen_list.py`` fails the stage unless that list equals the exceptions. ``equiv`` compares the changed layout with the resynthesized netlist, and ``rtl`` compares it with the patched RTL.

The change adds 612 cells, 5 port buffers, 25 repair cells and 42 spare cells, and removes 488, and the strip's routed utilization goes from 54.3% to 54.4%. Runs eco-01 and signoff-05 record the figures.
