# Langresse-STC

Langresse-STC is a duplex show-through canceller sold as its own chip. It sits
between a document scanner's sensor front end and its image SoC, takes each line
of front and back pixels as aligned pairs, registers the mirrored back image to
the front with block-matching correlators, learns per 128 x 128 tile how strongly
each face bleeds through the paper, and subtracts the other face's registered and
scaled darkness. It is built in IHP SG13G2 with 64 pads, a 115 MHz core clock and
twelve SRAM macros. This repository holds the RTL, bench, model, constraints,
flow scripts and sign-off configuration, from specification to GDS.

![Routed design](runs/routed.png)

IR drop at 1.25 times the power-virus power: `runs/ir_drop_vdd.png`.

The design is not signed off. `make signoff` from a clean checkout rebuilds
it to a GDS with seal ring and fill and runs every check in every mode (runs
signoff-2 and signoff-3). DRC (signoff-2) and LVS (both runs) are clean; timing, the clock tree,
electrical rules, the top routing layer and mutants are open, as listed below
and in `signoff/pending`.

## Targets and measured results

Figures come from run signoff-3: `make signoff` in a clean clone of commit
8a1e397, the current RTL (see RTL freeze), with the final views written from
the detailed route. Run signoff-2 is the same command on commit af0905b (RTL
of the freeze); where its figure differs, it is given too. Timing is
sign-off's, on extracted parasitics with 5% OCV.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz (8.696 ns) at the slow corner, 3% setup uncertainty | func setup -2.19 ns (125 endpoints, code-parser control paths through hold delay cells); signoff-2 -0.907 ns (83 endpoints, the BIST collars' compare, now moved behind a register); missed | signoff-3, signoff-2 |
| hold at the fast corner, 50 ps uncertainty | func -0.244 ns (72 endpoints), shift -0.572 ns; signoff-2 func -0.445 ns, shift -1.13 ns; missed | signoff-3, signoff-2 |
| pixel input 6.5 ns max, 1.0 ns min | setup +1.39 ns; hold -0.254 ns at slow (missed); signoff-2 hold -0.065 ns at slow and +0.504 ns at fast | signoff-3, signoff-2 |
| pixel output 4.0 ns before each edge, hold 0 | setup +0.571 ns at slow; hold +0.580 ns at slow and -0.044 ns at fast (missed); signoff-2 setup +0.750 ns, hold +0.839 ns slow and +0.118 ns fast | signoff-3, signoff-2 |
| SPI 18 ns in and out | `spi_miso` setup +12.7 ns | signoff-3 |
| skew 0.6 ns, insertion 3.5 ns from the pad | on extracted wires: skew 3.41 ns and insertion 6.59 ns at slow, skew 1.57 ns at fast; missed. The project's scripts had not run on signoff-3 when this landed | signoff-2 (scripts/clock_report.tcl) |
| one pixel pair per core cycle | `FIGURE throughput_pct 100.00` at the 10 ns pair rate | bench test=throughput |
| corrected pixel within two line times plus 44 core cycles | worst 29.2 core cycles beyond two line times | bench test=latency |
| static IR drop 2% at 1.25 times the power-virus power (1.6% at its own power) | sign-off's IR check passes in signoff-3; VDD 1.06%, VSS 0.86% at the workload's power in signoff-2, fed from the ten core pads | signoff-3, signoff-2 |
| current density under 70% of the LEF's DC limits at 1.25 times that power | worst 76.5% of the 70% bound (Metal1, VSS), every via under 15%; drop at 1.25 times 1.32% (VDD) and 1.08% (VSS) | signoff-2 (scripts/power_maps.py) |
| about 31,000 cells | 49,394 synthesized at radius 6 on the freeze RTL (61,638 at radius 10); 71,390 in route-1 and 73,158 after its ECO (eco-2) | signoff-2, synth-radius, eco-2 |
| 52% utilization at RTL freeze | 53.6% on the routed design of route-1 in the pinned core; the 52% outline is given below | route-1 |
| bench, coverage, mutants | bench 10 of 10 runs pass on RTL and both netlists; coverage passes; mutants 24 of 30 (all, 26 needed) and 15 of 20 (control) | signoff-3 |
| DRC, LVS, GDS with seal ring and fill | signoff-2: DRC clean (844 markers where a bond pad meets its I/O cell lie inside the kit's black boxes) and LVS 25 of 25; signoff-3: LVS 25 of 25, DRC still running when this landed | signoff-3, signoff-2 |

## RTL freeze

The RTL is frozen at commit 36f9120. Later RTL changes need a reason from a
report, a review or a failing test. Two have been made since:

| commit | change | reason |
|---|---|---|
| 4ebdc5d | IRQ_STATUS bit 6 (tile commit late) and a histogram assertion | review findings R21 and R19 (doc/design_review.rst) |
| 522b1d8 | the BIST collars compare the register at the macro pins, a cycle after the read | signoff-1: setup -0.907 ns on 83 collar registers and 20 SRAM outputs over 64 fF | At 52% utilization the routed design of
route-1 (1,214,750 um2 of cells and 1,603,098 um2 of macros) gives a 3:2 core
of 1900.80 um by 2850.12 um (3,960 sites by 754 rows) and a die of 2661.12 um by
3613.68 um. The layout of this pass still uses the core of 1871.52 um by
2808.54 um that was pinned before the freeze, where the design stands at 53.6%,
and `flow/floorplan.tcl` does not take the frozen outline yet.

## Closed and open

Closed: the whole design at full size (radius 6, 39 SAD units) taken through
scan, clock tree, global and detailed routing (no router violation, no antenna
violation), the GDS with the kit's seal ring, metal fill and the project's
Activ, poly and metal density fill, and every check of the sign-off command in
every mode at three corners, from a clean checkout. DRC (signoff-2) and LVS,
equivalence,
the RTL match, gate-level simulation of the bench on both netlists, crossings,
power, static IR drop, the grid, placement, macros, antennas, constraints and
exceptions pass. The project's netlist simulations of scan shift, memory BIST
(good memories and three planted faults) and the four-state start-up pass on
the final netlist. The review findings R18 to R23 each have a bench check that
passes and fails on its planted fault.

Open, each listed in `signoff/pending` with its figure and cause:

- Timing: setup on control paths that global-route hold repair lengthened,
  hold behind the clock gates, the test modes' scan links between the pixel
  and core clock branches, capture-mode half-cycle paths, and pixel output
  hold at fast (-0.044 ns in signoff-3). The timing ECO (`make eco`) now routes
  clean with a full reroute and gains 2.2 ns of shift hold, but loses setup on
  the new wires, so it stays out of the final views (runs/routing.rst, eco-2).
- Clock tree skew and insertion: the gated registers land 1.2 to 1.5 ns after
  the ungated ones (runs/clock-tree.rst), and clock-pin slew at typical exceeds
  150 ps on 166 gated registers.
- Electrical: 1,569 slow-corner slew misses, most on the test_mode net after
  the output launch moved the test muxes to the pads, 24 SRAM read-data pins
  over their 64 fF limit, and 26 fanout misses.
- The port nets of the bond pads lie on TopMetal2, above the locked top
  signal layer Metal5.
- Mutants catch 24 of 30 in the all-modules draw, two short of 26.
- The correlator rows are not held to their channels, no flank tracks are
  reserved, no Metal5 stripes run over the cell rows, and `flow/floorplan.tcl`
  does not yet use the frozen outline.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench, mutants and coverage, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route` | the flow stages; each saves a database under `build/langresse/` |
| `make final`, `make gds`, `make handoff` | final views, the GDS with seal ring and fill, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC, GDS) |
| `make eco` | the timing ECO on the routed database, in the functional, shift and capture modes |
| `make signoff` | rebuilds the layout to GDS and runs `signoff run` with the project's own checks |
| `make proofs` | the formal proof behind the output DDR exception |
| `make check-floorplan`, `make picture` | the floorplan check and the layout pictures |
| `scripts/netlist_sim.sh scan\|bist\|four_state NETLIST` | the gate-level scan shift, BIST and four-state simulations |

The tools the project needs are those of the IHP SG13G2 design machine:
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its slang reader,
Verilator, Icarus Verilog, SymbiYosys, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Documents

- [Specification](doc/specification.rst): data flow, units, pipeline, memories,
  clocks, resets, modes, pads, floorplan, clock tree and routing, and the
  derivation of sizes and margins
- [Interface](doc/interface.rst): ports, codes, SPI frame, registers and the
  outcome wherever requests meet
- [Design review](doc/design_review.rst): the plan review's findings and what
  covers each
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst): the table of runs and the records of those that
  decided something
