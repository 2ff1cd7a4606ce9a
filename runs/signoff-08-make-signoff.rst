Make signoff of release 1.4
===========================

``make signoff`` at d2194fc in a fresh clone whose parent folder holds the specification lock, with an empty
``build/`` (a link to an empty folder) and ``THREADS=8`` on 15 cores. The top's main figures had been recorded
beforehand on the development build (``signoff run signoff/zpe.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,sdc,goals``), and the tile's stand from release 1.3.
The clean build's base matched release 1.3's sums (``build/zpe/base/release-1.3.txt``), and its final DEF and GDS have
the development build's SHA-256 (top ``82e44bbd9c12...`` and ``0f6025d38bd4...``, tile ``9b08cb544f52...`` and
``7a365ce51fec...``). CI ran beside it (run ci-09).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make tile top``
     - about 10 minutes
     - exit 0; base equal to release 1.3, metal stage with 0 router violations and 0 changed cells, floorplan and strip checks passed
   * - ``signoff run signoff/zpe_tile.toml -j 8 --release``
     - 1,514 s
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/zpe.toml -j 8 --release``
     - 3,160 s
     - SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt, faults
   * - ``make checks``
     - 411 s
     - 15 passed, 0 failed

The whole call took 5,621 s.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 184 s
   PASS  power        4 of 4 items passed, 512 s
   PASS  gatesim      24 of 24 items passed, 603 s
   PASS  lvs          7 of 7 items passed, 782 s
   PASS  rtl          7 of 7 items passed, 846 s
           note: not a full proof: 70 of 27416 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1458 s
           note: survivor 0 (all): rtl/zpe_booth_recoder.sv:24: 'middle & low' stuck at 0
   PASS  drc          3 of 3 items passed, 3149 s
           note: the deck ran on 276 of the die's 1378 windows; --seed draws others
           note: 172128 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zpe: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check compared the final layout with the base: 0 changes in ports, pins, pin order, outline, placement,
base layers and clock tree, with 12 nets rerouted and no cell added, removed, resized or moved. The gate-level runs of
sign-off are the locked testbench's; ``make checks`` runs the fabric reset bench on the final netlists.

Figures, release 1.3's in brackets:

===================================  ===================  ===============================
Figure                               tile                 top
===================================  ===================  ===============================
power on the workload at TT          14.511 mW (same)     278.133 mW for the block (278.132)
setup slack at SS, func              +34.9 ps (same)      +18.1 ps (+18.1)
hold slack at FF, func               +7.8 ps (same)       +8.1 ps (+8.2)
static IR drop                       0.43% (same)         0.93% (0.93%)
placed cells                         21,703 (same)        33,881 (33,881)
synthesized cells                    17,881 (same)        17,611 of rtl/ (17,756 of the base)
wire length                                               311,191 um (311,149)
coverage, lines and branches         100%, 100%           100%, 98.8%
mutants, all and control, own bench  96.7%, 80%           96.7%, 100%
===================================  ===================  ===============================

Slack in ps at SS, TT and FF, TNS 0:

.. code-block:: text

   tile func   setup  +34.9  +108.2  +132.9   hold  +25.1  +14.3  +7.8
   tile shift  setup +2178.8 +2261.2 +2307.7  hold  as func
   top  func   setup  +18.1  +101.9  +143.9   hold  +31.5  +17.8  +8.1
   top  shift  setup +1866.5 +2065.9 +2176.0  hold  as func
   flat func   setup  +21.5 at SS, +156.0 at FF   hold +25.7 at SS, +8.0 at FF
   flat shift  setup +1842.9 at SS, +2160.0 at FF hold as func

``make checks`` also passed the metal ECO's own checks: the base layers, the netlist against the edit list, both on
bad inputs, the fabric reset bench on the final netlists and on release 1.3's, the final netlist's proof against
``rtl/`` and the crossing bound (+548.0 ps at 909.1 ps). Sign-off's clock figures at the top: latency 444.4 ps, skew
27.7 ps, port skew 17.2 ps.
