Deskew coprocessor integration
==============================

The deskew coprocessor (top level ``deskew_chip``) is a standalone IHP SG13G2 die that sits on the board beside the printer SoC. The SoC sends it pages over the input link, takes rotated strips back over the output link and programs it over SPI. The die is 3842 x 1855.98 um and the core 3120 x 1134.00 um, whose lower left corner is at (360, 362.88) um. The die carries 62 pads, 44 for signals and 18 for supplies. Pins, registers and both passes are described in the interface description, and the way to program an analysis or a rotation pass is given there in the sections Analysis pass and Rotation pass.

Pads
----

The table lists the pads in the order in which the layout flow places them. Positions count from the west end of the north and south edges and from the south end of the east and west edges. The centre is the distance of the pad's centre from the die's south-west corner along its edge, printed by ``scripts/pad_table.py`` from ``build/deskew/final.def`` of the base build of run R34. Up to release 1.8 the die was 3840 x 1857.24 um, and the centres of the north pads from ``u_pad_iovss1`` on lay 1 or 2 um further west, those of the south pads 1 um further west and those of the east and west pads 1 or 2 um further north. The north edge holds the link pads, the input link at its west end and the output link at its east end, with pad supply pairs at both ends and between the two groups. The west edge holds the SPI port, ``rst_n`` and ``irq``, the south edge ``core_clk``, the test pins and ``bist_done``, and the east edge supplies only.

=====  ========  ===========  ====================  =======================  ===============
Edge   Position  Centre (um)  Instance              Cell                     Signal
=====  ========  ===========  ====================  =======================  ===============
north  1         360          ``u_pad_iovss0``      ``sg13g2_IOPadIOVss``    ``IOVSS``
north  2         440          ``u_pad_iovdd0``      ``sg13g2_IOPadIOVdd``    ``IOVDD``
north  3         520          ``u_pad_li_ready``    ``sg13g2_IOPadOut16mA``  ``li_ready``
north  4         600          ``u_pad_li_page``     ``sg13g2_IOPadIn``       ``li_page``
north  5         680          ``u_pad_li_line``     ``sg13g2_IOPadIn``       ``li_line``
north  6         760          ``u_pad_li_valid``    ``sg13g2_IOPadIn``       ``li_valid``
north  7         840          ``u_pad_li_data_11``  ``sg13g2_IOPadIn``       ``li_data[11]``
north  8         920          ``u_pad_li_data_10``  ``sg13g2_IOPadIn``       ``li_data[10]``
north  9         1000         ``u_pad_li_data_9``   ``sg13g2_IOPadIn``       ``li_data[9]``
north  10        1080         ``u_pad_li_data_8``   ``sg13g2_IOPadIn``       ``li_data[8]``
north  11        1160         ``u_pad_li_data_7``   ``sg13g2_IOPadIn``       ``li_data[7]``
north  12        1240         ``u_pad_li_data_6``   ``sg13g2_IOPadIn``       ``li_data[6]``
north  13        1320         ``u_pad_li_clk``      ``sg13g2_IOPadIn``       ``li_clk``
north  14        1400         ``u_pad_li_data_5``   ``sg13g2_IOPadIn``       ``li_data[5]``
north  15        1480         ``u_pad_li_data_4``   ``sg13g2_IOPadIn``       ``li_data[4]``
north  16        1560         ``u_pad_li_data_3``   ``sg13g2_IOPadIn``       ``li_data[3]``
north  17        1640         ``u_pad_li_data_2``   ``sg13g2_IOPadIn``       ``li_data[2]``
north  18        1720         ``u_pad_li_data_1``   ``sg13g2_IOPadIn``       ``li_data[1]``
north  19        1800         ``u_pad_li_data_0``   ``sg13g2_IOPadIn``       ``li_data[0]``
north  20        1880         ``u_pad_iovdd1``      ``sg13g2_IOPadIOVdd``    ``IOVDD``
north  21        1961         ``u_pad_iovss1``      ``sg13g2_IOPadIOVss``    ``IOVSS``
north  22        2041         ``u_pad_lo_data_0``   ``sg13g2_IOPadOut16mA``  ``lo_data[0]``
north  23        2121         ``u_pad_lo_data_1``   ``sg13g2_IOPadOut16mA``  ``lo_data[1]``
north  24        2201         ``u_pad_lo_data_2``   ``sg13g2_IOPadOut16mA``  ``lo_data[2]``
north  25        2281         ``u_pad_lo_data_3``   ``sg13g2_IOPadOut16mA``  ``lo_data[3]``
north  26        2361         ``u_pad_lo_data_4``   ``sg13g2_IOPadOut16mA``  ``lo_data[4]``
north  27        2441         ``u_pad_lo_data_5``   ``sg13g2_IOPadOut16mA``  ``lo_data[5]``
north  28        2521         ``u_pad_lo_clk``      ``sg13g2_IOPadOut16mA``  ``lo_clk``
north  29        2601         ``u_pad_lo_data_6``   ``sg13g2_IOPadOut16mA``  ``lo_data[6]``
north  30        2681         ``u_pad_lo_data_7``   ``sg13g2_IOPadOut16mA``  ``lo_data[7]``
north  31        2761         ``u_pad_lo_data_8``   ``sg13g2_IOPadOut16mA``  ``lo_data[8]``
north  32        2841         ``u_pad_lo_data_9``   ``sg13g2_IOPadOut16mA``  ``lo_data[9]``
north  33        2921         ``u_pad_lo_data_10``  ``sg13g2_IOPadOut16mA``  ``lo_data[10]``
north  34        3001         ``u_pad_lo_data_11``  ``sg13g2_IOPadOut16mA``  ``lo_data[11]``
north  35        3081         ``u_pad_lo_valid``    ``sg13g2_IOPadOut16mA``  ``lo_valid``
north  36        3161         ``u_pad_lo_line``     ``sg13g2_IOPadOut16mA``  ``lo_line``
north  37        3241         ``u_pad_lo_page``     ``sg13g2_IOPadOut16mA``  ``lo_page``
north  38        3321         ``u_pad_lo_ready``    ``sg13g2_IOPadIn``       ``lo_ready``
north  39        3401         ``u_pad_iovdd2``      ``sg13g2_IOPadIOVdd``    ``IOVDD``
north  40        3482         ``u_pad_iovss2``      ``sg13g2_IOPadIOVss``    ``IOVSS``
west   1         380          ``u_pad_iovss3``      ``sg13g2_IOPadIOVss``    ``IOVSS``
west   2         502          ``u_pad_iovdd3``      ``sg13g2_IOPadIOVdd``    ``IOVDD``
west   3         623          ``u_pad_rst_n``       ``sg13g2_IOPadIn``       ``rst_n``
west   4         745          ``u_pad_irq``         ``sg13g2_IOPadOut16mA``  ``irq``
west   5         867          ``u_pad_vss0``        ``sg13g2_IOPadVss``      ``VSS``
west   6         988          ``u_pad_vdd0``        ``sg13g2_IOPadVdd``      ``VDD``
west   7         1110         ``u_pad_spi_miso``    ``sg13g2_IOPadOut16mA``  ``spi_miso``
west   8         1231         ``u_pad_spi_mosi``    ``sg13g2_IOPadIn``       ``spi_mosi``
west   9         1353         ``u_pad_spi_cs_n``    ``sg13g2_IOPadIn``       ``spi_cs_n``
west   10        1475         ``u_pad_spi_sclk``    ``sg13g2_IOPadIn``       ``spi_sclk``
south  1         520          ``u_pad_vdd1``        ``sg13g2_IOPadVdd``      ``VDD``
south  2         920          ``u_pad_vss1``        ``sg13g2_IOPadVss``      ``VSS``
south  3         1320         ``u_pad_test_mode``   ``sg13g2_IOPadIn``       ``test_mode``
south  4         1720         ``u_pad_core_clk``    ``sg13g2_IOPadIn``       ``core_clk``
south  5         2121         ``u_pad_scan_en``     ``sg13g2_IOPadIn``       ``scan_en``
south  6         2521         ``u_pad_bist_done``   ``sg13g2_IOPadOut16mA``  ``bist_done``
south  7         2921         ``u_pad_vss2``        ``sg13g2_IOPadVss``      ``VSS``
south  8         3321         ``u_pad_vdd2``        ``sg13g2_IOPadVdd``      ``VDD``
east   1         471          ``u_pad_vss3``        ``sg13g2_IOPadVss``      ``VSS``
east   2         775          ``u_pad_vdd3``        ``sg13g2_IOPadVdd``      ``VDD``
east   3         1079         ``u_pad_iovdd4``      ``sg13g2_IOPadIOVdd``    ``IOVDD``
east   4         1383         ``u_pad_iovss4``      ``sg13g2_IOPadIOVss``    ``IOVSS``
=====  ========  ===========  ====================  =======================  ===============

Every pad is 80 um wide and 180 um deep. The north pads stand at an 80 um pitch, but for a 1 um I/O filler between ``u_pad_iovdd1`` and ``u_pad_iovss1`` and another between ``u_pad_iovdd2`` and ``u_pad_iovss2``, since an IOVdd pad breaks the kit's contact spacing where the next pad abuts it on its right. The pads of the other edges are spread evenly between the 180 um corner cells, with I/O fillers between them. The pad row stands 140 um inside the die edge. The inner 70 um of that margin holds a 70 x 70 um bond pad outside each pad, which carries the pad's port, and the outer 70 um holds the kit's seal ring, which the GDS step adds. A bond pad has the same centre along the edge as its pad, and its centre lies 105 um inside the die edge (105.98 um on the north edge).

The core runs from ``VDD`` at 1.2 V and the pad ring from ``IOVDD`` at 3.3 V. Sign-off reads the kit's libraries at 1.08 V and 3.0 V at 125 C (slow), 1.2 V and 3.3 V at 25 C (typical) and 1.32 V and 3.6 V at -40 C (fast). Each of the four core supply pairs joins the core ring through a 30 um strap of its own, so the pairs share the core current, and the grid is sized for 100 mA from an estimate of 60 mW, doubled. The pad ring's rails join the five ``IOVDD`` and ``IOVSS`` pairs by abutment, and three of those pairs stand beside the 17 outputs of the north edge that switch with the link. Every supply pad must be connected on the board.

Constraints
-----------

The chip is timed in three modes, which the pins ``test_mode`` and ``scan_en`` select and case analysis holds:

=====  ==========================  =============  ===========  =======================================================
Mode   Constraints                 ``test_mode``  ``scan_en``  Use
=====  ==========================  =============  ===========  =======================================================
func   ``constraints/func.sdc``    0              0            normal operation
shift  ``constraints/shift.sdc``   1              1            scan shift, every flop on ``core_clk``
bist   ``constraints/bist.sdc``    1              0            memory BIST and scan capture, every flop on ``core_clk``
=====  ==========================  =============  ===========  =======================================================

Each file reads what it needs of the common parts in ``constraints/``, which hold the link and SPI clocks, the board, the ports of each interface and of the tester, the crossings and the chip reset. The layout flow closes the func mode and times the test modes as well from the clock tree on. Sign-off times every mode at every corner.

Board
~~~~~

Every figure below applies at the pins. Every input, the clocks included, is timed with a 1.2 ns transition, because the input pads pass a falling edge up to ten times more slowly than a rising one and only a real edge rate shows it. Keep the board's edges at least that fast, those of ``li_clk`` above all, since its falling edge captures half of each pixel. Every output drives 10 pF, the specification's limit. That load is above the 2.1 pF Liberty limit of the 16 mA output pads, so sign-off holds those pads to the range of their delay tables instead. Every delay is derated by 5% early and late.

Clocks
~~~~~~

Each setup uncertainty is 3% of the period, the specification's limit, and every hold uncertainty is 50 ps.

============  =============================================  =================  ======================  ==========
Clock         Source                                         Period (ns)        Setup uncertainty (ns)  Modes
============  =============================================  =================  ======================  ==========
``core_clk``  pin ``core_clk``                               8.333 (120 MHz)    0.25                    func, bist
``scan_clk``  pin ``core_clk``                               40.0 (25 MHz)      1.2                     shift
``link_clk``  pin ``li_clk``, both edges used                20.0 (50 MHz)      0.6                     all
``lo_clk``    generated on pin ``lo_clk`` from ``li_clk``    20.0               0.6                     func
``spi_sclk``  pin ``spi_sclk``                               50.0 (20 MHz)      1.5                     all
============  =============================================  =================  ======================  ==========

``lo_clk`` is ``li_clk`` returned through the same kind of multiplexer and 16 mA pad as the output data, so their delays track. In the test modes the test clock multiplexers put every flop on ``core_clk``, and ``link_clk`` and ``spi_sclk`` reach no register.

Port budgets in func mode
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Delay min, max (ns)
     - At the pins
     - Source and reason
   * - ``li_data[11:0]``
     - each edge of ``li_clk``
     - input 2.0, 7.0
     - valid from 3 ns before to 2 ns after the edge
     - the specification's input link window
   * - ``li_valid``, ``li_line``, ``li_page``
     - rising edge of ``li_clk``
     - input 2.0, 17.0
     - valid from 3 ns before to 2 ns after the edge
     - the specification's input link window
   * - ``li_ready``
     - rising edge of ``li_clk``
     - output 0.0, 0.0
     - settles before the next rising edge
     - the chip's own budget, so that the SoC samples it on the next edge
   * - ``lo_data[11:0]``
     - each edge of ``lo_clk``
     - output 1.5, -1.5
     - changes within 1.5 ns of the edge
     - the specification's output link window, edge-aligned, and the SoC samples with a delay of its own
   * - ``lo_valid``, ``lo_line``, ``lo_page``
     - rising edge of ``lo_clk``
     - output 1.5, -1.5
     - changes within 1.5 ns of the edge
     - as for ``lo_data``
   * - ``spi_mosi``, ``spi_cs_n``
     - falling edge of ``spi_sclk``
     - input 0.0, 5.0
     - change 0 to 5 ns after the edge
     - the chip's own budget for a mode 0 host, which changes its outputs on the falling edge
   * - ``spi_miso``
     - rising edge of ``spi_sclk``
     - output 0.0, 10.0
     - valid 15 ns after the falling edge
     - the specification's limit, so that the host samples it on the next rising edge at 20 MHz
   * - ``irq``, ``bist_done``
     - ``core_clk``
     - output 0.0, 0.0
     - settle before the next ``core_clk`` edge
     - the chip's own budget, and both are levels that you can read as asynchronous
   * - ``lo_ready``
     - none
     - max delay 10.0
     - asynchronous
     - reaches only a synchronizer, bounded to half a link cycle in place of an input delay
   * - ``rst_n``
     - none
     - max delay 8.333 (every mode)
     - asynchronous
     - bounded to one core cycle in place of an input delay, see the exceptions below

The port registers of ``irq`` and ``bist_done`` are placed beside their pads and clocked 0.5 ns ahead of the other registers, because their pads take 4.5 ns of the period into 10 pF. The input link's capture flops hang on a short branch of ``link_clk`` of their own to keep the 2 ns hold window. Sign-off lists both as registers clocked apart for pin timing.

Port budgets in the test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tester drives its inputs (``li_data[11:0]``, ``li_valid``, ``li_line``, ``li_page``, ``lo_ready``, ``spi_cs_n`` and ``spi_mosi``) from 40% to 50% of a test clock period after the rising edge of ``core_clk``. Its outputs are ``li_ready``, ``lo_data[7:0]``, ``spi_miso``, ``irq`` and ``bist_done``. The test multiplexers hold ``lo_data[11:8]``, ``lo_clk``, ``lo_valid``, ``lo_line`` and ``lo_page`` low, so those carry no timing.

=====  ==========================  ===========================================================================
Mode   Inputs after the edge (ns)  Outputs
=====  ==========================  ===========================================================================
shift  16.0 to 20.0                settle before the next rising edge (output delay 0.0, 0.0)
bist   3.33 to 4.17                settle by the second rising edge after a change (output delay 0.0, -8.333)
=====  ==========================  ===========================================================================

The bist budget is the specification's limit. No output is strobed at speed in BIST, because the tester reads ``bist_done`` as a level and the chain outputs carry nothing in that mode. In func mode ``irq`` and ``bist_done`` keep the next-edge budget above.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - case analysis on ``test_mode`` and ``scan_en``
     - all
     - selects the mode, as the table above gives
   * - max delay 8.333 ns without clock latency, and no hold check, between ``link_clk`` and ``core_clk`` both ways
     - func
     - the link and the core meet only in the two FIFOs and in a few levels and toggles, each behind a synchronizer, and a bound of one core cycle keeps any Gray pointer bit from lagging a whole cycle behind the others
   * - max delay 8.333 ns without clock latency, and no hold check, between ``spi_sclk`` and ``core_clk`` both ways
     - func
     - SPI and core meet in a toggle handshake whose address and data are held until the other side answers
   * - max delay 10.0 ns without clock latency from ``lo_ready``, and no hold check
     - func
     - the SoC's ready is asynchronous and reaches only a synchronizer
   * - max delay 8.333 ns without clock latency from ``rst_n``, and no hold check
     - all
     - ``rst_n`` is asserted at once and released through a synchronizer in each domain, and in test mode it reaches every flop directly and the tester releases it between clock pulses
   * - multicycle 0 for setup and -1 for hold from ``link_clk`` through the output multiplexer selects of the link to ``lo_clk``, rising to rising and falling to falling
     - func, from the clock tree on
     - every link output, ``lo_clk`` included, changes when its multiplexer select follows ``li_clk``, so each output is compared with ``lo_clk`` on the same edge, which only tightens the setup check

The constraints disable no timing arc and set no clock groups.

Clocks and reset
----------------

``core_clk`` runs the core, the memories and the register file at 120 MHz. ``li_clk`` runs the input capture, the output link and the link side of both FIFOs, and ``spi_sclk`` runs the SPI port. The three clocks are asynchronous to each other. Keep ``core_clk`` running through every reset. It may stop while no pass, BIST, SPI frame or pixel is under way, and start again with no reset. Keep ``li_clk`` running without a break from before ``rst_n`` is released until the SoC has taken the last output pixel of a rotation pass. The chip samples ``lo_ready`` on ``li_clk``, so if you stop ``li_clk`` while ``lo_ready`` is low, the chip never sees it rise and keeps its output rows. ``spi_sclk`` runs only within frames and idles low between them.

To reset the chip, hold ``rst_n`` low for at least 100 ns with ``core_clk`` and ``li_clk`` running. Keep ``spi_cs_n`` high and ``spi_sclk`` low from before ``rst_n`` falls until after it rises, because the SPI logic's reset from ``rst_n`` is not synchronized to ``spi_sclk``. A chip reset clears every register, the coefficient table and the BIST result. ``STATUS.LINK_READY`` and ``li_ready`` are 1 again within 10 ``li_clk`` periods, and you may then start a pass. The soft resets ``COMMAND.CORE_RESET`` and ``COMMAND.LINK_RESET`` keep the registers, as the interface description, section Resets, explains.

Tie ``test_mode`` and ``scan_en`` low on the board unless a tester drives them.

Hand-off views
--------------

``make handoff`` writes the views of the routed chip into ``build/handoff`` (``HANDOFF`` moves it) in about 20 seconds, and ``make check-handoff`` reads each one back in about two and a half minutes. ``make signoff`` runs both. CORNER stands for ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``, and MODE for ``func``, ``shift`` or ``bist``.

=============  ===========================  =======================================================  =========================================================================
View           File in ``build/handoff``    How it is made                                           How it is checked
=============  ===========================  =======================================================  =========================================================================
layout         ``deskew_chip.gds``          a copy of the sealed and filled GDS that sign-off reads  the same bytes, with one top cell over the die
abstract       ``deskew_chip.lef``          every port moved onto its bond pads, bond pads left out  a port on each of the 62 bond pads, named as in the pad list, none extra
netlists       ``deskew_chip.v``,           the routed netlist, and the same with its supplies       both link against the cell, pad and memory views with no unresolved cell,
               ``deskew_chip_power.v``                                                               and every supply pin is on its supply net
timing models  ``deskew_chip_CORNER.lib``   the functional mode on the extracted chip, each corner   setup and hold slack of every port with a port delay, and the arrival at
                                            in a session of its own                                  each output, within 25 ps of the routed chip with the same parasitics
parasitics     ``deskew_chip_CORNER.spef``  extraction with capacitance scaled by 1.12, 1 and 0.88   every driver annotated
constraints    ``deskew_chip_MODE.sdc``     each mode's constraints as the routed chip's timing      the same clocks and the same worst and total slack as the mode's own file
                                            reads them
=============  ===========================  =======================================================  =========================================================================

The timing model carries no path exception. Time the output link against ``lo_clk`` with a multicycle of 0 for setup and -1 for hold from ``link_clk``, edge to edge, as the functional constraints do inside the chip. ``lo_ready`` and ``rst_n`` have no port delay, and their setup arcs in the model do not stand for the ``set_max_delay`` that bounds them inside the chip. The 74 unloaded flop outputs have no metal, and the SPEF lists them with no capacitance. The 816 outputs of the spare cells are on no net, so they have no parasitics, and a timer that reads the SPEF reports them as unannotated drivers.

On the routed builds of runs R5 and R7 (release 1.0) the models came within 21.0 ps (slow), 11.8 ps (typical) and 5.3 ps (fast) of the routed chip. The largest difference is the removal check of ``spi_cs_n`` at the slow corner, through a reset tree of about 30 buffers that the model reduces to one table. Every other port came within 6 ps. The check fails on a LEF with a pin removed and another renamed, on a model with 0.1 ns added to one output, and on parasitics that lack one net. It passes drivers on no net, the open spare outputs, and counts them.

BIST and scan access
--------------------

The memory BIST runs a March C- on every memory in two sessions and finishes within 12,000 ``core_clk`` periods, the specification's limit. The interface description, section Memory BIST, gives the algorithm. Bit m of ``BIST_FAIL`` is 1 when memory m failed, and ``STATUS.BIST_PASS`` is 1 when BIST has finished and all nine passed.

===================  ==========================================  =========  ======================================
``BIST_FAIL`` bit    Memory                                      Session    Accesses, rising edges after release
===================  ==========================================  =========  ======================================
4 to 7               ``u_profile_ram0`` to ``u_profile_ram3``    first      14 to 5,133
8                    ``u_row_ram``                               first      14 to 5,133
0 to 3               ``u_strip_ram0`` to ``u_strip_ram3``        second     5,135 to 10,254
===================  ==========================================  =========  ======================================

The edges count from the release of ``rst_n`` in a BIST started from the pins, the first rising edge after the release as the first, and ``bist_done`` rises at the 10,260th. Each session accesses its memories at every edge of its span, and the other session's memories are idle with their clocks stopped, so BIST stays within the same 18 mV a rail of dynamic droop as the workload, and a BIST at full speed with the supply at the low end of its tolerance judges the memories as the specification intends (section Power integrity). BIST needs no repeat at nominal supply.

To run BIST from the pins:

1. Set ``test_mode`` = 1 and ``scan_en`` = 0, and hold ``rst_n`` low for at least 100 ns with ``core_clk`` running at up to 120 MHz. Hold ``spi_cs_n`` high and ``spi_sclk``, ``spi_mosi`` and the link inputs low.
2. Release ``rst_n`` between two rising edges of ``core_clk``. BIST starts at the third rising edge after the release.
3. Wait for ``bist_done`` to rise, at the 10,260th rising edge after the release. It is a level and stays high until the next BIST or reset.
4. Keep ``rst_n`` high, because a chip reset clears the result, and set ``test_mode`` = 0. The result and ``bist_done`` are kept. Keep ``spi_cs_n`` high for at least 50 ns after ``test_mode`` falls, so that the SPI logic is reset on its own clock before the first frame.
5. Read ``BIST_FAIL`` (0x05) and ``STATUS`` (0x02) over SPI.

The result must be read in func mode, because in test mode the SPI logic runs on ``core_clk``. In that mode the SPI frame logic is reset by ``rst_n`` alone and shifts ``spi_mosi`` in on ``core_clk``. With ``spi_mosi`` held low, the only frame it can assemble is a write to the read-only ``ID`` register, which changes nothing.

To run BIST over SPI in func mode, with the chip idle and both FIFOs empty, write 0x0024 to ``IRQ_ENABLE`` (``BIST_DONE`` and ``REFUSED``) and 0x0004 to ``COMMAND`` (``COMMAND.BIST``). Wait for the ``BIST_DONE`` interrupt or for ``bist_done``, which rises exactly 10,257 ``core_clk`` periods after the run starts (interface description, section Memory BIST), and read ``BIST_FAIL`` and ``STATUS.BIST_PASS``. The command is refused unless the chip is idle and both FIFOs are empty. While BIST runs, ``li_ready`` is low and passes are refused. BIST overwrites every memory, so profiles and strip data are lost.

``scripts/bist_fault_sim.py`` holds one output bit of each memory stuck in turn, and in one memory of each session a fault on the reads of word 0 and one on only the last read of word 511, and checks that BIST flags exactly that memory, started from the pins and over SPI, that the next BIST passes, and that each memory is accessed and clocked only in its own session. It runs on the RTL and on the routed netlist in ``make check``, and on the routed netlist in ``make signoff``.

Scan replaces every functional flop, and the 102 spare flops stay out of the chains. In test mode the clock multiplexers put every flop on ``core_clk`` and bypass the inverted link and SPI clocks, so every chain shifts on the rising edge of one clock. The analysis and rotation clock gates and the gates of seldom-changing registers and of the datapath are open while ``scan_en`` is high. In capture those follow their functional enables, so a register behind a closed gate keeps its shifted value. Every reset synchronizer passes ``rst_n`` straight through. Hold ``rst_n`` high while you shift and capture, because ``rst_n`` low clears every flop at once, and change it only between clock pulses.

===================  =============  ===========  ============================
Step                 ``test_mode``  ``scan_en``  ``core_clk``
===================  =============  ===========  ============================
shift                1              1            scan clock, 25 MHz (40 ns)
capture (bist mode)  1              0            up to 120 MHz
===================  =============  ===========  ============================

Change ``scan_en`` while ``core_clk`` is low, at least 10 ns before the next rising edge of ``core_clk``, after the last shift as after the last capture. At 120 MHz this is longer than a period, so leave a dead time before the first capture edge. On the routed chip of release 1.7 the pin, its buffer tree and the setup of the scan and test enables take up to 9.21 ns at the slow corner (run R31).

Chain i runs from ``li_data[i]`` to ``lo_data[i]``. The lengths below come from ``build/deskew/scan_chains.txt`` of run R5 (commit f422c5d), which holds the order of every chain from scan in to scan out, and ``python3 scripts/check_floorplan.py --placed build/deskew/detail_place.def`` reports the same lengths for that build. They change with each synthesis, so take them from the build that you test.

=====  ================  ================  =====
Chain  Scan in           Scan out          Flops
=====  ================  ================  =====
0      ``li_data[0]``    ``lo_data[0]``    917
1      ``li_data[1]``    ``lo_data[1]``    916
2      ``li_data[2]``    ``lo_data[2]``    916
3      ``li_data[3]``    ``lo_data[3]``    916
4      ``li_data[4]``    ``lo_data[4]``    913
5      ``li_data[5]``    ``lo_data[5]``    912
6      ``li_data[6]``    ``lo_data[6]``    915
7      ``li_data[7]``    ``lo_data[7]``    916
=====  ================  ================  =====

The eight chains hold all 7,321 flops. ``scripts/scan_shift_sim.py`` writes the stitched netlist of the placed design (``build/deskew/scan_stitch.def``) out as Verilog, shifts random bits into every chain at 25 MHz for twice the longest chain plus 64 cycles, and checks that each chain unloads them unchanged. It runs in ``make check`` and ``make signoff``. On the R5 build it passed with 1,898 shifts through chains of 912 to 917 flops.

Power integrity
---------------

The cells are timed at 1.08 V, so the supply may fall 120 mV below its nominal 1.20 V before timing fails. The specification's section Power integrity shares that margin out and gives the estimate in full.

Board and package
~~~~~~~~~~~~~~~~~

These are requirements on the board and the package, not properties of the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - core supply at the package's ``VDD`` and ``VSS`` pins
     - 1.20 V +-1% (1.188 to 1.212 V), regulator accuracy and ripple included
   * - each of the four core supply pairs (``u_pad_vdd0`` to ``u_pad_vdd3`` with ``u_pad_vss0`` to ``u_pad_vss3``), bond wires and package together
     - at most 1.0 nH of loop inductance and 0.1 ohm of loop resistance

The budget below holds with those values. Each 1% of wider board tolerance takes 6 mV a rail from the dynamic droop budget, so a board at +-2% leaves 12 mV a rail against the estimate's 16.1 mV. A package with more inductance lowers the resonance of the die and the package and raises the droop, and the estimate must then be run again with that package (``DROOP_OPTIONS="--package-nh L --package-ohm R"``).

Budget and estimate
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Share of 120 mV
     - ``VDD`` - ``VSS``
     - Each rail
   * - board tolerance (+-1%)
     - 12 mV
     - 6 mV
   * - static drop at its limit (3% a rail)
     - 72 mV
     - 36 mV
   * - dynamic droop
     - 36 mV
     - 18 mV

``make check-droop`` runs the estimate on the routed build after sign-off and ``make check-bist-ir``. ``make signoff`` runs it with two more runs that must fail: one leaves the decap out, and one runs BIST on the release 1.3 schedule, all nine memories at once. It traces which clock gates open and which memories are accessed in every cycle of the workload (138,110 cycles) and of the bench's BIST run (five BISTs), takes each instance's charge from the power tool's table, the clock charge from the extracted clock nets and the timing views, and each memory access from the macro's timing view. The capacitance comes from AC analyses of the kit's transistor netlists in ngspice. A lumped model of the grid, one node for each of 24 x 8 tiles of 130 x 141.75 um, with the four supply pairs through the package, is solved in ngspice over each tile's worst cycle and the 64 cycles before it. The check fails where a tile droops more than 16.2 mV a rail below its static level, in the workload or in BIST, which is the 18 mV budget less the design margin of 1.8 mV that the specification keeps for the error of a first-order estimate, and it reports the budget's judgment beside the margin's. It fails unless each traced BIST gives every memory the 2,560 reads and 2,560 writes of one March C-. For each window within 2 mV of the budget it prints what opens, closes, starts or stops, and how much of the worst tile's droop is the package's response to the whole core.

The estimate is first order and not a dynamic voltage-drop analysis of the layout, which no tool on this machine performs. It leaves out the rails' resistance inside a tile, the grid's inductance, glitches, coupling capacitance, the periphery of the memories and the pads' own supplies, and it takes each cell's capacitance in one state. In BIST it takes each session's data charge from sign-off's power table over a window of that session, which ``make check-bist-ir`` writes.

Run R22 gave these figures on the release 1.5 layout, beside those of runs R15 (release 1.4), R13 (release 1.3) and R11 (release 1.2, the same estimate on its layout and tables). The BIST figures of releases 1.2 and 1.3 come from an estimate with every memory written and every gate open in every cycle; the release 1.3 layout with the bench's BIST trace of its own schedule reads 25.7 mV (run record of the BIST schedules).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - worst tile of the workload, each rail
     - 38.8 mV (x15y7, rotation pass)
     - 17.6 mV (x10y0, under the profile memories as the analysis pass clears them)
     - 17.7 mV (x10y0, the same cycles)
     - 16.1 mV (x15y7, rotation pass)
   * - worst tile of BIST, each rail
     - 93.9 mV (not judged)
     - 32.3 mV (not judged)
     - 16.4 mV (x7y0, the start of a BIST by command with the SPI register gates open)
     - 14.8 mV (x0y0, a BIST by command, with its own data charge)
   * - capacitance between the supplies
     - 791 pF
     - 3,496 pF: decap 2,705, memories' own cells 636, held nets 85, idle cells 38, grid 33
     - 3,499 pF: decap 2,706, memories' own cells 636, held nets 86, idle cells 38, grid 33
     - 3,471 pF: decap 2,678, memories' own cells 636, held nets 86, idle cells 39, grid 33
   * - resonance of die and package
     - 358 MHz
     - 170 MHz
     - 170 MHz
     - 171 MHz
   * - mean charge of the core a cycle on the workload
     - 105.6 pC (12.7 mA)
     - 105.6 pC (12.7 mA)
     - 106.5 pC (12.8 mA)
     - 112.6 pC (13.5 mA)

Release 1.5 clears the profiles one memory a cycle, so the workload's worst window moves to the rotation pass, where the vertical shear reads three strip memories in one cycle of every four, and BIST, which no longer clocks the idle datapath or toggles the memories' data pins, falls by 1.6 mV. The release 1.4 figures above took BIST's data charge at the workload's mean, and with its own they read 16.6 mV. In release 1.4 the workload's worst tile lay under a memory and held no logic, so its 0.1 mV rise from release 1.3 came from the rest of the core: the root clock tree that the layout flow built again for the changed netlist carries 14.2 pC an edge against 13.2 pC, and the clock power on the workload rose from 4.44 to 4.61 mW.

BIST draws more power than the workload, so its static drop is a figure of its own. ``make check-bist-ir`` runs sign-off's power and drop analyses, with the same layout, corner and supply pads, over a window inside each session of the first BIST of the bench's ``bist`` run, and fails above the specification's 3% a rail. On the release 1.5 layout (run R22) the first session draws 46.8 mW and drops 0.41% (4.93 mV), the second 44.2 mW and 0.57% (6.85 mV), against 58.6 and 62.0 mW on release 1.4, and 0.19% on the workload. It runs in ``make signoff`` and takes about 15 minutes.

``build/signoff/droop/droop.csv`` lists every tile with its charge, capacitance by source and the droop of the workload and of BIST, ``runs/droop.png`` maps the workload's and ``runs/bist_droop.png`` BIST's.

Decap
~~~~~

The decap stage (``flow/decap.tcl``) runs after global routing and before detailed routing, so that the router keeps clear of the decap's Metal1. It fills the free sites of the rows with ``sg13g2_decap_8`` and ``sg13g2_decap_4``, first around the clock tree and the clock gates, then in the rows with most registers, then in the link band along the north edge, then everywhere else. It keeps one plain fill site beside every spare cell and every revision tie, and puts no decap in a memory's halo or a placement blockage. Decap is base-layer content: a metal-only change never moves or removes it, and the frozen-layer check compares it with the base. ``runs/decap.png`` shows where it stands.

From release 1.6 the repair stage after detailed routing (``flow/repair.tcl``) may take decap out where a new or resized cell needs its sites, nearest first. It never takes a spare, a revision tie or the fill beside them, nor decap in a tile whose last droop estimate lies within 0.5 mV of the margin line, and it takes at most 2% of a tile's decap. It records every decap it takes out, with its capacitance and droop tile, in ``build/deskew/repair_decap.csv``, and ``runs/decap.png`` marks them in magenta. If your integration needs a late timing repair, run it there, so that the droop estimate judges the layout with the decap that is left.

.. list-table::
   :header-rows: 1

   * - Region
     - ``decap_8``
     - ``decap_4``
     - Area (um2)
     - Capacitance at 1.20 V (pF)
   * - around the clock tree and gates (10 um)
     - 5,912
     - 2,674
     - 94,494
     - 257.6
   * - busy rows (the quarter of rows with most registers per um)
     - 8,904
     - 1,269
     - 122,298
     - 338.5
   * - link band (60 um under the north edge)
     - 13,492
     - 102
     - 172,099
     - 480.3
   * - rest of the rows
     - 46,649
     - 4,564
     - 625,603
     - 1,736.0
   * - total
     - 74,957
     - 8,609
     - 1,014,495
     - 2,812.2

These are the figures of the release 1.5 layout (run R22). They leak about 0.063 mW on the workload at the typical corner, 0.23% of the chip's 27.11 mW, and about four times as much at the fast corner. 49,970 um2 of free sites, too short for a ``decap_4``, hold plain fill cells.

Engineering changes
-------------------

Every release from 1.2 on can be revised by a change of the metal and via masks alone. The specification's section Engineering changes gives the plan. Frozen are every layer but ``Metal1`` to ``Metal5``, ``TopMetal1``, ``TopMetal2`` and their vias, that is the wells, ``Activ``, ``GatPoly``, the implants, ``Cont``, their fill, the recognition layers and the seal ring. A revision therefore uses only cells that are already placed.

Spare cells stand in 57 groups of 17 in release 1.9 (51 up to release 1.8), named ``spare_gNN_<cell>_<k>``, with their tie cells ``spare_gNN_tie_<k>``. Each group holds two ``inv_2``, two ``buf_2``, one ``dlygate4sd3_1``, two ``nand2_1``, two ``nor2_1``, one each of ``a22oi_1``, ``o21ai_1``, ``a21oi_1``, ``xor2_1`` and ``mux2_1``, two ``sdfrbpq_1`` and one ``antennanp`` diode. Every logic cell lies within 250 um, in x plus y, of a group. Every spare input is tied low, every output is open, and the spare flops sit in reset outside the chains. The spare cell stage's log (``build/deskew/logs/spares.log``) lists each group with its place, and ``runs/spares.png``, drawn from the placed layout of the release build, marks the groups in red and the revision ties in blue.

``REVISION`` (0x06) reads the metal revision in bits 7:0, 0 in release 1.2, and from release 1.5 the number of the set of base layers in bits 15:8 (``BASE_LAYERS``, 5 in release 1.5 and 6 in releases 1.6 and 1.7), which a metal-only change leaves. Each of its eight bits is drawn as a tie-high and a tie-low cell side by side (``u_core.u_revision.gen_bit[i].u_tie.u_high`` and ``u_low``), and the bit's net runs from the tie of its value. ``ID`` does not change with a revision, so firmware tells the parts apart by ``REVISION``.

To make a metal-only revision:

1. Write one script for each change under ``eco/``, with the named edits ``eco_use_spare``, ``eco_create_net``, ``eco_connect``, ``eco_disconnect`` and ``eco_revision_bit``, and ``eco_pin_net`` to find a net by a pin. Raise ``REVISION`` with ``eco_revision_bit``. A change that fixes logic must also change the RTL. The RTL describes the newest metal revision, and the layout flow builds the base layers from it with the define ``DESKEW_REVISION_0``, as the specification's section Metal revision flow describes.
2. Run ``make eco ECO_SCRIPTS="eco/a.tcl eco/b.tcl" ECO_REVISION=N`` on the routed base in ``build/deskew``, or ``make revised``, which builds the base first if it is not built. The changed layout goes to ``build/deskew_eco``: the routed database, DEF, netlist, parasitics and GDS, and the synthesis of the RTL at revision N. The stage stops on an input that the change leaves open, and reports the hold and setup paths through each changed pin at both corners before and after.
3. Check the changed layout: ``make check-eco-frozen`` compares its frozen layers with the base's and must print ``FROZEN LAYERS PASS``, ``make check-eco-equiv`` proves its netlist equal to the RTL at revision N, and ``make check-eco-bench`` runs the ``spi``, ``saturation`` and ``bist`` tests on its netlist with ``+revision=N``.
4. Run sign-off on it in a folder of its own: ``signoff run signoff/deskew.toml -D build=build/deskew_eco --only slack,drc,lvs,antenna --out build/signoff/eco``, and the strict antenna deck with ``make check-antenna-strict BUILD=build/deskew_eco STRICT_ANTENNA=build/signoff/eco_antenna``.

A test program made from the base netlist fails on a revised part, because it captures ``REVISION`` and any logic that the change touched. Make the patterns of a revision from its own netlist.

The stage was run on release 1.2 and again on release 1.3, each time with revision 1 and a spare delay cell on the worst hold path of its sign-off (runs R12 and R14, runs/eco_r12.rst and runs/eco_r14.rst). A change adds and removes no cell, so it leaves the decap in place, and the frozen-layer check compares the decap's base layers and the frozen layers' text labels with the base. The test changes of runs R12 to R26 were not run through the droop estimate again, since the spare that each took draws the charge of one more net. Release 1.7 runs every check of the project, the estimate included, on its revised layout.

Metal revisions 1 and 2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 is metal revision 1 of release 1.6's base layers, and release 1.8 is metal revision 2 of the same base layers. Their ``REVISION`` reads 0x0601 and 0x0602 (``BASE_LAYERS`` 6, metal revision 1 or 2), where release 1.6 reads 0x0600, and ``ID`` stays 0xD5C2. Release 1.9 is metal revision 2 on base layers of set 7, built from release 1.6's design with the pad ring of section Pads, and reads 0x0702. Read ``REVISION`` to tell them apart, because ``ID`` is the same on all four. Revision 2 holds everything of revision 1 that this section gives, and changes one pin more (see the last paragraph).

Nothing changes at the pins. The pads, their order and positions, the bond pads and the outline are those of the base layers, release 1.6's for releases 1.7 and 1.8 and set 7's for release 1.9, and sign-off's frozen check holds the revised chip to them. Every cell, fill and decap stays in its place, and the change is drawn in metal with spare cells. The timing views do change, because the new wires load the nets that they join and bit 0 of the register file's answer register has one more gate before it. Take the hand-off views of each revision from its own build, not those of release 1.6.

In the registers, revision 1 adds ``SATURATION`` at 0x07. Its bit 0 (``ANY``) is set when a bin of an analysis pass saturates and cleared when an ANALYSIS command is accepted, as the interface description gives in its sections Registers and Analysis pass. On release 1.6 and every earlier release 0x07 is undefined and reads 0. Every other register reads and behaves as in release 1.6.

The flag's register is one of the spare scan flip-flops. The change stage clocks it from the core clock at a leaf that no clock gate stops, resets it from the core reset and stitches it into the chain of its nearest scan flip-flop, just ahead of that flop. In release 1.7 that is chain 5, which grows from 914 to 915 flops, with the flag (``spare_g14_sdfrbpq_1_0``) just ahead of ``u_core.u_strip_ram2.din_q[1]``, and the other seven chains are unchanged. In release 1.9 it is chain 6, which grows from 918 to 919 flops, with the flag (``spare_g12_sdfrbpq_1_0``) just ahead of ``u_core.u_regfile.tan[231]``. ``build/deskew_eco/scan_chains.txt`` gives the order of every chain of the revised chip, from which its test patterns must be made.

BIST is unchanged: the same memories in the same sessions, and the same lengths, 10,260 rising edges from the pins and 10,257 periods from ``COMMAND.BIST``.

Revision 2 clears the ``li_ready`` register with the input FIFO's write-side reset, in place of the link reset alone, so ``li_ready`` falls as soon as any reset of the FIFO is asserted, whether ``li_clk`` runs or not (see the interface description, Revision). The change moves the register's reset pin from a branch of the link reset tree to the branch of the write-side reset tree nearest to it. It takes no spare, so the spares, the scan chains and their order are those of revision 1. The buffer that drove the old branch stays in place with its output unloaded. Take the hand-off views of revision 2 from its own build.
