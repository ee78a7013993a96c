=========================
Langresse-STC integration
=========================

Langresse-STC is a packaged chip of 64 pads that sits between the scanner's
sensor front end and the image SoC. You connect the front end's DDR pixel bus to
the west pads and the SoC's pixel input to the east pads, and you control the
chip over SPI at the north pads. The pins and registers are given in
*Langresse-STC interface*, and the pad order in *Langresse-STC specification*,
section Pads.

Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Supply
     - Nominal
     - Pads
   * - Core VDD, VSS
     - 1.2 V
     - Five ``sg13g2_IOPadVdd`` and five ``sg13g2_IOPadVss``, one pair on
       the west, east and north sides and two pairs on the south
   * - I/O IOVDD, IOVSS
     - 3.3 V
     - Six ``sg13g2_IOPadIOVdd`` and three ``sg13g2_IOPadIOVss``

The core supply is fed only by the ten core pads, and the IR drop is signed off
on that basis. Connect all of them to low-impedance planes. Timing is signed off
from 1.08 V at 125 C to 1.32 V at -40 C on the core supply.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Clock
     - What you provide
   * - ``clk``
     - 115 MHz core clock. It is asynchronous to every other clock. In scan
       shift, 25 MHz.
   * - ``pix_in_clk``
     - The front end's 50 MHz forwarded clock, with a word on each edge.
       Keep it running after each frame for the run-on time that
       *Langresse-STC specification*, section Sizes and margins, gives,
       because ``pix_out_clk`` is a copy of it.
   * - ``spi_sclk``
     - Up to 25 MHz, mode 0, idling low between frames

The core processes one pair per core cycle, so ``clk`` must run faster than the
pair rate of 100 million pairs per second.

Board
=====

Every output is signed off with 10 pF of board load. At that load an output pad
takes about 4.2 ns at the slow corner, and the output timing in the interface
guide already includes it. Keep the traces of ``pix_out_clk`` and
``pix_out_data`` matched, because the SoC captures each word on the clock edge
that follows its launch. The SoC's hold requirement must stay below the delay
from each edge of ``pix_out_clk`` to the data change at the fast corner, which
the interface guide gives.

Reset and start-up
==================

The minimum lengths and times are given in *Langresse-STC specification*,
section Resets.

#. Hold ``rst_n`` low with ``spi_cs_n`` high, ``test_mode`` and ``scan_en``
   low, and ``clk`` running.
#. Release ``rst_n`` and wait the stated time before the first SPI frame.
#. Read ID to check the SPI link.
#. Poll STATUS until bit 0 (ready) is 1, which follows the RAM clears.
#. Write IRQ_MASK and, if needed, CONTROL, BLANK_THRESHOLD and LMS_STEP.
#. Start the front end. The first SAV with V = 0 opens a frame.

To restart the datapath alone, write SOFT_RESET to 1 and then to 0, in the
vertical blanking. The registers keep their values.

Memory BIST
===========

#. Write BIST_CONTROL to 1, after it has been 0. The datapath is held in
   reset for the whole run, so stop the front end first or accept that the
   frame in progress is lost.
#. Wait for IRQ_STATUS bit 5, or poll BIST_STATUS bit 0. The run time is
   given in *Langresse-STC interface*, section Memory BIST.
#. Read BIST_STATUS. Bit 1 is 1 on a failure, and bits 15:4 name the failing
   memories.
#. Write BIST_CONTROL to 0, which releases the datapath, then poll
   STATUS.ready before you restart the front end.

Scan test
=========

Set ``test_mode`` to 1. Every reset then follows ``rst_n`` directly. Chain i
enters at ``pix_in_data[i]`` and leaves at ``pix_out_data[i]``, for i = 0 to 7.
Shift with ``scan_en`` at 1 and ``clk`` at 25 MHz: every flop then runs on
``clk``. Capture with ``scan_en`` at 0, when each domain runs on its own clock:
pulse one of ``clk`` (115 MHz), ``pix_in_clk`` (50 MHz, both edges) or
``spi_sclk`` (25 MHz) per capture, and change ``scan_en`` only while every clock
is stopped low. *Langresse-STC specification*, section Scan test procedure,
gives the timing, and section Production test the functional frame that
checks the output path.

Hand-off views
==============

The views are built from the routed design into ``build/langresse/handoff/``.
The flow does not reach routing yet, so the Makefile has no target for them
and none has been built.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The chip layout with seal ring and fill
   * - LEF
     - Abstract of the die with its pads
   * - Liberty
     - Timing model at the slow, typical and fast corners
   * - Netlist
     - Verilog netlist of the final design
   * - SPEF
     - Extracted parasitics at each corner
   * - SDC
     - Constraints for the modes ``func``, ``shift``, ``capture`` and
       ``bist``

The views are built from the checkout and are never committed.
