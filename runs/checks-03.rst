Own checks on release 2.0's layout, with the handshake bench at its own crossing delays
=======================================================================================

Run on 2026-12-23 on a new machine. ``build/`` was a link to an empty folder. ``make tile THREADS=8`` and ``make top THREADS=8`` rebuilt both levels from main at c7e660b, in 63 s and 121 s. The rebuilt final DEF, GDS and netlist of the top have release 2.0's SHA-256 sums (``dc528c71d2da...``, ``3a3db7589735...``, ``7b396bb35e3c...``; run signoff-10), and the tile's GDS has release 1.3's (``7a365ce51fec...``). So the checks below ran on release 2.0's layout.

In runs signoff-10 and top-18 the handshake bench's layout runs took fixed delays from the make file, which were release 1.5's layout's (commit 157.6 + 234.1 ps, status 162.3 + 194.3 ps). They now read each handshake's r and a from the crossing-bound report of the layout being checked (commits 0274edf and 4bc3daf). ``make checks THREADS=8`` then ran twice: first on the working tree that those two commits recorded, and again at commit 0eebe93 with a clean tree, in 188 s. Both passed 14 of 14. In the second run the layout's runs were not redone, since neither their delays nor their sources had changed. The lines below are from the first run, and the fault runs were made in both.

.. code-block:: text

   PASS timing (34 s)            func SS setup +29.8 ps, func FF hold +6.0 ps; clk insertion 383.0 to 481.2 ps,
                                 skew 34.3 ps, spread 98.2 ps latest late against earliest early
   PASS scan-top (3 s)           chains 0 to 7: 7,264 (0 and 4) or 7,272 flops; 8: 2,399; 9: 2,400; 10: 572
   PASS crossing-bound (1 s)
       commit: request 169.9 ps, acknowledge 182.1 ps
         clk 800.0 ps, hclk 1818.2 ps: 2 hclk - 3 clk - r - a = +884.4 ps
         clk 909.1 ps, hclk 1818.2 ps: 2 hclk - 3 clk - r - a = +557.1 ps
       status: request 175.1 ps, acknowledge 158.8 ps
         clk 800.0 ps, hclk 1818.2 ps: 2 hclk - 3 clk - r - a = +902.5 ps
         clk 909.1 ps, hclk 1818.2 ps: 2 hclk - 3 clk - r - a = +575.2 ps
       crossing bound: PASS
   PASS handshake-delay
       measured_800: pass, expected pass, 3.7 s, +commit_request_ns=0.1699 +commit_acknowledge_ns=0.1821 +status_request_ns=0.1751 +status_acknowledge_ns=0.1588
       measured_909: pass, expected pass, 3.4 s, (the same delays)
       bound_800: pass, expected pass, 3.8 s, +request_ns=0.59320 +acknowledge_ns=0.59320
       bound_909: pass, expected pass, 3.7 s, +request_ns=0.42955 +acknowledge_ns=0.42955
       over_800: fail, expected fail, 4.1 s; ERROR ... read of 084 ...: the snapshot changed ..., in the last cycle
       over_909: fail, expected fail, 2.6 s; ERROR ... read of 088 ...: the snapshot changed ..., in the last cycle
       release_800: fail, expected fail, 0.1 s, (the layout's delays); ERROR ... read of 08c ... returns the snapshot of 416.800 ns
       release_909: fail, expected fail, 0.1 s, (the layout's delays); ERROR ... read of 08c ... returns the snapshot of 415.870 ns
     handshake-delay-faults: the layout's runs on bad reports
       tests/cases/crossings/over_bound.txt (status 670.0 + 670.0 ps, 103.6 ps over the bound at 800 ps, 430.9 ps at 909.1 ps):
         measured_800: fail, expected pass; ERROR at 129102.913 ns: read of 088 ...: the snapshot changed ...
         measured_909: fail, expected pass; ERROR at 11338.327 ns: read of 08c ...: the snapshot changed ...
       tests/cases/crossings/unparsed.txt:1: unparsed line: 'commit: request 169.9ps, acknowledge 182.1 ps'
       cannot read build/handshake_delay_test_faults/missing/bound.txt
   ci: 14 passed, 0 failed

The other eleven checks passed as in run signoff-10: hold buffers, Vt mix, utilization, tile links, the tile's scan, reset from X on both netlists, the crossing bound's bad input, the fabric reset bench on the final netlists, and the final netlist EQUIVALENT to ``rtl/``.

Commit handshake over the bound
-------------------------------

Before the bad report above was settled on, a first one put the commit handshake, not the status read, over the bound (670.0 + 670.0 ps), and the layout's runs passed it. Probes with the status read at the layout's delays and the commit's r and a changed, by ``make build/hsprobe/NAME/measured_800.txt build/hsprobe/NAME/measured_909.txt HANDSHAKE_DELAY_TEST=build/hsprobe/NAME HANDSHAKE_REPORT=REPORT`` and, for other seeds, the simulator on the same file list with ``+seed=N``:

.. list-table::
   :header-rows: 1

   * - Commit r + a
     - Over the bound at 800 / 909.1 ps
     - Layout's runs
   * - 670.0 + 670.0 ps
     - 103.6 / 430.9 ps
     - pass at both clock pairs (seed 1)
   * - 750.0 + 750.0 ps (``tests/cases/crossings/commit_over_bound.txt``)
     - 263.6 / 590.9 ps
     - pass at both clock pairs, seeds 1 to 7
   * - 1000.0 + 340.0 ps
     - 103.6 / 430.9 ps
     - pass at both clock pairs (seed 1)
   * - 790.0 + 790.0 ps
     - 343.6 / 670.9 ps
     - fail at both: "COMMIT reads 1 again after 0"

So the bench does not fail with the commit handshake alone up to at least 264 ps over the bound. This is listed in ``tb/pending`` and the verification note. It was not traced whether the bench misses the phase that needs the bound or the bound is loose for the commit. Release 2.0's commit handshake is 352.0 ps, 557.1 ps under the bound at 909.1 ps.
