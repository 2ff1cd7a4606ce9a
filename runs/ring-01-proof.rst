Deskew ring, sequential proof against release 1.1's line
========================================================

The equivalence tool left the tile undecided against release 1.1, because the ring's seven entries do not pair with the eight stages of release 1.1's deskew line (verification notes, section "Comparison with release 1.1"). The two deskew sections are now proved equal by a sequential proof in SymbiYosys, at every column, with ``make THREADS=4 ring-proof``. The rest of the tile is the same text in both releases: ``zpe_tile.sv`` differs only from the deskew section on, and the lanes, the package and the clock gate do not differ at all.

Method
------

Release 1.1's tile is read from git at 1e7b22a with its ``eco/`` patch, and the tile under test from a copy of ``rtl/``. Each is elaborated from its own sources and cut at the lanes' outputs, which become free inputs in every cycle. The chain register, the lane valids and the deskew section stay, and the registers that both tiles share are merged into one copy. The miter holds the strap at the column, ``scan_en`` low, and the chain reset for the first two cycles, and it asserts that ``own_*``, ``pass_*`` and ``chain_out`` agree in every cycle. Every register starts at 0. The clock gates are modelled as a latch and an AND, and the gated clocks are kept as clocks (``multiclock on``), so the gates' own timing is part of the proof. ABC's ``pdr`` engine proves each column.

Only the two end bits of each word (``lane_depth``, ``lane_mask``, ``up_depth``, ``up_mask``) are free, and the bits between them are held at 0. Results are only moved, never combined, and no data bit reaches the control, so every bit takes the path of an end bit. A word that is shifted or cut short on its way would show at an end. After the merge the miter holds 50 word-level registers and 17 latches.

Results
-------

The proof ran at c12d705 on 4 threads, one column after the other, in 18 min 34 s. Each column ended as column 0 did:

.. code-block:: text

   engine_0: Property proved.  Time =   377.25 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

.. list-table::
   :header-rows: 1

   * - Column
     - Wait, cycles
     - Verdict
     - Time, s
   * - 0
     - 7
     - PASS
     - 383
   * - 1
     - 6
     - PASS
     - 213
   * - 2
     - 5
     - PASS
     - 224
   * - 3
     - 4
     - PASS
     - 114
   * - 4
     - 3
     - PASS
     - 99
   * - 5
     - 2
     - PASS
     - 48
   * - 6
     - 1
     - PASS
     - 19
   * - 7
     - bypass
     - PASS
     - 6

Earlier runs of the whole tile at full width, without the cut, gave no answer at column 0: ``pdr`` was stopped after 25 minutes, and a k-induction of depth 24 after 27 minutes.

Failing cases
-------------

``make THREADS=4 ring-proof RING_PATCH=tests/cases/ring_wraps_at_8.patch`` applies a ring whose write pointer wraps at 8 instead of 7 to the copy of ``rtl/``. The target failed at column 0 after 20 s, with a counterexample in which ``own_mask`` differs:

.. code-block:: text

   engine_0: ##   0:00:00  Assert failed in ring_miter: ring_miter.sv:93.5-93.45 (_witness_.check_15)
   summary:   failed assertion ring_miter._witness_.check_15 at ring_miter.sv:93.5-93.45 step 65
   DONE (FAIL, rc=2)
   ring-proof: column 0 exit 2, not proved

A run with ``RING_TIMEOUT=20``, in a build folder of its own, was killed at column 0 after 20 s and failed the target with exit 124.

What is not covered
-------------------

* The proof compares RTL with RTL. The netlists are compared with the RTL by the synthesis and tile equivalence checks.
* Both designs start from registers at 0. A power-up state in which the two output stages hold different values before their first result is not compared.
* The lanes are free inputs in the proof. Their own equality rests on the sources being the same in both releases.
