=========================
Langresse-STC integration
=========================

Langresse-STC is a packaged chip of 64 pads that sits between the scanner's
sensor front end and the image SoC. You connect the front end's DDR pixel bus to
the west pads and the SoC's pixel input to the east pads, and you control the
chip over SPI at the north pads. The core clock, the reset and the test pins
enter at the south. The pins and registers are specified in *Langresse-STC
interface*, and the design behind them in *Langresse-STC specification*.

This note describes release 1.1 (commit b7767dd), which is not signed off,
and the behaviour of main's RTL, which differs from it in three mends: the
tile commit meets the spacing rule of *Langresse-STC specification*, section
Tile-state RAMs, padded lines are paced by the output FIFO, and a datapath
reset stops the output between words within three ``pix_out_clk`` cycles. The
interface rules in this note are main's. Main's layout (run signoff-12) is
SIGNOFF OPEN, not signed off, on the fanout of the pixel input tree's root
and the two 'tool:' items, so its views in ``handoff/`` are for evaluation
only, and the figures below stay release 1.1's until a run of main's layout
passes.
Section Pending items lists every target that is still missed and what it
means for your board. Each measured figure below names the run that gave it,
as listed in *Runs*, and the figures stand in tables so that a later run can
replace them row by row. One run supplies them:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Layout
     - Figures taken from it
   * - signoff-10
     - Placement place-4 at the frozen outline, routed with the banded clock
       tree, finished by the timing ECO, its touch-up round and the last slew
       round, built by ``make signoff`` from a clean checkout of the release
       commit; the same layout as run tu-12, byte for byte
     - Timing, clock tree, electrical rules, netlist simulations, DRC, LVS,
       power and IR drop

Pads
====

The pad order follows the previous part's pinout. West and east are listed from
south to north, north and south from west to east. Each pad instance is named
``u_pad_`` followed by the pad's name, with a bus bit after an underscore
(``u_pad_pix_in_data_0``). Of the 64 pads, 45 carry signals, ten the core
supply and nine the I/O supply.

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 24 26

   * - Side
     - Order
     - Pad
     - Use
     - Cell
   * - West
     - 1
     - ``pix_in_data[0]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 2
     - ``pix_in_data[1]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 3
     - ``pix_in_data[2]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 4
     - ``pix_in_data[3]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 5
     - ``pix_in_data[4]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 6
     - ``pix_in_data[5]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 7
     - ``pix_in_data[6]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 8
     - ``pix_in_data[7]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 9
     - ``iovdd_w0``
     - I/O supply, 3.3 V
     - ``sg13g2_IOPadIOVdd``
   * - West
     - 10
     - ``iovss_w0``
     - I/O ground
     - ``sg13g2_IOPadIOVss``
   * - West
     - 11
     - ``vss_w``
     - Core ground
     - ``sg13g2_IOPadVss``
   * - West
     - 12
     - ``pix_in_clk``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 13
     - ``vdd_w``
     - Core supply, 1.2 V
     - ``sg13g2_IOPadVdd``
   * - West
     - 14
     - ``pix_in_valid``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 15
     - ``iovdd_w1``
     - I/O supply, 3.3 V
     - ``sg13g2_IOPadIOVdd``
   * - West
     - 16
     - ``pix_in_data[8]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 17
     - ``pix_in_data[9]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 18
     - ``pix_in_data[10]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 19
     - ``pix_in_data[11]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 20
     - ``pix_in_data[12]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 21
     - ``pix_in_data[13]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 22
     - ``pix_in_data[14]``
     - Input
     - ``sg13g2_IOPadIn``
   * - West
     - 23
     - ``pix_in_data[15]``
     - Input
     - ``sg13g2_IOPadIn``
   * - East
     - 1
     - ``pix_out_data[0]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 2
     - ``pix_out_data[1]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 3
     - ``pix_out_data[2]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 4
     - ``pix_out_data[3]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 5
     - ``pix_out_data[4]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 6
     - ``pix_out_data[5]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 7
     - ``pix_out_data[6]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 8
     - ``pix_out_data[7]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 9
     - ``iovdd_e0``
     - I/O supply, 3.3 V
     - ``sg13g2_IOPadIOVdd``
   * - East
     - 10
     - ``iovss_e0``
     - I/O ground
     - ``sg13g2_IOPadIOVss``
   * - East
     - 11
     - ``vss_e``
     - Core ground
     - ``sg13g2_IOPadVss``
   * - East
     - 12
     - ``pix_out_clk``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 13
     - ``vdd_e``
     - Core supply, 1.2 V
     - ``sg13g2_IOPadVdd``
   * - East
     - 14
     - ``pix_out_valid``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 15
     - ``iovdd_e1``
     - I/O supply, 3.3 V
     - ``sg13g2_IOPadIOVdd``
   * - East
     - 16
     - ``pix_out_data[8]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 17
     - ``pix_out_data[9]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 18
     - ``pix_out_data[10]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 19
     - ``pix_out_data[11]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 20
     - ``pix_out_data[12]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 21
     - ``pix_out_data[13]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 22
     - ``pix_out_data[14]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - East
     - 23
     - ``pix_out_data[15]``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - North
     - 1
     - ``spi_sclk``
     - Input
     - ``sg13g2_IOPadIn``
   * - North
     - 2
     - ``spi_cs_n``
     - Input
     - ``sg13g2_IOPadIn``
   * - North
     - 3
     - ``iovdd_n0``
     - I/O supply, 3.3 V
     - ``sg13g2_IOPadIOVdd``
   * - North
     - 4
     - ``vdd_n``
     - Core supply, 1.2 V
     - ``sg13g2_IOPadVdd``
   * - North
     - 5
     - ``vss_n``
     - Core ground
     - ``sg13g2_IOPadVss``
   * - North
     - 6
     - ``iovss_n0``
     - I/O ground
     - ``sg13g2_IOPadIOVss``
   * - North
     - 7
     - ``spi_mosi``
     - Input
     - ``sg13g2_IOPadIn``
   * - North
     - 8
     - ``spi_miso``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - North
     - 9
     - ``irq``
     - Output
     - ``sg13g2_IOPadOut16mA``
   * - South
     - 1
     - ``clk``
     - Input
     - ``sg13g2_IOPadIn``
   * - South
     - 2
     - ``vdd_s0``
     - Core supply, 1.2 V
     - ``sg13g2_IOPadVdd``
   * - South
     - 3
     - ``vss_s0``
     - Core ground
     - ``sg13g2_IOPadVss``
   * - South
     - 4
     - ``rst_n``
     - Input
     - ``sg13g2_IOPadIn``
   * - South
     - 5
     - ``iovdd_s0``
     - I/O supply, 3.3 V
     - ``sg13g2_IOPadIOVdd``
   * - South
     - 6
     - ``test_mode``
     - Input
     - ``sg13g2_IOPadIn``
   * - South
     - 7
     - ``vdd_s1``
     - Core supply, 1.2 V
     - ``sg13g2_IOPadVdd``
   * - South
     - 8
     - ``vss_s1``
     - Core ground
     - ``sg13g2_IOPadVss``
   * - South
     - 9
     - ``scan_en``
     - Input
     - ``sg13g2_IOPadIn``

Bonding and supplies
====================

The die measures 2661.12 um by 3613.68 um, with its long edges west and east,
and carries the kit's seal ring. Every pad cell is 80 um wide and 180 um deep.
Its bond pad of 70 um by 70 um, open on TopMetal2, lies between the cell and the
seal ring. The hand-off LEF and GDS give the position of every bond pad.

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 50

   * - Supply
     - Nominal
     - Range timed
     - Pads
   * - Core VDD, VSS
     - 1.2 V
     - 1.08 V to 1.32 V
     - Five ``sg13g2_IOPadVdd`` and five ``sg13g2_IOPadVss``, one pair on
       the west, east and north sides and two pairs on the south
   * - I/O IOVDD, IOVSS
     - 3.3 V
     - 3.0 V to 3.6 V
     - Six ``sg13g2_IOPadIOVdd`` and three ``sg13g2_IOPadIOVss``, two and one
       on the west and on the east, one and one on the north, and one
       ``sg13g2_IOPadIOVdd`` on the south

The core is fed only by its ten pads, and the static IR drop is checked on that
basis, so bond every one of them and connect them to low-impedance planes.
Timing is checked at three corners of the core and I/O supplies: 1.08 V and
3.0 V at 125 C, 1.2 V and 3.3 V at 25 C, and 1.32 V and 3.6 V at -40 C. The kit
has no fast SRAM model at -40 C, so the flow's fast corner takes its model at
-55 C.

No check covers the order in which the core and I/O supplies come up. Hold
``rst_n`` low until both are stable. The input pads have no pull resistor, so
drive every input from the board, ``test_mode`` and ``scan_en`` included.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Frequency
     - Source and relation to the other clocks
   * - ``clk``
     - 115 MHz (8.696 ns), 25 MHz (40 ns) in scan shift
     - The core clock at the south pad. It is asynchronous to every other
       clock.
   * - ``pix_in_clk``
     - Up to 50 MHz (20 ns), a word on each edge
     - The front end's forwarded clock at the west pad. It is asynchronous to
       ``clk`` and ``spi_sclk``. The latency bound is given at 50 MHz.
   * - ``pix_out_clk``
     - That of ``pix_in_clk``
     - Made by the chip at the east pad. It is a copy of ``pix_in_clk``,
       launched through a DDR register like the data, so it has the same
       frequency. Its phase against ``pix_in_clk`` is not specified.
   * - ``spi_sclk``
     - Up to 25 MHz (40 ns)
     - From the SoC at the north pad, in mode 0. It idles low between frames
       and is asynchronous to ``clk``.

The core processes one pixel pair per cycle, so ``clk`` must run at least at the
pair rate of 100 million pairs per second, and timing is checked at 115 MHz.
At 115 MHz the eight code words between two lines give the core enough cycles
for every line length. With ``clk`` below 115 MHz you must leave 16 word times
between lines, as *Langresse-STC specification*, section Pipeline and latency,
gives.

Every crossing between the clocks goes through a two-flop synchronizer or a
Gray-pointer FIFO, and the constraints bound each crossing path by an 8.0 ns
maximum delay, so no phase relation between the three input clocks is needed.
The constraints take every clock at a 50% duty cycle. The pixel input is timed
on both edges of ``pix_in_clk``, so each phase is one 10 ns word time, and any
duty-cycle error of the front end comes out of the input window. Setup
uncertainty is 0.261 ns (3% of the period) on ``clk``, 0.6 ns on the pixel
clocks and 1.2 ns on ``spi_sclk``, and hold uncertainty is 50 ps on every clock.

Keep ``pix_in_clk`` running after each frame for two line times plus 44 core
cycles, because ``pix_out_clk`` is a copy of it and the last two lines leave in
that time. *Langresse-STC specification*, section Sizes and margins, gives how
the line time is counted and what happens when the clock stops earlier. Send
the next frame start only after the vertical blanking that section Tile-state
RAMs of the specification gives, or the tile commit is cut and IRQ_STATUS bit
6 is set.

The core clock tree is measured from the pin of the ``clk`` pad cell.

.. list-table::
   :header-rows: 1
   :widths: 34 16 32 18

   * - Figure
     - Target
     - Result
     - Run
   * - Skew at slow and fast
     - 0.6 ns
     - 0.546 ns and 0.265 ns, met
     - signoff-10
   * - Insertion delay at slow and fast
     - 3.5 ns
     - 2.859 ns and 1.276 ns, met
     - signoff-10
   * - Clock-pin slew at typical
     - 150 ps
     - 120.6 ps, met
     - signoff-10

Board timing
============

The limits below are the specification's port budgets, taken at the pins. They
assume 10 pF of board load on every output and every input driven as from a
``sg13g2_buf_4``. At 10 pF an output pad takes about 4.2 ns at the slow corner,
and the output limits already include it. The constraints of each mode are
handed over as ``langresse_func.sdc``, ``langresse_shift.sdc``,
``langresse_capture.sdc`` and ``langresse_bist.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Interface
     - Ports
     - Requirement at the pins
   * - Pixel input
     - ``pix_in_data[15:0]``, ``pix_in_valid``
     - Driven at most 6.5 ns and at least 1.0 ns after each edge of
       ``pix_in_clk``, and captured on the next edge
   * - Pixel output
     - ``pix_out_data[15:0]``, ``pix_out_valid``
     - Valid at least 4.0 ns before the edge of ``pix_out_clk`` that follows
       the launch, where you capture the word. The word does not change
       before the edge that launched it (a minimum delay of 0 ns).
   * - SPI input
     - ``spi_mosi``, ``spi_cs_n``
     - Driven at most 18 ns and at least 0 ns after a rising edge of
       ``spi_sclk``, and captured on the next rising edge
   * - SPI output
     - ``spi_miso``
     - Launched after a rising edge of ``spi_sclk`` and valid at least 18 ns
       before the next rising edge, where you sample it
   * - Interrupt
     - ``irq``
     - A level that reaches the pin within 8.0 ns of its register's clock
       edge. You sample it without a clock relation.
   * - Reset
     - ``rst_n``
     - Asynchronous. Its path to every reset pin and synchronizer is bounded
       by 8.0 ns. Release it while ``spi_cs_n`` is high, at least 50 ns
       before ``spi_cs_n`` falls.
   * - Test, in function
     - ``test_mode``, ``scan_en``
     - Held at 0. Neither pin is timed.
   * - Test, scan shift
     - ``pix_in_data[7:0]`` in, ``pix_out_data[7:0]`` out
     - Inputs driven between 0 and 10 ns after each rising edge of ``clk`` at
       40 ns. Outputs valid from 10 ns before the next rising edge until that
       edge.
   * - Test, scan capture
     - ``pix_in_data``, ``pix_in_valid``, ``spi_mosi``, ``spi_cs_n``
     - Changed only in the domain being pulsed, 5 ns after each edge of
       ``pix_in_clk`` or 20 ns after each rising edge of ``spi_sclk``. No
       output is strobed.

Keep the traces of ``pix_out_clk``, ``pix_out_data`` and ``pix_out_valid``
matched. The chip is timed only against the 0 ns minimum at the pins, so the
SoC's hold requirement plus any board skew of the clock over the data must not
exceed 0 ns. The four delay cells on each data and valid output are about 2.3 ns at
the slow corner and 1.0 ns at the fast corner, but with on-chip variation the
output hold slack at fast came out at +0.118 ns in signoff-2, -0.044 ns in
signoff-3, +0.072 ns in eco-3, +0.083 ns in signoff-8 and +0.093 ns in signoff-10, so do
not count on them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 40 16

   * - Check
     - Limit
     - Result
     - Run
   * - Pixel input setup, slow
     - 6.5 ns
     - Met, as is setup on every path
     - signoff-10
   * - Pixel input hold, slow
     - 1.0 ns
     - +0.065 ns, met
     - signoff-10
   * - Output setup, slow
     - 4.0 ns
     - +0.890 ns, met
     - signoff-10
   * - Output hold, fast
     - 0 ns
     - +0.093 ns, met
     - signoff-10
   * - SPI input hold, fast
     - 0 ns
     - Met, as is hold on every path
     - signoff-10
   * - ``spi_miso`` setup, slow
     - 18 ns
     - Met, as is setup on every path
     - signoff-10
   * - ``spi_cs_n`` recovery and removal
     - 
     - Met. Recovery +1.832 ns at slow (worst of every reset path), removal
       +0.839 ns at slow and +0.286 ns at fast
     - signoff-10
   * - ``irq`` and ``rst_n`` maximum delay
     - 8.0 ns
     - Met
     - signoff-10
   * - Pixel inputs in capture, both corners
     - 25% of the period
     - Met
     - signoff-10
   * - Clock skew at the port registers in shift, slow
     - 1.2 ns
     - 1.093 ns, met
     - signoff-10

Reset and start-up
==================

The lengths and times below are those of *Langresse-STC specification*,
section Resets, which also gives what each reset clears and what every port
does while a reset is held.

#. Bring up both supplies with ``rst_n`` low, ``spi_cs_n`` high,
   ``test_mode`` and ``scan_en`` low, and ``clk`` and ``pix_in_clk``
   running. The pixel sides leave reset on edges of ``pix_in_clk``, so the
   clock must run before the first code arrives.
#. Hold ``rst_n`` low for at least 100 ns and at least four cycles of
   ``clk``. The second limit binds only when ``clk`` runs below 40 MHz.
#. Release ``rst_n`` while ``spi_cs_n`` is high, and let at least 50 ns pass
   before ``spi_cs_n`` falls for the first frame.
#. Read ID (0x5C71) to check the SPI link.
#. Poll STATUS until bit 0 (ready) is 1. The tile-state and histogram RAMs are
   cleared first, in at most 600 core cycles (5.2 us at 115 MHz), and input
   words are dropped until then.
#. Write IRQ_MASK and, if needed, CONTROL, BLANK_THRESHOLD and LMS_STEP.
#. Start the front end. The first SAV with V = 0 opens a frame.

To restart the datapath alone, write SOFT_RESET to 1, keep it there for at
least 200 ns, write it to 0 and poll STATUS.ready again. The write frame that
clears the bit takes at least 1.28 us, so the two writes meet the 200 ns by
themselves. The registers keep their values. Do it in the vertical blanking,
because a reset in mid-frame turns the rest of the sheet into a frame of its
own.

Test access
===========

In function, hold ``test_mode`` and ``scan_en`` at 0. ``scan_en`` selects the
scan input of every flop and opens every clock gate even with ``test_mode`` at
0, so a high level on it in function corrupts the datapath.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Function
     - 0
     - 0
     - ``clk`` at 115 MHz, ``pix_in_clk`` at 50 MHz, ``spi_sclk`` up to
       25 MHz
   * - Scan shift
     - 1
     - 1
     - ``clk`` at 25 MHz clocks every flop. Hold ``pix_in_clk`` and
       ``spi_sclk`` low.
   * - Scan capture
     - 1
     - 0
     - One of ``clk`` (115 MHz), ``pix_in_clk`` (50 MHz) and ``spi_sclk``
       (25 MHz), pulsed at its own period
   * - Memory BIST
     - 0
     - 0
     - ``clk`` at 115 MHz, started over SPI

Scan
----

Every flop is on one of eight chains of 1147 or 1148 flops. Chain i enters at
``pix_in_data[i]`` and leaves at ``pix_out_data[i]``, for i = 0 to 7, so one
load or unload takes 1148 shift cycles, about 46 us at 25 MHz. In test mode
every reset follows ``rst_n`` directly, so keep ``rst_n`` high for the whole
scan test, and ``pix_out_data[15:8]``, ``pix_out_valid``, ``pix_out_clk``,
``spi_miso`` and ``irq`` are held at 0.

Each pattern is shifted in, captured in one clock domain and shifted out while
the next pattern goes in. Stop ``clk`` low after the last shift cycle, wait at
least 20 ns, lower ``scan_en`` and wait at least 20 ns again. Pulse one clock
at its own period with equal high and low times, and end with it low. Wait at
least 20 ns, raise ``scan_en``, wait at least 20 ns and shift. The clock muxes
follow ``scan_en``, so a change while any clock is high cuts a pulse short or
adds an edge that no timing check sees. *Langresse-STC specification*, section
Scan test procedure, gives the full procedure and the inputs that may change in
each capture.

Scan does not observe the output path behind the test multiplexers, so the
production test ends with one short functional frame at speed, checked at the
output pins. It is given in *Langresse-STC specification*, section Production
test.

Memory BIST
-----------

#. Stop the front end, or accept that the frame in progress is lost. A run
   holds the datapath in reset from its start.
#. Write BIST_CONTROL to 1, after it has been 0.
#. Wait for IRQ_STATUS bit 5, or poll BIST_STATUS bit 0. A run takes 10,288
   core cycles, about 89.5 us at 115 MHz.
#. Read BIST_STATUS. Bit 1 is 1 on a failure, and bits 15:4 name the failing
   memories as *Langresse-STC interface*, section Registers, numbers them.
#. Write BIST_CONTROL to 0, which releases the datapath, and poll STATUS.ready
   before you restart the front end.

BIST_STATUS keeps the result until the next run starts or ``rst_n`` is
asserted.

Test results
------------

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Test
     - Result
     - Run
   * - Scan shift simulation of the final netlist
     - Every chain passes
     - signoff-10
   * - Scan capture simulation of the final netlist, each domain pulsed
     - No flop of a domain that was not pulsed changes
     - signoff-10
   * - BIST simulation of the final netlist
     - BIST_STATUS 0x0001 on good memories, and each planted fault flagged in
       its own memory
     - signoff-10
   * - Functional frame at speed on the final netlist
     - Passes
     - signoff-10
   * - Shift hold, slow and fast
     - +0.258 ns and +0.084 ns, met
     - signoff-10
   * - Capture setup and hold
     - Setup +0.408 ns at slow and hold +0.049 ns at fast, met
     - signoff-10

Power
=====

Power is the sign-off command's figure for the final netlist with extracted
parasitics, on the power-virus run of the testbench at 115 MHz with 10 pF on
every output. That run sends short lines at the full pair rate with halftone on
both faces and keeps every tile adapting, so you can take it as the worst case
for your supply design. The runs give no split between the core and I/O
supplies.

.. list-table::
   :header-rows: 1
   :widths: 34 22 28 16

   * - Figure
     - Limit
     - Result
     - Run
   * - Power on the power-virus run
     - 
     - 112.99 mW
     - signoff-10
   * - Static IR drop on each core rail at that power
     - 1.6%
     - VDD 0.68%, VSS 0.63%
     - signoff-10
   * - Static IR drop at 1.25 times that power
     - 24 mV (2%)
     - VDD 10.22 mV, VSS 9.48 mV
     - signoff-10
   * - Current density at 1.25 times that power
     - 70% of the technology LEF's DC limits
     - Worst on Metal1 of VSS, 0.4190 mA/um, 59.9% of that limit
     - signoff-10

The next release changes the core grid: a 20 um ring, 10 um TopMetal1 and
TopMetal2 stripes and straps of their own at the supply pads, which lowered the
drop at 1.25 times to about 3 to 4 mV on an earlier version of it (runs dev-ir
and virus-9, runs/ir-hotspots.rst). The hand-off LEF's VDD and VSS pins are
that grid's ring and stripes, so they change with it; plan your top-level
connection to the TopMetal2 pins of the next release's LEF, not to this one's
widths.

Hand-off views
==============

The views are built from the final database and its GDS into
``build/langresse/handoff/``. ``make signoff`` builds them before its full
sign-off run, from a run of the sign-off command that only extracts the
parasitics, so the timing views carry the same extraction that sign-off times.
``make handoff`` alone takes the parasitics of the last ``make signoff``. Each
corner is written in a session of its own, and each mode's constraints in
another.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``langresse.gds``
     - The chip layout with seal ring and metal fill
   * - ``langresse.lef``
     - Abstract of the die with its bond pads
   * - ``langresse_slow.lib``, ``langresse_typ.lib``, ``langresse_fast.lib``
     - Timing model at each corner, written with ideal input drive, so you
       add your board's drivers
   * - ``langresse.v``, ``langresse.pg.v``
     - Verilog netlist of the final design, without and with supply pins
   * - ``langresse_slow.spef``, ``langresse_typ.spef``, ``langresse_fast.spef``
     - Parasitics at each corner, copied from sign-off's extraction
   * - ``langresse_func.sdc``, ``langresse_shift.sdc``,
       ``langresse_capture.sdc``, ``langresse_bist.sdc``
     - Constraints of each mode as one file, as read on the final design
   * - ``SHA256SUMS``
     - Checksums of every view, for you to check after each copy

The final database comes from the timing ECO, the touch-up round and the
last slew round on the routed design. The LEF, Liberty and SDC views
committed in release 1.1 equal those that signoff-10 built from the release
commit, and the GDS, netlists and SPEF are built, never committed.
*Release 1.1* gives the SHA-256 of every view of that run.

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Layout check
     - Result
     - Run
   * - DRC with the kit's deck
     - Clean. The markers where a bond pad meets its I/O cell lie inside
       the kit's black boxes and are not counted.
     - signoff-10
   * - LVS
     - 26 of 26 items pass
     - signoff-10

Pending items
=============

Each item below stays open until a run clears it. The design's misses also
stand in the sign-off pending list (``signoff/pending``) with their causes.

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - Item
     - Figure
     - Effect on you
   * - Slew at the output bond pads
     - 20 slew misses at slow, 20 at typical and 20 at fast (signoff-10), all of them the 20 bond pads of the
       outputs, worst 2.812 ns at slow against 0.75 ns; the sign-off
       command cannot lift its bound for them, and
       ``scripts/check_bond_pads.tcl`` holds each to its pad pin
     - The bond-pad edges follow your 10 pF load and the output pad's drive,
       as the output budgets already assume. No internal pin misses.
   * - Main's layout (signoff-12)
     - SIGNOFF OPEN with 27 checks passed, DRC, LVS, slack and clocks among
       them: the pixel input tree's root drives 16 level buffers against a
       fanout limit of 8, open under its pending row, besides the two 'tool:'
       items above; the project's clock report reads a core clock skew of
       0.686 ns at slow against 0.6 ns. The same RTL without the clock round
       and the density fill mend (signoff-11) was SIGNOFF FAIL on four
       clock-pin slews, that fanout and four fill-space markers
     - The views in ``handoff/`` (LEF with the sized grid's supply pins,
       Liberty, SDC) come from signoff-12's layout. Use them to evaluate main's
       supply pins and timing; build a board against release 1.1's views
       until a run of main's layout passes.
