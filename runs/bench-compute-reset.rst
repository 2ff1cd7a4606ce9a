Compute reset runs of the fabric reset bench
============================================

Release 1.4's probe ``+test=compute_cut`` cut the commit and status handshakes with a short ``rst_n`` and failed on ``rtl/`` (design review, R12). The interface note now states the outcome at each phase of each handshake (section "A compute reset and the handshakes"), and ``tb/zpe_fabric_reset_tb.sv`` checks them at the ports in four more sign-off runs, ``test=compute_commit`` and ``test=compute_counter`` at ``clk`` 800 and 909.1 ps with ``hclk`` at 1818.2 ps. The probe's name stays as an alias that alternates the two, and no run keeps its old expectations. Two further runs, ``test=both_resets`` and ``test=sticky``, came from the bench's own list of what it left out. The verification note describes what each run checks.

Release 1.4
-----------

All four compute runs fail on release 1.4's RTL (d2194fc) and on its final netlist. The first errors:

.. code-block:: text

   RTL, compute_commit 0.8:      read of 08c: ahb_hrdata moved from 00000083 to 00000000 in the last cycle of the transfer
                                 COMMIT reads 1 after 0 with no commit written in between (commit 35, 0 fabric resets)
   RTL, compute_commit 0.9091:   COMMIT reads 1 after 0 with no commit written in between (commit 40, 0 fabric resets)
   RTL, compute_counter 0.8:     read of 084: ahb_hrdata moved from 000000d0 to 00000001 in the last cycle of the transfer
   RTL, compute_counter 0.9091:  read of 088: ahb_hrdata moved from 00000066 to 00000000 in the last cycle of the transfer
   netlist, compute_commit 0.8:  read of 08c: ahb_hrdata moved from 000000a7 to 00000000 ...
   netlist, compute_commit 0.9091: COMMIT reads 1 after 0 with no commit written in between (commit 40, 0 fabric resets)
   netlist, compute_counter 0.8: read of 088: ahb_hrdata moved from 00000076 to 00000000 ...
   netlist, compute_counter 0.9091: read of 088: ahb_hrdata moved from 00000066 to 00000000 ...

``make compute-reset-test`` repeats the RTL half on every call: ``rtl/`` with release 1.4's ``zpe_apply`` and ``zpe_status`` (``rtl/base``) fails all four runs, and ``rtl/`` passes them. ``test=both_resets`` and ``test=sticky`` pass on release 1.4's RTL, since ``hresetn`` mostly cuts the handshake first there.

The fix
-------

On ``rtl/`` with the fix, all twelve runs pass at seeds 1 to 3 (the compute runs at seeds 1 to 4 too), and in Verilator in sign-off's coverage check. On the final netlists of both levels all twelve pass, the compute runs in about 20 to 25 s each (``make checks``, ``check-fabric-reset-netlist``, which also requires release 1.4's netlist to fail the compute runs and release 1.3's to fail ``test=commit`` and ``test=counter``).

Phases met in ``test=compute_commit`` at 800 ps, seed 1, read from the bench's own peek at the handshake on the first edge of the synchronized reset (``+define+ZPE_PHASE_PEEK``, a count only): 121 with the request alone, 184 with the acknowledge high, 104 with it falling and 591 idle. At 909.1 ps the acknowledge was high in 162 trials and falling in 85. Reset lengths at 800 ps: 299 of 3 cycles, 287 of 4, 198 of 5 to 8, 105 of 9 to 16 and 111 of 20 to 40, 197 of them changing on a ``clk`` edge. In ``test=compute_counter`` at 800 ps, 474 reads were taken with the acknowledge high at the reset, 135 with it falling, 272 ended with ERROR, and 774, 63 and 61 compute reads came in the first, second and third cycle after the last ERROR.

``test=both_resets`` at 800 ps, seed 1: 322 trials with both resets falling together, 335 with ``hresetn`` first and 343 with ``rst_n`` first, each released in all three orders; 276 with ``rst_n`` at its minimum of 3 cycles; COMMIT writes, COMMIT reads, compute reads and staging accesses in each of the first six cycles after the later release; 338 byte or halfword writes of ``COMMIT`` without lane 0 and 471 with it.

Wait states after ``hresetn``
-----------------------------

The bench now checks the wait states of a ``COMMIT`` write after ``hresetn`` exactly where the note fixes them. Counting R0 as the first edge that samples ``hresetn`` low and L as the reset's length in cycles, a cut-off acknowledge is low at the slave's synchronizer output from R0 + 3 at the latest, by the bound. A write in cycle n after release takes exactly max(3 - n, 0) wait states when nothing was cut, and max(3 - n, 0) to max(3 - n, 5 - L - n) when a handshake was, one more only after a one-cycle reset. In ``test=commit`` at 800 ps the first write came in cycles 1, 2 and later 8, 0 and 21 times with nothing cut and 40, 22 and 92 times with a handshake cut. The wait states of a compute read after ``hresetn`` depend on the clocks' phase and are checked as a lower bound only.

Bad inputs
----------

Each new check was seen to fail on a scratch copy of ``rtl/`` with one fault:

.. code-block:: text

   settle register skipped during a compute reset:   write of 080 in cycle 1 after a hresetn of 6 cycles took 0 wait states, not 2 to 2 (no handshake cut off)
   COMMIT lane 0 ignored:                            write of 083 of size 1 without lane 0 took 8 wait states
   prim_ready held through reset:                    prim_ready x and quad_ready 0 with rst_n low for 6 clk edges
   quad_range not cleared by a compute reset:        STATUS reads 00000005 after a compute reset, quad_range should be 0 and prim_overflow 0
   bit 1 alone applies the configuration:            bin 14 ... evaluates to depth 00000060, which fits no configuration from commit 2 ...
   bit 1 does not clear:                             STATUS reads 00000054 after a commit with bit 1 alone, quad_range should be 0 ...
   quad_range never set:                             STATUS reads 00000010 after a request past the records, quad_range should be 1 ...

The reset trials bench (``tb/zpe_reset_trials_tb.sv``) fails on a copy whose commit acknowledge holds its value through reset, in 14 of 22 trials (``X on ahb_hrdata 0000000X, address phase 080``), where the specification's reset-from-X bench passes.

Handshake bench with crossing delays
------------------------------------

``make handshake-delay-test``, 10,000 trials a run at seed 1:

.. code-block:: text

   measured_800: pass, expected pass, 8.8 s
   measured_909: pass, expected pass, 10.6 s
   bound_800: pass, expected pass, 9.5 s
   bound_909: pass, expected pass, 7.5 s
   over_800: fail, expected fail, 8.2 s; ERROR at 157436.443 ns: read of 084 from 157430.989 ns, ended at 157436.443 ns: the snapshot changed at 157435.200 ns, in the last cycle
   over_909: fail, expected fail, 8.9 s; ERROR at 8216.821 ns: read of 08c from 8209.549 ns, ended at 8216.821 ns: the snapshot changed at 8216.390 ns, in the last cycle
   release_800: fail, expected fail, 0.5 s; ERROR at 70.363 ns: read of 088 from 59.455 ns: the compute side took 2 snapshots for it
   release_909: fail, expected fail, 0.5 s; ERROR at 70.363 ns: read of 088 from 59.455 ns, ended at 70.363 ns: the snapshot changed at 69.160 ns, in the last cycle

The measured runs use the layout's delays from ``check-crossing-bound`` (commit 157.6 and 234.1 ps, status 162.3 and 194.3 ps), the bound runs r = a = 593.2 ps at 800 ps and 429.6 ps at 909.1 ps, and the over runs 50 ps more on each. In measured_800, 3,473 trials had ``rst_n`` alone, 2,968 ``hresetn`` alone and 3,083 both, 1,551 reads ended OKAY across a compute reset and 4,370 with ERROR, 2,695 reads came right behind an ERROR, 325 commits landed after a compute reset and 505 landed and were erased.

Not run
-------

The new runs at other seeds on the netlists, and the handshake bench in Verilator. The fabric reset bench never overlaps a compute reset with a commit that a narrow write started at a chosen phase, and its phase counts come from port timing, so neighbouring phases spill into each other.
