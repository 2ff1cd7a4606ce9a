Deskew ring, the surviving enable mutants
=========================================

Tile mutants 102 and 109 of release 1.2's draws survive the locked benches, and the equivalence tool left 102 undecided at column 0 (verification notes, section "Release 1.2 draws"). Mutant 102 writes a ring entry in every cycle in which the pointer stands at it, valid beat or not. Mutant 109 also writes the entries in column 7, which reads none. Both were run through the ring proof of run ring-01, with the kept patches applied to the copy of ``rtl/``:

* ``make THREADS=4 ring-proof RING_PATCH=tests/cases/mutants/survivor_tile_102.patch``
* ``make THREADS=4 ring-proof RING_PATCH=tests/cases/mutants/survivor_tile_109.patch``

Each patched ring was proved equal to release 1.1's deskew line at every column. Run ring-01 proves the unpatched ring equal to the same line under the same conditions, so each mutant acts as the RTL at every column, from the chain reset on and with the strap held.

.. list-table::
   :header-rows: 1

   * - Column
     - 102, s
     - 109, s
   * - 0
     - 403
     - 445
   * - 1
     - 180
     - 465
   * - 2
     - 212
     - 285
   * - 3
     - 205
     - 106
   * - 4
     - 120
     - 100
   * - 5
     - 51
     - 53
   * - 6
     - 19
     - 12
   * - 7
     - 5
     - 6
   * - all, PASS
     - 20 min 2 s
     - 24 min 41 s

The runs went one after the other at 4 threads, the second under a heavier load from other work on the machine. The proof is of RTL, at the reduced width of run ring-01, and the lanes are free inputs. The mutants check counts survivors by the benches alone, so both stay survivors in its figures.
