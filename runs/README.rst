Runs
====

Each row is one run of the flow or of the sign-off command. Timing is the slow
corner with 5% derates and 3% setup uncertainty, before the clock tree unless
the stage says otherwise. From the clock tree on, a figure names its corner
and whether it is sign-off's, on extracted parasitics, or a single-corner
session on the saved database. A record in this folder gives the paths, the cause
and the fix for each run that decided something.

Generated files: ``signoff.csv`` is written by ``signoff run --record`` in
``make signoff`` (run signoff-12); ``placed.png`` and ``routed.png`` by ``make picture``
(``scripts/layout_picture.tcl``); ``ir_drop_vdd.png``, ``ir_drop_vss.png``,
``current_vdd.png`` and ``current_vss.png`` by ``scripts/power_maps.py`` from
sign-off's supply analysis of run signoff-12; ``timing-t13.rst`` by
``scripts/timing_table.py`` from t13's report, ``timing-eco-3.rst``
from eco-3's, ``timing-tu-3.rst`` from tu-3's, ``timing-signoff-8.rst``
from signoff-8's, ``timing-signoff-10.rst`` from signoff-10's and
``timing-signoff-11.rst`` from signoff-11's and ``timing-signoff-12.rst``
from signoff-12's. ``placed.png`` and ``routed.png`` show the placed and
routed layout of run signoff-12 (its placement repeats signoff-11's).

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-radius
     - 30e7c7c
     - synthesis at radius 6, 8, 10, 12
     - 
     - 
     - 
     - 
     - 
     - 
     - synthesis-radius.rst
   * - place-1
     - 63b9bd7
     - global route
     - -5.16
     - -561
     - -0.46
     - 0
     - not run
     - 1,131,023
     - first-placement.rst
   * - place-2
     - 30e7c7c
     - global route
     - -4.90 (clk -3.45)
     - -1163
     - -0.46
     - 0
     - not run
     - 1,037,746
     - first-placement.rst
   * - place-r4
     - 36f9120
     - placement
     - -0.705 (clk)
     - -12.4 (clk)
     - not read
     - not run
     - not run
     - not read
     - placement-closure.rst
   * - place-regions
     - working tree at 19:45
     - global route
     - -10.74 (clk)
     - not read
     - -0.46
     - 0
     - not run
     - not read
     - placement-closure.rst
   * - place-3 (CI)
     - 36f9120
     - placement
     - -0.089 (clk), -4.90 (pix_out_clk, ideal clock)
     - -83.2
     - -0.50
     - not run
     - not run
     - 1,024,557
     - placement-closure.rst
   * - cts-1
     - 36f9120
     - clock tree
     - not read (two-corner session)
     - not read
     - -7.05 (pix_out_data, delay cells removed)
     - 
     - 
     - 1,188,285
     - clock-tree.rst
   * - cts-3
     - 36f9120
     - clock tree
     - -1.16 (clk, slow, single corner)
     - not read
     - +0.05 (fast, clk)
     - 
     - 
     - 1,189,526
     - clock-tree.rst
   * - groute-1
     - 36f9120
     - global route
     - -0.72 (clk, slow)
     - not read
     - -0.53 (slow), -0.46 (fast)
     - 0
     - 
     - 1,214,423
     - routing.rst
   * - route-1
     - 36f9120
     - detailed route
     - -0.907 (sign-off, func, slow)
     - -21.6 (func, slow)
     - -0.831 (sign-off, func, slow)
     - 0
     - 0 router markers, 0 antenna
     - 1,214,750
     - routing.rst
   * - eco-1
     - 36f9120
     - timing ECO, failed in reroute
     - -0.631 (own view)
     - not read
     - +0.05 (own view)
     - 
     - 2,924 router markers
     - not read
     - routing.rst
   * - signoff-1
     - 36f9120
     - sign-off of route-1
     - -0.907 (func); -2.52 (capture)
     - -21.6 (func, slow)
     - -0.831 (func, slow); -2.73 (shift, slow)
     - 0
     - see signoff.rst
     - 1,214,750
     - signoff.rst
   * - lvs-sealfix
     - 36f9120
     - LVS of route-1 with the seal ring corrected and density fill
     - 
     - 
     - 
     - 
     - LVS 25 of 25 items pass
     - 1,214,750
     - signoff.rst
   * - eco-2
     - 36f9120
     - timing ECO with a full reroute of route-1, not in the sign-off chain
     - -1.033 (sign-off, func, slow)
     - -23.1 (func, slow)
     - -0.610 (func, slow); -0.576 (shift, slow)
     - 0
     - 0 router markers, 0 antenna
     - 1,243,381
     - routing.rst
   * - signoff-2
     - 36f9120
     - ``make signoff`` from a clean checkout of af0905b
     - -0.907 (func); -2.52 (capture)
     - -21.6 (func, slow)
     - -0.831 (func, slow); -2.73 (shift, slow)
     - 0
     - DRC clean, LVS 25 of 25
     - 1,214,750
     - signoff.rst
   * - signoff-3
     - 8a1e397
     - ``make signoff`` from a clean checkout of 8a1e397; DRC and the project's scripts had not finished when this was recorded
     - -2.187 (func); -3.65 (capture)
     - -100.1 (func, slow)
     - -0.512 (func, slow); -1.59 (shift, slow)
     - 0
     - LVS 25 of 25; DRC not finished
     - not read
     - signoff.rst
   * - place-4
     - ae47ce5
     - placement at the frozen outline
     - +0.54 (clk)
     - not read
     - not read
     - not run
     - not run
     - 1,035,102
     - placement-closure.rst
   * - cts-s4 t1 to t7
     - ae47ce5
     - the project's clock tree on place-4, placement and global-route parasitics
     - 
     - 
     - 
     - 
     - not run
     - not read
     - clock-tree.rst
   * - signoff-4
     - ae47ce5
     - ``make signoff`` in the working checkout (between commits 3732dd4 and d145b89, first designed tree), every check
     - -0.636 (func and capture)
     - -23.1 (func, slow)
     - -0.706 (func, slow); -0.706 (shift, slow)
     - 0
     - 0 router markers, 0 antenna; DRC clean, LVS 26 of 26
     - 1,252,166
     - signoff.rst, clock-tree.rst
   * - s4b
     - ae47ce5
     - clock tree of d145b89 on place-4, routed; sign-off's parasitics, slack, clocks and electrical only
     - -0.916 (func, capture, bist)
     - -1.05 (func, slow)
     - -0.248 (func, slow); -0.195 (shift, fast)
     - 0
     - 0 router markers, 0 antenna
     - 1,236,153
     - signoff.rst, clock-tree.rst
   * - signoff-5
     - ae47ce5
     - ``make NUM_CORES=8 signoff`` from a clean clone of 1302bc7 (regional tree), the s4b layout rebuilt exactly; sign-off run again alone after the out-of-memory killer ended the first; DRC unfinished at writing
     - -0.916 (func, capture, bist)
     - -1.05 (func, slow)
     - -0.248 (func, slow); -0.195 (shift, fast)
     - 0
     - 0 router markers, 0 antenna; LVS 26 of 26; DRC not finished
     - 1,236,153
     - signoff.rst, handoff.rst
   * - s4b-routing
     - ae47ce5
     - sign-off's routing check alone on s4b with signoff 1.6d, to try the top-layer row again
     - 
     - 
     - 
     - 
     - top_layer still counts the 45 bond-pad ports on TopMetal2
     - 
     - signoff.rst
   * - t9
     - ae47ce5
     - place-4 with the east flank in four bands and a pixel capture branch, routed; sign-off's parasitics, slack, clocks and electrical only
     - -0.017 (func, capture, bist)
     - -0.017 (func, slow)
     - -0.603 (func, slow); -0.103 (func, fast)
     - 0
     - 0 router markers, 0 antenna
     - 1,222,109
     - clock-tree.rst
   * - t10
     - ae47ce5
     - t9 with a wide rule on every clock net, stopped in the global-route repair
     - 
     - 
     - 
     - 64 congested cells
     - 
     - 
     - clock-tree.rst
   * - t12
     - ae47ce5
     - t9 with the wide rule on the upper clock nets and a DDR launch branch (flow of c75cbca), routed; sign-off's parasitics, slack, clocks and electrical only
     - +0.217 (func, capture, bist)
     - 0
     - -0.679 (func, slow); -0.082 (func, fast)
     - 0
     - 0 router markers, 0 antenna
     - 1,222,523
     - clock-tree.rst
   * - straps-study
     - ae47ce5
     - Metal5 channel straps on the s4b placement, grid rebuilt, global route and static drop estimate
     - 
     - 
     - 
     - 0
     - not routed
     - 
     - ir-hotspots.rst
   * - electrical-study
     - ae47ce5
     - constant gates tied off, macro-pin fanout split and fitted layer values, on the s4b placement to global route
     - 
     - 
     - 
     - 0
     - not routed
     - 
     - electrical.rst
   * - t13
     - ae47ce5
     - t12 with the pad branches joined through feed buffers, six delay buffers on the capture branch and the shift tap at the trunk's end (flow of the current commit), routed; sign-off's parasitics, slack, clocks and electrical only
     - +0.162 (func, capture, bist)
     - 0
     - -0.308 (func, slow); -0.051 (func, fast)
     - 0
     - 0 router markers, 0 antenna
     - 1,222,579
     - clock-tree.rst
   * - s6
     - ae47ce5
     - ``make NUM_CORES=8 signoff`` from a clean clone of a39e3f1, stopped after the route; placement equal to place-4 bit for bit, routed stage log as t13 (worst hold -0.308 ns on the same endpoint)
     - 
     - 
     - 
     - 0
     - 0 router markers, 0 antenna
     - 
     - eco.rst
   * - s6e
     - ae47ce5
     - timing ECO of e6d9568 on s6's route, rerouted; sign-off's parasitics, slack, clocks, electrical and antenna only
     - +0.176 (func, capture, bist)
     - 0
     - -0.061 (func, slow); -0.053 (func, fast)
     - 3 congested cells
     - 0 router markers, 0 antenna
     - 
     - eco.rst
   * - s6g
     - ae47ce5
     - timing ECO of e3f7537 (electrical round) on s6's route; cut off by a machine restart after the final views, results lost
     - 
     - 
     - 
     - 1 congested cell
     - 0 router markers, 1 antenna net
     - 
     - eco.rst
   * - signoff-6
     - ae47ce5
     - ``make NUM_CORES=8 signoff`` from a clean clone of e3f7537 (ECO in the chain) into an empty build folder; SIGNOFF FAIL with 22 checks passed
     - +0.375 (func, capture, bist)
     - 0
     - -0.094 (func, slow); -0.035 (func, fast)
     - 1 congested cell
     - 0 router markers, 1 antenna net; DRC clean; LVS 26 of 26
     - 1,235,844
     - signoff.rst, eco.rst
   * - eco-3
     - ae47ce5
     - ECO rounds of 417069f (slow clock edges to nearer leaves) on signoff-6's electrical round, rerouted; final views, sign-off's parasitics, slack, clocks, electrical, antenna and routing checks, clock report and netlist simulations
     - +0.356 (func, capture, bist)
     - 0
     - +0.102 (func, slow); -0.005 (func, fast)
     - 1 congested cell
     - 0 router markers, 0 antenna; DRC and LVS not run
     - 1,236,073
     - eco.rst, timing-eco-3.rst
   * - mutants-2
     - ae47ce5
     - sign-off's design, bench, coverage and mutants checks on commit 5084986 (the production run added): bench 17 of 17, mutants 26 of 30 (all) and 16 of 20 (control)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - gatesim-eco-3
     - ae47ce5
     - sign-off's gate-level simulation of commit b690ebd's bench on the synthesized netlist and eco-3's final netlist: 24 of 24
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - ir-study
     - ae47ce5
     - ``scripts/ir_stripe_study.tcl`` on signoff-6's routed database: TopMetal1 stripe pairs beside the macro halos, drop at 1.25 times the workload power before and after (OpenROAD estimate, 3 threads)
     - 
     - 
     - 
     - 
     - 
     - 
     - ir-hotspots.rst
   * - tu-1
     - ae47ce5
     - touch-up round on eco-3's rerouted database with eco-3's sign-off parasitics, only the changed nets routed again (4 threads); sign-off's parasitics, slack, clocks, electrical, antenna and routing checks
     - +0.426 (func, capture, bist)
     - 0
     - +0.104 (func, slow); +0.029 (fast)
     - 
     - 0 router markers; 81 clock nets open
     - 1,239,181
     - eco.rst
   * - tu-2
     - ae47ce5
     - as tu-1, every signal net routed again on its guide (6 threads)
     - +0.435 (func, capture, bist)
     - 0
     - +0.105 (func, slow); +0.033 (fast)
     - 
     - 0 router markers, 0 antenna
     - 1,239,295
     - eco.rst
   * - tu-3
     - ae47ce5
     - as tu-2 with a 0.64 ns bound and halfway buffers, at 8 threads (the flow's touch-up round); the same checks, clock report and netlist simulations; hand-off Liberty views
     - +0.485 (func, capture, bist)
     - 0
     - +0.108 (func, slow); +0.030 (fast)
     - 
     - 0 router markers, 0 antenna; DRC and LVS not run
     - 1,241,405
     - eco.rst
   * - tu-4
     - ae47ce5
     - as tu-3 with the memories' inputs read against 0.51 ns in each pass (not kept); the same sign-off checks
     - +0.370 (func, capture, bist)
     - 0
     - +0.093 (func, slow); +0.034 (fast)
     - 
     - 0 router markers, 0 antenna; 30 slew misses
     - 1,242,490
     - eco.rst
   * - tu-5
     - ae47ce5
     - as tu-3 (4 threads) with a buf_8 beside each memory input whose driver lies beyond a macro (363 pins), ahead of the slew passes; the same sign-off checks
     - +0.387 (func, capture, bist)
     - 0
     - +0.060 (func, slow); +0.053 (fast)
     - 
     - 0 router markers, 0 antenna; 30 slew misses (20 bond pads, 10 core pins)
     - 1,248,987
     - eco.rst
   * - tu-6
     - ae47ce5
     - as tu-5 with the buffer at the end of the crossed macros, driving every load beyond them (359 nets; not kept); the same sign-off checks
     - +0.348 (func, capture, bist)
     - 0
     - +0.060 (func, slow); +0.055 (fast)
     - 
     - 0 router markers, 0 antenna; 42 slew misses (20 bond pads, 22 core and memory pins)
     - 1,249,138
     - eco.rst
   * - tu-7
     - ae47ce5
     - as tu-5, with the driver of each cut net made the strongest buffer where the pin's extracted edge was over 0.45 ns (92 drivers); repeated at 8 threads with the same final DEF, in the flow by default after release 1.0; the same sign-off checks and hand-off Liberty views
     - +0.399 (func, capture, bist)
     - 0
     - +0.065 (func, slow); +0.050 (fast)
     - 
     - 0 router markers, 0 antenna; 23 slew misses (20 bond pads, 3 core pins)
     - 1,251,041
     - eco.rst
   * - tu-8
     - ae47ce5
     - as tu-7 (8 threads) with the 3,106 core inputs beyond a macro judged against 0.55 ns in each pass and the strongest buffer for each one that the round adds on such a net (not kept); the same sign-off checks
     - +0.406 (func, capture, bist)
     - 0
     - +0.093 (func, slow); +0.038 (fast)
     - 
     - 0 router markers, 0 antenna; 31 slew misses (20 bond pads, 11 core and memory pins)
     - 1,254,797
     - eco.rst
   * - tu-9
     - ae47ce5
     - as tu-8 with those inputs judged against 0.59 ns (not kept); the same sign-off checks
     - +0.413 (func, capture, bist)
     - 0
     - +0.100 (func, slow); +0.029 (fast)
     - 
     - 0 router markers, 0 antenna; 22 slew misses (20 bond pads, 2 core pins)
     - 1,253,356
     - eco.rst
   * - tu-10
     - ae47ce5
     - as tu-9 with twice the width on Metal2 to Metal5 for the 194 nets across a macro driven by the strongest buffer (not kept); the same sign-off checks
     - +0.388 (func, capture, bist)
     - 0
     - +0.085 (func, slow); +0.041 (fast)
     - 
     - 0 router markers, 0 antenna; 23 slew misses (20 bond pads, 3 core pins)
     - 1,253,890
     - eco.rst
   * - tu-11
     - ae47ce5
     - a last round on tu-7's database and extraction: 8 drivers of pins over 0.70 ns sized or buffered, only their 16 nets routed again (not kept: 80 clock nets with the wide rule left open); the same sign-off checks
     - +0.366 (func, capture, bist)
     - 0
     - -0.015 (fast)
     - 
     - 80 open nets; 20 slew misses (bond pads)
     - 
     - eco.rst
   * - tu-12
     - ae47ce5
     - as tu-11 with every net that carries a non-default rule routed again too (277 nets in all); in the flow as ``make eco``'s last round; the same sign-off checks and hand-off Liberty views
     - +0.408 (func, capture, bist)
     - 0
     - +0.065 (func, slow); +0.049 (fast)
     - 
     - 0 router markers, 0 antenna; 20 slew misses (bond pads only)
     - 1,251,201
     - eco.rst
   * - signoff-7
     - ae47ce5
     - ``make NUM_CORES=8 signoff`` from a clean clone of fa1f5e9 into an empty build folder, eco-3's layout byte for byte; SIGNOFF OPEN with 26 checks passed
     - +0.356 (func, capture, bist)
     - 0
     - +0.102 (func, slow); -0.005 (func, fast)
     - 1 congested cell
     - 0 router markers, 0 antenna; DRC clean; LVS 26 of 26
     - 1,236,073
     - signoff.rst, handoff.rst
   * - signoff-8
     - ae47ce5
     - ``make NUM_CORES=8 signoff`` from a clean clone of 6a70443 into an empty build folder, tu-3's layout byte for byte; SIGNOFF OPEN with 27 checks passed; release 1.0
     - +0.485 (func, capture, bist)
     - 0
     - +0.108 (func, slow); +0.030 (func, fast)
     - 0 congested cells
     - 0 router markers, 0 antenna; DRC clean; LVS 26 of 26
     - 1,241,405
     - signoff.rst, handoff.rst, doc/release.rst
   * - signoff-9
     - ae47ce5
     - ``make NUM_CORES=8 signoff`` from a clean clone of d5ee1f7 into an empty build folder, tu-7's layout byte for byte; SIGNOFF OPEN with 27 checks passed
     - +0.399 (func, capture, bist)
     - 0
     - +0.065 (func, slow); +0.050 (func, fast)
     - 
     - 0 router markers, 0 antenna; DRC clean; LVS 26 of 26; 23 slew misses (20 bond pads, 3 core pins)
     - 1,251,041
     - signoff.rst
   * - signoff-10
     - ae47ce5
     - ``make NUM_CORES=8 signoff`` from a clean clone of b7767dd into an empty build folder, with the memory-input buffers and the last slew round; the same layout as run tu-12, byte for byte; SIGNOFF OPEN with 27 checks passed, open only under the two 'tool:' rows; release 1.1
     - +0.408 (func, capture, bist)
     - 0
     - +0.065 (func, slow); +0.049 (func, fast)
     - 
     - 0 router markers, 0 antenna; DRC clean; LVS 26 of 26; 20 slew misses at slow, 20 at typical and 20 at fast, all bond pads
     - 1,251,201
     - signoff.rst, doc/release.rst
   * - mutants-3
     - ae47ce5
     - sign-off's design, bench, mutants and coverage checks on commit b7767dd at 4 threads, with the eight survivors of signoff-9 applied by hand and traced: 26 of 30 (all) and 16 of 20 (control), no new test found
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - base-11
     - ae47ce5
     - ``make NUM_CORES=8 final`` of commit 74ab1a4 (release 1.1's flow) in a clean clone, the reference for release 1.2's grid; base-ir is sign-off's ``parasitics,power,ir`` on its pre-ECO views: VDD 10.13 mV and VSS 9.45 mV at 1.25 times, hot spots 2 and 1 by the specification's criterion
     - 
     - 
     - 
     - 0 congested cells
     - detailed route complete, 0 antenna
     - 
     - ir-hotspots.rst
   * - grid-0 to grid-7
     - ae47ce5
     - ``scripts/grid_estimate.tcl`` on base-11's clock-tree database at one toggle rate (94.89 mW), with release 1.1's grid and seven versions of ``flow/pdn.tcl``; the flow's grid (grid-7) gives 2.78 mV on VDD and 2.85 mV on VSS against 9.80 and 9.21 mV
     - 
     - 
     - 
     - 
     - floorplan of grid-7: the kit's TopVia1, TopMetal1, TopVia2, TopMetal2 and slit tables clean
     - 
     - ir-hotspots.rst
   * - virus-0 to virus-9, budget-1.1
     - ae47ce5
     - the same with base-ir's instance power: release 1.1's drop budget, and the flow's grid and clock tree (virus-9) at 3.24 and 3.04 mV with no hot spot
     - 
     - 
     - 
     - 
     - 
     - 
     - ir-hotspots.rst
   * - cts-base, cts-spread-1 to cts-spread-7, cts-root
     - ae47ce5
     - the clock-tree stage on base-11's placement, as released and with the clock cells spread; densest 100 um window 81 cells (10.7 times even) before, 32 (5.4 times) after; skew 0.348 / 0.188 ns and insertion 2.690 / 1.221 ns at slow / fast on placement parasitics (cts-spread-7)
     - -2.856 (stage summary, both corners)
     - -43.906
     - -4.804
     - 0 congested cells (cts-spread-7)
     - not run
     - 1,185,585 (cts-spread-7)
     - ir-hotspots.rst
   * - dev-1, dev-ir
     - ae47ce5
     - the flow from the floorplan through detailed routing at 6 threads with an earlier version of release 1.2's grid and release 1.1's tree; sign-off's ``parasitics,power,ir`` on its pre-ECO views: VDD 3.28 mV and VSS 4.25 mV at 1.25 times, one hot spot on each rail at the clock root
     - 
     - 
     - 
     - 0 congested cells
     - detailed route complete, 0 antenna
     - 
     - ir-hotspots.rst
   * - gds-x, gds-y
     - ae47ce5
     - the GDS chain (seal ring, merge, metal fill, density fill) twice from copies of base-11's pre-ECO views, 65 s apart, with the fixed dates of commit 0e0312a: equal SHA-256 at every stage (6_final.gds 79ea67c4...)
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff.rst
   * - so-ci
     - 7a01f44
     - sign-off's lock, design, bench, mutants and coverage checks on commit 663b827 (the mended tile commit, padding and output cut, with their tests) at 3 threads: bench 17 of 17, coverage pass, mutants 26 of 30 (all) and 16 of 20 (control) with signoff-9's eight survivors
     - 
     - 
     - 
     - 
     - 
     - 
     - rtl-faults.rst, mutants.rst
   * - tu-slack
     - 7a01f44
     - sign-off's ``parasitics,slack`` at 3 threads on the touch-up views (``post_touchup``) of run signoff-11's build, before the last slew round: 66 of 66
     - +0.305
     - 0
     - +0.036
     - 
     - 
     - 
     - signoff.rst
   * - signoff-11
     - 7a01f44
     - ``make NUM_CORES=12 gds`` from a clean clone of 663b827 (the mended RTL on release 1.2's grid and tree), then ``make NUM_CORES=12 signoff`` in it at 68fcab4; SIGNOFF FAIL with 25 checks passed: DRC (four fill-space markers at one place), clocks (4 clock-pin slews at typical, worst 199.4 ps) and electrical (fanout 16 at the pixel input tree's root) fail, the two 'tool:' rows open; IR 3.13 and 3.25 mV at 1.25 times, no hot spot; clock report skew 0.686 ns at slow
     - +0.304 (func, capture, bist)
     - 0
     - +0.058 (func, slow); +0.038 (func, fast)
     - 
     - 0 router markers, 0 antenna; DRC 4 markers; LVS 26 of 26
     - 1,263,987
     - signoff.rst, timing-signoff-11.rst
   * - clk-1, clk-2
     - 7a01f44
     - the clock round on a copy of signoff-11's last-round database with its extraction, at 3 threads, and sign-off's parasitics, slack, clocks, electrical, antenna, routing and equivalence checks: clk-1 (far clock pins buffered, stock tree nets split) clears the slews and the fanout but puts one pixel port register 2 ps over 0.6 ns; clk-2 (far clock pins only, the round in 7d01947) passes clocks 29 of 29, slack 66 of 66, equivalence and antenna, and leaves the fanout
     - +0.305
     - 0
     - +0.038
     - 
     - 0 router markers, 0 antenna
     - 
     - signoff.rst
   * - signoff-12
     - 7a01f44
     - ``make NUM_CORES=12`` from a clean clone of 6c25d41 (main's flow with the clock round) through the metal fill, the density fill at 2fe0a12, ``make NUM_CORES=12 signoff`` in it at 02e1b81 (an earlier start at 00a29bf ended before its DRC); SIGNOFF OPEN with 27 checks passed: DRC clean, clocks 29 of 29, rebuilt 8 of 8; electrical (fanout 16 at the pixel input tree's root under its row, the bond pads under their 'tool:' row) and routing (top-layer 'tool:' row) open; IR 3.13 and 3.25 mV at 1.25 times, no hot spot; clock report skew 0.686 ns at slow
     - +0.305 (func, capture, bist)
     - 0
     - +0.058 (func, slow); +0.038 (func, fast)
     - 
     - 0 router markers, 0 antenna; DRC clean; LVS 26 of 26
     - 1,264,016
     - signoff.rst, timing-signoff-12.rst
   * - fill-old
     - 7a01f44
     - the density fill of 6c25d41 on signoff-12's metal-filled GDS at 2 threads, as a probe: the same shapes as signoff-12's fill and one more 1 um square on Metal2 and on Metal3 at (613.44, 613.44) um, 0.24 um from a 2 um square at (614.68, 614.68) um
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff.rst
   * - bond-12
     - 7a01f44
     - ``signoff run --only parasitics,electrical`` at 8 threads on signoff-12's build, with a scratch copy of the configuration that also names ``IO_BOND_u_pad_*/pad`` under ``[[timing.macro_pin]]``: the check stops with 'matches no macro or pad pin', as on signoff-11, so the bond pads' 'tool:' row stands
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff.rst
