Run R24: the repair stage after routing
=======================================

Release 1.5 routed with decap in every free site, so no cell could be added after detailed routing. Run R24 is the first layout with the repair stage (``flow/repair.tcl``), which takes out only the decap that its new cells need. It also restores release 1.4's timing margins, +0.135 ns of setup at the slow corner and +0.059 ns of hold at the slow and fast corners, which release 1.5 had lost. The layout was built from synthesis to GDS at commit ee15021 with 8 threads, and sign-off's bench, exceptions, sdc, constrained, slack, size, power, placement, electrical and routing checks ran on it with ``--record`` (commit f6bedd1 holds the figures in runs/signoff.csv).

Paths under the targets on release 1.5
--------------------------------------

The release 1.5 layout (run R22) was timed in the layout tool with its own parasitics, and each endpoint under a target was sorted into a class by its start and end. Sign-off's figures of run R22 stand beside them.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Endpoints, layout tool
     - Worst, layout tool
     - Worst, sign-off R22
   * - link
     - setup, func, slow
     - 12 (``lo_data``)
     - +0.029 ns, ``li_clk`` to ``lo_data[3]``
     - +0.093 ns, ``output_setup``
   * - memory
     - hold, fast, every mode
     - 1
     - +0.044 ns, ``u_profile_ram0`` ``din_q[49]`` to ``A_DIN[49]``
     - +0.042 ns
   * - reset, register file, SPI, other logic
     - setup and hold
     - 0
     - over the targets
     - reset recovery +1.879 ns (slow), removal +0.250 ns (fast)

The path from the core reset synchronizer to the pass control's row counter is the first item of sign-off's slack report, but it is a recovery check with +1.879 ns, not the worst setup path. The worst is the link's output window.

Causes and fixes
----------------

Link outputs. ``lo_clk`` leaves through a delay cell that the clock tree stage put ahead of its test multiplexer, one fixed ``sg13g2_dlygate4sd2_1``. The window between the data's setup and hold at ``lo_data`` then depends on the tree's leaves and the pads' wires, and on R22 it sat 0.06 ns off centre, with setup the short side (+0.029 ns against +0.279 ns of hold at the slow corner in the layout tool). The clock tree stage now tries each size of the delay cell alone and with each trim cell behind it, and keeps the choice that leaves the most margin on both sides. It took ``sg13g2_dlygate4sd1_1`` with a second ``sg13g2_dlygate4sd1_1`` (estimated margin +0.109 ns against -0.014 ns), and after routing the link class met its target before the repair stage ran (setup +0.179 ns in the layout tool). The repair stage tries the same choices on the extracted parasitics and found none better by 5 ps.

Memory inputs. Raising the hold margin of global routing from 0.05 to 0.1 ns was tried first, since global routing's hold repair sets these paths. The routed layout still read +0.049 ns at a memory input at the fast corner, against +0.044 ns, because the estimate of the short wire beside each memory does not follow extraction, so the margin went back to 0.05 ns. The timer's own hold repair in the repair stage, with a margin of 0.074 ns on the extracted parasitics, padded 1,573 paths and resized 402 cells for seven endpoints, and ran out of sites. The stage now pads each endpoint under the target, or within 10 ps over it, with the smallest delay cell that lifts it 15 ps past the target and keeps its setup.

Repair of run R24
-----------------

Detailed routing left 8 endpoints under +0.059 ns of hold at the fast corner, all at the profile memories' data inputs, the worst ``u_profile_ram1`` ``A_DIN[9]`` at +0.005 ns. The stage padded these and 11 more within 10 ps over the target, and placed each cell on the sites of the fill and decap nearest its wanted place, 44 to 116 um from the memory pin, beyond the pin side's 40 um keep-out.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells added
     - 19: 14 ``sg13g2_buf_1``, 4 ``sg13g2_dlygate4sd1_1``, 1 ``sg13g2_dlygate4sd2_1``
   * - cells resized or moved
     - 0, and 0 cells moved or taken out against the rules
   * - decap taken out
     - 20 cells, 446.1 fF, in tiles x6y1 to x11y1, x13y1 and x10y2, none refilled
   * - fill and decap kept beside spares and ties
     - 699 cells
   * - nets routed again
     - 38, with 0 router markers and 0 antenna violations
   * - time
     - 99 s

.. list-table::
   :header-rows: 1

   * - Class and check
     - Before the stage, layout tool
     - After, layout tool
     - After, sign-off R24
   * - memory hold, fast, every mode
     - +0.005 ns, 8 endpoints under the target
     - +0.069 ns
     - +0.064 ns (``u_strip_ram2`` ``addr_q[1]`` to ``A_ADDR[1]``)
   * - link setup, func, slow
     - +0.179 ns
     - +0.179 ns
     - +0.234 ns (``lo_data[2]``), output hold +0.133 ns at slow and +0.689 ns at fast

Sign-off's record run on the layout passed all ten checks that it ran. Worst setup at the slow corner is +0.234 ns in func, +2.346 ns in shift and +1.228 ns in bist, and worst hold +0.064 ns at the fast corner and +0.133 ns at the slow corner. The workload draws 26.35 mW (release 1.5: 27.11 mW), with 31,014 synthesized cells, 779,651 um2 of standard cells and 2.90 m of wire.

The stage showed each of its own checks failing: a logic cell moved by one site, a spare taken out and a fill cell beside a tie taken out each failed the cell check, the site search took a decap of the worst closed tile x15y7 only with the tile open, and a report with one seeded marker failed the marker count. With the drop limit set to 0.5% in a copy of the flow the stage stopped on the drop and left no ``repair.odb`` or final layout behind.

Not run on this build: the droop estimate, DRC, LVS and the strict antenna deck, which the release run makes.
