Deskew coprocessor interface
============================

The deskew coprocessor takes a page from the printer SoC over a 12-bit double data rate input link, measures its skew in an analysis pass and rotates it in a rotation pass, returning the rotated strips over a matching output link. You control it over SPI. This page gives everything that is visible at the pins and in the registers. Figures that the testbench checks are given here once.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Function
   * - ``li_clk``
     - in
     - input link clock from the SoC, 50 MHz, free running (see `Link clock`_)
   * - ``li_data[11:0]``
     - in
     - input pixel, double data rate; scan inputs 7:0 in test mode
   * - ``li_valid``, ``li_line``, ``li_page``
     - in
     - pixel valid, first pixel of a line, first pixel of a page or strip
   * - ``li_ready``
     - out
     - the chip can accept pixels
   * - ``lo_clk``
     - out
     - ``li_clk`` returned with the output data
   * - ``lo_data[11:0]``
     - out
     - output pixel, double data rate; scan outputs 7:0 in test mode
   * - ``lo_valid``, ``lo_line``, ``lo_page``
     - out
     - as for the input link
   * - ``lo_ready``
     - in
     - the SoC can accept pixels
   * - ``core_clk``
     - in
     - core clock, 120 MHz; scan clock, 25 MHz, in shift mode
   * - ``rst_n``
     - in
     - chip reset, active low, asynchronous
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - SPI mode 0, up to 20 MHz
   * - ``spi_miso``
     - out
     - SPI data out, driven low while ``spi_cs_n`` is high
   * - ``irq``
     - out
     - interrupt, active high, level
   * - ``test_mode``, ``scan_en``
     - in
     - mode select, both low in normal operation
   * - ``bist_done``
     - out
     - memory BIST has finished

Pixels
------

A pixel is 24 bits: red in 23:16, green in 15:8 and blue in 7:0.

Input link
----------

The SoC launches each pixel over one period of ``li_clk``. Pixel n is sampled at two edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Sampled
   * - rising edge R(n)
     - ``li_data`` as pixel bits 23:12, and ``li_valid``, ``li_line``, ``li_page``
   * - the falling edge F(n) that follows R(n)
     - ``li_data`` as pixel bits 11:0

Data is valid from 3 ns before to 2 ns after the edge that samples it. The SoC therefore changes ``li_data`` between edges, and ``li_valid`` once a period, between F(n) and R(n+1). Two consecutive pixels 0xABCDEF and 0x123456 look like this (``-`` marks a change)::

   li_clk     __/~~~~~~~~\________/~~~~~~~~\________/~~~
   li_data    ABC  -  DEF   -    123   -   456   -
   li_valid   1           -      1             -
   sampled    R(0): ABC  F(0): DEF  R(1): 123  F(1): 456

A pixel is transferred at R(n) when ``li_valid`` is 1. The chip holds ``li_ready`` high while its 16-entry input FIFO has room for at least 10 more pixels beyond those already captured and not yet written. After ``li_ready`` falls, the SoC may send at most 8 more pixels, counted in ``li_clk`` periods from the first rising edge at which it could see the low level. After a chip, core or link reset or a protocol error, send the first pixel of the next pass only after a rising edge of ``li_clk`` at which ``li_ready`` is high, because a pixel that arrives while the input FIFO is in reset is dropped without setting ``LINK_OVERRUN``. A reading of ``li_ready`` from before ``li_clk`` stopped does not count. The chip drops a pixel that arrives with its input FIFO full and sets ``STATUS.LINK_OVERRUN``.

``li_line`` marks the first pixel of each line (of each strip row in the rotation pass), and ``li_page`` marks the first pixel of a page (of each strip). ``li_page`` is only valid together with ``li_line``.

Output link
-----------

The chip returns ``li_clk`` as ``lo_clk`` and launches each output pixel edge-aligned to it: bits 23:12 and ``lo_valid``, ``lo_line``, ``lo_page`` change within 1.5 ns of the rising edge of ``lo_clk``, and bits 11:0 within 1.5 ns of the falling edge that follows. The SoC samples with its own delay. The chip sends a pixel in each ``lo_clk`` period in which it has one and has seen ``lo_ready`` high. After ``lo_ready`` falls at the pin, the chip sends at most 8 more pixels. While the link side of the chip is in reset, ``lo_clk`` is held low and ``lo_valid`` is 0. A core reset alone leaves ``lo_clk`` running.

Link clock
----------

``li_clk`` must run without a break from before ``rst_n`` is released until the SoC has taken the last output pixel of a rotation pass. It may then stop, and start again before the next pass, with no reset. The output link, and the link side of both FIFOs, run on it. While ``li_clk`` is stopped the chip can neither take nor return pixels, and ``lo_ready`` is not seen.

SPI
---

SPI runs in mode 0 (``spi_sclk`` idle low, ``spi_mosi`` sampled on the rising edge, ``spi_miso`` changed on the falling edge), most significant bit first. Every frame begins with a command byte: bit 7 is 1 for a read and 0 for a write, and bits 6:0 are the register address.

- Write: the command byte, then 16 data bits. The register is written after the 24th rising edge of ``spi_sclk``. Further bits in the same frame are ignored.
- Read: the command byte, 8 dummy clocks, then 16 data bits on ``spi_miso``, which changes after each falling edge of ``spi_sclk`` and is valid 15 ns after it. The register is read once, after the 8th rising edge.

``spi_cs_n`` must be high for at least 50 ns between frames, and high with ``spi_sclk`` low from before ``rst_n`` falls until after it rises, because the SPI logic's reset from ``rst_n`` is not synchronized to ``spi_sclk``. A frame that ends before its 24th rising edge (write) or its 8th (read) has no effect. A write that is complete is carried out even when ``spi_cs_n`` rises at once after the last edge: its address and data are held in registers that only ``rst_n`` clears, until the core has taken them, which takes at most 6 ``core_clk`` periods.

Registers
---------

Registers are 16 bits wide. Bits outside a register's fields read 0, and so does ``COMMAND``. Reads of undefined addresses return 0, and writes to them are ignored. Writes to read-only registers are ignored. W1C bits are cleared by writing 1. Configuration registers are those from ``LINE_PIXELS`` to ``COEF_DATA`` and the ``TAN`` registers. They may only be changed while the chip is idle (``STATUS.BUSY`` = 0), except the strip start registers. ``IRQ_STATUS`` and ``IRQ_ENABLE`` may be written at any time.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0xD5C0 + ``TAPS``
     - chip identifier, low 4 bits give ``TAPS``
   * - 0x01
     - ``COMMAND``
     - WO
     - 0
     - 0 ANALYSIS, 1 ROTATION, 2 BIST, 3 CORE_RESET, 4 LINK_RESET (each bit starts its action when written as 1)
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0020
     - 0 BUSY, 1 ANALYSIS (an analysis pass is running), 2 ROTATION (a rotation pass is running), 3 BIST_RUNNING, 4 BIST_PASS (all macros passed the last BIST), 5 LINK_READY (both FIFOs out of reset; 0 while they are in reset, so the value is 0 during and just after any reset), 6 LINK_OVERRUN, 7 PROTOCOL
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ANALYSIS_DONE, 1 ROTATION_DONE, 2 BIST_DONE, 3 STRIP_TAKEN, 4 ABORTED, 5 REFUSED, 6 PROTOCOL_ERROR, 7 LINK_OVERRUN
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - as ``IRQ_STATUS``; ``irq`` = OR of (status AND enable)
   * - 0x05
     - ``BIST_FAIL``
     - RO
     - 0
     - bit m is 1 if macro m failed the last BIST (see `Memory BIST`_)
   * - 0x06
     - ``REVISION``
     - RO
     - see text
     - 15:8 BASE_LAYERS, number of the set of base layers, 7:0 metal revision of the layout (see `Revision`_)
   * - 0x07
     - ``SATURATION``
     - RO
     - 0
     - 0 ANY, a bin saturated in the current or the last analysis pass (see `Analysis pass`_); metal revision 1 and later
   * - 0x08
     - ``LINE_PIXELS``
     - RW
     - 4960
     - 13:0, pixels per line in the analysis pass, 16 to 8192
   * - 0x09
     - ``PAGE_LINES``
     - RW
     - 7016
     - 13:0, lines per page in the analysis pass, 16 to 16383
   * - 0x0A
     - ``THRESHOLD``
     - RW
     - 128
     - 7:0, a pixel is dark when its luma is below this value
   * - 0x0B
     - ``BIN_OFFSET``
     - RW
     - 36
     - 8:0, added to every bin index
   * - 0x10
     - ``STRIP_ROWS``
     - RW
     - 64
     - 13:0, rows in each input strip, 32 to 16383
   * - 0x11
     - ``STRIP_COUNT``
     - RW
     - 1
     - 7:0, strips in the rotation pass, 1 to 255
   * - 0x12, 0x13
     - ``STEP1_LO``, ``STEP1_HI``
     - RW
     - 0
     - first horizontal shear step, Q12.20
   * - 0x14, 0x15
     - ``STEP2_LO``, ``STEP2_HI``
     - RW
     - 0
     - vertical shear step, Q12.20
   * - 0x16, 0x17
     - ``STEP3_LO``, ``STEP3_HI``
     - RW
     - 0
     - second horizontal shear step, Q12.20
   * - 0x18, 0x19
     - ``START1_LO``, ``START1_HI``
     - RW
     - 0
     - first horizontal shear start for the next strip, Q12.20
   * - 0x1A, 0x1B
     - ``START2_LO``, ``START2_HI``
     - RW
     - 0
     - vertical shear start for the next strip, Q12.20
   * - 0x1C, 0x1D
     - ``START3_LO``, ``START3_HI``
     - RW
     - 0
     - second horizontal shear start for the next strip, Q12.20
   * - 0x20
     - ``COEF_INDEX``
     - RW
     - 0
     - 7:3 phase, 2:0 tap; the next ``COEF_DATA`` access uses it
   * - 0x21
     - ``COEF_DATA``
     - RW
     - see text
     - 8:0, signed coefficient at ``COEF_INDEX``; a write increments ``COEF_INDEX`` by one tap, wrapping from tap ``TAPS`` - 1 to tap 0 of the next phase
   * - 0x30
     - ``PEAK``
     - RO
     - 0
     - 3:0, angle index with the highest score
   * - 0x31 to 0x34
     - ``SCORE_PREV0`` to ``SCORE_PREV3``
     - RO
     - 0
     - score of angle ``PEAK`` - 1, bits 15:0 at 0x31 up to 50:48 at 0x34; 0 when ``PEAK`` is 0
   * - 0x35 to 0x38
     - ``SCORE_PEAK0`` to ``SCORE_PEAK3``
     - RO
     - 0
     - score of angle ``PEAK``
   * - 0x39 to 0x3C
     - ``SCORE_NEXT0`` to ``SCORE_NEXT3``
     - RO
     - 0
     - score of angle ``PEAK`` + 1; 0 when ``PEAK`` is 15
   * - 0x40 to 0x4F
     - ``TAN0`` to ``TAN15``
     - RW
     - see text
     - signed tangent of angle a, Q0.16

A 32-bit register pair takes effect as a whole: writing ``_LO`` stores the low half in a holding register, and writing ``_HI`` updates all 32 bits. Each pair has a holding register of its own, which a ``_HI`` write leaves as it is. Reads return the halves of the value in effect, never the holding register.

``COEF_DATA`` reads return the 9-bit field at ``COEF_INDEX``, not sign-extended, and do not move the index. A tap field of ``TAPS`` or more addresses no coefficient: a write there is ignored but still steps the index to tap 0 of the next phase, and a read returns 0. The index wraps from phase 31 to phase 0.

The ``TAN`` registers reset to the tangents of 16 angles spaced evenly over ±4 degrees, angle a = -4 + 8a/15 degrees, as round(tan x 65536). The model's ``tan_table`` gives the 16 values. The coefficients reset to nearest-neighbour interpolation: phase p < 16 has 128 at the centre tap c = (``TAPS`` - 1) / 2 (integer division) and 0 elsewhere, and phase p >= 16 has 128 at tap c + 1. The table is shared by all three shears.

Commands
--------

- ANALYSIS starts an analysis pass, ROTATION a rotation pass. Either is refused while the chip is busy or BIST runs. A refused command sets ``IRQ_STATUS.REFUSED`` and changes nothing else.
- BIST starts the memory BIST. It is refused unless the chip is idle and both FIFOs are empty. While pixels arrive, the FIFOs' state in the cycle in which the command is taken decides, so BIST may run or be refused.
- CORE_RESET resets the core pipeline (see `Resets`_). The registers keep their values.
- LINK_RESET resets the link side of the chip (see `Resets`_).

A command is also refused while a core or link reset is in progress. A new interrupt event sets its bit even in the cycle in which a W1C write clears it. ``STATUS.LINK_OVERRUN`` and ``STATUS.PROTOCOL`` stay set until the next pass is accepted, and ``STATUS.BUSY`` covers passes only, not BIST.

Writing 1 to two command bits at once carries out only the lowest of them and sets ``REFUSED``, except that CORE_RESET and LINK_RESET may be written together.

Analysis pass
-------------

After ANALYSIS, the chip first clears its profiles, one word of one profile memory in each core cycle, which takes 2,048 core cycles (512 up to release 1.4, which wrote all four memories in each cycle). It then takes one page of ``PAGE_LINES`` lines of ``LINE_PIXELS`` pixels. You may start the stream at once: pixels sent during the clear wait in the input FIFO, and ``li_ready`` holds the stream while it is full, so the page starts to flow about 17 us after the command. The first pixel must carry ``li_page`` and ``li_line``, and the first pixel of every later line ``li_line`` alone.

1. Luma: Y = (77 R + 150 G + 29 B + 128) >> 8. A pixel is dark when Y < ``THRESHOLD``.
2. Blocks: pixel (x, y) belongs to block (bx, by) = (x >> 4, y >> 4). Its count is the number of dark pixels in it, 0 to 256. A partial block at the right or bottom edge counts the pixels that exist.
3. Bins: for each angle a from 0 to 15, a block adds its count to bin b(a) = by + ((bx x TAN[a] + 32768) >>> 16) + ``BIN_OFFSET``, where >>> is an arithmetic shift. A block whose b(a) is outside 0 to 511 adds nothing to profile a. A bin saturates at 65535: a count that would carry it past 65535 leaves it at 65535 and, from metal revision 1, sets ``SATURATION.ANY``.
4. Scores: for each angle, S = sum of its 512 bins and Q = sum of their squares (41 bits), and the score is 512 Q - S x S (51 bits, never negative).
5. ``PEAK`` is the angle with the highest score; on a tie, the lowest index. The chip then sets ``IRQ_STATUS.ANALYSIS_DONE``. ``PEAK`` and the scores change only when ``ANALYSIS_DONE`` is set, and an abandoned pass leaves them as they were.

A saturated bin flattens the variance of its profile, so the scores of a pass in which a bin saturated no longer measure that profile in full. From metal revision 1 (``REVISION`` 0x0601, see `Revision`_) ``SATURATION.ANY`` tells you so. It is set when a block's count c is added to a bin of any of the 16 profiles that holds v, with v + c > 65535. A bin that reaches exactly 65535 without a carry does not set it. It is cleared when an ANALYSIS command is accepted, at the edge that ends the first core cycle after the acceptance, while the pass opens its clock gates and before the profiles are cleared, so it reads 0 from the second core cycle after the acceptance. It therefore covers the analysis pass in progress or, after ``IRQ_STATUS.ANALYSIS_DONE``, the last one, until the next ANALYSIS is accepted. A chip reset clears it. A refused command, a rotation pass, BIST, CORE_RESET and LINK_RESET leave it as it is, and a write to it is ignored and changes no other register.

The flag is set at the core clock edge that ends the cycle in which the accumulator adds the saturating count. The profile memory stores that bin two edges later. A register read samples its register at one core clock edge. A read whose sampling edge is the edge at which the flag sets or clears returns the value from before that edge, and the next read returns the new value. A saturating add in the cycle of the clear is lost, because the clear wins. One in the cycle of the acceptance itself would set the flag for one cycle, until the clear. Neither can happen, since a pass is only accepted while the chip is idle and no bin is added while it is idle.

Rotation pass
-------------

After ROTATION the chip takes ``STRIP_COUNT`` strips. A strip is ``STRIP_ROWS`` rows of 128 pixels; the first pixel of each strip carries ``li_page`` and ``li_line``, and the first pixel of every other row ``li_line``. The chip returns ``STRIP_ROWS`` - 16 rows of 130 - 2 ``TAPS`` pixels for each strip, with ``lo_page`` on the first pixel of each output strip and ``lo_line`` on the first pixel of each output row.

Each shear applies the interpolation filter of ``TAPS`` taps. For phase p and input samples s(0) .. s(``TAPS`` - 1), the filter gives clamp((sum over t of C[p][t] x s(t) + 64) >>> 7) to 0 .. 255, for each colour channel.

Shear sums: each shear keeps a 32-bit two's complement sum in Q12.20 (12 integer bits including the sign, 20 fraction bits), which wraps modulo 2^32. Its phase is bits 19:15 of the sum, so the fraction is truncated.

1. The first horizontal shear gives row r (0 .. ``STRIP_ROWS`` - 1) of the strip, column j (0 .. 128 - ``TAPS``): h1[r][j] = filter(phase of D1(r); in[r][j .. j + ``TAPS`` - 1]), with D1(r) = START1 + r x STEP1.
2. The vertical shear gives output row r (0 .. ``STRIP_ROWS`` - 17) and column j of h1: v[r][j] = filter(phase of D2(j); h1[r + k(j)][j] .. h1[r + k(j) + ``TAPS`` - 1][j]), with D2(j) = START2 + j x STEP2 and k(j) = D2(j) >>> 20, the integer part. STEP2 must lie within ±1.0 (±2^20), because a pair of columns is filtered from ``TAPS`` + 1 rows, and k(j) must lie in 0 .. 16 - ``TAPS`` for every column; a k(j) outside it is clamped to that range and sets ``IRQ_STATUS.PROTOCOL_ERROR``.
3. The second horizontal shear gives output row r, column j (0 .. 129 - 2 ``TAPS``): out[r][j] = filter(phase of D3(r); v[r][j .. j + ``TAPS`` - 1]), with D3(r) = START3 + r x STEP3.

The SoC computes the same sums. It takes the integer part of each, by the same arithmetic shift, for its DMA addresses, so the chip and the SoC never disagree on the pixel that a phase belongs to.

Strip starts: each shear loads its sum from START1, START2 or START3 when the first pixel of a strip reaches it. The chip copies all three start registers when it takes the first pixel of a strip from its input FIFO, and then sets ``IRQ_STATUS.STRIP_TAKEN``. From then on you may write the start values of the next strip. The values must be written before the first pixel of the next strip is sent.

The SoC's side of a rotation by an angle theta (positive turns the page content counterclockwise as seen with rows running down) uses STEP1 = STEP3 = -tan(theta/2) and STEP2 = sin(theta) in Q12.20, and one page-wide sum per shear: P1(y) over source rows, P2(X) over the columns of the first shear's output and P3(Y) over output rows. Strip s begins at column X(s) = s (128 - 2 (``TAPS`` - 1)) of the first shear's output. Its first source row b(s) is the lowest integer part of P2 over the strip's 129 - ``TAPS`` columns, strip row r pixel i comes from source row b(s) + r, column X(s) + int P1(b(s) + r) + i, and output row r pixel j goes to column X(s) + j - int P3(r). The start values are START1 = P1(b(s)), START2 = P2(X(s)) - b(s) x 2^20 and START3 = P3(0). Because the chip's sums differ from the page's only by whole rows, the phases agree across every strip boundary. To straighten a page whose analysis gives ``PEAK`` = a, rotate it by theta = 4 - 8a/15 degrees.

A rotation pass ends when the last pixel of the last strip has left the output FIFO. The chip then sets ``IRQ_STATUS.ROTATION_DONE``.

Protocol errors
---------------

In either pass, a pixel whose ``li_line`` or ``li_page`` disagrees with the chip's own count of pixels and lines aborts the pass: the core pipeline is reset as by CORE_RESET, ``STATUS.PROTOCOL`` and ``IRQ_STATUS.PROTOCOL_ERROR`` are set, and the pixel is dropped. Pixels that arrive while no pass is running are taken and dropped, so the link never stalls. Pixels that follow the last pixel of a pass wait in the input FIFO until the pass has ended, and are then dropped. A pass takes pixels at most 6 ``core_clk`` periods after ``spi_cs_n`` rises at the end of the SPI frame that starts it (after the profiles are cleared, in the analysis pass), so the SoC starts sending after that time or after reading ``STATUS.BUSY``. A protocol error does not set ``IRQ_STATUS.ABORTED``, and a clamp of k(j) does not end the pass.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Minimum length
     - Resets
   * - chip
     - ``rst_n`` low
     - 100 ns, with ``li_clk`` and ``core_clk`` running
     - everything
   * - core
     - ``COMMAND.CORE_RESET``
     - 16 ``core_clk`` periods, made by the chip
     - pass control, all datapath units, both FIFOs (both sides); registers and BIST results are kept
   * - link
     - ``COMMAND.LINK_RESET``
     - 16 ``core_clk`` periods, made by the chip
     - input capture, output launch and both FIFOs (both sides)
   * - SPI
     - ``spi_cs_n`` high
     - 50 ns
     - the SPI bit counter and shift register; a completed write is kept

Every reset is asserted at once and released through a synchronizer in each clock domain that it reaches. Both FIFOs are reset on both sides by any of the first three resets. A FIFO accepts nothing until both of its sides are out of reset, so ``li_ready`` stays low until then. A core or link reset during a pass abandons the pass and sets ``IRQ_STATUS.ABORTED``. A link reset during a pass also resets the core pipeline, so no partial strip is left in the shears. After a chip, core or link reset, ``STATUS.LINK_READY`` and ``li_ready`` are 1 again within 10 ``li_clk`` periods, and you may then start a pass. With ``li_clk`` stopped, the FIFOs' link sides leave reset only when it runs again, so ``LINK_READY`` and ``li_ready`` stay 0 until then, and a pass accepted in the meantime runs once it does. The SPI logic leaves reset when ``spi_cs_n`` falls, half an ``spi_sclk`` period before the first rising edge.

Memory BIST
-----------

BIST runs a March C- on every memory: (w0) up; (r0, w1) up; (r1, w0) up; (r0, w1) down; (r1, w0) down; (r0) up, with solid data over all bits. The memories run in two sessions, one after the other, so that the core supply carries the accesses of half of them at a time. Each memory runs the whole March C- once in its session and is idle, with its clock stopped, in the other. BIST finishes within 12,000 ``core_clk`` periods and raises ``bist_done``, which stays high until the next BIST or reset. Memory m of ``BIST_FAIL`` is:

.. list-table::
   :header-rows: 1

   * - Bit
     - Memory
     - Session
   * - 0 to 3
     - ``u_strip_ram0`` to ``u_strip_ram3``
     - second
   * - 4 to 7
     - ``u_profile_ram0`` to ``u_profile_ram3``
     - first
   * - 8
     - ``u_row_ram``
     - first

Each session takes 5,120 ``core_clk`` periods, 10 accesses to each of 512 words, and one period lies between them. A fault in any memory sets its own bit, whichever session it runs in, and ``STATUS.BIST_PASS`` is set only if no bit is set. ``STATUS.BIST_RUNNING`` stays 1 from the start of the first session to the end of the second, and firmware sees no boundary between them.

BIST starts over SPI (``COMMAND.BIST``) or, with ``test_mode`` = 1 and ``scan_en`` = 0, two ``core_clk`` periods after ``rst_n`` is released. While it runs, ``li_ready`` is low, passes and a new ``COMMAND.BIST`` are refused. A core or link reset during BIST leaves it running, in either session, and it finishes at its normal time with its results. Only a chip reset stops it. BIST overwrites all memories, so profiles and strip data are lost.

The run takes a fixed number of cycles. Started from the pins, BIST starts at the third rising edge of ``core_clk`` after the release of ``rst_n``, and ``bist_done`` rises at the 10,260th, counting the first rising edge after the release as the first. Started by ``COMMAND.BIST``, ``bist_done`` falls as the run starts and rises exactly 10,257 ``core_clk`` periods after its fall, whatever the phase of the command. In the first BIST after a reset ``bist_done`` is already low. The run then starts at the sixth or seventh rising edge of ``core_clk`` after the 24th rising edge of ``spi_sclk`` of the command, and ``bist_done`` rises 10,257 periods after that edge. A BIST from the pins also sets ``IRQ_STATUS.BIST_DONE``. Each BIST clears the results of the one before as it starts, so that afterwards ``BIST_FAIL`` gives only the memories that failed this run, even if an earlier run failed others.

Revision
--------

``ID`` names the chip and its ``TAPS`` and never changes. You tell the parts apart by ``REVISION``, whose bits 15:8 (``BASE_LAYERS``) give the number of the set of base layers and bits 7:0 the metal revision of the layout. A change of metal and via masks alone leaves ``BASE_LAYERS`` as it is and counts the metal revision up by one. A new set of base layers takes the next ``BASE_LAYERS`` value. Built from a new design, it starts the metal revision again at 0. Built from the design of the set before it, its metal revision 0 is that design, and a metal revision drawn on it keeps the number of the change that it carries, so that the same metal revision does the same on both sets. Writes to ``REVISION`` are ignored.

Up to release 1.6 every release had its own set of base layers, numbered from 0 at release 1.0, so release 1.5 reads ``BASE_LAYERS`` 5 and release 1.6, whose repair after routing adds cells, reads 6. Release 1.7 is metal revision 1 of release 1.6's base layers. It keeps ``BASE_LAYERS`` 6 and reads ``REVISION`` 0x0601, where release 1.6 reads 0x0600. Release 1.8 is metal revision 2 of the same base layers and reads 0x0602. Release 1.9 is metal revision 2 of set 7, which is built from the design of set 6 with a new pad ring, and reads 0x0702. It behaves at the pins and in the registers as release 1.8 does, but for ``REVISION``. Releases 1.0 and 1.1 have no ``REVISION`` register and read 0 at address 0x06, as at any undefined address. Releases 1.2 to 1.4 give the metal revision alone and read 0 in bits 15:8. The registers therefore do not tell releases 1.0 to 1.4 apart.

Release 1.7 adds ``SATURATION`` at address 0x07. On every earlier release, release 1.6 at metal revision 0 included, 0x07 is undefined and reads 0, so a 0 there does not show that no bin saturated. Read ``REVISION`` first, and use ``SATURATION`` only on a part that reads ``BASE_LAYERS`` 6 or 7 with a metal revision of 1 or more. Apart from ``REVISION`` and ``SATURATION``, release 1.7 behaves at the pins and in the registers as release 1.6 does.

Release 1.8 holds ``li_ready`` low from the moment any reset of the input FIFO is asserted, as `Resets`_ gives. Up to release 1.7, ``li_ready`` falls only at the next rising edge of ``li_clk``. A core reset while ``li_clk`` is stopped then leaves ``li_ready`` at its level from before the stop, and the pixel that the SoC sends on that level after the restart is lost without ``LINK_OVERRUN``. On those releases, keep ``li_clk`` running through a core reset until ``li_ready`` is high again.

.. list-table::
   :header-rows: 1

   * - Release
     - ID
     - REVISION as built
   * - 1.0
     - 0xD5C2
     - 0x0000
   * - 1.1
     - 0xD5C2
     - 0x0000
   * - 1.2
     - 0xD5C2
     - 0x0000
   * - 1.3
     - 0xD5C2
     - 0x0000
   * - 1.4
     - 0xD5C2
     - 0x0000
   * - 1.5
     - 0xD5C2
     - 0x0500
   * - 1.6
     - 0xD5C2
     - 0x0600
   * - 1.7
     - 0xD5C2
     - 0x0601
   * - 1.8
     - 0xD5C2
     - 0x0602
   * - 1.9
     - 0xD5C2
     - 0x0702

You find the length of a BIST run from ``BASE_LAYERS``, counted in rising edges of ``core_clk`` as in `Memory BIST`_:

.. list-table::
   :header-rows: 1

   * - ``BASE_LAYERS``
     - Releases
     - BIST from the pins
     - BIST from ``COMMAND.BIST``
   * - 0
     - 1.0 to 1.4
     - not given by the registers: 5,139 up to release 1.3, 10,260 on release 1.4
     - not given by the registers: 5,136 up to release 1.3, 10,257 on release 1.4
   * - 5
     - 1.5
     - 10,260
     - 10,257
   * - 6
     - 1.6, 1.7, 1.8
     - 10,260
     - 10,257
   * - 7
     - 1.9
     - 10,260
     - 10,257

On a part that reads ``BASE_LAYERS`` 0, wait for ``IRQ_STATUS.BIST_DONE`` or ``bist_done`` rather than counting cycles, which works on every release. A value that this table does not list belongs to a later set of base layers, whose interface description gives its lengths.

A tester tells release 1.4 from 1.3 in a BIST from the pins: at the 5,139th rising edge after the release ``bist_done`` is high on release 1.3 and still low on release 1.4.
