=======================
Langresse-STC interface
=======================

Langresse-STC takes both faces of a scanned sheet on a 16-bit DDR input bus,
returns the corrected faces on a matching output bus, and is set up and read
through an SPI target with one interrupt output. This guide gives what you see
at the pins and registers. The processing itself is defined in
*Langresse-STC specification*, section Processing.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 20 48

   * - Port
     - Dir
     - Clock
     - Function
   * - ``pix_in_data[15:0]``
     - in
     - ``pix_in_clk``, both edges
     - Input word. Bits 15:8 front pixel, bits 7:0 back pixel. In test mode
       bits 7:0 are the scan inputs of chains 0 to 7.
   * - ``pix_in_valid``
     - in
     - ``pix_in_clk``, both edges
     - 1 marks a word. Words with 0 are ignored.
   * - ``pix_in_clk``
     - in
     -
     - The front end's forwarded clock, up to 50 MHz
   * - ``pix_out_data[15:0]``
     - out
     - ``pix_out_clk``, both edges
     - Output word, laid out like the input. In test mode bits 7:0 are the
       scan outputs of chains 0 to 7 and bits 15:8 are held at 0.
   * - ``pix_out_valid``
     - out
     - ``pix_out_clk``, both edges
     - 1 marks a word. Held at 0 in test mode.
   * - ``pix_out_clk``
     - out
     -
     - Copy of ``pix_in_clk``, launched like the data. It keeps running
       through every reset while ``pix_in_clk`` runs. Held at 0 in test
       mode.
   * - ``spi_sclk``
     - in
     -
     - SPI clock, up to 25 MHz, idles low (mode 0). Each phase lasts at
       least 20 ns, and the clock may pause low inside a frame.
   * - ``spi_cs_n``
     - in
     - ``spi_sclk`` rising
     - Frame select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk`` rising
     - Command, address and write data, MSB first
   * - ``spi_miso``
     - out
     - ``spi_sclk`` rising
     - Read data, MSB first. 0 outside read data and in test mode.
   * - ``irq``
     - out
     - asynchronous
     - Interrupt, active high level. Held at 0 in test mode.
   * - ``clk``
     - in
     -
     - Core clock, 115 MHz. 25 MHz in scan shift.
   * - ``rst_n``
     - in
     - asynchronous
     - Reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 bypasses the synchronizers, and every reset follows ``rst_n``
   * - ``scan_en``
     - in
     - static in each mode
     - 1 opens every clock gate. With ``test_mode`` also at 1, every flop
       runs on ``clk`` and the scan chains shift

Port timing
-----------

All figures are at the pins with 10 pF on every output.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Requirement
   * - ``pix_in_data``, ``pix_in_valid``
     - Driven at most 6.5 ns and at least 1.0 ns after each edge of
       ``pix_in_clk``. Captured on the next edge.
   * - ``pix_out_data``, ``pix_out_valid``
     - The word launched on an edge of ``pix_out_clk`` is valid at least
       4.0 ns before the next edge, where you capture it. It does not change
       before the edge on which it was launched. This 0 ns hold is the only
       timed guarantee after the edge, since the delay cells' nominal 1.0 ns
       is not timed.
   * - ``spi_mosi``, ``spi_cs_n``
     - Driven at most 18 ns and at least 0 ns after a rising edge of
       ``spi_sclk``. Captured on the next rising edge.
   * - ``spi_miso``
     - Launched just after a rising edge of ``spi_sclk``, valid at least
       18 ns before the next rising edge, where you sample it
   * - ``irq``
     - Level from a core register, bounded by an 8.0 ns maximum delay
   * - ``rst_n``
     - Asynchronous, with its delay to every reset pin and synchronizer
       bounded by 8.0 ns. Its release is timed against ``spi_cs_n`` as
       section SPI gives.
   * - ``test_mode``, ``scan_en``
     - Static in each mode and not timed. Change ``scan_en`` only while every
       clock is stopped low. The timing at the scan inputs and outputs is
       given in *Langresse-STC specification*, section Scan test procedure.

Pixel input
===========

Every valid word carries one front and one back pixel, or one word of a timing
reference code. A code is four words: 0xFFFF, 0x0000, 0x0000 and XY repeated in
both bytes. Idle words (``pix_in_valid`` = 0) may come between the words of a
code. The XY byte is {1, F, V, H, P3, P2, P1, P0}, with P3 = V ^ H,
P2 = F ^ H, P1 = F ^ V and P0 = F ^ V ^ H.

===  ===  ===  ====  ==========================
F    V    H    XY    Meaning at the input
===  ===  ===  ====  ==========================
0    0    0    0x80  SAV of an active line
0    0    1    0x9D  EAV of an active line
0    1    0    0xAB  SAV in vertical blanking
0    1    1    0xB6  EAV in vertical blanking
1    0    0    0xC7  SAV of an active line
1    0    1    0xDA  EAV of an active line
1    1    0    0xEC  SAV in vertical blanking
1    1    1    0xF1  EAV in vertical blanking
===  ===  ===  ====  ==========================

F is ignored on input. The codes act as follows.

* A word 0xFFFF always starts a code, so never send both pixels at 255.
* A SAV with V = 0 starts an active line. If no frame is open, it also opens a
  frame (frame start), and that line is line 0. A SAV inside an active line is
  ignored.
* An EAV with V = 0 ends the active line. An EAV outside an active line is
  ignored.
* Any valid code with V = 1 ends an open frame (frame end) and starts the flush
  of its last two lines. A code with V = 1 inside an active line first ends
  that line, as an EAV does. With no frame open it is ignored.
* Pixel words outside an active line are ignored.

The frame's first line sets the line length W, from 1 to 4,096 pixels. A first
line longer than 4,096 is cut to 4,096. A later line of another length sets
IRQ_STATUS bit 2. Its extra pixels are dropped, or it is padded up to W with
pixels of 0x80 on both faces. A first line without pixels also sets IRQ_STATUS
bit 2 and is not counted, so the next line becomes line 0. A frame that ends
without a counted line is not counted, sets no frame done, has no flush and
produces no output. The full function needs W from 32 to 4,096. Shorter lines
are corrected but do not steer the registration. Input words are dropped while
STATUS.ready is 0.

A code error is a word 0xFFFF that is not followed by 0x0000, 0x0000 and a valid
XY word (both bytes equal, bit 7 set, protection bits right). The failed code's
words, up to and including the first word that does not fit, are dropped. If
that word is 0xFFFF, it also starts a new code. CODE_ERRORS counts the error and
IRQ_STATUS bit 1 is set.

Each line needs horizontal blanking for its line change in the core.
*Langresse-STC specification*, section Pipeline and latency, gives how much for
the core clock that you use. Each tile row also needs time for the commit of
the tile row before it, which matters after a short last tile row of a frame.
*Langresse-STC specification*, section Tile-state RAMs, gives the least time.
IRQ_STATUS bit 6 reports a miss.

Keep the pixel clock running for two line times plus 44 core cycles after the
code that ends a frame, and send the next frame start only after the vertical
blanking that *Langresse-STC specification*, section Tile-state RAMs, gives.
*Langresse-STC specification*, section Sizes and margins, gives how the line
time is counted and what happens when the clock stops earlier.

Pixel output
============

The output uses the same code scheme. Each active line is a SAV (XY = 0x80), W
corrected pixel words and an EAV (0x9D). The SAV of the next line follows the
EAV at once, so the idle time between two lines comes after the SAV and before
the first pixel. After the last line of a frame comes one blanking line without
pixels, a SAV (0xAB) and an EAV (0xB6), which marks the frame end. Corrected
pixels lie between 1 and 254, so they never look like a code.

Words leave on both edges of ``pix_out_clk``, in pairs. The first word of a pair
is launched on a rising edge and the second on the following falling edge. An
idle word has ``pix_out_valid`` = 0 and data 0x0000. A word without a partner
waits for the next word, and it leaves paired with an idle word when no other
word has come for 31 core cycles. Idle words can therefore come anywhere between
valid words, and you must take only the words with ``pix_out_valid`` = 1.

SPI
===

The target works in mode 0. ``spi_sclk`` idles low, and both sides act on its
rising edge. Rising edges are numbered 0, 1, 2 and so on from ``spi_cs_n``
falling. The target samples ``spi_mosi`` on each rising edge, MSB first.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Edges
     - Write frame
     - Read frame
     - Core side
   * - 0 to 7
     - Command 0x02
     - Command 0x03
     - Other commands are ignored
   * - 8 to 15
     - Address
     - Address
     - A read is handed to the core at edge 15
   * - 16 to 23
     - Data bits 15:8
     - Dummy byte, ``spi_mosi`` ignored
     - The target loads the read data at edge 23
   * - 24 to 31
     - Data bits 7:0
     - Read data bits 15:8 on ``spi_miso``
     - A write is handed to the core at edge 31
   * - 32 to 39
     -
     - Read data bits 7:0 on ``spi_miso``
     -

The target launches read data bit 15-i just after rising edge 23+i
(i = 0 to 15), and you sample it on rising edge 24+i. ``spi_miso`` is 0 at
every other time. A write frame with fewer than 32 edges writes nothing.
Edges after the last one of a frame are ignored.

Raise ``spi_cs_n`` only while ``spi_sclk`` is low, and keep it high at least
40 ns between frames. Release ``rst_n`` while ``spi_cs_n`` is high and at least
50 ns before ``spi_cs_n`` falls. Frames are ignored while ``rst_n`` is low.

Registers
=========

Registers are 16 bits wide with an 8-bit address. Bits not listed read 0 and
ignore writes. Unused addresses read 0 and ignore writes. RW1C bits are cleared
by writing 1. A counter marked "write clears" is cleared by a write of any
value. Counters saturate.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 10 50

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5C71
     -
   * - 0x01
     - VERSION
     - RO
     - 0x0100
     -
   * - 0x02
     - CONTROL
     - RW
     - 0x0007
     - [0] correct_en, [1] adapt_en, [2] track_en
   * - 0x03
     - SOFT_RESET
     - RW
     - 0x0000
     - [0] datapath, 1 holds the datapath in reset
   * - 0x04
     - BLANK_THRESHOLD
     - RW
     - 0x0010
     - [7:0] threshold
   * - 0x05
     - LMS_STEP
     - RW
     - 0x000A
     - [3:0] step, the LMS shift is step + 8
   * - 0x06
     - TILE_SELECT
     - RW
     - 0x0000
     - [4:0] tile column t, [5] parity word q, [8] face (0 front, 1 back).
       Bits 9, 7 and 6 read 0. A write starts a readback of that tile-state
       word.
   * - 0x07
     - TILE_OFFSET
     - RO
     - –
     - [4:0] dx, [9:8] dy, both two's complement
   * - 0x08
     - TILE_COEFF
     - RO
     - –
     - [11:0] k
   * - 0x09
     - TILE_WHITE
     - RO
     - –
     - [7:0] own face paper white, [15:8] other face paper white
   * - 0x0A
     - IRQ_STATUS
     - RW1C
     - 0x0000
     - [0] frame done, [1] code error, [2] line length error, [3] input FIFO
       overflow, [4] early frame dropped, [5] BIST done, [6] tile commit late
   * - 0x0B
     - IRQ_MASK
     - RW
     - 0x0000
     - Same bits as IRQ_STATUS, 1 enables
   * - 0x0C
     - CODE_ERRORS
     - RO, write clears
     - 0x0000
     - [15:0] code errors
   * - 0x0D
     - FIFO_ERRORS
     - RO, write clears
     - 0x0000
     - [7:0] input FIFO overflows, [15:8] output FIFO overflows
   * - 0x0E
     - BIST_CONTROL
     - RW
     - 0x0000
     - [0] bist_run, 1 runs the march and holds the datapath reset
   * - 0x0F
     - BIST_STATUS
     - RO
     - 0x0000
     - [0] done, [1] fail, [15:4] failing memories
   * - 0x10
     - FRAME_WIDTH
     - RO
     - 0x0000
     - [12:0] W of the current or last frame
   * - 0x11
     - FRAME_HEIGHT
     - RO
     - 0x0000
     - [12:0] H of the last completed frame, updated when its flush
       completes
   * - 0x12
     - FRAME_COUNT
     - RO
     - 0x0000
     - [15:0] completed frames, wraps, counted when the flush completes
   * - 0x13
     - STATUS
     - RO
     - live
     - [0] ready, [1] frame open, [2] flushing, [3] BIST running.
       Bit 1 is 0 while an early frame is dropped.

In BIST_STATUS, bit 4+i flags memory i. The memories are numbered front line
buffers 0 to 3, back line buffers 0 to 3, front histogram, back histogram, front
tile state and back tile state.

TILE_SELECT reads back one word of a face's tile state. Word q holds the
parameters used in tile rows of parity q. TILE_OFFSET, TILE_COEFF and
TILE_WHITE hold that word's values 8 core cycles after the write is handed to
the core. Any later SPI read frame sees them. Their values are not defined
before the first readback, and a readback made while STATUS.ready is 0 returns
undefined values. The readback returns the word as stored. A lane writes its
coefficient back only at the end of each run, so while traffic runs TILE_COEFF
can lag the lane's working value by one run.

A write to CONTROL, BLANK_THRESHOLD or LMS_STEP takes effect a few core cycles
after it is handed to the core. The first pixel that uses the new value is not
defined, so change them between frames when you need bit-exact results.

Interrupts
==========

An event sets its IRQ_STATUS bit, which stays set until you write 1 to it.
``irq`` is 1 while any bit is set in both IRQ_STATUS and IRQ_MASK. It comes from
a register in the core clock domain and follows a change of IRQ_STATUS or
IRQ_MASK one core cycle later.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Bit
     - Event
     - Set when
   * - 0
     - Frame done
     - The flush of a frame completes, which is when the core has processed
       the frame's last pixel, before that pixel leaves the pins.
       FRAME_COUNT and FRAME_HEIGHT include that frame.
   * - 1
     - Code error
     - A code fails, as CODE_ERRORS counts it
   * - 2
     - Line length error
     - A line is longer or shorter than W, or a first line is longer than
       4,096
   * - 3
     - Input FIFO overflow
     - A valid input word finds its lane of the input FIFO full
   * - 4
     - Early frame dropped
     - A frame starts while the previous frame is flushing
   * - 5
     - BIST done
     - The march ends, with BIST_STATUS valid
   * - 6
     - Tile commit late
     - The first pixel of a tile row is processed while the commit of the
       tile row two before it, or its histogram scan and clear, has not
       finished. The offsets and paper whites of that tile row and of the
       tile row two after it, and every coefficient adapted with them, are
       then not defined.

Memory BIST
===========

A run starts when BIST_CONTROL.bist_run changes from 0 to 1 while no run is in
progress. Writing 1 while the bit is already 1 starts nothing, so write 0 and
then 1 to run again. A run asserts the datapath reset at once and takes 10,288
core cycles, about 89.5 us at 115 MHz. STATUS bit 3 is 1 meanwhile.

At the start of a run BIST_STATUS.done, BIST_STATUS.fail and the failing-memory
mask are cleared. At its end the fail bit and the mask are loaded, and
BIST_STATUS.done and IRQ_STATUS bit 5 are set. BIST_STATUS keeps the result
through datapath resets until the next run starts or ``rst_n`` is asserted.
The datapath reset stays asserted while bist_run is 1. Write it to 0 to release
the datapath, and wait for STATUS.ready before you send input.

Concurrent requests
===================

Where two requests meet on one register, memory or port, the outcome is as
follows, or the order is free as stated.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - IRQ_STATUS write of 1 in the same core cycle as a new event on that bit
     - The event wins and the bit stays set
   * - Counter write-clear in the same core cycle as an increment
     - The clear applies first and the increment still counts, so the
       counter reads 1. A write to FIFO_ERRORS clears both bytes
   * - Read of a counter or status while it changes
     - The value before or after the change, order free
   * - TILE_SELECT readback while the same tile word is committed or written
       back
     - The word before or after the update, order free
   * - TILE_SELECT write followed by a read of TILE_OFFSET, TILE_COEFF or
       TILE_WHITE
     - The new word, because the data is valid 8 core cycles after the write
       is handed over and any SPI read frame is later
   * - BIST started during traffic
     - The datapath reset asserts at once in the core. The frame in progress is
       lost, and the output stops at a word boundary within three
       ``pix_out_clk`` cycles.
   * - BIST_CONTROL.bist_run cleared while a run is in progress
     - The run completes, and the datapath reset is released at its end
   * - ``rst_n`` asserted while a run is in progress
     - The run stops at once. BIST_CONTROL, BIST_STATUS and IRQ_STATUS read 0
       after the release, and the datapath starts as after any ``rst_n``.
   * - SOFT_RESET.datapath and BIST_CONTROL.bist_run both set, in either
       order, or SOFT_RESET.datapath cleared during a run
     - The datapath reset stays asserted while either bit is 1 or a run is in
       progress. SOFT_RESET has no effect on the run.
   * - The same histogram bin on consecutive pixels
     - Every increment counts
   * - A tile row that starts before the commit of the tile row two before
       it, or its histogram scan and clear, has finished
     - The unfinished commit stops where it is, and the commit of the tile
       row that has just ended starts. IRQ_STATUS bit 6 is set.
   * - A frame start during the flush of the previous frame
     - The flush completes. The early frame's words are dropped and IRQ_STATUS
       bit 4 is set. The next frame start after the flush and after the early
       frame's end code opens a frame.
   * - Valid input words with their lanes of the input FIFO full
     - The words are dropped. FIFO_ERRORS[7:0] counts one overflow for each
       pixel clock cycle that lost a word, and IRQ_STATUS bit 3 is set.
   * - A word for the output FIFO with the FIFO full
     - The word is dropped and counted in FIFO_ERRORS[15:8]
   * - A code error
     - The failed code's words are dropped and counted in CODE_ERRORS
   * - SPI frame during the datapath reset
     - Served normally
   * - Input words during the datapath reset or the initialisation after it
     - Dropped
