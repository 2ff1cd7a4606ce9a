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

Not run
-------

* Gate-level simulation, equivalence and every layout check on the ECO. No whole sign-off was run.
* The tile's mutants and coverage checks.
* The earlier ten runs under signoff on release 1.0. They were run on it in Verilator and in the four-state simulator, and passed.
