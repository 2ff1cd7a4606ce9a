Make signoff of release 1.3
===========================

``make signoff`` at 545c226 in a fresh clone whose parent folder holds the specification lock, with an empty
``build/`` (a link to an empty folder) and ``THREADS=8`` on 15 cores. The main figures had been recorded beforehand on
the development build: a whole run of the tile with ``--record`` (SIGNOFF PASS, 27 checks) and
``signoff run signoff/zpe.toml --record --only bench,size,placement,routing,power,slack,exceptions,constrained,sdc,goals``.
The clean build's tile and top DEF and GDS have the same SHA-256 as the development build's (tile
``9b08cb544f52...`` and ``7a365ce51fec...``, top ``3bb5565d5abe...`` and ``15170c46b841...``). The top's second DRC
draw (run drc-02) ran beside this run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make tile top``
     - 5 minutes
     - exit 0; floorplan and strip checks passed
   * - ``signoff run signoff/zpe_tile.toml -j 8 --release``
     - 1,471 s
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/zpe.toml -j 8 --release``
     - 2,966 s
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``make checks``
     - 120 s
     - 9 passed, 0 failed

The whole call took 4,908 s.

.. code-block:: text

   PASS  power        4 of 4 items passed, 595 s
           note: each zpe_tile counts with the 14.51 mW of its own run
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2956 s
           note: the deck ran on 276 of the die's 1378 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 737 s
           note: not a full proof: 70 of 27412 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1388 s
           note: survivor 0 (all): rtl/zpe_booth_recoder.sv:24: 'middle & low' stuck at 0
   SIGNOFF PASS zpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures, release 1.2's in brackets (at 909 ps and 1.1 GHz):

===================================  ===================  ===============================
Figure                               tile                 top
===================================  ===================  ===============================
period of clk                        800 ps (909.1)       800 ps (909.1)
power on the workload at TT          14.511 mW (12.571)   278.13 mW for the block (243.39)
setup slack at SS, func              +34.9 ps (+52.9)     +18.1 ps (+29.0)
hold slack at FF, func               +7.8 ps (+4.0)       +8.2 ps (+6.9)
static IR drop                       0.43% (0.41%)        0.93% (0.93%)
utilization, routed                  61.5% (61.1%)        55.5% of the strip (54.7%)
placed cells                         21,703 (21,401)      33,881 (32,779)
synthesized cells                    17,881 (17,708)      17,756 (17,473)
die                                  47.790 x 119.610 um  525.150 x 259.470 um
coverage, lines and branches         100%, 100%           100%, 98.8%
mutants, all and control, own bench  96.7%, 80%           96.7%, 100%
===================================  ===================  ===============================

Slack in ps at SS, TT and FF, TNS 0:

.. code-block:: text

   tile func   setup  +34.9  +108.2  +132.9   hold  +25.1  +14.3  +7.8
   tile shift  setup +2178.8 +2261.2 +2307.7  hold  as func
   top  func   setup  +18.1  +101.7  +143.9   hold  +31.5  +17.8  +8.2
   top  shift  setup +1866.5 +2066.0 +2176.0  hold  as func
   flat func   setup  +21.5 at SS, +156.0 at FF   hold +25.7 at SS, +8.0 at FF
   flat shift  setup +1842.9 at SS, +2160.0 at FF hold as func

Flat timing (``make checks``): clock insertion from the corner pin 391.7 to 494.7 ps at SS (limit 595 ps), 38.1 ps
between the late arrivals. Hold buffers: tile 1,306 (3.18%), top 3,711 (7.11%), every one of the top's SLVT. SLVT:
tile 11.5%, top 27.4%. Spare cells: tile 252 (0.99% of its cells and taps), strip 336 (1.07%). Tile links: 5,534 nets,
at most 0.036 um over their pin distance. Sign-off's clock figures at the top: latency 444.4 ps, skew 27.7 ps, port
skew 17.2 ps. The workload's energy is 218.2 nJ over 784.4 ns at 1.25 GHz, 2.32 pJ a sample.
