Release 1.4
===========

A fresh clone of commit aee62c4, with ``build/`` linked to an empty folder, ran ``make signoff`` (``NUM_THREADS=8``, 84 minutes) and then ``signoff run signoff/deskew.toml --release -j 8 --out build/signoff/release`` on the same build. Commit aee62c4 runs memory BIST in two sessions with the idle session's pass gate closed, judges BIST in the droop estimate from the bench's BIST trace, and adds the BIST schedule check, the ``bist_reset`` run and the faults per session. Its ``final.def`` is byte for byte the one of the build of commit 05c4a60, from which the change stage's run R16, the static drop in BIST and the pictures come.

An earlier clean checkout, of commit 05c4a60, gave ``SIGNOFF FAIL`` on ``record`` alone, since the recorded figures still held release 1.3's BIST length (5,139) and excepted endpoints (19,596), and its run of the estimate on the release 1.3 schedule stopped at the trace, which the bound BIST checkers failed by design. Commits c0ef12a and aee62c4 renewed the record and took that trace without the checkers; the layout did not change.

.. code-block:: text

   make signoff
   PASS  slack        57 of 57 items passed, 204 s
   PASS  lvs          25 of 25 items passed, 1316 s
   PASS  power        5 of 5 items passed, 2414 s
   PASS  ir           2 of 2 items passed, 2735 s
   PASS  gatesim      24 of 24 items passed, 3043 s
   PASS  mutants      2 of 2 items passed, 3236 s
   PASS  drc          3 of 3 items passed, 4132 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ok   spares: 52 groups of 17 cells (884 spares, 260 ties), inputs tied and outputs open, every logic cell within 240 um of a group (rebuffer694)
   ok   decap: 84221 decap cells (1024681 um2), none in a memory halo, 0.48 um or more from each of 1160 spares and revision ties
   Floorplan check passed
   Scan shift passed: 8 chains of 912 to 917 flops, 1898 shifts each
   Xprop passed: all 8 control outputs known after reset
   BIST fault simulation passed: 9 of 9 memories flagged exactly on the netlist (13 of 13 faults), from the pins and over SPI, and cleared by the next BIST (60 s)
   Hand-off check passed: inventory, gds, lef, netlist, spef, liberty, sdc
   Memory paths passed: worst setup slack 1.100 ns at u_core.u_strip_ram0.u_macro/A_DOUT[57], margin 0.4 ns
   BIST trace: 5 BISTs, each with 2,560 reads and 2,560 writes of each of 9 memories, in cycles 38 to 10,295, ...
   Charge check: clock, memory and data at their traced mean draw 118.9 pC a cycle, the power table's instances in the core 106.5 pC, a ratio of 1.12
   Die and package resonance: 170 MHz, 358 MHz without decap; 15 of 15 windows solved
   DROOP PASS worst tile x10y0 17.7 mV, BIST worst tile x7y0 16.4 mV of 18.0 mV per rail
   == droop estimate without the decap
   DROOP FAIL worst tile x15y7 39.1 mV, BIST worst tile x12y7 44.2 mV of 18.0 mV per rail
   droop estimate without the decap: failed, as it must
   == droop estimate of BIST on the release 1.3 schedule
   DROOP FAIL worst tile x10y0 17.7 mV, BIST worst tile x11y0 26.8 mV of 18.0 mV per rail
   droop estimate of BIST on the release 1.3 schedule: failed on BIST alone, as it must
   strict antenna deck 2124 s
   Strict antenna deck: no markers

.. code-block:: text

   signoff run --release
   PASS  slack        57 of 57 items passed, 251 s
   PASS  power        5 of 5 items passed, 712 s
   PASS  lvs          25 of 25 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 1732 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 2544 s
   PASS  mutants      2 of 2 items passed, 2699 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 45 minutes and caught 27 of 30 and 16 of 20 mutants, as ``make signoff`` did. The extra DRC rules, the strict antenna deck and the droop estimate ran under ``make signoff`` only, and ``make check-bist-ir`` after it on the same build (both sessions ``BIST STATIC DROP PASS``).

BIST against the workload, per tile, each rail, for the five worst BIST tiles, the worst tile of the release 1.3 schedule on this layout and the workload's worst (``build/signoff/droop/droop.csv`` and ``bist_parallel.csv``):

.. list-table::
   :header-rows: 1

   * - Tile
     - Workload
     - BIST, release 1.4 schedule
     - BIST, release 1.3 schedule on this layout
   * - x7y0
     - 17.3 mV
     - 16.4 mV
     - 25.8 mV
   * - x6y0
     - 17.0 mV
     - 16.4 mV
     - 25.4 mV
   * - x8y0
     - 17.4 mV
     - 16.3 mV
     - 26.1 mV
   * - x5y0
     - 16.5 mV
     - 16.3 mV
     - 24.8 mV
   * - x9y0
     - 17.6 mV
     - 16.2 mV
     - 26.4 mV
   * - x11y0
     - 17.7 mV
     - 15.9 mV
     - 26.8 mV
   * - x10y0
     - 17.7 mV
     - 16.1 mV
     - 26.7 mV

runs/droop.png maps the workload and runs/bist_droop.png BIST. The worst BIST window is the start of the fourth BIST of the ``bist`` run, whose command frame leaves the SPI register gates open, in the bottom row under the profile memories of the first session. The second session's start (cycle 5,170 of the trace), the worst in the first estimates on the release 1.3 layout, reads 15.8 mV at most, the first BIST's start 15.5 mV and its end 14.5 mV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R13)
     - Release 1.4 (R15)
   * - setup slack, func / shift / bist, slow
     - +0.132 / +2.585 / +1.027 ns
     - +0.135 / +2.606 / +1.029 ns
   * - hold slack, fast
     - +0.024 ns (``u_strip_ram2`` ``din_q[17]``)
     - +0.059 ns (``u_profile_ram0`` ``din_q[48]``)
   * - memory paths, worst setup
     - +1.040 ns
     - +1.100 ns
   * - power on the workload
     - 26.16 mW, 0.076 mW leakage
     - 26.29 mW, 0.076 mW leakage
   * - static drop on the workload
     - 0.17% (2.01 mV)
     - 0.23% (2.77 mV)
   * - static drop in BIST, first / second session
     - not measured
     - 0.53% (6.34 mV) at 58.6 mW / 0.72% (8.65 mV) at 62.0 mW (``make check-bist-ir`` on this build)
   * - logic cells, standard-cell area, wire length
     - 28,712, 776,717 um2
     - 28,539, 777,198 um2, 2,874,574 um
   * - decap
     - 84,294 cells, 1,024,470 um2, 2.84 nF
     - 84,221 cells, 1,024,681 um2, 2.84 nF
   * - spares
     - 51 groups, reach 244 um routed
     - 52 groups, reach 240 um routed
   * - mutants, all / control
     - 28 of 30, 15 of 20
     - 27 of 30, 16 of 20
   * - coverage, lines / branches
     - 99.1% / 97.5%
     - 99.1% / 97.6%

The clock power on the workload rose from 4.44 to 4.61 mW with the clock trees that the flow built again for the changed netlist, and with it the workload's droop by 0.1 mV, whose worst tile holds no logic of its own. Not run on this build: a dynamic voltage-drop analysis, which no tool on this machine performs, and ATPG, for want of a tool.
