=====================================
Tile commit, padding and output cut
=====================================

Three faults of the RTL at d63c6b4 broke rules of the specification and the
interface. Each has a test that fails on d63c6b4 and passes on the mended RTL,
and all three mends go into one layout. The tests were written from the
documents, separately from the RTL changes.

Tile commit slower than the rule
================================

The histogram scan stopped at the start of each tile column until both tile
states had taken the previous column's paper white, and each tile beyond the
line waited on the same handshake. A tile column in use then cost about 20
cycles instead of 16, and the rule of the specification, section Tile-state
RAMs (200 core cycles, of which 16 x C + 32 without pixels), was not enough.
IRQ_STATUS bit 6 set at the stated spacing, and the counts that the cut clear
left behind spoilt a later 4,096-pixel frame.

The scan now keeps each tile column's paper white bin in a 32-entry register
table with a count of finished columns, and both faces' commits read it at
their own tile, so the scan never waits. The commit writes the tiles beyond
the line first, since they need no scan, and then the tiles in use as their
columns finish. Scan reads in flight at a tile-row change are dropped.

Probe runs of the RTL bench on hand-made cases (not committed) measured, from
the start of tile row n+1:

.. list-table::
   :header-rows: 1

   * - C (tile row n)
     - scan and clear end, cycles without pixels
     - commit ends, core cycles
   * - 1
     - 19 to 20
     - 100 to 101 (171 to 172 with 152 pixel cycles first)
   * - 2
     - 36 to 37
     - 188 to 189 (152 pixel cycles first)
   * - 8
     - 131 to 133
     - 171 to 172 (40 pixel cycles first), 283 to 284 (152 first)
   * - 16
     - 259 to 260
     - 290 to 291
   * - 32
     - 515 to 516
     - 546 to 547

The rule asks for 16 x C + 32 cycles without pixels, so the scan ends at least
27 such cycles early, and the commit ends one or two cycles after it. The
specification gives these figures. Synthesis grows from 49,634 to 52,010 cells;
each histogram goes from about 1,100 to 2,200 cells with the table and its two
read ports.

The bench run test=histogram holds three new cases, and test=errors a new
late-commit stream:

.. list-table::
   :header-rows: 1

   * - case
     - d63c6b4
     - mended RTL
   * - commit_blanking: 4,096 pixels, a one-line frame two line times plus 44
       cycles later, another 5 us after its end code
     - IRQ_STATUS reads 0041 (bit 6 set)
     - 8,352 words, 0 differ, bit 6 clear
   * - commit_spacing: one-line frames 12 cycles over the rule after a
       4,096-pixel row, then 4,096-pixel frames
     - bit 6 set, 605 of 12,645 words differ (word 8537 is c6c7, c6c5 due),
       paper white of tile 31 c8f8 for c8c8
     - 12,645 words, 0 differ, bit 6 clear
   * - commit_corners: 8 tile columns with 40 pixel cycles first and 168
       without (208 cycles), and one-column rows at 208 cycles
     - bit 6 set
     - 1,225 words, 0 differ, bit 6 clear
   * - errors, late commit: eight one-line frames 55 edges apart after a
       4,096-pixel row
     - bit 6 set (the stream keeps its meaning on both)
     - bit 6 set 193.2 ns after the end code of the first tile row that starts
       too early

The earlier late-commit stream (one-line frames of 32 pixels 55 edges apart)
no longer sets bit 6, because a row of one tile column now commits in about
100 cycles.

Padded lines unpaced
====================

The code parser paced the release of columns by the output FIFO's almost-full
flag only during the flush. Padding of a short line, a line released whole
and the backlog that a hold leaves in the input FIFO released one column per
core cycle, faster than the output drains, and the output FIFO overflowed.
Each of them is now paced like the flush. Lines released by live input stay
unpaced.

.. list-table::
   :header-rows: 1

   * - case padding (test=flush)
     - d63c6b4
     - mended RTL
   * - 1000, 1000, 0, 1000, 3, 1000, 1000 pixels; 1000, 1000, 10; 500, 500, 0;
       1,300 idle edges after each EAV
     - 139, 67 and 5 words lost (word 459 is e2ec, e5ea due), FIFO_ERRORS
       d300
     - 11,628 words, 0 differ, FIFO_ERRORS 0000, each frame delivered at its
       run-on time

Datapath reset tearing the output
=================================

The datapath reset cleared the output side's reset synchronizer at once, so
the output FIFO's empty flag and data changed at a clk edge while the DDR
launch registers, which the reset does not reach, sampled them on
``pix_out_clk``. The reset now clears only a catch flop, and a synchronizer on
``pix_out_clk`` that only ``rst_n`` clears follows it. The output side's reset
therefore changes just after a ``pix_out_clk`` edge, at any pixel clock rate,
and a request made while the pixel clock is stopped waits in the catch flop.
An intermediate version cleared the synchronizer directly after 16 core cycles
of hold; with a pixel clock below about 25 MHz that clear fell between edges
again, and the proof below fails on it.

A simulation cannot place the clear inside a setup window, so
``tests/formal/launch_inputs.sby`` proves with ``clk`` and ``pix_in_clk`` as
free clocks that the launch registers' D pins and their reset pin keep their
values between ``pix_out_clk`` edges while ``rst_n`` is high (abc pdr,
unbounded, about 4 s).

.. list-table::
   :header-rows: 1

   * - RTL
     - launch_inputs proof
   * - d63c6b4
     - FAILED at step 1: the launch data drops to 0 at a clk edge with
       ``pix_out_clk`` unchanged
   * - 95e0066 (direct clear after 16 cycles)
     - FAILED
   * - 7a01f44 (catch flop)
     - PASS

The crossing entry for ``datapath_hold`` now names only the input side's reset
synchronizer and the catch flop. No other asynchronous clear of one domain
reaches a value that another clock samples without reaching the sampler: the
input side's samplers are in the datapath reset too, the SPI frame reset
clears only ``spi_sclk`` flops, and ``rst_n`` and the test-mode resets reach
every register. That was read from the RTL; the sign-off crossings check
judges the structure on the final netlist.

Layout
======

Run signoff-11 laid out the mended RTL once, by a new run of the flow
(``runs/signoff.rst``). Its bench, gate-level runs, equivalence, RTL match,
crossings, LVS and slack pass, and so do both proofs and the five netlist
simulations. Its verdict is SIGNOFF FAIL on three items of the layout: four
clock pins on one leaf net, among them the output side's new catch flop, over
the clock slew bound, the fanout of the pixel input tree's root, and four fill-space markers
in the DRC; and the core clock's skew reads 0.686 ns at slow in the clock
report. The flow's clock round (run clk-2) clears the clock slews on a copy.

Not covered
===========


- The one-column corner at the least spacing (200 cycles with only 48 without
  pixels) cannot be reached with one-line frames under the interface's frame
  spacing; the bench reaches 53 pixel cycles in 208.
- The commit cases keep 8 to 14 cycles over the rule, so a design that met the
  rule with no cycle to spare could still fail them.
- The proof is zero-delay; that the new values settle before the next edge is
  left to static timing, which times the paths from the synchronizer as
  ordinary ``pix_out_clk`` paths.
