Release 1.3
===========

A fresh clone of commit a743c93, with ``build/`` linked to an empty folder, ran ``make signoff`` (``NUM_THREADS=8``, 75 minutes) and then ``signoff run signoff/deskew.toml --release -j 8 --out build/signoff/release`` on the same build. Commit a743c93 adds the decap stage, the droop estimate in ``make signoff`` with its run without decap, the floorplan check on the routed layout and the label comparison of the frozen-layer check. Its ``final.def`` is byte for byte the one that the change stage's run R14 started from.

.. code-block:: text

   make signoff
   PASS  slack        57 of 57 items passed, 228 s
   PASS  power        5 of 5 items passed, 1310 s
   PASS  lvs          25 of 25 items passed, 1530 s
   PASS  ir           2 of 2 items passed, 2265 s
   PASS  gatesim      24 of 24 items passed, 2955 s
   PASS  mutants      2 of 2 items passed, 3225 s
   PASS  drc          3 of 3 items passed, 3733 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ok   spares: 51 groups of 17 cells (867 spares, 255 ties), inputs tied and outputs open, every logic cell within 244 um of a group (rebuffer5157)
   ok   decap: 84294 decap cells (1024470 um2), none in a memory halo, 0.48 um or more from each of 1138 spares and revision ties
   Floorplan check passed
   Scan shift passed: 8 chains of 912 to 917 flops, 1898 shifts each
   Xprop passed: all 8 control outputs known after reset
   BIST fault simulation passed: 9 of 9 memories flagged exactly on the netlist, from the pins and over SPI, and cleared by the next BIST (38 s)
   Hand-off check passed: inventory, gds, lef, netlist, spef, liberty, sdc
   Memory paths passed: worst setup slack 1.040 ns at u_core.u_strip_ram0.u_macro/A_DOUT[59], margin 0.4 ns
   Charge check: clock, memory and data at their traced mean draw 118.0 pC a cycle, the power table's instances in the core 105.6 pC, a ratio of 1.12
   Die and package resonance: 170 MHz, 358 MHz without decap; 12 of 12 windows solved
   BIST, every gate open and every memory written in every cycle, data at its mean, not judged: worst tile x11y0 32.3 mV per rail, with the same 170 MHz resonance
   DROOP PASS worst tile x10y0 17.6 mV of 18.0 mV per rail
   == droop estimate without the decap
   DROOP FAIL worst tile x15y7 38.8 mV of 18.0 mV per rail
   droop estimate without the decap: failed, as it must
   strict antenna deck 2159 s
   Strict antenna deck: no markers

.. code-block:: text

   signoff run --release
   PASS  slack        57 of 57 items passed, 170 s
   PASS  power        5 of 5 items passed, 538 s
   PASS  lvs          25 of 25 items passed, 1309 s
   PASS  drc          3 of 3 items passed, 1740 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 2112 s
   PASS  mutants      2 of 2 items passed, 2283 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 38 minutes and caught 28 of 30 and 15 of 20 mutants, as ``make signoff`` did. The extra DRC rules, the strict antenna deck and the droop estimate ran under ``make signoff`` only.

Against release 1.2 (run R11) the timing, cells and wiring figures are unchanged: worst setup slack +0.132 ns (``lo_data[3]``, func, slow), +2.585 ns in shift and +1.027 ns in bist, worst hold slack +0.024 ns (``din_q[17]`` to ``A_DIN[17]`` of ``u_strip_ram2``, fast), 28,712 logic cells and 776,717 um2 of standard cells. The decap stage comes after global routing, so placement, the clock trees and the repairs are those of release 1.2. The router worked around the decap's Metal1 without a violation and without moving the worst paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R11)
     - Release 1.3 (R13)
   * - decap cells
     - none
     - 75,819 ``decap_8`` and 8,475 ``decap_4``, 1,024,470 um2, 2.84 nF at 1.20 V (2.70 nF at the slow corner)
   * - power on the workload
     - 26.10 mW, of which 0.013 mW leakage
     - 26.16 mW, of which 0.076 mW leakage (0.29%)
   * - static drop
     - 0.16% (1.95 mV)
     - 0.17% (2.01 mV)
   * - estimated droop, worst tile, each rail
     - 38.8 mV (x15y7, in the rotation pass)
     - 17.6 mV (x10y0, under the profile memories as the analysis pass clears them), budget 18.0 mV
   * - capacitance between the supplies in the estimate
     - 791 pF
     - 3,496 pF
   * - resonance of the die and the package
     - 358 MHz
     - 170 MHz
   * - BIST, worst tile, each rail (not judged)
     - 93.9 mV
     - 32.3 mV

The release 1.2 figures come from the same estimate run on the layout and sign-off tables of run R11. The worst tile of release 1.3 lies in the bottom row of tiles, under the four profile memories, in the cycles where the analysis pass starts and writes all four of them in every cycle for 512 cycles. That row holds no cell rows and so no decap, and its margin is 0.4 mV. ``runs/droop.png`` and ``runs/droop_r11.png`` map every tile, and ``runs/decap.png`` shows where the decap stands by region.

Not run on this build: a dynamic voltage-drop analysis of the layout, which no tool on this machine performs. The estimate is first order, as the specification's section Power integrity says.
