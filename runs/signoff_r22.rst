Release 1.5
===========

A fresh clone of commit e112ee9, with ``build/`` linked to an empty folder, ran ``make signoff`` (``NUM_THREADS=8``, 123 minutes beside the change stage's sign-off of run R23 and a CI run). ``signoff run signoff/deskew.toml --release`` then ran on the same build (see below). Commit e112ee9 interleaves the profile clear, gates each register group and each pass's datapath apart, holds the BIST data pins between writes, reads ``BASE_LAYERS`` in ``REVISION``, judges droop against the design margin, and repairs slews at global routing with a margin. Its ``final.def`` and ``final.v`` are byte for byte those of run R21, on which the change stage ran (R23), and the pictures come from that build.

A first clean checkout, of commit 498bcec (run R20), failed sign-off's ``electrical`` check on four pins of the register file's read multiplexer, 3.18 ns against a slew limit of 2.51 ns (design review M-6), and was stopped. Commits 1ffc796 and e112ee9 added the slew repair's margin and the buffers beside weak drivers and renewed the record.

.. code-block:: text

   make signoff
   PASS  electrical   28 of 28 items passed, 348 s
   PASS  slack        57 of 57 items passed, 352 s
   PASS  lvs          25 of 25 items passed, 2199 s
   PASS  power        5 of 5 items passed, 2308 s
   PASS  ir           2 of 2 items passed, 3210 s
   PASS  gatesim      24 of 24 items passed, 3827 s
   PASS  mutants      2 of 2 items passed, 4197 s
   PASS  drc          3 of 3 items passed, 5826 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ok   spares: 53 groups of 17 cells (901 spares, 265 ties), inputs tied and outputs open, every logic cell within 248 um of a group (rebuffer1444)
   ok   decap: 83566 decap cells (1014495 um2), none in a memory halo, 0.48 um or more from each of 1182 spares and revision ties
   Floorplan check passed
   Scan shift passed: 8 chains of 914 to 919 flops, 1902 shifts each
   Xprop passed: all 8 control outputs known after reset
   BIST fault simulation passed: 9 of 9 memories flagged exactly on the netlist (13 of 13 faults), from the pins and over SPI, and cleared by the next BIST (64 s)
   Hand-off check passed: inventory, gds, lef, netlist, spef, liberty, sdc
   Memory paths passed: worst setup slack 1.552 ns at u_core.u_profile_ram3.u_macro/A_DOUT[42], margin 0.4 ns
   first session: 46.83 mW, static drop 0.41% (4.93 mV) against 3%
   second session: 44.18 mW, static drop 0.57% (6.85 mV) against 3%
   BIST STATIC DROP PASS
   BIST data charge, first session: 51.1 pC a cycle ..., against 48.7 pC at the workload's mean
   BIST data charge, second session: 49.5 pC a cycle ..., against 48.7 pC at the workload's mean
   Budget: worst tile x15y7 16.1 mV, BIST worst tile x0y0 14.8 mV against 18.0 mV per rail, met
   Design margin: worst tile x15y7 16.1 mV, BIST worst tile x0y0 14.8 mV against 16.2 mV per rail (18.0 mV less 1.8 mV), met
   DROOP PASS worst tile x15y7 16.1 mV, BIST worst tile x0y0 14.8 mV of 16.2 mV per rail
   == droop estimate without the decap
   DROOP FAIL worst tile x15y7 41.5 mV, BIST worst tile x9y0 36.1 mV of 16.2 mV per rail
   droop estimate without the decap: failed, as it must
   == droop estimate of BIST on the release 1.3 schedule
   DROOP FAIL worst tile x15y7 16.1 mV, BIST worst tile x12y7 23.6 mV of 16.2 mV per rail
   droop estimate of BIST on the release 1.3 schedule: failed on BIST alone, as it must
   strict antenna deck 3013 s
   Strict antenna deck: no markers

The first release run on the same build, started beside ``make signoff``'s sign-off and checks, the change stage's DRC and a CI run, was killed by the kernel's out-of-memory killer after 21 minutes (47 GB in all), when it had passed lock, design, size, structure, bench, antenna, equiv, crossings, coverage, placement, parasitics, electrical, corners, slack, clocks, constrained, exceptions, sdc, grid and power and failed none. It was run again alone, and passed in 35 minutes:

.. code-block:: text

   signoff run signoff/deskew.toml --release -j 12 --out build/signoff/release
   PASS  slack        57 of 57 items passed, 161 s
   PASS  power        5 of 5 items passed, 842 s
   PASS  gatesim      24 of 24 items passed, 1922 s
   PASS  drc          3 of 3 items passed, 2066 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2075 s
   PASS  lvs          25 of 25 items passed, 2117 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra DRC rules, the strict antenna deck, the BIST static drop and the droop estimate ran under ``make signoff`` only.

The mutant check caught 27 of 30 and 15 of 20 mutants (90% and 75%). Coverage was 98.8% of lines and 96.6% of branches. Sign-off's drop analysis read 0.19% (2.32 mV) on the workload.

The workload's and BIST's worst tiles, each rail (``build/signoff/droop/droop.csv``; release 1.4 with the release 1.5 estimate from runs/droop_changes.rst):

.. list-table::
   :header-rows: 1

   * - Tile
     - Workload
     - BIST
   * - x15y7, top row over the strip memories
     - 16.1 mV
     - 14.3 mV
   * - x14y7
     - 16.0 mV
     - 14.5 mV
   * - x7y0, under the profile memories
     - 14.9 mV
     - 14.6 mV
   * - x0y0
     - 12.6 mV
     - 14.8 mV
   * - x10y0, release 1.4's worst
     - 14.4 mV (release 1.4: 17.8 mV)
     - 14.3 mV (release 1.4: 16.3 mV)

runs/droop.png maps the workload and runs/bist_droop.png BIST, each with the margin line at 16.2 mV; runs/droop_r15.png and runs/bist_droop_r15.png show release 1.4's layout with the same estimate, where 22 tiles of the workload and 18 of BIST stand above the margin line. The workload's worst window is now the rotation pass, 12.6 mV of its 16.1 mV the package's response to the whole core. The analysis pass's clear reads 12.3 mV at most.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R15)
     - Release 1.5 (R22)
   * - setup slack, func / shift / bist, slow
     - +0.135 / +2.606 / +1.029 ns
     - +0.093 / +1.509 / +1.141 ns
   * - hold slack, fast
     - +0.059 ns
     - +0.042 ns
   * - memory paths, worst setup
     - +1.100 ns
     - +1.552 ns
   * - power on the workload
     - 26.29 mW, 0.076 mW leakage
     - 27.11 mW, 0.076 mW leakage
   * - static drop on the workload
     - 0.23% (2.77 mV)
     - 0.19% (2.32 mV)
   * - static drop in BIST, first / second session
     - 0.53% at 58.6 mW / 0.72% at 62.0 mW
     - 0.41% at 46.8 mW / 0.57% at 44.2 mW
   * - droop, workload / BIST, worst tile
     - 17.7 / 16.4 mV (17.8 / 16.6 mV with the release 1.5 estimate)
     - 16.1 / 14.8 mV
   * - scan chains
     - 912 to 917 flops
     - 914 to 919 flops
   * - spares
     - 52 groups, 240 um reach
     - 53 groups, 248 um reach
   * - decap
     - 84,221 cells, 2.84 nF
     - 83,566 cells, 2.81 nF
   * - mutants, all / control
     - 27 of 30, 16 of 20
     - 27 of 30, 15 of 20

Not run here: the change stage, which ran on the identical layout of run R21 (runs/eco_r23.rst).
