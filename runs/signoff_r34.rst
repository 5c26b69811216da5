Release 1.9
===========

A fresh clone of commit 245b197, with ``build/`` linked to an empty folder, ran ``make signoff`` (``NUM_THREADS=8``,
142 minutes, beside a sign-off ``--record`` run of ten checks on an identical build for 27 of those minutes). It
built the base of set 7, found it byte for byte the layout recorded in ``runs/release19_layout.sha256`` and
``runs/release19_gds.sha256``, drew metal revision 2 on it and judged the revised chip in ``build/deskew_eco``. Every
check passed but ``record``, whose file still held release 1.8's figures. Commit 6eddf98 renews that file from the
same figures and changes nothing else; it was pulled into the clone, and ``signoff run signoff/deskew.toml --release``
ran on the same build (see below). Two earlier attempts were stopped: a first ``make signoff`` of commit 454aba1
failed ``electrical`` (fanout 9 on three nets that the change stage had joined, design review P-4), and the change
stage was mended in 245b197.

.. code-block:: text

   make signoff
   base layout: release 1.9's final layout and GDS, byte for byte but the GDS's dates
   ECO: flag register on spare_g12_sdfrbpq_1_0, clock from u_core.u_regfile.irq_status\[0\]$_DFF_PN0_ (branch u_pad_core_clk/0), reset from u_core.u_regfile.tan\[247\]$_DFFE_PN1P_ (branch u_core.u_core_reset.u_bypass_mux/0), scan ahead of u_core.u_regfile.tan\[231\]$_DFFE_PN1P_
   ECO: u_core.u_pass_ctrl.state\[0\]$_DFFE_PN0P_ drives 8 pins and the patch 1 more: spare_g19_buf_2_0 takes the patch's pins and 1 scan input behind it, 67.0 um from the register
   ECO: flag scan enable from u_core.u_regfile.tan\[192\]$_DFFE_PN1P_ (branch u_pad_scan_en/0)
   ECO: spares used by type: sdfrbpq_1 1 nand2_1 12 a22oi_1 4 nor2_1 16 o21ai_1 5 a21oi_1 3 inv_2 4 dlygate4sd3_1 1 buf_2 1, 47 cells in 10 groups
   ECO: every changed net drives 8 pins or fewer
   ECO: 257 edits, 117 nets routed again, 0 cells changed or moved
   Wire length of the changed nets: 4859.5 um before, 18859.3 um after, 13999.8 um added
   PASS  bench        17 of 17 items passed, 86 s
   PASS  electrical   28 of 28 items passed, 268 s
   PASS  slack        57 of 57 items passed, 297 s
   PASS  frozen       4 of 4 items passed, 421 s
   PASS  lvs          24 of 24 items passed, 1591 s
   PASS  routing      6 of 6 items passed, 2005 s
   PASS  rtl          7 of 7 items passed, 2586 s
   PASS  gatesim      24 of 24 items passed, 3548 s
   PASS  mutants      2 of 2 items passed, 3903 s
   PASS  drc          3 of 3 items passed, 6221 s
           note: not counted: 781 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 19900, recorded as 19708 (within 0.02)
   SIGNOFF FAIL deskew (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   ok   spares: 57 groups of 17 cells (969 spares, 285 ties), 47 taken by a metal revision with driven inputs and loaded outputs, the rest inputs tied and outputs open, every logic cell within 250 um of a group (scan_en_0_627_buffer)
   Floorplan check passed
   FROZEN LAYERS PASS
   Scan shift passed: 8 chains of 913 to 919 flops, 1902 shifts each
   Xprop passed: all 8 control outputs known after reset
   BIST fault simulation passed: 9 of 9 memories flagged exactly on the netlist (13 of 13 faults), from the pins and over SPI, and cleared by the next BIST (81 s)
   Hand-off check passed: inventory, gds, lef, netlist, spef, liberty, sdc
   Netlist bench passed: 4 of 4 runs printed BENCH PASS on build/deskew_eco/final.v (106 s)
   Memory paths passed: worst setup slack 1.450 ns at u_core.u_profile_ram1.u_macro/A_DOUT[9], margin 0.4 ns
   first session: 45.98 mW, static drop 0.42% (5.08 mV) against 3%
   second session: 43.46 mW, static drop 0.53% (6.38 mV) against 3%
   BIST STATIC DROP PASS
   DROOP PASS worst tile x15y7 15.1 mV, BIST worst tile x0y0 14.8 mV of 16.2 mV per rail
   droop estimate without the decap: failed, as it must
   droop estimate of BIST on the release 1.3 schedule: failed on BIST alone, as it must
   Strict antenna deck: no markers
   kit decks on the pad ring 2083 s
   MISS Kit's main deck on the pad ring: 781 markers of recommended rules
   Kit's main deck on the pad ring: no markers of required rules
     Pad.d1R: 80
     Pad.kR: 576
   MISS Kit's maximal deck on the pad ring: 656 markers of recommended rules
   Kit's maximal deck on the pad ring: no markers of required rules

The worst slacks of sign-off's timing, by mode, at the slow and fast corners: setup +0.215 ns in func and bist
(``op_addr[0]`` to ``rdata[0]`` through the patch), +2.991 ns in shift, the output window +0.270 ns at ``lo_data[1]``;
hold +0.062 ns at the fast corner (``bist_addr[3]`` of the third profile collar to ``A_BIST_ADDR[3]``) and +0.174 ns at
the slow corner. ``frozen`` gave base_layers, pins, pin_order and outline 0 changes, with cells_added 0, cells_moved 0,
cells_resized 0, cells_removed 1 (the tie-low cell of ``REVISION`` bit 1, left without a connection) and 131 nets
routed again. Power on the workload is 26.43 mW, static drop 0.19% (2.31 mV), coverage 98.8% of lines and 96.8% of
branches, mutants 27 of 30 and 15 of 20.

The same checks, run by hand before the release on the pad ring that ``scripts/pad_ring_cut.py`` cut from release
1.8's GDS, gave 82 Cnt.b markers in the main deck and none of a required rule in the maximal deck.

Release run
-----------

.. code-block:: text

   signoff run signoff/deskew.toml --release -j 8 --out build/signoff_release
   PASS  electrical   28 of 28 items passed, 262 s
   PASS  slack        57 of 57 items passed, 276 s
   PASS  frozen       4 of 4 items passed, 296 s
   PASS  drc          3 of 3 items passed, 1872 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 31 passed; not applicable: rebuilt, levels, faults

The release run took 67 minutes, beside the project checks of ``make signoff`` for its first 26 minutes and a CI
run of commit 6eddf98 for 10 minutes. All 31 checks passed, ``record`` among them with the renewed figures, and
``signoff/pending`` is empty.
