===========================
Langresse-STC specification
===========================

Langresse-STC removes show-through from duplex document scans. It sits between
the scanner's sensor front end and the image SoC and takes both faces of the
sheet as aligned pairs of 8-bit gray pixels. It registers the mirrored back
image to the front, learns per tile how strongly each face bleeds through the
paper, and adds the other face's registered and scaled darkness back to each
face. The chip is built in IHP SG13G2 with 64 pads, a 115 MHz core clock, about
31,000 cells and twelve SRAMs. It processes one pixel pair per core cycle.

What you see at the pins and registers is given in *Langresse-STC interface*.
This guide describes the design behind them.

Data flow
=========

The front end sends one 16-bit word on each edge of its 50 MHz forwarded clock,
so 100 million pairs per second arrive. The input capture at the west pads
writes every valid word into the input FIFO. The code parser reads the FIFO
in the core clock domain, finds the line and frame codes, counts columns and
lines, and writes each face's pixels into its line store.

Line y can be processed only when back line y+1 is complete, because the
mirrored back pixel of front column x is back column W-1-x. The arrival of input
pair (y+2, x) therefore releases column x of line y. Each line store reads its
stored lines as 8-bit streams. The correlator compares the front line with three
mirrored back lines over 39 candidate offsets, and its votes become a smoothed
offset per 128 x 128 tile. Each face's histogram tracks paper white per tile.
Each face's lane reads the other face's pixel at the tile's offset from its
register window, corrects its own pixel and adapts the tile's bleed coefficient
on blank paper. The output side regenerates the codes, crosses into the pixel
clock domain and launches the words on both edges of the forwarded clock at the
east pads.

At the end of a frame the last two lines have no later input to release them,
so the code parser flushes them. Flushed pairs, like every release that does not
follow the input, are paced by the output FIFO's almost-full flag, because the
core is faster than the output.

Units
=====

The cell counts are the planned totals over all instances of a unit, for the
planned search range of ±10.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Job
     - Planned cells
   * - ``pix_rx``
     - DDR capture at the west pads, input FIFO write side
     - 300
   * - ``async_fifo`` x2
     - Gray-pointer FIFOs, pixel to core and core to pixel
     - 1,200
   * - ``code_parser``
     - Code detection, line length W, column and line counters, flush,
       frame and line errors
     - 400
   * - ``line_store`` x2
     - Per face, four 512x64 line buffers of 8-pixel words, one normal and
       three mirrored read streams
     - 3,000
   * - ``correlator_bank``
     - 39 SAD units over 128-pixel segments, a 13-way minimum in each row,
       the final minimum, the votes
     - 14,000
   * - ``register_window`` x2
     - Per lane, 3 lines x 13 taps of the other face, tap select by the
       tile's offset
     - 2,000
   * - ``histogram`` x2
     - Per face, 16-bin histogram per tile in a 512x32 two-port RAM, paper
       white per tile
     - 1,200
   * - ``lms_lane`` x2
     - Per face, bleed coefficient per tile by LMS on blank paper,
       correction and clamp
     - 3,000
   * - ``tile_state`` x2
     - Per face, 64x64 RAM of tile offset, coefficient, paper white and
       vote sums
     - 600
   * - ``pix_tx``
     - Code regeneration, output FIFO read side, DDR launch and forwarded
       clock at the east pads
     - 400
   * - ``spi_target``, ``registers``
     - SPI target and register file with the interrupt
     - 1,500
   * - ``mbist``
     - One march controller and a collar beside each SRAM
     - 2,500
   * - ``clock_reset``, ``test_control``
     - Clock muxes, clock gates, reset synchronizers, scan muxes at the pads
     - 400
   * - Total
     -
     - 30,500

The parameter ``SEARCH_RADIUS`` (R below) sets the horizontal search range to
±R. The bank has 3 x (2R + 1) SAD units, and each register window holds 3 lines
x (2R + 1) taps. The chip is built at R = 6, because at R = 10 the design
comes out near twice the planned 31,000 cells (*Langresse-STC design review*,
finding R17). The bank therefore has 3 x 13 = 39 SAD units, and each window
holds 3 lines x 13 taps. The blanking, latency and flush budget in this guide
hold at R = 6 alone. The value is changed only at its default in
``langresse_core``.

Pipeline and latency
====================

Every stage advances on every core cycle and carries a valid bit, so no stage
waits for a FIFO pop. Per line, the line stores run W + R stream steps, at
most one per core cycle. Step s reads stream index s, and column x = s - R is
processed at step s. The first R steps fill the register windows and the
correlator's front window before column 0. They run in the blanking before the
line whose arrival releases them.

A line therefore occupies the core for W + R + 3 cycles, three of them for the
line change in the line stores. At 115 MHz and R = 6 the eight code words
between two lines are enough for every W. Below 115 MHz you must leave at least
16 word times between the last pixel of one line and the first pixel of the
next (the eight code words and eight idle words), or the input FIFO overflows.

A corrected pixel leaves the pins within two line times plus 44 core cycles of
its arrival at the pins. The two line times are the release rule. The 44
cycles are divided as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Part
     - Budget (core cycles)
     - Contents
   * - Input crossing
     - about 9
     - Pad, DDR capture, FIFO write, Gray pointer synchronizer, read register
   * - Window lead
     - about 11
     - The R steps and the three line-change cycles before column 0, where
       the line blanking cannot hold them. At R = 6 they take 9 core cycles,
       which the eight code words (9.2 core cycles) hold at 115 MHz.
   * - Datapath
     - at most 13
     - Line-buffer read, unpack, 4-to-3 select, window tap select, LMS
       correction and clamp
   * - Output crossing
     - about 11
     - Code insertion, FIFO write, Gray pointer synchronizer, DDR launch,
       output delay and pad
   * - Total
     - 44
     -

The bench run test=latency measures this latency pin to pin with the core at
115 MHz and the pixel clock at 50 MHz. The measured worst case is given in
*Langresse-STC design review*, finding R6.

Memories
========

All twelve SRAMs are the kit's, each behind a wrapper that ties ``*_DLY`` to 1,
connects the macro's BIST port to its collar and drives the BIST clock pins from
the functional clock net. Every read data bus goes straight into a register
placed at the macro's pins, because the macro's clock-to-output is about 6.5 ns
at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 40 8 18

   * - Use
     - Macro
     - Count
     - W x H (um)
   * - Line buffers, one line of 4,096 x 8 bits each
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - 784.48 x 191.34
   * - Histograms, one per face
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2
     - 685.49 x 219.77
   * - Tile state, one per face
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 2
     - 784.48 x 64.36

Line buffers
------------

A line buffer holds one line as 512 words of eight pixels. Line roles rotate
among the four buffers of a face. While line y is processed, the buffer of line
y+2 is written and the buffers of lines y-1, y and y+1 are read. The buffer of
line y serves the normal stream and a mirrored stream, and the others serve one
mirrored stream each. A buffer therefore takes one write and at most two reads
in every eight cycles, so its single port is busy in at most three of eight
cycles. Each stream reads one word ahead, which absorbs a read that must wait
for the write. Each buffer's read data is unpacked to 8-bit streams in its own
channel, and every SAD row and register window picks its three lines from the
four buffers through a registered 4-to-3 select. The rotation continues across
frames, so the first line of a frame can land in any of the four buffers.

Histogram RAMs
--------------

Port A reads and port B writes. The word at address t x 16 + bin holds one bin
of tile column t for two tile rows, 16 bits each. The half of parity p (bits
15:0 for p = 0, bits 31:16 for p = 1) counts tile row n with p = n & 1, and the
write mask touches only that half.

Every processed pixel is a read-modify-write. The read is issued at edge e and
registered at the pins, the incremented half is written at edge e+2, so the read
of pixel p+2 meets the write of pixel p at the same edge. A bin can be hit on
every cycle, and the macro gives undefined read data when both ports access one
address in one cycle. The following rules apply.

* The increment forwards from every update still in flight, the last two,
  newest first.
* A pixel read whose address matches the write on the same edge is not issued,
  and its value comes from forwarding.
* A scan read whose address matches the write port's address is deferred by
  a cycle.
* A clear write whose address matches the pixel read on the same edge is
  deferred by a cycle, so a pixel read is only ever suppressed by a pixel
  write, whose value is forwarded.
* The wrapper asserts that the two ports never access one address in the same
  cycle.

During tile row n+1 the finished half of row n is scanned for paper white and
then cleared with the write mask. The scan and clear use the cycles that the
pixel stream leaves free. The core clock runs 15% faster than the pair rate, and
every line has at least eight code words of blanking, so a tile row of 128
lines offers far more than the 16 reads and 16 writes per tile column that the
commit needs. A short last tile row relies on the vertical blanking of section
Tile-state RAMs. The scan keeps each tile column's paper white bin in a
32-entry register table, which the commits of both faces read, so the scan
never waits for a commit.

Tile-state RAMs
---------------

Each face's 64x64 RAM holds two words per tile column, addressed {q, t}. Word q
holds the parameters for tile rows of parity q and the vote sums of the latest
tile row of that parity. The coefficient k carries across tile rows, so it is
kept in both words of a tile. The single port serves the following accesses.

* Prefetch: a lane reads the next run's tile word before the run starts, once
  per 128 columns.
* Write-back: at a run's end the lane writes the tile's final coefficient to
  both words of the tile.
* Votes (front face): one read-modify-write of the tile's sums per segment.
* Commit: during tile row n+1, each tile's sums and histogram result for row n
  are turned into the parameters for row n+2 and written to word n & 1.
* Readback: one read for each TILE_SELECT write.

A run can start before the write-back of the previous run of its tile has
reached the RAM, which happens when a line has a single tile column. The
pending write-back then patches the prefetched word. Votes and commit never
share a word, because they work on different parities.

The commit of tile row n waits 32 core cycles after tile row n+1 starts, so that
the votes of row n's last segments arrive first. It then writes all 32 tiles of
word n & 1, first the tiles beyond the line width, which get dx = 0, dy = 0 and
paper white 248, then the tiles in use, each as soon as both faces' scans have
finished its tile column. The histogram scan reads only in core cycles in
which its face processes no pixel, and the clear of the finished half follows
it. Counted from the start of tile row n+1, the scan and clear end after at
most 16 cycles without pixels for each tile column of tile row n, plus 5. The
commit ends at most 2 cycles after the scan, but no earlier than about 100 core
cycles, the time that the wait and the tiles beyond the line take.

Parameters committed for tile row n take effect with the first processed pixel
of tile row n+2 and stay fixed for that whole tile row, because each run reads
its tile word when it starts. The commit and the clear must therefore finish
before tile row n+2 starts. From the first processed pixel of tile row n+1 to
the first processed pixel of tile row n+2 you must leave at least 200 core
cycles, of which 16 x C + 32 process no pixel, C being the number of tile
columns of tile row n. A tile row of 128 lines with W >= 32 meets this at the
full input rate. The last tile row of a frame can be as short as one line, so
the vertical blanking after every frame, from the code that ends it to the
next frame start, must last at least two line times plus 588 core cycles
(5.12 us at 115 MHz), whatever the widths of that frame and of the tile row
before it.

If tile row n+2 starts earlier, the commit and the clear are cut short and
IRQ_STATUS bit 6 (tile commit late) is set. The tiles that the commit has not
reached keep their old words, and uncleared counts and vote sums are added to
those of tile row n+2. The offsets and paper whites of tile rows n+2 and n+4,
and every coefficient adapted with them, are then not defined. A datapath reset
restores the defined state.

Processing
==========

This definition is bit-exact. The reference model and the RTL follow it.

Notation
--------

F(y, x) and B(y, x) are the front and back input pixels of line y (0 to H-1) and
column x (0 to W-1). The clamps and mirrored streams are::

   cx(x) = min(max(x, 0), W-1)
   cy(y) = min(max(y, 0), H-1)
   Fm(y, j) = F(cy(y), W-1-cx(j))
   Bm(y, j) = B(cy(y), W-1-cx(j))

Order and release
-----------------

Line y is processed after back line y+1 is complete. Column x of line y is
released when the code parser takes input pixel (y+2, x). The last two lines of
a frame are released by the flush after the frame ends. Output follows the
processing order, line by line with x ascending.

Tile rows and parity
--------------------

The front lane's tile column is tf(x) = x >> 7. The back lane's is
tb(x) = (W-1-x) >> 7, so back tile t covers the same paper as front tile t.

A tile row is the run of up to 128 processed lines of one frame with the same
y >> 7. The tile-row counter n is 0 for the first tile row after a datapath
reset and increases by one at the first line of every later tile row, also at
the first line of each frame. The parity is p = n & 1.

Votes and histograms gathered over tile row n are committed during tile row
n+1 and used in tile row n+2. Tile rows 0 and 1 after a reset use the cleared
defaults: dx = 0, dy = 0, k = 0, paper white 248 (0xF8) for both faces, and all
sums and histogram counts 0.

Correlation
-----------

The front image is the reference. Lines with W >= 32 are cut into segments.
With nf = W >> 7 and r = W & 127:

* If nf = 0, the line is one segment [0, W).
* Otherwise segment s is [128s, 128s + 128) for s < nf.
* If r >= 16, a last segment [128nf, W) follows.
* If 0 < r < 16, the tail joins the last full segment, which becomes
  [128(nf-1), W).

For each segment and each candidate (dx, dy) with dx in -R..R and dy in
{-1, 0, +1}::

   SAD(dx, dy) = sum over x in segment of |F(y, cx(x+dx)) - Bm(y+dy, x)|

The sums are 16 bits and cannot overflow. The winner has the lowest SAD. Ties
go to the lowest candidate index i = (dy+1)(2R+1) + (dx+R). Then, if SAD(0, 0)
equals the winning SAD, the winner is (0, 0). The search for a segment ends
within 16 core cycles of its last column, and the vote reaches the tile state 8
core cycles after that column.

If CONTROL.track_en is 1, the winner is added to the sums of front tile
t = (segment start) >> 7 in the current tile row: sum_dx += dx and
sum_dy += dy. During tile row n+1 each tile's sums for row n are committed and
then cleared::

   dx_t = (sum_dx + 64) >> 7
   dy_t = (sum_dy + 64) >> 7

The shifts are arithmetic, that is floor. Both lanes use (dx_t, dy_t) in tile
row n+2, the front lane at columns with tf(x) = t and the back lane at columns
with tb(x) = t. Lines shorter than 32 pixels cast no votes but are corrected.

Histograms and paper white
--------------------------

For every processed pixel P of face f at column x of line y in tile row n, with
t = tf(x) for the front and t = tb(x) for the back, count[f][t][P >> 4] of row
n increases by one. During row n+1 the paper white of each tile is committed as
16b + 8, where b is the bin with the largest count and ties go to the higher
bin. The counts of row n are then cleared, and the result is used in row n+2.
A tile that saw no pixel commits 248, the same as the cleared default.

Correction and coefficient
--------------------------

At column x of line y each lane uses the parameters of its tile committed for
the current tile row: dx and dy (the same for both lanes), pw_own and pw_oth
(paper white of its own face and of the other face), and its coefficient k.
The tile is tf(x) for the front lane and tb(x) for the back lane, so the back
lane at column x takes dx, dy and both paper whites from the front tile that
holds column W-1-x. When W is not a multiple of 128, the back lane therefore
changes tile part-way through a block of 128 back columns. Near a tile edge the
registered pixel Q can lie up to R columns inside the neighbouring tile, and
the lane still uses the paper whites of its own tile.
The coefficient is 12 bits unsigned with the value k / 4096. It is kept per face
and tile column and carries across tile rows and frames.

The front lane uses P = F(y, x) and Q = Bm(y+dy, x-dx). The back lane uses
P = B(y, x) and Q = Fm(y-dy, x-dx). Each lane then computes::

   D  = max(0, pw_oth - Q)                                  8 bits
   kD = k * D                                               20 bits
   out = clamp(P + ((kD + 2048) >> 12), 1, 254)   if CONTROL.correct_en
   out = clamp(P, 1, 254)                         otherwise
   blank = |P - pw_own| <= BLANK_THRESHOLD

If blank and CONTROL.adapt_en are both 1::

   e  = (pw_own - P) * 4096 - kD                            signed
   dk = floor(e * D / 2^(LMS_STEP + 8))
   k  = clamp(k + dk, 0, 4095)

A run is a maximal set of consecutive columns of one line with the same tile
t. Column j of a run (j = 0, 1, ...) uses the tile's stored k at the run's start
plus the updates from the run's columns 0 to j-3. The delay is counted in
processed columns, whatever number of empty core cycles lies between them, so
the result does not depend on the phase of the pixel clock. Columns 0, 1 and 2 use the
stored k, and a new k takes effect from the third pixel after the one that
produced it. At the run's end the coefficient with every update applied is
stored for the tile. The loop from k through kD, e and e x D back to k thus
holds two multiplies in three cycles.

Clocks
======

The three functional clocks are asynchronous to each other. Every crossing
goes through a two-flop synchronizer or a Gray-pointer FIFO.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - Pad ``clk``, south
     - 8.696 ns (115 MHz), 40 ns in scan shift
     - Core, memories and BIST. The only clock in scan shift. In scan
       capture each domain runs on its own clock.
   * - ``pix_in_clk``
     - Pad ``pix_in_clk``, west
     - Up to 50 MHz (20 ns), data on both edges
     - Input capture and input FIFO write side, at the west edge. The
       latency bound is given at 50 MHz.
   * - ``pix_out_clk``
     - Generated on port ``pix_out_clk``, east
     - That of ``pix_in_clk``
     - Forwarded copy of ``pix_in_clk`` made by a DDR output register like
       the data. Output FIFO read side and launch.
   * - ``spi_sclk``
     - Pad ``spi_sclk``, north
     - 40 ns (25 MHz)
     - SPI target. It idles low and toggles only inside a frame.

The pixel clock is split at its pad into an input branch (west) and an output
branch (east) through two clock muxes. The branches share no paths, so each is
balanced on its own, and the input branch stays short for the input hold. A
third clock mux carries the SPI clock. The muxes select ``clk`` only in scan
shift, while ``test_mode`` and ``scan_en`` are both 1. In capture each passes
its functional clock, so every domain is captured at its own rate.
Falling-edge flops exist only in the pixel capture and the pixel launch.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper, with the test
enable on ``scan_en``. They gate the BIST controller, the correlator bank on its
stream steps, the register windows and the histogram scan logic.

Pixel crossings
===============

The input FIFO stores valid words only, so idle input lets the reader catch
up. It has one lane for the words captured on rising edges of ``pix_in_clk``
and one for the falling edges, 16 words each. Each word is tagged with its
place in the input order, and the reader in the ``clk`` domain takes the lane
head that holds the next place, so the words leave in input order. A valid word
that finds its lane full is dropped. The overflow is counted once for each
pixel clock cycle that lost a word.

The output side turns the lanes' pixels into words. It inserts a SAV before the
first pixel of a frame, an EAV after the last pixel of each line, and the
frame-end blanking line after the last line. The SAV of the next line follows
the previous EAV at once, because the output has no spare slot inside a frame.
Words are packed in pairs, and each entry of the 32-entry output FIFO holds one
pair, a rising-edge word and then a falling-edge word. A word without a partner
waits for the next one. It is padded with an idle word only after a pause, given
in *Langresse-STC interface*, section Pixel output, because padding during
traffic would cost output bandwidth. The read side pops one entry on every
``pix_out_clk`` cycle and launches a pair of idle words when the FIFO is empty.

The almost-full flag is raised at 8 entries. It stops every release of columns
that can run faster than the output drains, which covers the padding of a short
line, the flush, the rest of a line that is released whole once the line two
below it completes, and the backlog that a held input leaves in the input FIFO
until the reader finds that FIFO empty. Columns released by pixels arriving at
the pins are not stopped. They leave at the input rate, and a stall would only
let the line lead fall behind the input. The flag stops the next stream step,
so at most about 18 columns are still in the pipeline, and with the codes of a
line end and a frame end they add at most 18 entries. The FIFO therefore never
holds more than 26 of its 32 entries.

Data, valid and the forwarded clock each leave through a DDR register on the
output branch of the pixel clock. The data and valid registers are reset by
``rst_n``. The datapath reset reaches them only through the FIFO's empty flag,
and it enters the output side through a synchronizer on ``pix_out_clk``, so the
flag rises just after a rising edge of that clock. Each register therefore
samples a settled value, and the output stops between two entries. The clock's
register has no reset, so ``pix_out_clk`` keeps running through every reset
while ``pix_in_clk`` runs, and a reset asserted at any phase never shortens one
of its pulses. Four delay cells follow each data and valid register and give
the output hold its margin. The resulting delay after each clock edge is given
in *Langresse-STC interface*, section Port timing.

Resets
======

``rst_n`` asserts asynchronously everywhere. It is released through a reset
synchronizer in each of the ``clk``, pixel input and pixel output domains. The
datapath reset is the OR of SOFT_RESET.datapath, BIST_CONTROL.bist_run and a
BIST run in progress, all in the ``clk`` domain. The pixel input side takes it
asynchronously and is released on ``pix_in_clk``. That is safe because every
register that samples a value of the input side is in the datapath reset as
well. The pixel output side feeds the output pins, so the datapath reset
clears only a catch flop there, which a two-flop synchronizer on
``pix_out_clk`` follows. The synchronizer is cleared by ``rst_n`` alone, so
the output side's reset asserts and releases two or three ``pix_out_clk``
edges after the datapath reset changes, just after a rising edge. The catch
flop holds the request while ``pix_in_clk`` is stopped, and the output side is
reset at the first edges after the clock starts again.
The SPI clock does not run between frames, so the SPI frame logic has no
synchronizer.
It is held in reset while ``rst_n`` is low or ``spi_cs_n`` is high, and
``spi_cs_n`` falling releases it, timed as a recovery check to the first rising
edge of ``spi_sclk``. In test mode the synchronizers are bypassed, ``rst_n``
drives every reset directly and the SPI frame reset is ``rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - Everything: registers to their reset values, SPI frame logic and the
       SPI hand-off flops, the BIST controller, and all that the datapath
       reset clears
     - The longer of 100 ns and four core cycles with ``clk`` running.
       Released while ``spi_cs_n`` is high, at least 50 ns before
       ``spi_cs_n`` falls.
   * - Datapath reset
     - Code parser, line stores, correlator, register windows, histograms,
       lanes, tile state, tile-row counter, output logic, both pixel sides
       except the output launch registers, and both sides of each FIFO. The
       values that these units supply to FRAME_WIDTH, FRAME_HEIGHT,
       FRAME_COUNT and STATUS return to 0. The registers themselves keep
       their values.
     - SOFT_RESET.datapath held at 1 for 200 ns. BIST holds it for the whole
       run.
   * - ``spi_cs_n`` high
     - SPI bit counter, command and shift register. The write address, data
       and request toggle are kept, so a write survives ``spi_cs_n`` rising
       right after its last bit.
     - 40 ns between frames

Every reset but the datapath reset of the output side asserts asynchronously,
so no pipeline needs a long pulse to be cleared. The lengths come from the
clocks. The 100 ns of ``rst_n`` are five
pixel clock periods, so each pixel-side synchronizer sees several edges with its
input low and every domain is released after ``rst_n`` rises, with the pad and
reset network delays covered many times over. The BIST collars have no reset and
settle from the controller's reset values within four core cycles, so ``rst_n``
must also span four cycles of a running ``clk``. This binds when ``clk`` runs
below 40 MHz. The datapath reset starts in the ``clk`` domain and reaches the
pixel domains through synchronizers, so it is held twice as long. A SOFT_RESET
write sequence meets this by itself, because the frame that clears the bit takes
at least 32 SPI clock periods (1.28 us). The 50 ns from ``rst_n`` rising to
``spi_cs_n`` falling covers the recovery of the SPI hand-off flops, which are
released without a synchronizer, and the two core cycles that the ``clk`` domain
needs to leave reset.

After the datapath reset is released, whether by itself, with ``rst_n`` or at
the end of a BIST run, the tile-state and histogram RAMs are cleared (64 and
512 words, in parallel), so no count or parameter survives a reset or a BIST
run. This takes at most 600 core cycles. Until it ends, STATUS.ready is 0 and the code
parser drops every input word. After it, the first SAV with V = 0 opens a
frame. A reset in mid-frame therefore turns the rest of that sheet into a frame
of its own, so apply resets in the vertical blanking.

While a reset is held, the ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - ``rst_n`` low
     - Datapath reset
   * - ``pix_out_data``, ``pix_out_valid``
     - 0
     - 0, cut at a word boundary
   * - ``pix_out_clk``
     - Keeps following ``pix_in_clk``
     - Keeps following ``pix_in_clk``
   * - ``pix_in_*``
     - Ignored
     - Ignored
   * - SPI
     - Frames ignored, ``spi_miso`` 0
     - Works normally
   * - ``irq``
     - 0
     - Follows IRQ_STATUS and IRQ_MASK

Modes
=====

===========  =============  ===========  ==================================================
Mode         ``test_mode``  ``scan_en``  Clocks timed
===========  =============  ===========  ==================================================
``func``     0              0            ``clk`` at 8.696 ns, ``pix_in_clk``,
                                         ``pix_out_clk``, ``spi_sclk``
``shift``    1              1            ``clk`` at 40 ns
``capture``  1              0            ``clk`` at 8.696 ns, ``pix_in_clk`` at 20 ns and
                                         ``spi_sclk`` at 40 ns, one pulsed per capture,
                                         no output strobed
``bist``     0              0            As ``func``, with BIST_CONTROL.bist_run held at 1
                                         (the flop ``bist_run`` in the register file)
===========  =============  ===========  ==================================================

Scan and memory BIST
====================

Every flip-flop is on one of eight balanced chains. Chain i enters at pad
``pix_in_data[i]`` and leaves at pad ``pix_out_data[i]``, for i = 0 to 7. In
test mode the scan outputs are muxed onto ``pix_out_data[7:0]``. Shift runs at
25 MHz. The falling-edge flops of the pixel capture and launch are placed at the
head of their chains, ahead of every rising-edge flop, so each chain changes
edge only once, from falling to rising, and a bit still moves one flop per
clock cycle. Within each of those groups the flops follow their clock branch
(pixel input, core, SPI, pixel output), so a chain passes between branches at
one to three links, and only those links need added hold margin in shift. The
chain lengths are 1147 and 1148 flops.

Memory BIST runs at 115 MHz on ``clk``. A run asserts the datapath reset at
once and tests all twelve memories in parallel over a broadcast bus. It runs
March C- twice, once on the solid background and once on the inverted one. In
the two-port histogram memories even words are written on port B and read on
port A, and odd words the other way round, so both ports are tested for reads
and for writes. The 64-word memories ignore addresses from 64 up. Each collar
compares the read data one cycle after the read, from the register at the
macro's pins, and returns a sticky fail bit. The line stores keep that
register's clock gate open during BIST, and the histogram's second port, which
only BIST reads, gets a register of its own, so every macro output drives one
register and nothing else. The macros allow no
access next to a ``*_BIST_EN`` change, so the collars hold every ``*_MEN`` and
``*_BIST_MEN`` low at the edge before, at and after each change. When the
datapath reset is released, the initialisation clears the tile state and
histograms again. How a run is started and read is given in *Langresse-STC
interface*, section Memory BIST.

Scan test procedure
===================

Each scan pattern is shifted in, captured in one clock domain and shifted out
while the next pattern goes in. The pixel and SPI clock muxes follow
``scan_en``, so you change ``scan_en`` only while every clock is stopped low.
A change while a clock is high would cut a pulse short or add an edge on those
branches, and timing does not see it, because ``scan_en`` is a constant in
every mode.

#. Shift with ``test_mode`` and ``scan_en`` at 1 and ``clk`` at 40 ns, as
   described above. Hold ``pix_in_clk`` and ``spi_sclk`` low while you
   shift, and ``rst_n`` high for the whole scan test. Change the scan inputs
   between 0 and 10 ns after each rising edge of ``clk``, and strobe the
   scan outputs in the last 10 ns before the next rising edge.
#. Stop ``clk`` low after the last shift cycle. Wait at least 20 ns, lower
   ``scan_en``, and wait at least 20 ns again.
#. Pulse one clock of the table below at its own period, with equal high and
   low times, and end with it low. The other clocks stay low.
#. Wait at least 20 ns, raise ``scan_en``, wait at least 20 ns, and shift the
   captured pattern out.

The 20 ns of dead time cover the ``scan_en`` tree, which reached the last scan
enable 4.3 ns after the pin at the slow corner in the last routed layout, and
the clock tree insertion delay. Only one domain is pulsed per procedure,
because the crossings are bounded by their 8.0 ns maximum delay and not by a
clock relation. With two domains pulsed, a word could be launched and captured
across a crossing within one capture window.

While a domain is pulsed, you change an input only halfway between the capture
edges of its own clock, and you strobe no output. The pixel bus is captured on
both edges of ``pix_in_clk`` (the falling-edge flops are rising-edge flops
behind a clock inverter), so it moves a quarter period after each edge. Set
the inputs of the pulsed domain before its first edge, and hold every other
input at its value from the shift.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Pulsed clock
     - Period
     - Flops captured
     - Inputs that may change
   * - ``clk``
     - 8.696 ns
     - Core, memory pin registers and BIST, about 8,200 flops
     - None
   * - ``pix_in_clk``
     - 20 ns
     - Pixel input and output sides, about 880 flops, on both edges
     - ``pix_in_data[15:0]`` and ``pix_in_valid``, 5 ns after each edge
   * - ``spi_sclk``
     - 40 ns
     - SPI target, 65 flops
     - ``spi_mosi`` and ``spi_cs_n``, 20 ns after each rising edge

Production test
===============

Scan does not observe the output path behind the test multiplexers. The DDR
launch muxes, the output delay cells, the forwarded clock's register and the
pads of ``pix_out_data[15:8]``, ``pix_out_valid`` and ``pix_out_clk`` carry no
chain, so a stuck forwarded clock would pass every scan pattern. The
production test therefore ends with one short functional frame at speed,
checked at the output pins.

#. Set ``test_mode`` and ``scan_en`` to 0, run ``clk`` at 115 MHz and
   ``pix_in_clk`` at 50 MHz, and apply ``rst_n`` as section Resets gives it.
#. Read ID (0x5C71) and poll STATUS until ready is 1.
#. Send the first frame of the testbench case ``small``, 8 lines of 64
   pixel pairs, one word on each edge of ``pix_in_clk`` with the input timing
   of *Langresse-STC interface*, section Port timing. Keep ``pix_in_clk``
   running until the last output word has left.
#. Check that every high and low phase of ``pix_out_clk`` lasts 10 ns, that
   the 584 words with ``pix_out_valid`` at 1 match the reference model's words
   in order, and that every word with ``pix_out_valid`` at 0 is 0x0000.

Each word is strobed in the window that the interface guide gives, before the
edge of ``pix_out_clk`` that follows its launch. The frame takes about 10 us
from its first input word to its last output word.

Pads
====

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The core is
fed only by the five ``sg13g2_IOPadVdd`` and five ``sg13g2_IOPadVss`` pads. Pad
instances are named ``u_pad_`` followed by the port or supply name. West and
east are listed from south to north, north and south from west to east.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Side
     - Pads
     - Order
   * - West
     - 23
     - pix_in_data[0] to [7], iovdd_w0, iovss_w0, vss_w, pix_in_clk, vdd_w,
       pix_in_valid, iovdd_w1, pix_in_data[8] to [15]
   * - East
     - 23
     - pix_out_data[0] to [7], iovdd_e0, iovss_e0, vss_e, pix_out_clk, vdd_e,
       pix_out_valid, iovdd_e1, pix_out_data[8] to [15]
   * - North
     - 9
     - spi_sclk, spi_cs_n, iovdd_n0, vdd_n, vss_n, iovss_n0, spi_mosi,
       spi_miso, irq
   * - South
     - 9
     - clk, vdd_s0, vss_s0, rst_n, iovdd_s0, test_mode, vdd_s1, vss_s1,
       scan_en

Floorplan
=========

The design is hardened flat as one level, ``langresse``. The core is a 3:2
rectangle with its long edges west and east. The plan estimated 1.77 mm by
2.65 mm at 52% utilization. The first routed layout used a core pinned at
1871.52 um by 2808.54 um, where the routed design with its clock tree and
repair stands at 53.6%. At RTL freeze the outline is set from that design at
52%: a core of 1900.80 um by 2850.12 um (3,960 sites by 754 rows) in a die of
2661.12 um by 3613.68 um.

The eight line buffers form a central column of four face-to-face pairs. In each
pair one macro is upright and its partner flipped, so both rows of pins face a
common horizontal channel of about 270 um. Three channels hold the three rows
of 13 SAD units with their line-buffer ports and BIST collars. The fourth holds
the final minimum, the smoothing and the back lane's register window. The
channels are never covered by macros, and each back window bit fans out to the
13 units of its row there.

The macros block Metal1 to Metal4 and Metal5 runs east-west, so no net crosses
the column north-south. Each row finds its own minimum so that only three
winners leave it. The unpacked streams and row results that pass between
channels (about 100 nets) are registered at both ends and routed through
reserved vertical tracks in the flanks. The floorplan script reports the cell
density of each channel.

In the current layout the placer is free inside the core. The correlator rows
are not yet held to their channels, and no flank tracks are reserved, so these
two points of the plan are still open.

The west flank, about 490 um wide, holds the input capture right at the input
pads, the input FIFO, the code parser and the two histogram RAMs with their
logic. The east flank holds the two tile-state RAMs, the LMS lanes, the output
FIFO and the output launch right at the output pads. Neither flank macro fits
upright, so all four are turned a quarter with their pins facing the column.
In the database's terms the west macros are placed R90 and the east macros
R270. The four flank macros sit flush with the core edge, because a narrow
strip of rows between them and the edge would be reached by no TopMetal1
stripe. The SPI target and the registers sit at the north pads, and the core
clock and reset enter at the south.

Power grid
==========

A core ring on TopMetal1 and TopMetal2 joins the ten core supply pads.
TopMetal2 stripes run east-west and TopMetal1 stripes north-south over the whole
core. Metal5 stripes cross the line buffers, whose supply pins run north-south
on Metal4. The turned flank macros have Metal4 supply pins running east-west,
parallel to Metal5, so they get a grid of their own whose Metal5 straps follow
their pin bands. The cell rows have Metal1 followpins, fed from the TopMetal1
stripes through stacked vias. Signals route on Metal2 to Metal5, and Metal1 is
left to the cells. Straps added in the channels against IR hot spots would
take tracks from the window nets, so any such strap is checked against the
channel's routing overflow. The grid has no Metal5 stripes over the cell rows,
because stripes parallel to the Metal1 followpins find no crossing to connect
to.

No signal uses TopMetal1 or TopMetal2, so the ring and the stripes are sized
from the power-virus current (section Power integrity), not drawn at minimum:

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Reason
   * - Core ring, each net, TopMetal1 and TopMetal2
     - 20 um wide, 5 um apart, 4.5 um outside the core
     - carries each pad's current along the core edge; below the 30 um at
       which the layers need slits; 5 um is the kit's recommended space
       beside a TopMetal line wider than 5 um over a run of more than 50 um
   * - TopMetal1 and TopMetal2 stripes, each net
     - 10 um wide every 75.6 um (26.5% of the core a layer); each TopMetal1
       stripe's east edge where release 1.1's 2.2 um stripe had it
     - the mesh's sheet resistance sets the drop that builds up across the
       core; the pitch keeps the number of stacks; a stripe over both a flank
       macro's straps and the rows beside it would set two grids' TopVia1
       arrays closer than the kit allows
   * - Stacks from Metal1 to TopMetal1
     - five cuts across in Via1 to TopVia1, under each TopMetal1 stripe of
       the followpin's net, 3.9 um west of release 1.1's
     - the footprint on Metal2 to Metal4 that a 2.2 um stripe gave (1.84 to
       1.93 um), so the stacks take no more signal tracks there; the Metal5
       pad grows from 1.46 to 3.98 um
   * - Straps from each core supply pad to its ring
     - one to three straps of up to 25 um, on the TopMetal layer that
       reaches the ring, 5 um from every other shape, with TopVia2 arrays
       where they meet the other layer
     - the ring's pad connections reach no VDD pad's own rail and each VSS
       pad's with one 13 um strap

Power integrity
===============

The limit is the drop at 1.25 times the power-virus power, fed only by the
five core VDD and five core VSS pads (section Sizes and margins, IR drop).
Besides the limit, the drop map of each rail must show no hot spot.

Hot spot
   A place whose drop exceeds the median drop of its surroundings by more
   than 1.0 mV at 1.25 times the power-virus power. The surroundings are the
   200 um square centred on the place, narrowed where the map ends so that it
   stays centred, and of it only the places whose mirror image about the
   place has a drop too, so that a gap on one side (the core's edge, a macro)
   does not turn the slope towards the middle of the core into an excess. The
   drop is taken at every cell and macro supply terminal and binned by its
   largest value in 10 um squares. The smooth rise from the pads towards the
   middle of the core is the grid's spreading drop, which the limit judges; a
   hot spot is a local excess that a local cause makes, a weakly fed row end
   or a cluster of busy cells. The 1.0 mV is about twice the local path of an
   evenly loaded row (the via stack and half a stripe pitch of Metal1 rail,
   0.45 mV in the estimates of ``scripts/grid_estimate.tcl``) and 4% of the
   limit. ``scripts/power_maps.py`` lists the hot spots of each rail and fails
   on any.

Drop budget
   The drop at a rail's worst terminal splits into the pad and pad ring (up
   to where the nearest core supply pad of the rail, the feeding pad, meets
   the core ring), the core ring (from there to the ring point nearest the
   terminal), the upper grid (from that ring point to the TopMetal1 node above
   the terminal) and the local path (down the via stack and along the Metal1
   rail). The drop built up inside the core is the worst drop less the ring's
   drop at the feeding pad. ``scripts/grid_estimate.tcl`` reads each layer's
   drop from OpenROAD's solver and reports the split.

Current density
   Under 70% of the technology LEF's DC limits at 1.25 times that power, on
   every layer and cut, as ``scripts/power_maps.py`` judges from sign-off's
   current map.

Clock tree and routing
======================

The core clock tree is built by the project's script after placement. A trunk
of strong buffers, at most 450 um apart, carries ``clk`` from the south pad to
a root in the west flank. The macro column blocks Metal1 to Metal4 and Metal5
runs east-west, so no clock net may cross the column north-south. The west
flank, each of the four channels and four bands of the east flank, one beside
each channel, therefore get subtrees of their own. The root feeds the west
flank directly, and each channel and its east band from the channel's west
mouth. Every subtree has three levels. A level
groups at most eight units of the level below by bisection at the median,
because the kit's fanout limit of 8 binds clock nets too. A branch or level
buffer stands at its group's centroid. A leaf group is at most 120 um across.

Each clock gate is copied for every group of its registers, and each copy
drives its group through a buffer of its own, because the kit's only scan
clock gate is a drive-1 cell. The copies are fed at the branch level, one
level ahead of the register leaves, so a gated register passes as many stages
as an ungated one. A gate whose groups would average fewer than four
registers (the output FIFO's entry gates, whose registers lie strewn over the
whole FIFO) is grouped again over 360 um, three times the leaf span, so that
it is not copied for nearly every register. The functional and BIST clock
pins of a memory form one sink.

Leaf buffers and gate drivers are spread, since clusters of them are local
loads on the supply grid (section Power integrity). Each goes to the place in
the rows nearest its group's centroid that stands 30 um from every leaf
buffer and gate driver placed before it, searched every 4 um within the
group's bounding box grown by 30 um and at most 60 um from the centroid; where
no place keeps the 30 um, the place with the most room is taken. A gate copy
stands beside its driver. The root and the feeds at the column's west mouth,
and every stage of the trunks from the clock pads, keep the same 30 um from
each other and from the leaf cells. The 30 um follows from an even spread: about 2,200
clock cells over 3.73 mm2 of rows is one in a square of 41 um, and 41 / sqrt(2)
leaves each leaf buffer or driver at least half the share of an even spread.
``scripts/clock_cell_density.tcl`` counts the clock cells in 100 um and 50 um
windows. After the tree is built the levels are resized from the root down, so
that each level's loads see their clock as nearly at once as the sizes allow,
with no size that gives a clock pin an edge slower than 0.18 ns at slow.

Clock nets route on Metal4 and Metal5, and the wire estimate takes those
layers' resistance and capacitance. The trunk, root, feed, level and branch
nets route at double width and spacing, because in the crowded channels their
extracted delay otherwise ran well beyond the estimate. The pixel and SPI
clock muxes stand at their pads and drive trunks to their trees. The pixel
clock's input branch feeds the input FIFO through a tree of the stock builder,
and the capture flops at the west pads through a small branch of their own,
joined at the mux through a feed buffer and six delay buffers. The branch
makes input hold independent of the FIFO tree, and the delay keeps the capture
flops within 0.6 ns of the mean arrival of the pixel clock's registers, which
sign-off requires of port registers. The output branch, behind a trunk across
the core, feeds the output FIFO, and the DDR launch cells at the east pads
through a branch of their own. In scan shift the input mux takes ``clk`` from
the trunk's end beside it, so that the pixel registers land with the core's. Skew and insertion are measured from the pad cell's pin by
``scripts/clock_report.tcl`` at both corners.

The output launch of each pixel output is placed in front of its pad before
the tree is built: the DDR mux, the four delay cells of the data and valid
outputs, and the test mux. The forwarded clock takes the same DDR mux and test
mux cells with no delay cells, so data, valid and clock differ only by the
delay line. Timing repair keeps away from these cells and nets. Each DDR mux
is timed from its select only, because a hold register is loaded on the edge
that turns the select to the other input. A formal proof of the DDR register
(``make proofs``) shows that the output changes only with the select and that
each edge selects a value loaded half a period before.

After the tree the constraints are read again with propagated clocks, and
setup and hold are repaired at both corners with a hold margin of 80 ps, never
at the cost of setup. Scan enable is left free during repair, so the shift
paths inside each clock get hold repair too, and a shift-mode pass then
repairs the few scan links between clock branches. The repair is done again
from the global route.

A timing ECO on the routed database then repairs what the routed wires
leave, and the final views come from its result. It works in five rounds.
The first repairs slew, capacitance and fanout on a wire estimate fitted to
the extraction, after it has turned constant gates into tie cells and cut
the SRAM pin rows and the tree nets with nine loads. The second reads
sign-off's extraction of the route and then aligns the pixel capture flops
with the pixel clock's mean. It also moves each register whose clock edge is
slow to a nearer leaf of the same level, and repairs setup and then hold with
80 ps of margin. The shift and capture rounds repair hold in their own
modes. The capture round routes every signal net again from a new global
route. The touch-up round then reads sign-off's extraction of that route.
First it gives each memory input whose driver lies beyond a macro (the
straight line between them crosses a macro's outline) a buffer of its own
beside the pin, and makes the driver the strongest buffer where the pin's
edge exceeds 0.45 ns, since those wires run round the macro's end. Release
1.0 (commit 6a70443) was built without this step. Then it
repairs every driver whose slew exceeds 0.64 ns, 15% under the limit. A
buffer or inverter is sized up, any other driver gets a strong buffer
beside it, and the strongest buffer gets one halfway to its loads. It
repairs hold with 30 ps of margin on the same extraction and routes every
net again on the guides it has. The last round reads sign-off's extraction
of that route, sizes each driver of a pin over 0.70 ns one step or gives it
a buffer in the same way, and routes only the nets of the changed cells and
the nets with a non-default rule, so that every other wire keeps the
extraction that was judged. Release 1.0 was built without this round too.

Signals route on Metal2 to Metal5. Global routing keeps 65% of Metal2 and 50%
of Metal3 in reserve, and 15% above, to ease the detailed router on the pin
layer. Antennas are repaired with the kit's ``sg13g2_antennanp`` diode after
global and detailed routing. The rows are filled with plain fill cells before
detailed routing, since the decap cells break a Metal1 spacing rule of the
kit. The GDS gets the kit's seal ring and its metal fill.

Sizes and margins
=================

Line buffers
   Processing line y reads lines y-1, y and y+1 of each face (the back lines
   for the correlator and the front window, the front lines for the back
   window) while line y+2 is written. Four buffers per face are exactly the
   need. One line of 4,096 8-bit pixels is 32,768 bits, a 512x64 macro.

SAD sums
   A 128-pixel segment sums at most 128 x 255 = 32,640. A segment with a
   merged tail has at most 143 pixels and sums at most 36,465, so the sums are
   16 bits.

Vote sums
   A tile column takes at most one vote per line, so at most 128 per tile row.
   With R up to 12, sum_dx stays within ±1,536 (12 bits signed) and sum_dy
   within ±128 (9 bits signed). A 5-bit dx holds ±12.

Histogram halves
   A tile holds at most 128 x 128 = 16,384 pixels, which a 16-bit half holds.
   32 tile columns of 16 bins fill the 512 words.

LMS
   e lies between -2,088,705 and 1,044,480 (22 bits signed), and e x D within
   ±2^29 (30 bits signed).

Pixel input
   A word is valid from 6.5 ns after an edge until 1.0 ns after the next one,
   and is captured on the next edge. Of the 10 ns, 3.5 ns remain for the pad,
   the input clock branch and the capture flop. Hold binds first. The input
   pad falls in about 0.7 ns and rises in 0.13 ns at the slow corner, which
   leaves about 0.35 ns for the clock branch and the flop's hold after the
   50 ps uncertainty. The input branch is kept short, and the data inputs get
   delay cells where hold needs them.

Pixel output
   Clock and data leave through identical DDR registers and pads, so the
   pad's 4.2 ns at 10 pF cancels and hold would have no margin. The four
   delay cells on the data and valid outputs give the margin (section Pixel
   crossings). The 10 ns half period less the SoC's 4.0 ns leaves 6 ns, which
   absorbs them.

SPI
   Every SPI signal is timed against the rising edge of ``spi_sclk``, one
   40 ns period from launch to capture. With the controller's 18 ns, the
   target has 22 ns to launch ``spi_miso`` through the 4.2 ns output pad. A
   falling-edge launch would leave 2 ns, less than the pad alone. A read
   request crosses to the core at edge 15 and its data is loaded at edge 23,
   so the fetch has 320 ns against about 50 ns needed.

Port budgets
   The specification's limits give every port budget against the pin. The
   constraints therefore count each input and output delay from the clock at
   its pad, and the clock tree's insertion delay takes its share of the
   budget. No mean clock arrival at the port registers is used.

Flush
   A 4,096-pixel line flushed at one pair per core cycle takes 35.6 us, while
   the output drains it in 40.96 us. The backlog of about 534 pairs fits no
   FIFO, so the flush is paced by the output FIFO's almost-full flag.

Vertical blanking and pixel clock run-on
   From the code that ends a frame, the output needs the pipeline latency of
   at most 44 core cycles, then 2(W + 8) + 8 word times for the two flushed
   lines with their codes and the frame-end blanking line. ``pix_in_clk``
   must therefore keep running for two line times plus 44 core cycles after
   the code that ends a frame, because ``pix_out_clk`` is a copy of it. The
   next frame start comes later still, after the vertical blanking of section
   Tile-state RAMs. Count the line time as the frame's input line period, but
   as no less than W + 12 word times, because the flushed lines leave back to
   back. Where line periods differ, the line time is the frame's longest, the
   last line's counted to its end code. The input side captures each word in
   a plain flop at the pad and writes it into its FIFO lane at the next edge
   of the same kind, which this run-on time provides. Stop ``pix_in_clk``
   only between frames, after the run-on, at either level. If the clock stops
   earlier, the words that have not left wait in the output path and leave
   first when it runs again. None is lost.

Early frame
   A frame start that arrives while the previous frame is still flushing
   marks an early frame. The flush completes unchanged, and the early frame's
   words are dropped with IRQ_STATUS bit 4 set. The dropped frame holds off
   the next frame start, which is the first SAV with V = 0 after the code
   that ends the early frame and after the flush has completed.

IR drop
   The limit is 2% (24 mV) per rail at 1.25 times the power-virus power, fed
   only by the five core VDD and five core VSS pads. Static drop is linear in
   current, so the limit at the workload's own power is 2% / 1.25 = 1.6%. The
   design is one level, so this level carries the whole limit. Current
   density stays under 70% of the technology LEF's DC limits at 1.25 times
   that power.

Core size
   The macros take 1.60 mm2 and the cells about 0.8 mm2, dominated by 7,000
   to 8,000 scan flops of about 64 um2 each. At 52% utilization, measured on
   the placed design after scan, clock tree and repair, the core is about
   1.77 mm x 2.65 mm. The flanks are about 490 um wide, enough for the rotated
   histogram RAMs (219.77 um) and tile-state RAMs (64.36 um).
