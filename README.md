# Inveruno-DSK deskew coprocessor

The deskew coprocessor is a standalone IHP SG13G2 chip that sits beside the SoC of an office multifunction printer. It works in two passes over a page that the SoC holds in DRAM. In the analysis pass it converts the streamed RGB page to luma, counts dark pixels in 16 x 16 blocks and adds them into 16 projection profiles across ±4 degrees, then reports the angle with the highest variance and its neighbours over SPI. In the rotation pass it rotates the page in 128-column strips by three sequential shears, each a `TAPS`-tap, 32-phase polyphase filter on three 8-bit channels. Both passes run at one pixel every two cycles of the 120 MHz core clock, so the 50 Mpixel/s DDR links set the pace. The chip has 62 pads with bond pads, nine SRAM macros, memory BIST and eight scan chains, and is signed off flat as one level, `deskew`. From metal revision 1 a register tells firmware when an analysis pass held a bin at its ceiling, and from metal revision 2 `li_ready` falls at once with any reset of the input FIFO, also while `li_clk` is stopped.

![Routed chip](runs/routed.png)

The picture is the routed chip of release 1.6 (run R27), whose cells releases 1.7 and 1.8 keep, with the link band under the north pads, the strip memories in the top and middle rows and the profile and row memories in the bottom row. [runs/droop.png](runs/droop.png) and [runs/bist_droop.png](runs/bist_droop.png) map the estimated droop of every tile of revision 1 on the workload and in BIST (run R30, which run R33 repeats on revision 2 at the same figures), [runs/decap.png](runs/decap.png) shows where the decoupling cells stand, and [runs/spares.png](runs/spares.png) the spare cell groups, with the 46 spares that revisions 1 and 2 take in green (run R30).

## Status

Release 1.8 is **signed off** at commit cbb5fd9. It is metal revision 2 of release 1.6's base layers: the `SATURATION` register at 0x07 of revision 1, drawn in 46 spare cells and metal, and `li_ready` cleared by the input FIFO's write-side reset, so that it is low through a core reset while `li_clk` is stopped, drawn by moving one reset pin in metal. Every cell, fill and decap of release 1.6 stays in its place. A `make signoff` from a clean checkout (run R33) builds the base, finds it byte for byte release 1.6's layout, draws the revision and signs off the revised chip. It and `signoff run --release` on the same build both gave this verdict:

```
SIGNOFF PASS deskew: 31 passed; not applicable: rebuilt, levels, faults
```

`frozen` held the base layers, pins, pin order and outline to release 1.6's layout with 0 changes (cells added 0, moved 0, resized 0, nets routed again 126), `equiv` proved the revised netlist against the revision 2 synthesis and `rtl` against the revision 2 RTL. Every project check on that build passed as well, the bench's `link_restart` run on the revised netlist among them, and `signoff/pending` is empty. The figures below come from run R33 unless the row names another run. [doc/releases.rst](doc/releases.rst) gives the history of releases 1.0 to 1.8.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Base layers | release 1.6's, unchanged | base rebuilt byte for byte (database, DEF, netlist, parasitics, GDS but its dates); `frozen` 0 changes | R33 | closed |
| Metal revision 1 | `SATURATION` in spare cells alone | 45 patch cells and 1 delay cell in 10 groups | R33; R28 | closed |
| Metal revision 2 | `li_ready` low while the input FIFO's write side is in reset, `li_clk` running or stopped | reset pin moved to the write-side reset tree, no cell added; 119 nets and 13,740 um of wire added with revision 1; `link_restart` passes on the RTL and the revised netlist, fails on revision 0 | R33; R32 | closed |
| Revision | `REVISION` changeable in metal, base layers readable | 0x0602 (0x0600 on the base) | R33 | closed |
| Power | at most 35.0 mW, workload, typical corner | 26.31 mW | R33 | closed |
| Cells | about 32,000, `TAPS` 2 to 6 | 30,973 at `TAPS` = 2 (revision 2 synthesis; the base 31,014) | R33 | closed, `TAPS` = 2 |
| Spare cells | groups within reach of all logic, kept through every step | 51 groups, 242 um reach, 821 of 867 spares left | R33 | closed |
| Pixel rate | at least 49.0 Mpixel/s | 50.00 Mpixel/s | R33 | closed |
| BIST length | at most 12,000 core cycles | 10,260 from the pins, 10,257 from `COMMAND.BIST` | R33 | closed |
| BIST result over SPI | per-macro pass/fail | 9 of 9 memories, 13 of 13 faults | R33 | closed |
| Setup, func | 120 MHz at slow, 1.08 V, 125 C, OCV 5% | +0.234 ns, `li_clk` to `lo_data[2]` (`output_setup`), as on the base | R33 | closed |
| Setup, bist | 120 MHz capture | +0.986 ns, `op_addr[5]` to `rdata[0]` through the patch (+1.228 on the base) | R33 | closed |
| Setup, shift | 25 MHz | +2.346 ns | R33 | closed |
| Hold | 50 ps uncertainty at slow and fast | +0.064 ns (fast), +0.133 ns (slow), as on the base | R33 | closed |
| Timing margins | setup +0.135 ns at slow in every mode, hold +0.059 ns at slow and fast | met in every mode and corner on both revisions | R33 | closed |
| Clock gating checks | every enable, mode and corner | met | R33 | closed |
| Memory paths | 0.4 ns setup slack | +1.406 ns | R33 | closed |
| Board timing | input and output windows ±1.5 ns, MISO 15 ns | met | R33 | closed |
| Die and core | at most 7,132,000 um2 | die 3840 x 1857.24 um, core 3120 x 1134.00 um | R33 | closed |
| Scan chains | 8, lengths within 5% | 914 to 919 flops (chain 5 915 with the flag), shifted through the final netlist | R33 | closed |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.8% of branches | R33 | closed |
| Mutants | 85% over all modules, 70% of control | 27 of 30, 15 of 20 | R33 | closed |
| Routing, antenna, DRC, LVS | no violation | none, extra DRC rules included | R33 | closed |
| Strict antenna deck | no marker | none | R33 | closed |
| Static IR drop | 3% per rail | 0.18% (2.12 mV) | R33 | closed |
| Static IR drop in BIST | 3% per rail | 0.40% and 0.53% in the two sessions | R33 | closed |
| Decap | in the free rows, never moved by a metal change | 84,193 cells, 2.83 nF, unmoved | R33 | closed |
| Dynamic droop, workload | 18 mV per rail, 16.2 mV with the design margin | 15.0 mV (tile x15y7) | R33 | closed, first-order estimate |
| Dynamic droop, BIST | 18 mV per rail, 16.2 mV with the design margin | 14.6 mV (tile x0y0) | R33 | closed, first-order estimate |
| CI | `.ci/run` within 15 minutes | 56 of 56 steps in 11.6 minutes at 919f574 on an idle machine, with the RTL-only steps in a lane of their own; 17.6 minutes here and 23.0 minutes in CI's own run of 314ed63 with every step but `function` in one lane | CI | met here; not yet timed on CI's own machine |

## Not covered

The following is not covered by sign-off, or only estimated:

- The droop figures are a first-order estimate, not a dynamic voltage-drop analysis of the layout, and they rest on the package requirement of the integration notes.
- A droop also slows the clock buffers of the tile that droops, which the timing derate does not count apart from variation.
- The patch spent the common gates around the analysis datapath: a free `nor2_1` now lies up to 606 um from some logic there, a `nand2_1` up to 451 um (246 to 270 um on the base), so a later revision there must reach farther.
- The repair stage has only padded hold paths so far, and it closes droop tiles by the last release's estimate, not by one of the layout it repairs.
- No oxide reliability limit is cited for the decap, because the kit's process specification could not be read on this machine.
- DRC and LVS take the memories, pads and bond pads as the kit's black boxes and check only their pins and the metal around them. The hand-off timing models carry no path exceptions.
- No ATPG tool is installed, and no test patterns are delivered, so the patterns of a revision must come from its own netlist and chain record.
- The BIST checkers and the flag's cycle-by-cycle test bind inside the design, so they run in `make check` but not in sign-off's bench. The mutant check simulates without the RTL's assertions.
- Eight mutants survive, five of them in the control draw, and the [testbench notes](tb/README.rst) give each reason.
- Releases 1.0 to 1.4 all read `BASE_LAYERS` 0, so the registers cannot tell them apart.
- Sign-off's bench runs took 58 s in run R33 against its note of 40 s.
- A link reset with `li_clk` stopped is not simulated: `link_restart` resets only the core while the clock is stopped.
- `rtl` proved 6,654 of the 6,795 registers of revision 2 against the RTL, where it proved 6,717 of revision 1. The other 141 compare points, in the decimator's luma and its neighbours, rest on 64 random runs of 20,000 cycles without a difference.

## Using it

You need the machine's installed tools: the synthesis, layout and simulation tools that [tools/README.rst](tools/README.rst) names with their versions, OpenROAD, Verilator, KLayout, ngspice with the kit's compiled device models, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME` for the bond pad view, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make check` | the test command that CI runs (about 12 minutes): sign-off's lock, design, bench and mutant checks, the flow through placement, equivalence of the placed netlist, BIST fault simulation on the placed netlist, the early sign-off run, the project's own checks and their bad inputs |
| `make gds` | the sealed, filled base chip (revision 0) in `build/deskew/final.gds`, after the repair stage (about ten minutes) |
| `make repair` | the repair stage after detailed routing, which writes the final layout and `build/deskew/repair_decap.csv` |
| `make handoff` | the hand-off views of revision 2 in `build/handoff`: GDS, LEF, both netlists, a timing model and SPEF for each corner, and the SDC of each mode |
| `make signoff` | the base and revision 2, the whole sign-off of the revised chip with the extra DRC rules and the strict antenna deck, and every project check (about two hours) |
| `make check-droop BUILD=build/deskew_eco` | the droop estimate of the revised chip after `make signoff`, against the budget and the design margin, in `build/signoff/droop` (after `check-bist-ir` with the same `BUILD`) |
| `make check-bist-ir BUILD=build/deskew_eco` | the static drop and power tables of each BIST session (about 15 minutes) |
| `make revised` | metal revision 2 drawn on the base in `build/deskew_eco` (the base is built first), checked by `make check-eco-frozen check-eco-equiv check-eco-bench` |
| `make report-scan-enable` | the delay from `scan_en` to every scan and test enable of the revised chip at one corner, the figure behind the tester's rule for changing `scan_en` (run R31) |
| `python3 model/gen_cases.py --taps 2 --out tests/cases` | the bench vectors from the reference model |

`build/` holds every result and is never committed. You can link it to a folder elsewhere.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, clocks, resets, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): pins, link protocol, SPI, registers and the arithmetic of both passes
- [doc/integration.rst](doc/integration.rst): pads, constraints, hand-off views, BIST and scan access, and the supply requirements
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/releases.rst](doc/releases.rst): the release history with each release's changes and figures
- [runs/README.rst](runs/README.rst): the table of runs and their records
