# Inveruno-DSK deskew coprocessor

The deskew coprocessor is a standalone IHP SG13G2 chip that sits beside the SoC of an office multifunction printer. It works in two passes over a page that the SoC holds in DRAM. In the analysis pass it converts the streamed RGB page to luma, counts dark pixels in 16 x 16 blocks and adds them into 16 projection profiles across ±4 degrees, then reports the angle with the highest variance and its neighbours over SPI. In the rotation pass it rotates the page in 128-column strips by three sequential shears, each a `TAPS`-tap, 32-phase polyphase filter on three 8-bit channels. Both passes run at one pixel every two cycles of the 120 MHz core clock, so the 50 Mpixel/s DDR links set the pace. The chip has 62 pads with bond pads, nine SRAM macros, memory BIST and eight scan chains, and is signed off flat as one level, `deskew`. From metal revision 1 a register tells firmware when an analysis pass held a bin at its ceiling, and from metal revision 2 `li_ready` falls at once with any reset of the input FIFO, also while `li_clk` is stopped.

![Routed chip](runs/routed.png)

The picture is the routed base of release 1.9 (run R34), whose cells the revised chip keeps, with the link band under the north pads, the strip memories in the top and middle rows and the profile and row memories in the bottom row. [runs/droop.png](runs/droop.png) and [runs/bist_droop.png](runs/bist_droop.png) map the estimated droop of every tile of the revised chip on the workload and in BIST (run R34), [runs/decap.png](runs/decap.png) shows where the decoupling cells stand, and [runs/spares.png](runs/spares.png) the spare cell groups, with the 47 spares that revisions 1 and 2 take in green (both of the release 1.9 build, run R34).

## Status

Release 1.9 is **signed off** at commit 6eddf98. It is metal revision 2 on base layers of set 7: release 1.6's design with a new pad ring, in which a 1 um I/O filler stands between each IOVdd pad and the IOVss pad on its right, since abutting them breaks the kit's contact spacing (Cnt.b) inside the pads, which sign-off reads as black boxes. The die is 3842 x 1855.98 um. Revision 2 is as in release 1.8: the `SATURATION` register at 0x07, drawn in 47 spare cells and metal, and `li_ready` cleared by the input FIFO's write-side reset. A `make signoff` from a clean checkout of commit 245b197 (run R34) built the base, found it byte for byte the recorded layout of set 7, drew the revision and judged the revised chip; every check passed but `record`, which still held release 1.8's figures. The record renewed from the same figures (commit 6eddf98) was pulled into that checkout, and `signoff run --release` on the same build gave:

```
SIGNOFF PASS deskew: 31 passed; not applicable: rebuilt, levels, faults
```

`frozen` held the base layers, pins, pin order and outline to the base layout with 0 changes (cells added 0, moved 0, resized 0, nets routed again 131), `equiv` proved the revised netlist against the revision 2 synthesis and `rtl` against the revision 2 RTL. The kit's main and maximal decks found no marker of a required rule on the pad ring (`check-pad-ring`), where they found 82 Cnt.b markers on release 1.8's GDS. Every project check on that build passed as well, the bench's `link_restart` run on the revised netlist and the strict antenna deck among them, and `signoff/pending` is empty. The figures below come from run R34 unless the row names another run. [doc/releases.rst](doc/releases.rst) gives the history of releases 1.0 to 1.9.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Base layers | set 7, rebuilt unchanged | base rebuilt byte for byte against its record (database, DEF, netlist, parasitics, GDS but its dates); `frozen` 0 changes | R34 | closed |
| Pad ring | the kit's rules inside and between the pads | the kit's main and maximal decks on the pad ring: no marker of a required rule (82 Cnt.b on release 1.8's GDS); 781 Pad.fR, 576 Pad.kR and 80 Pad.d1R markers of recommended rules | R34 | closed for required rules; recommended rules open |
| Metal revision 1 | `SATURATION` in spare cells alone | 45 patch cells, 1 delay cell and 1 buffer in 10 groups | R34 | closed |
| Metal revision 2 | `li_ready` low while the input FIFO's write side is in reset, `li_clk` running or stopped | reset pin moved to the write-side reset tree, no cell added; 117 nets and 14,000 um of wire added with revision 1; `link_restart` passes on the RTL and the revised netlist, fails on revision 0 | R34 | closed |
| Revision | `REVISION` changeable in metal, base layers readable | 0x0702 (0x0700 on the base) | R34 | closed |
| Power | at most 35.0 mW, workload, typical corner | 26.43 mW | R34 | closed |
| Cells | about 32,000, `TAPS` 2 to 6 | 31,084 at `TAPS` = 2 (revision 2 synthesis) | R34 | closed, `TAPS` = 2 |
| Spare cells | groups within reach of all logic, kept through every step | 57 groups, 250 um reach, 922 of 969 spares left | R34 | closed |
| Pixel rate | at least 49.0 Mpixel/s | 50.00 Mpixel/s | R34 | closed |
| BIST length | at most 12,000 core cycles | 10,260 from the pins, 10,257 from `COMMAND.BIST` | R34 | closed |
| BIST result over SPI | per-macro pass/fail | 9 of 9 memories, 13 of 13 faults | R34 | closed |
| Setup, func | 120 MHz at slow, 1.08 V, 125 C, OCV 5% | +0.215 ns, `op_addr[0]` to `rdata[0]` through the patch; the output window +0.270 ns at `lo_data[1]` | R34 | closed |
| Setup, bist | 120 MHz capture | +0.215 ns, `op_addr[0]` to `rdata[0]` through the patch | R34 | closed |
| Setup, shift | 25 MHz | +2.991 ns | R34 | closed |
| Hold | 50 ps uncertainty at slow and fast | +0.062 ns (fast), +0.174 ns (slow) | R34 | closed |
| Timing margins | setup +0.135 ns at slow in every mode, hold +0.059 ns at slow and fast | met in every mode and corner on both revisions (base after repair: setup +0.208 ns, hold +0.072 ns) | R34 | closed |
| Clock gating checks | every enable, mode and corner | met | R34 | closed |
| Memory paths | 0.4 ns setup slack | +1.450 ns | R34 | closed |
| Board timing | input and output windows ±1.5 ns, MISO 15 ns | met | R34 | closed |
| Die and core | at most 7,132,000 um2 | die 3842 x 1855.98 um (7,130,675 um2), core 3120 x 1134.00 um | R34 | closed |
| Scan chains | 8, lengths within 5% | 913 to 919 flops (chain 6 919 with the flag), shifted through the final netlist | R34 | closed |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.8% of branches | R34 | closed |
| Mutants | 85% over all modules, 70% of control | 27 of 30, 15 of 20 | R34 | closed |
| Routing, antenna, DRC, LVS | no violation | none, extra DRC rules included | R34 | closed |
| Strict antenna deck | no marker | none | R34 | closed |
| Static IR drop | 3% per rail | 0.19% (2.31 mV) | R34 | closed |
| Static IR drop in BIST | 3% per rail | 0.42% and 0.53% in the two sessions | R34 | closed |
| Decap | in the free rows, never moved by a metal change | 83,613 cells, 2.82 nF, unmoved | R34 | closed |
| Dynamic droop, workload | 18 mV per rail, 16.2 mV with the design margin | 15.1 mV (tile x15y7) | R34 | closed, first-order estimate |
| Dynamic droop, BIST | 18 mV per rail, 16.2 mV with the design margin | 14.8 mV (tile x0y0) | R34 | closed, first-order estimate |
| CI | `.ci/run` within 15 minutes | 57 of 57 steps in 9.5 minutes (571 s) at 6eddf98 here, from a clone with an empty `HOME`, beside the release run; 11.7 minutes (700 s) in CI's own run of 84b3926 | CI | met |

## Not covered

The following is not covered by sign-off, or only estimated:

- The droop figures are a first-order estimate, not a dynamic voltage-drop analysis of the layout, and they rest on the package requirement of the integration notes.
- A droop also slows the clock buffers of the tile that droops, which the timing derate does not count apart from variation.
- The patch spent the common gates around the analysis datapath: a free `nor2_1` now lies up to 427 um from some logic there, an `o21ai_1` up to 424 um and an `a22oi_1` up to 421 um (run R34), where the groups lie within 250 um of all logic, so a later revision there must reach farther.
- The repair stage has only padded hold paths so far, and it closes droop tiles by the last release's estimate, not by one of the layout it repairs.
- No oxide reliability limit is cited for the decap, because the kit's process specification could not be read on this machine.
- Sign-off's DRC and LVS take the memories, pads and bond pads as the kit's black boxes and check only their pins and the metal around them. The pad ring alone is read in full, by the kit's two decks in `check-pad-ring`, which pass on every required rule; the memories' insides are not checked. The hand-off timing models carry no path exceptions.
- The kit's decks list markers of three rules that the kit only recommends on the pad ring: Pad.fR (781, metal leaving a pad opening for less than 7 um), Pad.kR (576, TopVia2 under the opening of the flow platform's bond pad) and Pad.d1R (80, the pad cell's Activ 8.14 um from its bond pad's opening against 11.2 um). They come from the kit's pad cells and the flow platform's bond pad as placed, and stay open.
- No ATPG tool is installed, and no test patterns are delivered, so the patterns of a revision must come from its own netlist and chain record.
- The BIST checkers and the flag's cycle-by-cycle test bind inside the design, so they run in `make check` but not in sign-off's bench. The mutant check simulates without the RTL's assertions.
- Eight mutants survive, five of them in the control draw, and the [testbench notes](tb/README.rst) give each reason.
- Releases 1.0 to 1.4 all read `BASE_LAYERS` 0, so the registers cannot tell them apart.
- Sign-off's bench runs took 69 s in run R34 against its note of 40 s.
- A link reset with `li_clk` stopped is not simulated: `link_restart` resets only the core while the clock is stopped.
- `rtl` proved 6,712 of the 6,795 registers of revision 2 against the RTL in run R34. The other 83 compare points, in the decimator's luma and its neighbours, rest on 64 random runs of 20,000 cycles without a difference.
- The change stage refuses a base GDS older than the base database by date, so a stage that runs again with another thread count and gives the same bytes leaves a base that `make revised` refuses until the GDS is written or touched again.
- Hold at the fast corner holds +0.062 ns against the flow's target of +0.059 ns, 3 ps to spare.

## Using it

You need the machine's installed tools: the synthesis, layout and simulation tools that [tools/README.rst](tools/README.rst) names with their versions, OpenROAD, Verilator, KLayout, ngspice with the kit's compiled device models, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME` for the bond pad view, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make check` | the test command that CI runs (about 12 minutes): sign-off's lock, design, bench and mutant checks, the flow through placement, equivalence of the placed netlist, BIST fault simulation on the placed netlist, the early sign-off run, the project's own checks and their bad inputs |
| `make gds` | the sealed, filled base chip (revision 0) in `build/deskew/final.gds`, after the repair stage (about ten minutes) |
| `make repair` | the repair stage after detailed routing, which writes the final layout and `build/deskew/repair_decap.csv` |
| `make handoff` | the hand-off views of revision 2 in `build/handoff`: GDS, LEF, both netlists, a timing model and SPEF for each corner, and the SDC of each mode |
| `make signoff` | the base and revision 2, the whole sign-off of the revised chip with the extra DRC rules, the strict antenna deck and the kit's decks on the pad ring, and every project check (about two hours) |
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
