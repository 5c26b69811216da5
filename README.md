# Inveruno-DSK deskew coprocessor

The deskew coprocessor is a standalone IHP SG13G2 chip that sits beside the SoC of an office multifunction printer. It works in two passes over a page that the SoC holds in DRAM. In the analysis pass it converts the streamed RGB page to luma, counts dark pixels in 16 x 16 blocks and adds them into 16 projection profiles across ±4 degrees, then reports the angle with the highest variance and its neighbours over SPI. In the rotation pass it rotates the page in 128-column strips by three sequential shears, each a `TAPS`-tap, 32-phase polyphase filter on three 8-bit channels. Both passes run at one pixel every two cycles of the 120 MHz core clock, so the 50 Mpixel/s DDR links set the pace. The chip has 62 pads with bond pads, nine SRAM macros, memory BIST and eight scan chains, and is signed off flat as one level, `deskew`.

![Routed chip](runs/routed.png)

The picture is the routed chip of the release run R7 (commit 5fda440): the link band under the north pads, the strip memories in the top and middle rows, the profile and row memories in the bottom row.

## Status

The design is **signed off**. A `make signoff` from a clean checkout of commit 5fda440 (run R7) gave `SIGNOFF PASS deskew: 30 passed`, with the kit's extra DRC rules, and every project script on the same build passed. `signoff/pending` is empty. Every figure below comes from run R7 unless the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Cells | about 32,000, `TAPS` 2 to 6 | 32,854 synthesized at `TAPS` = 2 (39,243 to 51,487 at 3 to 6 in R1); 41,033 logic cells routed | R7; R1 | closed: `TAPS` = 2 |
| Pixel rate | at least 49.0 Mpixel/s | 50.00 Mpixel/s | R7 bench `workload` | closed |
| BIST length | at most 12,000 core cycles in netlist simulation | 5,140; all twelve bench runs, `bist` among them, pass on both netlists | R7 bench and gatesim | closed |
| BIST result over SPI | per-macro pass/fail | `BIST_FAIL` shows exactly the faulty memory, 9 of 9, on the RTL and the routed netlist | R7 fault simulation | closed |
| Setup, func | 120 MHz at slow, 1.08 V, 125 C, OCV 5% | +0.111 ns worst (`lo_data[8]`); `bist_done` +0.688, `irq` +0.742 | R7 | closed |
| Setup, bist | 120 MHz capture, tester outputs by the second edge | +0.827 ns worst; tester outputs +7.10 ns | R7 | closed |
| Setup, shift | 25 MHz | +1.612 ns | R7 | closed |
| Hold | 50 ps uncertainty at slow and fast | +0.058 ns worst (memory input, fast) | R7 | closed |
| Memory paths | 0.4 ns setup slack with BIST and scan | worst +1.447 ns (`u_profile_ram3` `A_DOUT[42]`), routed, slow parasitics | R7 | closed |
| Board timing | input window, output window ±1.5 ns, MISO 15 ns | met (sign-off `slack` items of the link and SPI ports) | R7 | closed |
| Starting utilization | 52% | 51.95% (frozen outline); 57% after routing | R7 | closed |
| Die and core | width from north pads, height from 52%, at most 7,132,000 um2 | die 3840 x 1857.24 um (7,131,802 um2), core 3120 x 1134.00 um | R7 | closed |
| Scan chains | 8, lengths within 5% | 912 to 917 flops (0.55%); all shift in netlist simulation | R7 | closed |
| Coverage | 90% of lines and branches | 99.1% of lines (1,330 of 1,342), 99.1% of branches (557 of 562) | R7 | closed |
| Mutants | 85% of the draw over all modules, 70% of the control draw | 26 of 30 (86.7%), 18 of 20 (90%) | R7 | closed |
| Routing, antenna, DRC, LVS | no violation | 0 router violations, antennas clean, DRC with the extra rules and LVS pass | R7 | closed |
| Static IR drop | 3% per rail | 0.39% (4.7 mV) at 43.7 mW on the workload | R7 | closed |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | measured by the power-grid stage, no pair closer | R7 | closed |

## Release 1.0

Release 1.0 is commit **5fda440**. Its clean checkout was built and signed off by `make signoff` (run R7, 65 minutes at 8 threads): `SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults`, and the project's scripts passed: floorplan, scan shift, X propagation, BIST fault simulation on the routed netlist, memory paths and the read-back of the hand-off views. On the same build, `signoff run signoff/deskew.toml --release` gave `SIGNOFF PASS deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults` (it leaves the extra DRC rules out above 10,000 cells). runs/signoff_r7.rst holds the report excerpts.

Signed off: the flat chip at the slow, typical and fast corners in the func, shift and bist modes, with DRC (main and extra rules), LVS, antennas, IR drop, equivalence, crossings, the bench on the RTL and both netlists, coverage and mutants. No row stands in `signoff/pending`.

Not covered by sign-off: DRC and LVS take the memories, pads and bond pads as the kit's black boxes and check their pins and the metal around them only, the hand-off timing models carry no path exceptions (see the integration notes, section Hand-off views), and the mutant check leaves six survivors that no test at the pins can catch (tb/README.rst gives each reason). The stricter antenna deck was run once by hand on the same GDS and found nothing (runs/signoff_r6.rst, the same layout).

## Using it

You need the machine's installed tools: the synthesis, layout and simulation tools that [tools/README.rst](tools/README.rst) names with their versions, OpenROAD, Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME` for the bond pad view, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make check` | the test command that CI runs (12 minutes in a fresh clone): sign-off's lock, design, bench and mutant checks, the flow through routing with its gates, equivalence of the placed netlist with the RTL, the early sign-off run, the project's own checks and their bad inputs |
| `make gds` | the sealed, filled chip in `build/deskew/final.gds`, from the RTL in about seven minutes |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, a timing model and SPEF for each corner, both netlists and the SDC of each mode |
| `make signoff` | the chip, the whole sign-off with the kit's extra DRC rules, and the project's own checks on it, the hand-off views included (about 70 minutes) |
| `python3 model/gen_cases.py --taps 2 --out tests/cases` | the bench vectors from the reference model |

`build/` holds every result and is never committed. You can link it to a folder elsewhere.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, clocks, resets, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): pins, link protocol, SPI, registers and the arithmetic of both passes
- [doc/integration.rst](doc/integration.rst): pad list, constraints of the three modes, hand-off views, BIST and scan access
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/README.rst](runs/README.rst): the table of runs and their records
