Run R28: metal revision 1 drawn in spare cells
==============================================

Run R28 drew metal revision 1 (the ``SATURATION`` register at 0x07, section Metal revision flow of the
specification) on the routed base of release 1.6 in ``build/deskew``, whose layout is byte for byte that of run
R27. Two placements of the patch were tried. The first missed setup and scan hold, and the second, which the
change script keeps, met every target with room.

Patch
-----

Synthesis mapped the flag's module and the OR into bit 0 of the answer register onto the spare types alone:
45 cells, 16 ``nor2_1``, 12 ``nand2_1``, 5 ``o21ai_1``, 4 ``a22oi_1``, 4 ``inv_2``, 3 ``a21oi_1`` and the
flag's flip-flop. The deep part is the carry of ``bin_value`` + ``add_weight`` past bit 15. The script adds one
spare ``dlygate4sd3_1`` ahead of the flag's scan input.

======================================  =====================================  =====================================
Figure                                  First placement                        Placement kept
======================================  =====================================  =====================================
Order of the spares                     flip-flop first, then by name, each    in logic order from the inputs, each
                                        at the middle of all it joins,         at the middle of its placed drivers
                                        settled over eight rounds              and of the fixed pins it drives
Spares taken                            45 in 12 groups                        46 in 10 groups (with the delay cell)
Wire added on the changed nets          17,053 um                              13,363 um
Nets routed again                       115                                    117
Flag data, setup at slow (func)         -0.321 ns (from ``add_weight[2]``)     +1.773 ns (from ``bin_value[7]``)
Flag scan input, hold at slow / fast    -0.051 / -0.025 ns                     +0.961 / +0.362 ns
Answer register ``rdata[0]``, setup     not reported apart                     +0.930 ns at slow
Answer register ``rdata[0]``, hold      not reported apart                     +0.347 ns at fast
Router markers, antenna violations      0, 0                                   0, 0
Cells moved, resized, added             0                                      0
======================================  =====================================  =====================================

The first placement ran the flag's set path through spares in groups 8, 12, 13, 17 and 18. Its last two
stages took 1.37 ns and 2.16 ns, each driving about 0.15 pF of wire, because the cell that ends the set path had
found no free ``nor2_1`` near the flag and sat 256 um away in group 18::

    spare_g17_a21oi_1_0/Y (sg13g2_a21oi_1)   0.176 pF  1.372 ns   7.959 v
    spare_g18_nor2_1_1/Y  (sg13g2_nor2_1)    0.148 pF  2.158 ns  10.117 ^
    spare_g17_sdfrbpq_1_1/D                                      -0.321 slack (VIOLATED)

Taking the spares in logic order from the inputs keeps each cell beside its drivers, so the carry runs from the
accumulator's registers through neighbouring groups and the flip-flop lands next to the cell that drives it. The
scan hold miss of the first placement came from the chain neighbour, ``u_core.u_scorer.sum[18]``, on a gated
branch: the flag's flip-flop sits on the ungated core clock. The delay cell ahead of its scan input covers any
neighbour, and shift setup keeps more than 5 ns.

Placement kept
--------------

* Flag register: ``spare_g14_sdfrbpq_1_0``, clocked from the leaf of ``u_core.u_pass_ctrl.protocol`` on the
  ungated core clock branch (source ``u_pad_core_clk``), reset from the core reset branch (source
  ``u_core.u_core_reset.u_bypass_mux``), as the revision 1 synthesis gives the RTL's register.
* Scan: chain 5 takes the flag ahead of ``u_core.u_strip_ram2.din_q[1]``, behind the spare delay cell of group
  14.
* Spares by group: g04 4, g08 7, g09 3, g12 7, g13 6, g14 4, g17 5, g24 3, g25 6, g30 1; each group keeps 9 to
  15 of its 16 logic spares and flip-flops.
* The worst slack of the chip is unchanged in the layout tool's timer: setup +0.179 ns (the link output window,
  as on the base), hold +0.070 ns at fast.

Sign-off on the revised build, ``--only frozen,slack,electrical,structure,crossings`` (before the release run)::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    figures: period_ns=8.333 setup_slack_ns=0.23415 hold_slack_ns=0.063963

``frozen`` gave base_layers, pins, pin_order and outline 0 changes, with cells_added 0, cells_moved 0,
cells_resized 0, cells_removed 1 and nets_rerouted 124. The netlists that it wrote of the two layouts hold the same
cells, and the one cell that the revised netlist leaves without a connection is the tie-low cell of
``REVISION`` bit 0, whose bit moved to its tie-high cell.

A third rule was tried and not kept. Within 125 um of the nearest free spare of its type, a cell took a spare
from a group that kept another of that type, so that fewer groups would be left without one. It spent 13 groups,
left the same types spent around the analysis datapath (a group holds only two ``nand2_1`` and two ``nor2_1``,
and the patch needs 16 ``nor2_1``) and cut the flag's setup to +0.425 ns, with 16,994 um of wire.

Spares left by type
-------------------

The floorplan check of the revised layout holds every logic cell within 242 um of a group with spares left, as
on the base. By type, the free spares now lie farther from the logic around the analysis datapath::

    free sg13g2_nor2_1: every logic cell within 606 um of one (hold8432)
    free sg13g2_a22oi_1: every logic cell within 543 um of one (hold7969)
    free sg13g2_o21ai_1: every logic cell within 466 um of one (u_core.u_profile_ram0.bm_q\[43\]$_DFF_PN0_)
    free sg13g2_nand2_1: every logic cell within 451 um of one (u_core.u_profile_ram0.dout\[39\]$_DFF_PN0_)

On the base every type lies within 246 to 270 um. A later revision in the scorer, the profile accumulator or the
profile memory wrappers must reach farther for those four types.

Bad cases
---------

Each ran the change stage on the same base with one fault and was seen to fail:

============================  ==================================================================================
Case                          Result
============================  ==================================================================================
``bad_eco_clock_tie``         the flag's clock left on its spare tie: the netlist bench's ``saturation`` run
                              fails on 0x07 (``SATURATION after CORE_RESET (0x07) reads 0x0000, expected 0x0001``)
``bad_eco_no_clear``          the flag's module mapped without its clear: the netlist bench fails on 0x07
                              (``SATURATION right after ANALYSIS was accepted (0x07) reads 0x0001, expected
                              0x0000``)
``bad_eco_new_cell``          the first inverter drawn as a new cell on the nearest fill site: sign-off's
                              ``frozen`` fails on base_layers (``FILLER_89_3377 (sg13g2_fill_4 gone ...),
                              eco_saturation_new_inv_2 (sg13g2_inv_2 new ...)``), cells_added 1, cells_removed 1
============================  ==================================================================================

Both bench cases first passed on a run without the simulator set, because they took any failure of the netlist
bench as theirs; they now need an error line on 0x07. A first form of the new-cell case put the new inverter
where its spare stood, after taking the spare out. Sign-off's ``frozen`` passed it, since the same cell stands in
the same place and the base layers are the same. The revision 1 bench on the base netlist (release 1.6's
``final.v``, ``+test=saturation +revision=1``) fails at every read of the set flag, so the change is observable.
