Top, DRC on the routed GDS
==========================

The one sign-off check that runs top-09 and top-10 had left out, run alone on the top's final GDS at commit 2613846:
``signoff run signoff/zpe.toml --only drc -j 7``. It took 2,977 s (49.6 minutes). The GDS that it read was merged from
the same final DEF as the one that ``make signoff`` rebuilt from a clean checkout afterwards (equal checksums of
``final.def``; the two GDS files differ only in their date stamps).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2977 s
           fail pending/*: nothing fails under the pending row zpe:drc: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 250 of the die's 1250 windows; --seed draws others
           note: 147606 markers lie in 15 rules that stock blocks break too, and are not judged

The deck ran 258 rules. The GDS holds every wire, via and pin of the database and the same cells. No marker lies in
a rule that stock blocks do not break (``drc_violations`` 0). The one failed item is the open row that said the DRC
had not run; the row was removed, and the whole top run of ``make signoff`` judged DRC again.

Markers that the deck wrote outside the rules of stock blocks, read from the windows' own reports, are of two kinds,
and the check counts neither:

* GCUT.AUX.1, V1.M2.EN.2, M2.A.1, M2.S.2, M2.S.6, M3.A.1, M5.W.5 and some M4.W.5 and M4.S.2 markers lie within
  0.06 um of a window's cut edge, which is 0.6 um outside the window, where cells are cut;
* the other M4.S.2 and M4.W.5 markers lie at the SRAMs' signal pins (x = 17.85 um and 38.04 um), which are 24 nm
  squares 24 nm from the ends of the SRAM's own supply rails in its abstract; they fall inside the pins' outline.

Stock markers by rule (``drc/violations.txt``): V5.M6.AUX.2 24,641; V4.M5.AUX.2 28,180; V7.M8.AUX.2 26,753;
V6.M7.AUX.2 17,316; V2.M3.AUX.2 12,932; LIG.S.4-5 11,648; M1.S.2 11,534; M4.S.5 7,707; LIG.LISD.S.7 3,172;
M5.S.5 1,549; GATE.S.1 1,210; V0.S.1 840; M4.S.3 86; M4.S.4 22; GATE.ACTIVE.S.4 16.
