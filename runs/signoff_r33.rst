Release 1.8
===========

A fresh clone of commit cbb5fd9, with ``build/`` linked to an empty folder, ran ``make signoff`` (``NUM_THREADS=8``,
135 minutes, beside a CI run for its first 15 minutes). It built the base at metal revision 0, found it byte for
byte release 1.6's layout, drew metal revision 2 on it and signed off the revised chip in ``build/deskew_eco``.
``signoff run signoff/deskew.toml --release`` then ran on the same build, alone (see below). The change itself,
its first draw and the checks made while it was drawn are in eco_r32.rst.

.. code-block:: text

   make signoff
   base layout: release 1.6's final layout and GDS, byte for byte but the GDS's dates
   ECO: spares used by type: sdfrbpq_1 1 nand2_1 12 a22oi_1 4 nor2_1 16 o21ai_1 5 a21oi_1 3 inv_2 4 dlygate4sd3_1 1, 46 cells in 10 groups
   li_ready reset: branch net1651 of u_core.u_in_fifo.u_wr_reset.u_bypass_mux/0 with 5 loads, shared with u_core.u_in_fifo.u_rd_gray_sync.gen_bit\[4\].u_first
   ECO: remove the net _24479_, which the change left without a pin
   ECO: 251 edits, 119 nets routed again, 0 cells changed or moved
   Wire length of the changed nets: 6726.1 um before, 20465.6 um after, 13739.5 um added
   PASS  bench        17 of 17 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  slack        57 of 57 items passed, 255 s
   PASS  frozen       4 of 4 items passed, 396 s
   PASS  power        5 of 5 items passed, 953 s
   PASS  rtl          7 of 7 items passed, 1184 s
   PASS  lvs          25 of 25 items passed, 1581 s
   PASS  routing      6 of 6 items passed, 1906 s
   PASS  ir           2 of 2 items passed, 2144 s
   PASS  gatesim      24 of 24 items passed, 3122 s
   PASS  mutants      2 of 2 items passed, 3821 s
   PASS  drc          3 of 3 items passed, 5134 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 31 passed; not applicable: rebuilt, levels, faults
   ok   spares: 51 groups of 17 cells (867 spares, 255 ties), 46 taken by a metal revision with driven inputs and loaded outputs, the rest inputs tied and outputs open, every logic cell within 242 um of a group (_37964_)
   Floorplan check passed
   Compared in 136.6 s: 29389937 frozen shapes in base, 29389937 in changed, 3287377 frozen labels in base, 3287377 in changed, labels in 49.2 s
   FROZEN LAYERS PASS
   Scan shift passed: 8 chains of 914 to 919 flops, 1902 shifts each
   Xprop passed: all 8 control outputs known after reset
   BIST fault simulation passed: 9 of 9 memories flagged exactly on the netlist (13 of 13 faults), from the pins and over SPI, and cleared by the next BIST (89 s)
   Hand-off check passed: inventory, gds, lef, netlist, spef, liberty, sdc
   +test=spi +revision=2          2,102.9 us simulated, 108.4 s CPU, 32.5 s wall, PASS
   +test=bist                     4,697.6 us simulated, 118.9 s CPU, 66.0 s wall, PASS
   +test=link_restart +revision=2 2,224.9 us simulated, 132.9 s CPU, 34.0 s wall, PASS
   +test=saturation +revision=2   6,710.3 us simulated, 135.5 s CPU, 95.0 s wall, PASS
   Netlist bench passed: 4 of 4 runs printed BENCH PASS on build/deskew_eco/final.v (95 s)
   Memory paths passed: worst setup slack 1.406 ns at u_core.u_strip_ram3.u_macro/A_DOUT[26], margin 0.4 ns
   first session: 46.00 mW, static drop 0.40% (4.81 mV) against 3%
   second session: 43.57 mW, static drop 0.53% (6.35 mV) against 3%
   BIST STATIC DROP PASS
   DROOP PASS worst tile x15y7 15.0 mV, BIST worst tile x0y0 14.6 mV of 16.2 mV per rail
   droop estimate without the decap: failed, as it must
   droop estimate of BIST on the release 1.3 schedule: failed on BIST alone, as it must
   Decap left out in 28 tiles
   DROOP FAIL worst tile x15y7 16.7 mV, BIST worst tile x13y7 15.2 mV of 16.2 mV per rail
   droop estimate with the decap within 3 tiles of x15y7 taken out: failed, as it must
   Strict antenna deck: no markers

``frozen`` gave base_layers, pins, pin_order and outline 0 changes, with cells_added 0, cells_moved 0,
cells_resized 0, cells_removed 1 (the tie-low cell of ``REVISION`` bit 1, left without a connection) and
nets_rerouted 126, two more than revision 1 in run R30 (the old and the new reset branch of ``li_ready``).
``equiv`` proved 7,341 registers' next states, and the clocks and resets of 7,339, against the revision 2
synthesis. ``rtl`` proved 6,654 of 6,795 registers against the revision 2 RTL, where run R30 proved 6,717 of the
revision 1 RTL. The other 141 compare points, in the decimator's luma and its neighbours, rest on 64 random runs
of 20,000 cycles with no difference, as the check allows. ``make signoff`` ran the netlist bench with
``link_restart`` on the revised netlist, so the layout itself keeps ``li_ready`` low through a core reset with
``li_clk`` stopped and takes the next page whole.

Worst slack by mode and corner
------------------------------

Setup includes the output checks and hold the output hold checks, in ns, from sign-off's ``slack`` of run R30
(revision 1) and run R33 (revision 2).

=====  ======  ================  ================
Mode   Corner  Setup R30 / R33   Hold R30 / R33
=====  ======  ================  ================
func   slow    +0.234 / +0.234   +0.133 / +0.133
func   typ     +0.281 / +0.281   +0.111 / +0.111
func   fast    +0.343 / +0.343   +0.064 / +0.064
shift  slow    +2.346 / +2.346   +0.171 / +0.171
shift  typ     +4.336 / +4.336   +0.111 / +0.111
shift  fast    +5.455 / +5.455   +0.064 / +0.064
bist   slow    +0.983 / +0.986   +0.171 / +0.171
bist   typ     +2.731 / +2.730   +0.111 / +0.111
bist   fast    +2.857 / +2.857   +0.064 / +0.064
=====  ======  ================  ================

The moved reset pin is not among the worst paths. Recovery in func mode is worst at +2.193 ns and removal at
+0.242 ns (fast), both on the core and pipeline resets. Power on the workload is 26.31 mW, as on revision 1, and
the droop estimate reads 15.0 mV on the workload and 14.6 mV in BIST at the same tiles as run R30.

Release run
-----------

The release run, alone on the same build, passed in 60 minutes (``-j 8``):

.. code-block:: text

   signoff run signoff/deskew.toml --release -j 8 --out build/signoff_release
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  slack        57 of 57 items passed, 304 s
   PASS  frozen       4 of 4 items passed, 459 s
   PASS  power        5 of 5 items passed, 995 s
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  rtl          7 of 7 items passed, 1431 s
   PASS  lvs          25 of 25 items passed, 1925 s
   PASS  routing      6 of 6 items passed, 2352 s
   PASS  gatesim      24 of 24 items passed, 3277 s
   PASS  drc          3 of 3 items passed, 3299 s
   PASS  mutants      2 of 2 items passed, 3600 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run`` with an empty ``HOME``) passed 56 of 56 steps in 14.6 minutes in a fresh clone of cbb5fd9, beside
``make signoff``. The same run at 9aa3c4a, before the interface's release table held release 1.8, failed the
``base-layers`` step alone, as that check must.
