# Inveruno-DSK deskew coprocessor

The deskew coprocessor is a standalone IHP SG13G2 chip that sits beside the SoC of an office multifunction printer. It works in two passes over a page that the SoC holds in DRAM. In the analysis pass it converts the streamed RGB page to luma, counts dark pixels in 16 x 16 blocks and adds them into 16 projection profiles across ±4 degrees, then reports the angle with the highest variance and its neighbours over SPI. In the rotation pass it rotates the page in 128-column strips by three sequential shears, each a `TAPS`-tap, 32-phase polyphase filter on three 8-bit channels. Both passes run at one pixel every two cycles of the 120 MHz core clock, so the 50 Mpixel/s DDR links set the pace. The chip has 62 pads with bond pads, nine SRAM macros, memory BIST and eight scan chains, and is signed off flat as one level, `deskew`.

![Routed chip](runs/routed.png)

The picture is the routed chip of the release 1.1 run R9 (commit 737578f): the link band under the north pads, the strip memories in the top and middle rows, the profile and row memories in the bottom row.

## Status

Release 1.1 is **signed off**. A `make signoff` from a clean checkout of commit 737578f (run R9) gave `SIGNOFF PASS deskew: 30 passed`, with the kit's extra DRC rules and the power goal, and every project script on the same build passed. `signoff run --release` on that build passed too. `signoff/pending` is empty. Every figure below comes from run R9 unless the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Power | at most 35.0 mW on the workload run, func mode, typical corner | 27.3 mW (release 1.0: 43.7 mW) | R9 | closed |
| Cells | about 32,000, `TAPS` 2 to 6 | 30,861 synthesized at `TAPS` = 2 (39,243 to 51,487 at 3 to 6 in R1); 28,632 logic cells and 38,657 placed cells in sign-off | R9; R1 | closed: `TAPS` = 2 |
| Pixel rate | at least 49.0 Mpixel/s | 50.00 Mpixel/s | R9 bench `workload` | closed |
| BIST length | at most 12,000 core cycles in netlist simulation | 5,140; all twelve bench runs, `bist` among them, pass on both netlists | R9 bench and gatesim | closed |
| BIST result over SPI | per-macro pass/fail | `BIST_FAIL` shows exactly the faulty memory, 9 of 9, on the RTL and the routed netlist | R9 fault simulation | closed |
| Setup, func | 120 MHz at slow, 1.08 V, 125 C, OCV 5% | +0.083 ns worst (`lo_data[7]`, output link window) | R9 | closed |
| Setup, bist | 120 MHz capture, tester outputs by the second edge | +0.866 ns worst; tester outputs +7.25 ns | R9 | closed |
| Setup, shift | 25 MHz | +2.733 ns | R9 | closed |
| Hold | 50 ps uncertainty at slow and fast | +0.041 ns worst (row memory `A_BIST_ADDR[2]`, fast) | R9 | closed |
| Clock gating checks | every gate's enable timed in every mode and corner | met in sign-off; the global-route report gives every enable 3.0 ns of slack or more at the slow corner | R9 | closed |
| Memory paths | 0.4 ns setup slack with BIST and scan | worst +1.503 ns (`u_strip_ram0` `A_DOUT[47]`), routed, slow parasitics | R9 | closed |
| Board timing | input window, output window ±1.5 ns, MISO 15 ns | met (sign-off `slack` items of the link and SPI ports) | R9 | closed |
| Starting utilization | 52% | 51.51% (frozen outline); 57% after routing | R9 | closed |
| Die and core | width from north pads, height from 52%, at most 7,132,000 um2 | die 3840 x 1857.24 um (7,131,802 um2), core 3120 x 1134.00 um | R9 | closed |
| Scan chains | 8, lengths within 5% | 912 to 917 flops (0.55%); all shift in netlist simulation | R9 | closed |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.5% of branches | R9 | closed |
| Mutants | 85% of the draw over all modules, 70% of the control draw | 28 of 30 (93.3%), 15 of 20 (75%); 14 of 20 in R8 on the same RTL | R9, R8 | closed |
| Routing, antenna, DRC, LVS | no violation | 0 router violations, antennas clean, DRC with the extra rules and LVS pass | R9 | closed |
| Static IR drop | 3% per rail | 0.18% (2.2 mV) at 27.3 mW on the workload | R9 | closed |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | measured by the power-grid stage, no pair closer | R9 | closed |

## Release 1.1

Release 1.1 is commit **737578f**. It adds forty clock gates to the registers that are clocked in every cycle but seldom change: the register file's request, answer, settings, tangent and result registers, the coefficient table, the scorer outside its window, the BIST sequencer and collars outside a run, and each word of both FIFOs outside its push (the specification's section Clock gating). Every write takes effect in the same cycle as before, and no function, throughput, register or pin behaviour changed. The workload power fell from 43.7 to 27.3 mW, of which the flip-flops fell from 21.6 to 9.6 mW and the clock tree from 10.0 to 5.6 mW (runs/signoff_r8.rst has the table by unit). The gating plan was reviewed before the layout, and the fourth table of doc/design_review.rst lists its findings.

Its clean checkout was built and signed off by `make signoff` (run R9): `SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with every project script passing, and `signoff run signoff/deskew.toml --release` on the same build gave the same verdict. runs/signoff_r9.rst holds the report excerpts.

Release 1.0 stays at commit **5fda440** (run R7, 43.7 mW).

Not covered by sign-off: DRC and LVS take the memories, pads and bond pads as the kit's black boxes and check their pins and the metal around them only, the hand-off timing models carry no path exceptions (see the integration notes, section Hand-off views), and the mutant check leaves seven or eight survivors that no test at the pins can catch, four of them logic that acts only behind a closed gate (tb/README.rst gives each reason). The control draw caught 15 of 20 in R9 and exactly the 14 that sign-off asks for in R8, because sign-off's rule for RAM pins set one survivor aside in R9 only. The stricter antenna deck was run once by hand on the gated layout (run R8, the same DEF as R9) and found nothing (runs/signoff_r9.rst).

## Using it

You need the machine's installed tools: the synthesis, layout and simulation tools that [tools/README.rst](tools/README.rst) names with their versions, OpenROAD, Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME` for the bond pad view, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make check` | the test command that CI runs (15 minutes in a fresh clone): sign-off's lock, design, bench and mutant checks, the flow through routing with its gates, equivalence of the placed netlist with the RTL, the early sign-off run, the project's own checks and their bad inputs |
| `make gds` | the sealed, filled chip in `build/deskew/final.gds`, from the RTL in about seven minutes |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, a timing model and SPEF for each corner, both netlists and the SDC of each mode |
| `make signoff` | the chip, the whole sign-off with the kit's extra DRC rules, and the project's own checks on it, the hand-off views and the power breakdown against release 1.0 included (about 70 minutes) |
| `python3 model/gen_cases.py --taps 2 --out tests/cases` | the bench vectors from the reference model |

`build/` holds every result and is never committed. You can link it to a folder elsewhere.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, clocks, resets, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): pins, link protocol, SPI, registers and the arithmetic of both passes
- [doc/integration.rst](doc/integration.rst): pad list, constraints of the three modes, hand-off views, BIST and scan access
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/README.rst](runs/README.rst): the table of runs and their records
