Deskew coprocessor specification
================================

The deskew coprocessor is a standalone IHP SG13G2 chip beside the printer SoC. It works in two passes over a page that the SoC holds in DRAM. In the analysis pass it measures the skew of the page from 16 projection profiles. In the rotation pass it rotates the page in 128-column strips by three sequential shears. Both passes run at one pixel every two core cycles, so the 50 Mpixel/s links set the pace. What is visible at the pins and registers is in the Deskew coprocessor interface. This page gives the units, clocks, resets, test access and floorplan.

The chip is signed off flat as one level, ``deskew``. The RTL is hierarchical: ``deskew_chip`` holds the 62 pads and ``deskew_core``, which holds the units below. ``TAPS``, the taps of each shear, is a parameter of ``deskew_chip`` from 2 to 6.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
     - Clock
   * - ``u_link_rx``
     - ``link_rx``
     - DDR capture, pixel assembly, input FIFO write, ``li_ready``
     - link
   * - ``u_in_fifo``, ``u_out_fifo``
     - ``async_fifo``
     - 16-entry FIFOs of 26 bits with Gray pointers
     - link and core
   * - ``u_link_tx``
     - ``link_tx``
     - output FIFO read, DDR launch, ``lo_clk``, ``lo_ready`` synchronizer
     - link
   * - ``u_pass_ctrl``
     - ``pass_ctrl``
     - pass and strip sequencing, marker checks, soft resets, clock gate enables
     - core
   * - ``u_decimator``
     - ``decimator``
     - luma, threshold, dark count per block, ``u_row_ram``
     - core, analysis gate
   * - ``u_profile_acc``
     - ``profile_acc``
     - bin update of 16 profiles
     - core, analysis gate
   * - ``u_scorer``
     - ``scorer``
     - profile scores and peak
     - core, analysis gate
   * - ``u_hshear1``, ``u_hshear2``
     - ``hshear``
     - horizontal shear
     - core, rotation gate
   * - ``u_vshear``
     - ``vshear``
     - strip buffer and vertical shear
     - core, rotation gate
   * - ``u_coef_table``
     - ``coef_table``
     - the shared 32 x ``TAPS`` coefficient table
     - core
   * - ``u_spi_slave``
     - ``spi_slave``
     - SPI framing
     - SPI
   * - ``u_regfile``
     - ``regfile``
     - registers, command pulses, interrupt
     - core
   * - ``u_bist_ctrl``
     - ``bist_ctrl``
     - March C- sequencer and nine collars (``bist_collar``)
     - core
   * - ``u_strip_ram0`` .. 3, ``u_profile_ram0`` .. 3
     - ``sram_512x64``
     - 512 x 64 memory with its input and output registers
     - core
   * - ``u_row_ram``
     - ``sram_512x16``
     - 512 x 16 memory with its input and output registers
     - core

Wrappers around kit cells: ``clock_mux``, ``clock_inv``, ``clock_gate``, ``revision_tie``, ``ddr_out_mux``, ``sync_2ff``, ``reset_sync``, ``sram_512x64`` and ``sram_512x16``. No other module instantiates a kit cell.

Unit interfaces
---------------

A pixel stream is ``valid``, ``ready``, ``data[23:0]``, ``line`` and ``page``, with a transfer in each cycle in which both ``valid`` and ``ready`` are 1. ``line`` and ``page`` mark the first pixel of a row and of a page or strip. A unit never takes or gives more than one pixel in two cycles on a stream, and a sender may hold ``valid`` without regard to ``ready``. Every datapath unit has ``clk`` (its gated clock) and ``rst_n`` (the core pipeline reset).

Memory wrapper (``sram_512x64``, W = 64; ``sram_512x16``, W = 16):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - clock of the macro and its registers, reset of the control registers
   * - ``hold``
     - in
     - BIST runs: the functional ``A_MEN`` register loads 0
   * - ``men``, ``wen``, ``ren``, ``addr[8:0]``, ``din[W-1:0]``, ``bm[W-1:0]``
     - in
     - request, registered in the wrapper beside the macro
   * - ``dout[W-1:0]``
     - out
     - read data, registered beside the macro; shows the word in the third cycle after the request cycle, and holds it until the next read
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``, ``bist_din[W-1:0]``, ``bist_bm[W-1:0]``
     - in
     - straight to the macro's ``A_BIST_*`` pins

A request in cycle t is registered at the end of t, the macro samples it at the end of t + 1 and its ``A_DOUT`` is registered at the end of t + 2. ``A_DLY`` is tied to 1 and ``A_BIST_CLK`` is ``clk``. A write with ``ren`` also at 1 is a write-through; units do not use it.

Asynchronous FIFO (``async_fifo``, WIDTH = 26, 16 entries): write side ``wr_clk``, ``wr_valid``, ``wr_ready``, ``wr_data``, ``wr_free[4:0]`` (free entries as seen by the write side), ``wr_empty`` (write pointer equals the synchronized read pointer); read side ``rd_clk``, ``rd_valid``, ``rd_ready``, ``rd_data``, ``rd_empty``; ``rst_req_n`` (any reset that clears the FIFO, asynchronous), ``test_rst_n`` and ``test_mode``. Each side has its own ``reset_sync``. Each side reports ``wr_alive`` and ``rd_alive``, which are 1 once both sides are out of reset (the other side's state arrives through a ``sync_2ff``). ``wr_ready`` and ``rd_valid`` are 0 until then. The FIFO word is ``{page, line, pixel[23:0]}``.

Other unit ports follow from the interface description. The main ones are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Ports besides clock and reset
   * - ``link_rx``
     - ``clk``, ``clk_n`` (inverted link clock), the ``li_`` pins, the input FIFO's write side, ``overrun_toggle`` (toggles once for each dropped pixel)
   * - ``link_tx``
     - ``clk``, ``clk_n``, the output FIFO's read side, ``lo_ready``, ``lo_clk``, ``lo_data``, ``lo_valid``, ``lo_line``, ``lo_page``
   * - ``pass_ctrl``
     - commands and configuration from ``regfile``; the input FIFO's read side; a stream to ``decimator`` and one to ``u_hshear1``; ``start_analysis``; ``strip_start`` and the three captured start values; ``analysis_done`` from ``scorer``; output FIFO ``wr_empty``; ``pipe_reset_req``, ``link_reset_req`` (16-cycle pulses); ``analysis_enable``, ``rotation_enable`` (clock gates); ``bist_start``, ``bist_running``; status and interrupt events
   * - ``decimator``
     - ``start``, ``line_pixels``, ``page_lines``, ``threshold``; pixel stream in; ``u_row_ram`` request and ``dout``; block out (``block_valid``, ``block_ready``, ``block_x[8:0]``, ``block_y[9:0]``, ``block_count[8:0]``, ``block_last``)
   * - ``profile_acc``
     - ``start`` (clears the profiles, ``clear_done``), block in, ``tan[16]``, ``bin_offset``; four profile memory requests and ``dout``; ``acc_done``
   * - ``scorer``
     - ``start``; four profile memory read requests and ``dout``; ``peak[3:0]``, ``score_prev``, ``score_peak``, ``score_next`` (51 bits each); ``score_done``
   * - ``hshear``
     - pixel stream in and out, ``step[31:0]``, ``start_value[31:0]``, ``coef_phase[4:0]`` out and ``coef[9*TAPS-1:0]`` in
   * - ``vshear``
     - pixel stream in and out, ``step[31:0]``, ``start_value[31:0]``, ``strip_rows[13:0]``, four strip memory requests and ``dout``, ``coef_phase`` and ``coef``, ``clamp_error``
   * - ``coef_table``
     - write port from ``regfile``, three read ports (phase in, ``9*TAPS`` bits out, combinational)
   * - ``spi_slave``
     - ``sclk``, ``sclk_n``, ``cs_n``, ``mosi``, ``miso``; ``req_toggle``, ``req_write``, ``req_addr[6:0]``, ``req_wdata[15:0]``; ``ack_toggle`` and ``rdata[15:0]`` from the core
   * - ``regfile``
     - the SPI request, ``ack_toggle``, ``rdata``; all registers, ``irq``
   * - ``bist_ctrl``
     - ``start``, ``test_start`` (``test_mode`` and not ``scan_en``), ``running``, ``done``, ``fail[8:0]``, ``hold``; per memory the ``bist_*`` pins and ``dout``

Data flow
---------

In the analysis pass, pixels go from ``u_link_rx`` through ``u_in_fifo`` and ``u_pass_ctrl`` to ``u_decimator``, which sends one count per 16 x 16 block to ``u_profile_acc``. After the page, ``u_scorer`` reads the four profile memories and leaves the peak and its neighbours in ``u_regfile``.

In the rotation pass, pixels go from ``u_pass_ctrl`` through ``u_hshear1``, ``u_vshear`` and ``u_hshear2`` into ``u_out_fifo`` and out through ``u_link_tx``. The SoC applies the integer parts of both horizontal shears by its DMA addresses. The strip buffer in ``u_vshear`` applies the integer part of the vertical shear, which varies by up to 9 rows across a strip at 4 degrees.

Throughput
----------

Every unit takes one pixel every two core cycles, 60 Mpixel/s at 120 MHz, so the 50 Mpixel/s link sets the pace. A 600 dpi A4 page is 4960 x 7016 = 34.8 Mpixel.

.. list-table::
   :header-rows: 1

   * - Pass
     - Pixels at the input link
     - Time at 50 Mpixel/s
   * - analysis
     - 34.8 M
     - 0.70 s
   * - rotation, ``TAPS`` = 4
     - 43 strips x 128 x 7041 rows = 38.8 M
     - 0.78 s
   * - rotation, ``TAPS`` = 6
     - 45 strips x 128 x 7041 rows = 40.6 M
     - 0.81 s

The first shear widens the page to 4960 + 7016 x tan 2 degrees = 5205 columns at 4 degrees. Strips step by 128 - 2 (``TAPS`` - 1) columns, 122 at ``TAPS`` = 4, so the page needs 43 strips. A strip carries its 7016 rows, the vertical span of 9 rows across 128 columns and the 16 rows that the strip buffer consumes. Both passes take 1.47 s at ``TAPS`` = 4 and 1.51 s at ``TAPS`` = 6, under the 1.6 s required. The testbench's workload run measures the rate at the input link (``pixel_rate_mpps``); the page time above assumes that rate is at least 49 Mpixel/s.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
     - Reaches
   * - ``core_clk``
     - pin ``core_clk``
     - 8.333 ns
     - func, bist
     - every core unit, the memories, and in bist mode every flop
   * - ``scan_clk``
     - pin ``core_clk``
     - 40 ns
     - shift
     - every flop
   * - ``link_clk``
     - pin ``li_clk``
     - 20 ns, both edges
     - func
     - ``link_rx``, ``link_tx`` and the link side of both FIFOs
   * - ``lo_clk``
     - generated at pin ``lo_clk``
     - 20 ns
     - func
     - the SoC's output link receiver
   * - ``spi_sclk``
     - pin ``spi_sclk``
     - 50 ns
     - func
     - ``spi_slave``

The kit has no falling-edge flop, so the link and SPI domains use rising-edge flops on an inverted clock (``clock_inv``) for their falling-edge registers. In test mode the test clock muxes (``clock_mux``) put every flop on ``core_clk`` and bypass those inverters, so every scan chain shifts on one edge of one clock. Two clock gates (``clock_gate``) stop the analysis units in the rotation pass and the shears in the analysis pass. Each is open while BIST runs the memories behind it, and in shift mode. Forty more stop registers that seldom change (section Clock gating).

The core, link and SPI domains meet only in these places:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - input and output FIFO pointers
     - Gray code through ``sync_2ff``; the words are read behind the synchronized pointer
   * - FIFO alive flags and resets
     - ``sync_2ff`` and ``reset_sync``
   * - SPI request (toggle, address, data)
     - toggle through ``sync_2ff``; address and data held until acknowledged
   * - SPI acknowledge and read data
     - toggle through ``sync_2ff``; read data held by the core until the next request
   * - ``lo_ready``, BIST hold of ``li_ready``, link overrun toggle
     - ``sync_2ff``

Clock gating
------------

Release 1.0 drew 43.7 mW on the workload run, of which 21.6 mW went to the flip-flops and 10.0 mW to the clock tree (run record of release 1.0 power). Most of the flip-flop power is the clock pins of registers that are clocked in every core cycle but change only on a register write, a coefficient write, a FIFO push, a scoring window or a BIST run. Release 1.1 stops those clocks with ten more kinds of clock gate, 40 gates in all. Release 1.5 splits the register file's settings gate, which clocked 371 registers on every write, ``COMMAND`` and ``IRQ_STATUS`` included, into one gate for each group of addresses, and gives each pass's datapath a gate apart from its memories, 46 gates in all, so that a write clocks only its own group and BIST only the memories (section Power integrity). Each gate is a ``clock_gate`` wrapper around the kit's latch-based gate with a test enable (``sg13g2_slgcp_1``). Its latch is open while the clock is low, so an enable that is asserted in a cycle passes the rising edge at the end of that cycle, as the enable of a register with a load enable would. Every write therefore takes effect in the same cycle as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock in
     - Enable
     - Registers behind it
   * - ``u_regfile.u_request_gate``
     - ``core_clk``
     - a new SPI request (synchronized toggle differs from the taken one)
     - ``req_taken``, ``op_write``, ``op_addr``, ``op_wdata`` (25)
   * - ``u_regfile.u_answer_gate``
     - ``core_clk``
     - ``op_valid``
     - ``rdata``, ``ack_toggle`` (17)
   * - ``u_regfile.u_analysis_settings_gate``
     - ``core_clk``
     - a write to addresses 0x08 to 0x0B
     - ``LINE_PIXELS``, ``PAGE_LINES``, ``THRESHOLD``, ``BIN_OFFSET`` (45)
   * - ``u_regfile.u_strip_settings_gate``
     - ``core_clk``
     - a write to ``STRIP_ROWS`` or ``STRIP_COUNT``
     - the strip settings (22)
   * - ``u_regfile.u_step_gate``
     - ``core_clk``
     - a write to addresses 0x12 to 0x17
     - the three step pairs and their low halves (144)
   * - ``u_regfile.u_start_gate``
     - ``core_clk``
     - a write to addresses 0x18 to 0x1D
     - the three start pairs and their low halves (144)
   * - ``u_regfile.u_control_gate``
     - ``core_clk``
     - a write to ``IRQ_ENABLE``, ``COEF_INDEX`` or ``COEF_DATA``
     - ``irq_enable``, ``coef_index`` (16)
   * - ``u_regfile.u_tan_gate``
     - ``core_clk``
     - a write to addresses 0x40 to 0x4f
     - the 16 tangents (256)
   * - ``u_regfile.u_result_gate``
     - ``core_clk``
     - the analysis-done event
     - the captured peak and scores (157)
   * - ``u_coef_table.u_write_gate``
     - ``core_clk``
     - a coefficient write
     - the coefficients (576 with ``TAPS`` = 2)
   * - ``u_scorer.u_window_gate``
     - analysis clock
     - the scoring window: ``start``, reading, any valid flag of the pipeline, a score step or ``score_done``
     - every register of the scorer (590)
   * - ``u_bist_ctrl.u_sequence_gate``
     - ``core_clk``
     - a start that is taken, or a state other than idle and finished
     - sequencer state, counters, broadcast registers and the nine collars (about 220)
   * - ``u_in_fifo.gen_word[i].u_word_gate``
     - link clock
     - a push (valid and not full) to word ``i``
     - word ``i`` (26 each, 16 words)
   * - ``u_out_fifo.gen_word[i].u_word_gate``
     - ``core_clk``
     - a push (valid and not full) to word ``i``
     - word ``i`` (26 each, 16 words)

The registers behind a gate keep their own load enables, except the FIFO words, which lose their write decode to the gates. Every gate but the FIFO words' is also open while its registers' reset is asserted. The FIFO words have no reset. The registers then also reset on a clock edge, which a simulator needs when the reset is held low from power-up and never falls. The BIST controller's ``running`` and ``done`` registers and its start synchronizer stay on the free clock, so ``bist_done`` keeps its clock offset and a test start is seen while the sequencer is stopped. The sequencer's last read leaves the broadcast at the start of the eight FINISH cycles, and a collar compares it four cycles later, so every compare and the fall of ``A_BIST_EN`` are done before the gate closes. An assertion checks that the broadcast has been idle for four cycles whenever the gate is closed. The scorer's window covers every cycle in which one of its registers can change. Outside it the registers that hold data for the next stage (read tags, bin values, sums) keep their last values in place of following the profile memories' outputs, which no valid flag lets through. The scorer shares the profile memories' request lines with the accumulator by an OR, so an assertion checks that its requests are 0 whenever its window is closed. ``command``, ``command_valid``, ``irq_status``, ``irq``, the synchronizers, the pass control and the datapath pipelines stay as they were. The analysis and rotation gates of release 1.0 are unchanged.

Every new gate takes ``scan_en`` as its test enable. In shift mode every gate is open and the chains shift as before. In capture each gate follows its functional enable, which scan loads like any other register, so a closed gate holds its registers' shifted values and the enable logic can be tested. In bist mode ``scan_en`` is 0, and the sequencer gate opens on the synchronized test start, as it does on the SPI command in functional mode. The memory wrappers stay behind the analysis and rotation gates. From release 1.4 these two gates also take ``scan_en`` as their test enable, in place of ``test_mode``, so that in bist mode they follow the BIST sessions as they do in functional mode (section BIST and scan). Like the other gates they are open while the chip reset is asserted, so that a memory whose BIST was cut by a reset sees ``A_BIST_EN`` fall with its clock running. From release 1.5 the analysis and rotation gates clock only the memory wrappers. Each pass's datapath (``u_decimator``, ``u_profile_acc`` and ``u_scorer``, or ``u_hshear1``, ``u_vshear`` and ``u_hshear2``) has a gate of its own from ``core_clk``, ``u_analysis_logic_gate`` or ``u_rotation_logic_gate``, which the pass control opens with the pass gate for a pass or a pipeline reset but never while BIST runs. BIST then clocks the memories and their port registers alone, and the idle datapath draws no clock current in the sessions. The datapath's registers reset without a clock, as in the idle session of release 1.4.

Each gate stands beside its registers, and the tree below a gate is built from the gate's output, so it stops with the gate. The input FIFO's word gates take the link clock behind the test clock mux, so their words shift on ``core_clk`` in test mode. The sequencer gate feeds the nine collars beside their memories, so its tree spans the memory rows, and the hold of each ``A_BIST_*`` input is timed like the functional inputs at every corner. The timer checks each gate's enable against the rising edge at its clock pin (a clock gating check) in every mode at every corner. The enables come from registers in the same domain through a few gates, and the gate's clock arrives ahead of its registers' clocks by the depth of the tree below it, which the check allows for. In shift and bist modes the reset term comes from the ``rst_n`` pin through the bypassed reset synchronizers, and is timed as an input path with the test modes' input budget. No gate needs a timing exception.

The breakdown of the 1.0 workload run by unit puts about 11 mW in the registers behind these gates and about 3 mW in the tree below them. The specification's goal is 35.0 mW on the same run, 20% below release 1.0.

Resets
------

``rst_n`` is asserted asynchronously and released through one ``reset_sync`` in each clock domain. The two soft resets come from flops in ``pass_ctrl`` and last 16 core cycles, which is more than 6 link clock periods, so both synchronizers of every FIFO see them. What each reset clears is given in the interface description, section Resets. A reset of either domain resets both sides of both FIFOs, because a FIFO whose write pointer is cleared while its read pointer is not would hand stale words to the reader. Each side then waits for the other to leave reset before it accepts a word. The SPI logic is reset by ``rst_n`` and while ``spi_cs_n`` is high, so it needs no clock to leave reset. In test mode each ``reset_sync`` passes ``rst_n`` straight through, so shifting a chain never resets a flop.

The BIST controller's start in bist mode passes through a ``sync_2ff`` after reset. In test mode the reset synchronizers are bypassed, so the controller's flops can leave reset in different cycles. They hold their idle state until the synchronized start arrives, so BIST starts cleanly whatever the release time.

Memories
--------

All nine macros are the kit's single-port memories with BIST ports, each behind a wrapper with ``A_DLY`` tied to 1. At the slow corner ``A_DOUT`` is valid 6.4 to 6.6 ns after the clock, of an 8.333 ns period, and ``A_DIN`` needs 1.05 ns of hold. So every ``A_DOUT`` bit drives exactly one flop in the row beside its pin, every functional input comes from a flop beside the macro, and the macro clock pins are clocked ahead of those flops by a designed offset, which gives the read path setup time and the inputs hold margin. Every functional path into or out of a macro keeps 0.4 ns of setup slack at the slow corner with scan and BIST inserted.

The vertical shear reads all four strip banks at once. From bank read to filter input register takes three cycles: the wrapper's output register beside the macro, a transport register near the filter and the row select into the filter input register. BIST drives only the ``A_BIST_*`` pins, so it adds no stage to this path.

The strip buffer holds 32 rows, and the input may run at most 31 rows ahead of the output row being read. With 32, a strip of 32 rows and a long output stall let the pass control copy the next strip's start values before the second horizontal shear had taken the current strip's first pixel.

BIST and scan
-------------

March C- makes 10 accesses to each of a memory's 512 words, 5,120 core cycles. The sequencer runs it twice, in two sessions with one SWITCH cycle between them. The first session tests the memories behind the analysis gate (the four profile memories and the row memory), the second those behind the rotation gate (the four strip memories). The sequencer broadcasts the address, data and write and read enables through one pipeline register per collar, with a memory enable for each session, and each collar compares its memory's output register one cycle after it loads. The collar drives the data pins (``A_BIST_DIN``) from a register of its own that loads only on a write, so the 64 pins keep their level through the reads of a March element. From release 1.0 to 1.4 they followed the broadcast data bit, which on a read is the expected value, and toggled in almost every cycle. The grouping is a parameter of ``bist_ctrl`` (``SECOND_SESSION``, a bit for each memory in the order of ``BIST_FAIL``), from which the controller also derives which pass gate each session needs.

Running all nine memories at once drew 25.7 mV a rail in the worst tile of the droop estimate, against 18 mV (section Power integrity). Half of that comes from the memories' access current and half from both pass trees clocked together. The schedule therefore puts each pass gate's memories in one session and closes the other gate while that session runs. Both gates are open in SETUP and FINISH, where ``A_BIST_EN`` rises and falls with every clock running. The second session's gate closes from the end of the second RUN cycle, before the first access, and opens again for the edge of the second session's first access. The first session's gate passes the edge at which the data register beside each of its memories takes the last read, and closes from the next. So the two pass trees are never clocked together with an access, and the memory current steps from one session's memories to the other's with one cycle between. The estimate of each schedule that was tried on the release 1.3 layout, with the BIST trace of the bench (run record of the BIST schedules):

.. list-table::
   :header-rows: 1

   * - Schedule
     - Worst tile
     - Droop mV a rail
   * - all nine memories in parallel, both gates open (release 1.3)
     - x11y0
     - 25.7
   * - two sessions, neighbours on the die apart (profile 0 and 2, strip 1 and 2 second), both gates open
     - x10y0
     - 19.3
   * - two sessions by row (the bottom row first), both gates open
     - x11y7
     - 20.0
   * - two sessions by column (west half first), both gates open
     - x6y0
     - 20.3
   * - two sessions by pass gate, both gates open
     - x9y0
     - 20.5
   * - by pass gate, each gate closed while the other session runs, gates swapped with both clocked for two edges and no gap
     - x12y7
     - 19.2
   * - by pass gate, each gate closed while the other session runs, eight SWITCH cycles with both gates closed for two
     - x13y7
     - 18.1
   * - by pass gate, each gate closed while the other session runs, two SWITCH cycles
     - x13y7
     - 16.2
   * - by pass gate, each gate closed while the other session runs, one SWITCH cycle (release 1.4)
     - x13y7
     - 15.7

While BIST runs, ``li_ready`` is low and every functional ``A_MEN`` is held low at the D input of its register, so the idle session's memories keep their functional enables low while their clock is stopped. ``A_BIST_EN`` rises for every memory in SETUP and falls in FINISH, so it stays high through both sessions. ``A_MEN`` and ``A_BIST_MEN`` are low for a cycle before and after each change of ``A_BIST_EN``, and an assertion in each wrapper checks it. An assertion in the controller checks that no memory is accessed through its BIST port outside its own session. A core or link reset during BIST does not reach the controller, and a pipeline reset leaves the idle session's gate closed, since its units are idle and their registers reset without a clock. A chip reset stops BIST.

Scan replaces every functional flop, and the spare flops stay out of the chains (section Engineering changes). Eight chains run from ``li_data[7:0]`` to ``lo_data[7:0]`` at 25 MHz, stitched by placement, with lengths within 5% of each other. No chain ends on the first stage of a synchronizer, and ``scan_en`` gets a buffer tree.

Floorplan
---------

The figures in this section and the two that follow come from two runs of the layout flow with one thread. Neither run is routed, so wires are estimated from the placement. The placed run is the flow from synthesis to detailed placement at commit ec3870d, with ``TAPS`` = 2. The clock-tree run takes the same design on through the power grid and clock-tree stages that followed that commit (``flow/pdn.tcl`` and ``flow/cts.tcl``). Both runs give the same floorplan, placement and chains.

The 40 north pads set the width of the die. Each pad is 80 um wide and 180 um deep, each corner cell is 180 um wide, and the pad row stands 140 um inside the die edge, 70 um for the bond pad and 70 um for the seal ring. An IOVdd pad breaks the kit's contact spacing (Cnt.b) where the next pad abuts it on its right, so a 1 um I/O filler (``sg13g2_Filler200``) stands between ``u_pad_iovdd1`` and ``u_pad_iovss1`` and between ``u_pad_iovdd2`` and ``u_pad_iovss2`` (``pads_apart`` in ``flow/settings.tcl``). The other edges have room for fillers between all their pads::

   die width  = 40 x 80 + 2 x 1 + 2 x 180 + 2 x (70 + 70) = 3200 + 2 + 360 + 280 = 3842 um

The core starts 360 um inside the west and south die edges, which is the 140 um offset, the 180 um pad depth and a 40 um gap for the core ring, and keeps its width of 3120 um from the die of 3840 um that the north pads gave up to release 1.8, so it stands 362 um inside the east edge. Its height gives a starting utilization of 52% over the standard cells and the nine macros (1,246,129 um2), rounded up to whole rows of 3.78 um. At ``TAPS`` = 2 synthesis gives 32,778 cells of 591,393 um2::

   core width  = 3840 - 2 x 360 = 3120 um
   core height = (591,393 + 1,246,129) / (0.52 x 3120) = 1132.6 um, so 300 rows = 1134.00 um
   die height  = 362.88 + 1134.00 + 360 = 1856.88 um, so 1855.98 um on the 0.42 um track grid

The core's lower edge is 360 um rounded up to a whole row, 362.88 um. The die height is rounded down to the track grid, since 3842 x 1857.24 um would exceed the specification's bound on the die area (7,132,000 um2), so the north pad row stands 38.12 um above the core in place of 40. The die is 7,130,675 um2. Up to release 1.8 the north pads abutted, and the die was 3840 x 1857.24 um. The die height follows ``TAPS``; the table gives the figures of the runs at the RTL freeze, with that die:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Standard cells
     - Core (um)
     - Die (um)
     - Source
   * - 2
     - 32,778, 591,393 um2
     - 3120.00 x 1134.00
     - 3840.00 x 1857.24
     - the placed run
   * - 4
     - 42,099, 718,785 um2
     - 3120.00 x 1213.38
     - 3840.00 x 1936.62
     - the first run of the flow, before ``TAPS`` was set to 2

Scan insertion, repair and the clock trees raise the utilization to 56% after detailed placement and 57% after the clock trees.

The nine macros stand in three rows. The 512 x 64 macro is 784.48 x 191.34 um and the 512 x 16 macro 236.80 x 191.34 um. In orientation R0 a macro's pins face south, and in MX they face north.

.. list-table::
   :header-rows: 1

   * - Row
     - Lower edge (um)
     - Macros, west to east
     - Pins face
   * - top
     - 1224.72
     - ``u_strip_ram0``, ``u_strip_ram1`` (R0)
     - down into channel U
   * - middle
     - 793.80
     - ``u_profile_ram3`` (R0), ``u_strip_ram2``, ``u_strip_ram3`` (MX)
     - ``u_profile_ram3`` down into channel L, the strip memories up into channel U
   * - bottom
     - 362.88, the core's edge
     - ``u_row_ram``, ``u_profile_ram0`` to ``u_profile_ram2`` (MX)
     - up into channel L

The top row hangs below the link band, a 60 um band of rows under the core's north edge (60.82 um after rounding to rows). The middle row splits the height that remains evenly, so channels U and L are each 239.58 um high. The strip memories stand in two columns at x = 1245.06 and 2069.70 um, and the first column starts 100 um east of ``u_profile_ram3``. Every macro keeps 20 um around it free of rows, and a placement blockage keeps cells away from its pin side out to 40 um, which leaves room for the pins' wires.

The link band holds the link's capture and launch flops and DDR multiplexers, each group held under its own pad. In the placed run they lie at most 32 um across and 95 um down from their pads. Input pixels arrive under the west half of the north edge. In the rotation pass they pass the input FIFO and ``u_pass_ctrl`` and go east through ``u_hshear1``, the strip buffer of ``u_vshear`` in channel U between the four strip memories, and ``u_hshear2`` into ``u_out_fifo``, whose pixels leave through ``u_link_tx`` under the east half. In the analysis pass the stream drops through the 100 um gap west of the strip columns into channel L, where ``u_decimator`` works beside ``u_row_ram`` at the west end and ``u_profile_acc`` and ``u_scorer`` between the four profile memories. Placement is free outside the link band and the halos, so this is the arrangement that the rows are laid out for, not a fence.

The port registers of ``irq``, ``bist_done`` and ``spi_miso`` are held in a box at their pads, as wide as the pad and 40 um deep from the core's edge. The box of ``bist_done`` lies past the keep-out of ``u_profile_ram2``, which stands between its pad and the open rows.

The pads stand on all four sides. The north edge holds the 34 link pads, the input link in its west half and the output link in its east half, and three pad supply pairs. The west edge holds ``rst_n``, ``irq``, the SPI port, one core supply pair and one pad supply pair. The south edge holds ``core_clk``, ``test_mode``, ``scan_en``, ``bist_done`` and two core supply pairs, and the east edge one core and one pad supply pair. The integration notes, section Pads, list them in order.

Power grid
----------

The core grid, as built in the clock-tree run, has these parts:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - Metal1
     - a rail along each row of cells
     - 0.44 um
     - one row
   * - TopMetal1
     - 20 straps across the rows
     - 6 um
     - 150 um
   * - TopMetal2
     - 7 straps along the rows
     - 6 um
     - 150 um
   * - TopMetal1 and TopMetal2
     - a ring 5 um outside the core
     - 10 um, 5 um apart
     -
   * - Metal5
     - straps over each memory, across its Metal4 supply pins, joined to TopMetal1
     - 2 um
     - 25 um
   * - TopMetal2
     - one strap from each core supply pad to its ring, passing under the outer ring on TopMetal1 where needed
     - 30 um
     -

In this kit Metal5 runs along the rows, the same way as the Metal1 rails. Metal5 straps therefore cannot cross the rails to take their via stacks, and Metal5 laid over the rails would block the stacks to the layers above. TopMetal1 runs across the rows, so its straps take the via stacks straight from the rails, and Metal5 is kept to the memories, whose Metal4 pins it crosses.

The grid is sized from an estimate of the current, doubled for margin. The core is budgeted at 60 mW from 1.2 V until the workload simulation gives its power, and each memory at its largest access energy in every cycle::

   core current   = 60 mW / 1.2 V x 2 = 100 mA
   memory current = 91.4 pJ x 120 MHz / 1.2 V x 2 = 18.3 mA

Every drawn width is the least width of the settings, which is well above what the DC current limits of the technology LEF ask. One side of the ring carries half the core current, 50 mA, and needs 3.3 um of TopMetal1. A TopMetal1 strap carries 100 / 20 = 5 mA and needs 0.33 um, and a TopMetal2 strap 100 / 7 = 14.3 mA and needs 0.89 um. A memory's seven Metal5 straps carry 2.6 mA each and need 1.3 um. A Metal1 rail carries 0.006 mA on each side of a strap against its limit of 0.44 mA. A pad strap carries 50 mA and needs 3.1 um. Sign-off of run R5 found a static drop of 0.33% on ``VDD`` and 0.39% on ``VSS`` (4.7 mV) at 43.7 mW on the workload, against the 3% limit.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um need 5 um between them (rule TM2.bR). The ring and the straps keep that spacing, and the power grid stage counts the wide TopMetal2 pairs that come closer and stops on any. The clock-tree run found none among its 27 TopMetal2 lines, and every shape of ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` was connected.

Power integrity
---------------

The cells are timed at 1.08 V, 10% below the nominal 1.20 V, so the supply that a cell sees may fall 120 mV before its timing no longer holds. Three things share that margin: the tolerance of the supply that the board gives the package, the static drop of the grid, and the dynamic droop when a clock edge draws its charge. Release 1.3 adds decoupling capacitance (decap) to the rows, plans it from the design's own current, and checks the droop of every part of the core against its share.

Supply budget
~~~~~~~~~~~~~

The board must hold ``VDD`` - ``VSS`` at the package's core supply pins within 1.20 V +-1% (12 mV), regulator accuracy and ripple included. This is a board requirement, stated in the integration notes. The package lies between those pins and the pads, and the estimate below takes its inductance from a package requirement of the integration notes. The static drop may reach its limit of 3% on each rail (36 mV on ``VDD`` and 36 mV on ``VSS``), whatever the measured figure. The dynamic droop takes the rest, and because the grid's ``VDD`` and ``VSS`` halves are drawn alike it is shared equally by the two rails:

.. list-table::
   :header-rows: 1

   * - Share
     - ``VDD`` - ``VSS``
     - Each rail
   * - margin from 1.20 V to 1.08 V
     - 120 mV
     - 60 mV
   * - board tolerance at the package pins (+-1%)
     - 12 mV
     - 6 mV
   * - static drop at its limit (3% per rail)
     - 72 mV
     - 36 mV
   * - dynamic droop budget
     - 36 mV
     - 18 mV

The budget follows from the limits alone. A board that holds its pins to +-2% leaves 12 mV a rail, and the integration notes say so.

The design keeps a margin of 1.8 mV a rail under the budget, a tenth of the dynamic share, and every tile must droop 16.2 mV a rail or less in the workload and in BIST. The estimate below is first order. Its package comes from a requirement and not a measured part, its decap capacitance from AC runs at one bias, and its charge from a power table without glitches, and a rebuilt clock tree alone has moved its worst tile by 0.1 mV. A design that meets the budget only within the error of those inputs has not shown that it meets it. The margin is judged as a limit of its own beside the budget, so that a miss of either is seen.

Estimate
~~~~~~~~

The estimate is first order. It builds a lumped model of the core's supply, one node for each tile of the grid, drives it with the charge that each tile draws in the cycles of the workload, and solves it in a circuit simulator. It is not a dynamic voltage-drop analysis of the layout, which no tool on this machine performs. It leaves out the resistance of the rails inside a tile, the inductance of the grid, glitches, the pads' own supplies, coupling capacitance between nets, and any cell's capacitance while that cell switches.

Tiles. A tile is about one pitch of the TopMetal straps, so the core is cut into 24 columns and 8 rows of 130 x 141.75 um. Between neighbouring tiles the model has the loop resistance of ``VDD`` and ``VSS`` together: TopMetal1 straps of 6 um at a 150 um pitch across the rows (0.021 ohm per square, 0.525 per square of core for each net) and TopMetal2 straps of 6 um at 150 um along the rows (0.0145 ohm per square) in parallel with the Metal1 rails (0.135 ohm per square, 0.44 um every 7.56 um per net), 0.31 ohm per square of core for each net. Over the memories the model keeps the same sheet, which their Metal5 straps join to TopMetal1.

Package. Each of the four core supply pairs joins its tile through the package to the board. The integration notes require at most 1.0 nH of loop inductance and 0.1 ohm of loop resistance for each pair, bond wires and package together, and the model takes those values.

Charge. Each tile draws three kinds of charge in a cycle, each with its own shape in time:

.. list-table::
   :header-rows: 1

   * - Charge
     - Amount in a cycle
     - Shape
   * - clock edge
     - for every clock net of the tree whose gate is open in that cycle, its extracted capacitance times 1.20 V, and the internal energy of each clock pin and tree cell on it over 1.20 V, from the typical timing views. The root's tree is open in every cycle. The link clock's registers count one rising and one falling edge in every core cycle, which overstates them, since the link clock has one edge in most core cycles, and the SPI registers count at their own clock's rate.
     - a triangle from 0.5 to 2.0 ns after the edge
   * - memory access
     - the macro's access energy in its timing view for the operation, read, write or both, over 1.20 V, in each cycle in which the simulation shows ``A_MEN`` asserted
     - even, from 1.0 to 4.8 ns, the macro's clock-to-output time
   * - data
     - the power tool's mean charge of the tile's instances on the workload, (internal + switching) / (1.20 V x 120 MHz), less the clock charge above at each gate's mean duty. It is drawn with the clocked registers of the tile and its eight neighbours, in proportion to their clock charge in that cycle, and in every second cycle at twice the mean, because a pixel is taken every second cycle. Its mean stays the power tool's. The neighbours count because a tile's logic is driven by registers within about a tile of it. Drawn with its own registers alone, a tile that held only coefficient registers, clocked on a coefficient write, and the read multiplexers beside them took its whole mean in the few cycles of the coefficient writes, 143 pC in one cycle, although the multiplexers switch with the shears' registers in every cycle of a rotation pass.
     - even, from 1.5 to 5.5 ns

A simulation of the workload records which gates pass each edge and which memories are accessed, so the model is driven with the cycles that the workload really runs. For every tile the model runs its worst cycle with the 64 cycles before it and 8 after it. The droop is the fall of ``VDD`` - ``VSS`` below the tile's static level at the mean current of the worst cycle and the 8 after it. The static level moves with the mean current, and the static drop belongs to its own share of the budget, so the droop is measured from the level of the same current. The mean charge of the model must lie within 0.8 to 1.25 times the power tool's, or the check fails. For each window whose worst tile comes within 2 mV a rail of the budget, the estimate lists the gates that open or close and the memories that start or stop accesses in it, and splits that tile's droop into the package's response to the whole core and the rest, which is local. The package's share is the droop of the same tile in the same window with the core's charge in each cycle shared evenly by every tile.

Capacitance. Only capacitance between ``VDD`` and ``VSS`` counts:

.. list-table::
   :header-rows: 1

   * - Source
     - Value
   * - decap cells
     - each cell's capacitance from an AC analysis of the kit's transistor netlist with its device models, the lower of the typical (1.20 V) and slow (1.08 V) figures (``sg13g2_decap_8``: 35.5 fF at 1.20 V in 12.7 um2)
   * - cells that never switch on the workload
     - spares, tie cells and cells whose pins have no toggle on the workload, from the same AC analysis of each cell with its inputs low. A cell that switches gives none, a memory is counted below and not as a cell, and a decap cell is counted once, as decap.
   * - held nets
     - the ground capacitance of each extracted net, without its coupling capacitance, times the share of cycles in which its driver's output holds
   * - memories
     - the macro's own decoupling cells (``FILLCAP``) and its bit cells, each holding a 1 with its word lines low and bit lines precharged (2.0 fF), from an AC analysis of each and their counts in the macro's netlist. An analysis of the whole macro did not finish in 15 minutes, so the periphery is taken as zero.
   * - the grid
     - the area and edge capacitance of the ``VDD`` shapes to the substrate, from the technology LEF

Every input is joined by instance name, and the check fails on an instance of the power table that the layout lacks or the reverse, on a master without an AC result, on a clock pin that the trace of the netlist cannot follow to a gate or the root, on a simulation that does not span the workload, and on a tile without capacitance.

The same model runs BIST from a second trace, the bench's BIST run with the same gate and memory monitors. BIST is one of the chip's three modes, timed at the same corner as the functional mode, so it is judged against the same 18 mV a rail. The monitors follow the port that each macro takes, the BIST port while ``A_BIST_EN`` is high, and each access is charged from the macro's typical timing view for its own operation (a read 68.9 pJ, a write 80.0 pJ on a 512 x 64 macro). The clock gates are those of the trace. Each tile's data charge in a session is its own: ``make check-bist-ir`` runs sign-off's power analysis over a window of each session of the bench's first BIST, and the estimate takes each tile's charge from that table less the clock edges at the duty that the trace gives in the same window, in every cycle of the session. A cycle between the sessions takes the lower of the two. Up to release 1.4 BIST took the workload's mean, which understated it: on the release 1.4 layout the sessions drew 64.7 and 83.5 pC a cycle against the workload's 48.4, because the idle datapath was clocked and the data pins of every memory toggled in every cycle (run record of the release 1.5 droop changes). The estimate finds the BISTs in the trace by the sequencer's gate, and fails unless there are as many as the bench ran and each gives every memory exactly the 2,560 reads and 2,560 writes of one March C-.

Decoupling cells
~~~~~~~~~~~~~~~~

The kit's decap cells are ``sg13g2_decap_8`` and ``sg13g2_decap_4``, thin-oxide MOS capacitors between the rails with no signal pin. Their oxide is the logic cells' own, which the kit's cell library characterizes up to its 1.65 V corner, so the fast corner's 1.32 V is within it. Their leakage is 0.79 nW a ``decap_8`` at the typical corner, 2.9 nW at the fast corner and 0.20 nW at the slow corner (125 C), whose lower voltage lowers the gate leakage that dominates.

Release 1.2 filled the rows with plain fill cells after detailed routing. A decap placed there breaks the Metal1 spacing rule M1.b beside some neighbours. The decap stage runs after global routing and before detailed routing, so the router sees the decap's Metal1 and keeps its own shapes clear of it. The plain fill cells then fill the gaps that remain after routing.

The decap stage fills the free sites of the rows in this order:

1. around the clock tree's buffers and the clock gates, whose charge falls on every edge,
2. the rows with most registers per unit of length (the busy datapath rows),
3. the link band along the north edge of the core, under the output pads,
4. the rest of the free row area.

Every free site takes decap, because the worst tiles, under and beside the memories, meet the budget only with all of it, and the order decides only where the larger ``decap_8`` goes first. Two exceptions stand. A decap never abuts a spare cell: one plain fill site stays on each side of a spare, so that a later metal-only change can still reach every spare pin. Decap never enters a memory's halo, which holds no rows. Decap is base-layer content. The change stage adds, moves and removes no cell, so it never touches decap, and the frozen-layer check compares every decap's base-layer shapes with the base.

On the release 1.3 layout (run R13) the stage placed 75,819 ``decap_8`` and 8,475 ``decap_4`` cells, 1,024,470 um2 and 2.84 nF, which leak 0.063 mW at the typical corner. The worst tile droops 17.6 mV a rail against 18 mV, in the bottom row under the profile memories as the analysis pass clears them, against 38.8 mV on the release 1.2 layout. BIST, with every memory written in every cycle and every gate open, reached 32.3 mV a rail in that release's estimate, and 25.7 mV with the bench's BIST trace (section BIST and scan). On the release 1.4 layout (run R15) the stage placed 75,955 ``decap_8`` and 8,266 ``decap_4`` cells, 1,024,681 um2 and 2.84 nF. The workload's worst tile droops 17.7 mV a rail in the same place, and BIST's 16.4 mV. On the release 1.5 layout (run R22) it placed 74,957 ``decap_8`` and 8,609 ``decap_4`` cells, 1,014,495 um2 and 2.81 nF, a little less, since the six new gates and the slew buffers take sites. The workload's worst tile droops 16.1 mV a rail, in the top row over the strip memories in the rotation pass, and BIST's 14.8 mV, both within the margin line of 16.2 mV (run record of the release 1.5 droop changes).

Timing budgets
--------------

Every figure here is at the slow corner (1.08 V, 125 C) unless it says otherwise. The constraints keep 3% of each period as setup uncertainty (0.25 ns on ``core_clk``), 50 ps for hold, and derate every delay by 5% either way.

Memory read path. ``A_DOUT`` comes 6.4 to 6.6 ns after ``A_CLK`` at this design's clock slews and loads, falling outputs about 0.1 ns earlier than rising ones. The register beside the macro needs about 0.32 ns of setup. With ideal clocks::

   8.333 - 0.25 - 1.05 x (6.4 to 6.6) - 0.32 = 0.83 to 1.04 ns

The memory path check asks for 0.4 ns of slack, which leaves at least 0.43 ns for the wire and any buffer. The clock tree then clocks every macro ahead of the registers beside it by a designed offset of 0.6 ns. That adds 0.6 ns to the read path and takes 0.6 ns from the input paths, which start at registers beside the macro with more than 5 ns to spare.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst read slack
     - Worst input slack
   * - placed run, ideal clocks
     - 0.868 ns (``u_profile_ram1``, ``A_DOUT[58]``, 6.774 ns derated from clock to output and 0.116 ns through a buffer)
     - 6.317 ns (``u_profile_ram2``, ``A_MEN``)
   * - clock-tree run, propagated clocks
     - 1.377 ns (``u_strip_ram0``, ``A_DOUT[58]``)
     - 5.776 ns (``u_profile_ram2``, ``A_MEN``)

Memory input hold. At this design's slews ``A_DIN`` and ``A_ADDR`` need up to 1.05 ns of hold at the slow corner and 0.41 ns at the fast corner, against about 0.35 and 0.13 ns from clock to output of the registers that drive them. The clock-tree run placed the macro clocks 0.61 to 0.66 ns ahead of their registers at the slow corner, but only 0.26 to 0.29 ns ahead at the fast corner, because the tree's delays shrink there. Neither covers the hold need alone (0.61 + 0.35 = 0.96 ns against 1.05 ns, 0.26 + 0.13 = 0.39 ns against 0.41 ns), and hold repair closes the rest. After repair every hold path met with at least 0.1 ns at both corners.

Input link hold window. The SoC holds ``li_data`` for 2 ns after each edge of ``li_clk``. The input pads pass a falling edge of ``li_clk`` much later than a rising one, so the falling-edge capture registers hang on short branches of their own, four registers to a leaf. The worst case in the clock-tree run is ``capture_low[8]``, which is clocked by the falling edge::

   data at the register  = 2.00 + 0.11 (pad)                                = 2.11 ns after the edge
   clock at the register = 2.18 (pad, inverter, branch) + 0.05 - 0.25 (hold) = 1.98 ns after the edge
   hold slack            = 2.11 - 1.98                                      = 0.13 ns

At the fast corner the same path keeps 0.68 ns. Setup on the input link keeps 1.12 ns at the slow corner, where the data arrives 3 ns before the capturing edge. The markers keep 1.35 ns of setup and 1.46 ns of hold.

Status outputs. ``irq`` and ``bist_done`` must settle at the pins before the next ``core_clk`` edge into 10 pF. The 16 mA pad takes about 4.5 ns into that load and the flop 0.45 ns, and the tree reaches its registers after about 2.9 ns::

   8.333 - 0.25 - 1.05 x (2.9 + 0.45 + 4.5) = -0.16 ns

so placement beside the pads alone cannot meet the edge. The tree clocks both registers 0.5 ns ahead of the others, which their inputs, a few gates from other registers, can spare. Sign-off of run R5 found +0.688 ns at ``bist_done`` and +0.742 ns at ``irq``. In bist mode the tester outputs may settle by the second edge, as the specification's limits allow, because no output is strobed at speed in BIST.

Output link window. Every output of the link changes within 1.5 ns of the edge of ``lo_clk`` at the pins. The setup uncertainty of 0.6 ns leaves 0.9 ns for an output that lags ``lo_clk``, and the hold uncertainty leaves 1.45 ns for one that leads it. ``lo_clk`` leaves through the same kind of multiplexer and output pad as the data, so the two track.

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest output after ``lo_clk``
     - Slack
     - Earliest output before ``lo_clk``
     - Slack
   * - slow
     - ``lo_data[7]``, 0.80 ns
     - 0.11 ns
     - ``lo_data[5]``
     - 0.47 ns
   * - fast
     - ``lo_data[7]``
     - 0.27 ns
     - ``lo_data[5]``, 0.64 ns
     - 0.81 ns

``spi_miso`` is valid 8.5 ns after the falling edge of ``spi_sclk``, 4.97 ns inside its 15 ns. After repair in the clock-tree run every setup and hold check of the functional mode met at both corners. Sign-off of run R5 timed all three modes on the routed layout at three corners and found every check met, with +0.111 ns of setup and +0.058 ns of hold at worst.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The layout flow runs these stages in order: synthesis, floorplan, pads, macros, power grid, scan insertion, global placement, spare cells, scan stitching, detailed placement, clock trees, global routing, decap, detailed routing, repair and GDS. The repair stage (``flow/repair.tcl``) is the last stage of the base layers. It starts from the routed database and its extracted parasitics, so it sees the timing that sign-off will see within a few picoseconds for hold and about 60 ps pessimistic for setup at the link outputs. Its database is the final layout, from which the GDS, the hand-off views, the netlist and the parasitics of every later check are written. A late change from integration, or a path that detailed routing leaves short, is repaired here.

The stage repairs the paths under the layout's targets, +0.135 ns of setup at the slow corner in every mode and +0.059 ns of hold at the slow and fast corners, which are the worst figures of release 1.4. It reports every endpoint under them by class (reset, memory, link, SPI, register file, other logic) before and after. It may:

* size the forwarded clock's delay cells and add a trim cell behind them, to centre the output window of the link (section Timing budgets),
* run setup repair by sizing and buffering, with no cell moved and no buffer taken out,
* put a delay cell before a hold endpoint under the target, the smallest that lifts it 15 ps past the target and keeps its setup above the target, and
* place each new or resized cell on sites that fill or decap cells hold.

It must not move any other cell, touch a spare, a revision tie or the fill site beside either, or take decap from a tile whose last droop estimate, of the workload or of BIST, lies within 0.5 mV of the margin line. A tile gives at most 2% of its decap capacitance. The stage searches the rows within 60 um of a cell's wanted place, counts each femtofarad of decap taken as half a micron of distance, so that plain fill goes first, and puts smaller decap back into the part of a cut decap that the cell leaves free. It routes only the nets of the changed cells, and records every decap taken out with its capacitance and its droop tile in ``repair_decap.csv``.

The stage fails on a cell that moved or went against these rules, on an antenna violation, on a negative slack in any mode, on a class that met its target before and misses it after, on a broken slew or capacitance limit with the scan enable free (the pads' own limits aside, which sign-off judges against their tables) and on a static drop over 3%. It shows its own cell check failing on a logic cell moved by one site, on a spare taken out and on a fill cell beside a spare taken out, and its site search refusing the decap of the worst closed tile. The droop estimate of ``make signoff`` then judges the layout with the decap that is left, and fails, as it must, once every decap of the workload's worst tile is taken out.

Metal revision flow
-------------------

Release 1.7 is metal revision 1 of release 1.6's base layers (section Engineering changes), and release 1.8 is metal revision 2 of the same base layers. Release 1.9 is metal revision 2 of base layers of set 7, built from the same design with the pad ring of section Floorplan. The RTL describes revision 2. Every line that revisions 1 and 2 add lies under ```ifndef DESKEW_REVISION_0`` or its ```ifdef`` pair, and with that define the RTL is release 1.6's design, revision 0. The flow reaches the revised chip in three steps: the base build, the patch and the revised build.

The base build. The layout flow synthesizes the RTL with ``DESKEW_REVISION_0``, which the Makefile sets by default (``RTL_DEFINES``). That synthesis gives release 1.6's design with ``BASE_LAYERS`` 7, and from it the flow builds the base layers of set 7 in ``build/deskew``, through the repair stage and the GDS.

The patch. The change stage (``make eco``, or ``make revised``, which builds the base first) works in ``build/deskew_eco``. It synthesizes revision 2 without the define. That netlist is never laid out: it is the reference for sign-off's equivalence, and it shows which clock and reset branches the flag's register and ``li_ready`` sit on. The stage then maps the flag's module (``saturation_flag``) and the OR into bit 0 of the register file's answer register (``eco/saturation_patch.sv``) onto the spare cell types alone: ``inv_2``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``a22oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1``, the delay cell ``dlygate4sd3_1`` and a flip-flop with reset, for which the spare scan flip-flop ``sdfrbpq_1`` stands. The change script (``eco/saturation_flag.tcl``) stops on a cell of any other type, on a constant at a pin, since no spare input can take one, and on more than one register.

The script draws the mapped netlist into the base's spares. Each input of the patch joins the output of the base register that the RTL names: the profile accumulator's ``token_valid[4]``, ``bin_value`` and ``add_weight``, the pass control's ``state``, and the register file's ``op_addr`` and ``op_write``. The data pin of the answer register ``rdata[0]`` moves from the read multiplexer's net to the output of the OR, whose other input takes that net. The script takes the cells in logic order from the inputs. Each cell's wanted place is the middle of its drivers that already have a spare and of the fixed pins that it drives, and the cell takes the free spare of its type nearest to that place, in x plus y, so that the deep set path runs through neighbouring groups. The flip-flop follows the cell that drives its data. It is clocked from the nearest leaf of the branch of the core clock that the RTL's register sits on in the revised synthesis, the ungated branch of the register file. Its clock pin joins the clock net of the nearest base register on that branch, and its reset pin joins the core reset branch in the same way. It is stitched into the scan chain of its nearest scan flip-flop, just ahead of that flop: it takes that flop's scan enable, its scan input passes a spare delay cell from the old scan input net, and its output becomes that flop's scan input. The delay cell holds the scan input's hold time against a neighbour on a gated branch, which the first placement of the patch missed by 51 ps (run R28). The stage writes the chain record with the new flop in place and reports the chain. ``eco/li_ready_reset.tcl`` then moves the reset pin of ``li_ready`` to the input FIFO's write-side reset, which the revised synthesis gives that register. It finds the reset's branch through a FIFO register that shares the net in the revised synthesis, and joins the branch at the FIFO register nearest to ``li_ready``. ``eco/revision_2.tcl`` moves bit 1 of ``REVISION`` to its tie-high cell, which raises the metal revision to 2. Only the changed nets are routed again, and the stage reports their wire length before and after. A net that the edits leave without a pin, such as the old net of the revision bit's tie-high cell, is removed, because the parasitics writers give it an empty connection list that readers refuse.

The revised build. ``build/deskew_eco`` holds the revised chip's routed database, netlist, DEF, parasitics and GDS, merged, sealed and filled as for the base, with the revision 2 synthesis beside them.

Sign-off runs on the revised chip. Its ``frozen`` check compares the revised layout with the base layout and keeps ``base_layers`` (the same cells in the same places, fill and decap included), ``pins``, ``pin_order`` and ``outline``. ``equiv`` compares the revised netlist with the revision 2 synthesis, and ``rtl`` compares it with the revision 2 RTL. Every check of the project runs on the revised layout, the frozen-layer comparison of the two GDS files and the testbench on the revised netlist with ``+revision=2`` among them. The rebuilt base is compared byte for byte with the final layout of release 1.9's base build, recorded by ``make record-base-release``, so the layers that the revision leaves are shown to be those of set 7.

RTL freeze
----------

The RTL is frozen at commit 236c561. It is unchanged since commit 3f09dc0, after which the bench, the whole sign-off and the layout of the first full sign-off ran on it. The freeze gives a die of 3840 x 1857.24 um (7,131,802 um2) and a core of 3120 x 1134.00 um (3,538,080 um2) from 52% starting utilization. Release 1.9 keeps the core and changes the die to 3842 x 1855.98 um (7,130,675 um2) for the fillers in the north pad row (section Floorplan). A later change to the RTL needs a reason from a report, a review or a failing test.

One change followed, at commit 20b2c56. The review of the first full pass (C-3 in the design review) found a BIST escape that the mutant check had shown: each collar qualified its compare with its own registered read enable, so a read that never reached the macro skipped its check. The collars now compare on the sequencer's read schedule. The change adds three flops to each collar and leaves the datapath as it was, and the outline stays frozen. The floorplan stage takes the die and core above as fixed values and reports the starting utilization, which the floorplan check holds to 52% within one point (51.95% with the changed RTL).

Release 1.1 changes the clock structure for power, as the section Clock gating describes, from commit ae29a2e. Its reason is the release 1.0 power breakdown. No function, throughput, register or pin behaviour changes, and the outline stays frozen, at 51.51% starting utilization with the gated RTL.

Release 1.2 adds the read-only ``REVISION`` register and its ``revision`` and ``revision_tie`` modules, as the section Engineering changes describes, from commit 5e64cfc. Its reason is that a fix after first silicon must be possible in metal alone and firmware must tell the revisions apart. No other register, function or pin changes. The outline stays frozen, at 51.51% starting utilization, since the 16 tie cells add 116 um2 and the spares come in after the floorplan.

Release 1.3 changes no RTL. It adds the decap stage after global routing, as the section Power integrity describes, so the netlist, the floorplan, the placement and the clock trees are those of release 1.2.

Release 1.4 changes the BIST schedule. Its reason is the droop estimate's BIST line of run R13, 32.3 mV a rail against the 18 mV that the section Power integrity allows, and 25.7 mV once BIST was traced cycle by cycle. The controller runs the memories in two sessions and closes the pass gate of the idle session, the pass control takes the two close requests, and the pass gates take ``scan_en`` as their test enable. ``ID`` and ``REVISION`` keep their values (interface description, section Revision). The controller gains four flops (the session, the second session's memory enable and two close requests). The BIST lengths become 10,260 edges from the pins and 10,257 periods from ``COMMAND.BIST``. The datapath, the memory paths, the pins and every other register stay as they were, and the outline stays frozen.

Release 1.5 changes the RTL for the supply. Its reason is the droop estimate of run R15, whose workload read 17.7 mV a rail against 18 mV, with the analysis pass's clear the worst window, and whose BIST, with its own data charge, read 16.6 mV in a register write and 16.5 mV at the session boundary (run record of the release 1.5 droop changes). The clear writes one profile memory a cycle in turn and takes 2,048 cycles, the register file's settings gate becomes five gates by address group, the BIST collars change their write data only on a write, and each pass's datapath has a gate behind its pass gate that stays closed in BIST. ``REVISION`` gains ``BASE_LAYERS`` in bits 15:8. The controller, the BIST lengths, the memory paths, the pins and every other register stay as they were, and the outline stays frozen, at 51.58% starting utilization. The changes add 11 flops and 6 clock gates.

Release 1.6 changes one constant: ``BASE_LAYERS`` becomes 6. Its reason is the repair after routing (section Timing budgets), which adds delay cells and takes out decap in the base layers, so release 1.6 has a new set of base layers that firmware must tell from release 1.5's (section Revision register). Nothing else in the RTL changes, and the outline stays frozen.

Release 1.7 adds the read-only ``SATURATION`` register at 0x07 and its ``saturation_flag`` module. The register file holds the flag and ORs its read bit into bit 0 of its answer register, the profile accumulator exports its write stage and the pass control its state. The reason is that a bin held at 65535 flattens the variance of its profile (interface description, section Analysis pass), and until now firmware could not see that a pass had held one. Every line of the change lies under ```ifndef DESKEW_REVISION_0``, the define with which the layout flow builds the base layers, so that the base layers stay those of release 1.6 and the change is drawn in metal as metal revision 1 (section Metal revision flow). ``REVISION`` reads 0x0601, and the outline stays frozen.

Release 1.8 clears the ``li_ready`` register of the link receiver with the input FIFO's write-side reset, which the FIFO now exports, in place of the link reset. Its reason is a failing sequence: after a core reset with ``li_clk`` stopped, ``li_ready`` kept its level from before the stop, because the register learnt of the reset only through the FIFO's alive flag at the next edge of ``li_clk``, and the first pixel after the restart was lost. Every reset that reaches the link reset also requests the FIFO's reset in the same core cycle (the pass control's FIFO request includes its link request), so the one reset covers both, and in test mode it comes from ``rst_n`` like the others. The change lies under the define as release 1.7's does and is drawn in metal as metal revision 2. ``REVISION`` reads 0x0602, and the outline stays frozen.

Engineering changes
-------------------

The masks are made once. A fault found after first silicon must then be fixed by changing metal and via masks alone, and firmware must be able to tell the parts apart. Release 1.2 makes the layout ready for that with spare cells, a revision register whose bits are chosen in metal, and a flow stage that changes metal only.

Frozen and free layers
~~~~~~~~~~~~~~~~~~~~~~

A metal-only change may alter only the metal and via masks, with every datatype that the kit's layer table gives them (drawing, pin, fill, text, resistor marks): ``Metal1`` to ``Metal5``, ``Via1`` to ``Via4``, ``TopVia1``, ``TopMetal1``, ``TopVia2`` and ``TopMetal2``. Every other layer and datatype in the GDS is frozen, whether the table names it or not. That covers the wells (``NWell``, ``PWell``, ``nBuLay``), ``Activ``, ``GatPoly``, the implants (``nSD``, ``pSD``), ``ThickGateOx``, ``SalBlock`` and ``Cont`` with their fill, the recognition layers that LVS reads (``Recog``, ``PolyRes``, ``HeatRes``, ``Substrate``), the memories' marks and the layers of the seal ring and pads (``EdgeSeal``, ``Passiv``, ``prBoundary``). ``MIM`` and ``Vmim`` are frozen too, although the chip holds none. A change therefore uses only cells that are already placed, and moves, adds, removes or resizes none. The metal fill is drawn again around the new wires. The ``Activ`` and ``GatPoly`` fill lies in the open ground outside the outlines of cells, memories and pads, and vias are not counted as outlines, so a wire that moves leaves that fill where it was.

Spare cells
~~~~~~~~~~~

A late fix adds a gate or two to a decode, inverts or delays a signal, or restores a lost state bit. The spare mix follows the design's own cells and the repairs that its history needed. The most common logic cells are the AND-OR-invert ``a22oi`` (6,107 in the netlist of release 1.1), inverters, ``o21ai``, ``nand2`` and ``nor2``, and XOR and XNOR (1,378) in the datapaths. Hold repair used ``dlygate4sd3`` more than any other delay cell (943 in the routed netlist of run R10), and the flow's antenna repair puts diodes on long nets. Each group holds these 17 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 2 each
     - inversion, buffering of a long new wire
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold delay
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - qualifying a term
   * - ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``
     - 1 each
     - a small decode or select
   * - ``sg13g2_xor2_1``
     - 1
     - an inverted or compared bit
   * - ``sg13g2_mux2_1``
     - 1
     - a changed select
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a state bit or pipeline stage with reset, like the design's registers, as a scan flop that a change can also stitch into a chain
   * - ``sg13g2_antennanp``
     - 1
     - a diode for a long new wire, which a metal-only change cannot otherwise add

The groups are placed after global placement by ``flow/spares.tcl``, which finds the logic by query. It divides the core into 250 um squares and, from the square with most logic cells down, anchors a group at the logic cell nearest the square's centre of logic. A square with fewer than 20 logic cells gets no group, and neither does one whose anchor lies within 150 um of a group already taken, because logic that straddles a square's edge would otherwise get two groups side by side. Further groups then go to the logic cell farthest from any group until every logic cell lies within 250 um, in x plus y, of a group. The anchors lie in rows that carry logic, so the groups stay clear of the memories' keep-outs, and detailed placement spreads each group's cells around its anchor.

With the release 1.2 netlist this gives 51 groups: 816 spare logic cells, 51 diodes and 255 tie cells, 15,731 um2 in all, 0.44% of the core. The spare logic cells are 2.8% of the 28,712 logic cells of the synthesized netlist. A metal fix rarely needs more than a few dozen gates in one place, so the count is set by the reach and not by the number of gates. The farthest logic cell of each region lies this far from a group (run R10):

.. list-table::
   :header-rows: 1

   * - Region
     - Farthest cell
   * - link band (``u_link_rx``, ``u_link_tx``, the link multiplexers)
     - 215 um
   * - pass control (``u_pass_ctrl``, resets)
     - 191 um
   * - register file and SPI (``u_regfile``, ``u_spi_slave``)
     - 228 um
   * - BIST controller (``u_bist_ctrl``) and the collars in the memory wrappers
     - 224 um
   * - analysis datapath (``u_decimator``, ``u_profile_acc``, ``u_scorer``)
     - 236 um
   * - rotation datapath (``u_hshear1``, ``u_vshear``, ``u_hshear2``, ``u_coef_table``)
     - 216 um

Every input of a spare is tied low through a tie cell, at most 8 inputs on each tie, the fan-out limit of the kit's timing views, and every output is open. The spare flops' data, scan, clock and reset pins are tied low too, so they sit in reset with Q at 0, never clock and never read as X in netlist simulation. The spares are made after scan insertion and the chain stitching leaves cells named as spares out, so no chain takes them, and with a tied clock pin no clock tree reaches them. Every spare but the flops and every tie net is kept (``set_dont_touch``), so repair neither resizes, buffers nor removes them. Hold repair adds new buffers and never reuses a placed cell. The flops stay free, because a kept flop stops the clock tree builder. The floorplan check holds every group to the mix, every spare input to a tie, every output open and every logic cell to the reach. A group holds two flops, and a change that needs more, such as a stage on a 5-bit bus, takes them from the neighbouring groups.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` (0x06, read-only) gives the metal revision in bits 7:0, 0 in release 1.2. From release 1.5 its bits 15:8 (``BASE_LAYERS``) give the number of the set of base layers, 5 in release 1.5, 6 in releases 1.6 to 1.8 and 7 in release 1.9, as a constant of the ``revision`` module (``BASE_LAYERS``) that synthesis folds into the read multiplexer, so it lies in the base layers and a metal-only change leaves it. The interface description lists what each release reads, and ``make check`` fails unless the RTL's value is that of the newest release listed and differs from every earlier one. Each bit comes from a ``revision_tie`` wrapper, one file like the clock gate's, which places a tie-high cell (``sg13g2_tiehi``) and a tie-low cell (``sg13g2_tielo``) and drives the bit from one of them. Synthesis keeps both cells, and the layout keeps both with the bit's net (``set_dont_touch``), because repair otherwise merges ties that drive the same value. The unused tie has no net, so the spare cell stage puts it beside the used one, and the floorplan check holds each pair within 10 um with exactly one tie driving the bit's net into the register file's read multiplexer. A revision moves the net from one tie's output to the other's. The new wire runs on Metal2 to Metal5 with vias from ``Via1``, and the metal fill around it is drawn again, so the change touches the metal and via masks only and leaves the other tie's output open. The bits have no flops, so the value holds from power-up and is the same in every mode. ``ID`` keeps its value. The RTL of a revision is the base RTL with the revision's fix, if it has one, and the constant ``REVISION`` of the ``revision`` module raised, and the changed layout is proved equal to it. A revision that only counts up the register changes that constant alone. The testbench takes the expected metal revision from its ``+revision`` argument, 0 by default, and ``BASE_LAYERS`` from ``+base_layers``, 7 by default, so the same bench checks a revision's netlist.

The change stage
~~~~~~~~~~~~~~~~

``make eco`` applies a change to the routed layout of a build. It reads the base's routed database and its parasitics, and sources the change scripts named in ``ECO_SCRIPTS``, one readable script for each change under ``eco/``. A script uses only named edits:

.. list-table::
   :header-rows: 1

   * - Edit
     - Action
   * - ``eco_use_spare NAME``
     - frees a spare's inputs from their tie and drops its keep attribute
   * - ``eco_disconnect INSTANCE PIN``, ``eco_connect INSTANCE PIN NET``
     - moves a pin between nets
   * - ``eco_create_net NAME``
     - adds a net for a spare's output
   * - ``eco_revision_bit BIT VALUE``
     - moves a revision bit to the tie of that value

The stage stops on any input that the change leaves open or on a net that nothing drives, since a floating gate draws current in silicon. It records every net whose pins change, removes their wires, routes them again incrementally on Metal2 to Metal5 and checks antennas and the router's rules. A long new wire that breaks an antenna rule takes the group's spare diode. The stage compares every cell's master, place and orientation with the base and reports any that changed. It writes the routed database, DEF, netlist and parasitics, and reports the worst hold and setup paths through each changed net at both corners before and after. Sign-off's ``slack`` then times every path at all three corners, those launched or captured on a changed clock net among them. The GDS is then merged, sealed and filled as for the base, and the RTL of the revision is synthesized for the logic checks. A changed layout passes only if the frozen-layer check finds its frozen layers equal to the base's, shape for shape and label for label, and sign-off's ``slack``, ``drc`` with the extra rules, ``lvs`` and ``antenna``, the equivalence with the RTL at its revision and the testbench on its netlist all pass.
