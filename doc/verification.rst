Groutite-ZPE verification
=========================

The design is checked against a bit-exact reference model in Python (``model/zpe_model.py``), written from the plan and the interface note before the RTL. The model covers the lane, the bias unit and the bins at transaction level, with exact rational arithmetic for the bias. Its own tests (``python3 -m pytest model``) hold hand-worked cases at the rounding ties, the clamp edges, the saturation limits, FP32 subnormals, zero, infinities and NaN in the bias registers, and the two cases of design review finding R2.

Testbench
---------

The self-checking testbench ``tb/zpe_tb.sv`` was written from the interface note and the plan by an engineer who did not write the RTL. It drives the block only at its ports and models the bins, the configuration bound to each bin, the credits and the registers itself. Every beat is checked whole, must leave exactly 17 cycles after its request, and the result outputs must hold between beats.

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

The bench's cycle bounds for a compute reset come from the plan's synchronizer and two reset stages. Transfers and old results are allowed up to the 4th ``clk`` edge after ``rst_n`` is first sampled low. Both ready outputs must be 0 from the 5th edge until the 3rd edge after ``rst_n`` is sampled high.

Known limits of the bench:

* A marker that arrives when the bin already holds 512 records is not tested against ``prim_overflow``.
* ``COMMIT`` bit 1 alone is tested only while ``config_lost`` is already 0.
* After ``hresetn`` cuts off a commit, the bench waits 60 ``hclk`` cycles and then takes the commit as landed.
* A ``STATUS`` read that is already waiting when a compute reset arrives may end OKAY or ERROR. The bench accepts either, as long as the bus transfer completes.

Surviving mutants
-----------------

With the default draw the tile's benches catch 29 of 30 mutants and 16 of 20 in control logic, and the top's 29 of 30 and 20 of 20 (``signoff run --only mutants`` at commit b6a9651). Each survivor was given a better test first. Those that remain change nothing that the ports show, as far as we can tell:

* Tile 6 and 108 change a reset default of the tiles' configuration. The top sends a configuration beat before the first request after every compute reset, and the beat rewrites every field, so a default is never used.
* Tile 104 changes the quad-table load. The same statement stuck at 0 is caught, so this one most likely shows only between a reset beat and the next configuration beat, like the two above. This is inferred from the runs, not proved.
* Tile 102 holds the tiles' chain reset at 0. Requests already in a tile then finish, which the interface allows in the 16 cycles after a compute reset.
* Tile 93 adds an entry into deskew stage 0 in every column. The tile's own entry stage takes its input from the lanes, so the extra copy never reaches the output.
* Top 0 marks a Booth digit of magnitude 0 as negative. Negating zero gives zero in the 42-bit sum, so the mutant is exact. 44 more random runs did not catch it.

Sign-off checks
---------------

The project's sign-off is the installed ``signoff`` command, configured in ``signoff/zpe.toml`` and ``signoff/zpe_tile.toml``. The tile has no bench of its own. It is tested where it stands, through all 16 instances in the top's bench. CI runs ``lock``, ``design``, ``bench`` and ``mutants`` at both levels. The figures of each run are in ``runs/``.

In the whole runs of ``make signoff`` (run signoff-01) every check passed at both levels. What those checks leave out,
as they print it:

* The top's ``rtl`` comparison settles 27,306 of its 27,376 compare points by proof. The other 70, the high bits of
  the bias unit's product register (``u_prim.u_bias.s3_product_high``), rest on 20,000 random cycles. The bench's
  ``test=bias`` checks every beat of the bias unit against the reference model at RTL and on the netlists, but
  neither is a proof of those 70 points.
* Both ``equiv`` and ``rtl`` compare with ``scan_en`` at 0, and leave out the scan outputs; the chains are flushed
  by ``make checks`` instead.
* The top's timing reads the tiles through their Liberty views, and the SRAMs through a typical-only view. Flat
  timing in ``make checks`` reads each tile's netlist and SPEF instead.
* DRC reads a fifth of the top's 10 um windows (250 of 1,250), chosen by the check, and 36 of the tile's 60.

