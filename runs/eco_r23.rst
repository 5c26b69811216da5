Metal-only change on release 1.5
================================

Run R23 made the revision of runs R12, R14 and R16 again, on the release 1.5 layout, and judged the changed layout. The base is the routed build of run R21 (commit 1ffc796), whose ``final.def`` and ``final.v`` are byte for byte those of the release run R22 (commit e112ee9, which changed only the record). The change has the same two edits: ``eco/revision_1.tcl`` sets the metal revision to 1, and ``eco/hold_strip_ram2_din.tcl`` puts the spare delay cell ``spare_g18_dlygate4sd3_1_0`` between ``din_q[17]`` and ``A_DIN[17]`` of ``u_strip_ram2``. The spares stage put that group where it stood in release 1.4, so the script needed no change.

.. code-block:: text

   make eco BUILD=R21/deskew ECO_BUILD=R21/deskew_eco
   ECO: revision bit 0 to 1 on u_core.u_revision.gen_bit\[0\].u_tie.value
   ECO: use spare spare_g18_dlygate4sd3_1_0 (sg13g2_dlygate4sd3_1)
   ECO: create net eco_strip_ram2_din_17
   ECO: disconnect u_core.u_strip_ram2.u_macro/A_DIN[17] from net9381
   ECO: connect spare_g18_dlygate4sd3_1_0/A to net9381
   ECO: connect spare_g18_dlygate4sd3_1_0/X to eco_strip_ram2_din_17
   ECO: connect u_core.u_strip_ram2.u_macro/A_DIN[17] to eco_strip_ram2_din_17
   ECO: 7 edits, 4 nets routed again, 0 cells changed or moved

The stage took 17 s and the GDS 198 s. The path, as the stage reports it with the layout tool's timer:

.. list-table::
   :header-rows: 1

   * - ``din_q[17]`` to ``A_DIN[17]``
     - Before
     - After
   * - hold, fast corner
     - +0.108 ns
     - +0.957 ns
   * - hold, slow corner
     - +0.331 ns
     - +2.743 ns
   * - setup, slow corner
     - +7.223 ns
     - +4.635 ns

Verdicts on the changed layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - frozen layers against the base, shapes and text labels
     - ``make check-eco-frozen``
     - ``FROZEN LAYERS PASS``: 20 frozen layers, 29,391,216 shapes and 3,287,383 labels in each, no difference (92 s). Every decap cell is unmoved.
   * - equivalence with the RTL at revision 1
     - ``make check-eco-equiv``
     - both jobs equivalent
   * - testbench on the changed netlist
     - ``make check-eco-bench``
     - ``spi`` with ``+revision=1`` reads ``REVISION`` 0x0501 (``BASE_LAYERS`` 5 unchanged by the metal change, metal revision 1), and ``bist`` passes at the release lengths
   * - sign-off ``slack``, ``drc`` with the extra rules, ``lvs``, ``antenna``
     - ``signoff run signoff/deskew.toml -D build=R21/deskew_eco --only slack,drc,lvs,antenna -j 4 --out R21/signoff/eco``
     - ``SIGNOFF PARTIAL``, 4 passed and none failed: slack 57 of 57 items (worst setup +0.093 ns, hold +0.042 ns, both unchanged from the base), lvs 25 of 25 with the decap's devices, drc 3 of 3 with the extra rules (81 minutes beside the release runs), antenna 1 of 1
   * - strict antenna deck
     - ``make check-antenna-strict BUILD=R21/deskew_eco STRICT_ANTENNA=R21/antenna_strict_eco``
     - no markers in 31 rules

Release 1.5 itself stays at metal revision 0, and the changed layout is the stage's test.
