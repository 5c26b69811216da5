Metal-only change on release 1.6
================================

Run R26 made the revision of run R23 again on the release 1.6 layout, whose repair stage added cells and took out decap after routing. The base is the routed build of run R24 (commit ee15021 and the records up to f6bedd1), whose ``final.def`` and ``final.v`` are byte for byte those of the release runs R25 (commit fa5dc2a) and R27 (commit e14aa38). The change stage now reads the base's final layout, which the repair stage writes, with its parasitics, and it stops if the base GDS is older than that layout. The change has the same two edits: ``eco/revision_1.tcl`` sets the metal revision to 1, and ``eco/hold_strip_ram2_din.tcl`` puts the spare delay cell ``spare_g18_dlygate4sd3_1_0`` between ``din_q[17]`` and ``A_DIN[17]`` of ``u_strip_ram2``.

.. code-block:: text

   make eco NUM_THREADS=8
   ECO: revision bit 0 to 1 on u_core.u_revision.gen_bit\[0\].u_tie.value
   ECO: use spare spare_g18_dlygate4sd3_1_0 (sg13g2_dlygate4sd3_1)
   ECO: create net eco_strip_ram2_din_17
   ECO: disconnect u_core.u_strip_ram2.u_macro/A_DIN[17] from net8417
   ECO: connect spare_g18_dlygate4sd3_1_0/A to net8417
   ECO: connect spare_g18_dlygate4sd3_1_0/X to eco_strip_ram2_din_17
   ECO: connect u_core.u_strip_ram2.u_macro/A_DIN[17] to eco_strip_ram2_din_17
   ECO: 7 edits, 4 nets routed again, 0 cells changed or moved

The stage took 16 s and the GDS 295 s, and the router left no marker. The path, as the stage reports it with the layout tool's timer:

.. list-table::
   :header-rows: 1

   * - ``din_q[17]`` to ``A_DIN[17]``
     - Before
     - After
   * - hold, fast corner
     - +0.165 ns
     - +0.472 ns
   * - hold, slow corner
     - +0.420 ns
     - +1.205 ns
   * - setup, slow corner
     - +7.142 ns
     - +6.254 ns

Verdicts on the changed layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - frozen layers against the base, shapes and text labels
     - ``make check-eco-frozen``
     - ``FROZEN LAYERS PASS``: 29,389,937 frozen shapes and 3,287,377 labels in each, no difference (111 s). The 19 repair cells and the decap that the repair left are unmoved.
   * - equivalence with the RTL at revision 1
     - ``make check-eco-equiv``
     - both jobs equivalent
   * - testbench on the changed netlist
     - ``make check-eco-bench``
     - ``spi`` with ``+revision=1`` reads ``REVISION`` 0x0601 (``BASE_LAYERS`` 6 unchanged by the metal change, metal revision 1), and ``bist`` passes at the release lengths
   * - sign-off ``slack``, ``drc`` with the extra rules, ``lvs``, ``antenna``
     - ``signoff run signoff/deskew.toml -D build=build/deskew_eco --only slack,drc,lvs,antenna -j 6 --out build/signoff/eco``
     - ``SIGNOFF PARTIAL``, 4 passed and none failed: slack 57 of 57 items (worst setup +0.234 ns, hold +0.064 ns, as on the base), lvs 25 of 25, drc 3 of 3 with the extra rules (75 minutes beside the release run), antenna 1 of 1
   * - strict antenna deck
     - ``make check-antenna-strict BUILD=build/deskew_eco``
     - no markers in 31 rules

Release 1.6 itself stays at metal revision 0, and the changed layout is the stage's test.
