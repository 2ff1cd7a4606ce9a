Byte lane test on release 1.0 and on the ECO
============================================

The register slave now takes byte and halfword writes (Groutite-ZPE interface, section "Byte lanes"). We added ``+test=byte_lanes`` to the top's testbench and to the bench lists of ``designs/zpe.json`` and ``designs/zpe_tile.json``. The model gives the outcome of every write. ``tests/cases/gen_cases.py`` lists 166 writes from the reset values in ``tests/cases/bench_byte_lanes.hex``, and the bench drives them right after ``hresetn`` is released in mid-traffic. It then writes ``COMMIT`` with and without lane 0 around commits in flight, and ends with ``rst_n`` alone and a byte write in the first cycle after it. Every run on the ECO below read the copy that ``make eco-rtl`` makes, with the same ``zpe_ahb.sv`` (SHA-256 1b371331dac4...) and ``zpe.sv`` (2cd985a843c6...) in each.

The bus driver used to give every transfer a random ``ahb_hsize``. On the ECO that made the earlier runs write single bytes, and nine of the ten failed in a first run (``bench 5 of 14 items passed``). A write without a size now takes 2 to 7, from the same single draw, and a read still takes any size.

Release 1.0
-----------

We ran the new test once on ``rtl/zpe_ahb.sv`` and ``rtl/zpe.sv`` of release 1.0. A copy of ``designs/zpe.json`` that names them and lists ``+test=byte_lanes`` alone, with a copy of ``signoff/zpe.toml`` that points at it, was kept in a scratch folder:

.. code-block:: text

   signoff run <scratch>/zpe.toml --only design,bench --out <scratch>/so_rel10
   PASS  design       14 of 14 items passed, 44 s
   FAIL  bench        0 of 1 items passed, 94 s
         fail run/test=byte_lanes: BENCH FAIL, after: ERROR at 125.398 ns, clk edge 138: byte lane vector 0: 041 reads 0002096b after a write of size 1, model 0008096b

   ERROR at 125.398 ns, clk edge 138: byte lane vector 0: 041 reads 0002096b after a write of size 1, model 0008096b
   ERROR at 169.078 ns, clk edge 186:  read of 040 gives 0002096b, expected 0008096b under mask ffffffff
   ERROR at 203.658 ns, clk edge 224: byte lane vector 1: 01b reads 12fdd746 after a write of size 0, model 12000000

The first write is a halfword at the odd address 0x041 in the first cycle after ``hresetn``. Release 1.0 writes the whole word, so bits 20:16 of ``OFFSET[0]`` take the inactive lane's 0x02 in place of the reset value 0x08. The run stops at the bench's limit of five errors.

ECO
---

.. code-block:: text

   signoff run signoff/zpe.toml --only design,bench --out <scratch>/so_bench
   PASS  design       14 of 14 items passed, 44 s
   PASS  bench        15 of 15 items passed, 91 s
   figures: bench_samples_per_cycle=96 bench_latency_cycles=17

   test byte_lanes seed 1: 2832 records, 3481 requests, 3468 beats checked, 2 compute resets, 5454 clk cycles

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
     - Simulated
     - Verilator wall time
   * - ``test=byte_lanes``
     - release 1.0
     - BENCH FAIL at 125 ns
     - 248 ns
     - 0.02 s
   * - ``test=byte_lanes``
     - ECO
     - BENCH PASS
     - 5 us
     - 0.74 s
   * - all 11 runs
     - ECO
     - BENCH PASS
     - about 31 us
     - 3.4 s

The signoff commands took 1:38 on release 1.0 and 1:36 on the ECO, most of it building the bench. The tile's list, ``signoff run signoff/zpe_tile.toml --only design,bench``, passed 13 of 13 items in 86 s. In the four-state simulator all 11 runs passed on the ECO, and ``test=byte_lanes`` passed with seeds 1 to 12 there and 1 to 16 in Verilator. The test fails on release 1.0 in both simulators.

The earlier runs in the four-state simulator gave the same closing lines (records, requests, beats and cycles) with the old and the new bench on release 1.0. In Verilator the lines of ``test=random`` with both seeds, ``test=config`` and ``test=reset_fabric`` changed with the new driver, although it draws the same numbers. We did not find the cause, and all of them pass.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Command
     - All
     - Control
     - Time
   * - ``--only mutants -j 4``
     - 29 of 30
     - 20 of 20
     - 610 s
   * - ``--only mutants -j 4 --seed 2``
     - 28 of 30
     - 18 of 20
     - 851 s

The default draw put seven mutants in the register slave and the second draw four, and every one was caught. The check stops at the first run that fails, and ``test=byte_lanes`` was that run for four of them. The only survivor of the default draw is top mutant 0 of release 1.0 (``rtl/zpe_booth_recoder.sv``). The second draw left four survivors, all in modules that the ECO did not change: ``rtl/zpe_bias.sv:55`` (a bit of a shift constant), ``rtl/zpe_status.sv:32`` (``prim_count[16]`` stuck at 0), ``rtl/zpe_launch.sv:107`` (a clock gate enable stuck at 1) and ``rtl/zpe_bins.sv:141`` (a landing condition stuck at 1). We did not chase them.

Both draws and the coverage run below were made on the bench before its last edit, which dropped a branch of its bookkeeping that no test reached and one byte write of ``FORMAT``. The runs in the sections above are on the final bench, and these checks were not repeated on it.

``--only coverage`` passed with 591 of 591 lines and 238 of 241 branches. The one branch of the register slave not reached is the ``else`` of ``!acknowledge_sync`` in the status read's wait states.

``python3 -m pytest -q -p no:cacheprovider model`` gave 158 passed, of which 24 are the new tests of byte lanes and of the vector file.

Review findings E1 and E5
-------------------------

The interface note now gives the outcome of lowering a bound from 1.0 with narrow writes, and states that byte and halfword writes get no wait state except a write of ``COMMIT`` with lane 0 while a commit is in flight. The generator lists 197 writes. ``ZMAX`` is lowered once from its reset value and three times from a word write of 0x8000_0000, and ``ZMIN`` three times, by halfwords with the low address first (0x7FFF_0000), by halfwords with the high address first (0x7FFF_FFFF) and by four bytes upwards (0x7F00_0000). A byte write of ``COMMIT`` ends each sequence. After every commit that applies, the test holds back its random bins and sends five flat planes at depths from 0 to 2.0 in a bin of their own. The bus driver now fails a byte or halfword write whose data phase samples ``ahb_hreadyout`` at anything but 1, unless the test marked it as lane 0 of ``COMMIT`` with a commit in flight. One marked write follows byte and halfword writes of ``FORMAT``, ``STATUS`` and an unmapped address during the same commit.

To see that the bins judge the applied bounds, we ran a scratch copy of the bench that put a wrong bound in its commit image, one case at a time: 0x7FFF_FFFF for 0x7FFF_0000 in each register, 0x7FFF_FFFF or 0x8000_0000 for 0x7F00_0000, and 0x7FFF_0000 for 0x7FFF_FFFF. Each failed on the beats. Without the mark on the waiting ``COMMIT`` byte it failed in the bus driver (``hreadyout 0 in the data phase of a write of 080, size 0``). An applied 0x7FFF_FFFF gives the same depths as 0x8000_0000 in every format, so the high-address-first order is checked exactly only by its read-back.

.. code-block:: text

   signoff run signoff/zpe.toml --only design,bench --out <scratch>/so_bench
   PASS  design       14 of 14 items passed, 40 s
   PASS  bench        15 of 15 items passed, 88 s
   figures: bench_samples_per_cycle=96 bench_latency_cycles=17

   test byte_lanes seed 1: 4219 records, 4838 requests, 4838 beats checked, 2 compute resets, 8022 clk cycles

   signoff run <scratch>/zpe.toml --only design,bench --out <scratch>/so_rel10
   PASS  design       14 of 14 items passed, 44 s
   FAIL  bench        0 of 1 items passed, 91 s
         fail run/test=byte_lanes: BENCH FAIL, after: ERROR at 125.398 ns, clk edge 138: byte lane vector 0: 041 reads 0002096b after a write of size 1, model 0008096b

   ERROR at 207.298 ns, clk edge 228: byte lane vector 2: 01a reads 7fffb414 after a write of size 1, model 7fff0000

Release 1.0 still fails at the first write. Its third error is the note's example, where the halfword at 0x01A, written as a whole word, leaves ``ZMAX`` at 0x7FFF_B414 instead of 0x7FFF_0000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Writes in ``bench_byte_lanes.hex``
     - 166
     - 197
   * - ``test=byte_lanes`` simulated
     - 5 us, 5454 clk cycles
     - 7 us, 8022 clk cycles
   * - ``test=byte_lanes`` Verilator wall time
     - 0.74 s
     - 1.12 s
   * - All 11 runs, Verilator wall time
     - 3.4 s
     - 3.8 s
   * - ``--only coverage``, lines and branches
     - 591 of 591, 238 of 241
     - 591 of 591, 238 of 241
   * - ``--only mutants -j 4``, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Model tests
     - 158 passed
     - 164 passed

The after figures come from the runs above and from ``signoff run signoff/zpe.toml --only coverage,mutants -j 4``, which took 10:18 (coverage 118 s, mutants 614 s). It drew the same mutants as the default draw above, and the seven in the register slave were all caught, three of them first by ``test=byte_lanes``. The survivor is again top mutant 0, and the three branches not reached are the same as before, ``zpe_ahb.sv`` line 138 of the ECO, ``rtl/zpe_bias.sv:397`` and ``rtl/zpe_bins.sv:206``. The six new model tests cover the three orders on each bound. The tile's list passed 13 of 13 items in 86 s. In the four-state simulator all 11 runs passed, ``test=byte_lanes`` passed with seeds 1 to 12 and failed on release 1.0 at the same writes. In a Verilator build of our own it passed with seeds 1 to 16. The draw with ``--seed 2`` was not repeated.

Not run
-------

* Gate-level simulation, equivalence and every layout check on the ECO. No whole sign-off was run.
* The tile's mutants and coverage checks.
* The earlier ten runs under signoff on release 1.0. They were run on it in Verilator and in the four-state simulator, and passed.
