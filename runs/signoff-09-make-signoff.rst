Make signoff of release 1.5
===========================

``make signoff`` at 5280af0 in a fresh clone whose parent folder holds the specification lock, with an empty
``build/`` (a link to an empty folder) and ``THREADS=8`` on 15 cores. The top's main figures had been recorded
beforehand on the development build (``signoff run signoff/zpe.toml --record``), and the tile's stand from release
1.3. The clean build's base matched release 1.3's sums (``build/zpe/base/release-1.3.txt``), its release 1.4 stage
release 1.4's (``build/zpe/release-1.4/release-1.4.txt``), and its final DEF, GDS and netlist have the development
build's SHA-256 (top ``1a0b39ae7efb...``, ``1604c3e35477...`` and ``85073de6c8d5...``; tile ``9b08cb544f52...`` and
``7a365ce51fec...``, as in releases 1.3 and 1.4). CI ran beside it (run ci-10).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make tile top``
     - about 11 minutes
     - exit 0; base equal to release 1.3, release 1.4 stage equal to release 1.4, both metal stages with 0 router violations and 0 changed cells, floorplan and strip checks passed
   * - ``signoff run signoff/zpe_tile.toml -j 8 --release``
     - 1,761 s
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/zpe.toml -j 8 --release``
     - 2,886 s
     - SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt, faults
   * - ``make checks``
     - 749 s
     - 16 passed, 0 failed

The whole call took 6,042 s.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 230 s
   PASS  gatesim      24 of 24 items passed, 577 s
   PASS  power        4 of 4 items passed, 607 s
   PASS  rtl          7 of 7 items passed, 628 s
           note: not a full proof: 69 of 27416 compare points rest on 20000 random cycles
   PASS  lvs          7 of 7 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 1201 s
           note: survivor 0 (all): rtl/zpe_booth_recoder.sv:24: 'middle & low' stuck at 0
   PASS  drc          3 of 3 items passed, 2877 s
           note: the deck ran on 276 of the die's 1378 windows; --seed draws others
           note: 172137 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zpe: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check compared the final layout with release 1.4's: 0 changes in ports, pins, pin order, outline,
placement, base layers and clock tree, with 8 nets rerouted and no cell added, removed, resized or moved. The
gate-level runs of sign-off are the locked testbench's. The coverage and mutants checks run the fabric reset bench's
twelve runs in Verilator beside it, and ``make checks`` runs them on the final, release 1.4 and release 1.3 netlists.

.. code-block:: text

   PASS timing (81 s)
   PASS hold-buffers (3 s)
   PASS vt (1 s)
   PASS utilization (10 s)
   PASS tile-links (4 s)
   PASS scan-tile (1 s)
   PASS scan-top (5 s)
   PASS reset-x (7 s)
   PASS reset-x-netlist (92 s)
   PASS base-layers (73 s)
   PASS eco-netlist (15 s)
   PASS eco-faults (132 s)
   PASS fabric-reset-netlist (280 s)
   PASS top-equivalence (23 s)
   PASS crossing-bound (3 s)
   PASS handshake-delay (19 s)
   ci: 16 passed, 0 failed

Figures, release 1.4's in brackets:

===================================  ===================  ===============================
Figure                               tile                 top
===================================  ===================  ===============================
power on the workload at TT          14.511 mW (same)     278.133 mW for the block (278.133)
setup slack at SS, func              +34.9 ps (same)      +18.1 ps (+18.1)
hold slack at FF, func               +7.8 ps (same)       +8.1 ps (+8.1)
static IR drop                       0.43% (same)         0.93% (0.93%)
placed cells                         21,703 (same)        33,881 (33,881)
synthesized cells                    17,881 (same)        17,758 of rtl/ (17,611; the base 17,756)
wire length                                               311,284 um (311,191)
coverage, lines and branches         100%, 100%           100%, 98.7% (98.8%)
mutants, all and control, own bench  96.7%, 80%           96.7%, 100%
===================================  ===================  ===============================

Slack in ps at SS, TT and FF, TNS 0: top func setup +18.1, +101.9, +144.0 and hold +31.5, +17.8, +8.1; top shift
setup +1866.4, +2066.0, +2176.0; tile as in release 1.3. Flat timing in ``make checks`` at 800 ps: setup +24.3 ps at
SS and +155.7 ps at FF, hold +25.7 ps at SS and +7.7 ps at FF, clock insertion 391.7 to 494.7 ps and skew 38.2 ps at
SS. The crossing bound: +517.3 ps at 909.1 ps and +844.6 ps at 800 ps.

Not run in this build: the second DRC draw (run drc-02 read release 1.3's layouts), and the power estimate of the
1.1 GHz grade, which ran on the development build's final layouts, byte for byte the same (253.5 mW, top 21.294 mW).
