======================================
Timing and electrical ECO in the chain
======================================

The routed layout of the banded clock tree (run t13, and run s6 from a clean
clone of a39e3f1) met core setup and the core tree's targets but left hold,
the pixel clock's port registers, one clock edge and the electrical rules
open. ``flow/eco.tcl`` now repairs them on the routed database, and the
final views come from its result (``make final`` depends on ``6_eco.odb``).
Figures are sign-off's on its own extraction of the named run unless a line
says it is the stage's log.

What the routed layout left
===========================

Sign-off's slack, clocks and electrical checks of t13, whose placement run s6
rebuilt bit for bit from a clean clone and whose routed timing s6's stage log
repeats (worst hold -0.308 ns on the same endpoint):

.. list-table::
   :header-rows: 1

   * - item
     - t13
     - cause
   * - hold, func slow
     - -0.308 ns on 4 endpoints
     - pix_in_data into the scan-in pins of two input FIFO chain heads and two
       falling-edge capture flops; the estimate of the flow's hold repair put
       the pixel tree's leaves earlier than extracted
   * - hold, func fast
     - -0.051 ns on 112 endpoints
     - pixel capture flops to the FIFO lanes, spi_mosi to the SPI shift
       register
   * - port_skew, pix_in_clk, slow
     - 0.739 ns against 0.6 ns
     - the rising-edge capture flops take the pad's fast rising edge and land
       about 0.75 ns before the falling-edge ones and the clock's mean
   * - clock slew, typical
     - 369 ps on 3 DDR hold flops
     - one leaf of the launch branch spans 1.46 mm of the east pad row
   * - slew, slow
     - 1,826 pins
     - constant gates that repair skips, SRAM pin rows, and an estimate at
       half the extracted capacitance (runs/electrical.rst)
   * - fanout
     - 19 nets
     - SRAM pin rows and tree nets that carry a memory's two clock pins

The stage
=========

Four rounds, each a session of its own on the database of the last:

electrical (``MODE=electrical``, functional constraints, no extraction)
   Gates with a constant output become tie cells, with one tie per pin
   (42 gates). Macro pin rows are cut into runs of eight with a buffer past
   the halo (9 nets, 20 buffers). A tree net with nine pins gets a twin
   driver, or gives its extra load to the nearest sibling where the parent is
   full (7 twins, 3 moves). repair_design then runs on the placement
   estimate at 0.22 fF/um, 15% inside the slew and capacitance limits.

functional (``MODE=func``, sign-off's extraction of the routed design)
   The pixel input mux takes the next drive; each clock net that feeds
   rising-edge capture flops more than 0.45 ns before the pixel clock's mean
   gets a buffer for those flops and buffers ahead of it until they are
   within 0.45 ns. A register clock pin over 0.2 ns of slew at slow moves to
   a sibling leaf at most half as far away, or else gets a buffer beside it,
   and a driver that still gives such an edge takes the next size. The
   output test muxes all take the two-drive mux, and then setup and hold are
   repaired at both corners to 0.08 ns.

shift and capture (``MODE=shift``, ``MODE=capture``, the same extraction)
   Transitions with the test controls free, and hold in their own mode, the
   pixel inputs excepted. The capture round then routes every signal net
   again from a new global route, repairs antennas and fills the rows.

Tool behaviour found on the way, each seen in a stage log:

- ``sta::network_changed_non_sdc`` drops every parasitic that was read: the
  pixel clock's mean latency fell from 3.035 ns to 1.826 ns, and repair on
  that view placed 515 hold buffers on 992 endpoints that sign-off does not
  fail. The netlist is therefore rebuilt before the extraction is read.
- ``repair_tie_fanout`` replaces every tie cell, not only the shared ones
  (7,815 new cells), so the new tie cells are split by the stage's own
  procedure.
- The resizer stops with EST-0104 (inconsistent parasitics state) when its
  placement estimate is mixed with a read extraction, or when nets were made
  after its last estimate. With the extraction alone it times the nets that
  it makes on their pins, which is why the electrical round runs on its own
  estimate.
- ``insert_buffer`` appends a number to the buffer's name.

First version (run s6e)
=======================

Commit e6d9568 ran the electrical repairs inside the functional round on the
extraction alone, with hold and slew margins of 0.05 ns and 0%, on the
routed database of run s6 at 8 threads (the stages up to the route copied
from s6, whose scripts are unchanged). Stage logs: hold at the functional
round from -0.308 ns (174 endpoints) to +0.051 ns with 63 buffers; the
capture flops from 2.26 ns to 2.59 to 2.67 ns against a mean of 3.035 ns
with 13 buffers on four nets; ``pix_launch_level0_1`` from buf_4 to buf_8;
3 hold buffers in shift, none in capture; after the reroute 3 congested
global-route cells, 0 router violations, antennas 71, 2 and then 0 nets.

Sign-off's parasitics, slack, clocks, electrical and antenna checks of s6e:

.. list-table::
   :header-rows: 1

   * - item
     - t13
     - s6e
   * - setup, func/capture/bist slow
     - +0.162 ns
     - +0.176 ns
   * - hold, func slow
     - -0.308 ns, 4 endpoints
     - -0.061 ns, 1 endpoint (pix_in_data[1] to write_data_rise[1])
   * - hold, func fast
     - -0.051 ns, 112 endpoints
     - -0.053 ns, 1 endpoint (a BIST collar's pattern register to A_BIST_DIN[4]
       of a tile-state RAM)
   * - hold, shift fast
     - -0.027 ns, 4 endpoints
     - met
   * - port_skew, pix_in_clk, slow
     - 0.739 ns
     - 0.427 ns, met
   * - port_skew, shift, slow
     - 1.189 ns
     - 1.317 ns against 1.2 ns
   * - clock slew, typical
     - 369 ps, 3 pins
     - 281 ps, 3 pins
   * - slew, slow
     - 1,826 pins
     - 1,016 pins
   * - capacitance, slow
     - 0
     - 7 pins (worst 385 fF on a new fanout buffer)
   * - fanout
     - 19
     - 0
   * - antenna
     - 0
     - 0

The slew misses were read by driver: 257 drivers, most of them buf_1
fanout buffers that the round had added for 8 or 9 loads spread over 260 to
1,600 um, and flops driving 5 to 10 loads. The resizer had timed the nets it
made on their pins alone. The two hold misses sit on nets that the round
made or whose wires the reroute changed, 0.11 ns from the repair's margin.
The shift port skew moved with the reroute of the stock-built pixel tree
(the chain heads below the pixel mux, 1.19 ns in t13).

Electrical round (run s6g, repeated as signoff-6)
=================================================

Commit e0d2901 moved the slew and fanout repair into a round of its own on
the placement estimate, with 15% of margin, since the resizer had timed its
new nets on their pins in s6e. Its first version stopped with EST-0104
because the tie and pin-row splits make nets after the estimate; commit
e3f7537 estimates after them. Run s6g, which took s6e's stages up to the
route, was cut off by a machine restart after its final views, and its
results were lost with the machine. Run signoff-6 (``make NUM_CORES=8
signoff`` from a clean clone of e3f7537) repeats its stage logs line for line:

.. code-block:: text

   [INFO RSZ-0034] Found 851 slew violations.
   [INFO RSZ-0035] Found 26 fanout violations.
   [INFO RSZ-0039] Resized 718 instances.
   [INFO RSZ-0038] Inserted 421 buffers in 450 nets.
   capture branch: mean 2.893 ns over 880 registers, 4 nets with early capture flops
   clock edge: pix_launch_level0_1 sg13g2_buf_4 -> sg13g2_buf_8 (slew 0.614577 ns)
   [INFO RSZ-0046] Found 314 endpoints with hold violations.
       final |       0 |     108 |            0 |    +0.1% |   0.080 |   0.000 | ...

The capture round's reroute left one net over the antenna rule after its
three repair rounds: a line-buffer RAM's A_DIN[63], reached by a 544 um run
of Metal2 from its buffer, at a ratio of 319 against 200 with seven diodes
beside the pin. check_antennas in the stage reports it, and sign-off's
antenna check fails on it (section signoff-6 of *Sign-off of the first
routed pass*). A buffer beside the pin with a reroute of both halves was
tried on that database in a scratch session; the cut net passed, but the
global route started afresh there moved two clock nets over the rule, so it
was not put in the chain.

Slow clock edges moved to nearer leaves (run eco-3)
===================================================

The three clock pins over 150 ps at typical were a DDR hold flop at the far
end of the launch leaf ``pix_launch_level0_1``, whose other loads are DDR
mux selects along 1.46 mm of the east pad row, and the two flops of the
pixel output reset synchronizer, 840 um from the leaf of the stock-built
output tree that drives them. Upsizing the leaf driver had brought 369 ps
down to 281 ps only (s6e), because the wire dominates. Commit 417069f moves
such a pin to a sibling leaf of the same level at most half as far away,
and buffers the rest at their centroid:

.. code-block:: text

   clock edge: u_core.u_pix_tx/g_launch[2].u_ddr.fall_hold$_DFF_PN0_/CLK (0.615 ns) moves from pix_launch_level0_1 to pix_launch_level0_2, 40.1 um away
   clock edge: 1 register clock pins moved to nearer leaves
   clock edge: 2 pins of clkbuf_4_9__f_u_core.pix_out_clock get a buffer at (1742.1, 1931.6)

Run eco-3 ran the functional, shift and capture rounds of 417069f on the
electrical round of signoff-6 (whose scripts are unchanged up to that
round), wrote the final views and ran sign-off's parasitics, slack, clocks,
electrical, antenna and routing checks. The reroute left 0 router
violations and 0 antenna nets (67, 2 and then 0 in the repair rounds), with
one congested global-route cell; utilization is 52.4% with 71,015 cells.

.. list-table::
   :header-rows: 1

   * - item
     - t13
     - s6e
     - eco-3
   * - setup, func/capture/bist slow
     - +0.162 ns
     - +0.176 ns
     - +0.356 ns
   * - hold, func slow
     - -0.308 ns, 4 endpoints
     - -0.061 ns, 1 endpoint
     - +0.102 ns
   * - hold, func fast
     - -0.051 ns, 112 endpoints
     - -0.053 ns, 1 endpoint
     - -0.005 ns, 1 endpoint (pack_q[36] to a line-buffer RAM's A_DIN[36])
   * - hold, shift fast
     - -0.027 ns, 4 endpoints
     - met
     - +0.089 ns
   * - port_skew, pix_in_clk, slow
     - 0.739 ns
     - 0.427 ns
     - 0.391 ns
   * - port_skew, shift, slow
     - 1.189 ns
     - 1.317 ns against 1.2 ns
     - 1.112 ns
   * - clock slew, typical
     - 369 ps, 3 pins
     - 281 ps, 3 pins
     - 119.8 ps, met
   * - slew, slow
     - 1,826 pins
     - 1,016 pins
     - 493 pins
   * - capacitance, slow
     - 0
     - 7 pins
     - 3 pins (worst 341 fF against 300 fF)
   * - fanout
     - 19
     - 0
     - 0
   * - antenna
     - 0
     - 0
     - 0

The project's clock report on eco-3's extraction passes at both corners:
the core clock's registers and memories see 0.565 ns of skew and 2.867 ns
of insertion at slow, 0.237 ns and 1.279 ns at fast. The timing of every
mode and corner is in *Timing of eco-3* (``timing-eco-3.rst``).

The hold miss at fast is 85 ps under the functional round's margin on a
RAM data pin whose wire the reroute changed. Of the 493 slew misses at slow,
20 are the bond-pad pins on the board-facing output nets (the pads' own pins
are listed under ``[[timing.macro_pin]]``, the bond pads' are not), about 40
are RAM input pins, and the rest lie in the line stores (about 200 pins, the
worst 2.2 ns on long-wire buffers), the correlator (about 100), the FIFOs
and top-level buffers and diodes, on nets that the estimate of the
electrical round put inside the limit. Not run on eco-3: the GDS, DRC, LVS, IR drop,
power and the bench on its netlist beyond the project's five netlist
simulations.


Touch-up on the extracted wires (runs tu-1 to tu-3)
===================================================

The misses that eco-3 left lie on wires that the last round's reroute made
longer than its estimate: buf_1 wire buffers driving 630 to 730 um with 1.4
to 2.2 ns edges, flops driving 600 um of line-store bus, and one hold path
whose wire changed. A touch-up round now follows the reroute. It reads
sign-off's extraction of the rerouted design (``make`` extracts it with
``signoff run --only parasitics``, as for the first ECO rounds) and judges
every driver on it. A buffer or inverter is sized up, which keeps the net
and its extracted wire. A flop, gate or memory output gets a ``buf_8``
beside it for all its loads, and a driver that is already a ``buf_16`` gets
one halfway to its loads. Hold is repaired at 0.03 ns of margin with the
same extraction. The three runs started from eco-3's rerouted database with
the parasitics of eco-3's sign-off run. signoff-7 later rebuilt that
database from a clean clone with the same final DEF and netlist, byte for
byte, so the round sees exactly what ``make`` gives it.

tu-1 routed only the 280 nets of the 146 changed cells again. The detailed
router ended with no violation, but sign-off found clock nets with a
non-default rule left open by the incremental route::

   opens fail 81 of 70982 signal nets open: clk_level1_west_1_net
     (u_core.u_line_store_front/pack_g[0].u_lane_gate.u_cell_copy1/CLK on Metal1
     at 923.977 1600.720 um does not reach clk_branch_west_3/A), ...

tu-2 made the same repairs and routed every signal net again on the guides
of the last full route, with the incremental global route's guides for the
changed nets. It routed clean, and hold passed in every mode, but 40 slew
misses remained beside the bond pads, worst 0.878 ns: nets repaired to just
inside the limit, which the reroute pushed back over. tu-3 therefore repairs
against a bound of 0.64 ns, 15% under the limit, and adds the halfway buffer
for drivers that cannot grow. Its log, at 8 threads as in ``make``::

   slew touch-up pass 1: 944 pins, 248 drivers, 127 sized, 121 buffered
   slew touch-up pass 2: 246 pins, 29 drivers, 12 sized, 17 buffered
   slew touch-up pass 3: 180 pins, 2 drivers, 2 sized, 0 buffered
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   eco: 267 new or resized cells
   eco: 70480 nets rerouted

The detailed route took 17 minutes and three antenna rounds (52, 2 and 1
nets) 10 more, and the round ended with no router or antenna violation after
31 minutes. Sign-off's parasitics, slack, clocks, electrical, antenna and
routing checks ran on each result (the routing top-layer item is the
'tool:' row):

.. list-table::
   :header-rows: 1

   * - item
     - eco-3
     - tu-1
     - tu-2
     - tu-3
   * - setup, slow
     - +0.356 ns
     - +0.426 ns
     - +0.435 ns
     - +0.485 ns
   * - hold, slow / fast
     - +0.102 / -0.005 ns
     - +0.104 / +0.029 ns
     - +0.105 / +0.033 ns
     - +0.108 / +0.030 ns
   * - shift hold, fast
     - +0.089 ns
     - +0.029 ns
     - +0.082 ns
     - +0.086 ns
   * - clock slew, typical
     - 119.8 ps
     - 119.9 ps
     - 121.0 ps
     - 119.4 ps
   * - shift port skew, slow
     - 1.112 ns
     - 1.385 ns, missed
     - 1.122 ns
     - 1.120 ns
   * - slew misses, slow
     - 493
     - 39
     - 60
     - 26
   * - capacitance misses
     - 3
     - 0
     - 0
     - 0
   * - routing
     - clean
     - 81 clock nets open
     - clean
     - clean

Of tu-3's 26 slew misses, 20 are the bond pads of the output nets. The pads'
own pins are listed under ``[[timing.macro_pin]]`` for the 10 pF board load,
but the command refuses the bond pads' pins there::

   error run: [[timing.macro_pin]] IO_BOND_u_pad_pix_out_data_*/pad matches no
     macro or pad pin (INSTANCE/PIN)

The other 6 are inputs of two line-buffer RAMs (A_DIN and A_WEN, worst 0.794
ns against the RAM's own 0.595 ns) on ``buf_16`` wire buffers that drive 340
to 410 fF of wire into the macro column. The round sized them to just inside
0.595 ns, since its 0.64 ns bound is set on the design and does not tighten
a Liberty pin limit below it, and the reroute moved them back over. A margin
on the macro pins themselves was tried next.

Run tu-4 read the memories' inputs against a design bound of 0.51 ns, 15%
under their own limit, in each pass as well, which added 68 pins and 35
drivers to the first pass (318 new or resized cells in all). It was not kept.
The six RAM pins passed, but five other inputs of the same RAM came out over
0.595 ns (worst 0.725 ns), five core pins over 0.75 ns (worst 0.788 ns),
setup fell to +0.370 ns, and the misses rose to 30. Each such RAM input is
fed through a chain of wire buffers into the macro column, and the reroute
moves these wires by more than the margin. A route with those nets held to
one track plan, or buffers at the macro column's edge, is the next attempt. The pixel port skew at slow is
0.387 ns and every other clock item passes. The round adds 256 cells
(71,271, 52.5% utilization). Not run on tu-3: the GDS, DRC, LVS, IR drop,
power and sign-off's bench on its netlist. The project's clock report
passes on its extraction (core clock skew 0.571 ns at slow and 0.275 ns at
fast, insertion 2.862 ns and 1.277 ns), and so do the five netlist
simulations on its netlist (scan, BIST, four-state, capture, output frame). Its Liberty views are
committed in ``handoff/``, since a clean build of this flow gives tu-3's
database.


Memory inputs beyond a macro (runs tu-5 to tu-7)
================================================

The six memory inputs that tu-3 left over their limit, and the pins that
tu-4's margin pushed over, share one layout: the net's driver lies on the far
side of a line-buffer pair, or of the memory itself, from the pin. For
example, ``A_DIN[32]`` of ``u_line_store_front/u_buffer_2`` sits on the
memory's north edge at y = 2002.25 um, and its driver, the wire buffer
``wire3585`` (buf_16), stands at y = 1580.04 um in the channel south of the
pair that ``u_line_store_back/u_buffer_1`` and ``u_buffer_2`` form (y =
1611.54 to 2002.38 um, 784.48 um wide). The memories obstruct Metal1 to
Metal4 and Metal5 runs east and west, so the wire goes round an end of the
pair: tu-3's extraction gives it 0.361 pF for a straight distance of 443 um
between driver and pin, which is what the placement estimate of every
earlier round counted. On eco-3's database, 363 memory inputs have a driver
whose straight line to the pin crosses a macro's outline 2 um inside its
edge.

Each attempt below ran the touch-up round on eco-3's rerouted database with
signoff-7's extraction at 4 threads (tu-3 ran at 8), followed by the same
sign-off checks as tu-3.

- tu-5 gives each such memory input a ``buf_8`` of its own, 5 um out from
  the pin past the halo, ahead of the slew passes (363 buffers). No memory
  pin is over its limit at any corner. The long wire now ends on the new
  buffer's input, whose limit is 0.75 ns, but the passes skip a cut net,
  which has no extraction, so drivers that tu-3 had sized up stayed small
  (``wire5062`` a buf_4 where tu-3 made it a buf_16, and the hold buffer
  ``hold15996`` a buf_2): 10 core pins over 0.75 ns at slow, worst 0.873 ns
  on the cut net of ``hold15996``, besides the 20 bond pads; only the bond
  pads at typical and fast. Setup +0.387 ns, hold +0.060 ns at slow and
  +0.053 ns at fast.
- tu-6 cuts the net at the end of the macros that it crosses instead: a
  ``buf_8`` 5 um beyond the end with the shorter way round drives every load
  beyond them (359 nets), so that each half of the detour has its own
  driver. It was worse. The buffers crowd the pairs' ends, legalization moved
  one by 229 um, and the halves from there run long: 22 core and memory pins
  over at slow (worst 1.042 ns on a buffer input at the east end of
  ``u_line_store_back/u_buffer_0``; ``A_DIN[59]`` of
  ``u_line_store_front/u_buffer_2`` at 0.756 ns and a tile-state RAM's
  ``A_MEN`` at 0.625 ns against 0.595 ns), and one core pin at typical and
  fast. Setup fell to +0.348 ns.
- tu-7 keeps tu-5's buffers beside the pins, and first makes the driver of
  each net that it cuts the strongest buffer (``buf_16`` or ``inv_16``) where
  the pin's edge on the extraction is over 0.45 ns, since no pass can judge
  that net afterwards (92 drivers). No memory pin is over its limit at any
  corner, and typical and fast have only the 20 bond pads. At slow 3 core
  pins remain over 0.75 ns, on two nets that also cross the pair
  ``u_line_store_back/u_buffer_1`` and ``u_line_store_front/u_buffer_2`` but
  end on core cells: ``slew_touchup_83`` (a ``buf_8`` of the round's own, in
  the channel north of the pair, with 0.378 pF of wire to ``_3069_/B`` and
  ``_3830_/B1`` south of it, 0.793 and 0.795 ns) and ``wire873`` (a buf_4,
  0.354 pF to ``wire872/A``, 0.764 ns). Setup +0.399 ns, hold +0.065 ns at
  slow and +0.050 ns at fast, shift hold +0.087 ns, shift port skew 1.096 ns,
  clock-pin slew 120.5 ps at typical; the routing, antenna and every clock
  item pass as in tu-3. Cell area 1,251,041 um2 (tu-3: 1,241,405).

The memory pins are cleared at their cause in tu-5 and tu-7, and tu-7 leaves
the fewest misses: 23 at slow against tu-3's 26, none on a memory. Repeated
at 8 threads, as ``make`` runs it, tu-7 gave the same final DEF byte for
byte and the same sign-off figures. ``buffer_memory_inputs_across_macros``
in ``flow/stages.tcl`` is now part of the round unless
``MEMORY_INPUT_BUFFERS=0``, which gives release 1.0's round, and the
committed Liberty views were tu-7's. signoff-9 is the clean-checkout run of
this flow (runs/signoff.rst). The three core pins are the same cause on nets without a memory
load; the same cut applied to any load beyond a macro is the next attempt.


Bond pads of the output nets
============================

Twenty of every run's slew misses are the bond pads' pins
(``IO_BOND_u_pad_*/pad``) on the output nets, which carry the 10 pF board
load. The sign-off command judges them against the design's 0.75 ns bound
and refuses them under ``[[timing.macro_pin]]``, where the output pads' own
pins on the same nodes are listed and held to their tables' range.
``scripts/check_bond_pads.tcl`` stands in for those pins: at the corner that
it reads, with sign-off's extraction, each bond pad on the net of a pin
listed under ``[[timing.macro_pin]]`` must see an edge no slower than that
pin's own, within 1 ps, and each listed pin must have exactly one bond pad on
its net. ``make signoff`` runs it at slow, typical and fast from the commit
after release 1.0 on; the release run did not. On tu-3's layout and
extraction (the layout of release 1.0):

.. list-table::
   :header-rows: 1

   * - corner
     - bond pads (worst)
     - their pad pins
     - result
   * - slow
     - 2.812 ns
     - 3.749 ns
     - pass, 20 of 20
   * - typical
     - 1.835 ns
     - 2.446 ns
     - pass, 20 of 20
   * - fast
     - 1.298 ns
     - 1.731 ns
     - pass, 20 of 20

With a copy of the slow extraction that puts 2 kOhm between ``u_pad_irq/pad``
and its bond pad, it fails: the bond pad at 35.265 ns against the pad pin's
3.202 ns. While other pins missed too (up to tu-7), the electrical pending
row stayed a row of the design. From tu-12 on only the bond pads miss, and
the row is a 'tool:' row with this check standing in (see below). On tu-12's
layout and extraction the check passes at slow, typical and fast with the
same figures as above (bond pads 2.811, 1.834 and 1.298 ns against their pad
pins' 3.748, 2.446 and 1.730 ns at ``u_pad_irq``).

Listing a bond pad under ``[[timing.macro_pin]]`` was tried again on
tu-12 with signoff 1.6d (``IO_BOND_u_pad_irq/pad`` added to the entry):
the electrical check stopped with "[[timing.macro_pin]]
IO_BOND_u_pad_irq/pad matches no macro or pad pin (INSTANCE/PIN)", as in
the first try on eco-3 (run bond-so).


Core inputs beyond a macro and the last slew round (runs tu-8 to tu-12)
=======================================================================

tu-7 left three core pins over 0.75 ns at slow on two nets that run round
the pair ``u_line_store_back/u_buffer_1`` and ``u_line_store_front/u_buffer_2``:
the round's own ``slew_touchup_83`` (a ``buf_8`` beside the capture register
``buffer_g[2].capture_q[35]``, with 0.378 pF of wire to ``_3069_/B`` and
``_3830_/B1`` south of the pair) and ``wire873`` (a ``buf_4`` whose pin
``wire872/A`` read 0.640 ns on eco-3's extraction, just inside the round's
0.64 ns bound, and 0.764 ns once routed again). With the same tu-7 wires, a
``buf_16`` in place of either driver gives 0.705 and 0.503 ns (a probe on
tu-7's database and extraction). Across all 1,724 inputs beyond a macro
whose net kept its driver from eco-3 to tu-7, the largest rise of the edge
at a pin over 0.45 ns was 0.158 ns (``wire15733/A``, 0.525 to 0.683 ns),
more than the 0.11 ns that the round's 15% keeps.

Each run below starts from eco-3's rerouted database with signoff-7's
extraction at 8 threads, except tu-11 and tu-12, which start from tu-7's
database and extraction, and each is followed by the same sign-off checks
as tu-7.

- tu-8 judges the 3,106 core inputs beyond a macro against 0.55 ns in each
  pass as well as every pin against 0.64 ns, and makes each buffer that the
  round adds on such a net a ``buf_16`` (304 drivers in the first pass
  against tu-7's 215). The three pins were cleared (``_3069_/B`` 0.412 ns,
  ``wire872/A`` 0.589 ns), but 11 others rose over the limit at slow and
  two at typical, worst 0.884 ns at ``memory_input_178/A``: its driver, the
  ``buf_16`` ``wire3537``, stood 30 um from where tu-7 left it, and the
  wire of ``wire1046`` (unchanged, same place) went round the far end of the
  pair, 0.249 to 0.446 pF. A tile-state RAM's ``A_MEN`` read 0.604 ns
  against 0.595 ns. Not kept.
- tu-9 is tu-8 with the bound for those inputs at 0.59 ns, the limit less
  the 0.158 ns rise (255 drivers in the first pass). 22 misses at slow: the
  20 bond pads and the two loads of ``wire3560`` (0.796 ns), a ``buf_8``
  that the memory-input step made a ``buf_16`` and that legalization then
  moved 95 um from its tu-7 place; its output edge was 0.080 ns and 0.385 pF
  of wire made 0.796 ns of it at the far pin. Only bond pads at typical and
  fast. Hold at fast fell to +0.029 ns. Not kept.
- tu-10 is tu-9 with twice the width on Metal2 to Metal5 for each net that
  crosses a macro and is driven by the strongest buffer (194 nets), to halve
  the resistance of those wires. 23 misses at slow: the 20 bond pads and
  three pins on two ``buf_8`` nets that carried no rule and had read 0.256
  and 0.440 ns on eco-3's extraction (``wire3604/A`` 0.807 ns after 0.526 ns
  in tu-7 and 0.608 ns in tu-9; its route ran 1,538, 1,724 and 1,753 um in
  tu-7, tu-9 and tu-10 for 575 um between driver and load). Not kept.
- tu-11 adds a last round on tu-7's database: it reads sign-off's
  extraction of tu-7, judges every pin against 0.70 ns, sizes each driver
  of a pin over that bound one step or gives it a buffer as the touch-up
  passes do (17 pins, 8 drivers: 5 sized, 3 buffered), and routes only the
  16 nets of the changed cells, so that every other wire keeps the
  extraction that was judged. No core pin was over its limit, but the
  detailed router left 80 clock nets with the wide rule open, as in tu-1
  (sign-off: 80 nets open, hold -0.015 ns at fast, shift port skew
  1.351 ns). Not kept.
- tu-12 is tu-11 with every net that has a non-default rule routed again on
  its guide with the touched nets (277 nets). Only the 20 bond pads miss, at
  every corner and mode; capacitance and fanout are met. Setup +0.408 ns at
  slow, hold +0.065 ns at slow and +0.049 ns at fast, shift hold +0.084 ns
  at fast, shift port skew 1.093 ns, pixel port registers within 0.384 ns,
  clock-pin slew 120.6 ps at typical; no router marker, no antenna, and the
  routing check has only its top-layer item. The clock report gives skew
  0.546 ns and 0.265 ns and insertion 2.859 ns and 1.276 ns at slow and fast.
  Cell area 1,251,201 um2 (tu-7: 1,251,041). A second subset of the
  sign-off checks on tu-12's database passes placement, macros, grid,
  corners, power (112.99 mW), IR drop (0.68% on VDD, 0.63% on VSS) and
  rebuilt (the committed views equal its build, 8 of 8). DRC, LVS and the
  checks of the RTL and bench were not run on tu-12.

The passes of the touch-up cannot set a bound that holds, since every wire
is routed again after them and the wires round the line-buffer pairs move
by up to 0.5 ns at the far pin from one route to the next (``wire3604/A``
in tu-7 to tu-10). tu-8 to tu-10 show that more changes in the round move
more of those wires. The last round works on the route that sign-off
extracts and leaves every wire but the touched ones in place. It is the
``last`` mode of ``flow/eco.tcl``, after a parasitics-only sign-off run of
the touch-up (``post_touchup``) in ``make eco``, and the committed Liberty
views are tu-12's. ``make eco final`` of the commit that added the round,
started from tu-7's touch-up database at 8 threads in a scratch folder, gave
tu-12's final DEF byte for byte (post_touchup finish, its parasitics-only
sign-off run, the last round and the final views). signoff-10, the
clean-checkout ``make signoff`` of commit b7767dd, gave the same final DEF again (runs/signoff.rst).
