Groutite-ZPE interface
======================

Groutite-ZPE takes plane records from triangle setup on the primitive port, stores them in two bins of 512, and evaluates depth for quad requests that name a record. Every request gives one position to each of the 16 evaluation tiles, and each tile returns ``SAMPLES`` depth values (``SAMPLES`` is 6). All 16 results of a request leave on the result port in one cycle. Software programs the depth format, the depth range, the bias and the sample offsets through an AHB-Lite register slave.

This note gives what is seen at the ports and registers, and is written to be verified from. The arithmetic is defined in the plan (Groutite-ZPE plan, sections "Lane arithmetic" and "Bias unit"). All numbers below are at ``SAMPLES`` = 6 unless a formula is given.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Compute clock, 1.25 GHz (800 ps) or 1.1 GHz (909.1 ps), by speed grade. Every port but the register slave is synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Compute reset, active low. May be asserted and released at any time, but must stay low for at least 3 ``clk`` cycles.
   * - ``hclk``
     - in
     - Fabric clock, 550 MHz, asynchronous to ``clk``. The register slave is synchronous to its rising edge.
   * - ``hresetn``
     - in
     - Fabric reset, active low. It may be asserted between ``hclk`` edges, as AMBA allows, and then acts from the next rising edge of ``hclk`` and must stay low over the one after. It is released synchronously to ``hclk``, as AMBA requires.

Both resets must be asserted at power-up. At power-up neither reset may be released before both have acted: ``hresetn`` sampled low on a rising edge of ``hclk``, and ``rst_n`` low for 3 ``clk`` cycles. The fabric domain takes ``hresetn`` as a synchronous reset, so until ``hclk`` has given it an edge the fabric sides of both handshakes hold their power-up values, and the compute side of each handshake takes its value from the fabric side's request. A compute side released first can therefore land the commit buffer's power-up contents as a commit, and a fabric side released first can answer a compute read with a snapshot of the compute domain's power-up state. ``rst_n`` is synchronized into the compute domain on both edges, so its assertion also takes effect on a ``clk`` edge. From the cycle in which the synchronized reset is seen, ``prim_ready`` and ``quad_ready`` are 0, and they stay 0 until the logic behind them has left reset. ``prim_ready`` is 1 again from the third ``clk`` edge after the first edge that samples ``rst_n`` high. A transfer completed on the edge at which ``prim_ready`` or ``quad_ready`` first falls is taken by the logic and then discarded by the reset.

Primitive port
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``prim_valid``
     - in
     - A record is offered.
   * - ``prim_ready``
     - out
     - The block takes the record on an edge at which ``prim_valid`` and ``prim_ready`` are both 1. Driven from a flop.
   * - ``prim_data[127:0]``
     - in
     - The record, in the fields below.

.. list-table:: ``prim_data`` fields
   :header-rows: 1

   * - Bits
     - Name
     - Format
   * - 31:0
     - ``dzdx``
     - signed, 28 fraction bits, depth per pixel
   * - 63:32
     - ``dzdy``
     - signed, 28 fraction bits, depth per pixel
   * - 103:64
     - ``z0``
     - signed, 32 fraction bits, depth at the top-left corner of the 16 x 16 pixel screen tile
   * - 104
     - ``end_of_bin``
     - closes the bin after this record
   * - 105
     - ``marker``
     - closes the bin; the record itself is not stored
   * - 106
     - ``bias_en``
     - apply the depth bias to ``z0``
   * - 122:107
     - ``attr[15:0]``
     - passed to the depth test unit on ``res_attr``
   * - 127:123
     - ``zexp``
     - n, the negated exponent of the largest depth of the whole triangle, clamped to 0 to 31; sets r for D32 bias

A record is stored at the next index of the bin that is filling, starting at index 0. A record that arrives when the bin already holds 512 records is dropped and sets ``STATUS.prim_overflow``. Records with ``marker`` set are never stored. ``end_of_bin`` and ``marker`` always close the bin, also when the record is dropped.

Quad request port
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``quad_valid``
     - in
     - A request is offered.
   * - ``quad_ready``
     - out
     - The block takes the request on an edge at which ``quad_valid`` and ``quad_ready`` are both 1. Driven from a flop.
   * - ``quad_data[370:0]``
     - in
     - The request, in the fields below. Its width is 19 + 16 x (16 + ``SAMPLES``).

.. list-table:: ``quad_data`` fields
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 8:0
     - ``index``
     - record index within the bin being read
   * - 9
     - ``last``
     - last request of the bin; releases the bin after its record is read
   * - 10
     - ``mode``
     - 0 pixel mode, 1 quad mode; selects the sample offset table
   * - 18:11
     - ``tag``
     - returned on ``res_tag``
   * - 19 + 22k + 7 : 19 + 22k
     - ``x[k]``
     - slot k horizontal position, unsigned, 1/16 pixel, from the screen tile's left edge
   * - 19 + 22k + 15 : 19 + 22k + 8
     - ``y[k]``
     - slot k vertical position, unsigned, 1/16 pixel, from the screen tile's top edge
   * - 19 + 22k + 21 : 19 + 22k + 16
     - ``cover[k]``
     - slot k coverage, one bit a sample

Slot k (0 to 15) is evaluated by the tile in row k / 8 and column k mod 8, and its results go to ``res_depth`` and ``res_mask`` at the same slot position. Sample s of slot k lies at ``(x[k] + off_x[s]) mod 256`` and ``(y[k] + off_y[s]) mod 256``, with the offsets of the table that ``mode`` selects.

A request always reads the bin that is being read, which is the oldest full bin. A request whose index is not below the bin's record count returns zero coverage on every slot, is evaluated as a record of all zeros (zero gradients, ``z0`` of 0 and ``attr`` of 0), and sets ``STATUS.quad_range``.

A request takes one result credit when it is accepted. ``quad_ready`` is 0 when no bin is full or being read, when no credit is left, while a configuration beat waits for the tiles to drain, and during a compute reset, and 1 otherwise.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_valid``
     - out
     - One result beat, for one request, in the cycle after the edge that sets it.
   * - ``res_tag[7:0]``
     - out
     - The request's ``tag``.
   * - ``res_attr[15:0]``
     - out
     - The record's ``attr``.
   * - ``res_depth[3071:0]``
     - out
     - Depth of slot k, sample s, at bits ``32(SAMPLES k + s) + 31 : 32(SAMPLES k + s)``. D16 and D24 values are zero-extended.
   * - ``res_mask[95:0]``
     - out
     - The request's ``cover[k][s]`` at bit ``SAMPLES k + s``.
   * - ``res_credit``
     - in
     - Returns one credit in each cycle in which it is 1.
   * - ``res_idle``
     - in
     - From the depth test unit: its result buffer is empty and it has no credit in flight.

Beats leave in the order in which their requests were accepted, exactly 17 cycles after acceptance: a request accepted at edge t gives ``res_valid`` = 1 from edge t + 17. ``res_tag``, ``res_attr``, ``res_depth`` and ``res_mask`` change only at edges that set ``res_valid``, and hold their values between beats. The one exception follows a compute reset. The tiles take the reset from the chain, column by column, so ``res_depth`` and ``res_mask`` can still change without ``res_valid`` during the 16 cycles after ``prim_ready`` and ``quad_ready`` fall. Before the first compute reset their values are unknown.

Every depth value is computed, also for samples whose coverage is 0.

Result credits
~~~~~~~~~~~~~~

The depth test unit has 32 result slots. After a compute reset the credit count is 0 and ``quad_ready`` stays 0. On the first edge at which ``res_idle`` is 1 the count is loaded with 32. From then on each accepted request takes a credit and each cycle with ``res_credit`` = 1 returns one. Credits returned beyond 32 are ignored. ``res_credit`` and ``res_idle`` are ignored while the count is waiting to be loaded and during a compute reset.

The depth test unit must keep ``res_idle`` at 0 while it holds a result or owes a credit. Because the depth test unit is not reset by ``rst_n``, this is what keeps the count equal to its free slots across a compute reset.

Register slave
--------------

The AHB-Lite slave has a 12-bit address space of 32-bit registers. Byte, halfword and word writes are taken, and a write updates only the byte lanes that its size and address select (see "Byte lanes" below). A read returns the whole word, whatever its size and address bits 1:0. ``ahb_hburst`` and ``ahb_hprot`` are not decoded. Reads of unmapped addresses return 0, and bits that a register does not implement read 0. Writes to unmapped addresses are ignored. Both get an OKAY response. Registers in the fabric domain answer without wait states. A read of ``STATUS``, ``PRIM_COUNT`` or ``QUAD_COUNT`` fetches the compute domain's state through a handshake and takes wait states. With both clocks at their ratings and 2 T(hclk) >= 3 T(clk) + r + a (see "After ``hresetn``"), away from resets, a compute read takes at most 6 wait states, or 9 right behind another compute read. Such a read while the compute domain is in reset ends with a two-cycle ERROR response, and so does one whose request the compute domain has not taken when it enters reset (see "A compute reset and the handshakes").

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address; bits 11:2 select the register, bits 1:0 the byte lanes of a byte or halfword write
   * - ``ahb_htrans[1:0]``
     - in
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1 for a write
   * - ``ahb_hsize[2:0]``
     - in
     - 0 byte, 1 halfword, 2 word; a larger value is taken as a word
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - not decoded
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - this slave's transfer ends
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata[31:0]``
     - out
     - read data

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5A50_0006
     - block code in bits 31:8, ``SAMPLES`` in bits 7:0
   * - 0x010
     - ``FORMAT``
     - RW
     - 0
     - bits 1:0: 0 D16, 1 D24, 2 D32; 3 is stored and acts as D32
   * - 0x014
     - ``ZMIN``
     - RW
     - 0
     - lower depth bound, unsigned, 31 fraction bits; writes above 0x8000_0000 store 0x8000_0000
   * - 0x018
     - ``ZMAX``
     - RW
     - 0x8000_0000
     - upper depth bound, as ``ZMIN``
   * - 0x01C
     - ``SLOPE_SCALE``
     - RW
     - 0
     - FP32
   * - 0x020
     - ``CONST_BIAS``
     - RW
     - 0
     - FP32
   * - 0x024
     - ``BIAS_CLAMP``
     - RW
     - 0
     - FP32
   * - 0x040 + 4s
     - ``OFFSET[s]``
     - RW
     - see below
     - sample s: pixel table ``off_x`` bits 3:0, ``off_y`` bits 7:4; quad table ``off_x`` bits 12:8, ``off_y`` bits 20:16; other bits read 0
   * - 0x080
     - ``COMMIT``
     - RW
     - 0
     - write bit 0 = 1 to apply the registers; bit 1 = 1 clears the sticky errors; reads give bit 0 = 1 while a commit is in flight
   * - 0x084
     - ``STATUS``
     - RO
     - (compute)
     - bit 0 ``config_lost``, bit 1 ``prim_overflow``, bit 2 ``quad_range``, bits 5:4 state of bin 0, bits 7:6 state of bin 1 (0 empty, 1 filling, 2 full, 3 reading; the oldest full bin shows reading as soon as the read side is free, from the edge that accepts the last request of the bin being read, so at a switch both bins show reading for one cycle)
   * - 0x088
     - ``PRIM_COUNT``
     - RO
     - (compute)
     - records written to the SRAMs since the compute reset, wrapping (markers and dropped records are not counted)
   * - 0x08C
     - ``QUAD_COUNT``
     - RO
     - (compute)
     - requests accepted since the compute reset, wrapping

The default offsets, in 1/16 pixel, are (6, 2), (14, 6), (2, 10), (10, 14), (4, 5) and (12, 11) for the pixel table. For the quad table they are the four pixel centres (8, 8), (24, 8), (8, 24), (24, 24) of the 2 x 2 quad, then the midpoints (16, 8) and (16, 24) of its top and bottom pixel pairs.

The registers from ``FORMAT`` to ``OFFSET[SAMPLES-1]`` are staging registers. A write of ``COMMIT`` with bit 0 or bit 1 set starts one handshake to the compute domain. With bit 0 set, the staging registers are copied into a commit buffer and become the applied configuration when the handshake lands. With bit 1 set, the sticky errors are cleared on that same edge; an error raised on that edge stays set. While the commit is in flight, ``COMMIT`` reads 1, and a further write of ``COMMIT`` is held in wait states until it has landed. A commit lands and ``COMMIT`` reads 0 again within 9 ``hclk`` cycles of the end of its write. ``config_lost`` is set by every compute reset and cleared by the next commit with bit 0 set that lands. A commit with bit 1 alone clears the sticky errors and leaves ``config_lost`` and the applied configuration as they are.

After ``hresetn``
~~~~~~~~~~~~~~~~~

A fabric reset ends a commit or a compute read on the fabric side at once, but the compute domain may still answer it, and its acknowledge then comes back after the reset. So that no new handshake meets such an acknowledge, the slave takes both handshakes as busy while ``hresetn`` is low and for the first two ``hclk`` cycles after it is released:

- A read of ``COMMIT`` in the first cycle after release gives 1, and a later one gives 1 while a cut-off acknowledge is still high.
- A ``COMMIT`` write with lane 0 active, whatever its data, takes exactly two wait states in the first cycle after release, one in the second and none later, when the reset cut off no handshake. When it cut one off, the write also waits for that acknowledge to fall and pass the slave's two-flop synchronizer. A write in cycle n after a reset of L ``hclk`` cycles then takes from max(3 - n, 0) to max(3 - n, 5 - L - n, 0) wait states, by the phase of ``clk`` against ``hclk``: at most one more than otherwise, and only after a reset of one cycle.
- A read of ``STATUS``, ``PRIM_COUNT`` or ``QUAD_COUNT`` raises its request at the end of the third cycle at the earliest, so one in the first cycle after release takes at least one wait state more than it would otherwise. Its count depends on the phase of ``clk`` against ``hclk``, so only this lower bound is fixed.
- Every other transfer, the staging registers' writes and reads included, answers without wait states from the first cycle after release.

The first cycle after release is the one whose address phase the slave samples on the first edge at which ``hresetn`` is high. Any acknowledge that a reset of one cycle or more cut off has fallen at the slave's synchronizer input by the second edge after the first one that samples ``hresetn`` low, so the synchronizer shows it as high, or as fallen, before the settle register lets a new handshake start, while

   2 T(hclk) >= 3 T(clk) + r + a

where r is the request's crossing delay into the compute domain's synchronizer and a the acknowledge's back, each from the launching flop's clock pin to the capturing flop's data pin, setup included. On release 2.0's layout r + a is 352.0 ps for the commit and 333.9 ps for the status read at SS, which leaves 557.1 ps at the 1.1 GHz grade and 884.4 ps at the 1.25 GHz grade (``make checks``, ``check-crossing-bound``). The crossings' constraints allow each delay one ``clk`` period, more than the bound does, so the check is run on every layout. A commit that the reset cut off may still land once, with the values that its write gave.

Byte lanes
~~~~~~~~~~

Byte lanes are little-endian: lane n is ``ahb_hwdata[8n+7:8n]`` and belongs to the byte at address 4a + n of the register at word address a. The lanes of a write are fixed in its address phase, from ``ahb_hsize`` and ``ahb_haddr[1:0]``.

.. list-table::
   :header-rows: 1

   * - ``ahb_hsize``
     - ``ahb_haddr[1:0]``
     - Lanes written
   * - 0 (byte)
     - n
     - lane n
   * - 1 (halfword)
     - 0 or 1
     - lanes 1:0
   * - 1 (halfword)
     - 2 or 3
     - lanes 3:2
   * - 2 (word)
     - any
     - lanes 3:0
   * - 3 to 7 (wider than the bus)
     - any
     - lanes 3:0

AHB-Lite forbids a halfword at an odd address and a size wider than the bus. The slave still takes both, as the table shows: address bit 0 of a halfword is ignored, and a wider size writes the whole word. Neither gets an ERROR response.

A write merges the active lanes of ``ahb_hwdata`` into the register and keeps the other bytes. The data on the inactive lanes is never used. Bits that a register does not implement are dropped as in a word write. For each register this gives:

.. list-table::
   :header-rows: 1

   * - Register
     - Outcome of a byte or halfword write
   * - ``FORMAT``
     - bits 1:0 are written when lane 0 is active, else the register is unchanged
   * - ``ZMIN``, ``ZMAX``
     - the active lanes are merged into the stored value, and the bound then applies to the merged word: a merged value above 0x8000_0000 stores 0x8000_0000
   * - ``SLOPE_SCALE``, ``CONST_BIAS``, ``BIAS_CLAMP``
     - the active lanes are merged into the stored value
   * - ``OFFSET[s]``
     - lane 0 writes the pixel table's ``off_x`` and ``off_y``, lane 1 the quad table's ``off_x``, lane 2 the quad table's ``off_y``; lane 3 holds nothing
   * - ``COMMIT``
     - a write with lane 0 active acts as a word write with the same bits 1:0. A write without lane 0 starts no commit and clears no error, and gets no wait state, also while a commit is in flight
   * - ``ID``, ``STATUS``, ``PRIM_COUNT``, ``QUAD_COUNT``
     - ignored, with an OKAY response and no wait state
   * - unmapped addresses
     - ignored, with an OKAY response and no wait state

Note that the bound applies after every write. While ``ZMIN`` or ``ZMAX`` holds 0x8000_0000, a byte or halfword write to its lower lanes alone merges into a value above the bound and stores 0x8000_0000 again, so the write is lost. Software that lowers a bound from 1.0 with narrow writes must write lane 3 first, or use a word write. For example, halfwords of 0xFFFF to 0x018 and then 0x7FFF to 0x01A leave ``ZMAX`` at 0x7FFF_0000, and the same halfwords in the other order give 0x7FFF_FFFF.

Byte and halfword writes get no wait state, except a write of ``COMMIT`` with lane 0 active while a commit is in flight.

A write with lane 0 of ``COMMIT`` active while a commit is in flight is held in wait states until the commit has landed, as a word write is, and then starts its own commit if bit 0 or bit 1 is set. Two writes in a row to one register are applied in bus order, so the second merges into the result of the first, and a read that follows a write returns the merged value. The size and lanes of a transfer have no other effect, and none that outlasts the transfer: in the first cycle after ``hresetn`` or ``rst_n`` is released a byte or halfword write has the same outcome as at any other time (after ``hresetn``, on the reset values).

Configuration binding
~~~~~~~~~~~~~~~~~~~~~

A bin takes the applied configuration on the edge that accepts its first record or marker. Every record of that bin is biased with that configuration's format, ``SLOPE_SCALE``, ``CONST_BIAS`` and ``BIAS_CLAMP``, and every request to it is evaluated with its format, ``ZMIN``, ``ZMAX`` and offset tables. So a commit takes effect from the first bin started after ``COMMIT`` reads 0 again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A record and the last request of the other bin on one edge
     - Independent. The two bins use different SRAMs.
   * - A record for a bin whose last request is in flight
     - ``prim_ready`` stays 0 until the bin is released, one cycle after its last request is accepted.
   * - A request to a bin whose closing record is still in the bias pipeline
     - ``quad_ready`` stays 0 until the closing write has landed and the bin is full. The closing record or marker of a bin is written on the 8th edge after the one that accepts it, and the bin can take its first request from the 10th.
   * - A commit landing on the edge that starts a bin
     - The bin takes the configuration that was applied before that edge. The commit applies to the next bin.
   * - A write to a staging register while a commit is in flight
     - Allowed. The commit buffer is not touched, so the write joins the next commit. This holds for byte and halfword writes too.
   * - Byte or halfword writes to one register on consecutive transfers
     - Applied in bus order. Each merges into the value that the one before left.
   * - A read of ``STATUS`` while a commit is in flight
     - Independent. The two handshakes do not share state.
   * - A bin bound to another commit than the one the tiles hold
     - ``quad_ready`` goes to 0, the tiles drain, one configuration beat is sent, then requests resume. Commits are told apart by their landing, not by their values, so a commit of unchanged values also costs a drain. The drain also happens before the first request after a compute reset. The beat enters the first tile 17 cycles or more after the last request was accepted, so it never meets a request in a tile.
   * - ``res_credit`` and an accepted request on one edge
     - The count is unchanged.
   * - ``hresetn`` during a commit or a compute read
     - The commit buffer is not reset and the compute domain applies it if it has seen the request. The slave takes both handshakes as busy for two ``hclk`` cycles after the reset (see "After ``hresetn``"), so the next commit or compute read starts only after the cut-off handshake's acknowledge has fallen.
   * - ``rst_n`` during a commit
     - The applied configuration returns to the defaults and ``config_lost`` is set. A commit that the compute domain has not landed by the edge on which its logic enters reset lands after the reset ends. One that it has landed is erased with the rest and is not landed again, so ``config_lost`` reads 1 once ``COMMIT`` reads 0 (see "A compute reset and the handshakes").

Reset of one domain
-------------------

A compute reset (``rst_n``) empties both bins, and the fill side starts again at bin 0. It empties the pipelines, clears the result credits, the counters and the sticky errors, sets ``config_lost`` and returns the applied configuration to the register defaults. It does not change the fabric registers. A beat due on or before the edge at which ``prim_ready`` and ``quad_ready`` fall still leaves, with correct data. Later beats are lost, and no ``res_valid`` is given for them. The tiles are reset through the chain's reset bit, and take a configuration beat before the first request after the reset.

A fabric reset (``hresetn``) returns every register to its reset value and ends any access in progress. A ``COMMIT`` write held in wait states is dropped and starts no commit. The compute domain keeps running with the configuration that it has applied. The slave takes a transfer in the first cycle after ``hresetn`` is released.

No port accepts a transfer while the logic behind it is in reset.

A compute reset and the handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit and a compute read each cross to the compute domain as a request, which the compute domain answers with an acknowledge when it lands the commit or takes the snapshot. The acknowledge falls once the request has fallen. A compute reset never clears an acknowledge that is owed. While the compute domain is in reset an acknowledge can fall with its request, but none rises, and a request that is still high when the reset ends is answered on the first ``clk`` edge after it. So the compute domain never answers one request twice.

The outcome depends on where the handshake stands at the ``clk`` edge on which the compute logic enters reset, one cycle after the edge from which ``prim_ready`` and ``quad_ready`` are 0. A request that the compute domain's synchronizer presents on that edge is landed or taken on it, and counts as landed or taken:

.. list-table::
   :header-rows: 1

   * - Phase at that edge
     - Commit
     - Read of ``STATUS``, ``PRIM_COUNT`` or ``QUAD_COUNT``
   * - Request not yet seen by the compute domain
     - The commit lands on the first ``clk`` edge after the reset, or, while its request is still crossing, on the first edge on which the compute domain's synchronizer presents it. Its configuration is applied and ``config_lost`` is cleared if bit 0 is set, and the sticky errors are cleared if bit 1 is set. ``COMMIT`` reads 1 until that landing's acknowledge has come back.
     - The read ends with the two-cycle ERROR response.
   * - Landed or taken, acknowledge high
     - The reset erases the commit with the rest of the applied configuration, and the commit is not landed again. ``COMMIT`` reads 0 once the acknowledge has fallen, and ``config_lost`` then reads 1.
     - The read ends with OKAY and returns the snapshot taken before the reset. One taken on that edge itself can instead end with ERROR, where the reset reaches the slave an ``hclk`` cycle before the acknowledge, since both rise on one ``clk`` edge.
   * - Acknowledge falling
     - The commit has landed and ends as usual. The reset erases its configuration, as above.
     - The read is in its last cycle or has ended.

The following holds in every phase and for resets of any length from 3 ``clk`` cycles:

- ``COMMIT`` reads 1 and then 0 exactly once for each commit.
- Once ``COMMIT`` reads 0, the commit's configuration is applied, or ``config_lost`` reads 1. A commit is never lost with ``config_lost`` at 0.
- A compute read returns a single snapshot and its data never changes in the last cycle of the transfer, or it ends with ERROR. The snapshot is taken on one ``clk`` edge, either before the reset or after it.
- A ``COMMIT`` write is taken during a compute reset, because the commit buffer and the handshake's request are in the fabric domain. It gets no wait state unless a commit is in flight, as at any other time.

The slave sees a compute reset begin at most 4 ``clk`` cycles, the crossing delay and 3 ``hclk`` cycles after ``rst_n`` falls, and sees it end as long after ``rst_n`` rises. A reset of 3 ``clk`` cycles keeps the synchronized reset high for 3 ``clk`` cycles (2.4 ns at the 1.25 GHz grade), longer than an ``hclk`` cycle at both speed grades, so the slave sees it before any acknowledge that follows it. Where ``rst_n`` changes on a ``clk`` edge, the synchronizer can take one cycle less. Should such a reset pass between two ``hclk`` edges, a read in the first phase ends with OKAY and the snapshot taken after the reset.

The slave drops the request of a read that ends with ERROR. After a short reset that request can still be high at the compute domain's synchronizer when the reset ends, and the compute domain then takes a snapshot that no read returns. Its acknowledge comes back after the ERROR, and the slave starts no further compute read while it is high. The acknowledge has fallen at the slave's synchronizer by the second ``hclk`` edge after the one that dropped the request, so that no later read can end on it, while

   2 T(hclk) >= 3 T(clk) + r + a

for the status read's crossing delays r and a, which is the bound of "After ``hresetn``" and is measured on every layout. A compute read right behind a read that ended with ERROR can therefore take more wait states than usual.

A compute read in the first ``hclk`` cycle after the slave sees the compute domain leave reset ends with OKAY after its usual wait states, or more while such an acknowledge is still high. Its snapshot is the state after the reset, with both counters counting from 0, the sticky errors at 0 and ``config_lost`` at 1 unless a commit with bit 0 set has landed since. A ``COMMIT`` write in that cycle gets no wait state unless a commit is in flight, and then it waits until ``COMMIT`` would read 0, as usual.

Software that resets the compute domain alone waits for ``COMMIT`` to read 0, reads ``STATUS``, and commits again if ``config_lost`` reads 1. A compute read that ends with ERROR can be repeated.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - 0 in functional mode, 1 while shifting; also enables every clock gate
   * - ``scan_in[10:0]``
     - in
     - chain inputs: 0 to 7 the tile row chains (north row first), 8 and 9 the compute domain's own flops, 10 the fabric domain's
   * - ``scan_out[10:0]``
     - out
     - chain outputs, in the same order
