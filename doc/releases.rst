Releases
========

Every release of the deskew coprocessor is one commit, built from a clean checkout and signed off by ``make signoff`` and ``signoff run --release`` on the same build. The newest release comes first. Each section names the commit and the release run, says what changed from the release before, and gives the figures of both releases side by side. You find the report excerpts of each run in its record, which the run table lists.

Release 1.9
-----------

Release 1.9 is commit **6eddf98**, signed off by run R34 on the revised chip.

Release 1.9 is metal revision 2 on a new set of base layers, set 7, built from release 1.6's design with a new pad ring. ``REVISION`` reads 0x0702 (``BASE_LAYERS`` 7, metal revision 2), and ``ID`` stays 0xD5C2. At the pins and in the registers it behaves as release 1.8, but for ``REVISION``.

Up to release 1.8 the north pads abutted, and an IOVdd pad breaks the kit's contact spacing (Cnt.b, 0.18 um) against the pad on its right. Sign-off reads the pads as black boxes and did not see it; the kit's main deck on the pad ring of release 1.8's GDS gives 82 Cnt.b markers, at ``u_pad_iovdd1`` | ``u_pad_iovss1`` and ``u_pad_iovdd2`` | ``u_pad_iovss2``. A 1 um I/O filler now stands between each pair, so the die is 3842 x 1855.98 um (7,130,675 um2) in place of 3840 x 1857.24 um, and the pads move by up to 2 um (integration notes, section Pads). ``make signoff`` runs the kit's main and maximal decks on the pad ring, which pass on every required rule (design review, section Pad ring). The new placement also brought three layout changes: the link output multiplexers' selects on a clock branch of their own, a capacitance margin on the global routes with sizing in the repair stage, and a change stage that keeps every changed net within the fanout limit of 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (R33)
     - Release 1.9 (R34)
   * - Base layers
     - set 6, rebuilt byte for byte; ``frozen`` 0 changes
     - set 7, rebuilt byte for byte against its record; ``frozen`` 0 changes
   * - Die
     - 3840 x 1857.24 um
     - 3842 x 1855.98 um
   * - Kit's decks on the pad ring, required rules
     - main deck: 82 Cnt.b markers (not run in R33; read afterwards on its GDS)
     - 0 markers in both decks
   * - Nets routed again, wire added
     - 119, 13,740 um
     - 117, 14,000 um
   * - Worst setup, func / shift / bist, slow
     - +0.234 / +2.346 / +0.986 ns
     - +0.215 / +2.991 / +0.215 ns
   * - Worst hold, fast / slow
     - +0.064 / +0.133 ns
     - +0.062 / +0.174 ns
   * - Spares used
     - 46 of 867, in 10 groups
     - 47 of 969, in 10 groups
   * - Scan chains
     - 914 to 919 flops, chain 5 at 915
     - 913 to 919 flops, chain 6 at 919
   * - Workload droop, worst tile, each rail
     - 15.0 mV (x15y7)
     - 15.1 mV (x15y7)
   * - BIST droop, worst tile, each rail
     - 14.6 mV (x0y0)
     - 14.8 mV (x0y0)
   * - Static drop in BIST, first / second session
     - 0.40% / 0.53%
     - 0.42% / 0.53%
   * - Power on the workload
     - 26.31 mW
     - 26.43 mW
   * - ``ID`` / ``REVISION`` as built
     - 0xD5C2 / 0x0602
     - 0xD5C2 / 0x0702
   * - Synthesized cells (sign-off's count)
     - 30,973 (revision 2; the layout keeps the base's 31,014)
     - 31,084 (revision 2)
   * - Coverage, lines / branches
     - 98.8% / 96.8%
     - 98.8% / 96.8%
   * - Mutants, all / control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20

Release 1.8 stays at commit cbb5fd9, and every earlier release at its own commit.

Release 1.8
-----------

Release 1.8 is commit **cbb5fd9**, signed off by run R33 on the revised chip. Its pad ring breaks the kit's contact spacing where two supply pads abut (see release 1.9).

Release 1.8 is metal revision 2 of release 1.6's base layers. It holds everything of release 1.7 and moves one pin more in metal. ``REVISION`` reads 0x0602 (``BASE_LAYERS`` 6, metal revision 2), and ``ID`` and the pins are those of release 1.6.

``li_ready`` now falls as soon as any reset of the input FIFO is asserted, whether ``li_clk`` runs or not. Up to release 1.7 its register was cleared by the link reset alone and saw the other resets of the FIFO only at the next edge of ``li_clk``, so a core reset with ``li_clk`` stopped after a rotation pass left ``li_ready`` high. The SoC then sent the first pixel of the next page at the restart, the FIFO's write side was not yet alive to take it, and the pass ended with ``PROTOCOL_ERROR``. The register now takes the FIFO's write-side reset, which every reset of the link side asserts, and the change stage moves its reset pin to the nearest branch of that reset tree with room under the fanout limit. The change takes no spare and adds no cell. A first draw on a branch that already drove 8 pins failed sign-off's fanout check and was replaced (run R32). The bench's new ``link_restart`` run checks the sequence on the RTL, on the revised netlist and, as a bad case, on the design of the base layers, where it must fail (design review T-1 to T-3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (R30)
     - Release 1.8 (R33)
   * - Base layers
     - set 6, rebuilt byte for byte; ``frozen`` 0 changes
     - set 6, rebuilt byte for byte; ``frozen`` 0 changes
   * - Nets routed again, wire added
     - 117, 13,363 um
     - 119, 13,740 um
   * - Worst setup, func / shift / bist, slow
     - +0.234 / +2.346 / +0.983 ns
     - +0.234 / +2.346 / +0.986 ns
   * - Worst hold, fast / slow
     - +0.064 / +0.133 ns
     - +0.064 / +0.133 ns
   * - Spares used
     - 46 of 867, in 10 groups
     - 46 of 867, in 10 groups
   * - Scan chains
     - 914 to 919 flops, chain 5 at 915
     - 914 to 919 flops, chain 5 at 915
   * - Workload droop, worst tile, each rail
     - 15.0 mV (x15y7)
     - 15.0 mV (x15y7)
   * - BIST droop, worst tile, each rail
     - 14.6 mV (x0y0)
     - 14.6 mV (x0y0)
   * - Static drop in BIST, first / second session
     - 0.40% / 0.53%
     - 0.40% / 0.53%
   * - Power on the workload
     - 26.31 mW
     - 26.31 mW
   * - ``ID`` / ``REVISION`` as built
     - 0xD5C2 / 0x0601
     - 0xD5C2 / 0x0602
   * - Synthesized cells (sign-off's count)
     - 30,996 (revision 1)
     - 30,973 (revision 2; the layout keeps the base's 31,014)
   * - Coverage, lines / branches
     - 98.8% / 96.8%
     - 98.8% / 96.8%
   * - Mutants, all / control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20

Release 1.7 stays at commit a4ae78c, and every earlier release at its own commit.

Release 1.7
-----------

Release 1.7 is commit **a4ae78c**, signed off by run R30 on the revised chip. A first release run of commit de63872 (R29) signed off the revised chip but for its record, which still held release 1.6's figures, and its project checks rebuilt the flow inside the revised build, so it was stopped (design review S-6 and S-7).

Release 1.7 is metal revision 1 of release 1.6's base layers. Every cell, fill and decap of release 1.6 stays in its place, and the change is drawn in the metal and via masks with spare cells. ``REVISION`` reads 0x0601 (``BASE_LAYERS`` 6, metal revision 1), and ``ID`` and the pins are those of release 1.6.

The analysis pass now reports a saturated bin. The new read-only register ``SATURATION`` at 0x07 sets its bit 0 (``ANY``) when a block's count carries a bin of any profile past 65535, where the bin is held, and clears it when an ANALYSIS command is accepted. On release 1.6 the address is undefined and reads 0. The RTL describes revision 1, and with the define ``DESKEW_REVISION_0`` it gives release 1.6's design, from which the flow builds the base layers again. The change stage synthesizes revision 1, maps the flag and its read onto the spare cell types, puts each cell on the nearest free spare of its type, clocks and resets the flag's flip-flop from the branches of the RTL's register, stitches it into a scan chain and routes only the changed nets. Sign-off judges the revised chip, with its base layers, pins, pin order and outline held to the base layout, and the rebuilt base is compared byte for byte with release 1.6's final layout. The spare delay cell with which runs R12 to R26 tested the change stage is not part of release 1.7, although the test layout of run R26 also read 0x0601.

The patch is 45 cells of the spare types and one spare delay cell ahead of the flag's scan input, in 10 of the 51 groups, with 117 nets routed again and 13,363 um of wire added. A first placement of the same patch, with the spares taken in name order, missed the flag's setup by 0.321 ns and its scan hold by 51 ps; taking them in logic order from the inputs met both with room (run R28). The flag's flip-flop hangs on the ungated core clock, resets with the chip reset and sits in scan chain 5, which grows from 914 to 915 flops. The patch spent the common gates of the groups around the analysis datapath, so a free ``nor2_1`` now lies up to 606 um from logic there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (R27)
     - Release 1.7 (R30)
   * - Base layers
     - set 6
     - set 6, rebuilt byte for byte; ``frozen`` 0 changes
   * - Worst setup, func / shift / bist, slow
     - +0.234 / +2.346 / +1.228 ns
     - +0.234 / +2.346 / +0.983 ns
   * - Worst hold, fast / slow
     - +0.064 / +0.133 ns
     - +0.064 / +0.133 ns
   * - Spares used
     - none
     - 46 of 867, in 10 groups
   * - Scan chains
     - 914 to 919 flops
     - 914 to 919 flops, chain 5 at 915
   * - Workload droop, worst tile, each rail
     - 15.2 mV (x15y7)
     - 15.0 mV (x15y7)
   * - BIST droop, worst tile, each rail
     - 14.6 mV (x0y0)
     - 14.6 mV (x0y0)
   * - Static drop in BIST, first / second session
     - 0.40% / 0.53%
     - 0.40% / 0.53%
   * - Power on the workload
     - 26.35 mW
     - 26.31 mW
   * - ``ID`` / ``REVISION`` as built
     - 0xD5C2 / 0x0600
     - 0xD5C2 / 0x0601
   * - Synthesized cells
     - 31,014
     - 30,996 (revision 1; the layout keeps the base's 31,014)
   * - Coverage, lines / branches
     - 98.8% / 96.6%
     - 98.8% / 96.8%
   * - Mutants, all / control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20

Release 1.6 stays at commit e14aa38, and every earlier release at its own commit.

Release 1.6
-----------

Release 1.6 is commit **e14aa38**, signed off by run R27. Its layout is byte for byte that of run R24, on which the change stage ran (R26). A first release run of commit fa5dc2a (R25) gave the same SIGNOFF PASS, but its new droop check, with every decap of the workload's worst tile taken out, read 15.4 mV and did not fail, so the check now widens the decap taken out tile by tile until the estimate fails.

The layout can now be repaired after routing. A repair stage follows detailed routing and writes the final layout. It re-centres the link's output window, repairs setup, and pads each hold endpoint under the target with the smallest delay cell that clears it. It places every new or resized cell on the sites of the fill and decap nearest its wanted place, and takes out only the decap that the cell needs. It never takes a spare, a revision tie or the fill beside them, nor decap in a tile within 0.5 mV of the droop margin line, and it takes at most 2% of a tile's decap. It moves no other cell, routes only the changed nets and records the decap it took out by droop tile. The stage's first job restored release 1.4's timing margins, which release 1.5 had lost. Release 1.5's worst setup path was the link's output window (``li_clk`` to ``lo_data[3]``), which the clock tree stage now centres by choosing the forwarded clock's delay cells. Its worst hold paths were memory data inputs, which the repair stage padded with 19 delay cells, taking out 20 decap cells (446 fF) in eight tiles of the bottom channel. ``REVISION`` reads ``BASE_LAYERS`` 6, since the base layers changed. ``make signoff`` shifts the scan chains through the final netlist and shows the droop estimate failing once the decap within two tiles of the workload's worst tile is taken out (15 tiles, 148 pF, 16.3 mV). The ninth table of the design review lists the findings R-1 to R-9 on the stage and closes P-11. The README is now a short user guide, and this document holds the history.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (R22)
     - Release 1.6 (R27)
   * - Worst setup, func / shift / bist, slow
     - +0.093 / +1.509 / +1.141 ns
     - +0.234 / +2.346 / +1.228 ns
   * - Worst hold, fast / slow
     - +0.042 / +0.208 ns
     - +0.064 / +0.133 ns
   * - Repair after routing
     - not possible, decap in every free site
     - 19 delay cells, 20 decap cells (446 fF) taken out, no cell moved
   * - Decap
     - 83,566 cells, 2.81 nF
     - 84,193 cells, 2.83 nF
   * - Workload droop, worst tile, each rail
     - 16.1 mV (x15y7), margin line 16.2 mV
     - 15.2 mV (x15y7), margin line 16.2 mV
   * - BIST droop, worst tile, each rail
     - 14.8 mV (x0y0)
     - 14.6 mV (x0y0)
   * - Static drop in BIST, first / second session
     - 0.41% / 0.57%
     - 0.40% / 0.53%
   * - Power on the workload
     - 27.11 mW
     - 26.35 mW
   * - ``ID`` / ``REVISION`` as built
     - 0xD5C2 / 0x0500
     - 0xD5C2 / 0x0600
   * - Synthesized cells
     - 31,003
     - 31,014
   * - Coverage, lines / branches
     - 98.8% / 96.6%
     - 98.8% / 96.6%
   * - Mutants, all / control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20

The workload's worst tile is x15y7, over the strip memories in the rotation pass, in both releases, and its droop fell from 16.1 mV a rail (run R22) to 15.2 mV (run R27). Run R22 put 12.6 mV of its 16.1 mV down to the package's response to the whole core, so the tile follows the current of the whole core more than its own. Little changed near the tile. The repair stage put its 19 delay cells at memory inputs and took its 20 decap cells out of tiles x6y1 to x11y1, x13y1 and x10y2 (run R24), and with every decap of x15y7 taken out the release 1.6 layout still read only 15.4 mV (run R25). The layout holds 7,289 um2 less of standard cells (786,940 um2 in run R22, 779,651 um2 in run R27), and the decap grew into those sites by 0.7%, from 2.81 to 2.83 nF. That is not the cause either, because the estimate without any decap fell too, from 41.5 mV in run R22 to 39.6 mV in run R27.

What fell is the charge of the whole core, in its clock tree. The estimates of the two release runs give 119.8 pC a cycle for clock, memories and data in run R27 against 125.0 pC in run R22. Of the 5.2 pC, 5.0 pC is the clock's, and the clock pins are the same, so it lies in the tree cells, 50.1 pC against 56.2 pC with every gate open. The clock tree stage built the core clock's tree for the same 7,373 sinks from smaller buffers: 97 ``buf_16``, 257 ``buf_8``, 428 ``buf_4`` and 616 ``buf_2`` against 111, 288, 643 and 373. The RTL changed only in the constant ``BASE_LAYERS``, but synthesis then gave 31,014 cells against 31,003, placement moved with the netlist, and the tree builder sized its buffers for that placement. The step that release 1.6 added to the clock tree stage, which sizes the forwarded clock's delay cells, runs after the tree is built and does not change it. The 0.8 mV is therefore a property of the tree as built and not of a change made for the supply, and a new set of base layers may not keep it. runs/droop_r22_r27.rst sets the two runs' figures side by side.

The change stage ran on this layout in run R26 with the two edits of run R23. No cell moved, the frozen layers matched shape for shape and label for label, the bench read ``REVISION`` 0x0601, and sign-off's slack, drc, lvs and antenna passed.

Release 1.5
-----------

Release 1.5 is commit **e112ee9**, signed off by run R22. Its layout is byte for byte that of run R21, on which the change stage ran (R23).

Every tile of the core now has a stated supply margin. Droop is judged against a design margin of 1.8 mV a rail, so every tile of the workload and of BIST must stay at 16.2 mV or less under the 18 mV budget. The current steps are spread at their cause. The analysis pass clears one profile memory a cycle in turn (2,048 cycles, where release 1.4 wrote all four in each of 512), the register file's settings gate is split into five gates by address group, the BIST collars change their write data only on a write, and each pass's datapath has a gate of its own behind the pass gate, which stays closed in BIST. Assertions in the RTL hold each of these changes. BIST's data charge is taken from the power tables of ``make check-bist-ir`` over each session, which ``make signoff`` now runs before the estimate. ``REVISION`` bits 15:8 read ``BASE_LAYERS``, 5 in this release, and ``make check`` runs the reference model's own test. The first release run (R20, commit 498bcec) failed sign-off's ``electrical`` check on four pins at 3.18 ns against a slew limit of 2.51 ns, so slew repair at global routing now aims 30% under the limit. The eighth table of the design review lists the findings M-1 to M-6 on these changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R15)
     - Release 1.5 (R22)
   * - Workload droop, worst tile, each rail
     - 17.7 mV (x10y0, the clear; 17.8 mV with the estimate of release 1.5)
     - 16.1 mV (x15y7, rotation pass), margin line 16.2 mV
   * - BIST droop, worst tile, each rail
     - 16.4 mV (x7y0; 16.6 mV with its own data charge)
     - 14.8 mV (x0y0), margin line 16.2 mV
   * - BIST data charge, first / second session
     - 64.7 / 83.5 pC a cycle
     - 51.1 / 49.5 pC a cycle
   * - Static drop in BIST, first / second session
     - 0.53% at 58.6 mW / 0.72% at 62.0 mW
     - 0.41% at 46.8 mW / 0.57% at 44.2 mW
   * - Power on the workload
     - 26.29 mW
     - 27.11 mW
   * - Worst setup / hold
     - +0.135 / +0.059 ns
     - +0.093 / +0.042 ns
   * - BIST length, pins / ``COMMAND.BIST``
     - 10,260 / 10,257
     - 10,260 / 10,257
   * - ``ID`` / ``REVISION`` as built
     - 0xD5C2 / 0x0000
     - 0xD5C2 / 0x0500
   * - Synthesized cells
     - 30,799
     - 31,003
   * - Mutants, all / control
     - 27 of 30, 16 of 20
     - 27 of 30, 15 of 20

The change stage ran on this layout in run R23 with ``REVISION`` set to metal revision 1 and a spare delay cell on ``din_q[17]`` to ``A_DIN[17]`` of ``u_strip_ram2``, whose hold rose from +0.108 to +0.957 ns at the fast corner. No cell moved, the frozen layers matched shape for shape and label for label, and the bench read ``REVISION`` 0x0501.

Release 1.4
-----------

Release 1.4 is commit **aee62c4**, signed off by run R15 on the layout of commit 05c4a60.

Memory BIST now runs within the supply budget that the workload meets, and the droop estimate judges it there from the bench's ``bist`` trace. BIST runs March C- in two sessions, first the profile and row memories behind the analysis gate, then the strip memories behind the rotation gate, and each pass gate is closed while the other session runs. Eight schedules besides the parallel one were estimated on the release 1.3 layout. BIST takes 10,260 rising edges from the pins and 10,257 periods from ``COMMAND.BIST``. ``ID`` and ``REVISION`` read as in release 1.3, so a tester tells the two apart by ``bist_done`` at edge 5,139 of a pin BIST. The bench gained the ``bist_reset`` run, the fault simulation places 13 faults across both sessions, and checkers bound to the memory wrappers hold the March C- order and keep the pass trees apart. ``make signoff`` also runs the estimate on the release 1.3 schedule, which must fail on BIST alone, and ``make check-bist-ir`` gives the static drop in each session. The seventh table of the design review lists the findings B-1 to B-9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R13)
     - Release 1.4 (R15)
   * - BIST droop, worst tile, each rail
     - 32.3 mV reported (25.7 mV with the bench's BIST trace), not judged
     - 16.4 mV (x7y0), judged
   * - Workload droop, worst tile, each rail
     - 17.6 mV (x10y0)
     - 17.7 mV (x10y0)
   * - Static drop in BIST
     - not measured
     - 0.53% and 0.72% in the two sessions
   * - BIST length, pins / ``COMMAND.BIST``
     - 5,139 / 5,136
     - 10,260 / 10,257
   * - Power on the workload
     - 26.16 mW
     - 26.29 mW
   * - Worst setup / hold
     - +0.132 / +0.024 ns
     - +0.135 / +0.059 ns
   * - Mutants, all / control
     - 28 of 30, 15 of 20
     - 27 of 30, 16 of 20

The change stage ran on this layout in run R16 with ``REVISION`` set to 1 and a spare delay cell on ``din_q[17]`` to ``A_DIN[17]`` of ``u_strip_ram2``, whose hold rose from +0.158 to +1.088 ns at the fast corner. No cell moved, and every check of a changed layout passed.

Release 1.3
-----------

Release 1.3 is commit **a743c93**, signed off by run R13.

This release adds decoupling capacitance planned from the design's own charge and a supply budget for it. The 120 mV between 1.20 V and the 1.08 V of the timing corner are shared by a board tolerance of ±1% at the package's supply pins, the static drop at its limit of 3% a rail and a dynamic droop of 18 mV a rail. A first-order droop estimate in ``make signoff`` (``make check-droop``) judges every tile against that budget and runs a second time without the decap, which must fail. The decap stage fills every free site outside the memory halos after global routing and before detailed routing, with a plain fill site beside every spare and revision tie, and the route stage stops if the row fill moves a decap. The RTL, the floorplan, the spares, the clock gates and the trees are those of release 1.2, and the netlist is proved equal to the same RTL. The floorplan check now also reads the routed layout, and the frozen-layer check compares text labels as well as shapes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R11)
     - Release 1.3 (R13)
   * - Decap
     - none
     - 84,294 cells, 1,024,470 um2, 2.84 nF
   * - Estimated droop, worst tile, each rail
     - 38.8 mV
     - 17.6 mV (budget 18.0)
   * - Resonance of die and package
     - 358 MHz
     - 170 MHz
   * - Power on the workload (leakage)
     - 26.10 mW (0.013 mW)
     - 26.16 mW (0.076 mW)
   * - Static drop
     - 0.16%
     - 0.17%
   * - Worst setup / hold
     - +0.132 / +0.024 ns
     - +0.132 / +0.024 ns

The change stage ran on this layout in run R14 with the edits of run R12. The worst hold path rose from +0.029 to +0.357 ns at the fast corner, and the frozen layers matched shape for shape and label for label, so every decap stayed in place.

Release 1.2
-----------

Release 1.2 is commit **34b7297**, signed off by run R11.

This release prepares the chip for a fix after first silicon in metal and via masks alone. It places 51 groups of 17 spare cells so that every logic cell lies within 250 um of a group, with their inputs tied low and their outputs open, outside the scan chains and the clock trees. The read-only ``REVISION`` register at 0x06 reads 0, and its eight bits are drawn as tie-high and tie-low pairs side by side, so that a revision is a change of metal alone. ``make eco`` applies named edits to a routed build and checks the changed layout by the frozen-layer comparison, equivalence at the new revision and the bench. The strict antenna deck runs in ``make signoff`` and fails on any marker. A first clean checkout (commit 182ee7b) failed the hand-off check on the open outputs of the spares, and the check was corrected without a change to the layout. The fifth table of the design review lists the findings on the plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R9)
     - Release 1.2 (R11)
   * - Spare cells
     - none
     - 51 groups, 867 spares and 255 ties, every logic cell within 242 um of a group
   * - Power on the workload
     - 27.32 mW
     - 26.10 mW
   * - Static drop
     - 0.18%
     - 0.16% (1.95 mV)
   * - Worst setup / hold
     - +0.083 / +0.041 ns
     - +0.132 / +0.024 ns
   * - Memory paths, worst setup
     - +1.503 ns
     - +1.039 ns
   * - Synthesized cells
     - 30,861
     - 30,869
   * - Standard-cell area
     - 766,936 um2
     - 776,723 um2
   * - Mutants, all / control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

The change stage was first tested on this layout in run R12 with ``REVISION`` set to 1 and a spare delay cell on ``din_q[17]`` to ``A_DIN[17]`` of ``u_strip_ram2``, whose hold rose from +0.024 to +0.356 ns at the fast corner. Release 1.2 itself stays at revision 0.

Release 1.1
-----------

Release 1.1 is commit **737578f**, signed off by run R9 on the layout of run R8.

This release adds forty clock gates to registers that are clocked in every cycle but seldom change: the register file's request, answer, settings, tangent and result registers, the coefficient table, the scorer outside its window, the BIST sequencer and collars outside a run, and each word of both FIFOs outside its push. Every write takes effect in the same cycle as before, and no function, throughput, register or pin behaviour changed. The flip-flops fell from 21.6 to 9.6 mW and the clock tree from 10.0 to 5.6 mW. The fourth table of the design review lists the findings on the gating plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R7)
     - Release 1.1 (R9)
   * - Power on the workload
     - 43.70 mW
     - 27.32 mW
   * - Static drop
     - 0.39%
     - 0.18%
   * - Worst setup, func
     - +0.111 ns (``lo_data[8]``)
     - +0.083 ns (``lo_data[7]``)
   * - Worst hold
     - +0.058 ns (``u_profile_ram0`` ``A_DIN[55]``)
     - +0.041 ns (row memory ``A_BIST_ADDR[2]``)
   * - Memory paths, worst setup
     - +1.447 ns
     - +1.503 ns
   * - Synthesized cells
     - 32,854
     - 30,861
   * - Standard-cell area
     - 779,680 um2
     - 766,936 um2
   * - Coverage, lines / branches
     - 99.1% / 99.1%
     - 99.1% / 97.5%
   * - Mutants, all / control
     - 26 of 30, 18 of 20
     - 28 of 30, 15 of 20

Release 1.0
-----------

Release 1.0 is commit **5fda440**, signed off by run R7.

This is the first release. The flat chip was signed off at the slow, typical and fast corners in the func, shift and bist modes, with DRC including the kit's extra rules, LVS, antennas, IR drop, equivalence, crossings, the bench on the RTL and both netlists, coverage and mutants. Its layout is that of runs R5 and R6, and the commit adds only the testbench assertion that no link output moves between two edges of ``lo_clk``. The strict antenna deck was run once by hand on the same layout in run R6 and found no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R7)
   * - Power on the workload
     - 43.7 mW
   * - Static drop
     - 0.39% (4.7 mV)
   * - Setup, func / shift / bist
     - +0.111 / +1.612 / +0.827 ns
   * - Worst hold
     - +0.058 ns
   * - Memory paths, worst setup
     - +1.447 ns
   * - Cells
     - 32,854 synthesized, 41,033 routed logic cells
   * - Standard-cell area
     - 779,680 um2
   * - BIST length
     - 5,140 core cycles
   * - Scan chains
     - 8 chains of 912 to 917 flops
   * - Coverage, lines / branches
     - 99.1% / 99.1%
   * - Mutants, all / control
     - 26 of 30, 18 of 20
