Unit comparison with releases 1.1 and 1.2
=========================================

``make unit-equivalence`` compared the top with release 1.1 and stopped at the first point that differed, the SRAM clock pin ``u_sram_1.u_macro.clk``, which release 1.2 gates on purpose. It proved no other point of the top. The comparison now proves the whole top against both releases, and the revision to compare against is a make variable (``RELEASE_REVISION``, release 1.1 by default), so later changes can be compared with release 1.2 by the same method.

Cause and fix
-------------

* Release 1.1's golden copy of ``zpe_sram.sv`` takes release 1.2's clock gate on the SRAM's enable (``tests/cases/r11_sram_clock_gate.patch``), with its scan enable tied low, since the comparison holds ``scan_en`` at 0. The patch is applied at run time to a golden that has no gate. The SRAM clock pins are then compared like every other point, which shows that the gate sits on the same enable that release 1.1 gives the macro. Cutting the clock pins on both sides was not chosen, because it would leave that enable unchecked.
* The top's rule did not give the tile's and the SRAM's Liberty views, so the golden reference could not be written (no module ``fakeram_256x128``). It now adds both, and the job names every library by its real path, because the comparison runs in the unit's folder.
* Each revision has its own folder, ``$(BUILD)/unit_equivalence/REVISION``. ``make unit-equivalence-tile`` and ``unit-equivalence-top`` run one unit.

Both netlists were synthesized again at 4 threads from this branch's RTL, which is release 1.2's, and came out the same byte for byte as the netlists of run signoff-06. The top was synthesized on the tile's views from that run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Against
     - Verdict
     - Compare points
     - Registers a side
     - Time
   * - top
     - 1.1 (1e7b22a), before the fix
     - not equal at ``u_sram_1.u_macro.clk``, nothing else proved
     -
     -
     -
   * - top
     - 1.1 (1e7b22a)
     - equivalent
     - 11,521
     - 5,337
     - 7.4 s
   * - top
     - 1.2 (5219e65)
     - equivalent
     - 11,521
     - 5,337
     - 8.3 s
   * - tile, columns 0 to 7
     - 1.2 (5219e65)
     - equivalent at every column
     - 702 each
     - 3,608
     - 58 s for the eight, 4.5 to 5.1 s each

The top's compare points are its 3,229 outputs and the 8,220 pins of its 20 boxes, the 16 tiles and 4 SRAMs. The commands were ``make THREADS=4 unit-equivalence-top``, ``make THREADS=4 unit-equivalence-top RELEASE_REVISION=5219e65`` and ``make THREADS=4 unit-equivalence-tile RELEASE_REVISION=5219e65``, with ``-o`` on the tile's slow view so that make took the views of run signoff-06 as they were.

To see both checks fail, one AND2 was changed to an OR2, which has the same pins, in a copy of each netlist in a build folder of its own. The top's comparison with release 1.1 found the designs unequal at ``ahb_hrdata[0]`` and failed the target after 7.7 s. Column 0 of the tile's comparison with release 1.2 found them unequal at ``own_depth[0]`` and failed after 7.9 s. Excerpts of the runs are in the tool notes' logs.

What is not covered
-------------------

* The tile against release 1.1 stays undecided in the equivalence tool, whose search finds no relation between the ring's entries and the line's stages. The deskew ring proof (run ring-01) covers that difference at RTL.
* The SRAM clock gate itself is taken as correct. The macro's read data is used only in the cycle after an enabled edge, so holding it over idle cycles changes nothing.
* As before, the top is compared with ``scan_en`` held at 0 and without its scan outputs, the golden may power up in any state that serves, and glitches on clocks and resets are not looked for.
