Whole sign-off after the review of the first full pass
=====================================================

The working tree at commit f422c5d was built from the RTL to the GDS and signed off with ``make signoff`` (``NUM_THREADS=8``, 74 minutes, of which the kit's extra DRC rules took 60). It carries the changes of the review of run R4: the BIST collars compare on the sequencer's read schedule, the outline is frozen, the status registers stand beside their pads and are clocked 0.5 ns ahead, the bist-mode outputs have the locked budget of the second edge, and sign-off runs the kit's extra DRC rules.

.. code-block:: text

   FAIL  slack        57 of 59 items passed
         fail pending/output_setup/bist/*: nothing fails under the pending row deskew:slack:output_setup/bist/*: remove the row
         fail pending/output_setup/func/*: nothing fails under the pending row deskew:slack:output_setup/func/*: remove the row
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/GFil.c: 42719 of 'Min. GatPoly:filler space = 0.80' at (1919.95, 1501.70) in deskew_chip, ...
   FAIL  record       16 of 18 items passed
         fail excepted_endpoints: 19594, recorded as 19576 (within 0.02)
         fail setup_slack_ns: 0.11105, recorded as -1.5005 (within 0.167)
   SIGNOFF FAIL deskew (not signed off): 27 passed; failed: drc, slack, record

Every other check passed, and so did the project's own checks on the same build: floorplan (status registers 71 to 309 um in from their pads), scan shift (8 chains of 912 to 917 flops), X propagation, the BIST fault simulation on ``final.v`` (9 of 9 memories), memory paths (+1.447 ns at ``u_profile_ram3`` ``A_DOUT[42]``) and the hand-off views.

Slack. Both output groups that R4 missed now pass, so their pending rows failed as stale and were removed. ``bist_done`` keeps +0.688 ns and ``irq`` +0.742 ns in func mode at the slow corner. At global route, placement beside the pads alone had left ``bist_done`` at +0.070 ns behind 2.9 ns of clock tree and 4.5 ns of pad, and the 0.5 ns clock offset took it to +0.759 ns. In bist mode the worst tester output, ``lo_data[0]``, arrives 9.73 ns after the edge: 3.00 ns of tree, 0.48 ns from the chain end, 0.78 ns of wire to the test multiplexer, 0.61 ns through it and 4.86 ns through the pad. It keeps +7.10 ns against the second edge.

DRC. The extra rules hold GatPoly fill shapes 0.8 um apart (GFil.c). The fill's 4.9 um stripes on a 5 um pitch stood 0.1 um apart end to end. The stripes are now 4.15 x 2.4 um, of the same area, 0.85 um apart and 0.375 um past each Activ square (GFil.j asks 0.18). A short KLayout probe of the filler rules (GFil.a, b, c and j, AFil.b) found no marker on the new GDS, and 42,867 GFil.c markers on a GDS of the previous session's build with the old stripes. The global GatPoly density was 17.14% against the 15% minimum. No other rule of the extra set fired.

Record. The two figures that moved were recorded again from the same build (``signoff run --only slack,exceptions --record``), commit f8b46a3.

Cells after synthesis
---------------------

Synthesis gives 32,810 standard cells to the floorplan (sign-off counts 32,854 synthesized cells), and the routed chip holds 41,033 logic cells, fill and pads aside. ``scripts/cell_breakdown.py`` counts what each stage adds, by instance name:

.. code-block:: text

                              floorplan        place  scan_stitch detail_place          cts global_route        final
   all logic cells               32,810       34,932       35,980       36,898       39,899       41,032       41,033
   clock tree                         0            0            0            0        1,310        1,310        1,310
   scan enable tree                   0            0        1,048        1,048        1,048        1,048        1,048
   fanout and slew repair             0            0            0          478          536        1,293        1,293
   setup repair                       0        4,801        4,801        4,704        4,768        4,825        4,825
   hold repair                        0            0            0            0        1,669        1,988        1,988
   antenna diodes                     0            0            0            0            0            0            1
   tie cells                          0            0            0          537          537          537          537
   synthesized cells removed          0        2,679        2,679        2,679        2,779        2,779        2,779

- Setup repair, 4,825: timing-driven global placement (``place_timing_driven``) buffers the long and high-fanout nets and removes 2,679 of synthesis's buffers, a net gain of about 2,100.
- Hold repair, 1,988: 1,089 of them drive memory input pins. The memories are clocked 0.6 ns ahead (``cts_macro_offset``), and their ``A_DIN`` and ``A_ADDR`` need up to 1.05 ns of hold at the slow corner. The repair margins are 0.1 ns after the tree (``cts_hold_margin``) and 0.05 ns at global route (``grt_hold_margin``).
- Clock tree, 1,310: 7,330 clock pins in leaves of at most 8 (``cts_cluster_size``, from Liberty's fanout limit of 8), with the capture branches of the input link.
- Fanout and slew repair, 1,293: 757 of them come at global route, where repair reads the routes' parasitics.
- Scan enable tree, 1,048: one ``sg13g2_buf_2`` for each 8 scan flops (``scan_en_fanout``) under ``sg13g2_buf_4`` trunks.
- Tie cells, 537: one for each constant pin of the memories.

Hold at the fast corner
-----------------------

The worst hold path is a memory input at the fast corner in every mode: ``u_profile_ram0.din_q[55]`` to ``A_DIN[55]``, +0.058 ns (R4: +0.0098 ns at ``u_profile_ram1`` ``A_BM[14]``). The slow corner keeps +0.217 ns and the typical +0.127 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R4
     - Run R5
   * - worst setup slack, all modes (ns)
     - -1.500 (bist outputs)
     - +0.111 (``lo_data[8]``, func)
   * - ``bist_done`` / ``irq`` output setup, func (ns)
     - -0.284 / miss
     - +0.688 / +0.742
   * - worst hold slack (ns)
     - +0.0098
     - +0.058
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 26 of 30 / 18 of 20
   * - synthesized (sign-off's count) / routed logic cells
     - 32,822 / 40,979
     - 32,854 / 41,033
   * - DRC markers
     - 0 (extra rules not run)
     - 42,719 GFil.c (extra rules)
   * - static IR drop
     - 0.35%
     - 0.39% (4.7 mV)
   * - power on the workload (mW)
     - 43.4
     - 43.7

Not run here: the kit's stricter antenna deck. The GDS after the fill change was checked for the filler rules by the probe above only; the release run signs it off.
