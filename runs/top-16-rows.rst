Top re-laid on channels and margins sized in rows
=================================================

The top was laid out again at commit 06dc78a with every channel and margin set by the rows that it holds (``flow/zpe/floorplan.tcl``, settings in ``flow/zpe.mk``), on release 1.5's RTL and the tile rebuilt from the committed sources, through ``make THREADS=8 top-final``. A run of the sign-off command without ``--release`` (``signoff run signoff/zpe.toml -j 8``) then read the routed layout.

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.5 (signoff-09)
     - This run
   * - die
     - 525.150 x 259.470 um, 136,261 um2
     - 464.400 x 251.100 um, 116,611 um2
   * - control strip
     - 68.160 um wide, 17,685.5 um2
     - 70.656 um wide, 17,741.7 um2
   * - each of the 7 vertical channels
     - 9.810 um, 2,444.8 um2
     - 1.170 um, 286.0 um2
   * - horizontal channel
     - 9.990 um, 4,505.4 um2
     - 5.190 um (3 rows), 2,026.7 um2
   * - south, north and east margins
     - 5.184, 5.076 and 6.000 um
     - 3.456, 3.234 and 3.234 um (5 rows, 4 rows, 22 sites)
   * - tiles
     - 91,458.6 um2
     - 91,458.6 um2

Hold buffers by class in the final netlists (``scripts/hold_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5
     - This run
   * - input port (quad_data, prim_data)
     - 3,103 (2,409, 694)
     - 2,634 (1,961, 668)
   * - SRAM input
     - 77
     - 283
   * - flop to flop through logic
     - 85
     - 203
   * - input port behind logic
     - 71
     - 100
   * - output port
     - 327
     - 57
   * - flop to flop, scan shift
     - 14, 34
     - 45, 40
   * - total
     - 3,711
     - 3,362

From the flow's final reports: setup +18.5 ps at SS and hold +8.1 ps at FF in func mode, 30,385 cells, 24.4% SLVT, clock skew 93.2 ps latest late against earliest early at SS. From sign-off: die area 116,611 um2 against the specification's 125,000, setup +20.5 ps, hold +5.4 ps; 25 checks pass, DRC on 245 of 1,222 windows among them.

Not passed or not run:

* power, ir and levels stopped because the tile's own sign-off report was not there, since the tile was not signed off in this build; power is therefore not measured.
* record fails, since the die, core and wire length differ from release 1.5's recorded figures, as they must in a new outline.
* The vertical channels hold no cells. Their width is the tiles' 0.5 um halos on each side, rounded up to the 0.192 um grid, and the straight links cross them on M4.
* A second run advanced the two input port gates (``u_request.u_gate_input``, ``u_prim.u_gate_input``) by 20 ps in the tree stage. Timing repair then inserted 2,557 hold buffers against 2,946 here (-389), with 42 um2 less cell area. It was not routed, its clocks check was not run, and it is not kept.
* Flat timing, the hop classes, the extra benches on the final netlists, the crossing bound and the second DRC draw were not run on this layout.
