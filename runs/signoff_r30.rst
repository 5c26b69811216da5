Release 1.7
===========

A fresh clone of commit a4ae78c, with ``build/`` linked to an empty folder, ran ``make signoff`` (``NUM_THREADS=8``,
106 minutes, beside a CI run for its first 13 minutes). It built the base at metal revision 0, found it byte for
byte release 1.6's layout, drew metal revision 1 on it and signed off the revised chip in ``build/deskew_eco``.
``signoff run signoff/deskew.toml --release`` then ran on the same build, alone (see below).

The first clean checkout, of commit de63872 (run R29), signed off the revised chip with every check but
``record``, whose figures were still release 1.6's (excepted endpoints 19,704 against 19,700). Its project checks
then stopped being about the revised chip: the BIST fault simulation of the routed netlist made the repair stage
first, and make does not pass ``-o`` to a make that a recipe calls, so the whole flow started again inside
``build/deskew_eco`` and overwrote the revision 1 synthesis. The run was stopped. A hand-off check of the revised
chip beside it found the parasitics unreadable (an empty net left by the revision bit's tie). Commit a4ae78c takes
the routed netlist as built, removes the empty net in the change stage and renews ``runs/signoff.csv`` with
``--record`` on the revised build (design review S-6 and S-7).

.. code-block:: text

   make signoff
   == base layout against release 1.6
   final.odb: OK
   final.def: OK
   final.v: OK
   final_slow.spef: OK
   final_fast.spef: OK
   GDS digest: build/deskew/final.gds matches runs/release16_gds.sha256
   base layout: release 1.6's final layout and GDS, byte for byte but the GDS's dates
   ECO: spares used by type: sdfrbpq_1 1 nand2_1 12 a22oi_1 4 nor2_1 16 o21ai_1 5 a21oi_1 3 inv_2 4 dlygate4sd3_1 1, 46 cells in 10 groups
   ECO: remove the net _24478_, which the change left without a pin
   ECO: 249 edits, 117 nets routed again, 0 cells changed or moved
   Wire length of the changed nets: 6455.6 um before, 19818.5 um after, 13362.9 um added
   PASS  bench        17 of 17 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  slack        57 of 57 items passed, 259 s
   PASS  frozen       4 of 4 items passed, 304 s
   PASS  rtl          7 of 7 items passed, 751 s
   PASS  power        5 of 5 items passed, 808 s
   PASS  lvs          25 of 25 items passed, 1480 s
   PASS  ir           2 of 2 items passed, 1813 s
   PASS  routing      6 of 6 items passed, 2193 s
   PASS  gatesim      24 of 24 items passed, 3491 s
   PASS  mutants      2 of 2 items passed, 3750 s
   PASS  drc          3 of 3 items passed, 3970 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 31 passed; not applicable: rebuilt, levels, faults
   ok   spares: 51 groups of 17 cells (867 spares, 255 ties), 46 taken by a metal revision with driven inputs and loaded outputs, the rest inputs tied and outputs open, every logic cell within 242 um of a group (_37964_)
   Floorplan check passed
   Compared in 81.6 s: 29389937 frozen shapes in base, 29389937 in changed, 3287377 frozen labels in base, 3287377 in changed
   FROZEN LAYERS PASS
   Scan shift passed: 8 chains of 914 to 919 flops, 1902 shifts each
   Xprop passed: all 8 control outputs known after reset
   BIST fault simulation passed: 9 of 9 memories flagged exactly on the netlist (13 of 13 faults), from the pins and over SPI, and cleared by the next BIST (55 s)
   Hand-off check passed: inventory, gds, lef, netlist, spef, liberty, sdc
   Netlist bench passed: 3 of 3 runs printed BENCH PASS on build/deskew_eco/final.v (192 s)
   Memory paths passed: worst setup slack 1.406 ns at u_core.u_strip_ram3.u_macro/A_DOUT[26], margin 0.4 ns
   first session: 46.00 mW, static drop 0.40% (4.81 mV) against 3%
   second session: 43.57 mW, static drop 0.53% (6.35 mV) against 3%
   BIST STATIC DROP PASS
   DROOP PASS worst tile x15y7 15.0 mV, BIST worst tile x0y0 14.6 mV of 16.2 mV per rail
   DROOP FAIL worst tile x15y7 39.4 mV, BIST worst tile x9y0 34.9 mV of 16.2 mV per rail
   droop estimate without the decap: failed, as it must
   DROOP FAIL worst tile x15y7 15.0 mV, BIST worst tile x12y7 23.3 mV of 16.2 mV per rail
   droop estimate of BIST on the release 1.3 schedule: failed on BIST alone, as it must
   Decap left out in 15 tiles
   DROOP PASS worst tile x15y7 16.1 mV, BIST worst tile x0y0 14.9 mV of 16.2 mV per rail
   Decap left out in 28 tiles
   DROOP FAIL worst tile x15y7 16.7 mV, BIST worst tile x13y7 15.2 mV of 16.2 mV per rail
   droop estimate with the decap within 3 tiles of x15y7 taken out: failed, as it must
   Strict antenna deck: no markers

``frozen`` gave base_layers, pins, pin_order and outline 0 changes, with cells_added 0, cells_moved 0,
cells_resized 0, cells_removed 1 (the tie-low cell of ``REVISION`` bit 0, left without a connection, as in run
R28) and nets_rerouted 124. ``equiv`` proved 7,341 registers' next states against the revision 1 synthesis, and
``rtl`` 6,717 of 6,795 against the revision 1 RTL, the rest resting on its random runs, as on release 1.6.

Worst slack by mode and corner
------------------------------

Setup includes the output checks and hold the output hold checks, in ns, from sign-off's ``slack`` of run R27
(release 1.6, the base) and run R30 (revision 1).

=====  ======  ================  ================
Mode   Corner  Setup R27 / R30   Hold R27 / R30
=====  ======  ================  ================
func   slow    +0.234 / +0.234   +0.133 / +0.133
func   typ     +0.281 / +0.281   +0.111 / +0.111
func   fast    +0.343 / +0.343   +0.064 / +0.064
shift  slow    +2.346 / +2.346   +0.170 / +0.171
shift  typ     +4.336 / +4.336   +0.111 / +0.111
shift  fast    +5.455 / +5.455   +0.064 / +0.064
bist   slow    +1.228 / +0.983   +0.170 / +0.171
bist   typ     +2.729 / +2.731   +0.111 / +0.111
bist   fast    +2.856 / +2.857   +0.064 / +0.064
=====  ======  ================  ================

The bist mode's worst setup at the slow corner is now the read path of the patch, ``op_addr[5]`` to ``rdata[0]``
(+0.983 ns), which the base met with +1.838 ns in the layout tool's timer. The new register's paths in the change
stage's report, with the base's parasitics on the unchanged nets:

==============================  ==========================  ==========================
Pin                             Setup, slow                 Hold, fast
==============================  ==========================  ==========================
flag data (``D``)               +1.773 (``bin_value[7]``)   +0.315 (``state[0]``)
flag scan input (``SCD``)       +6.444                      +0.362
``rdata[0]`` data               +0.930 (+1.838 before)      +0.347 (+0.244 before)
``din_q[1]`` scan input         +5.836                      +0.381
==============================  ==========================  ==========================

The workload's droop fell from 15.2 mV on release 1.6 to 15.0 mV, at the same tile. The estimate's workload is the
bench's workload run on the revision 1 RTL, which now reads ``SATURATION`` after each pass, so its trace is not
release 1.6's; the records do not split the 0.2 mV further. The estimate with the decap around x15y7 taken out
now fails at a reach of three tiles, one more than on release 1.6.

Release run
-----------

The release run, alone on the same build, passed in 33 minutes (``-j 12``):

.. code-block:: text

   signoff run signoff/deskew.toml --release -j 12 --out build/signoff/release
   PASS  slack        57 of 57 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  frozen       4 of 4 items passed, 230 s
   PASS  power        5 of 5 items passed, 1309 s
   PASS  lvs          25 of 25 items passed, 1315 s
   PASS  ir           2 of 2 items passed, 1602 s
   PASS  rtl          7 of 7 items passed, 1648 s
   PASS  gatesim      24 of 24 items passed, 1866 s
   PASS  drc          3 of 3 items passed, 1924 s
   PASS  mutants      2 of 2 items passed, 1946 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run`` with an empty ``HOME``) passed 54 of 54 steps in 12.9 minutes in a fresh clone of a4ae78c, beside
the release run.
