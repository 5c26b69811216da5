Run R32: metal revision 2, li_ready cleared by the input FIFO's reset
=====================================================================

Run R32 drew metal revision 2 on the routed base of release 1.6 in ``build/deskew`` with ``make revised`` at
eight threads, in the working tree of commit 9aa3c4a (documents aside). ``make check-base-release`` found the
base byte for byte release 1.6's layout and GDS. The revision keeps everything of revision 1 and moves one
more pin: the reset of the link receiver's ``li_ready`` register leaves the link reset tree for the input
FIFO's write-side reset tree (specification, section Metal revision flow).

Cause
-----

``li_ready`` was cleared asynchronously by the link reset alone. The input FIFO's reset comes from the chip
reset, ``LINK_RESET``, ``CORE_RESET``, a soft reset that abandons a pass and a protocol error, and clears the
write side and its alive flag at once, but ``li_ready`` saw it only through that flag at the next rising edge
of ``li_clk``. With ``li_clk`` stopped after a rotation pass, a ``CORE_RESET`` therefore left ``li_ready`` at 1.
After the restart the SoC sent the first pixel of the next page on that level, the pixel reached the FIFO two
edges later while the write side was not yet alive, and it was dropped without ``LINK_OVERRUN``. The bench's
new ``link_restart`` run shows it on the design of the base layers and on release 1.7's RTL::

    ERROR at 220705.2 ns: li_ready is high with li_clk stopped, 70.2 ns after the 24th edge of CORE_RESET
    ERROR at 264817.8 ns: PROTOCOL_ERROR after the restart of li_clk, 146 pixels sent
    BENCH FAIL: 8 errors in test link_restart

The RTL now gives ``li_ready`` the FIFO's write-side reset as its clear. The pass control raises its FIFO
request in the same cycle as its link request, and the chip reset reaches both, so the one reset covers every
reset of the link side. In test mode it comes from ``rst_n`` through the FIFO's reset synchronizer, as the
other resets do.

Change
------

``eco/li_ready_reset.tcl`` finds the reset branch from a FIFO register that shares ``li_ready``'s reset net in
the revised synthesis, and joins the nearest branch of that tree with room for one more load.
``eco/revision_2.tcl`` moves bit 1 of ``REVISION`` to its tie-high cell.

================================================  ====================================  ====================================
Figure                                            First draw                            Draw kept
================================================  ====================================  ====================================
Branch taken                                      ``net1649`` (``rebuffer1649``, buf_1)  ``net1651`` (``rebuffer1651``, buf_1)
Loads on the branch before the change             8                                     5
Sign-off ``electrical``                           fanout 9 at ``rebuffer1649/X``         28 of 28 passed
                                                  (at most 8), every mode and corner
Edits, nets routed again                          251, 119                              251, 119
Wire added on the changed nets                    13,673.4 um                           13,739.5 um
Cells moved, resized, added                       0                                     0
Router markers, antenna violations                0, 0                                  0, 0
================================================  ====================================  ====================================

Revision 1 alone routed 117 nets and added 13,362.9 um (run R30). The two more nets are the old and the new
reset branch. The old branch keeps its buffer ``load_slew9571``, whose output now drives no pin.

The change stage's report of the moved pin, in the layout tool's timer on the routed database::

    Before: li_ready$_DFF_PN0_/RESET_B  hold  at fast: slack 0.570 ns from u_core.u_link_reset.u_second/Q
    Before: li_ready$_DFF_PN0_/RESET_B  setup at slow: slack 17.464 ns from u_core.u_link_reset.u_second/Q
    After:  li_ready$_DFF_PN0_/RESET_B  hold  at fast: slack 0.494 ns from u_core.u_in_fifo.u_wr_reset.u_second/Q
    After:  li_ready$_DFF_PN0_/RESET_B  setup at slow: slack 17.575 ns from u_core.u_in_fifo.u_wr_reset.u_second/Q

Checks on the kept draw
-----------------------

- ``make check-eco-equiv``: equivalent with the RTL at revision 2 in the test job (159 s) and the func job (71 s).
- ``make check-eco-bench`` on ``build/deskew_eco/final.v``: ``spi`` (26 s), ``bist`` (64 s), ``link_restart``
  (2,225 us simulated, 49 s) and ``saturation`` (118 s) with ``+revision=2``, all passed.
- ``signoff run --only electrical,slack``: 28 of 28 and 57 of 57 items passed, setup +0.234 ns, hold +0.064 ns,
  as in run R30.
- ``make report-scan-enable`` at the slow corner: worst arrival plus setup 9.211 ns at
  ``u_profile_ram3.bm_q[16]/SCE`` over 7,339 scan flops (8.845 ns over 48 clock gates), against 9.212 ns in run
  R31, so the tester's rule of 10 ns stands.
- ``make check-link-restart`` on the RTL passed (15 s), and ``bad_link_restart_revision_0`` failed the run on
  the design of the base layers, as it must.

Not run here: the whole sign-off, the droop estimate and the project checks of ``make signoff``, which the
release run makes. The first draw was judged by ``electrical`` and ``slack`` alone before it was replaced.
