Design review
=============

The plan was reviewed twice by reading, before the RTL was written, for faults in ordinary operation, at its limits, in errors and in mode changes, and against its budgets. Each row gives the failing case that was shown, its severity, the fix that the specification now carries, and the test or run that covers it. The bench runs are named by their ``+test`` argument, as in the testbench notes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A BIST started over SPI in mid-pass raises ``A_BIST_EN`` while a strip memory has ``A_MEN`` at 1, which the macro forbids in the cycle before and after the change; BIST corrupts the strip buffer and gated units never load their read registers.
     - serious
     - BIST starts only while the chip is idle and both FIFOs are empty. While it runs ``li_ready`` is low, functional ``A_MEN`` is held low at its register, every clock gate is open, and both enables are low a cycle each side of every ``A_BIST_EN`` change.
     - bench run ``protocol`` (BIST requested in mid-pass is refused); the assertion in ``sram_512x64`` and ``sram_512x16`` on the enables, live in every run
   * - DR-2
     - The core reset synchronizer's output stage is a scan flop; shifting a 0 into it resets every core flop in mid-shift and the unload is all zeros.
     - serious
     - In test mode each ``reset_sync`` passes ``rst_n`` straight through.
     - the scan shift simulation of the netlist through all eight chains
   * - DR-3
     - If the SoC stops ``li_clk`` while holding ``lo_ready`` low, the chip never sees ``lo_ready`` rise and keeps strip rows forever.
     - serious
     - The interface requires ``li_clk`` to run from before reset release until the last output pixel is taken.
     - Deskew coprocessor interface, section Link clock; bench run ``backpressure`` keeps the clock running through a stall that fills both FIFOs
   * - DR-4
     - A link reset alone clears the input FIFO's write pointer while its read pointer stays, so the core reads stale entries as pixels and every later line is misaligned.
     - serious
     - Any reset of either domain resets both sides of both FIFOs through a synchronizer; neither side accepts a word until both are out of reset; the pass is abandoned.
     - bench runs ``reset_link``, ``reset_core`` and ``reset_chip``, at the minimum length, swept over the cycles of a pointer crossing, with an access in the first cycle after each reset
   * - DR-5
     - A 16-bit shear step drifts from the SoC's integer offsets (155 of 7,016 rows a pixel off at 4 degrees), and strips after the first start at the wrong phase, leaving a seam at each strip boundary.
     - serious
     - Each shear's offset is one Q12.20 sum defined in the interface description; the SoC takes its integer part and the chip its phase; each shear loads a per-strip start value.
     - bench run ``workload`` (case ``rotate_pos``, two strips at +4 degrees) and run ``identity`` (case ``rotate_neg``, three strips at -4 degrees), bit-exact across the boundaries against the model
   * - DR-6
     - The SPI reset synchronizer is clocked by the idle ``spi_sclk``, so the first two bits of the first frame after reset are lost.
     - serious
     - The SPI logic is reset by ``rst_n`` and while ``spi_cs_n`` is high, so it leaves reset when ``spi_cs_n`` falls.
     - bench runs ``reset_chip`` and ``reset_spi``, an SPI read in the first frame after each reset
   * - DR-7
     - The 40 north pads span the core, and the strip memories lie under 14 or more link pads, so their capture and launch flops cannot sit beneath them.
     - serious
     - A 60 um band of standard cells across the core under the north edge holds the link flops, DDR muxes and link clock spines.
     - the floorplan check in CI (distance of each link flop from its pad); output skew in sign-off timing
   * - DR-8
     - Signed 8-bit coefficients cannot hold 128, so no phase passes a pixel through unchanged.
     - minor
     - Coefficients are signed 9-bit.
     - bench run ``identity`` (case ``identity``, zero angle, output equals input)
   * - DR-9
     - Falling-edge DDR capture on a ``link_clk`` tree shared with ``link_tx`` 2.4 mm away misses hold by 0.6 to 0.9 ns at the slow corner.
     - minor
     - The capture flops hang on a short branch of their own, and the constraints set an input transition on the ``li_`` ports.
     - sign-off hold on ``li_data`` at the slow and fast corners
   * - DR-10
     - The plan's page time left out the widening by the first shear (43 strips, 0.77 s).
     - minor
     - The figure is corrected.
     - Deskew coprocessor specification, section Throughput, from the measured ``pixel_rate_mpps``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - At 20 MHz the host may raise ``spi_cs_n`` 25 ns after the last rising edge of a write. If ``spi_cs_n`` cleared the request and data, a core that just missed the request would sample the data while it is being cleared.
     - serious
     - Only the bit counter and shift register are reset by ``spi_cs_n``. The request toggle, address and data are held in registers that only ``rst_n`` clears, until the core has taken them.
     - bench run ``spi`` (a write whose ``spi_cs_n`` rises right after the last edge)
   * - R2-2
     - In bist mode the reset synchronizers are bypassed, so the BIST controller's flops leave reset in different ``core_clk`` cycles and it can start in an illegal state.
     - serious
     - The test start passes through a ``sync_2ff`` after reset, and every other controller flop holds its idle state until the synchronized start arrives.
     - bench run ``bist`` starts BIST from the pins; the netlist simulations start from random states
   * - R2-3
     - The port table did not say which edge samples each half of an input pixel, so a design and a bench that read it the other way would pair halves of different pixels.
     - minor
     - The interface description names the edge for each half and for ``li_valid``, and for the output link, with a waveform of two pixels.
     - Deskew coprocessor interface, sections Input link and Output link; every bench run sends pixels that way

Review of the first full pass
-----------------------------

The third review read the layout and the whole sign-off of run R4, the first full pass of the frozen RTL, and worked each miss back to its cause.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - ``irq`` and ``bist_done`` missed the next ``core_clk`` edge by 0.284 ns in func mode. Their port registers sat 1.3 and 1.8 mm from their pads, behind chains of repair inverters, and the pads take 4.5 ns into 10 pF after 2.3 to 3.0 ns of clock tree.
     - serious
     - Placement finds the port registers of ``irq``, ``bist_done`` and ``spi_miso`` behind their pads and keeps each in a box at its pad, past any macro's keep-out. The clock tree takes the ``irq`` and ``bist_done`` registers 0.5 ns ahead of the other flops, since placement alone left 0.07 ns at global route. The output delay stays 0.
     - sign-off ``output_setup/func``; the floorplan check holds the registers within 60 um across and 330 um in from their pads (``bad_status_flop`` fails it)
   * - C-2
     - The 12 tester outputs missed the next ``core_clk`` edge by 1.50 ns in bist mode. On the routed layout of run R5 the worst, ``lo_data[0]``, arrives at 9.73 ns: 3.00 ns of clock tree, 0.48 ns from clock to output at the chain end, 0.78 ns of wire from the chain end to the test multiplexer, 0.61 ns through it and 4.86 ns through the pad into 10 pF. The pad and the tree dominate, so no placement of the chain ends meets the next edge.
     - minor
     - No output is strobed at speed in BIST, and the tester reads ``bist_done`` as a level. The specification's limits now give these outputs until the second ``core_clk`` edge, which the bist constraints adopt with a comment giving the reason.
     - sign-off ``output_setup/bist``
   * - C-3
     - Each BIST collar qualified its compare with its own registered read enable. A read enable stuck at 0 at ``u_profile_ram0``, or inverted at ``u_profile_ram2``, removed the reads and their checks together, and BIST passed memories that were never read (surviving mutants 6 and one of the control draw).
     - serious
     - Each collar compares on the sequencer's read schedule, delayed to the cycle in which the word returns, independently of the enable applied at the macro. A lost read compares stale data and fails. The read path into the datapath is unchanged.
     - bench run ``bist``; the mutant check, same draw: 26 of 30 and 18 of 20 caught, both collar mutants fail ``bist``
   * - C-4
     - ``BIST_FAIL`` had only been read as 0, so the per-macro result over SPI was never seen to work.
     - serious
     - A fault-injection bench holds one read-data bit of each memory stuck in turn, runs BIST from the pins and over ``COMMAND.BIST``, and checks that ``BIST_FAIL`` reads exactly that memory's bit, ``STATUS.BIST_PASS`` is clear and ``bist_done`` rises within 12,000 cycles.
     - ``scripts/bist_fault_sim.py`` in ``make check`` on the RTL and the routed netlist, 9 of 9; it fails with no fault injected (``bad_bist_fault_none``)
   * - C-5
     - The floorplan derived the core height from each synthesis, so a change of the RTL would have moved the frozen outline.
     - minor
     - The floorplan stage takes the frozen die and core and prints the starting utilization. The derivation stays in the plan.
     - the floorplan check (52% within one point, 51.95% measured); sign-off goal ``die_area_um2``
   * - C-6
     - Sign-off left out the kit's extra DRC rules. Run R5 ran them and found 42,719 markers of GFil.c (0.8 um between GatPoly fill shapes): the fill's 4.9 um stripes on a 5 um pitch stood 0.1 um apart end to end.
     - serious
     - ``make signoff`` runs the extra rules. The fill stripes are 4.15 x 2.4 um, 0.85 um apart end to end, with the same area.
     - sign-off ``drc`` with the extra rules in runs R6 and R7
   * - C-7
     - The flow adds about 8,000 cells after synthesis with no record of why, and the fast-corner hold margin at the memory inputs was only 9.8 ps.
     - minor
     - The run record breaks the added cells down by kind and stage (``scripts/cell_breakdown.py``) and names the settings behind each, and records the fast-corner hold margin.
     - the run record of R5
   * - C-8
     - Found after run R6, from sign-off's note on exceptions. The functional constraints compare each link output with the ``lo_clk`` edge of the same ``li_clk`` edge (a multicycle of 0 from ``link_clk`` to ``lo_clk``), and sign-off leaves such an exception to the project to prove. Nothing asserted it, so a design whose outputs moved half a cycle after ``lo_clk`` would have been timed against the wrong edge.
     - minor
     - The testbench asserts that no link output changes between 1.5 ns after one ``lo_clk`` edge and 1.5 ns before the next while ``lo_valid`` is high.
     - every bench run; a copy of the RTL with the data multiplexers 4 ns late fails the eleven runs that return pixels

Review of the clock gating plan
-------------------------------

The fourth review read only the requirements and the specification with its new section Clock gating, before the layout of release 1.1, and worked writes, resets, scan, BIST, the scorer's window and the gating checks through it cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The sequencer gate's enable follows the sequencer alone. If the sequencer reached its finished state in the cycle of its last read, the collars would never compare word 511 of the last element, a pending compare would fire after the next start against profile data, and a memory could stay on its BIST port after ``bist_done``.
     - serious
     - The specification now states that the last read leaves the broadcast at the start of the eight FINISH cycles and that every compare and the fall of ``A_BIST_EN`` come within four. An assertion in the controller checks that the broadcast has been idle for four cycles whenever the gate is closed.
     - every bench run, the bist run in particular; a copy with FINISH cut to two cycles fails the bist run on the assertion; BIST fault simulation on the RTL and the routed netlist
   * - G-2
     - One gate feeds the sequencer and the nine collars beside nine memories, so its tree spans the memory rows, and each collar's clock moves against its own memory at the ``A_BIST_*`` inputs, whose hold the 1.0 offset was set against.
     - minor
     - None to the structure. The tree builder builds and balances the tree below the gate, and the specification states that the hold of each ``A_BIST_*`` input is timed like the functional inputs at every corner.
     - sign-off ``slack`` hold in every mode at every corner; the worst hold of run R8, +0.041 ns, is at ``A_BIST_ADDR[2]`` of the row memory
   * - G-3
     - The FIFO words lose their write decode to the gates, so an enable without the FIFO's ready would overwrite the oldest unread word on a push to a full FIFO.
     - serious
     - The enable is a push, valid and not full, to the word's index, as the table now says.
     - the FIFO's assertion ``no_push_when_full``; the backpressure and random runs fill the input FIFO
   * - G-4
     - The scorer's data registers now change only inside the window, and the profile memories' request lines are shared with the accumulator by an OR, so a window that closed one cycle early would leave a request standing on the accumulator's port.
     - serious
     - An assertion in the scorer checks that its requests are 0 whenever the window is closed. The window holds the four-stage read tags, so it covers the memory's read delay.
     - every bench run; a copy whose window is only ``start`` and reading fails eleven runs on the assertion
   * - G-5
     - A gate whose registers keep their own load enables adds nothing to the function, so a mutant that widens its enable changes no pin, and no test can catch it.
     - minor
     - None to the design. Sign-off replaces a mutant that a proof shows changes no output, and a survivor that the locked testbench cannot catch is listed in the testbench notes with its reason.
     - sign-off ``mutants``
   * - G-6
     - In shift and bist modes the reset term of the gate enables comes from the ``rst_n`` pin through the bypassed reset synchronizers, which the tester releases at any time against ``core_clk``.
     - minor
     - None. The path is an input path, timed as a clock gating check with the test modes' input budget, and every register behind those gates holds its reset value with its load enable off in the cycle of release. The specification says so.
     - sign-off ``slack`` in shift and bist modes
   * - G-7
     - The plan did not say why the FIFO word gates stay closed in reset.
     - minor
     - The words have no reset, and no output takes a word outside a transfer. The specification says so.
     - the X-propagation check after reset; gate-level runs reset_link and reset_core
   * - G-8
     - The settings registers listed add up to 371 bits, not 363.
     - minor
     - The figure is corrected.
     - the clock gate report of the layout flow (371 registers below ``u_settings_gate``)
   * - G-9
     - The plan's share of the power did not match its breakdown, and the goal named no run.
     - minor
     - The plan quotes the release 1.0 breakdown (21.6 mW in the flip-flops, 10.0 mW in the tree) and the specification's goal of 35.0 mW on the workload run in functional mode at the typical corner.
     - sign-off ``power`` and the power breakdown in the run records
   * - G-10
     - The coefficient count of 576 bits holds only for ``TAPS`` = 2.
     - minor
     - The table gives the count with ``TAPS`` = 2, which is what is built.
     - synthesis
   * - G-11
     - The sections Clocks, BIST and scan, and RTL freeze still described two gates, every gate open during BIST, and one change after the freeze.
     - minor
     - The three sections are brought in line.
     - this document
   * - G-12
     - The input FIFO's word gates must take the link clock behind the test clock mux, or their words get no clock in shift and bist modes.
     - minor
     - They do, and the specification says so.
     - the scan shift simulation of every chain on the routed netlist

Review of the engineering change plan
-------------------------------------

The fifth review read only the specification with its new section Engineering changes, before the layout of release 1.2, and worked spare cells, the revision register, the frozen layers and the change stage through the kit's views and layer table. Two more faults came from the first layout with spares (run R10) and from reading the fill script, and are listed last.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The unused tie of a revision bit has no net, so placement may put it far from its pair. A swap then needs a wire of over 1 mm, which cannot cross a memory on Metal2 to Metal5. Tie repair may also delete or rename a tie, and no check would see it.
     - serious
     - Both ties and the bit's net are kept from the spare cell stage on, and the unused tie goes beside the used one. The floorplan check holds all 16 ties, each pair within 10 um and one tie driving each bit.
     - the floorplan check (``bad_revision_apart`` fails it), the change stage run with revision 1
   * - E-2
     - Synthesis that propagated the ties' constant functions would leave the kept ties driving no multiplexer input, and a revision would need new gates.
     - moderate
     - Synthesis keeps the ties, whose nets reach the read multiplexer in the netlist. The floorplan check holds each bit to one driving tie with loads.
     - the change stage run with revision 1: equivalence with the RTL at revision 1 and the bench reading 1
   * - E-3
     - The register table gave ``REVISION`` a reset value of 0, so the bench on a revision's netlist could never pass.
     - moderate
     - The table gives the reset value by revision, and the bench takes the expected value from ``+revision``.
     - ``spi`` with ``+revision=1`` on the changed netlist, and failing on the base
   * - E-4
     - Test patterns made from the base netlist capture ``rdata`` at address 0x06 and fail every part of a later revision.
     - minor
     - The hand-off carries no test patterns. The integration notes say that a revision's patterns must come from its own netlist.
     - not tested, since the project makes no patterns
   * - E-5
     - A change that frees a spare's inputs and leaves one open, or disconnects a pin and forgets it, passes equivalence, LVS, antenna, the bench and timing, and floats in silicon.
     - serious
     - The change stage stops on any input of a changed cell that has no net or a net that nothing drives.
     - the stage's own stop, run once on a change that leaves an input open
   * - E-6
     - One plain spare flop a group can be neither scanned nor used for a stage on a bus of several bits.
     - minor
     - Two scan flops a group, with data, scan and clock pins tied low and outside the chains, and the chain stitching leaves spares out. Wider changes draw on neighbouring groups.
     - the floorplan check (group mix) and the chain check (912 to 917 flops a chain, no spare in a chain)
   * - E-7
     - The stage reported hold only at the fast corner, but the link capture and memory inputs have their tightest hold at the slow corner, and a change on a clock net moves other paths.
     - minor
     - The stage reports hold and setup through each changed net at both corners. Sign-off's ``slack`` times every path at all three corners.
     - sign-off ``slack`` on the changed layout
   * - E-8
     - The frozen list named too few layers: the layout also holds ``Substrate``, ``HeatRes``, ``PolyRes``, ``EXTBlock``, ``Recog`` and the memories' marks, which LVS reads.
     - moderate
     - Frozen is every layer and datatype but the metal and via layers, whether the table names it or not, and the check compares them all.
     - the frozen-layer check, which fails on a moved cell (``bad_frozen_moved_cell``)
   * - E-9
     - A revision that fixes logic differs from the base in more than the revision constant, and would fail equivalence against base plus constant.
     - minor
     - The RTL of a revision is the base with its fix and the raised constant.
     - the equivalence step of the change stage
   * - E-10
     - The list of wrappers around kit cells left out ``revision_tie``.
     - minor
     - Added.
     - reading
   * - E-11
     - The plan said a swap changes Metal1 to Metal5, but the stage routes on Metal2 to Metal5, with new vias from ``Via1``.
     - minor
     - The plan gives the layers that a change touches.
     - the frozen-layer check on the changed layout
   * - E-12
     - Repair merges tie cells that drive the same value: the first layout with spares kept the tie-low of revision bit 6 and moved the other seven bits onto it, so no bit but 6 could change alone.
     - serious
     - As E-1: the ties and their nets are kept.
     - run R10 and the floorplan check
   * - E-13
     - The fill script counted every via as a cell outline in the ``Activ`` and ``GatPoly`` keep-out, so a metal change that moved a via in open ground would move base-layer fill.
     - serious
     - Vias are kept out of the outlines for the base-layer fill, and still keep the Metal1 fill away.
     - the frozen-layer check on the changed layout

Review of the power integrity plan
----------------------------------

The sixth review read only the specification, with its first draft of the section Power integrity, before any decap was placed, and worked the budget, the estimate and the decap stage through the kit's views, netlists and models. That draft charged each tile the whole charge of its worst cycle against its own capacitance alone. The section now carries the fixes below. One more finding came from the layout, and is listed last.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - A memory access takes 57 to 76 pC (the macro's timing view gives 68.9 to 91.4 pJ). Charged at the clock edge against one tile's capacitance, no amount of decap could hold a tile that holds most of a macro, and the grid could give nothing during the access.
     - serious
     - The estimate is a lumped model of the grid and the package, solved in a circuit simulator. A memory draws its access evenly over its clock-to-output time, 1.0 to 4.8 ns, and the grid and the supply pairs deliver current while it does.
     - the estimate in ``make signoff``, and ``bad_droop_tile``, which fails on a tile far from any supply pair and passes once a pair stands below it
   * - P-2
     - The draft expected the busiest tiles to miss the budget even with decap in every free site, and said nothing of what happens then.
     - serious
     - The check fails ``make signoff`` on any tile over its budget, with no waiver. The model of P-1 with every free site holding decap meets the budget.
     - the estimate on the release layout
   * - P-3
     - BIST accesses all nine memories in every cycle with every gate open, far more current than the workload. A gate that never opens on the workload had a duty of 0, and its charge was divided by it.
     - serious
     - The clock charge of each gate's tree comes from its extracted nets and the timing views, so nothing is divided by a duty. The estimate also runs BIST, and reports its figure beside the workload's without judging it, because BIST is not part of the workload.
     - the estimate's BIST line; the BIST figure stands among the open points of the release
   * - P-4
     - Logic at its mean charge, and memories weighted by their mean access rate, understate the worst cycle. Four memories written in the same cycle were never put together.
     - serious
     - The workload simulation records every memory access in every cycle with its operation. Data is drawn with the tile's clocked registers, in every second cycle at twice its mean. Charge from each net's own transitions in each cycle is not computed.
     - the trace check (each memory's traced access share equals its ``A_MEN`` activity) and the charge check (the model's mean within 0.8 to 1.25 of the power tool's)
   * - P-5
     - The board requirement held the pads, beyond the package, and decap moves the resonance of the die and the package towards the chip's own frequencies.
     - serious
     - The board holds the package's supply pins. The package is in the model at the integration notes' limit for each supply pair, and the estimate reports the resonance with and without decap.
     - the estimate's resonance line
   * - P-6
     - Link registers toggle on both edges of a 50 MHz clock, and were charged at the core's rate.
     - moderate
     - The link registers count one rising and one falling edge in every core cycle, which overstates them. SPI registers count at their clock's rate.
     - the estimate
   * - P-7
     - The budget gives 72 mV to a static drop that measures under 10 mV, and splits the droop equally between the rails, which adds nothing.
     - moderate
     - Not changed. The budget follows from the limits, not from measured figures, and the grid draws both rails alike. The integration notes say what a board with a wider tolerance leaves.
     - not applicable
   * - P-8
     - A droop slows the clock buffers of the tile that droops, so it acts as skew on hold paths that leave the tile.
     - moderate
     - Not counted. A droop at the budget slows a buffer by about 5%, the size of the timing derate, and the derate is not split between variation and droop.
     - open, listed among the release's weak points
   * - P-9
     - Held nets were counted with their coupling, nets held low were counted though they decouple nothing, the input gates of a cell measured with its inputs low belong to its input nets, a memory could count as a cell, and decap was taken at the typical corner only.
     - moderate
     - Held nets count their ground capacitance alone, weighted by the share of time they are high and do not toggle. Cells count only if no pin toggles on the workload. Memories count as memories. Decap takes the lower of its typical and slow figures.
     - the estimate's capacitance table
   * - P-10
     - The tile size rested on the resistance of one net and an assumed 0.5 ns, and a tile average hides the grid.
     - moderate
     - One node for each strap pitch, joined by the loop resistance of both rails, with the package at the supply pairs.
     - the estimate
   * - P-11
     - With decap in every free site, no site is left for a repair after routing.
     - serious
     - The release routes with decap in every free site and needs no repair after routing. A later repair would have to take out named decap in a stage of its own, which does not exist.
     - sign-off ``slack`` of the release; open as a weak point
   * - P-12
     - Decap cells are fill-class cells, and a netlist for LVS that leaves them out fails on some 84,000 device pairs.
     - moderate
     - Sign-off's LVS reads the routed DEF with every decap, and no step after the decap stage removes spacer cells. The change stage adds and removes no cell.
     - sign-off ``lvs`` of the release and of the changed layout
   * - P-13
     - The draft said nothing of unmatched names, a duty of 0, a missing analysis, an untraced clock pin or a short trace.
     - moderate
     - The check fails on each of them with its own message.
     - ``bad_droop_activity``, ``bad_droop_trace`` (an unknown memory, a trace cut short), ``bad_droop_tile``
   * - P-14
     - The fill site beside each spare missed the revision ties, which a revision rewires, and the change stage does not run the estimate again.
     - minor
     - The revision ties keep the same fill site. A change adds no cell, and a spare flop that it takes adds one register's clock charge, so the change stage does not run the estimate, and the notes say so.
     - the decap stage's own check
   * - P-15
     - The oxide argument cited a timing corner, not a reliability limit, and the added oxide area was not weighed.
     - minor
     - The kit's process specification could not be read on this machine, so no reliability limit is cited. The decap count, area and leakage at the typical and fast corners are reported beside release 1.2.
     - open, listed among the release's weak points
   * - P-16
     - The note that decap breaks Metal1 spacing (M1.b) was never shown. Decap put in every free site of the release 1.2 layout after routing gave no Metal1 marker: the kit's cells keep their Metal1 at least 0.105 um from their edges and the router's Via1 landings stayed inside their cells, the nearest 0.260 um from a decap's Metal1.
     - minor
     - Decap goes in before detailed routing, so that the router sees its Metal1, and no neighbour or orientation is barred.
     - the Metal1 probe (runs/decap_m1b.rst), which was seen to find an added shape, and sign-off ``drc`` with the extra rules on the release

The review also worked these points and found no fault. Decap leakage is 0.063 mW at the typical corner against the 35.0 mW goal (run R13), and about four times that at the fast corner. Decap keeps Metal1 and the base layers within the kit's density rules, which sign-off's ``drc`` with the extra rules holds on the release layout. A memory's halo holds no rows and its outline blocks Metal1, so no decap can stand there, which the floorplan check holds on the routed layout. The change stage's fill draws no cell, so it cannot move decap, and the frozen-layer check compares every decap's base layers in run R14. No kit cell's Metal1 comes within 0.18 um of a decap's across a shared edge, which the Metal1 probe confirmed. Hold paths that the router might detour around the decap's Metal1 are timed by sign-off's ``slack``, whose worst setup and hold on the release 1.3 layout equal release 1.2's to the picosecond (runs R11 and R13).

Review of the BIST schedule
---------------------------

The seventh review read the specification and the plan of release 1.4, in which BIST runs the memories in two sessions and closes the idle session's pass gate, and worked the session boundary, resets and commands in each session, faults in each session, the gates, the estimate's trace and the timing of the new control through the RTL in simulation. Two more findings came from the bench's own mutant probe and are listed last.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - A chip reset in the middle of either session, from the pins or after ``COMMAND.BIST``, failed the wrapper assertion on ``A_BIST_EN`` at the first memory clock edge after the release. The pass gates stayed closed through the reset, so the memory saw ``A_BIST_EN`` fall between an edge that carried an access and the next edge. Release 1.3 had the same failure in functional mode, which no run reached.
     - moderate
     - Both pass gates are open while the chip reset is asserted, as every other gate is, so the enables fall on a running clock.
     - bench run ``bist_reset`` (a chip reset in each session and at the boundary, from the pins and by command), which failed on the RTL before the fix
   * - B-2
     - Nothing checked that a pass gate is closed while the other session runs. With either close request stuck at 0, both pass trees were clocked together with accesses in 25,600 cycles of the ``bist`` run, and every run passed.
     - moderate
     - A checker bound to the memory wrappers fails on any cycle in which a BIST access shares the cycle with a clock edge at a memory of the other pass tree. The fault simulation also checks that no memory sees a clock edge outside its session.
     - ``tb/bist_checks.sv`` in every bench run, which fails on copies with a close request stuck at 0, with the pass control ignoring the requests, and with the analysis gate closing one cycle late; the BIST fault simulation; the droop estimate
   * - B-3
     - The order of March C- was checked nowhere. Elements 3 and 4 run upward in the second session passed the bench, the fault simulation and the estimate's access counts.
     - moderate
     - The bound checker compares every BIST access at the macro pins with the next of the 5,120 accesses of March C- (operation, address, write data and mask), on consecutive clock edges, and starts again after a chip reset.
     - ``tb/bist_checks.sv``, which fails on copies with element 3 or 4 upward, with a session ending at word 510 and with read and write enabled together
   * - B-4
     - The estimate moved each run's first cycle to an even one, which the workload's data needs and BIST does not, so a BIST kind that occurs only at an odd cycle was never solved. The fourth BIST's start, with the SPI register gates open, was one.
     - minor
     - The even rounding applies to the workload only, and there only where the run holds an even cycle. That window is now BIST's worst, 16.2 against 15.7 mV on the release 1.3 layout.
     - the estimate in ``make signoff``
   * - B-5
     - The first draft gave release 1.4 a new ``ID``, and broke its own rule, since release 1.2 had added ``REVISION`` without one. The locked vectors read ``ID`` 0xD5C2.
     - minor
     - ``ID`` names the chip and ``TAPS`` and never changes, and a new set of base layers starts ``REVISION`` at 0. The interface description says so, and how a tester tells release 1.4 from 1.3 by ``bist_done``.
     - bench runs ``spi`` and every pass (``ID`` and ``REVISION`` reads)
   * - B-6
     - The integration notes still called BIST's droop reported and not judged, against the plan and the estimate.
     - minor
     - The notes describe the BIST trace and its judgment and give release 1.4's figures.
     - the integration notes, section Power integrity
   * - B-7
     - The README and the testbench notes still gave 5,139 and 5,136.
     - minor
     - Both give 10,260 and 10,257.
     - bench run ``bist``, which checks both lengths
   * - B-8
     - In the hand mutant probe of the scheduler, a memory moved to the other session (a bit of ``SECOND_SESSION`` flipped) and the first session's gate closing one edge early at the boundary passed every bench run. The first runs the right algorithm on the right memory, only at the wrong time. The second drops the data register's edge of the last read of the session, whose word no earlier read can tell from the one before.
     - moderate
     - The fault simulation checks each memory's accesses against its session's span and puts a fault on only the last read of word 511 in each session.
     - the BIST fault simulation on the RTL and the routed netlist (13 faults)
   * - B-9
     - After BIST from the pins, the first SPI frame in func mode is lost unless ``spi_cs_n`` was high for 50 ns after ``test_mode`` returned to 0, and the procedure did not say so.
     - minor
     - The procedure in the integration notes asks for it.
     - bench run ``bist``, which waits 60 ns

The review also worked these points and found no fault. Every memory gets exactly its 5,120 accesses on consecutive edges, 14 to 5,133 or 5,135 to 10,254 after the release, with no access at 5,134, in the pin and command runs and after a core reset, a link reset, both together or a new ``COMMAND.BIST`` injected at 21 points from SETUP through both sessions, every cycle from three before to four after the boundary, and FINISH (84 runs, each 10,257 periods with ``BIST_FAIL`` 0). A word changed just before the last read of each session set the right bit. ``A_BIST_EN`` rises at edge 9 and falls at edge 10,258 with both clocks running and no access within four edges. ``men_q`` stays 0 through BIST and no functional access was seen. The controller's session assertion is live, since a mutant that puts the strip collars in the first session fires it in every cycle. On the routed release 1.4 layout the gating checks of both pass gates keep 4.87 ns of setup and 0.90 ns of hold, and the close requests reach the enable registers with 0.143 ns of hold at the fast corner, in both bist and func mode, in a timing run without the sign-off's derating; sign-off's ``slack`` times them with it. The four new flops sit in one chain, and the chains hold 912 to 917 flops. In shift ``scan_en`` opens the pass gates as ``test_mode`` did. With ``rst_n`` low from power-up in bist mode, no register behind a pass gate is unknown at the release. No ATPG run was made, since no ATPG tool is installed.

Review of the supply margin changes
-----------------------------------

The eighth review read the specification and the plan of release 1.5, which spreads the current steps of the profile clear, the register writes and BIST, and reads the set of base layers in ``REVISION``, and tried to break each change in simulation: a clear that is still running when the first block arrives, or is cut by a core or link reset, a pass started at once after another or after a BIST, each register group's write, BIST with the held write data and after a chip reset, the base-layer value after a metal change, and scan. Two more findings came from the estimate and the bench while the changes were laid out, and are listed last.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - Nothing checked the three power changes. Copies of the RTL that put back the release 1.4 behaviour (the BIST data pins following the data bit, all four profile memories written in every cycle of the clear, the step and control gates opening on every write) passed every bench run, the bound BIST checkers and the fault simulation. ``A_BIST_DIN`` changed in 40,920 cycles of the ``bist`` run against 20, and 2,046 of the 2,048 clear cycles wrote more than one memory.
     - moderate
     - Assertions in the RTL: at most one profile memory written in a cycle, the BIST data pins of every memory changing only on a BIST write, and each settings gate passing an edge only for a write to its own addresses. The fault simulation fails on any error line of the simulator, which an assertion prints.
     - bench runs ``bist`` (91,980 failures on the first copy), ``workload`` (2,048) and ``spi`` (797), and sign-off's bench, which fails on a failed assertion; the fault simulation, which fails all 13 faults on the first copy
   * - M-2
     - The documents still described release 1.4: the clear in 512 cycles, one settings gate of 371 registers, ``REVISION`` as the metal revision alone, the bench's 560-cycle wait, and a design margin that the estimate cited and the specification did not give.
     - minor
     - The interface description, the specification, the integration notes and the testbench notes give release 1.5's clear, gates, ``REVISION`` and margin.
     - the documents
   * - M-3
     - The estimate drew a tile's data charge with that tile's own clocked registers. On the first layout of the changes, a tile that held only coefficient registers, clocked on a coefficient write, and the read multiplexers beside them took its whole mean charge in those cycles, 143 pC in one cycle, and drooped 18.4 mV a rail, although the multiplexers switch with the shears' registers in every cycle of a rotation pass.
     - moderate
     - The data charge is drawn with the clocked registers of the tile and its eight neighbours. The release 1.4 layout reads 17.8 mV (17.7 before) on the workload and the same BIST figures with it.
     - the estimate in ``make signoff``
   * - M-4
     - Each pass's datapath gate, first taken from ``core_clk`` beside the pass gate, added 10.7 pC to the clock trees with every gate open and raised the workload's worst tile, in the rotation pass, from 15.1 to 16.2 mV a rail, on the margin line.
     - moderate
     - The datapath gates stand behind the pass gates, which recovers 1.4 pC of tree and 0.1 mV. The workload's worst tile keeps 0.1 mV to the margin line, which the README lists.
     - the estimate in ``make signoff``, runs R18 and R19
   * - M-5
     - The project's simulator prints a failed assertion as an error line and lets the bench print ``BENCH PASS`` after it, and the fault simulation read only its bench's verdict.
     - minor
     - The fault simulation fails on any error line, as the droop traces and the BIST checker runs already did. Sign-off's bench fails on a failed assertion.
     - the fault simulation, which failed on the copy of M-1
   * - M-6
     - The first release run of the changes (R20, commit 498bcec) failed sign-off's ``electrical`` check: four pins over the slew limit at the slow corner in every mode, the worst an ``a22oi_1`` of the register file's read multiplexer driving 440 um to an ``nand4_1``, 3.18 ns against 2.51 ns. Slew repair at global routing had left that net exactly at the limit, and sign-off extracts the detailed routes with 12% more capacitance at the slow corner.
     - serious
     - Slew repair at global routing aims 30% under the limit (``grt_slew_margin``).
     - sign-off's ``electrical`` in runs R21 and R22

The review also worked these points and found no fault. A 16 x 16 page streamed at once after the command was bit-exact with every profile word 0 after the clear, after power-up, after an analysis and after a rotation pass, after a core reset in mid-clear (at clear counts 149 and 1,144), after a link reset in mid-clear (1,844), after a full BIST and after a BIST cut by ``rst_n`` that left 1,540 words of March data. The pass control keeps the input stream waiting through the clear, so no block can reach the accumulator before it ends. Each register group still takes its write at the same edge as before, and all 371 registers stand behind one of the five gates. The held write data changes no write, no compare and no element's first write, and its reset value 0 is the first element's data, so a BIST cut by a chip reset and run again is unaffected. The ``make eco`` edit of the revision changes only the ``REVISION`` line, ``spi +revision=1`` reads 0x0501, and ``BASE_LAYERS`` is a constant folded into the read multiplexer, which a metal change cannot move. The changes add 11 flops (nine collar write-data registers and two bits of the clear count), all with a reset, which scan insertion takes like any other. No synthesis, layout or timing was run in the review; those are in the runs of the release.

Review of the repair stage
--------------------------

The ninth review read the specification's section Repair after routing, the stage's scripts and the plan of release 1.6, and tried to break the stage on the routed layout of the first repair run and on copies of the flow with the targets, the padded endpoints and the drop limit changed. Each case was run in the layout tool.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A repair that failed a check after writing its layout left ``repair.odb`` and the final layout in place, and make then took them as built: with a drop limit of 0.5%, the stage stopped on the drop and a second ``make`` ran nothing.
     - serious
     - A check that fails after the layout is written deletes the stage's database and the final layout, netlist and parasitics, and make deletes the target of any stage that fails.
     - the stage run with a drop limit of 0.5% (run record of run R24)
   * - R-2
     - The router's rule reports were written and never read. A wire laid over a repaired net gave seven markers, and the stage passed. The change stage had the same gap.
     - serious
     - Both stages count the markers of the router's report and of the rule check, fail on any and on a missing report. The repair stage shows the count failing on a report with one seeded marker.
     - the stage's own check
   * - R-3
     - The share of a tile's decap that a repair may take was judged one decap at a time, so a window over two ``decap_8`` took 70.9 fF from a tile whose share was 64.3 fF.
     - moderate
     - The decap of a window is summed by tile before the share is judged.
     - the stage's own check, which must refuse a tile whose share is spent
   * - R-4
     - The slack at a pin came from the first path of the timer's answer, one path a group, not the worst: at 6 of 7,792 endpoints the setup read 3.568 ns where the worst path had 1.945 ns.
     - moderate
     - The stage and the window centring take the least slack over every path returned.
     - the stage's log
   * - R-5
     - The stage's inputs left out the bist and shift constraints that it reads, so a change there did not redo the layout stages, and the droop table was named twice.
     - moderate
     - Every constraint file is an input of every stage, and the repair stage takes the droop table from its setting.
     - the flow's stamps
   * - R-6
     - The change stage could start from the repaired layout while the base GDS still held an older one, and the frozen-layer check would then compare against the wrong base.
     - moderate
     - ``make eco`` and the frozen-layer check fail when the base GDS is older than the base layout.
     - ``make eco`` on the release 1.6 base
   * - R-7
     - The stage failed only on a class that was newly under its target: a class whose worst slack fell from 0.038 to 0.001 ns over 400 endpoints passed.
     - moderate
     - A class also fails when its worst slack falls by more than 5 ps or it gains endpoints.
     - the stage's own check
   * - R-8
     - The check that the site search refuses a closed tile found no window at the tile's centre and so showed nothing, and the tile share had no check.
     - minor
     - The search wants a decap of the worst closed tile in place with decap free of cost: open, it must take it, with the tile's share spent or with the tile closed, it must not.
     - the stage's own check
   * - R-9
     - ``make signoff`` simulated the scan chains on the stitched placement, not on the repaired netlist.
     - minor
     - ``make signoff`` shifts the chains through the final netlist.
     - the scan shift simulation in ``make signoff``

P-11 of the sixth review is closed: the repair stage takes out only the decap that its cells need, nearest first, outside closed tiles and within each tile's share, and the droop estimate judges the layout with the decap that is left.

The review also worked these points and found no fault. No new cell overlaps a decap, fill, spare or tie that it did not take out, none of the fill or decap within one site of a spare or revision tie went, and every new cell sits in a row, on the site grid, in the row's orientation (every instance of the routed and the repaired database compared, and the layout tool's placement check seen to fail on a seeded overlap). No closed tile lost decap. The kit's slow and fast timing views give every pin the same slew and capacitance limits, fast slews are the lower, and a limit check of each of the six scenes found no violation off the pads. Eleven delay cells on scan data pins left the setup of the shift and bist modes at 1.264 and 1.111 ns, the chain record unchanged and the scan shift simulation of every chain passing on that netlist. The hand-off views and parasitics are written from the final layout, which the repair stage writes, and the change stage reads it and its parasitics. Setup repair found nothing to do in any run, so a resized cell that needs a new window was not exercised.

Review of metal revision 1
--------------------------

The tenth review read the change of release 1.7 (the ``SATURATION`` register and its RTL under ```ifndef DESKEW_REVISION_0``, the patch, the change stage and the plan's section Metal revision flow) and tried to break it on the revised layout in ``build/deskew_eco``. The flag was simulated against an accepted ANALYSIS on the register file and the pass control alone. The new flip-flop's branches and chain place were traced in the revised netlist, its paths timed in the layout tool and in sign-off's ``slack``, its spares measured with the floorplan check, its hand-off views written again, and the base built again against release 1.6. Each row gives the fix that was made, or why none was.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The flag clears one cycle later than the interface description gives. It clears on the pass control's open state, at the edge that ends the first core cycle after the acceptance, so a saturating write in the acceptance cycle reads 1 in the next cycle and 0 after it, where the description says the clear wins. The flag also sets at the end of the accumulator's write stage, two edges before the memory takes the held word, which the description calls the cycle in which the bin is written back. Neither shows at the pins, because no bin is written in either cycle and the earliest read after the command samples at the end of the second cycle after the acceptance.
     - minor
     - The interface description now gives the cycles of the RTL, which stays as drawn: the clear takes effect at the edge that ends the first core cycle after the acceptance and wins over a saturating add of that cycle, an add in the acceptance cycle itself shows for one cycle, and the set takes effect at the edge that ends the accumulator's add, two edges before the memory stores the bin.
     - ``tests/cases/saturation_clear_timing`` in ``make check`` (step ``saturation-timing``), with a case for an add in the acceptance cycle and one in the cycle of the clear; it fails on the flag without its clear
   * - S-2
     - The patch took 46 spares and with them the common gates of the groups around the analysis datapath. Six groups have no ``nor2_1`` left and five no ``nand2_1``. 3,581 logic cells (none on the base) now lie more than 250 um from a free ``nor2_1``, the farthest 606 um, and 2,795 from a free ``o21ai_1`` (466 um), most of them in the scorer, the profile accumulator and the profile memory wrappers. The floorplan check passes, because it holds the reach to any group with a spare left and only reports the reach by type.
     - moderate
     - Not fixed, listed in the README. A change script that let a group which keeps another spare of the type win within 125 um of the nearest spent 13 groups in place of 10, left the same types spent around the datapath and cut the flag's setup from +1.773 to +0.425 ns, so it was not kept (run R28). Taking the base adder's carry would tap a net that synthesis named by number, where the change stage finds its inputs by register name. The group reach stays within 242 um, and the reach by type is a figure of the floorplan check, not a limit.
     - The floorplan check of ``make signoff`` prints the reach by type of the revised layout; the README lists it
   * - S-3
     - The comparison with release 1.6 leaves out the GDS, whose seal ring and fill the flow draws after the layout, and the frozen-layer check compares the revised GDS with a base GDS that the same scripts drew. A copy of the fill script with 3.2 um Activ squares (3.4 um in the flow), run on the sealed base and revised layouts, gave a pair that passes the frozen-layer check, although the base's Activ and GatPoly fill changed (XOR of 71,521 and 3,177 um2 against the base GDS) and the summed files of ``check-base-release`` stay as they were.
     - moderate
     - ``check-base-release`` also compares a digest of the rebuilt base GDS, with the stream's dates left out, with that of the base release's GDS (``scripts/gds_digest.py``; release 1.6's until release 1.8, ``runs/release19_gds.sha256`` of set 7 since release 1.9). Release 1.6's builds of runs R25 and R27 and the rebuilt base gave the same digest, and so did the base builds of set 7 here and in run R34.
     - ``check-base-release`` in ``make signoff``; the digest check fails on release 1.5's GDS (run R22)

The review also worked these points and found no fault:

- A read of 0x07 whose sampling edge is the edge at which the flag sets returns 0, and the next read 1. A write to 0x07 enables no register group, since no write decode includes that address.
- The flag's flip-flop (``spare_g14_sdfrbpq_1_0``) hangs on a leaf of the ungated core clock tree, with buffers alone back to the ``core_clk`` pad, as the register file's ungated registers do. Its reset comes from the core reset synchronizer's bypass multiplexer, not from the pipeline reset, and its scan enable from the ``scan_en`` pad through buffers alone, so it shifts with ``scan_en`` high and takes its data in bist mode. It sits in chain 5 between ``u_strip_ram2.din_q[0]`` and ``din_q[1]``, and every link of the eight chains in the chain record was found in the revised netlist.
- The changed paths in the func, shift and bist modes, timed on the routed database with its own parasitics, hold 0.315 ns at the flag's data pin, 0.362 ns at its scan input, 0.347 ns at ``rdata[0]`` and 0.381 ns at the scan input of ``din_q[1]`` at the fast corner. At the slow corner their setup is 1.773 ns at the flag's data pin and 0.930 ns at ``rdata[0]`` (1.838 ns on the base), which is now the worst setup of the bist mode. Sign-off's ``slack`` passed all 57 items on the revised layout.
- The hand-off netlists and the parasitics of all three corners, written again from the revised layout, hold the flag, all 46 patch nets and the revision bit on its tie-high cell.
- The base built again from the RTL at revision 0 with the flow as it stands, in a folder of its own and with 4 threads, gave the synthesis netlist of ``build/deskew`` and release 1.6's final database, DEF, netlist and parasitics byte for byte. The stamps count the thread count, and the clock tree stage's stamp counts ``tools/flow.mk``, so a make with another thread count or after an edit there redoes the base, which comes out the same.

No bench, equivalence or full sign-off run was made in the review. Those belong to the release run.

Four more faults were found while the change's tests were written and in the first release run:

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-4
     - A hand mutant of the flag without the write stage's valid bit in its set term passed every test. The write stage's bin value is loaded from profile memory 0 on every edge of the analysis clock, the scorer's reads included, so the mutant sets the flag outside an add only when the last word that the scorer read holds a bin near 65535, which no case gave.
     - moderate
     - The saturating and exact pages write every ``TAN`` to 0 and ``BIN_OFFSET`` to 511, so bin 511, the scorer's last read, holds 65536 or 65535 in every angle, and the sequence runs the exact page after the saturating one. The mutant then reads 1 after the exact page's ANALYSIS.
     - ``tests/cases/bad_saturation_valid``
   * - S-5
     - The bad cases of the change stage's clock tie and missing clear first passed because the simulator was not set, since they took any failure of the netlist bench as theirs.
     - moderate
     - They now pass only when the netlist bench fails with an error line on 0x07.
     - ``tests/cases/bad_eco_clock_tie``, ``tests/cases/bad_eco_no_clear``
   * - S-6
     - The hand-off parasitics of the revised layout could not be read back (``syntax error`` at the net ``_24478_``). Moving ``REVISION`` bit 0 to its tie-high cell left that cell's old net without a pin, and the parasitics writer gave it an empty connection list. The review had found the patch's nets in the hand-off views but had not read them back.
     - major
     - The change stage removes every net that its edits leave without a pin, and says so.
     - ``check-handoff`` in ``make signoff`` on the revised chip
   * - S-7
     - The first release run of 1.7 (R29) rebuilt the whole flow into the revised build during its project checks. The BIST fault simulation of the routed netlist made the repair stage first, and make does not pass ``-o`` to a make that a recipe calls, so the stage and all before it ran in ``build/deskew_eco`` and overwrote the revision 1 synthesis.
     - major
     - The check takes the routed netlist as built and fails if it is missing.
     - release run R30

Metal revision 2
----------------

Release 1.8 mends a fault of the link receiver that a sequence allowed by the interface description showed on release 1.7. The change was worked through on the RTL, the revised netlist and the revised layout in ``build/deskew_eco``.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T-1
     - After a rotation pass the SoC stops ``li_clk`` low and writes ``CORE_RESET``. ``STATUS.LINK_READY`` reads 0, but the ``li_ready`` pin stays 1, because only the link reset cleared its register and the FIFO's reset reached it through the write side's alive flag at the next edge of ``li_clk``. An ANALYSIS accepted in the meantime then loses its first pixel: the SoC sends it at the second edge after the restart, on the level from before the stop, the FIFO's write side is not yet alive when the pixel reaches it, and the next pixel is taken as the first, so the pass ends with ``PROTOCOL_ERROR`` and no ``ANALYSIS_DONE``. With ``li_clk`` running, ``li_ready`` stayed high for up to one period after the reset was asserted.
     - major
     - The write-side reset of the input FIFO clears ``li_ready`` at once. Every reset that reaches the link reset requests the FIFO's reset in the same core cycle, so this one reset covers both, and in test mode it comes from ``rst_n`` through the FIFO's reset synchronizer. Revision 2 moves the register's reset pin to the nearest branch of that reset tree with room under the fanout limit of 8.
     - ``make check-link-restart`` (the bench's ``link_restart`` run) and ``tests/cases/bad_link_restart_revision_0`` in ``make check``, ``link_restart`` on the revised netlist in ``check-eco-bench``, equivalence of the revised layout with the RTL at revision 2
   * - T-2
     - The first draw of the change joined ``li_ready`` to the branch of the write-side reset nearest to it, whose buffer already drove 8 pins. Sign-off's electrical check failed the fanout of that buffer (9, at most 8) in every mode and corner.
     - moderate
     - The change script takes the nearest branch whose net has fewer than 8 loads and prints its load count.
     - sign-off's ``electrical`` check on the revised chip
   * - T-3
     - A SoC that keeps its ``li_ready`` reading from the last edge before a stop, and acts on it at the first edge after the restart, still sends its first pixel while the FIFO's write side is in reset, and loses it at revision 2 too, without ``LINK_OVERRUN``. The skid rule of the interface description allowed that input, and its sentence on dropped pixels named only a full FIFO.
     - minor
     - The chip can't take a pixel while the FIFO is in reset, so the input is excluded. The interface description, Input link, requires the first pixel of the next pass after a chip, core or link reset or a protocol error to follow a rising edge of ``li_clk`` at which ``li_ready`` is high, states that such a pixel is dropped without ``LINK_OVERRUN``, and does not count a reading from before ``li_clk`` stopped.
     - ``link_restart``, whose SoC model sends its first pixel after the restart only after an edge with ``li_ready`` high, on the RTL and the revised netlist

The old branch of the link reset keeps its buffer (``load_slew9571``), whose output now drives no pin. Its input stays on the link reset tree, so no input floats. In the change stage's report of run R32 the moved reset path holds +0.494 ns of removal slack at the fast corner and +17.575 ns of recovery slack at the slow corner, against +0.570 and +17.464 ns from the link reset before the change.

Pad ring
--------

Release 1.9 mends faults of the pad ring that sign-off does not see, because its decks read each of the kit's pads as a black box. The pad ring of release 1.8's GDS was cut out and read in full by the kit's two DRC decks, and the new base layers of set 7 were built and judged with the changes below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - Where an IOVdd pad abuts the next pad on its right, their contacts stand closer than the kit's 0.18 um (Cnt.b). Release 1.8's north row abutted ``u_pad_iovdd1`` with ``u_pad_iovss1`` and ``u_pad_iovdd2`` with ``u_pad_iovss2``: 82 markers at x = 1920 and 3440 um in the kit's main deck. The other edges have fillers between all their pads.
     - serious
     - A 1 um I/O filler (``sg13g2_Filler200``) stands between the pads of each pair in ``pads_apart``, and the pad stage checks that the pads of each pair lie next to each other on one edge and 1 um apart. The die is 2 um wider (3842 um) and 1.26 um lower (1855.98 um) to stay within the specification's area bound, which makes a new set of base layers, set 7 (``REVISION`` 0x0702).
     - ``check-pad-ring`` in ``make signoff``: the kit's main and maximal decks on the pad ring of the final GDS, failing on any marker of a required rule; ``tests/cases/bad_pad_ring_abutted`` in ``make check`` (an abutting pair fails on Cnt.b, the pair with the filler passes); the check fails on release 1.8's GDS with the 82 Cnt.b markers
   * - P-2
     - The new pad ring moved the placement, and the output window of the forwarded clock lost its setup target at the slow corner: +0.117 ns at ``lo_data[0]`` against the 0.135 ns target. The selects of the 16 link output multiplexers, ``lo_clk``'s among them, lay on leaves of the link clock tree 0.19 ns apart, which took that much of the window, and the centring of the forwarded clock's delay cell could not win it back.
     - moderate
     - The selects hang on a branch of their own, out of the clock tree builder's reach: a root beside the link clock multiplexer, a buffer at the selects' middle and four leaves of four selects (``flow/cts.tcl``). Their setup slacks at the slow corner now lie within 0.055 ns of each other.
     - the repair stage's window and path class reports; sign-off's ``slack``
   * - P-3
     - A ``buf_1`` that repair put on a scan enable net drove 0.31 pF on the detailed routes against its 0.30 pF limit, under it on the global routes, and the repair stage stopped on it. The timer's own design repair, tried in the repair stage, moved cells to make room, fill and a kept scan enable buffer among them, and left two cells overlapping.
     - moderate
     - Design repair on the global routes aims 20% under each capacitance limit (``grt_cap_margin``), and the repair stage sizes up each driver that still breaks a slew, capacitance or fanout limit on the routed parasitics, and places the larger cell with its own placement.
     - the repair stage's limit check with the scan enable free, which fails the stage; sign-off's ``electrical``
   * - P-4
     - The first revised chip on set 7 failed sign-off's electrical check in every mode and corner: the flag's flip-flop took its clock from a leaf that already drove 8 pins and its reset from a branch net with 8, and the patch tapped ``u_core.u_pass_ctrl.state[0]``, whose output drove 8, each one over the Liberty fanout limit of 8. On set 6 the nets that the change script chose had room by chance.
     - serious
     - The change script takes the nearest register of the clock, reset and scan enable branch whose net has room. Where a patch input would take a base register past the limit, a spare ``buf_2`` takes the patch's pins and the scan input behind it (``state[0]`` in release 1.9). The change stage stops on any changed net over ``eco_fanout``, which caught the flag's scan enable net before the script took it from a net with room.
     - the change stage's fanout check; sign-off's ``electrical`` on the revised chip

The kit's decks also list markers of rules that the kit only recommends, on the bond pads and the pads around them, which the check prints as misses and does not fail: Pad.fR (Metal2 to TopMetal2 leaving a pad opening for at least 7 um, 781 markers), Pad.kR (no TopVia2 under the pad opening, 576, inside the flow platform's bond pad cell) and Pad.d1R (11.2 um from a pad opening to Activ, here the pad cell's own Activ 8.14 um from its bond pad's opening). The decks report a marker once per cell variant where they can, so Pad.d1R gives 17 markers on release 1.8 and 80 on release 1.9 for the same spacing at every pad. Meeting them needs another bond pad cell or pad arrangement than the kit's and the flow platform's, which this release does not change.
