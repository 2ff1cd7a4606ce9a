Make signoff of release 1.2
===========================

``make signoff`` at 5219e65 in a fresh clone whose parent folder holds the specification lock, with an empty ``build/`` (a link to an empty folder) and ``THREADS=8`` on 15 cores. The main figures had been recorded at 3d2ce15 on the development build: a whole run of the tile with ``--record`` (SIGNOFF PASS, 27 checks, 1,346 s at 6 cores) and ``signoff run signoff/zpe.toml --record --only bench,size,placement,routing,power,slack,exceptions,constrained,sdc,goals``. The clean build's tile DEF and GDS have the same SHA-256 as the development build's (``8a39a3b346f5...`` and ``0cef50fa624c...``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make tile top``
     - 9 minutes
     - exit 0; floorplan and strip checks passed
   * - ``signoff run signoff/zpe_tile.toml -j 8 --release``
     - 949 s
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/zpe.toml -j 8 --release``
     - 2,754 s
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``make checks``
     - 91 s
     - 9 passed, 0 failed

The whole call took 4,127 s.

.. code-block:: text

   PASS  power        4 of 4 items passed, 511 s
           note: each zpe_tile counts with the 12.57 mW of its own run
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2746 s
           note: the deck ran on 276 of the die's 1378 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 683 s
           note: not a full proof: 70 of 27414 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1228 s
           note: survivor 0 (all): rtl/zpe_booth_recoder.sv:24: 'middle & low' stuck at 0
   SIGNOFF PASS zpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures, release 1.1's in brackets:

===================================  ===================  ===============================
Figure                               tile                 top
===================================  ===================  ===============================
power on the workload at TT          12.571 mW (14.624)   243.39 mW for the block (284.5)
setup slack at SS, func              +52.9 ps (+36.3)     +29.0 ps (+28.0)
hold slack at FF, func               +4.0 ps (+6.6)       +6.9 ps (+3.5)
static IR drop                       0.41% (0.39%)        0.93% (1.08%)
utilization, routed                  61.1% (60.4%)        54.7% of the strip (54.4%)
placed cells                         21,401 (22,917)      32,779 (32,049)
synthesized cells                    17,708 (19,387)      17,473 (17,358)
die                                  47.790 x 119.610 um  525.150 x 259.470 um
coverage, lines and branches         100%, 100%           100%, 98.8%
mutants, all and control, own bench  96.7%, 80%           96.7%, 100%
===================================  ===================  ===============================

Flat timing (``make checks``): setup +32.8 ps at SS and +221.3 ps at FF, hold +20.6 and +6.4 ps, shift setup +1820.0 and +2151.8 ps. Clock insertion from the corner pin 390.8 to 489.9 ps at SS (limit 595 ps), 36.4 ps between the late arrivals. Hold buffers: tile 1,280 (3.27%), top 3,343 (6.36%). SLVT: tile 11.1%, top 5.8%. Tile links: 5,534 nets, at most 0.036 um over their pin distance.
