===========================
Langresse-STC design review
===========================

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan, recomputed its budgets and kept
only faults that it could show. Each finding below gives the failing case, its
severity, the change made or the reason for none, and the test or run that
covers it. Findings R18 to R23 come from a second reading of the plan, made
after the first layout pass, that worked further cases through its data flow
and resets. Bench runs are named by their plusargs. The status gives the result
of the covering run, or says that it has not run yet. The ten bench runs all
pass on the design at commit 8a1e397. Run signoff-1 is the sign-off of the
routed design of commit 79e693c, signoff-2 of a clean checkout of af0905b and
signoff-3 of a clean checkout of 8a1e397. Run signoff-10 is ``make signoff``
from a clean checkout of commit b7767dd, the last run of the timing closure;
a status that names it gives that run's figures (runs/signoff.rst and
runs/timing-signoff-10.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 18 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A reset synchronizer in the SPI domain needs ``spi_sclk`` edges, which
       come only inside a frame. The first frame after every reset would lose
       two bits, so a write could land on SOFT_RESET or BIST_CONTROL and a read
       would be shifted.
     - high
     - No synchronizer in the SPI domain. The frame logic is reset while
       ``rst_n`` is low or ``spi_cs_n`` is high and released by ``spi_cs_n``
       falling. ``rst_n`` is released while ``spi_cs_n`` is high, at least
       50 ns before it falls.
     - Bench runs test=spi and test=resets (a write and a read in the first
       frame after each reset, at 50 ns); recovery and removal of ``spi_cs_n``
       in ``func``
     - passed; run signoff-1 gives recovery +17.7 ns and removal +1.45 ns
       (slow) and +0.49 ns (fast). In signoff-10 recovery and removal pass in
       every mode and corner (worst +1.832 ns and +0.286 ns)
   * - R2
     - ``spi_cs_n`` rising 20 ns after the last bit of a write would clear the
       hand-off to the core if the hand-off flops were reset by it.
     - high
     - The write address, data and request toggle are reset by ``rst_n``
       only.
     - Bench run test=spi (back-to-back writes with 40 ns of ``spi_cs_n``
       high)
     - passed
   * - R3
     - The back lane cannot use the inverse offset, because mirroring already
       reverses the horizontal direction. At dx = +3, dy = +1 the back pixel at
       column 3998 would be corrected from front column 94 instead of 100.
     - high
     - The back lane uses the same horizontal tap and the negated line
       offset, Q = Fm(y-dy, x-dx).
     - Bench run test=correlation (sharp front edge with dx not 0, checked
       bit-exact against the model)
     - passed
   * - R4
     - The histogram read of pixel p+2 meets the write of pixel p at the same
       edge. With bins b, c, b an increment is lost, and the two-port macro
       returns undefined data on a same-address access of both ports.
     - high
     - Forwarding from the last two updates, newest first. No pixel read on a
       matching write address. Scan and clear reads deferred on a match. A
       wrapper assertion on any same-address access.
     - Bench run test=histogram (bins b,b,b, b,c,b, b,b,c,b and b,c,b,c at
       tile boundaries). The wrapper assertion in every run.
     - passed
   * - R5
     - A flank is about 490 um wide, while the histogram RAM is 685 um and the
       tile-state RAM 784 um wide. Rotated, their Metal4 supply pins run
       parallel to Metal5, so ordinary Metal5 straps miss them.
     - high
     - All four flank macros turned a quarter with their pins facing the
       column (R90 in the west, R270 in the east), with a grid of their own
       whose Metal5 straps follow the pin bands
     - Floorplan and placement runs, sign-off macros and grid
     - passed: run signoff-1 macros 15 of 15 and grid 11 of 11 items, and
       route-1 reaches every flank macro pin with no router marker; macros
       and grid pass in signoff-10
   * - R6
     - The 44-cycle latency term was given to the core pipeline alone, but the
       crossings and the window lead take most of it.
     - medium
     - The 44 cycles are divided between input crossing, window lead,
       datapath and output crossing. The streams start R steps early, and
       stages advance on every cycle with valid bits.
     - Bench run test=latency (pin to pin at 115 MHz core and 50 MHz pixel
       clock, against two line times plus 44 cycles)
     - passed, worst 29.2 core cycles beyond two line times at 115 MHz
       (test=latency in signoff-10; 26.9 at commit 30e7c7c)
   * - R7
     - A flush at one pair per core cycle outruns the output by about 534
       pairs per 4,096-pixel line, which no FIFO holds. A bench with the core
       at 10 ns cannot see it.
     - medium
     - Flushed pairs are paced by the output FIFO's almost-full flag.
     - Bench run test=flush (4,096-pixel lines at 115 MHz, every pair
       checked)
     - passed
   * - R8
     - Line roles rotate, so no SAD row can sit beside its buffers, and
       nothing crosses the macro column north-south. The captured sums of
       every unit would detour about 2.5 mm.
     - medium
     - Streams unpacked in each channel, a registered 4-to-3 select, a
       minimum inside each row, and about 100 nets through reserved flank
       tracks, registered at both ends
     - Placement and global route, channel densities from the floorplan
       script
     - partly: at the frozen outline global route has no congested cell
       (signoff-4, s4b) with channel densities of 20.9, 62.1, 54.8 and
       19.9%; the rows stay unfenced, for the reasons and the strap tracks
       given in runs/placement-closure.rst (place-4)
   * - R9
     - Entering or leaving BIST during traffic breaks the macros' rule of no
       access next to a ``*_BIST_EN`` change, and the datapath would resume on
       march data. BIST clock pins on another net would time the BIST read
       against the wrong pin.
     - medium
     - BIST holds the datapath reset for its whole run. The collars keep
       ``*_MEN`` and ``*_BIST_MEN`` low at the edge before, at and after
       each change. BIST clock pins on the functional clock net. Tile state
       cleared afterwards.
     - Bench run test=bist (BIST mid-frame, then traffic checked), the BIST
       netlist simulation, ``bist`` mode timing
     - bench and netlist simulation passed; run signoff-1 missed setup in
       ``bist`` by 0.907 ns on the collars' compare after the SRAM read, so
       the collars now compare the register at the macro pins (commit
       522b1d8), and that path no longer leads in signoff-3. ``bist``
       setup passes in signoff-10 (+0.408 ns at slow)
   * - R10
     - A serial minimum over all candidates does not finish before the next
       capture for a one-pixel trailing segment (W = 129 or 3969) or for
       short lines.
     - medium
     - A pipelined tree in each row, done within 16 cycles. A tail shorter
       than 16 pixels joins the previous segment, with 16-bit sums. No votes
       below W = 32.
     - Bench run test=correlation (W = 32, 129, 3969 and 4096, offsets
       checked against the model)
     - passed
   * - R11
     - Clock and data leave through identical DDR registers and pads, so
       output hold against 0 ns is about -0.3 to -0.7 ns with OCV.
     - medium
     - Four delay cells on the data and valid outputs only, about 2.3 ns at
       slow and 1.0 ns at fast
     - Sign-off timing, output hold in ``func`` at both corners
     - passed in signoff-1 and signoff-2 (hold +0.839 ns slow, +0.118 ns
       fast); missed by 0.044 ns at fast in signoff-3 on the layout of the
       current RTL, passes in signoff-4, and missed by 0.010 ns at fast in
       s4b. Passes since the designed tree's DDR branch (review C5):
       +0.093 ns at fast in signoff-10
   * - R12
     - Cells take about 0.8 mm2, not 0.6, because of 7,000 to 8,000 scan
       flops. The first core size would end near 56% utilization and the SAD
       channels near 74% density.
     - medium
     - Core sized at 52% from the placed design after scan, clock tree and
       repair, about 1.77 x 2.65 mm with 270 um channels
     - Floorplan and placement runs
     - the frozen outline of 1900.80 by 2850.12 um is built by the flow;
       52.7% routed in signoff-4 and 52.7% in signoff-10
   * - R13
     - If the pixel clock stops after a sheet, a pair waiting for a later edge
       and the last two lines cannot leave until the next sheet.
     - low
     - The pixel clock runs two line times plus 44 cycles after a frame's end
       code, and the specification states what happens otherwise. The built
       capture differs from the plan in one point: to meet the 3.5 ns input
       window, data and valid go from the pads into plain capture flops, so a
       word enters its FIFO lane at the next edge of its own kind, which the
       run-on time provides.
     - Bench run test=flush (pixel clock stopped right after the run-on time,
       every pair delivered)
     - passed
   * - R14
     - The 10 pF board load is 4.8 times the output pads' Liberty limit of
       2.1 pF, and the plan's 3 ns pad delay holds only near 2 pF.
     - low
     - Load kept at 10 pF. The output pad pins are held to their tables'
       range of 15 pF. Budgets redone with 4.2 ns per output pad.
     - Sign-off electrical check with the pad pins listed, and sign-off
       timing at 10 pF
     - passed for the pads: run signoff-1 holds the 20 listed pad pins to
       their tables, and output timing at 10 pF meets setup (``spi_miso``
       +13.3 ns, pixel outputs +0.750 ns); in signoff-10 output setup is
       +0.890 ns at slow. The bond pads on the same nets are judged
       against the 0.75 ns bound, which the command cannot lift for them
       (the electrical 'tool:' row in ``signoff/pending``);
       ``scripts/check_bond_pads.tcl`` holds each to its pad pin and passes
   * - R15
     - Input hold binds before the 3.5 ns setup window. The pad falls in
       about 0.7 ns and rises in 0.13 ns, leaving about 0.35 ns for the clock
       branch and the flop.
     - low
     - Input clock branch kept short, delay cells on the data inputs where
       hold needs them, input transition set in the constraints
     - Sign-off timing, input hold in ``func`` at both corners
     - missed at the slow corner by 0.065 ns (``write_data_fall[8]``) in
       signoff-1 and by 0.248 ns on 14 falling-edge flops in s4b, whose
       input branch took about 1.5 ns after the pad (review C6); passes in
       signoff-10 (+0.065 ns at slow, ``pix_in_data[3]``)
   * - R16
     - The SPI input delay had no reference edge. Against a falling launch,
       capture on the next rising edge leaves about 0 ns.
     - low
     - Every SPI signal is timed against the rising edge, one 40 ns period
       from launch to capture. ``spi_miso`` is launched after a rising edge.
     - Bench run test=spi (the controller at 18 ns), SPI ports in ``func``
     - passed; run signoff-1 gives input hold +0.545 ns (fast) and
       ``spi_miso`` setup +13.3 ns (slow)
   * - R17
     - The unit table summed to 30,500 or 41,500 cells depending on how rows
       for several instances were read.
     - low
     - The table gives totals over all instances.
     - First synthesis
     - 61,638 cells at R = 10 and 52,958 at R = 6, cells per unit listed
       (run synth-radius), so R is set to 6
   * - R18
     - Both lanes were to use "the tile's offset" and the other face's paper
       white, but mirrored faces cross different tiles. At W = 4000, back
       column 0 faces front column 3999 in front tile 31. Read with the same
       tile index, the back lane would take tile 0's offset and paper white
       from the wrong side of the sheet.
     - high
     - The back lane takes its tile as tb(x) = (W-1-x) >> 7, the front tile
       that holds column W-1-x, for dx, dy and both paper whites, and changes
       tile part-way through a block of 128 back columns when W is not a
       multiple of 128.
     - Bench run test=correlation, case mirrored_tiles (W not a multiple of
       128, a different offset and paper white in each tile)
     - passed. With the back lane's tile index not mirrored, the case
       fails in 35,636 words
   * - R19
     - A clear write on a free write port could meet a pixel read of the same
       word on the same edge. The rule that suppresses such a read would then
       leave the increment without data, since no pixel update is in flight,
       and a bin could restart from a wrong count.
     - high
     - A clear write whose address matches the pixel read on the same edge
       waits a cycle, so only a pixel write, whose value is forwarded, can
       suppress a pixel read. An assertion in the histogram checks it.
     - The histogram assertion in every bench run
     - passed in every run. With the clear's wait removed, the assertion
       fires in seven of the ten runs
   * - R20
     - The coefficient delay was stated as three cycles in the pipeline and as
       three pixels in the specification. About one core cycle in eight has
       no pixel, so a cycle count would let the position of an empty cycle,
       which follows the phase of two asynchronous clocks, change the output.
     - high
     - The delay is counted in processed columns. The lane picks the
       coefficient from a history by the number of valid pixels between.
     - Bench run test=latency (LMS_STEP = 7 at 115 MHz, so the coefficient
       changes on every pixel and empty cycles fall inside runs)
     - passed. With the history chosen by cycles, test=latency fails at
       line 0, column 6
   * - R21
     - No pixel position was fixed at which a new paper white or offset takes
       effect. The commit runs in spare cycles, so a short tile row could
       start before it ends and identical scans could give different output.
     - medium
     - Parameters committed during tile row n+1 take effect with the first
       pixel of tile row n+2 and stay fixed for that row. The specification
       gives the least time between tile rows and the vertical blanking that
       covers it. A tile row that starts earlier sets IRQ_STATUS bit 6.
     - Bench runs test=errors (one-line frames too close after a 4,096-pixel
       tile row) and test=histogram (cases short_frames, commit_blanking,
       commit_spacing and commit_corners at the rule's spacing), and a check
       that bit 6 stays 0 in every other run
     - passed. The one-line frames 55 idle edges apart set bit 6 first at
       the tile row that starts too early. The cases at the rule's spacing
       leave it 0 and match the model (runs/rtl-faults.rst)
   * - R22
     - Histogram RAMs keep their contents through resets and BIST. A frame
       after a datapath reset in mid-frame, or after BIST, would add to old
       counts or test patterns.
     - high
     - After every release of the datapath reset, including the end of BIST,
       both histogram RAMs and both tile-state RAMs are cleared. Input is
       dropped and STATUS.ready is 0 until that ends.
     - Bench runs test=resets (datapath reset in mid-frame, then another
       paper white, checked against the model from a fresh start) and
       test=bist
     - passed. With the RAM clear skipped, test=resets and test=bist
       fail
   * - R23
     - The datapath reset, asynchronous to the pixel clock, would reset the
       forwarded clock's DDR register too and could send a pulse of 0.5 ns on
       ``pix_out_clk`` to a receiver that is not in reset.
     - high
     - The forwarded clock's DDR register has no reset. Only the data and
       valid registers are reset.
     - A bench monitor of every ``pix_out_clk`` phase in every run, with
       resets at several phases in test=resets
     - passed, shortest phase 10.0 ns. With the datapath reset on the
       clock register, test=resets finds phases of 0.2 ns

The review also checked and found sound: four line buffers per face, at most
three accesses per eight cycles on a line buffer, the 16-bit SAD sums and
histogram halves, the SRAM read with a register at the pins, the pads against
the die edges, the IR limit of 2% / 1.25 = 1.6%, and the SPI read with one dummy
byte.

Test clocking change
====================

Run signoff-3 missed capture by 3.65 ns of setup and 3.92 ns of hold, because
every flop ran on ``clk`` at 8.696 ns in capture and the inputs could change at
the capture edge. The plan was changed so that each domain is captured on its
own clock, with the inputs moving halfway between capture edges, and the
change was reviewed in the same way before the next layout. The capture and
output frame simulations ran on the placed netlist of the changed RTL, before
clock tree synthesis. ``make signoff`` runs both on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 18 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - In capture, a pixel input that the tester moves at 50% of the period
       changes exactly at the falling edge, where the DDR fall flops capture.
       With the functional hold of 1.0 ns, those flops cannot meet both setup
       and hold.
     - high
     - The limits time ``pix_in_data`` and ``pix_in_valid`` in capture
       against both edges of ``pix_in_clk`` at 25% of the period. Every other
       input keeps 50% of its own clock's period.
     - Sign-off timing, pixel inputs in ``capture`` at both corners
     - run on s4b: no pixel input is among the capture misses at either
       corner (sign-off's capture reports). In signoff-10 ``capture``
       passes at every corner (setup +0.408 ns at slow, hold
       +0.049 ns at fast)
   * - T2
     - The clock muxes now switch on ``scan_en``. Lowering ``scan_en`` 10 ns
       after a shift edge, while ``clk`` is still high, gives the pixel and
       SPI branches a falling edge 8 ns early, and the DDR fall flops load an
       unknown mix of scan and functional data. Raising ``scan_en`` after a
       capture that ends with ``pix_in_clk`` high does the same. Case analysis
       hides both from timing.
     - high
     - ``scan_en`` changes only while every clock is stopped low, with at
       least 20 ns on each side, more than the ``scan_en`` tree. Every
       capture ends with its clock low. The specification gives the
       procedure.
     - Capture simulation of the netlist. All eight chains are loaded, one
       clock (or none) is pulsed, and the chains are unloaded. Every flop of
       a domain that was not pulsed must unload its loaded bit, and each
       clock branch must make exactly the edges of its pulses.
     - passed. With no pulse all 9,178 flops unload their bits. With each
       clock pulsed twice no held flop changes, while 3,063 core, 94 pixel
       and 15 SPI flops capture new values. With ``scan_en`` lowered 10 ns
       after the last shift edge, while ``clk`` is high, every branch makes
       one edge too many and 197 to 200 falling-edge pixel flops that were
       not pulsed unload a wrong bit. The final netlist of signoff-10 gives
       the same counts with no held flop changed
   * - T3
     - Crossings bounded only by the 8.0 ns maximum delay race when two
       domains are pulsed in one capture window. A fall pointer launched at
       11.3 ns reaches its synchronizer between 11.3 and 19.3 ns, and the
       ``clk`` edge lands there at about 12.2 ns.
     - medium
     - One domain is pulsed per capture procedure.
     - The capture procedure in the specification, ``capture`` timing in
       sign-off
     - Procedure stated. ``capture`` timing run on s4b, with the crossings
       bounded as in ``func``; its misses were the functional paths. In
       signoff-10 ``capture`` passes with the same bounds
   * - T4
     - Scan never observes the output path behind the test multiplexers: the
       DDR launch muxes, the delay cells, the forwarded clock and the pads of
       ``pix_out_data[15:8]``, ``pix_out_valid`` and ``pix_out_clk``. A stuck
       forwarded clock passes every scan pattern.
     - medium
     - The production test ends with a short functional frame at speed,
       checked at the output pins. The specification says how it is run.
     - Output frame simulation of the netlist (one frame of 8 lines of 64
       pairs, ``clk`` at 115 MHz, ``pix_in_clk`` at 50 MHz). Bench run
       test=production, which shifts two cycles after power-on and then
       compares ``pix_out_clk`` with ``pix_in_clk`` from its first edge
     - passed, 584 of 584 words and every ``pix_out_clk`` phase 10.0 ns.
       With ``pix_out_clk`` tied low in a copy of the netlist no word
       leaves, and with ``pix_out_data[12]`` tied low 154 words differ.
       The bench run passes on RTL with 8,395 edges compared. On the final
       netlist of signoff-10: 584 of 584 words, every phase 10.0 ns

The review also found sound that the clock gates' test enable on ``scan_en``
sits on no muxed branch, and that test mode replaces the SPI frame reset with
``rst_n``.

Designed clock tree
===================

The core clock tree was rebuilt by the project's own script
(``flow/clock_tree.tcl``, runs/clock-tree.rst) because the stock builder left
3.41 ns of skew and 6.59 ns of insertion. One reviewer with no part in the
tree read the requirements, the specification and the tree's scripts, ran
single-corner timing and a global route on the saved clock tree database of
run cts-s4, and tried to break it. The rows give what was found, on the tree
as it stood then.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 18 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The tree ignored the macro column. On global-route parasitics the
       registers and SRAMs showed 1.83 ns of skew and 4.64 ns of insertion
       at slow (0.50 and 3.01 ns on placement estimates), because
       north-south clock nets detoured through a flank (one net 4,925 um
       routed against a 1,885 um half perimeter).
     - high
     - A subtree of one depth in each flank and each channel, fed from a
       root in the west flank along the channels.
     - ``scripts/clock_report.tcl`` on global-route and extracted
       parasitics
     - fixed in run t12 (flow of c75cbca): the east flank cut into four
       bands, each fed beside its channel, and a wide rule on the upper clock
       nets give 0.595/0.302 ns of skew and 2.829 ns of insertion at
       slow/fast on extracted wires (s4b: 1.175/0.604 and 3.696 ns); in
       signoff-10 0.546/0.265 ns of skew and 2.859/1.276 ns of insertion
   * - C2
     - Most leaf clock wiring is on Metal2 and Metal3 (about 123 mm against
       26 mm on Metal4 and Metal5), while the estimate takes Metal4 and
       Metal5 for every clock net.
     - medium
     - Balance on routed parasitics, or estimate leaf nets with the lower
       layers.
     - Per-layer clock wire length after global route
     - open: the estimate is unchanged. The upper nets now carry a rule of
       double width and spacing on Metal4 and Metal5, which brought the
       extracted arrivals within the targets (run t12); the leaf nets keep
       the default rule, and the ECO rounds work on sign-off's extraction.
       The clock report on extracted wires meets both targets in signoff-10
   * - C3
     - The stock builder's SPI root drove 16 buffers, twice the fanout limit.
     - medium
     - The SPI clock gets the project's bisection levels.
     - Sign-off electrical check
     - fixed in the tree of run s4b
   * - C4
     - In shift the clock mux inputs hang at leaf level, so pixel-branch
       registers land a whole branch after the core: port registers spread
       1.475 ns from their mean, against 1.2 ns.
     - medium
     - Tap each mux from an upper level earlier by the branch delay.
     - Sign-off clocks check in ``shift``
     - fixed in run t13: the input mux takes clk from the trunk's end; shift
       port skew 1.189 ns against 1.2 ns (t12: 2.61 ns). After the ECO the
       figure follows the reroute: 1.112 ns in eco-3, 1.285 ns in
       signoff-6, 1.093 ns in signoff-10
   * - C5
     - The DDR mux selects of data and forwarded clock hang on different
       stock leaves (0.24 ns against 0.50 ns at slow), leaving +0.04 ns of
       output hold at fast.
     - medium
     - Drive all 18 selects from matched leaves, or add a delay cell.
     - Sign-off output hold at fast
     - fixed in run t13: the DDR launch cells hang from a branch of their own
       at the output mux; output hold passes at both corners (s4b -0.010 ns,
       eco-3 +0.072 ns, signoff-10 +0.093 ns at fast)
   * - C6
     - The pixel input branch takes 1.57 ns after the pad, against about
       0.35 ns of budget, because its root sits at the input FIFO's centroid
       in channel 2. Input hold misses by 0.02 ns on placement estimates and
       0.22 ns on global-route parasitics.
     - medium
     - A short branch of its own for the capture flops at the mux.
     - Sign-off input hold at both corners
     - fixed with the timing ECO: the capture branch at the input mux with
       six delay buffers (t13), and the ECO's alignment of the rising-edge
       capture flops and hold repair on the extraction. In eco-3 the port
       registers lie within 0.391 ns of the mean and input hold passes
       (+0.102 ns at slow); signoff-6 missed hold by 0.094 ns on one FIFO
       scan-in pin on its own reroute. In signoff-10 input hold passes
       (+0.065 ns at slow) and the port registers lie within 0.384 ns
       of the mean
   * - C7
     - The functional and BIST clock pins of five memories hung on
       different leaves (44 ps apart on one).
     - low
     - Each memory's clock pins form one unit of the tree.
     - The leaf nets of the memories
     - fixed in the tree of run s4b
   * - C8
     - The specification's clock tree section still described the stock
       builder.
     - low
     - The section is rewritten for the designed tree.
     - This review
     - fixed

The review found sound that every tree net drives at most eight loads, that
each gate copy shares its original's clock, enable and test enable, so
``scan_en`` opens every copy, with gating slack of at least +1.49 ns setup at
slow and +0.39 ns hold at fast, that the balance done at slow holds at fast on
placement estimates, that shift hold after the shift stage and capture are
clean on placement estimates, and that counting insertion from the pad pin and
leaving the gate copies out of the skew are fair readings of the target.

Sized power grid
================

The grid was sized from the power-virus current and the supply pads were
given straps of their own (``flow/pdn.tcl``, runs/ir-hotspots.rst, section
Release 1.2's grid). One reviewer with no part in the change read the
requirements, the specification and the grid scripts and tried to break the
grid on its floorplan, rebuilt on the placed and clock-tree databases of run
base-11: streamed layouts through the kit's TopVia1, TopMetal1, TopVia2,
TopMetal2 and slit rule tables, the solver's current maps, and odb queries.
The rows give what was found on the grid as it then stood, and the status on
the grid as it now stands (run grid-7, the same tables on its floorplan,
rebuilt on base-11's). Neither stands on a routed layout of the flow yet.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 18 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The TopVia2 cuts that the script lays where its straps meet the ring
       overlapped the arrays that the ring's own pad connections had put
       there at seven supply pads: 836 TV2.a and 1,161 TV2.b markers.
     - high
     - The straps keep 5 um from every shape already on the strap layer,
       the net's own included, and no cut is laid within the cut spacing of
       a TopVia2 array already on the net.
     - the kit's TopVia2 table on the streamed floorplan
     - fixed: no marker (grid-7, the flow's grid)
   * - G2
     - A VSS strap stood 1.36 um beside a VSS stripe of its own net (TM1.b,
       1.64 um).
     - high
     - as G1
     - the kit's TopMetal1 table
     - fixed: no marker (grid-7, the flow's grid)
   * - G3
     - The 20 um rings stood 2 um apart over 1,959 um, and straps 2 um from
       the other net's straps: the kit's recommended 5 um beside a TopMetal2
       line wider than 5 um over a run of more than 50 um (TM2.bR) was
       broken in 10 places. The kit's deck does not report it as shipped.
     - low
     - Rings and straps keep 5 um.
     - TM2.bR written out from the layout rules, unshielded
     - fixed: 0 edge pairs (grid-7)
   * - G4
     - With the stripe centres kept, the 10 um TopMetal1 stripe beside each
       west histogram RAM reached over both the macro's Metal5 straps and
       the rows' followpins, and the two grids' TopVia1 arrays stood side by
       side (TV1.a and TV1.b, 588 markers). The comment that the stacks stand
       where they stood was wrong for the first version, whose stripes had
       moved 3.9 um west.
     - high
     - Each stripe's east edge stays where release 1.1's stripe had it, so
       that stripe ends in the halo; the stacks stand 3.9 um west of release
       1.1's, and the script and the specification say so.
     - the kit's TopVia1 table
     - fixed: no marker (grid-7, the flow's grid)
   * - G5
     - The hot-spot criterion took the median of a square cut off at the
       core's edge: a 1.2 mV row end at the edge was missed, and a slope of
       0.02 mV/um towards the edge gave 56 false hot spots.
     - medium
     - The square stays centred where the map ends, and keeps only the bins
       whose mirror image holds a drop.
     - synthetic maps in runs/ir-hotspots.rst
     - fixed: the row end flagged, no false spot on ramps up to 0.05 mV/um
   * - G6
     - ``power_maps.py --hot-spots-only`` scaled the estimates by 1.25 once
       more.
     - low
     - That mode scales by 1.0 unless told.
     - its help text
     - fixed
   * - G7
     - ``grid_estimate.tcl`` counted a via's metal over a stripe twice in
       its signal-room figure (Metal5 18.4% against 12.3% merged), and its
       split of the drop moved 1.1 mV between ring and upper grid from run
       to run, where 10 um bins over the ring also held stripe ends.
     - low
     - The signal room is counted from the stacks alone, each layer's metal
       once a stack; a bin counts as ring only with its centre on the ring.
     - runs/ir-hotspots.rst
     - fixed in the script; the tables quote the merged figures
   * - G8
     - The hand-off LEF's VDD and VSS pins are the grid's pins, so the
       committed ``handoff/langresse.lef`` no longer equals a build of the
       new grid, and sign-off's rebuilt check will fail until it is written
       again.
     - medium
     - The views are committed from the release run, as for every release.
     - sign-off's rebuilt check
     - open until the release run
   * - G9
     - The technology LEF gives the cut layers' DC limits (Via1 0.4) as
       DCCURRENTDENSITY AVERAGE, which the LEF standard reads per square um
       of cut; ``power_maps.py`` and sign-off's notes read them per cut.
       Per square um, release 1.1's worst Via1 cut would carry 121% of 70% of
       the limit, and the new grid's 69% at uniform load.
     - medium
     - None yet: the kit's process specification, which would settle the
       unit, was not read.
     - ``scripts/power_maps.py``
     - open
   * - G10
     - ``-max_columns 5`` also cut the stacks from the followpins' ends onto
       the ring from 12 cuts to 5, and those now carry the worst Via1
       current.
     - low
     - None: 0.0070 mA a cut at uniform load, 2.5% of 70% of the limit read
       per cut (see G9).
     - the current maps of the estimates
     - accepted

The review found sound: VDD and VSS each one connected piece with no overlap
on any layer; no strap on a pad's other pins or a bond pad; no TopMetal shape
wider than 30 um (the slit rule); TopMetal1 and TopMetal2 at 37.4% and 32.7%
of the die before fill, inside 25% to 70%; the worst TopVia2 cut at 19% of
70% of its limit at uniform load; Metal2 to Metal4 under the grid unchanged
(0.383%, 0.348% and 4.774% of the core, merged) and Metal5 from 11.66% to
12.28%; global route of the new grid with no overflow and Metal5's resource
0.26% lower; and the criterion's passing of a smooth dome. These figures are
of the grid before the row-end feeders, which add 2,643 stacks
(runs/ir-hotspots.rst, section Signal room and routing) and have not been
reviewed apart.
