Groutite-ZPE verification
=========================

The design is checked against a bit-exact reference model in Python (``model/zpe_model.py``), written from the plan and the interface note before the RTL. The model covers the lane, the bias unit and the bins at transaction level, with exact rational arithmetic for the bias, and the register slave's byte lanes. Its own tests (``python3 -m pytest model``) hold hand-worked cases at the rounding ties, the clamp edges, the saturation limits, FP32 subnormals, zero, infinities and NaN in the bias registers, the two cases of design review finding R2, and the three orders of narrow writes that lower a bound from 1.0 (E1).

Testbench
---------

The self-checking testbench ``tb/zpe_tb.sv`` was written from the interface note and the plan, apart from the RTL and without reading it. It drives the block only at its ports and models the bins, the configuration bound to each bin, the credits and the registers itself. Every beat is checked whole, must leave exactly 17 cycles after its request, and the result outputs must hold between beats.

The bench carries its own copy of the lane and bias arithmetic (64-bit integers for the lanes and a 360-bit fixed-point sum for the bias). That copy is checked against vectors that the model writes (``tests/cases/gen_cases.py``) in ``test=formats`` and ``test=bias``, where every beat of the model-written bins is compared with the design and with the copy. The other runs draw random traffic from ``+seed`` and check it with the copy.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``test=workload``
     - Six bins of 64 records and 128 requests, a request every cycle and credits returned after one cycle. It fails on any gap in the steady window, prints ``FIGURE samples_per_cycle`` and ``FIGURE latency_cycles``, and gives the activity for power.
   * - ``test=random +seed=1``, ``+seed=2``
     - Gaps on both ports, credit holds and stalls, spare credits, empty and marker-closed bins, 10% of requests past the count, and random configurations committed at random times.
   * - ``test=formats``
     - Lane vectors from the model, and model-written bins for D16, D24, D32 and format 3, with ``ZMIN`` and ``ZMAX`` edges and saturating writes. Flat planes give every sample of every slot the same depth: FP32 depths at every exponent from 2^-32 to 1.0, FP32 bins with ``ZMIN`` from 1 to 15 and six bit patterns and depths from 8 units of 2^-32 below 2 ``ZMIN`` to 8 above, and depth ranges in D16, D24 and FP32 whose bounds set and clear every fraction bit, each in both bins, with depths clamped at both bounds. Two offset tables, which together set and clear every bit of every entry in both tables, are each used in both bins on steep planes in both modes.
   * - ``test=bias``
     - Bias vectors from the model covering R2, ties, saturation, subnormals, infinities, NaN, clamps and ``zexp`` from 0 to 31 (R2, C3), and the same cases through the block.
   * - ``test=bins``
     - ``STATUS`` through every bin state and sticky bit, ``COMMIT`` with and without bit 1, empty bins between full ones at full rate (R3), a 513th record dropped with its end of bin (R8), a bin of exactly 512 records, a 300-record bin whose reads reach the upper SRAM, requests past the count, and both counters.
   * - ``test=config``
     - Distinct offsets for every sample checked at every column (R1), a configuration change with requests in flight, a first record that waits while a commit lands and binds on its accepting edge (C2), a commit landing mid-fill with format and bias both changed (R4), and a staging write during a commit.
   * - ``test=reset_compute``
     - ``rst_n`` at four phases with both valids held high (R6), default results after a non-default configuration (R7), the depth test unit holding 32 results across the reset (C1), pulses of 3 cycles (C4), a reset during a configuration drain, and a commit written during a reset.
   * - ``test=reset_fabric``
     - ``hresetn`` in mid-traffic with a write and reads in the first cycles after release (R5), ``hresetn`` during a commit and during a waiting ``STATUS`` read, and ERROR for compute reads during a compute reset.
   * - ``test=ahb``
     - Reset values, eight patterns on every writable register, ``ZMIN`` and ``ZMAX`` saturation, unmapped addresses and ``ID``, ``HSEL`` low, IDLE, BUSY and SEQ transfers, transfers behind another slave's wait states, ``COMMIT`` busy, and wait states on the compute registers.
   * - ``test=byte_lanes``
     - Every byte and halfword of every staging register and of ``COMMIT``, halfwords at odd addresses, sizes 3 to 7, ``ZMIN`` and ``ZMAX`` crossing 0x8000_0000 in both directions, each bound lowered from 0x8000_0000 in three orders and committed (E1), and byte and halfword writes of the read-only registers and of unmapped addresses, all from model-written vectors. ``COMMIT`` without lane 0 at rest and on the edge that starts a commit, and with lane 0 while one is in flight. No wait state on any other byte or halfword write (E5). ``hresetn`` alone and ``rst_n`` alone, each followed by a byte or halfword write in its first cycle. All of it runs in mid-traffic.

``test=byte_lanes`` checks byte and halfword writes against the model (Groutite-ZPE interface, section "Byte lanes"). ``tests/cases/gen_cases.py`` lists 197 writes in bus order from the reset values, each with the register's value after it, in ``tests/cases/bench_byte_lanes.hex``. Every byte carries random data on its inactive lanes. The test releases ``hresetn`` in mid-traffic and drives them back to back from the first cycle after the release, reads each register back in the next cycle at the same byte address, and checks its own merge against the model's outcome. After each register's writes it reads every fabric register, and each commit is checked through the beats of the bins that take it. The other runs give a write a random size from 2 to 7 and a read any size, so their writes stay whole words.

Among the writes, each bound is lowered from 0x8000_0000 in three orders, and ``ZMAX`` once more soon after the release, from its reset value. The other sequences start from a word write of 0x8000_0000, and each ends with a byte write of ``COMMIT``. Halfwords with the low address first leave 0x7FFF_0000, because the first merge is above the bound and is lost. Halfwords with the high address first leave 0x7FFF_FFFF, and four bytes upwards leave 0x7F00_0000. ``ZMAX`` is left at 0x7FFF_FFFF before the ``ZMIN`` sequences, because a ``ZMIN`` above ``ZMAX`` does not show in the depths. After each commit that applies, the test holds back its random bins and sends a bin of five flat planes at depths from 0 to 2.0, which binds that commit alone.

The bus driver fails a byte or halfword write whose data phase samples ``ahb_hreadyout`` at anything but 1, whatever its address. The exception is a write with lane 0 of ``COMMIT`` while a commit is in flight. The test marks each such transfer and requires wait states on it. One of them is preceded by byte and halfword writes of ``FORMAT``, ``STATUS`` and an unmapped address during the same commit, which must go at once.

The bench's cycle bounds for a compute reset come from the plan's synchronizer and two reset stages. Transfers and old results are allowed up to the 4th ``clk`` edge after ``rst_n`` is first sampled low. Both ready outputs must be 0 from the 5th edge until the 3rd edge after ``rst_n`` is sampled high.

Known limits of the bench:

* A marker that arrives when the bin already holds 512 records is not tested against ``prim_overflow``.
* ``COMMIT`` bit 1 alone is tested only while ``config_lost`` is already 0.
* After ``hresetn`` cuts off a commit, the bench waits 60 ``hclk`` cycles and then takes the commit as landed.
* A ``STATUS`` read that is already waiting when a compute reset arrives may end OKAY or ERROR. The bench accepts either, as long as the bus transfer completes.
* An applied bound of 0x7FFF_FFFF gives the same depths as 0x8000_0000 in every format. For the halfwords with the high address first, the bins show only that the applied bound is within the format's last unit below 1.0, and the read-back alone shows the exact value.
* Byte and halfword writes are not combined with ``HSEL`` low, IDLE, BUSY or SEQ transfers, another slave's wait states, or a reset that falls during their data phase. No compute reset falls while a commit that a byte or halfword write started is in flight.

Tile testbench
~~~~~~~~~~~~~~

The top always sends a configuration beat before the first request after a compute reset, so the register defaults that a reset beat loads into the tiles never reach a result at the block's ports (Groutite-ZPE interface, section "Reset of one domain"). The plan specifies them at the tile's ports, and ``tb/zpe_tile_tb.sv`` tests them there. It drives one tile as ``dut``, builds its beats from the chain and configuration beat layouts (Groutite-ZPE plan, section "Chain and tile"), and holds the strap ``tile_column`` at the column that ``+column`` names. It reuses the lane arithmetic of ``tb/zpe_tb_pkg.sv``.

For every request it checks the six depths and the mask on ``own_*`` exactly 13 - ``tile_column`` cycles after the edge that registers the beat (E3 + c to E16, Groutite-ZPE plan, section "Request pipeline and latency"), with ``pass_*`` equal to ``up_*`` on the same edge. Both must hold between results. ``chain_out`` must give the registered control bits every cycle, and the registered payload of request and configuration beats, with the slots rotated for a request.

``+test=reset`` sends reset beats of one to four cycles with random payload. After each, requests in both modes must meet the register defaults, and configuration beats with random values are sent between them, which the next reset must undo. As at the top, a reset or configuration beat never meets a request in the tile. The runs take columns 0, 4 and 7, each with its own seed.

The tile's testbench is listed as an extra bench in ``signoff/zpe_tile.toml``, so it counts for the tile's coverage and mutants checks. The ``bench`` and ``gatesim`` checks of both levels run the top's testbench alone (``--only coverage,gatesim`` on the tile at cda5f18 passed, with the tile at 100% of lines and branches).

Surviving mutants
-----------------

The mutants check draws 30 mutants over all modules and 20 in control logic at each level. A mutant is caught when a run of the testbenches fails or hangs, and the bars are 85% and 70%. The figures below are for the default draw, from ``signoff run CONFIG --only mutants -j 3`` at bdded63 and from the CI set ``--only lock,design,bench,mutants -j 3`` at 8ffa9cc (run mutants-01).

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All
     - Control
     - Benches
   * - tile
     - bdded63
     - 29 of 30
     - 16 of 20
     - top's
   * - tile
     - 8ffa9cc
     - 30 of 30
     - 19 of 20
     - top's and tile's
   * - top
     - bdded63
     - 29 of 30
     - 20 of 20
     - top's
   * - top
     - 8ffa9cc
     - 29 of 30
     - 20 of 20
     - top's

An extra bench does not count at a release. There the tile is judged by the top's testbench alone, which catches 29 of 30 and 16 of 20, still above the bars.

The draw at bdded63 left six survivors. Four are now caught, one is proved equal to the RTL, and one is a miss. The check stops at the first run that fails, which was ``column=4,seed=2`` for all four at 8ffa9cc. Each of the three runs also failed on hand-made copies of the four changes, simulated outside the check.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Outcome
   * - tile 6
     - bit 3 of a reset default of ``quad_y_q`` inverted
     - Caught by the tile's ``+test=reset``. A quad-mode request after a reset beat meets the wrong default offset.
   * - tile 104
     - ``quad_x_q`` loaded from the chain payload also on a reset beat
     - Caught by ``+test=reset``. The reset beat's random payload replaces the default quad table.
   * - tile 108
     - ``pixel_y_q`` loaded from the chain payload also on a reset beat
     - Caught by ``+test=reset``, through the pixel table.
   * - tile 102
     - ``chain_reset_q`` stuck at 0
     - Caught by ``+test=reset``. ``chain_out`` loses the reset bit, and the configuration is not returned to the defaults.
   * - tile 93
     - deskew stage 0 entered by the lane results in every column
     - Equivalent, proved by ``make THREADS=3 mutant-equivalence`` at 8ffa9cc. All nine proofs end EQUIVALENT (exit 0), in 3.2 minutes.
   * - top 0
     - ``middle & low`` stuck at 0 in ``digit_neg`` of one Booth recoder (``u_tile_r0_c5``, lane 5, ``u_recoder_x``)
     - Missed. No test can see it and the proof gave no answer (see below).

At the block's ports the first four cannot be seen, which is why they survived the top's testbench. The defaults are overwritten by the configuration beat that follows every compute reset, and the requests that mutant 102 lets finish were accepted at least two edges before the ready outputs fall. Their results reach ``res_depth`` and ``res_mask`` within the 16 cycles after the fall, where the interface lets these outputs change without ``res_valid`` (Groutite-ZPE interface, section "Result port").

Mutant 93 makes stage 0 of the deskew line load the lane results in every column, not only in column 0. In column c the results enter again at stage c, which takes the lanes and not stage c - 1, so the extra copy stops there. It would show only if ``tile_column`` changed while results were in the line, and the top ties the strap to the column number (Groutite-ZPE plan, section "Levels"). The proof applies ``tests/cases/mutants/tile_93.patch`` to a copy of ``rtl/`` and synthesizes the copy's tile, because the equivalence checker reads the RTL only as the golden design. It then proves that netlist equal to the patched RTL with the strap free, and to the original RTL with the strap held at each column from 0 to 7. With the strap free the same comparison fails (exit 1), as it should. The target was seen to fail on a patch of the caught mutant 105 (stage 1 entered in every column), which stops it at column 0 with exit 1. The proofs are not part of CI, since the RTL is frozen.

Mutant 0 of the top sets the negative flag of a Booth digit whose three bits are all 1, a digit of -0. Its partial product then becomes all ones, -1 in the row's sign convention, instead of 0, and the +1 that a negative digit places below the next row brings the sum back. Every depth is exact, so no test can catch it. The same proof on ``tests/cases/mutants/top_0.patch``, which changes every recoder of the tile, gives no answer: ``make THREADS=3 build/mutants/top_0/verdict.txt`` proves the netlist equal to the patched RTL and then stops at column 0 with INCONCLUSIVE (exit 2) when its 600 s budget runs out. The checker pairs registers by their behaviour, and here the position and tree stages hold different values in the two designs while their sums agree, so it finds no relation between them. An induction with Yosys's ``sat`` command on a miter of the original and the patched lane, with the five stage clocks taken as one, timed out after 600 s as well. That script was not kept. The mutant stays a survivor, and an undecided proof is no pass.

Release 1.2 draws
~~~~~~~~~~~~~~~~~

The ring replaces release 1.1's deskew line, so mutant 93 of the tile and its patch (kept as ``tests/cases/mutants/r11_tile_93.patch``, for release 1.1's RTL) no longer apply. The default draw and a second draw (``--seed 2``) were run on the re-spin's RTL at both levels, with the locked benches (``signoff run CONFIG --only mutants -j 3``, runs power-05). The release bars bind the default draw and the design's own bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - All
     - Control
     - Survivors
   * - tile
     - default
     - 30 of 30
     - 18 of 20
     - 102, 109
   * - tile
     - seed 2
     - 28 of 30
     - 16 of 20
     - 4, 27, 97, 105, 106, 107
   * - top
     - default
     - 29 of 30
     - 20 of 20
     - 0
   * - top
     - seed 2
     - 28 of 30
     - 18 of 20 (one proved equivalent by the check)
     - 1, 15, 104, 112

The tile's figures count both its benches. The top's testbench alone catches 96.7% and 80% of the tile's default draw and 83.3% and 60% of the second, so the second draw would miss the bar for all mutants at a release.

* Tile 102 and 97 write a ring entry in every cycle in which the pointer stands at it, valid beat or not, and tile 109, 106 and 107 write the entries in column 7, which reads none. An entry is read only with its delayed valid bit, and the read of column 0 happens on the edge that rewrites the entry, so no output changes. The check's own proof was undecided within its minute. A bounded-width proof of the two enable changes passed in the review of the re-spin (design review, finding G2). The patches of 102 and 109 are kept as ``survivor_tile_102.patch`` and ``survivor_tile_109.patch``. ``make THREADS=3 build/mutants/survivor_tile_102/verdict.txt`` proved the patched tile's netlist equal to the patched RTL and then ended INCONCLUSIVE (exit 2) at column 0, with no relation found between the registers, since the mutant's entries hold other values than the original's. Mutant 109 was not run in the equivalence tool. The ring proof of release 1.3 decides both (section Comparison with releases 1.1 and 1.2).
* Tile 4 and 27 make a Booth digit of -0 negative, as top mutant 0 does (below). No test can see them.
* Top 104 keeps the south launch register's gate open in every cycle. An idle beat's payload reaches the tiles, whose chain registers load it only with a valid, configuration or reset bit, so no output of the block changes.
* Tile 105 leaves ``clamp_valid_q`` out of the chain reset, so a beat in the clamp stage at a reset still reaches ``own_*``. Top 1 inverts a bit of the bias unit's normalizing shift for subnormal slope scales, top 112 returns a bin that was closed without records to empty even when it has taken a new record meanwhile, and top 15 holds bit 16 of the primitive counter. Each needed a test that the locked benches lack. Release 1.3 adds them (section Tests for the second draw's survivors).

Comparison with releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We prove the deskew ring equal to release 1.1's deskew line with ``make ring-proof``, a sequential proof in SymbiYosys, because the equivalence tool finds no relation between the ring's seven entries and the line's eight stages. Release 1.1's tile is read from git at 1e7b22a with its ``eco/`` patch, and both tiles are cut at the lanes' outputs, which become free inputs. The rest of the tile is the same source in both releases. The miter holds the strap at one column, ``scan_en`` low and the chain reset for the first two cycles from registers at 0, and asserts that ``own_*``, ``pass_*`` and ``chain_out`` agree in every cycle. The clock gates are modelled as latches, and the gated clocks stay clocks. Only the two end bits of each word are free, which is enough because results are only moved, never combined. ABC's ``pdr`` proved all eight columns in 18.6 minutes at 4 threads, with column 0 the longest at 383 s (run ring-01). A ring whose pointer wraps at 8 (``RING_PATCH=tests/cases/ring_wraps_at_8.patch``) fails at column 0 after 20 s with a counterexample, and a time-out also fails the target. With the kept patches of tile mutants 102 and 109 the same target proves both mutants equal to the line at every column (run ring-02).

``make unit-equivalence`` takes the revision to compare against as ``RELEASE_REVISION``, release 1.5 (``5280af0``) by default, ``5219e65`` for release 1.2 and ``1e7b22a`` for release 1.1 (tool notes, section Unit equivalence). At the top, release 1.1's golden is given release 1.2's SRAM clock gate (``tests/cases/r11_sram_clock_gate.patch``), so the tool no longer stops at the intended change on ``u_sram_N.u_macro.clk``, and the gate's enable is checked with everything else. The top is equivalent to release 1.1 and to release 1.2 on all 11,521 compare points (7.4 s and 8.3 s), and the tile is equivalent to release 1.2 at every column (58 s for the eight). Both comparisons fail on a netlist with one AND2 changed to an OR2 (run unit-eq-01). Against release 1.1 the tile stays undecided in the equivalence tool, and the ring proof covers that difference at RTL.

The ring proof also took the two kept survivors of the ring's enables, ``survivor_tile_102.patch`` and ``survivor_tile_109.patch``, in place of the RTL. Both are equal to release 1.1's line at every column (20.0 and 24.7 minutes, run ring-02), and so to the RTL, where the equivalence tool had given no answer.

Release 1.3 changes no RTL. Its units were compared with release 1.2 all the same (``RELEASE_REVISION=5219e65``), and both are equivalent, so every change of release 1.3 lies in the constraints and the flow.

Release 2.0 changes no RTL either. ``make unit-equivalence`` with release 1.5 (5280af0) as the default revision and no unit taken from ``rtl/`` found the top and all eight columns of the tile equivalent, so every change of release 2.0 lies in the floorplan, the flow's settings and the layout.

Tests for the second draw's survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We answered the four survivors of the second draw that needed a test with two extra benches, written from the interface note, the plan and the testbench package. Both check only at the ports. ``tb/zpe_tile_flight_tb.sv`` drives one tile and sends reset beats of one to four cycles after bursts of requests, at every gap from 0 to the tile's latency plus two, in columns 0, 3 and 7. The reset bit clears the valid bits on the edge after the one that registers it, so a result due on that edge still leaves, every later one is lost, and ``own_*`` must hold. ``tb/zpe_cases_tb.sv`` drives the block with its own bin model and checks every beat against the package's arithmetic. Its ``+test=marker`` closes a bin with a marker alone and sends the next record 0 to 20 cycles later, with the other bin empty or full, and reads ``STATUS`` at every quiet point. ``+test=slope`` puts the leading one of a subnormal ``SLOPE_SCALE`` at every bit, alone and with random bits below it, in both signs, at a ``CONST_BIAS`` whose term lies halfway between two units of 2^-32, so that only the slope term decides the rounding. ``+test=prim_count`` writes 65,539 records in 128 full bins and reads ``PRIM_COUNT`` below and past 2^16.

.. list-table::
   :header-rows: 1
   :widths: 10 35 20 35

   * - Mutant
     - Change
     - Test
     - Outcome
   * - tile 105
     - ``clamp_valid_q`` left out of the chain reset
     - ``zpe_tile_flight_tb``
     - Caught. A request in the clamp stage at the reset beat still reaches ``own_*``.
   * - top 112
     - a bin closed by a marker alone returns to empty when the close lands, also after a new record
     - ``zpe_cases_tb +test=marker``
     - Caught. ``STATUS`` shows the bin empty while it fills.
   * - top 15
     - bit 16 of ``PRIM_COUNT`` stuck at 0
     - ``zpe_cases_tb +test=prim_count``
     - Caught. ``PRIM_COUNT`` reads 0 after 65,536 records.
   * - top 1
     - the slope scale's normalizing shift for a leading one at bit 8 is 13 instead of 15
     - ``zpe_cases_tb +test=slope``
     - Not caught, and no test can catch it (below).

Mutant 1 leaves the mantissa two places short of normalized, with its exponent two higher, so the slope term keeps its value. A subnormal slope scale times the steepest gradient is below 2^-120, more than 63 binades below any term that rounds to a whole unit of 2^-32. There the sum keeps only the sign of the smaller term and whether it is zero, and both are unchanged. The same change at bit 7 raises the shift to 18 and loses the leading one, and ``+test=slope`` fails on it. The mutant stays a survivor in ``tb/pending``.

``make mutant-tests`` applies each patch (``seed2_tile_105``, ``seed2_top_112``, ``seed2_top_15``, ``bias_slope_shift_bit7`` and ``bias_const_shift_right`` in ``tests/cases/mutants/``, the last from the next section) to a copy of ``rtl/`` and runs the bench's runs in the simulator. Every run passed on ``rtl/`` and failed on its copy. ``survivor_top_1`` is run by name and fails, as its test passes on the mutant. The new runs take 0.03 s a run at the tile and 0.3, 0.8 and 2.6 s at the top in Verilator, well within the 40 s of each bench. The mutants check after the change gave these figures (``signoff run CONFIG --only mutants -j 4``):

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - All
     - Control
     - Survivors
   * - tile
     - default
     - 30 of 30
     - 18 of 20
     - 102, 109
   * - tile
     - seed 2
     - 28 of 30
     - 17 of 20 (16 before)
     - 4, 27, 97, 106, 107
   * - top
     - default
     - 29 of 30
     - 20 of 20
     - 0
   * - top
     - seed 2
     - 29 of 30 (28 before)
     - 19 of 20 (18 before)
     - 1, 104

The release bars bind the design's own bench alone, so these benches change no figure at a release. Coverage stays at 100% of lines and branches at the tile, and 100% of lines and 98.8% of branches at the top.

Subnormal constant biases
~~~~~~~~~~~~~~~~~~~~~~~~~

A change of the bias unit's normalizing shift for the constant bias from a left shift to a right shift (``const_normal = s1_const_mantissa >> s1_const_shift``, kept as ``tests/cases/mutants/bias_const_shift_right.patch``) passed every test of ``make ci``. The shift is nonzero only for a subnormal ``CONST_BIAS``, whose term times r is below 2^-142. Like a subnormal slope scale, that term reaches the rounding only through its sign and through being nonzero, so it shows only where the slope term lies exactly halfway between two units of 2^-32. No run of the testbenches had such a tie with a subnormal constant. The wrong shift keeps the exponent and shifts the mantissa right by its leading zeros. With the leading one at bit 12 to 22 the term stays nonzero and keeps its sign, and no output changes. With the leading one at bit 0 to 11 the term becomes zero, so the tie rounds to even instead of toward the constant's sign, and the biased z0 is one unit of 2^-32 off.

``tb/zpe_bias_ties_tb.sv`` tests this at the block's ports. It is a bench of its own because ``zpe_cases_tb`` is part of the specification's lock and stays as it is. It uses the testbench package's register map, configuration image and arithmetic, and drives the ports as the interface note describes them. ``+test=constant`` puts the leading one of a subnormal ``CONST_BIAS`` at every bit, alone and with random bits below it, in both signs: 92 cases. ``SLOPE_SCALE`` is a 2^-5 for an odd a up to 255, and every record's steepest gradient is an odd g up to 255 units of 2^-28, so the slope term (a g) 2^-33 lies at a tie. a is drawn so that the tie goes the other way without the constant term. Each case commits the configuration and sends one bin: four biased records at one ``zexp``, one at another, and one record without bias, read by requests in random order. The bench checks each result beat whole, in order, against the package's arithmetic. Before it sends a record, it checks with the same arithmetic that the constant term decides that record's rounding. The planes stay below 2^-8, where FP32 depths hold every unit of 2^-32. ``hclk`` runs at 1818.2 ps, as the block runs it at both grades. ``signoff/zpe.toml`` lists two runs, seeds 1 and 2, as an extra bench. The ``mutants`` check, which CI runs, therefore runs them on ``rtl/`` as it stands, and fails if either fails.

Known limits: the bench sends one bin at a time and waits for its last beat, returns each credit on the second edge after its beat, and does not check the beats' latency or the result outputs between beats, which the other benches do. It tests FP32 depths alone, since the unit of 2^-32 is below the D16 and D24 results' resolution.

These runs were made on this change:

* ``signoff run signoff/zpe.toml --only mutants -j 4`` passed (2 of 2 items, 775 s) with the new bench among the extra benches: 29 of 30 of all mutants and 20 of 20 in control logic caught, the same as the default draw's figures in the table above, with top mutant 0 the survivor.
* The same check on a copy of the tree with the patch applied to ``rtl/`` failed before drawing any mutant: "with no mutant on, run test=constant,seed=1 of zpe_bias_ties_tb does not pass on the RTL", at depth 0x38BBA880 against 0x38BBA8A0. This is the check that CI runs, so CI now fails on this change.
* ``make mutant-tests``: every run passed on ``rtl/``, and both runs of ``+test=constant`` failed on the patched copy. The first error comes at the first case, ``CONST_BIAS`` 0x0000_0001 at ``SLOPE_SCALE`` 0xC0D7_0000 (-6.71875), where depth 0 reads 0x3917D7A0 against 0x3917D7B0, one unit of 2^-32.
* Seeds 1 to 7 at ``clk`` 800 ps and at 909.1 ps: each passed on ``rtl/`` and failed on the patched copy. A run checks 552 beats in 11,026 ns of simulated time at 800 ps and 11,403.7 ns at 909.1 ps, under the bench's 30 us watchdog, and takes under a second in the simulator.
* Probes on edited copies of the bench, not kept: with the leading one at bits 12 to 22 alone, the run passes on the patched copy (44 cases). At bit 11 alone it fails, as the reasoning above says. With the choice of a inverted, so that the tie goes the same way without the constant term, the run fails on ``rtl/`` with "CONST_BIAS 00000001 does not decide the tie".

Fabric reset testbench
~~~~~~~~~~~~~~~~~~~~~~

``tb/zpe_fabric_reset_tb.sv`` tests design review findings R11 and R12 at the ports, from the interface note's sections "Register slave", "After ``hresetn``", "Where requests meet" and "A compute reset and the handshakes". Every run shifts ``hclk`` against ``clk`` by a random part of a ``clk`` cycle for each trial, keeps records and requests moving the counters, and runs at ``clk`` 800 and 909.1 ps with ``hclk`` at 1818.2 ps, the two grades' clock pairs as the block runs them. Its twelve sign-off runs are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``test=commit``, ``test=counter``
     - 200 trials of ``hresetn`` low for 1 to 4 cycles, most often one cycle after a commit or compute read has raised its request, with a ``COMMIT`` write, a second one behind it, three ``COMMIT`` reads, a counter or ``STATUS`` read or a staging access in cycle 0 to 3 after release. ``COMMIT`` never reads 0 then 1 for one commit and reads 1 in the first cycle after release, a ``COMMIT`` write takes exactly 2 and 1 wait states in the first two cycles when no handshake was cut and the note's range when one was, every bin takes a started commit in order, a counter read returns a count of one ``clk`` edge in its window, and staging accesses take no wait state.
   * - ``test=compute_commit``
     - 1,000 trials of ``rst_n`` low for 3, 4, 5 to 8, 9 to 16 or 20 to 40 cycles, a fifth of them changing on a ``clk`` edge, aimed from 8 ``clk`` cycles before a commit's write ends to 26 after it, so that every phase of the handshake is met, with a second commit right behind the cut one in a quarter of the trials and byte and halfword writes of ``COMMIT`` with and without lane 0. ``COMMIT`` reads 1 then 0 once for each commit, a commit met by the reset is settled by the first ``STATUS`` read after ``COMMIT`` reads 0 (with ``config_lost`` at 0 every later bin takes it, with 1 none does), ``config_lost`` follows a model of resets and landings, and a ``COMMIT`` write takes no wait state with no commit in flight, also during and right after the reset.
   * - ``test=compute_counter``
     - 1,000 trials of compute reads back to back with ``rst_n`` aimed from 4 cycles before the first read to 22 after it, and a ``COMMIT`` write among the reads near the end of the reset. A read returns one snapshot whose data holds in the last cycle, ERROR comes only around a compute reset and never after a read behind it has ended with OKAY, and a count read returns a tally of its window or the value that the reset cleared.
   * - ``test=both_resets``
     - 1,000 trials of ``hresetn`` for 1 or 2 to 8 cycles and ``rst_n`` for 3 to 40 cycles, falling together or in either order and released together or in either order, against a commit, two compute reads or both in each phase, with a ``COMMIT`` write, a ``COMMIT`` read, a compute read and staging accesses in each of the first cycles after the later release. The checks of the runs above hold throughout.
   * - ``test=sticky``
     - 300 trials that set ``quad_range`` by a request past its bin's records, and ``prim_overflow`` in a third of them, then clear them by a compute reset (sticky bits 0, ``config_lost`` 1, both bins empty, counts 0), by a commit with bit 1 alone (``config_lost`` and the applied configuration unchanged), or keep them through a commit with bit 0 alone or a ``COMMIT`` write without lane 0.

In every run ``prim_ready`` and ``quad_ready`` are 0 from the 5th ``clk`` edge after ``rst_n`` is first sampled low until the 3rd edge after it is first sampled high, where the ready flops leave reset, whatever the reset's length. A quarter of the first ``COMMIT`` writes after ``hresetn`` write 0, which takes the same wait states, and writes of 0 while a commit is in flight must wait until ``COMMIT`` would read 0 and start nothing. A compute read in the first cycle after ``hresetn`` must take at least one wait state more than the fewest of any compute read away from resets in the same run. The compute runs take about 30 to 40 s each in Verilator, the others a few seconds. ``test=commit`` and ``test=counter`` fail on release 1.3's RTL and netlist, ``test=compute_commit`` and ``test=compute_counter`` on release 1.4's RTL and final netlist, and all twelve pass on ``rtl/`` (seeds 1 to 3) and on the final netlists (run bench-compute-reset, ``make compute-reset-test``, ``make checks``). ``test=both_resets`` and ``test=sticky`` pass on release 1.4 as well, since ``hresetn`` mostly cuts the handshake first there. Known limits: the phases are placed by port timing, so neighbouring phases spill into each other; ERROR is required only for a read whose address phase lies well inside a long compute reset, so the exact phase of ERROR is left to the handshake bench; the lower bound after ``hresetn`` is taken against the fewest wait states over every phase of the clocks, so a fault smaller than that spread passes; a commit met by a reset is judged by its own ``config_lost`` reading and the depth results, and the bench does not predict which way it goes; the STATUS bin-state bits are checked only after a compute reset with traffic held; after a long ``rst_n`` the first cycles after it are counted from the pin, not from the moment the slave sees the release.

Handshake bench with crossing delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RTL simulation has no wire delay, so the benches above cannot reach a fault that needs a crossing delay, such as the late acknowledge of a read that ended with ERROR (design review, L2). ``tb/zpe_handshake_tb.sv`` runs the handshake subsystem alone (the reset synchronizer, the register slave, the commit buffer and both compute sides, wired as the top wires them) with ``tb/models/zpe_sync_delay.sv`` in place of every synchronizer. The model delays each bit by a crossing delay that the run sets and resolves a capture within 15 ps of the clock edge to the old or the new value at random. Each run makes 10,000 trials of traffic, ``rst_n`` of 3 to 12 cycles, ``hresetn`` of 1 to 4 cycles, or both, half of them aimed at a compute read or commit in flight. It checks that ``COMMIT`` never reads 1 after 0 for one commit, that a commit lands at most once and with its own bits, that once ``COMMIT`` reads 0 the commit is applied or ``config_lost`` reads 1, that a compute read ending with OKAY took exactly one snapshot after its own request rose, and that its data holds in the last cycle, that every snapshot matches a model of the counters, and that ERROR comes only around a compute reset. On each edge on which the compute logic enters reset it sorts both handshakes by the interface note's phases, from the compute side's synchronizer output, its acknowledge and the fabric side's request, and checks each phase's outcome: a commit not yet seen lands once after the reset, one presented or landed is not landed again and leaves ``config_lost`` at 1, a read not yet seen ends with ERROR (or, after a reset that the slave missed, with a snapshot taken after it), and one presented or taken ends with OKAY and the earlier snapshot. A read presented on that edge may end with ERROR, and one ending with OKAY returns the snapshot of that edge; a read not seen may end with OKAY only after a reset that held the compute logic for fewer than 3 edges and that the slave never saw. A commit or read not yet seen is answered exactly on the first ``clk`` edge after the reset on which the compute side's synchronizer presents it. A fifth of the trials aim a 3-cycle ``rst_n`` on a ``clk`` edge at the commit handshake, and a run fails unless every commit phase is met at least 12 times with the compute logic in reset for 2 edges and for 3. ``make handshake-delay-test`` (also in ``make checks``) runs it at both clock pairs: it passes at the layout's delays and at the bound less 50 ps, and fails 100 ps over the bound, where a read behind one that ended with ERROR ends on the late acknowledge, and on release 1.4's compute sides, which take two snapshots for one read. The layout's delays, each handshake's r and a, are read from the crossing-bound report of the final layout that ``check-crossing-bound`` writes, so the runs follow the layout: on release 2.0's layout they are 169.9 and 182.1 ps for the commit and 175.1 and 158.8 ps for the status read (run checks-03). ``make handshake-delay-faults`` (also in ``make checks``) shows that the layout's runs fail on a report whose status handshake is 104 ps over the bound at 800 ps, where the bench fails, and on a report with a line that does not parse or no report at all, where the delays are not read. Known limits: the subsystem alone, one fixed delay per synchronizer and run, the compute reset's crossing into the slave given the status acknowledge's delay, so a read presented on the reset's edge ended with ERROR only in runs with a wider capture window, and no case above the bound after ``hresetn`` alone. The commit handshake alone over the bound is not caught: with the status read at the layout's delays, the layout's runs pass at both clock pairs with the commit's r and a at 750 ps each (264 ps over the bound at 800 ps, seeds 1 to 7, ``tests/cases/crossings/commit_over_bound.txt``) and at 1000 and 340 ps (seed 1), and fail first with both at 790 ps (run checks-03, ``tb/pending``). Whether the bench misses the phase that needs the bound or the bound is loose for the commit was not traced.

Reset from X
~~~~~~~~~~~~

The specification's bench ``tb/zpe_reset_x_tb.sv`` checks that the control outputs, ``ahb_hreadyout`` and ``ahb_hresp`` are known after one power-up through both resets, and stays as it is. ``tb/zpe_reset_trials_tb.sv`` goes further and runs 22 trials from power-up with every flop unknown: both resets at both grades' clock periods, ``hresetn`` asserted up to 4 cycles before or after ``rst_n`` at the minimum lengths and longer, and ``rst_n`` alone after ``hresetn`` has been applied and released with the compute domain left unknown. After the resets it reads ``COMMIT`` until it gives 0, reads ``STATUS`` (0x1, ``config_lost``), commits, and reads ``STATUS`` again, and checks that every AHB output and the ready and valid outputs are known on every edge, except the read data of a compute read before it ends. ``make checks`` runs it on ``rtl/``, on ``rtl/`` as synthesized apart and on the final netlists, beside the specification's bench on the first two. It fails on a copy whose commit acknowledge holds its value through reset, which the specification's bench passes. After a one-cycle ``hresetn`` the commit acknowledge's state may be unknown at ``COMMIT`` up to the third ``hclk`` edge, which the note's range of wait states allows, so the bench accepts it there, and a fault that is unknown only in that cycle is not caught. The same fault in the status acknowledge is caught only on a netlist, since RTL simulation takes an unknown condition as false. Trials 22 to 25, ``rst_n`` alone with a commit or a read in flight in a compute domain that was never reset, are outside the note, which asks for both resets at power-up, and no check runs them.

Sign-off checks
---------------

The project's sign-off is the installed ``signoff`` command, configured in ``signoff/zpe.toml`` and ``signoff/zpe_tile.toml``. The tile's ``bench`` check runs the top's testbench, which tests all 16 instances where they stand. The tile's own testbench adds to its coverage and mutants checks. CI runs ``lock``, ``design``, ``bench`` and ``mutants`` at both levels. The tile's testbench adds no time there that could be measured: the tile's set took 193 s at 8ffa9cc and 199 s at bdded63, run back to back at 3 cores (run mutants-01). The figures of each run are in ``runs/``.

In the whole run of ``make signoff`` of release 1.0 (run signoff-04) every check passed at both levels, and so did every check of releases 1.1, 1.2, 1.3 and 1.4 under the release bars (runs signoff-05, signoff-06, signoff-07 and signoff-08). There the top's ``equiv`` compares the ECO's layout with the resynthesized patched RTL, and its ``frozen`` check compares it with the released layout. What those checks leave out, as they print it:

* The top's ``rtl`` comparison settles 27,321 of its 27,391 compare points by proof in release 1.1 (27,306 of 27,376 in release 1.0). The other 70, the high bits of
  the bias unit's product register (``u_prim.u_bias.s3_product_high``), rest on 20,000 random cycles. The bench's
  ``test=bias`` checks every beat of the bias unit against the reference model at RTL and on the netlists, but
  neither is a proof of those 70 points.
* Both ``equiv`` and ``rtl`` compare with ``scan_en`` at 0, and leave out the scan outputs; the chains are flushed
  by ``make checks`` instead.
* The top's timing reads the tiles through their Liberty views, and the SRAMs through a typical-only view. Flat
  timing in ``make checks`` reads each tile's netlist and SPEF instead.
* DRC reads a fifth of the top's 10 um windows, chosen by the check, and 36 of the tile's 60. In release 1.3 each level also ran with ``--seed 2``, so two draws of 276 of the top's 1,378 windows and of 36 of the tile's windows passed (run drc-02). Release 2.0's smaller top has 1,222 windows, and two draws of 245 passed on it (runs signoff-10 and drc-03).

