Metal-only change on release 1.3
================================

Run R14 made the revision of run R12 again, on the release 1.3 layout, and judged the changed layout. The base is the routed build of the release 1.3 flow, whose ``final.def`` is byte for byte the one of the release run R13. The change has the same two edits as R12: ``eco/revision_1.tcl`` sets ``REVISION`` to 1, and ``eco/hold_strip_ram2_din.tcl`` puts the spare delay cell ``spare_g18_dlygate4sd3_1_0`` between ``din_q[17]`` and ``A_DIN[17]`` of ``u_strip_ram2``, which is again the worst hold path of the release sign-off.

.. code-block:: text

   make eco ECO_SCRIPTS="eco/revision_1.tcl eco/hold_strip_ram2_din.tcl" ECO_REVISION=1
   ECO: revision bit 0 to 1 on u_core.u_revision.gen_bit\[0\].u_tie.value
   ECO: use spare spare_g18_dlygate4sd3_1_0 (sg13g2_dlygate4sd3_1)
   ECO: create net eco_strip_ram2_din_17
   ECO: disconnect u_core.u_strip_ram2.u_macro/A_DIN[17] from net5976
   ECO: connect spare_g18_dlygate4sd3_1_0/A to net5976
   ECO: connect spare_g18_dlygate4sd3_1_0/X to eco_strip_ram2_din_17
   ECO: connect u_core.u_strip_ram2.u_macro/A_DIN[17] to eco_strip_ram2_din_17
   ECO: 7 edits, 4 nets routed again, 0 cells changed or moved

The stage took 15 s and the GDS 178 s. The four nets were routed again around the decap's Metal1 without a violation. The path, as the stage reports it with the layout tool's timer:

.. list-table::
   :header-rows: 1

   * - ``din_q[17]`` to ``A_DIN[17]``
     - Before
     - After
   * - hold, fast corner
     - +0.029 ns
     - +0.357 ns
   * - hold, slow corner
     - +0.132 ns
     - +0.964 ns
   * - setup, slow corner
     - +7.515 ns
     - +6.583 ns

Verdicts on the changed layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - frozen layers against the base, shapes and text labels
     - ``make check-eco-frozen``
     - ``FROZEN LAYERS PASS``: 20 frozen layers, 29,381,947 shapes and 3,287,377 labels in each, no difference (213 s at 3 threads). Every decap cell is unmoved, since its ``Activ``, ``GatPoly``, ``Cont``, well and implant shapes match the base's.
   * - equivalence with the RTL at revision 1
     - ``make check-eco-equiv``
     - both jobs equivalent
   * - testbench on the changed netlist
     - ``make check-eco-bench``
     - ``spi`` with ``+revision=1`` and ``bist`` pass
   * - sign-off ``slack``, ``drc`` with the extra rules, ``lvs``, ``antenna``
     - ``signoff run signoff/deskew.toml -D build=build/deskew_eco --only slack,drc,lvs,antenna -j 4 --out build/signoff/eco13``
     - ``SIGNOFF PARTIAL``, 4 passed and none failed: slack 57 of 57 items (worst setup +0.132 ns, hold +0.048 ns), lvs 25 of 25 with the decap's devices, drc 3 of 3 with the extra rules (62 minutes), antenna 1 of 1
   * - strict antenna deck
     - ``make check-antenna-strict BUILD=build/deskew_eco STRICT_ANTENNA=build/signoff/eco13_antenna``
     - no markers in 31 rules

The frozen-layer check now compares the text labels of the frozen layers as well as their shapes, and fails on one label moved by 5 nm (``bad_frozen_moved_label``), besides a moved cell (``bad_frozen_moved_cell``, ``bad_eco_moved_cell``).

Not run on the changed layout: the power, IR drop, droop estimate, gate-level simulation and mutant checks, which the change does not touch beyond one delay cell and a revision bit, and the hand-off views. The change adds no cell, and the spare delay cell that it takes draws the charge of one more net.
