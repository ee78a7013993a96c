Sign-off of the first routed pass
=================================

Run signoff-1 is ``make signoff`` on the working checkout of commit 79e693c
(RTL of 36f9120). The layout was built by that commit's stages from an empty
build folder at 8 and 10 threads, and the final views were written from the
detailed route of run route-1, since the timing ECO did not route clean
(``runs/routing.rst``). The GDS is the flow's merge with the kit's seal ring
and the kit's metal fill (``filler.py`` without its Activ and poly step). The
sign-off command ran every check in every mode at the slow, typical and fast
corners at 12 threads. ``signoff/pending`` did not exist when the run started,
so its verdict is SIGNOFF FAIL (22 passed; failed routing, drc, lvs, slack,
clocks and electrical; mutants open). The run took 105 minutes, 88 of them in
the DRC deck's extra rules. Every miss now stands in ``signoff/pending``, and
``runs/signoff.csv`` holds the run's figures.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, structure, equiv, rtl
     - pass
     - the final netlist is proved equal to the synthesized one and to the RTL
   * - bench, coverage, gatesim
     - pass
     - ten runs on the RTL, and on both netlists from three random starts and
       from all ones
   * - mutants
     - open
     - 25 of 30 caught in the all-modules draw (26 needed), 15 of 20 in control
   * - crossings
     - pass
     - 12 of 12 items with the listed crossings
   * - placement, macros, grid, antenna
     - pass
     - 
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     - 
   * - power, ir
     - pass
     - 115.0 mW on the power-virus run; static drop 1.06% on VDD and 0.86%
       on VSS at that power (limit 1.6%), fed at the ten core pads
   * - slack
     - fail
     - func setup -0.907 ns, func hold -0.831 ns (slow) and -0.445 ns (fast),
       shift hold -2.73 ns, capture hold -3.16 ns (pixel inputs against the
       test-mode clock latency), capture setup -2.52 ns, removal -0.128 ns
   * - clocks
     - fail
     - clock-pin slew 432 ps at typical on 162 gated registers; capture-mode
       port skew 0.83 ns
   * - electrical
     - fail
     - 1,765 slew misses at slow (test_mode after the launch move), 20 SRAM
       read-data pins over 64 fF, 29 fanout misses
   * - routing
     - fail
     - 45 bond pad port nets on TopMetal2 above the top signal layer Metal5;
       the router's own check found no marker
   * - lvs
     - fail
     - wires touching macro Metal1 (8,268 at the line buffers, 2,330 at the
       histogram RAMs, 412 at the tile-state RAMs, 16 at one I/O filler), all
       reported near one row at y = 2597.5 um, one VDD-VSS short at a cell and
       9 device layers outside cells. The same faults appear on the GDS
       without metal fill, so the fill is not their cause.
   * - drc
     - fail
     - 61 of 64 rules broken: the seal ring rules on the whole ring, front-end
       and Metal1 markers along y = 2597.5 um (Act.c 607, Gat.c 601, CntB.d
       1,210, M1.b 1,387 and others), density (AFil.g, AFil.g2, GFil.g, M2.j,
       M1Fil.h to M5Fil.h), and M2.d 395, M4.d 1,059 and M5.c1 286

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - current density at 1.25 times the workload power
       (``scripts/power_maps.py``)
     - pass
     - worst Metal1 on VSS, 0.536 mA/um, 76.5% of 70% of the LEF limit; every
       via below 15%
   * - static drop at 1.25 times the workload power, for the record
     - 
     - VDD 15.87 mV (1.32%), VSS 12.96 mV (1.08%), worst at the north edge of
       the third line buffer channel
   * - clock tree (``scripts/clock_report.tcl``) on sign-off's parasitics
     - fail
     - skew 3.41 ns and insertion 6.59 ns at slow, skew 1.57 ns at fast; the
       worst register sits behind ``u_current_gate`` of the front line store,
       whose gate takes 1.43 ns into the ``buf_16`` root of its subtree (1.74
       and 4.88 ns on placement estimates in run cts-3)
   * - formal proof of the output DDR order
     - pass
     - ``make proofs``; a copy with both hold registers on the falling edge
       fails it
   * - scan shift, BIST and four-state netlist simulations
     - pass on the final netlist
     - 8 chains of 1130 and 1131 flops; BIST_STATUS 0x0001 on good memories
       and the right memory flagged for three planted faults; 34,206 samples
       of every output with no X or Z after reset

The IR map at 1.25 times the workload power is ``runs/ir_drop_vdd.png`` and
the current map ``runs/current_vss.png``. The hot spot of the drop lies where
the third channel meets its line buffer, below the busiest correlator row.

Diagnosis
---------

The LVS faults and most DRC markers lie along y = 2597.5 um. The kit's seal
ring cell takes its width along y and its height along x, and the GDS rule
passed the die's width and height the other way round, so the ring was drawn
3572.1 um wide and 2631.8 um tall on a die 2631.8 um wide. Its top edge crossed
the core at y = 2597.5 um, over the macros, cells and the east pad ring. The
rule now passes the die height as the ring's width. Run lvs-sealfix streamed
the final database of route-1 again with the corrected ring and the density
fill below, and sign-off's LVS then passed all 25 of its items in 35 minutes,
so the LVS faults of signoff-1 came from the ring alone. The fill lacked Activ and poly (the kit's script skips them on
this die) and left Metal1 to Metal3 windows under their minimum, which
``scripts/density_fill.py`` now adds in the GDS rule. On the chip it raised
Activ from 30.4 to 39.1% and every metal layer above 42%, and the kit's density
deck found no marker on it. The Metal2 and Metal4 area and Metal5 end-cap
markers came from the same turned ring: with the ring corrected they are gone
in run signoff-2 below.

Sign-off from a clean checkout (signoff-2)
------------------------------------------

Run signoff-2 is ``make NUM_CORES=8 signoff`` in a fresh clone of commit
af0905b (RTL of 36f9120) with an empty build folder. It rebuilt synthesis,
the floorplan, placement, the clock tree, global and detailed routing, the
final views and the GDS with the corrected seal ring, the kit's metal fill and
``scripts/density_fill.py``, and then ran every check of the sign-off command
in every mode at three corners and the project's own scripts. The flow took
about 110 minutes and the sign-off scripts 130, 105 of them in DRC.

The layout is the same as route-1's to the last figure: slack, clocks,
electrical, power (115.04 mW) and the IR drop repeat signoff-1 exactly, so the
flow repeats at a fixed thread count. What changed is the GDS:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1
     - signoff-2
   * - drc
     - 61 of 64 rules broken
     - every rule clean; 844 markers where a bond pad meets its I/O cell lie
       inside the kit's black boxes and are not counted
   * - lvs
     - fail
     - 25 of 25 items pass

The verdict is SIGNOFF FAIL with 22 checks passed: the only failed item is
the pending row for DRC, which the command asks to remove because nothing
fails under it, and it has been removed. Slack, clocks, electrical, routing
(top layer) and mutants stay open as listed in ``signoff/pending``. The
project's scripts gave the same results as in signoff-1: the DDR proof, the
scan, BIST and four-state netlist simulations, the floorplan check and the
power maps pass, and the clock tree report fails (skew 3.41 ns, insertion
6.59 ns at slow).

Sign-off of the current RTL (signoff-3)
---------------------------------------

Run signoff-3 is ``make NUM_CORES=8 signoff`` in a fresh clone of commit
8a1e397, whose RTL adds IRQ_STATUS bit 6 and moves the BIST collars' compare
behind the register at the macro pins. The flow was rebuilt from synthesis, so
placement, the clock tree and the repairs differ from signoff-2 everywhere.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-2 (af0905b)
     - signoff-3 (8a1e397)
   * - func setup, slow
     - -0.907 ns, 83 endpoints (collar compare)
     - -2.187 ns, 125 endpoints (code parser)
   * - func hold, slow / fast
     - -0.831 / -0.445 ns
     - -0.512 / -0.244 ns
   * - output hold, fast
     - +0.118 ns
     - -0.044 ns (pix_out_data[13] and 7 more)
   * - removal, fast
     - -0.128 ns
     - pass
   * - shift hold, slow
     - -2.73 ns
     - -1.59 ns
   * - capture setup / hold, slow
     - -2.52 / -3.16 ns
     - -3.65 / -3.92 ns
   * - clock-pin slew at typical
     - 432 ps, 162 pins
     - 447 ps, 166 pins
   * - capture port skew, slow
     - 0.83 ns
     - 1.46 ns (and 1.45 ns in shift)
   * - slew / capacitance / fanout misses, slow
     - 1,765 / 20 / 29
     - 1,569 / 24 / 26

The collar compare no longer appears among the setup misses. The worst setup
path now runs from ``lines_ahead_q[1]`` to ``flushing`` in the code parser
through seven ``sg13g2_dlygate4sd3_1`` cells (``hold17954`` to ``hold19365``,
4.9 ns of the 10.4 ns of data delay) that the global-route stage's hold repair
added, which that step is allowed to do at the cost of setup. The SRAM read
data pins still carry up to 103 fF, now on the wire to their single capture
register, which is not yet placed at the pins. Design, size, structure,
equivalence, bench, crossings, coverage, gatesim, antenna, placement, grid,
macros, power, parasitics, corners, sdc, constrained, exceptions, IR, RTL and
LVS pass, and routing (top layer) and mutants (24 of 30) stay open. The DRC
deck and the project's scripts were still running when these records were
written, so this run has no verdict here, and ``runs/signoff.csv`` still holds
the figures of signoff-2.


signoff-4 and s4b
-----------------

signoff-4 is ``make signoff`` in the working checkout after the capture clock
change (ae47ce5), at the frozen outline, with the first designed clock tree,
whose subtrees ignored the macro column. s4b routes the same placement with
the regional tree of commit d145b89 and runs only sign-off's extraction,
slack, clocks and electrical checks on it (``signoff run ... -D
final=../s4b/langresse/final --only parasitics,slack,clocks,electrical``), for
lack of time for a second whole run. Worst figures, sign-off's own lines::

   fail setup/func/slow_1p08V_125C: -0.9159 ns (at least 0), u_core.u_code_parser/stream_line_start$_DFF_PN0_/Q
        to u_core.u_line_store_back/u_buffer_0/u_sram/A_ADDR[3]; 3 of 21268 endpoints miss, by 1.05 ns in all
   fail hold/func/slow_1p08V_125C: -0.24812 ns (at least 0), pix_in_data[2] to
        u_core.u_pix_rx.write_data_fall[2]$_DFF_NN0_/D; 14 of 21219 endpoints miss, by 1.39 ns in all
   fail port_skew/shift/slow_1p08V_125C/clk: 1.6703 ns (at most 1.2), ... 8 of 8 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
     - s4b
   * - func setup, slow
     - -2.187 ns, 125 endpoints
     - -0.636 ns, 64 endpoints
     - -0.916 ns, 3 endpoints
   * - func hold, slow / fast
     - -0.512 / -0.244 ns
     - -0.706 / -0.599 ns (scan input of one input FIFO register)
     - -0.248 / -0.062 ns
   * - output hold, fast
     - -0.044 ns
     - pass
     - -0.010 ns, 2 outputs
   * - shift hold
     - -1.59 ns slow
     - -0.706 ns slow, 1 endpoint
     - -0.195 ns fast, 3 endpoints
   * - capture setup / hold
     - -3.65 / -3.92 ns
     - -0.636 / -0.706 ns
     - -0.916 / -0.143 ns
   * - clock-pin slew at typical
     - 447 ps, 166 pins
     - pass
     - 184 ps, 2 pins
   * - port skew, shift, slow
     - 1.45 ns
     - 2.92 ns
     - 1.67 ns
   * - port skew, capture
     - 1.46 ns
     - pass
     - pass
   * - slew misses at slow
     - 1,569
     - 1,713
     - 1,714
   * - SRAM read-data capacitance
     - 24 pins over 64 fF
     - pass
     - pass

In signoff-4 the bench and gate-level runs failed in test=resets, whose test
mode visit still expected the output to drain on clk, and crossings failed in
capture, where the chain tails of every domain reach the scan outputs; the
bench was brought to the new capture clocking and a capture-only crossing
entry names the scan outputs (a crossings run on the signoff-4 netlist then
passes 13 of 13).

signoff-4 ended SIGNOFF FAIL with 20 checks passed: DRC (3 of 3, the 844
markers where a bond pad meets its I/O cell lie inside the kit's black boxes),
LVS 26 of 26, IR drop, power (116.82 mW), the die-area goal and the grid among
them. Bench, gate-level simulation, coverage and mutants failed on the same
test=resets run, and crossings on the capture scan outputs, both mended as
above; slack and clocks failed as in the table. The project's scripts pass:
the DDR proof and the scan, BIST, four-state, capture and output-frame
simulations of the final netlist. Its clock tree report fails (2.13 ns skew).

signoff-5
---------

signoff-5 is ``make NUM_CORES=8 signoff`` from a clean clone of commit
1302bc7 (the regional tree of d145b89 and the hand-off views ahead of
sign-off) into an empty build folder. The flow to GDS took 1 h 54 min and
repeated run s4b exactly (the views of both builds are equal byte for byte,
and every slack item matches s4b's). The hand-off parasitics run (294 s) and
``make handoff`` (153 s) passed ahead of the full run.

The first sign-off run in it was killed after 60 minutes by the kernel's
out-of-memory killer (``Out of memory: Killed process 25259 (python3)
total-vm:20501508kB, anon-rss:14773276kB``), while four experimental tree
builds ran beside it. ``make signoff`` therefore reported a failed sign-off
with no verdict, and the power maps failed for want of the IR results. The
sign-off command was run again alone in the same clone
(``signoff run signoff/langresse.toml --record -j 8``), and the maps were drawn
from its IR results.

The project's scripts in the first run: the DDR proof, the scan, BIST,
four-state, capture and output-frame simulations, the floorplan check and the
routing-layer check pass; the clock report fails as in s4b (1.175 ns skew,
3.696 ns insertion at slow). From the second run: design, size, structure,
equivalence, bench (16 of 16), crossings (13 of 13), coverage, placement,
antenna, corners, grid, power, constraints, exceptions, sdc, LVS (26 of 26),
gate-level simulation (22 of 22), macros, IR and the RTL match pass; slack,
clocks and electrical are open with s4b's figures (setup -0.916 ns, hold
-0.248/-0.062 ns, 1,714 slew misses), routing fails only on the top-layer
'tool:' row and mutants on the all-modules draw (25 of 30).

The DRC deck of the second run was still running after 1 h 49 min when these
records were written, so signoff-5 has no DRC figure and no verdict here, and
``runs/signoff.csv`` is not renewed from it.

signoff-6
---------

signoff-6 is ``make NUM_CORES=8 signoff`` from a clean clone of commit
e3f7537 into an empty build folder on a newly installed machine, with the
timing ECO in the chain. Synthesis to the detailed route took 1 h 24 min,
the ECO with the extraction that it reads 1 h 6 min, and the GDS about 25 minutes. Its pre-ECO layout repeats
t13 (the clocks check of its routed database gives the same 0.739 ns port
skew and 369 ps clock slew), and its ECO stage logs repeat those of run s6g
line for line (runs/eco.rst). The hand-off parasitics run (304 s) and
``make handoff`` (136 s) passed ahead of the full run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, equivalence, crossings (13 of 13), coverage
     - pass
   * - bench, gate-level simulation
     - 16 of 16, 22 of 22
   * - placement, macros, grid, corners, parasitics, power, IR drop
     - pass; 112.93 mW, drop 0.68% on VDD and 0.63% on VSS at that power, 10.22 mV and 9.48 mV at 1.25 times (runs/ir-hotspots.rst)
   * - constraints, exceptions, sdc
     - pass
   * - LVS
     - 26 of 26
   * - DRC
     - clean, 3 of 3 items; the 844 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not counted. The deck ended 2 h 14 min into the sign-off run.
   * - slack
     - setup +0.375 ns at slow; hold -0.094 ns at slow on 1 endpoint (pix_in_data[3] to a
       FIFO chain head's scan input) and -0.035 ns at fast on 4 endpoints
       (pack_q[36] to a line-buffer RAM's A_DIN[36] the worst)
   * - clocks
     - clock slew 248.6 ps at typical on 3 pins; shift port skew 1.285 ns
       against 1.2 ns; the pixel clock's port registers pass
   * - electrical
     - 478 slew misses and 1 capacitance miss (318.6 fF) at slow, fanout met
   * - antenna
     - 1 net: a line-buffer RAM's A_DIN[63] on Metal2 at a ratio of 319
       against 200
   * - routing
     - the top-layer 'tool:' row only
   * - mutants
     - 25 of 30 (the bench of e3f7537, before the production run)
   * - rebuilt
     - the three Liberty views and the shift constraints differ from the
       committed views of signoff-5

The run's own pending list was t13's, so several rows stood stale.
Its hold and shift misses come from the ECO's reroute: run eco-3, which
differs from it only in three clock pins moved or buffered in the
functional round, met the slow hold, the clock slew and the shift port skew
on its own reroute, and missed hold at fast by 5 ps on the same RAM pin.
A reroute therefore moves these figures by tens of picoseconds, and the
shift port skew by up to 0.17 ns.

The verdict is SIGNOFF FAIL with 22 checks passed (failed: antenna, slack
and rebuilt; open: mutants, routing, clocks and electrical), after 2 h 14
min of sign-off. ``runs/signoff.csv`` is its record. Every project script
that follows passes: the DDR proof, the scan, BIST, four-state, capture and
output-frame simulations of the final netlist, the clock report at both
corners (skew 0.567/0.263 ns, insertion 2.904/1.302 ns at slow/fast), the
floorplan and routing-layer checks and the power maps. The five netlist
simulations also pass on eco-3's netlist (runs/eco.rst).

signoff-7
---------

signoff-7 is ``make NUM_CORES=8 signoff`` from a clean clone of commit
fa1f5e9 (the flow of 417069f) into an empty build folder, alone on the
machine apart from runs of four to eight threads in other folders. Synthesis
to the detailed route took 1 h 16 min, the ECO 52 min and the GDS about 20
minutes, and the sign-off checks 2 h 27 min, 4 h 52 min in all. Its final DEF
and netlist equal eco-3's byte for byte, so every ECO round repeats eco-3
exactly, and this run adds the whole sign-off of that layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, equivalence, RTL, crossings (13 of 13), coverage, goals
     - pass
   * - bench, gate-level simulation, mutants
     - 17 of 17, 24 of 24, 26 of 30 (all) and 16 of 20 (control)
   * - placement, macros, grid, corners, parasitics, power, IR drop
     - pass; 112.90 mW, drop 0.68% on VDD and 0.63% on VSS at that power, 10.21 mV and 9.47 mV at 1.25 times
   * - constraints, exceptions, sdc
     - pass
   * - LVS
     - 26 of 26 (754,532 instances, 70,934 nets, 49 ports)
   * - DRC
     - clean, 3 of 3 items (863 rules and density); the markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not counted
   * - antenna
     - pass, 0 nets
   * - slack
     - setup +0.356 ns at slow; hold -0.005 ns at fast on 1 endpoint
       (pack_q[36] to a line-buffer RAM's A_DIN[36]), open under its pending row
   * - clocks
     - pass: clock slew 119.8 ps at typical, shift port skew 1.112 ns, pixel
       port registers within 0.6 ns
   * - electrical
     - 493 slew misses and 3 capacitance misses at slow, fanout met, open
       under its pending row
   * - routing
     - the top-layer 'tool:' row only
   * - rebuilt
     - pass: the committed views of eco-3 equal the build

The verdict is SIGNOFF OPEN with 26 checks passed (open: routing, slack and
electrical, each under its pending row). ``runs/signoff.csv`` is its record.
Every project script that follows passes: the DDR proof, the five netlist
simulations, the clock report at both corners (skew 0.565/0.237 ns,
insertion 2.867/1.279 ns at slow/fast), the floorplan and routing-layer
checks and the power maps, whose pictures in this folder are this run's.
The hand-off views' checksums are in *Hand-off evidence*. The touch-up
round of commit 0cfe0c1, which follows this layout, clears the hold miss
and most slew misses (runs tu-3 and tu-4 in *Timing and electrical ECO in
the chain*); its own clean-checkout run has not been made.

signoff-8 (release 1.0)
-----------------------

signoff-8 is ``make NUM_CORES=8 signoff`` from a clean clone of commit
6a70443 into an empty build folder, with runs of four to eight threads in
other folders beside it. Synthesis to the detailed route took 1 h 05 min, the ECO rounds 47 min,
the extraction and touch-up 36 min, the final views and GDS 17 min, and the
hand-off views and checks 2 h 25 min, 5 h 11 min in all. Its
``post_eco`` DEF and netlist equal signoff-7's final ones, and its final DEF
and netlist equal tu-3's, byte for byte, so the touch-up round repeats tu-3
exactly, and this run adds the whole sign-off of that layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, equivalence, RTL, crossings (13 of 13), coverage, goals
     - pass
   * - bench, gate-level simulation, mutants
     - 17 of 17, 24 of 24, 26 of 30 (all) and 16 of 20 (control)
   * - placement, macros, grid, corners, parasitics, power, IR drop
     - pass; 112.93 mW, drop 0.68% on VDD and 0.63% on VSS at that power, 10.22 mV and 9.48 mV at 1.25 times
   * - constraints, exceptions, sdc
     - pass
   * - LVS
     - 26 of 26
   * - DRC
     - clean, 3 of 3 items (863 rules and density); the markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not counted
   * - antenna
     - pass, 0 nets
   * - slack
     - pass, 66 of 66: setup +0.485 ns at slow; hold +0.108 ns at slow and +0.030 ns at fast
   * - clocks
     - pass: clock slew 119.4 ps at typical, shift port skew 1.120 ns, pixel port registers within 0.387 ns
   * - electrical
     - 26 slew misses at slow (20 bond pads, 6 line-buffer RAM inputs, worst 0.794 ns against 0.595 ns), 25 at typical, 26 at fast; capacitance and fanout met; open under its pending row
   * - routing
     - the top-layer 'tool:' row only
   * - rebuilt
     - pass: the committed views (tu-3's Liberty, the LEF and SDC) equal the build

The verdict is SIGNOFF OPEN with 27 checks passed (open: routing and
electrical, each under its pending row; not applicable: lock, frozen, levels,
faults, record). ``runs/signoff.csv`` is its record. Every project script
that follows passes: the DDR proof, the five netlist simulations, the clock
report at both corners (skew 0.571/0.275 ns, insertion 2.862/1.277 ns at
slow/fast), the floorplan and routing-layer checks and the power maps, whose
pictures in this folder are this run's. This run is release 1.0
(*Release 1.0*, ``doc/release.rst``), which gives the hand-off views'
checksums.


signoff-9 (the memory-input buffers)
------------------------------------

signoff-9 is ``make NUM_CORES=8 signoff`` from a clean clone of commit
d5ee1f7, the flow of run tu-7, into an empty build folder, with runs of
four to eight threads in other folders beside it, from 02:30 to 07:51 UTC on
2026-12-26. Synthesis to the detailed route took 1 h 09 min, the ECO rounds
51 min, the extraction and touch-up 45 min, the final views and GDS 17 min,
and the hand-off views and checks 2 h 18 min (the sign-off command 2 h 02
min), 5 h 21 min in all. Its final DEF equals tu-7's byte for byte, so the
touch-up round with the memory-input buffers repeats tu-7 exactly from a
clean checkout, and this run adds the whole sign-off of that layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, equivalence, RTL, crossings (13 of 13), coverage, goals
     - pass
   * - bench, gate-level simulation, mutants
     - 17 of 17, 24 of 24, 26 of 30 (all) and 16 of 20 (control)
   * - placement, macros, grid, corners, parasitics, power, IR drop
     - pass; 112.99 mW, drop 0.68% on VDD and 0.63% on VSS at that power, 10.22 mV and 9.47 mV at 1.25 times
   * - constraints, exceptions, sdc
     - pass
   * - LVS
     - 26 of 26
   * - DRC
     - clean, 3 of 3 items
   * - antenna
     - pass, 0 nets
   * - slack
     - pass, 66 of 66: setup +0.399 ns at slow; hold +0.065 ns at slow and +0.050 ns at fast, shift +0.087 ns at fast; output setup +0.890 ns at slow, output hold +0.093 ns at fast
   * - clocks
     - pass: clock slew 120.5 ps at typical, shift port skew 1.096 ns, pixel port registers within 0.384 ns
   * - electrical
     - 23 slew misses at slow (20 bond pads and 3 core pins on two nets round the pair ``u_line_store_back/u_buffer_1`` and ``u_line_store_front/u_buffer_2``, as in tu-7), 20 at typical and fast (the bond pads); no memory pin; capacitance and fanout met; open under its pending row
   * - routing
     - the top-layer 'tool:' row only
   * - rebuilt
     - pass, 8 of 8: the committed views (tu-7's Liberty, the LEF and SDC) equal the build

The verdict is SIGNOFF OPEN with 27 checks passed (open: routing and
electrical, each under its pending row; not applicable: lock, frozen, levels,
faults, record). ``runs/signoff.csv`` is its record. Every project script
that follows passes: the DDR proof, the five netlist simulations, the clock
report at both corners (skew 0.547/0.268 ns, insertion 2.857/1.276 ns at
slow/fast), the bond-pad check at slow, typical and fast, the floorplan and
routing-layer checks and the power maps (worst Metal1 branch of VSS at
59.9% of 70% of the LEF's limit). The flow on ``main`` after this run adds
the last slew round of run tu-12, which leaves only the bond pads; its
clean-checkout run is signoff-10, below. The layout picture and the IR
and current maps in this folder were signoff-8's until signoff-10.

signoff-10 (release 1.1)
------------------------

signoff-10 is ``make NUM_CORES=8 signoff`` from a clean clone of commit
b7767dd, the flow with the memory-input buffers and the last slew round,
into an empty build folder, from 08:28 to 14:18 UTC on 2026-12-26, with
runs of at most four threads in other folders beside it. Synthesis to the detailed route took 1 h 14 min, the ECO rounds 56 min, the extraction and touch-up 45 min, the touch-up's extraction and the last slew round 20 min, the final views and GDS 18 min, and the hand-off views and checks 2 h 17 min (the sign-off command 2 h 03 min), 5 h 50 min in all.
The views that it writes from the touch-up (``post_touchup``) equal tu-7's final DEF byte for byte, and its final DEF equals tu-12's (MD5 1067f43fc7448a40582b6f6ef100faf5), so the last slew round repeats tu-12 exactly from a clean checkout, and this run adds the whole sign-off of that layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, equivalence, RTL, crossings (13 of 13), coverage, goals
     - pass
   * - bench, gate-level simulation, mutants
     - 17 of 17, 24 of 24, 26 of 30 (all) and 16 of 20 (control)
   * - placement, macros, grid, corners, parasitics, power, IR drop
     - pass; 112.99 mW, drop 0.68% on VDD and 0.63% on VSS at that power, 10.22 mV and 9.48 mV at 1.25 times
   * - constraints, exceptions, sdc
     - pass
   * - LVS
     - 26 of 26
   * - DRC
     - clean, 3 of 3 items
   * - antenna
     - pass, 0 nets
   * - slack
     - pass, 66 of 66: setup +0.408 ns at slow; hold +0.065 ns at slow and +0.049 ns at fast, shift +0.084 ns at fast; output setup +0.890 ns at slow, output hold +0.093 ns at fast
   * - clocks
     - pass: clock slew 120.6 ps at typical, shift port skew 1.093 ns, pixel port registers within 0.384 ns
   * - electrical
     - 20 slew misses at slow, 20 at typical and 20 at fast, all of them the 20 bond pads (worst 2.812 ns at slow); no core or memory pin; capacitance and fanout met; open under its 'tool:' row
   * - routing
     - the top-layer 'tool:' row only
   * - rebuilt
     - pass, 8 of 8: the committed views (tu-12's Liberty, the LEF and SDC) equal the build

The verdict is SIGNOFF OPEN with 27 checks passed (open: routing and
electrical, each under its 'tool:' row; not applicable: lock, frozen, levels,
faults, record). ``runs/signoff.csv`` is its record. Every project script
that follows passes: the DDR proof, the five netlist simulations, the clock
report at both corners (skew 0.546/0.265 ns, insertion
2.859/1.276 ns at slow/fast), the bond-pad check at slow, typical
and fast, the floorplan and routing-layer checks and the power maps (worst
Metal1 branch of VSS at 59.9% of 70% of the LEF's limit). The layout
picture, the IR and current maps in this folder and *Timing of signoff-10*
come from this run. Release 1.1 is declared on it (*Release 1.1*).

signoff-11 (the mended RTL)
---------------------------

signoff-11 is the flow of commit 663b827 (the mended tile commit, padding and
output cut of ``runs/rtl-faults.rst``, on release 1.2's sized grid and spread
tree), ``make NUM_CORES=12 gds`` from a clean clone into an empty build folder
from 14:11 to 16:47 UTC on 2026-12-27, followed by ``make NUM_CORES=12
signoff`` in the same clone at commit 68fcab4 from 16:53 to 18:46. Commit
68fcab4 adds only documents, tests, the proofs' shared cell models and the
hand-off views that this build wrote, so make rebuilt nothing of the layout.
Synthesis to the detailed route took 1 h 01 min, the ECO rounds 42 min, the
extraction and touch-up 28 min, the touch-up's extraction and the last slew
round 10 min, the final views and GDS 14 min, and the hand-off views and
checks 1 h 53 min. Synthesis gives 51,968 cells; the routed core holds 73,763
cells at 52.9%.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, equivalence, RTL, crossings (13 of 13, with the narrowed datapath-reset entry), coverage, goals
     - pass
   * - bench, gate-level simulation, mutants
     - 17 of 17, 24 of 24, 26 of 30 (all) and 16 of 20 (control)
   * - placement, macros, grid, corners, parasitics
     - pass
   * - power, IR drop
     - 114.17 mW; drop 0.21% on VDD (2.51 mV) and 0.22% on VSS (2.60 mV) at that power, against 1.6%
   * - constraints, exceptions, sdc
     - pass
   * - LVS
     - 26 of 26
   * - DRC
     - fail, 3 of 5 items: two markers of M2Fil.b and two of M3Fil.b (filler space 0.42 um) at (614.56, 614.56) um, on fill shapes
   * - antenna
     - pass
   * - slack
     - pass, 66 of 66: setup +0.304 ns at slow; hold +0.058 ns at slow and +0.038 ns at fast (``runs/timing-signoff-11.rst``)
   * - clocks
     - fail, 25 of 29: clock-pin slew 199.4 ps at typical against 150 ps on 4 of 9,441 pins (the output side's catch flop and reset synchronizer and two write-pointer synchronizer flops on one leaf net); port registers within 0.540 ns (pixel input) and 0.013 ns (SPI)
   * - electrical
     - fail: the root of the pixel input tree (``clkbuf_0_u_core.pix_in_clock``) drives 16 level buffers against the fanout limit of 8, in every mode and corner; the 20 bond pads' slews stand under their 'tool:' row; no other pin
   * - routing
     - the top-layer 'tool:' row only
   * - rebuilt
     - pass, 8 of 8: the views committed in 68fcab4 equal the build

The verdict is SIGNOFF FAIL with 25 checks passed (failed: drc, clocks,
electrical; open: routing; not applicable: lock, frozen, levels, faults,
record). ``runs/signoff.csv`` is its record. Of the project's scripts, the two
proofs, the five netlist simulations, the bond-pad checks at slow, typical and
fast, the floorplan and routing-layer checks and the power maps pass. The power
maps read 3.13 mV on VDD and 3.25 mV on VSS at 1.25 times the virus power
(0.26% and 0.27% of 1.2 V), no hot spot by the specification's criterion
(largest excess 0.80 and 0.71 mV), and the worst branch at 24.7% of 70% of the
LEF limit (TopVia2 of VDD), Metal1 at 18.3%. The clock report fails at slow:
the core clock's skew is 0.686 ns against 0.6 ns (insertion 2.318 to 3.004
ns); at fast it reads 0.272 ns (insertion up to 1.339 ns). The layout picture,
the IR and current maps in this folder and *Timing of signoff-11* come from
this run.

The clock slews, the fanout, the fill markers and the skew are new against
signoff-10. The four clock pins share a leaf net whose buffer stands 580 um
from the first two, since the reset synchronizers sit between the ``clk`` and
``pix_out_clk`` logic; the tree builder's H-tree for the pixel input clock put
no buffer between its root and its 16 level buffers.

Clock round (clk-1, clk-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` has a clock round (``MODE=clock``) after the last slew round,
on sign-off's extraction of that round: every register clock pin over 0.225 ns
at slow gets a buffer beside it, one for each group of pins within 100 um, and
only the touched nets and the wide-rule clock nets are routed again. Both runs
took a copy of signoff-11's last-round database with signoff-11's own
extraction, at 3 threads, and sign-off's parasitics, slack, clocks,
electrical, antenna, routing and equivalence checks on the result.

.. list-table::
   :header-rows: 1

   * - run
     - round
     - result
   * - clk-1
     - the far pins' buffers, and a twin driver for each stock tree net over 8 loads
     - clock slews and the fanout cleared; the pixel input clock's port register ``u_pix_rx.write_data_fall[2]`` at 0.602 ns from the mean against 0.6 ns, so the twin was taken out
   * - clk-2
     - the far pins' buffers (two buffers, 0 router violations)
     - clocks 29 of 29, slack 66 of 66 (setup +0.305 ns, hold +0.038 ns), equivalence 6 of 6, antenna pass; electrical misses only the root's fanout of 16 and the bond pads

The clock round is in ``make final`` from commit 7d01947; signoff-12 below is
the full sign-off of a layout with it.

signoff-12 (the clock round and the density fill mend)
------------------------------------------------------

signoff-12 is ``make NUM_CORES=12`` from a clean clone of commit 6c25d41 into
an empty build folder, through the kit's metal fill, from 16:16 to 19:38 UTC
on 2026-12-28; then in the same clone at commit 2fe0a12 the density fill and
GDS (19:39 to 19:46). Among the flow's inputs, 2fe0a12 changes only
``scripts/density_fill.py``. A first ``make signoff`` at 2fe0a12 was stopped
once its views were built and differed from signoff-11's, and the views were
committed in 00a29bf. A second, at 00a29bf from 19:57, ended before its DRC
did. The record below is the third, ``make NUM_CORES=12 signoff`` in the same
build at commit 02e1b81 (00a29bf with records only), from 23:58 UTC on
2026-12-28 to 02:23 UTC on 2026-12-29: the hand-off parasitics 238 s, the
views 115 s, the sign-off command 2 h 7 min, the last 1 h 48 min of it DRC
alone (its decks ran from 00:23 to 02:11 UTC), and the project's scripts
11 min. Its hand-off views
equal the committed ones (rebuilt 8 of 8), and the checksums that its log
shows, of the slow and typical SPEF and the typical Liberty view, repeat the
second start's. The GDS it signed has SHA-256
348dae89a3aaff173b88d5c9c6a44d55b4c97930f34c91f4382aa12b6ff19345.

The placed database repeats signoff-11's (``make picture`` gives the same
``placed.png``). Synthesis to the detailed route took 1 h 11 min, the ECO
rounds 59 min, the touch-up 40 min, the last slew round 15 min, the clock
round 8 min, the final views and GDS 15 min (the density fill 7 min), and the
hand-off views 7 min.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, equivalence, RTL, crossings (13 of 13), coverage, goals
     - pass; 48,415 logic cells (51,968 synthesized); lines 99.42%, branches 99.26%
   * - bench, gate-level simulation, mutants
     - 17 of 17, 24 of 24, pass: 26 of 30 (all) and 16 of 20 (control)
   * - placement, macros, grid, corners, parasitics
     - pass; 73,765 placed cells, cell area 1,264,016 um2, 52.9% utilization
   * - power, IR drop
     - pass: 114.17 mW on the power-virus run (test=workload) at typical; drop 2.51 mV on VDD (0.209%) and 2.60 mV on VSS (0.217%) against 1.6%
   * - constraints, exceptions, sdc
     - pass
   * - LVS
     - 26 of 26
   * - DRC
     - pass, 3 of 3: 863 KLayout rules and density with no marker; the database's shapes and cells all in the GDS. No marker of M2Fil.b or M3Fil.b. The deck's 844 markers where a bond pad meets its I/O cell (Pad.fR on Metal2 to TopMetal2) lie inside the kit's black boxes and are not counted, as in every run since signoff-2
   * - antenna
     - pass
   * - slack
     - pass, 66 of 66: setup +0.305 ns at slow (func, capture, bist); hold +0.058 ns at slow and +0.038 ns at fast; shift hold +0.082 ns at fast; output setup +0.762 ns at slow, output hold +0.203 ns at fast (``runs/timing-signoff-12.rst``)
   * - clocks
     - pass, 29 of 29: the four clock-pin slews of signoff-11 are gone; pixel input port registers within 0.539 ns of their mean against 0.6 ns, shift port skew 0.674 ns against 1.2 ns
   * - electrical
     - open: the root of the pixel input tree (``clkbuf_0_u_core.pix_in_clock``) drives 16 level buffers against the fanout limit of 8, in every mode and corner, under its row in ``signoff/pending``; the 20 bond pads' slews (worst 2.812 ns at slow) under their 'tool:' row; no other pin
   * - routing
     - the top-layer 'tool:' row only (tried again with signoff 1.6d: the same 45 port pins on the bond pads' TopMetal2)
   * - rebuilt
     - pass, 8 of 8: the views committed in 00a29bf equal the build

The verdict is SIGNOFF OPEN with 27 checks passed (open: routing, electrical;
not applicable: lock, frozen, levels, faults, record). ``runs/signoff.csv`` is
its record. Of the project's scripts, the two proofs, the five netlist
simulations, the bond-pad checks at slow, typical and fast (each bond pad no
slower than its pad pin: 2.811 against 3.748 ns at slow), the floorplan and
routing-layer checks and the power maps pass. The power maps read 3.13 mV on
VDD and 3.25 mV on VSS at 1.25 times the virus power (0.26% and 0.27% of
1.2 V), no hot spot (largest excess 0.80 mV), and the worst branch is
TopVia2 of VDD at 24.7% of 70% of the LEF limit (Metal1 18.3%). The clock
report fails at slow: the core clock's registers and SRAMs spread by
0.686 ns against 0.6 ns (2.318 to 3.004 ns of insertion), as in signoff-11;
at fast 0.272 ns, and insertion 3.004 ns at slow and 1.339 ns at fast
against 3.5 ns.

The density fill: the script of 6c25d41, run as a probe (fill-old, not
committed) on this build's metal-filled GDS at 2 threads, writes every shape
that signoff-12's fill writes and one more on Metal2 and on Metal3: a 1 um
square at (613.44, 613.44) to (614.44, 614.44) um, 0.24 um in x and in y from
a 2 um square at (614.68, 614.68) um, where the 4.2 um squares of the first
pass at (610.0, 615.0) and (615.0, 610.0) um part the free area beside them
into two polygons that come within the margin at that corner. That is the
place of signoff-11's four markers. The mended script leaves that square out;
the fill counts are 433,291 squares on Metal2 and 304,199 on Metal3 (one fewer
each), and the density figures of its log are unchanged.
Sign-off's DRC of the GDS with the mended fill passes with no marker there.

The bond pads' 'tool:' row, tried again (bond-12, not committed): a scratch
copy of the configuration that also names ``IO_BOND_u_pad_*/pad`` under
``[[timing.macro_pin]]``, with ``signoff run --only parasitics,electrical`` at
8 threads on signoff-12's build, stops the electrical check with
'matches no macro or pad pin (INSTANCE/PIN)', as on signoff-11. The routing
top-layer 'tool:' row was tried again in signoff-12's own run, with the same
45 port pins on TopMetal2.

