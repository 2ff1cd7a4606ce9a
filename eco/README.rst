ECO flows of earlier releases
=============================

Release 2.0's top is laid out from ``rtl/`` by the main flow, so its layout needs none of the files below. They are the scripts, patches and edit lists of the ECO flows that made releases 1.1, 1.4 and 1.5 as changes of a released layout. They are kept here, byte for byte as they were at the commits named below, and no make target, no CI check and no sign-off run of this checkout reads them. Each runs only from a checkout of its commit, at the path given in the tables, with the make rules of that commit.

Release 1.1: ECO on release 1.0's top
-------------------------------------

Commit 1e7b22a. There ``make eco`` checks release 1.0's views against their SHA-256 sums, patches the register slave, synthesizes it, proves the changed cones, changes the layout with spare cells and writes the final views, GDS and pictures. ``make signoff`` runs it before the top's sign-off.

.. list-table::
   :header-rows: 1

   * - File here
     - Path at 1e7b22a
     - What it is
   * - ``release-1.1/register_byte_lanes.patch``
     - ``eco/register_byte_lanes.patch``
     - the register slave's byte and halfword writes, as a patch of release 1.0's RTL
   * - ``release-1.1/release-1.0.sha256``
     - ``eco/release-1.0.sha256``
     - the SHA-256 sums of release 1.0's views, which the ECO starts from
   * - ``release-1.1/zpe_eco.mk``
     - ``flow/zpe_eco.mk``
     - the ECO's make rules
   * - ``release-1.1/eco_patch.py``
     - ``flow/zpe/eco_patch.py``
     - the netlist change: the changed cones of the resynthesized netlist into the released one
   * - ``release-1.1/eco_change.tcl``
     - ``flow/zpe/eco_change.tcl``
     - the layout stage of the change
   * - ``release-1.1/spares.tcl``
     - ``flow/zpe/spares.tcl``
     - the three spare groups that the change stage places
   * - ``release-1.1/check_frozen_list.py``
     - ``scripts/check_frozen_list.py``
     - the check of the frozen list of cells
   * - ``release-1.1/eco_image.py``
     - ``scripts/eco_image.py``
     - the picture of the changed cells

Releases 1.4 and 1.5: metal-only changes of release 1.3's top
---------------------------------------------------------------

Commit 5280af0 (release 1.5); release 1.4 alone builds from d2194fc. At 5280af0 ``make top`` builds release 1.3's top as the base, checks it against release 1.3's SHA-256 sums, runs the metal stage with release 1.4's edit list, checks the result against release 1.4's sums, and runs the metal stage again with release 1.5's edit list (``flow/zpe.mk``, sections "Base" to "Metal ECO of release 1.5"). ``make checks`` there runs the two comparisons and their bad inputs (``tools/checks.mk``, targets ``check-base-layers``, ``check-eco-netlist`` and ``check-eco-faults``).

.. list-table::
   :header-rows: 1

   * - File here
     - Path at 5280af0
     - What it is
   * - ``releases-1.4-1.5/metal.tcl``
     - ``flow/zpe/metal.tcl``
     - the metal-only stage: the edit list on spare cells, routed on new wires alone
   * - ``releases-1.4-1.5/spare_edits.txt``
     - ``flow/zpe/spare_edits.txt``
     - release 1.4's edit list, 17 pins on six spare cells of group ``c1r3``
   * - ``releases-1.4-1.5/spare_edits_1.5.txt``
     - ``flow/zpe/spare_edits_1.5.txt``
     - release 1.5's edit list, 8 pins on two spare ``AO22`` cells
   * - ``releases-1.4-1.5/release-1.3.sha256``
     - ``flow/zpe/release-1.3.sha256``
     - the SHA-256 sums of release 1.3's top and tile views, which the base must match
   * - ``releases-1.4-1.5/release-1.4.sha256``
     - ``flow/zpe/release-1.4.sha256``
     - the SHA-256 sums of release 1.4's top, which release 1.5's metal stage starts from
   * - ``releases-1.4-1.5/compare_base_layers.py``
     - ``scripts/compare_base_layers.py``
     - the comparison of the final GDS with the base on every layer below M1, on each cell's layout and in every placement
   * - ``releases-1.4-1.5/move_one_cell.py``
     - ``scripts/move_one_cell.py``
     - the bad input of that comparison: the base with one cell moved
   * - ``releases-1.4-1.5/compare_eco_netlist.py``
     - ``scripts/compare_eco_netlist.py``
     - the comparison of a changed netlist with the one before it, but for the pins of the edit list
