Fabric reset test on release 1.3 and on release 1.4
===================================================

``zpe_fabric_reset_tb`` is an extra bench of the top (``signoff/zpe.toml``) for design review finding R11. Each run makes 200 trials. Before each trial ``hclk`` is shifted against ``clk`` by a random part of a ``clk`` cycle, since at 909.1 ps the two clocks are locked 2:1. ``hresetn`` then falls for 1 to 4 ``hclk`` cycles, most often one cycle after a commit or compute read has raised its request, and a ``COMMIT`` write, a second one behind it, a counter or ``STATUS`` read, or a staging access follows in cycle 0 to 3 after release. Records and requests flow all the while, so both counters reach about 9,000 and cross every carry of their low byte many times. Every record is a flat plane just below 1.0 and every commit writes its own ``ZMAX``, so each result shows which commit its bin took.

The bench checks at the ports alone:

- ``COMMIT`` never reads 1 after 0 unless a commit was written or ``hresetn`` came in between.
- Every bin takes a commit that started before it did, in order, and none older than the newest one seen to land.
- A counter read returns a count that the counter had at some ``clk`` edge between its address and data phases, successive reads never go down, and compute read data does not move in the last ``hclk`` cycle of the transfer, where a master could sample it half old and half new.
- Staging, ``ID`` and ``COMMIT`` accesses take no wait state, also in the first cycle after release, and no transfer ends with ERROR.

A commit that ``hresetn`` cut off may land once with its own values or not at all, as the interface note allows.

On release 1.3 the second snapshot of a torn counter read always completed before the data phase's edge in RTL simulation, so the value returned lay inside its window. The defect shows at the ports only as read data that moves in the transfer's last cycle, which the hold check catches.

Runs
----

``make fabric-reset-test`` runs the four sign-off runs in the simulator on ``rtl/`` and on a copy with release 1.3's register slave (``rtl/base/zpe_ahb.sv``):

.. code-block:: text

   +test=commit +period_ns=0.8 +hclk_period_ns=1.8182 +seed=1: rtl pass, mutant fail (exit 1)
   ERROR at 450.195 ns: COMMIT reads 1 after 0 with no commit written in between (commit 12, 5 fabric resets)
   +test=counter +period_ns=0.8 +hclk_period_ns=1.8182 +seed=1: rtl pass, mutant fail (exit 1)
   +test=commit +period_ns=0.9091 +hclk_period_ns=1.8182 +seed=1: rtl pass, mutant fail (exit 1)
   +test=counter +period_ns=0.9091 +hclk_period_ns=1.8182 +seed=1: rtl pass, mutant fail (exit 1)
   ERROR at 359.328 ns: read of 08c: ahb_hrdata moved from 000000be to 000000c0 in the last cycle of the transfer, ending at 359.328 ns

The same runs in Verilator, as sign-off builds the bench, fail on release 1.3 in each entry and pass on ``rtl/`` in 3.8 s together. Over seeds 1 to 12 all 48 runs passed on ``rtl/`` and all 48 failed on release 1.3, each with at least three errors. The thinnest was seed 1 of ``test=commit`` at 800 ps, where a single cut-off commit gave two errors.

.. list-table::
   :header-rows: 1

   * - Run
     - ``rtl/``
     - Release 1.3
   * - ``test=commit``, 800 and 1818.2 ps
     - PASS, 1.1 s
     - FAIL: ``COMMIT reads 1 after 0 with no commit written in between (commit 149, 60 fabric resets)``
   * - ``test=counter``, 800 and 1818.2 ps
     - PASS, 1.2 s
     - FAIL: ``read of 088: ahb_hrdata moved from 0000017e to 00000181 in the last cycle of the transfer``
   * - ``test=commit``, 909.1 and 1818.2 ps
     - PASS, 0.7 s
     - FAIL: ``COMMIT reads 1 after 0 with no commit written in between (commit 13, 4 fabric resets)``
   * - ``test=counter``, 909.1 and 1818.2 ps
     - PASS, 0.7 s
     - FAIL: ``read of 08c: ahb_hrdata moved from 000000b3 to 000000b6 in the last cycle of the transfer``

The bench's other checks were seen to fail on three altered copies of the RTL, outside the repository: a counter read two low, a staging access held in wait states after release, and every other commit dropped, which the count window, the wait-state check and the commit order caught. The ``config_lost`` check fired in the probe below. ``make checks`` runs the four sign-off runs on the final netlists with the kit's cell models (``check-fabric-reset-netlist``): each passes in about 5 s, and each fails on the base's netlist, release 1.3's, with the errors above.

After the review
----------------

The review of the change found that no trial read ``COMMIT`` in the first three cycles after release, so a slave that held the commit busy for one cycle passed (design review, K1). A third of the commit trials now read ``COMMIT`` three times right behind the release, a read in the first cycle must give 1, and a ``COMMIT`` write must take at least two wait states in the first cycle and one in the second. ``make fabric-reset-test`` again passes every run on ``rtl/`` and fails every run on release 1.3's register slave, now first on these checks, since release 1.3 answers at once:

.. code-block:: text

   +test=commit +period_ns=0.8 +hclk_period_ns=1.8182 +seed=1: rtl pass, mutant fail (exit 1)
   ERROR at 73.869 ns: read of 080 in the first cycle after hresetn gives 00000000
   +test=counter +period_ns=0.8 +hclk_period_ns=1.8182 +seed=1: rtl pass, mutant fail (exit 1)
   ERROR at 690.171 ns: write of 080 in cycle 1 after hresetn took 0 wait states
   +test=commit +period_ns=0.9091 +hclk_period_ns=1.8182 +seed=1: rtl pass, mutant fail (exit 1)
   +test=counter +period_ns=0.9091 +hclk_period_ns=1.8182 +seed=1: rtl pass, mutant fail (exit 1)
   ERROR at 359.328 ns: read of 08c: ahb_hrdata moved from 000000be to 000000c0 in the last cycle of the transfer, ending at 359.328 ns

``rtl/`` passed all four runs at seeds 1 to 6. The review's altered slaves, holding the commit busy for one cycle, reading ``COMMIT`` from ``commit_busy``, or holding both handshakes for one cycle, each fail at both clock pairs. One holding three cycles passes. The final netlists pass and release 1.3's netlist fails each run in ``make checks`` of run signoff-08.

Compute reset probe
-------------------

``+test=compute_cut`` is the same bench with ``rst_n`` low for 3 to 4 ``clk`` cycles in place of ``hresetn``, to see whether a reset of the compute side leaves the same pattern. It is not a sign-off run. ``make compute-reset-probe`` fails on ``rtl/`` at both clock pairs, and ``tb/pending`` lists it (row ``compute-reset-cut``):

.. code-block:: text

   compute-reset-probe: fails at 0.8 ns
   ERROR at 1459.185 ns: COMMIT reads 1 after 0 with no commit written in between (commit 7, 0 fabric resets)
   ERROR at 1802.787 ns: read of 088: ahb_hrdata moved from 00000059 to 00000000 in the last cycle of the transfer, ending at 1802.787 ns
   ERROR at 2181.200 ns: bin 242, started at 2154.000 ns, evaluates to depth 0000ffff, which fits no configuration from commit 9 of 2144.400 ns (ZMAX 00a00000) on (depth 00000140)
   compute-reset-probe: fails at 0.9091 ns

Seeds 1 to 6 at both pairs showed all three kinds in every run. A commit that the compute domain landed just before the reset, while ``COMMIT`` still read 1, is erased by the reset and not applied again. The acknowledge falls in the reset and a second one follows it, so ``COMMIT`` reads 1, 0, 1 for one commit. After the reset the compute domain takes the snapshot again while the slave completes on the earlier acknowledge. No read returned a count outside its window. Release 1.4 does not change this, and the interface note lists it under "Reset of one domain".
