make signoff from a clean checkout, beside the specification lock
=================================================================

``make signoff`` again, at commit 68028bc, in a fresh clone whose parent folder holds the specification lock, so that
``signoff run`` compared it, with an empty ``build/`` and ``THREADS=8`` on 15 cores. Nothing else ran beside it.
Between 961ec11 (run signoff-01) and 68028bc only a run record changed.

Run time: 1:34:14 (5,654 s) from start to end.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make tile top``
     - 8.7 minutes
     - exit 0
   * - ``signoff run signoff/zpe_tile.toml -j 8 --record``
     - 1,401 s
     - SIGNOFF PASS: 26 passed (lock among them); not applicable: frozen, macros, antenna, rebuilt, levels, goals,
       faults, record
   * - ``signoff run signoff/zpe.toml -j 8 --record``
     - 3,619 s
     - SIGNOFF PASS: 29 passed (lock and drc among them); not applicable: frozen, antenna, rebuilt, faults, record
   * - ``make checks``
     - 111 s
     - 9 passed, 0 failed

Every figure of both sign-off reports equals that of signoff-01 but the RTL simulation's run time, and so do the own
checks' figures (flat setup +23.8 ps at SS, hold +5.4 ps at FF) and ``runs/signoff.csv``. The figures by mode and
corner are listed in the record of signoff-01.
