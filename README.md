# Inveruno-DSK deskew coprocessor

The deskew coprocessor is a standalone IHP SG13G2 chip that sits beside the SoC of an office multifunction printer. It works in two passes over a page that the SoC holds in DRAM. In the analysis pass it converts the streamed RGB page to luma, counts dark pixels in 16 x 16 blocks and adds them into 16 projection profiles across ±4 degrees, then reports the angle with the highest variance and its neighbours over SPI. In the rotation pass it rotates the page in 128-column strips by three sequential shears, each a `TAPS`-tap, 32-phase polyphase filter on three 8-bit channels. Both passes run at one pixel every two cycles of the 120 MHz core clock, so the 50 Mpixel/s DDR links set the pace. The chip has 62 pads with bond pads, nine SRAM macros, memory BIST and eight scan chains, and is signed off flat as one level, `deskew`.

![Routed chip](runs/routed.png)

The picture is the routed chip of release 1.6 (run R27, commit e14aa38), with the link band under the north pads, the strip memories in the top and middle rows and the profile and row memories in the bottom row. [runs/droop.png](runs/droop.png) and [runs/bist_droop.png](runs/bist_droop.png) map the estimated droop of every tile on the workload and in BIST, [runs/decap.png](runs/decap.png) shows where the decoupling cells stand, with the few that the repair stage took out in magenta, and [runs/spares.png](runs/spares.png) the spare cell groups and revision ties.

## Status

Release 1.6 is **signed off** at commit e14aa38. A `make signoff` from a clean checkout (run R27) and `signoff run --release` on the same build both gave this verdict:

```
SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

Every project check on that build passed as well, and `signoff/pending` is empty. The figures below come from run R27 unless the row names another run. Its layout is byte for byte that of run R24, on which the change stage ran (R26). Release 1.6 adds a repair stage after detailed routing, which takes out only the decap that its cells need, and restores release 1.4's timing margins. [doc/releases.rst](doc/releases.rst) gives the history of releases 1.0 to 1.6.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Power | at most 35.0 mW, workload, typical corner | 26.35 mW | R27 | closed |
| Cells | about 32,000, `TAPS` 2 to 6 | 31,014 at `TAPS` = 2 (39,243 to 51,487 at 3 to 6) | R27; R1 | closed, `TAPS` = 2 |
| Spare cells | groups within reach of all logic, kept through every step | 51 groups, 242 um reach | R27 | closed |
| Revision | `REVISION` changeable in metal, base layers readable | 0x0600, 0x0601 after a metal change | R27; R26 | closed |
| Pixel rate | at least 49.0 Mpixel/s | 50.00 Mpixel/s | R27 | closed |
| BIST length | at most 12,000 core cycles | 10,260 from the pins, 10,257 from `COMMAND.BIST` | R27 | closed |
| BIST result over SPI | per-macro pass/fail | 9 of 9 memories, 13 of 13 faults | R27 | closed |
| BIST schedule | March C- within the supply budget | two sessions by pass gate | R27 | closed |
| Setup, func | 120 MHz at slow, 1.08 V, 125 C, OCV 5% | +0.234 ns, `li_clk` to `lo_data[2]` (`output_setup`) | R27 | closed |
| Setup, bist | 120 MHz capture | +1.228 ns | R27 | closed |
| Setup, shift | 25 MHz | +2.346 ns | R27 | closed |
| Hold | 50 ps uncertainty at slow and fast | +0.064 ns (fast), +0.133 ns (slow) | R27 | closed |
| Timing margins | release 1.4's worst: setup +0.135 ns at slow in every mode, hold +0.059 ns at slow and fast | setup +0.234 / +2.346 / +1.228 ns (func / shift / bist), hold +0.064 ns | R27 | closed |
| Repair after routing | a scripted stage on the routed layout that takes out only the decap its cells need | 19 delay cells, 20 decap cells (446 fF) taken out in 8 tiles, 0 cells moved; moved cells, spares, fill beside ties and closed tiles fail its checks | R27; R24 | closed |
| Clock gating checks | every enable, mode and corner | met | R27 | closed |
| Memory paths | 0.4 ns setup slack | +1.406 ns | R27 | closed |
| Board timing | input and output windows ±1.5 ns, MISO 15 ns | met | R27 | closed |
| Starting utilization | 52% | 51.56% | R27 | closed |
| Die and core | at most 7,132,000 um2 | die 3840 x 1857.24 um, core 3120 x 1134.00 um | R27 | closed |
| Scan chains | 8, lengths within 5% | 914 to 919 flops, shifted through the final netlist | R27 | closed |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.6% of branches | R27 | closed |
| Mutants | 85% over all modules, 70% of control | 27 of 30, 15 of 20 | R27 | closed |
| Routing, antenna, DRC, LVS | no violation | none, extra DRC rules included | R27 | closed |
| Strict antenna deck | no marker | none | R27 | closed |
| Static IR drop | 3% per rail | 0.18% (2.12 mV) | R27 | closed |
| Static IR drop in BIST | 3% per rail | 0.40% and 0.53% in the two sessions | R27 | closed |
| Decap | in the free rows, never moved by a metal change | 84,193 cells, 2.83 nF, unmoved by the change of R26 | R27; R26 | closed |
| Dynamic droop, workload | 18 mV per rail, 16.2 mV with the design margin | 15.2 mV (tile x15y7) | R27 | closed, first-order estimate |
| Dynamic droop, BIST | 18 mV per rail, 16.2 mV with the design margin | 14.6 mV (tile x0y0) | R27 | closed, first-order estimate |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | no pair closer | R27 | closed |
| CI | `.ci/run` within 15 minutes | 48 of 48 steps in 12.4 minutes at f720f65, beside the release run | CI | closed |

Release 1.5's worst setup path was the link's output window (+0.093 ns). The path from the core reset synchronizer to `u_core.u_pass_ctrl.row[5]` is a recovery check, met with +1.879 ns. runs/repair_r24.rst lists release 1.5's paths under the targets by class and their fixes.

## Not covered

The following is not covered by sign-off, or only estimated:

- The droop figures are a first-order estimate, not a dynamic voltage-drop analysis of the layout, and they rest on the package requirement of the integration notes.
- A droop also slows the clock buffers of the tile that droops, which the timing derate does not count apart from variation.
- The repair stage has only padded hold paths so far. Its setup repair found nothing to do in any run, so a resized cell that needs new sites has not been placed by it.
- Worst hold keeps 5 ps over its target of +0.059 ns at sign-off. The stage pads endpoints within 10 ps over the target in the layout tool's timer, which read 5 ps above sign-off here.
- The repair stage closes droop tiles by the last release's estimate (runs/droop_r22.csv), not by an estimate of the layout it repairs. The estimate in `make signoff` then judges the repaired layout.
- No oxide reliability limit is cited for the decap, because the kit's process specification could not be read on this machine.
- DRC and LVS take the memories, pads and bond pads as the kit's black boxes and check only their pins and the metal around them. The hand-off timing models carry no path exceptions.
- No ATPG tool is installed, and no test patterns are delivered, so the patterns of a revision must come from its own netlist.
- The BIST checkers bind inside the design, so they run in `make check` and the droop traces but not in sign-off's bench. The mutant check simulates without the RTL's assertions.
- Eight mutants survive, five of them in the control draw, and the [testbench notes](tb/README.rst) give each reason.
- Releases 1.0 to 1.4 all read `BASE_LAYERS` 0, so the registers cannot tell them apart.
- Sign-off's bench runs took 60 s in CI against its note of 40 s.

## Using it

You need the machine's installed tools: the synthesis, layout and simulation tools that [tools/README.rst](tools/README.rst) names with their versions, OpenROAD, Verilator, KLayout, ngspice with the kit's compiled device models, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME` for the bond pad view, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make check` | the test command that CI runs (about 12 minutes): sign-off's lock, design, bench and mutant checks, the flow through placement, equivalence of the placed netlist, BIST fault simulation on the placed netlist, the early sign-off run, the project's own checks and their bad inputs |
| `make gds` | the sealed, filled chip in `build/deskew/final.gds`, after the repair stage (about ten minutes) |
| `make repair` | the repair stage after detailed routing, which writes the final layout and `build/deskew/repair_decap.csv` |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, both netlists, a timing model and SPEF for each corner, and the SDC of each mode |
| `make signoff` | the chip, the whole sign-off with the extra DRC rules and the strict antenna deck, and every project check (about two hours) |
| `make check-droop` | the droop estimate of the last sign-off build, judged against the budget and the design margin, in `build/signoff/droop` (about two minutes, after `make check-bist-ir`) |
| `make check-bist-ir` | the static drop and power tables of each BIST session (about 15 minutes) |
| `make eco ECO_SCRIPTS=... ECO_REVISION=N` | a metal-only change in `build/deskew_eco`, checked by `make check-eco-frozen check-eco-equiv check-eco-bench` |
| `python3 model/gen_cases.py --taps 2 --out tests/cases` | the bench vectors from the reference model |

`build/` holds every result and is never committed. You can link it to a folder elsewhere.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, clocks, resets, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): pins, link protocol, SPI, registers and the arithmetic of both passes
- [doc/integration.rst](doc/integration.rst): pads, constraints, hand-off views, BIST and scan access, and the supply requirements
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/releases.rst](doc/releases.rst): the release history with each release's changes and figures
- [runs/README.rst](runs/README.rst): the table of runs and their records
