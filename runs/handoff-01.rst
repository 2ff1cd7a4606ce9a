Hand-off views and their constraints
====================================

We built the hand-off from the final views in ``build/`` and timed each level alone from its hand-off netlist, SPEF and constraints, with ``THREADS=2``, at commit 8a55339. The tile's final DEF is the one that sign-off judged in the tile's run (sha256 483203823ce2). The top's (c576dee9adae) is the top rebuilt in top-10, and its flat timing and clock figures equal those of signoff-01.

The first ``make handoff`` stopped at once, because the flat timing reports were older than the top's final netlist:

.. code-block:: text

   handoff: build/checks/timing/func_SS is older than build/zpe/final/final.v; run make check-timing

``make check-timing`` then passed in 4.2 minutes with the figures of signoff-01 (func SS +23.8 ps and +22.5 ps, FF +218.4 ps and +5.4 ps, shift SS +1484.6 ps). ``make handoff`` took 4.2 minutes and listed 38 files in the manifest, against a clean checkout. ``make handoff-timing`` took 6.1 minutes.

Mean clock arrivals written into the hand-off constraints, early, late and mean in ps:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - SS
     - TT
     - FF
   * - tile, ``clk`` (3,587 registers)
     - 134.5, 163.4, 148.9
     - 100.1, 120.0, 110.0
     - 82.1, 97.5, 89.8
   * - top, ``clk`` (4,749 registers)
     - 411.2, 472.9, 442.1
     - 322.8, 370.3, 346.6
     - 276.2, 315.9, 296.0
   * - top, ``hclk`` (564 registers)
     - 104.5, 123.3, 113.9
     - 78.3, 91.7, 85.0
     - 64.4, 74.9, 69.7

The top's ``clk`` mean at SS is 442.1 ps, where the integration notes give 339.7 ps from top-08. Sign-off's top-09 run read 25 clock nets of that layout without parasitics, and signoff-01 gave 443.0 ps of latency on the rebuilt top, in line with this run.

Worst slack in ps from ``make handoff-timing``, beside sign-off. The tile's sign-off figures are those of its run on the same DEF. The saved sign-off report of the top is of top-09's layout, which the table notes, so the top is also set against signoff-01's record of the rebuilt top.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / FF
     - Hold SS / FF
     - Sign-off setup SS / FF
     - Sign-off hold SS / FF
   * - tile, func
     - +23.9 / +162.0
     - +22.5 / +5.5
     - +32.6 / +164.3
     - +22.2 / +5.2
   * - tile, shift
     - +2105.1 / +2267.0
     - +22.5 / +5.5
     - +2108.5 / +2268.5
     - +22.2 / +5.2
   * - top, func
     - +38.8 / +211.1
     - +37.0 / +14.6
     - +39.9 / +210.0 (signoff-01)
     - +36.8 / +12.4 (signoff-01)
   * - top, shift
     - +1531.7 / +2007.2
     - +37.0 / +14.6
     - +1497.3 / +1984.6 (signoff-01)
     - +36.8 / +12.4 (signoff-01)

To tell the constraints apart from the parasitics, we ran ``make handoff-sdc`` and ``make handoff-timing`` once more on sign-off's own exported netlists and SPEF (the tile's run and top-09). The means came out within 0.01 ps of sign-off's ``clock_arrival`` figures at every corner, and the slacks as follows:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / FF
     - Hold SS / FF
     - Sign-off setup SS / FF
     - Sign-off hold SS / FF
   * - tile, func
     - +32.6 / +164.4
     - +22.2 / +5.2
     - +32.6 / +164.3
     - +22.2 / +5.2
   * - tile, shift
     - +2108.8 / +2268.4
     - +22.2 / +5.2
     - +2108.5 / +2268.5
     - +22.2 / +5.2
   * - top-09, func
     - +35.0 / +208.2
     - +28.4 / +1.6
     - +35.3 / +208.2
     - +28.4 / +1.6
   * - top-09, shift
     - +1537.6 / +2008.6
     - +28.4 / +1.6
     - +1497.3 / +1984.6
     - +28.4 / +1.6

The constraints therefore agree with sign-off within 0.3 ps, but for one case. Shift-mode setup into ``scan_out[10]``, an ``hclk`` output, is 40.3 ps better at SS and 24.0 ps at FF. Sign-off's constraints as read place every ``hclk`` budget at one reference register, ``u_ahb.clamp_q[16]``, whose late arrival at SS is 82.6 ps, against a late mean of 122.8 ps. The hand-off counts from the mean, which the later flops of the gated commit buffer pull up. On the hand-off views the remaining gaps come from the parasitics: the flow's SPEF gives the tile's worst path 8.7 ps less than sign-off's own extraction, as flat timing does (+23.8 ps), and the top's FF hold 2.2 ps more.

Every check was seen to fail on a bad input, each in a scratch copy of the hand-off folder:

* ``handoff-manifest``: a deleted ``lef/zpe_tile.lef`` ("1 listed files missing"), a stray ``spef/stray.spef`` ("not listed"), and a netlist copy with a line added ("differs from its source"). Each left no manifest.
* ``handoff-views``: flat reports older than the final netlist (above), and ``TILE`` pointed at an empty folder ("final.v is missing").
* ``handoff-sdc``: a missing SPEF ("arrivals not measured"), the tile's arrivals given to the top's constraints ("no arrival measured for hclk"), and a constraint that uses the arrival other than as a delay's clock.
* ``handoff-timing``: a deleted hand-off SDC ("is missing, from make handoff") and an SDC line that names a port the tile lacks (``Warning 366 ... port 'res_ready' not found``), each exit 2. On sign-off's SPEF of top-09 the top's sessions also failed, on its warnings of clock-net pins that its netlist does not have (Warning 1652), and the top-09 figures above were read from their reports.

Not run: the TT corner of ``make handoff-timing``, which the target leaves out, and sign-off on the hand-off constraints. The SRAM paths rest on the SRAM's typical view in every figure here.
