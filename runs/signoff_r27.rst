Release 1.6
===========

A fresh clone of commit e14aa38, with ``build/`` linked to an empty folder, ran ``make signoff`` (``NUM_THREADS=8``, 120 minutes, beside two CI runs). ``signoff run signoff/deskew.toml --release`` then ran on the same build, alone (see below). Commit e14aa38 adds the repair stage after detailed routing, centres the link's output window at the clock tree, reads ``BASE_LAYERS`` 6, and shows the droop estimate failing once decap is taken out around the workload's worst tile. Its ``final.def`` and ``final.v`` are byte for byte those of run R24, on which the change stage ran (R26), and of run R25.

The first clean checkout, of commit fa5dc2a (run R25, 108 minutes), gave the same ``SIGNOFF PASS`` and passed every project check but the new one. With every decap of the workload's worst tile, x15y7, taken out, the estimate read 15.4 mV, under the margin line of 16.2 mV, because the package's share of the droop does not depend on the tile's own decap. Commit e14aa38 lets the estimate take a tile with its neighbours and widens the reach until the estimate fails. The estimate then failed with the decap of the 15 tiles within two of x15y7 taken out (148 pF of the chip's 2.83 nF).

.. code-block:: text

   make signoff
   PASS  electrical   28 of 28 items passed, 227 s
   PASS  slack        57 of 57 items passed, 232 s
   PASS  power        5 of 5 items passed, 2697 s
   PASS  lvs          25 of 25 items passed, 2908 s
   PASS  ir           2 of 2 items passed, 3625 s
   PASS  gatesim      24 of 24 items passed, 3629 s
   PASS  mutants      2 of 2 items passed, 4002 s
   PASS  drc          3 of 3 items passed, 4987 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ok   spares: 51 groups of 17 cells (867 spares, 255 ties), inputs tied and outputs open, every logic cell within 242 um of a group (_37964_)
   ok   decap: 84193 decap cells (1021837 um2), none in a memory halo, 0.48 um or more from each of 1138 spares and revision ties
   Floorplan check passed
   Scan shift passed: 8 chains of 914 to 919 flops, 1902 shifts each
   Xprop passed: all 8 control outputs known after reset
   BIST fault simulation passed: 9 of 9 memories flagged exactly on the netlist (13 of 13 faults), from the pins and over SPI, and cleared by the next BIST (68 s)
   Hand-off check passed: inventory, gds, lef, netlist, spef, liberty, sdc
   Memory paths passed: worst setup slack 1.406 ns at u_core.u_profile_ram1.u_macro/A_DOUT[51], margin 0.4 ns
   first session: 45.99 mW, static drop 0.40% (4.81 mV) against 3%
   second session: 43.56 mW, static drop 0.53% (6.35 mV) against 3%
   BIST STATIC DROP PASS
   BIST data charge, first session: 50.0 pC a cycle ..., against 48.4 pC at the workload's mean
   BIST data charge, second session: 48.7 pC a cycle ..., against 48.4 pC at the workload's mean
   Budget: worst tile x15y7 15.2 mV, BIST worst tile x0y0 14.6 mV against 18.0 mV per rail, met
   Design margin: worst tile x15y7 15.2 mV, BIST worst tile x0y0 14.6 mV against 16.2 mV per rail (18.0 mV less 1.8 mV), met
   DROOP PASS worst tile x15y7 15.2 mV, BIST worst tile x0y0 14.6 mV of 16.2 mV per rail
   == droop estimate without the decap
   DROOP FAIL worst tile x15y7 39.6 mV, BIST worst tile x9y0 34.9 mV of 16.2 mV per rail
   droop estimate without the decap: failed, as it must
   == droop estimate of BIST on the release 1.3 schedule
   DROOP FAIL worst tile x15y7 15.2 mV, BIST worst tile x12y7 23.3 mV of 16.2 mV per rail
   droop estimate of BIST on the release 1.3 schedule: failed on BIST alone, as it must
   == droop estimate with the decap within 0 tiles of the workload's worst tile, x15y7, taken out
   Decap left out in 1 tiles
   DROOP PASS worst tile x15y7 15.4 mV, BIST worst tile x0y0 14.6 mV of 16.2 mV per rail
   == droop estimate with the decap within 1 tiles of the workload's worst tile, x15y7, taken out
   Decap left out in 6 tiles
   DROOP PASS worst tile x15y7 15.7 mV, BIST worst tile x0y0 14.7 mV of 16.2 mV per rail
   == droop estimate with the decap within 2 tiles of the workload's worst tile, x15y7, taken out
   Decap left out in 15 tiles
   DROOP FAIL worst tile x15y7 16.3 mV, BIST worst tile x6y0 14.9 mV of 16.2 mV per rail
   droop estimate with the decap within 2 tiles of x15y7 taken out: failed, as it must
   strict antenna deck 2818 s
   Strict antenna deck: no markers

The release run, alone on the same build, passed in 32 minutes:

.. code-block:: text

   signoff run signoff/deskew.toml --release -j 12 --out build/signoff/release
   PASS  slack        57 of 57 items passed, 178 s
   PASS  power        5 of 5 items passed, 839 s
   PASS  lvs          25 of 25 items passed, 1366 s
   PASS  gatesim      24 of 24 items passed, 1764 s
   PASS  drc          3 of 3 items passed, 1809 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1926 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against release 1.5 (run R22) the worst setup at the slow corner rose from +0.093 to +0.234 ns in func, from +1.509 to +2.346 ns in shift and from +1.141 to +1.228 ns in bist, and the worst hold from +0.042 to +0.064 ns at the fast corner, all above release 1.4's +0.135 and +0.059 ns. The workload draws 26.35 mW (27.11 mW). The workload's worst tile droops 15.2 mV a rail (16.1 mV) and BIST's 14.6 mV (14.8 mV). The repair stage added 19 delay cells and took out 20 decap cells, 446 fF, from eight tiles of the channel above the profile memories, none of them closed (runs/repair_r24.rst). Coverage is 98.8% of lines and 96.6% of branches, and the mutant check caught 27 of 30 and 15 of 20, as in release 1.5.

Not run on this build: a dynamic voltage-drop analysis, which no tool on this machine performs, and ATPG, for want of a tool.
