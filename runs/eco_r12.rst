Metal-only change on release 1.2
================================

Run R12 made one metal-only revision of the release 1.2 layout with the change stage, and judged the changed layout. The base is the routed build of the release 1.2 flow, whose ``final.def`` is byte for byte the one of the release run R11. The stage ran on that base at commit 3085e4f, and again on the release checkout of commit 182ee7b, where it gave the same ``final.def``, byte for byte, and the frozen-layer check passed against the release GDS. The change has two edits, each with a reason in the release's own sign-off:

- ``eco/revision_1.tcl`` sets ``REVISION`` to 1 by moving bit 0 from its tie-low to its tie-high cell.
- ``eco/hold_strip_ram2_din.tcl`` puts the spare delay cell ``spare_g18_dlygate4sd3_1_0`` between ``din_q[17]`` and ``A_DIN[17]`` of ``u_strip_ram2``. That is the worst hold path of the release sign-off, +0.024 ns at the fast corner in every mode, and its setup slack at the slow corner is 7.5 ns. The spare stands 134 um from the memory pin.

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
   ECO nets: u_core.u_revision.gen_bit\[0\].u_tie.value spare_g18_low_0 net5976 eco_strip_ram2_din_17
   Antenna violations: 0

The four nets routed again are the revision bit, the spare's former tie net, the data net from ``din_q[17]`` and the new net to the memory pin. The router left no violation, and the stage itself took 12 s, the GDS 195 s.

The path, as the stage reports it with the layout tool's timer and as sign-off reads it:

.. list-table::
   :header-rows: 1

   * - ``din_q[17]`` to ``A_DIN[17]``
     - Stage, before
     - Stage, after
     - Sign-off, before (R11 layout)
     - Sign-off, after
   * - hold, fast corner
     - +0.028 ns
     - +0.356 ns
     - +0.024 ns
     - +0.356 ns
   * - hold, slow corner
     - +0.127 ns
     - +0.959 ns
     - +0.113 ns
     - +0.959 ns
   * - setup, slow corner
     - +7.520 ns
     - +6.588 ns
     - +7.534 ns
     - +6.589 ns

The delay cell costs the path 0.95 ns of its 7.5 ns of setup slack at the slow corner. The worst hold of the changed layout is then +0.048 ns, on ``din_q[3]`` to ``A_DIN[3]`` of ``u_profile_ram1``, the second path of the release's list.

Verdicts on the changed layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - frozen layers against the base
     - ``make check-eco-frozen``
     - ``FROZEN LAYERS PASS``: 20 frozen layers, 27,765,670 shapes in each, no difference (88 s)
   * - equivalence with the RTL at revision 1
     - ``make check-eco-equiv``
     - both jobs equivalent
   * - testbench on the changed netlist
     - ``make check-eco-bench``
     - ``spi`` with ``+revision=1`` and ``bist`` pass
   * - sign-off ``slack``, ``drc`` with the extra rules, ``lvs``, ``antenna``
     - ``signoff run signoff/deskew.toml -D build=build/deskew_eco --only slack,drc,lvs,antenna --out build/signoff/eco``
     - ``SIGNOFF PARTIAL``, 4 passed and none failed: slack 57 of 57 items (worst setup +0.132 ns, hold +0.048 ns), lvs 25 of 25, drc 3 of 3 with the extra rules (67 minutes), antenna 1 of 1
   * - strict antenna deck
     - ``make check-antenna-strict BUILD=build/deskew_eco STRICT_ANTENNA=build/signoff/eco_antenna``
     - no markers in 31 rules (33 minutes)

Each check was also seen to fail on a bad input. The frozen-layer check fails on a change that moves one spare inverter by one site (``bad_eco_moved_cell``: ``Activ``, ``GatPoly``, ``Cont`` and ``pSD`` differ within 2 um of the cell), and on a GDS copy with one cell moved (``bad_frozen_moved_cell``). The stage stops on a change that leaves a spare's input open (``bad_eco_open_input``). The bench fails ``spi`` with ``+revision=1`` on the netlist of run R10, the release layout, which reads 0.

Not run on the changed layout: the power, IR drop, gate-level simulation and mutant checks, which the change does not touch beyond one delay cell, and the hand-off views.
