Run R31: delay from the scan enable pin on the routed chip of release 1.7
=========================================================================

Every mode's constraints hold ``scan_en`` by case analysis, so no sign-off report gives the delay from the
``scan_en`` pin through its buffer tree to the scan enables of the flops and the test enables of the clock
gates. Run R31 read it from the routed chip of release 1.7 to give the tester's rule for changing
``scan_en`` (integration notes, section BIST and scan access). It reads the layout and changes none of it, nor
the constraints.

Build
-----

A clean build folder at commit 6dfa22a (the committed files of release 1.7, a4ae78c, plus records), made by
``make NUM_THREADS=8 revised``. ``make check-base-release`` found the base byte for byte release 1.6's final
layout (``runs/release16_layout.sha256``) and its GDS by the digest without dates
(``runs/release16_gds.sha256``). The change stage drew revision 1 as in run R30: 117 nets routed again,
13,362.9 um of wire added, 0 cells changed or moved.

Report
------

``scripts/scan_enable_timing.tcl``, run by the layout tool's timer on ``build/deskew_eco/final.def`` with
``build/deskew_eco/final_slow.spef``::

   make NUM_THREADS=8 report-scan-enable

It reads the corner's views (``SCAN_ENABLE_CORNER``, slow by default) and the bist mode's constraints (``constraints/bist.sdc``), removes the case
analysis on ``scan_en``, launches it at the rising edge of ``core_clk`` with no input delay and the board's
input transition and derates, and takes at every ``SCE`` pin the worst path from ``scan_en`` of either edge. The figure is
that path's arrival plus the pin's library setup. The clock's delay to the pin (2.05 ns at the worst pin) is
not credited, and neither is the clock uncertainty charged. Enables held by a tie cell (the spare flops) are
counted apart; every other enable must have a path from ``scan_en``, or the report fails.

Slow corner (``slow_1p08V_125C``), excerpt::

   Enables: 7387 driven, 101 on tie cells (spare flops)
   kind      pins  arrival, ns  setup, ns    sum, ns  worst pin
   flop      7339        8.697      0.515      9.212  u_core.u_profile_ram3.bm_q[16]$_DFF_PN0_/SCE
   gate        48        8.322      0.518      8.841  u_core.u_rotation_logic_gate.u_gate/SCE
   Scan enable timing: worst arrival plus setup 9.212 ns at u_core.u_profile_ram3.bm_q[16]$_DFF_PN0_/SCE (slow corner)

The worst path, falling ``scan_en``::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_core.u_profile_ram3.bm_q[16]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000   clock core_clk (rise edge)
      0.000    0.000   clock network delay (propagated)
      0.000    0.000 v input external delay
      0.000    0.000 v scan_en (in)
      1.828    1.828 v u_pad_scan_en/p2c (sg13g2_IOPadIn)
      1.375    3.203 v load_slew9847/X (sg13g2_buf_1)
      0.752    3.955 v scan_en_3_0_buffer/X (sg13g2_buf_4)
      1.182    5.137 v fanout9848/X (sg13g2_buf_1)
      0.584    5.721 v scan_en_2_0_buffer/X (sg13g2_buf_4)
      0.831    6.552 v fanout9850/X (sg13g2_buf_1)
      0.488    7.040 v scan_en_1_5_buffer/X (sg13g2_buf_4)
      0.596    7.636 v fanout9863/X (sg13g2_buf_1)
      0.451    8.087 v scan_en_0_37_buffer/X (sg13g2_buf_2)
      0.582    8.669 v fanout9873/X (sg13g2_buf_1)
      0.028    8.697 v u_core.u_profile_ram3.bm_q[16]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)
               8.697   data arrival time

================================  ==========  ==========  ==========
Build and corner                  Arrival     Setup       Sum (ns)
================================  ==========  ==========  ==========
revision 1, slow                  8.697       0.515       9.212
revision 1, typical               5.442       0.293       5.735
revision 1, fast                  3.729       0.168       3.897
base (release 1.6), slow          8.707       0.515       9.222
================================  ==========  ==========  ==========

The worst pin is the same in every row. The typical and fast rows come from ``SCAN_ENABLE_CORNER=typ`` and
``fast`` (``final.spef`` and ``final_fast.spef``), the base row from the script with ``DEF`` and ``SPEF`` set to
``build/deskew/final.def`` and ``final_slow.spef``. The base has one enable fewer (7,338 flops), the
saturation flag's flip-flop being a spare on a tie there.

Rule
----

The integration notes give: change ``scan_en`` while ``core_clk`` is low, at least 10 ns before the next
rising edge of ``core_clk``. 10 ns is 9.212 ns rounded up. The arrivals already carry the 5% late derate on
cells and nets that the constraints set (``constraints/board.tcl``). At 120 MHz capture it is longer than a period, so the tester
leaves a dead time between the last shift edge's change of ``scan_en`` and the first capture edge.

Bad input
---------

The script with ``DEF`` set to a copy of ``final.def`` with ``u_core.u_profile_ram3.bm_q[16]$_DFF_PN0_/SCE`` taken off
its net (``net9748``) fails::

   FAIL scan enable timing: 1 enables have no timed path from scan_en, first u_core.u_profile_ram3.bm_q[16]$_DFF_PN0_/SCE

Not run and open
----------------

- The report is not part of ``make check`` or ``make signoff``, and sign-off does not time ``scan_en``: the
  figure holds for the layout of release 1.7 and has to be read again after a change of the layout.
- The tree is deep for a 120 MHz enable: the input pad takes 1.83 ns, and five ``buf_1`` that the
  layout's repair put ahead of the tree's four levels (``buf_4``, ``buf_4``, ``buf_4``, ``buf_2``) take 0.58
  to 1.38 ns each. Nothing was changed, since the rule above covers it.
- The integration notes' chain table and its total of 7,321 flops come from run R5; the chains of release
  1.7 hold 7,339 flops (``build/deskew_eco/scan_chains.txt``).
