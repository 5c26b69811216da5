Metal-only change on release 1.4
================================

Run R16 made the revision of runs R12 and R14 again, on the release 1.4 layout, and judged the changed layout. The base is the routed build of commit 05c4a60 in the main work folder, whose ``final.def`` is byte for byte the one of the release run R15 (commit aee62c4, which changed only scripts and the record). The change has the same two edits: ``eco/revision_1.tcl`` sets ``REVISION`` to 1, and ``eco/hold_strip_ram2_din.tcl`` puts the spare delay cell ``spare_g18_dlygate4sd3_1_0`` between ``din_q[17]`` and ``A_DIN[17]`` of ``u_strip_ram2``. That path is no longer the release's worst hold path (+0.158 ns against the worst +0.059 ns), and the edit is kept as the stage's test, since both releases before applied it.

.. code-block:: text

   make eco ECO_SCRIPTS="eco/revision_1.tcl eco/hold_strip_ram2_din.tcl" ECO_REVISION=1
   ECO: revision bit 0 to 1 on u_core.u_revision.gen_bit\[0\].u_tie.value
   ECO: use spare spare_g18_dlygate4sd3_1_0 (sg13g2_dlygate4sd3_1)
   ECO: create net eco_strip_ram2_din_17
   ECO: disconnect u_core.u_strip_ram2.u_macro/A_DIN[17] from net8005
   ECO: connect spare_g18_dlygate4sd3_1_0/A to net8005
   ECO: connect spare_g18_dlygate4sd3_1_0/X to eco_strip_ram2_din_17
   ECO: connect u_core.u_strip_ram2.u_macro/A_DIN[17] to eco_strip_ram2_din_17
   ECO: 7 edits, 4 nets routed again, 0 cells changed or moved

The stage took 17 s and the GDS 174 s. The spare now stands below the memory, about 290 um from its pins on the north edge against 134 um in run R14, so the detour adds more delay, and the path keeps over 4 ns of setup slack. The path, as the stage reports it with the layout tool's timer:

.. list-table::
   :header-rows: 1

   * - ``din_q[17]`` to ``A_DIN[17]``
     - Before
     - After
   * - hold, fast corner
     - +0.158 ns
     - +1.088 ns
   * - hold, slow corner
     - +0.423 ns
     - +3.105 ns
   * - setup, slow corner
     - +7.094 ns
     - +4.155 ns

Verdicts on the changed layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - frozen layers against the base, shapes and text labels
     - ``make check-eco-frozen``
     - ``FROZEN LAYERS PASS``: 20 frozen layers, 29,378,555 shapes and 3,287,379 labels in each, no difference (199 s). Every decap cell is unmoved.
   * - equivalence with the RTL at revision 1
     - ``make check-eco-equiv``
     - both jobs equivalent
   * - testbench on the changed netlist
     - ``make check-eco-bench``
     - ``spi`` with ``+revision=1`` and ``bist`` pass, the latter with the release 1.4 lengths
   * - sign-off ``slack``, ``drc`` with the extra rules, ``lvs``, ``antenna``
     - ``signoff run signoff/deskew.toml -D build=build/deskew_eco --only slack,drc,lvs,antenna -j 4 --out build/signoff/eco14``
     - ``SIGNOFF PARTIAL``, 4 passed and none failed: slack 57 of 57 items (worst setup +0.135 ns, hold +0.059 ns, both unchanged from the base), lvs 25 of 25 with the decap's devices, drc 3 of 3 with the extra rules (58 minutes), antenna 1 of 1
   * - strict antenna deck
     - ``make check-antenna-strict BUILD=build/deskew_eco STRICT_ANTENNA=build/signoff/eco14_antenna``
     - no markers in 31 rules

Release 1.4 itself stays at revision 0, and the changed layout is the stage's test.
