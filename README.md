# Inveruno-DSK deskew coprocessor

The deskew coprocessor is a standalone IHP SG13G2 chip that sits beside the SoC of an office multifunction printer. It works in two passes over a page that the SoC holds in DRAM. In the analysis pass it converts the streamed RGB page to luma, counts dark pixels in 16 x 16 blocks and adds them into 16 projection profiles across ±4 degrees, then reports the angle with the highest variance and its neighbours over SPI. In the rotation pass it rotates the page in 128-column strips by three sequential shears, each a `TAPS`-tap, 32-phase polyphase filter on three 8-bit channels. Both passes run at one pixel every two cycles of the 120 MHz core clock, so the 50 Mpixel/s DDR links set the pace. The chip has 62 pads with bond pads, nine SRAM macros, memory BIST and eight scan chains, and is signed off flat as one level, `deskew`.

![Routed chip](runs/routed.png)

The picture is the routed chip of the release 1.5 run R22 (commit e112ee9): the link band under the north pads, the strip memories in the top and middle rows, the profile and row memories in the bottom row. [runs/droop.png](runs/droop.png) shows the estimated droop of every tile on the workload and [runs/bist_droop.png](runs/bist_droop.png) in BIST, with the margin line at 16.2 mV and the budget at 18 mV ([runs/droop_r15.png](runs/droop_r15.png) and [runs/bist_droop_r15.png](runs/bist_droop_r15.png) for release 1.4 with the same estimate, [runs/droop_r11.png](runs/droop_r11.png) for release 1.2), [runs/decap.png](runs/decap.png) where the decoupling cells stand, and [runs/spares.png](runs/spares.png) the spare cell groups and revision ties.

## Status

Release 1.5 is **signed off**. A `make signoff` from a clean checkout of commit e112ee9 (run R22) gave `SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the kit's extra DRC rules, the power goal and the strict antenna deck, and every project script on the same build passed, the static drop in each BIST session and the droop estimate of the workload and of BIST against the budget and the design margin included, with its two runs that must fail (without decap, and BIST on the release 1.3 schedule). `signoff run --release` on the same build gave the same verdict (35 minutes, run alone after a first attempt beside `make signoff`'s checks was killed by the kernel's out-of-memory killer with 20 checks passed and none failed). runs/signoff_r22.rst holds the report excerpts. `signoff/pending` is empty. Every figure below comes from run R22 unless the row says otherwise; the layout of R22 is byte for byte that of run R21, on which the change stage ran (R23).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Power | at most 35.0 mW on the workload run, func mode, typical corner | 27.11 mW, 0.076 mW of it leakage (release 1.4: 26.29 mW, 1.3: 26.16 mW, 1.2: 26.10 mW, 1.1: 27.3 mW, 1.0: 43.7 mW); the datapath gates' trees cost about 0.8 mW | R22 | closed |
| Cells | about 32,000, `TAPS` 2 to 6 | 31,003 synthesized at `TAPS` = 2 (39,243 to 51,487 at 3 to 6 in R1) | R22; R1 | closed: `TAPS` = 2 |
| Spare cells | groups within reach of every logic region, kept through every step | 53 groups: 901 spare cells and 265 ties; every logic cell within 248 um of a group when placed and routed | R22 floorplan check | closed |
| Revision | `REVISION` at 0x06 reads the metal revision, changeable in metal, and from release 1.5 the set of base layers | reads 0x0500 (`BASE_LAYERS` 5, metal revision 0) in `spi`; a metal-only change to revision 1 on the release 1.5 layout reads 0x0501 and passed the frozen-layer check (shapes and labels), equivalence, the bench and sign-off's slack, drc, lvs and antenna; `make check` holds `BASE_LAYERS` to the interface description's release table | R22; R23 | closed |
| Pixel rate | at least 49.0 Mpixel/s | 50.00 Mpixel/s | R22 bench `workload` | closed |
| BIST length | at most 12,000 core cycles; exact lengths in the interface description | 10,260 from the pins, 10,257 from `COMMAND.BIST` (two sessions), checked to the cycle, also after resets and commands in each session and at the boundary; all twelve bench runs pass on both netlists | R22 bench and gatesim | closed |
| BIST result over SPI | per-macro pass/fail, cleared by the next BIST | `BIST_FAIL` shows exactly the faulty memory, 9 of 9 and 13 of 13 faults across both sessions, and reads 0 after a second, clean BIST, on the RTL and the routed netlist | R22 fault simulation | closed |
| BIST schedule | March C- on every memory, within the supply budget | two sessions by pass gate, each gate closed while the other session runs, the datapath's gates closed throughout and the data pins held between writes; every access in March C- order and no BIST access beside a clock of the other pass tree (`make check`), no access outside its session (assertion, fault simulation) | R22 | closed |
| Setup, func | 120 MHz at slow, 1.08 V, 125 C, OCV 5% | +0.093 ns worst (core reset synchronizer to the pass control's row counter) | R22 | closed |
| Setup, bist | 120 MHz capture, tester outputs by the second edge | +1.141 ns worst | R22 | closed |
| Setup, shift | 25 MHz | +1.509 ns | R22 | closed |
| Hold | 50 ps uncertainty at slow and fast | +0.042 ns worst (fast); `din_q[17]` to `A_DIN[17]` of `u_strip_ram2` reads +0.108 ns in the layout tool's timer, and the change stage's test raised it to +0.957 ns (R23) | R22 | closed |
| Clock gating checks | every gate's enable timed in every mode and corner, the five settings gates and the two datapath gates of release 1.5 included | met in sign-off | R22 | closed |
| Memory paths | 0.4 ns setup slack with BIST and scan | worst +1.552 ns (`u_profile_ram3` `A_DOUT[42]`), routed, slow parasitics | R22 | closed |
| Board timing | input window, output window ±1.5 ns, MISO 15 ns | met (sign-off `slack` items of the link and SPI ports) | R22 | closed |
| Starting utilization | 52% | 51.58% (frozen outline, spares and decap come later) | R22 | closed |
| Die and core | width from north pads, height from 52%, at most 7,132,000 um2 | die 3840 x 1857.24 um (7,131,802 um2), core 3120 x 1134.00 um | R22 | closed |
| Scan chains | 8, lengths within 5% | 914 to 919 flops (0.55%) with the 11 new flops, no spare or decap in a chain; all shift in netlist simulation | R22 | closed |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.6% of branches (release 1.4: 99.1%, 97.6%) | R22 | closed |
| Mutants | 85% of the draw over all modules, 70% of the control draw | 27 of 30 (90%), 15 of 20 (75%) | R22 | closed |
| Routing, antenna, DRC, LVS | no violation | 0 router violations, antennas clean, DRC with the extra rules and LVS pass with the decap | R22 | closed |
| Strict antenna deck | no marker | no marker in 31 rules, in `make signoff` | R22 | closed |
| Static IR drop | 3% per rail | 0.19% (2.32 mV) at 27.11 mW on the workload | R22 | closed |
| Static IR drop in BIST | 3% per rail (project figure, `make check-bist-ir`, in `make signoff` from release 1.5) | 0.41% (4.93 mV) at 46.8 mW in the first session, 0.57% (6.85 mV) at 44.2 mW in the second (release 1.4: 58.6 and 62.0 mW) | R22 | closed |
| Decap | in the free rows, planned from the design's own charge, never moved by a metal change | 74,957 `decap_8` and 8,609 `decap_4`, 1,014,495 um2, 2.81 nF, placed before detailed routing, one fill site beside every spare and revision tie; unmoved by the change of run R23 | R22; R23 | closed |
| Dynamic droop, workload | at most 18 mV a rail in every tile (specification, section Power integrity), and 16.2 mV with the design margin of 1.8 mV | 16.1 mV worst (tile x15y7, rotation pass): 1.9 mV under the budget, 0.1 mV under the margin line; release 1.4 17.7 mV (17.8 mV with the release 1.5 estimate), release 1.3 17.6 mV, release 1.2 38.8 mV | R22 droop estimate | closed, first-order estimate |
| Dynamic droop, BIST | the same 18 mV and 16.2 mV a rail, with BIST's own data charge | 14.8 mV worst (tile x0y0): 3.2 mV under the budget, 1.4 mV under the margin line; release 1.4 16.4 mV (16.6 mV with its own data charge); the release 1.3 schedule must fail in `make signoff` | R22 droop estimate | closed, first-order estimate |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | measured by the power-grid stage, no pair closer | R22 | closed |
| CI | `.ci/run` within 15 minutes | 48 of 48 steps in 12.7 minutes in a fresh clone of 4536e30 (the release's code), with an empty `HOME`, beside the release run; 12.9 minutes at 498bcec | CI | closed |

## Release 1.5

Release 1.5 is commit **e112ee9**. It gives every tile of the core a stated supply margin, makes the set of base layers readable from the registers, runs the reference model's own test in CI, and keeps every target of release 1.4 (the specification's sections Power integrity, Clock gating and Engineering changes, and the interface description's section Revision).

- A design margin of 1.8 mV a rail, a tenth of the dynamic share, under the 18 mV budget. `make check-droop` judges every tile of the workload and of BIST at 16.2 mV a rail or less and reports the budget's judgment beside it. For each window within 2 mV of the budget it lists what opens, closes, starts or stops, and how much of the worst tile's droop is the package's response to the whole core and how much is local. On the release 1.4 layout three windows came within 2 mV, and in each the package's share was 13 to 15 mV of 16.5 to 17.8 mV (runs/droop_changes.rst).
- The current steps are spread at their cause. The analysis pass's clear writes one profile memory a cycle in turn (2,048 cycles, 17 us after the command, where it wrote all four in every cycle of 512), the register file's settings gate becomes five gates by address group, so that a write to `COMMAND` or `IRQ_STATUS` clocks none of the 371 settings registers, the BIST collars change their write data only on a write, and each pass's datapath has a gate behind its pass gate that stays closed in BIST. Each change was estimated as it was tried, on the release 1.4 layout by trace edits and on three layouts (runs R17 to R19). Assertions in the RTL hold each of them.
- BIST's data charge comes from BIST's own activity: the power tables of `make check-bist-ir` over each session, which `make signoff` now runs before the estimate. On the release 1.4 layout it is 64.7 and 83.5 pC a cycle against the workload's 48.4, and BIST reads 16.6 mV with it against 16.4 mV at the workload's mean. On release 1.5 the sessions draw 51.1 and 49.5 pC.
- `REVISION` bits 15:8 read `BASE_LAYERS`, 5 on release 1.5 (0x0500 as built), a constant of the base layers that a metal change leaves. The interface description lists what each release reads and how firmware finds BIST's length from it. `make check` fails unless the RTL's value is the newest listed and differs from every earlier release's (`bad_base_layers`), and the bench reads it (`+base_layers`).
- `make check` runs `model/test_model.py`, and `bad_model_vectors` shows it fail on one changed output word.
- The estimate draws a tile's data charge with the registers of the tile and its neighbours, after a tile of coefficient registers took its whole mean charge in the cycles of a coefficient write (design review M-3). The release 1.4 layout reads 17.8 mV with it.
- The first release run (R20, commit 498bcec) failed sign-off's `electrical` check on four pins, the worst a net of the register file's read multiplexer at 3.18 ns against its slew limit of 2.51 ns, which global routing had left exactly at the limit. Slew repair at global routing now aims 30% under the limit (design review M-6), and the release layout is run R22's.
- The eighth table of doc/design_review.rst lists the review of the changes, M-1 to M-6. M-1 (nothing checked the power changes) gave the assertions, and the fault simulation now fails on any error line of the simulator.

| Figure | Release 1.4 (R15) | Release 1.5 (R22) |
|---|---|---|
| Workload droop, worst tile, each rail | 17.7 mV (x10y0, the clear; 17.8 mV with the estimate of release 1.5) | 16.1 mV (x15y7, rotation pass), margin line 16.2 mV |
| BIST droop, worst tile, each rail | 16.4 mV (x7y0; 16.6 mV with its own data charge) | 14.8 mV (x0y0), margin line 16.2 mV |
| BIST data charge, first / second session | 64.7 / 83.5 pC a cycle | 51.1 / 49.5 pC a cycle |
| Static drop in BIST, first / second session | 0.53% at 58.6 mW / 0.72% at 62.0 mW | 0.41% at 46.8 mW / 0.57% at 44.2 mW |
| Power on the workload | 26.29 mW | 27.11 mW |
| Worst setup / hold | +0.135 / +0.059 ns | +0.093 / +0.042 ns |
| BIST length, pins / `COMMAND.BIST` | 10,260 / 10,257 | 10,260 / 10,257 |
| `ID` / `REVISION` as built | 0xD5C2 / 0x0000 | 0xD5C2 / 0x0500 |
| Synthesized cells | 30,799 | 31,003 |
| Mutants, all / control | 27 of 30, 16 of 20 | 27 of 30, 15 of 20 |

The change stage ran on the release 1.5 layout (run R23, runs/eco_r23.rst) with the two edits of run R16: `REVISION` to metal revision 1 and a spare delay cell on `din_q[17]` to `A_DIN[17]` of `u_strip_ram2`, whose hold rose from +0.108 to +0.957 ns at the fast corner in the stage's timing. No cell moved, the frozen layers matched the base's shape for shape and label for label, the netlist was proved equal to the RTL at revision 1, the bench read `REVISION` 0x0501 (the base-layer set unchanged by the metal change) and ran BIST at the release lengths, and sign-off's slack, drc with the extra rules, lvs and antenna (`SIGNOFF PARTIAL`, 4 passed, none failed) and the strict antenna deck passed.

Not covered: the droop figures are a first-order estimate, not a dynamic voltage-drop analysis of the layout, and they rest on the package requirement of the integration notes. The workload's worst tile, in the rotation pass, keeps only 0.1 mV to the margin line. Its pattern, three strip memories read in one cycle of every four, is fixed by the vertical shear's three-cycle read path, and no change to it was tried. The datapath gates cost 0.8 mW on the workload, most of it in their clock trees. A droop also slows the clock buffers of the tile that droops, which the timing derate does not count apart from variation. With decap in every free site, a repair after routing would first have to take decap out, and no stage does that. The kit's process specification could not be read on this machine, so no oxide reliability limit is cited for the decap. The BIST checkers bind inside the design, so they run in `make check` and the droop traces, not in sign-off's bench. Parts of releases 1.0 to 1.4 all read `BASE_LAYERS` 0, so the registers still cannot tell those apart. Sign-off's bench runs took 61 s in the release commit's CI run against its note of 40 s. Eight mutants survive, five of them in the control draw (75% against 70%), among them two that the settings gates made equivalent and one in the datapath gate's reset term (tb/README.rst gives each reason). The mutant check simulates without the RTL's assertions, so the assertions that hold the release 1.5 changes count in the bench and the fault simulation only.

Release 1.4 stays at commit **aee62c4** (run R15), release 1.3 at **a743c93** (run R13), release 1.2 at **34b7297** (run R11), release 1.1 at **737578f** (run R9) and release 1.0 at **5fda440** (run R7).

## Release 1.4

Release 1.4 is commit **aee62c4**. It brings memory BIST within the supply budget that the workload meets, judges it there, and keeps every target of release 1.3 (the specification's sections BIST and scan and Power integrity).

- The droop estimate now takes a second trace, the bench's `bist` run, with the memory monitors following the BIST port, each access charged from the macro's timing view for its own operation and the clock gates as the trace gives them. It judges BIST against the same 18 mV a rail, and fails unless each traced BIST gives every memory exactly the reads and writes of one March C-. On the release 1.3 layout the parallel schedule read 25.7 mV a rail (runs/bist_schedules.rst).
- BIST runs March C- in two sessions, first the profile and row memories behind the analysis gate, then, after one SWITCH cycle, the strip memories behind the rotation gate, and each pass gate is closed while the other session runs. Eight schedules besides the parallel one were estimated on the release 1.3 layout; the groupings that keep both pass trees open stayed near 20 mV whatever they put side by side. The pass gates follow their enables in bist mode too (test enable `scan_en`), and they are open during a chip reset, as every other gate is.
- BIST lengths: 10,260 rising edges from the pins, 10,257 periods from `COMMAND.BIST`, within the 12,000 of the specification. `BIST_FAIL`, `STATUS.BIST_PASS`, `bist_done` and the two starts are unchanged. `ID` and `REVISION` keep 0xD5C2 and 0, since `ID` never changes and a new set of base layers starts `REVISION` at 0 (interface description, section Revision); a tester tells release 1.4 from 1.3 by `bist_done` at edge 5,139 of a pin BIST.
- Tests: the bench's `bist_reset` run (core reset, link reset and a refused `COMMAND.BIST` in each session and at the boundary, chip resets in each session and at the boundary, a bit-exact pass started at once after each BIST), 13 faults in the fault simulation across both sessions with each memory's accesses and clocks held to its session, and checkers bound to the memory wrappers for the March C- order and for the pass trees apart (`make check`, and `bad_bist_schedule` on the release 1.3 schedule). `make signoff` runs the estimate on the release 1.3 schedule as well, which must fail on BIST alone.
- `make check-bist-ir` gives the static drop in each BIST session with sign-off's own analyses.
- The spares stage legalizes its groups and adds one where legalization carried a group out of reach (52 groups), after a group in the link band landed 293 um from a link capture flop.
- The plan was reviewed before the layout, and the seventh table of doc/design_review.rst lists its findings B-1 to B-9. B-1 (a chip reset in mid-session failed the wrapper assertion) changed the RTL, B-2 and B-3 gave the bound checkers, B-4 corrected the estimate's window search.

| Figure | Release 1.3 (R13) | Release 1.4 (R15) |
|---|---|---|
| BIST droop, worst tile, each rail | 32.3 mV reported (25.7 mV with the bench's BIST trace), not judged | 16.4 mV (x7y0), judged |
| Workload droop, worst tile, each rail | 17.6 mV (x10y0) | 17.7 mV (x10y0) |
| Static drop in BIST | not measured | 0.53% and 0.72% in the two sessions |
| BIST length, pins / `COMMAND.BIST` | 5,139 / 5,136 | 10,260 / 10,257 |
| Power on the workload | 26.16 mW | 26.29 mW |
| Worst setup / hold | +0.132 / +0.024 ns | +0.135 / +0.059 ns |
| Mutants, all / control | 28 of 30, 15 of 20 | 27 of 30, 16 of 20 |

The change stage ran again on the release 1.4 layout (run R16, runs/eco_r16.rst) with the two edits of run R14: `REVISION` to 1 and a spare delay cell on `din_q[17]` to `A_DIN[17]` of `u_strip_ram2`, whose hold rose from +0.158 to +1.088 ns at the fast corner in the stage's timing. No cell moved, the frozen layers matched the base's shape for shape and label for label, the netlist was proved equal to the RTL at revision 1, the bench read revision 1 and ran BIST at the new lengths, and sign-off's slack, drc with the extra rules, lvs and antenna and the strict antenna deck passed.

Not covered: the droop figures are a first-order estimate, not a dynamic voltage-drop analysis of the layout, and they rest on the package requirement of the integration notes. The workload's worst tile has 0.3 mV of margin and BIST's 1.6 mV. BIST's data charge is taken at the workload's mean. A droop also slows the clock buffers of the tile that droops, which the timing derate does not count apart from variation. With decap in every free site, a repair after routing would first have to take decap out, and no stage does that. The kit's process specification could not be read on this machine, so no oxide reliability limit is cited for the decap. The BIST checkers bind inside the design, so they run in `make check` and the droop traces, not in sign-off's bench, and the mutant check does not see them: a pass gate held open only wastes power at the pins. The registers cannot tell release 1.4 from 1.3, because the locked vectors fix `ID`.

Release 1.3 stays at commit **a743c93** (run R13), release 1.2 at **34b7297** (run R11), release 1.1 at **737578f** (run R9) and release 1.0 at **5fda440** (run R7).

## Release 1.3

Release 1.3 is commit **a743c93**. It adds decoupling capacitance planned from the design's own charge and keeps every target of release 1.2 (the specification's section Power integrity). The RTL, the floorplan, the outline, the spares, the revision ties, the clock gates and the trees are those of release 1.2, and the netlist is proved equal to the same RTL.

- A supply budget: the 120 mV between 1.20 V and the 1.08 V of the timing corner are shared by a board tolerance of +-1% at the package's supply pins, the static drop at its limit of 3% a rail and a dynamic droop of 18 mV a rail. The board and package requirements are in the integration notes, section Power integrity.
- A first-order droop estimate in `make signoff` (`make check-droop`): the clock gates and memory accesses of every cycle of the workload drive a lumped model of the grid and the package, with the capacitance of the decap, the idle cells, the held nets, the memories' own decoupling and bit cells and the grid from AC runs of the kit's transistor netlists. It fails where a tile droops more than 18 mV a rail, and `make signoff` runs it a second time without the decap, which must fail.
- The decap stage (`flow/decap.tcl`) after global routing and before detailed routing: 84,294 cells in every free site outside the memory halos and placement blockages, around the clock tree first, then the busy rows and the link band, with a plain fill site beside every spare and revision tie. The route stage stops if the row fill moves or removes a decap.
- The Metal1 spacing conflict that release 1.2 gave as its reason to leave decap out did not appear: decap in every free site of the release 1.2 layout after routing gave no Metal1 marker (runs/decap_m1b.rst). The decap still goes in before detailed routing, so that the router sees its Metal1.
- The floorplan check also reads the routed layout in `make signoff`, and the frozen-layer check compares the frozen layers' text labels as well as their shapes.

| Figure | Release 1.2 (R11) | Release 1.3 (R13) |
|---|---|---|
| Decap | in the free rows, planned from the design's own charge, never moved by a metal change | 74,957 `decap_8` and 8,609 `decap_4`, 1,014,495 um2, 2.81 nF, placed before detailed routing, one fill site beside every spare and revision tie; unmoved by the change of run R23 | R22; R23 | closed |
| Estimated droop, worst tile, each rail | 38.8 mV | 17.6 mV (budget 18.0) |
| Resonance of die and package | 358 MHz | 170 MHz |
| Power on the workload (leakage) | 26.10 mW (0.013 mW) | 26.16 mW (0.076 mW) |
| Static drop | 0.16% | 0.17% |
| Worst setup / hold | +0.132 / +0.024 ns | +0.132 / +0.024 ns |

The change stage ran again on the release 1.3 layout (run R14, runs/eco_r14.rst), with the two edits of run R12: `REVISION` to 1 and a spare delay cell on the worst hold path, which rose from +0.029 to +0.357 ns at the fast corner in the stage's timing. No cell moved, the frozen layers matched the base's shape for shape and label for label (29.4 M shapes, so every decap stayed in place), the netlist was proved equal to the RTL at revision 1, the bench read revision 1, and sign-off's slack, drc with the extra rules, lvs and antenna and the strict antenna deck passed.

Not covered: the droop figure is a first-order estimate, not a dynamic voltage-drop analysis of the layout, and it rests on the package requirement of the integration notes. Its worst tile has 0.4 mV of margin. BIST, which accesses all nine memories in every cycle, is estimated at 32.3 mV a rail and is not judged against the budget, since it is not part of the workload. A droop also slows the clock buffers of the tile that droops, which the timing derate does not count apart from variation. With decap in every free site, a repair after routing would first have to take decap out, and no stage does that. The kit's process specification could not be read on this machine, so no oxide reliability limit is cited for the decap.

Release 1.2 stays at commit **34b7297** (run R11), release 1.1 at **737578f** (run R9) and release 1.0 at **5fda440** (run R7).

## Release 1.2

Release 1.2 is commit **34b7297**. It prepares the chip for a fix after first silicon in metal and via masks alone (the specification's section Engineering changes):

- 51 groups of 17 spare cells, the design's own cell mix with two scan flops, a hold delay cell and a diode, placed by `flow/spares.tcl` so that every logic cell lies within 250 um of a group, their inputs tied low, their outputs open, and kept through repair, outside the chains and the clock trees.
- The read-only `REVISION` register at 0x06, whose eight bits are drawn as tie-high and tie-low pairs side by side (`rtl/revision_tie.sv`), so that a revision is a change of metal alone. It reads 0, and `ID` is unchanged.
- The change stage `make eco`, which applies the named edits of `eco/*.tcl` to a routed build, routes the changed nets again and writes the changed layout, with the checks of a changed layout: the frozen-layer comparison of two GDS files, equivalence with the RTL at the new revision and the bench on the changed netlist.
- The strict antenna deck in `make signoff`, failing on any marker.
- Bench checks of `REVISION`, of both BIST lengths to the cycle and of a clean BIST after a failing one.

A first clean checkout, of commit 182ee7b, also gave `SIGNOFF PASS`, but its hand-off check failed on the open outputs of the spares, which have no net to annotate. The check was corrected in b68eaa4 with a bad case of its own, and the layout did not change (runs/signoff_r11.rst).

The plan was reviewed before the layout, and the fifth table of doc/design_review.rst lists its findings. Two of them changed the layout: repair had merged seven of the eight revision bits' tie-low cells into one, so the ties are now kept and placed in pairs, and the GDS fill had counted vias as cell outlines, which would have let a metal change move `Activ` fill.

The stage was tested once on the release 1.2 layout (run R12, runs/eco_r12.rst): `REVISION` set to 1, and a spare delay cell on the worst hold path of the release sign-off, `din_q[17]` to `A_DIN[17]` of `u_strip_ram2`, which rose from +0.024 to +0.356 ns of hold at the fast corner while its setup slack at the slow corner fell from 7.53 to 6.59 ns. No cell moved, the frozen layers matched the base's, the netlist was proved equal to the RTL at revision 1, the bench read revision 1, and sign-off's slack, drc with the extra rules, lvs and antenna passed. Release 1.2 itself stays at revision 0, and the changed layout is the stage's test.


Not covered by sign-off: DRC and LVS take the memories, pads and bond pads as the kit's black boxes and check their pins and the metal around them only, the hand-off timing models carry no path exceptions (see the integration notes, section Hand-off views), and the mutant check leaves survivors that no test at the pins can catch, five of them in the control draw (tb/README.rst gives each reason). The control draw catches 15 of 20 against a bar of 14, so it is one mutant above its bar and no test at the pins can add to it. The worst hold margin of the release is +0.024 ns, below the 41 ps of release 1.1, on a memory data input that the change stage's test then raised. No test patterns are delivered, so a revision's patterns must come from its own netlist.

## Using it

You need the machine's installed tools: the synthesis, layout and simulation tools that [tools/README.rst](tools/README.rst) names with their versions, OpenROAD, Verilator, KLayout, ngspice with the kit's compiled device models, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME` for the bond pad view, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make check` | the test command that CI runs (about 13 minutes in a fresh clone): sign-off's lock, design, bench and mutant checks beside the flow through routing with its gates, equivalence of the placed netlist with the RTL, the early sign-off run, the project's own checks with the base-layer check and the reference model's test, and their bad inputs |
| `make gds` | the sealed, filled chip in `build/deskew/final.gds`, from the RTL in about seven minutes |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, a timing model and SPEF for each corner, both netlists and the SDC of each mode |
| `make signoff` | the chip, the whole sign-off with the kit's extra DRC rules, the strict antenna deck, and the project's own checks on it, the hand-off views, the power breakdown against release 1.0, the static drop in each BIST session and the droop estimate of the workload and BIST included (about 90 minutes) |
| `make check-droop` | the droop estimate of the last sign-off run's build, workload and BIST, judged against the budget and the design margin, with its table, maps and decks in `build/signoff/droop` (about two minutes; BIST's data charge needs `make check-bist-ir` on the same build first) |
| `make check-bist-ir` | the static drop in each BIST session and the sessions' power tables, from sign-off's power and drop analyses over a window of each session (about 15 minutes, part of `make signoff`) |
| `make eco ECO_SCRIPTS=... ECO_REVISION=N` | a metal-only change of the routed chip in `build/deskew_eco`; `make check-eco-frozen check-eco-equiv check-eco-bench` check it (see the integration notes, section Engineering changes) |
| `python3 model/gen_cases.py --taps 2 --out tests/cases` | the bench vectors from the reference model |

`build/` holds every result and is never committed. You can link it to a folder elsewhere.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, clocks, resets, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): pins, link protocol, SPI, registers and the arithmetic of both passes
- [doc/integration.rst](doc/integration.rst): pad list, constraints of the three modes, hand-off views, BIST and scan access, board and package requirements of the supply
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/README.rst](runs/README.rst): the table of runs and their records
