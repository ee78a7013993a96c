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

The design is not signed off. The first full pass reached a GDS with seal ring
and fill, and `make signoff` ran every check in every mode on it (run
signoff-1). Its verdict and the misses are below and in `signoff/pending`.

## Targets and measured results

Figures come from run signoff-1: `make signoff` on the working checkout of
commit 79e693c (RTL of 36f9120), whose layout was built by the stages of that
commit from an empty build folder, with the final views written from the
detailed route (route-1). Timing is sign-off's, on extracted parasitics with 5%
OCV, unless the row names another run.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz (8.696 ns) at the slow corner, 3% setup uncertainty | worst setup slack -0.907 ns in func (83 endpoints, SRAM read data into the BIST collars' compare); missed | signoff-1 |
| hold at the fast corner, 50 ps uncertainty | func -0.445 ns (751 endpoints), shift -1.13 ns, capture -1.13 ns; missed | signoff-1 |
| pixel input 6.5 ns max, 1.0 ns min | setup +1.34 ns; hold -0.065 ns at slow (missed) and +0.504 ns at fast | signoff-1 |
| pixel output 4.0 ns before each edge, hold 0 | setup +0.750 ns at slow; hold +0.839 ns at slow and +0.118 ns at fast | signoff-1 |
| SPI 18 ns in and out | `spi_miso` setup +13.3 ns; input hold +0.545 ns at fast | signoff-1 |
| skew 0.6 ns, insertion 3.5 ns from the pad | on extracted wires: skew 3.41 ns and insertion 6.59 ns at slow, skew 1.57 ns at fast; missed | signoff-1 (scripts/clock_report.tcl) |
| one pixel pair per core cycle | `FIGURE throughput_pct 100.00` at the 10 ns pair rate | bench test=throughput |
| corrected pixel within two line times plus 44 core cycles | worst 29.2 core cycles beyond two line times | bench test=latency |
| static IR drop 2% at 1.25 times the power-virus power (1.6% at its own power) | VDD 1.06%, VSS 0.86% at the workload's power, fed from the ten core pads | signoff-1 |
| current density under 70% of the LEF's DC limits at 1.25 times that power | worst 76.5% of the 70% bound (Metal1, VSS), every via under 15%; drop at 1.25 times 1.32% (VDD) and 1.08% (VSS) | signoff-1 and scripts/power_maps.py |
| about 31,000 cells | 49,394 synthesized at radius 6 (61,638 at radius 10), 71,390 placed with scan, tree, ties and repair | signoff-1, synth-radius |
| 52% utilization at RTL freeze | 53.6% on the routed design in the pinned core; the 52% outline is given below | route-1 |
| bench, coverage, mutants | bench 10 of 10 runs pass on RTL and both netlists; coverage passes; mutants 25 of 30 (all) and 15 of 20 (control) | signoff-1 |
| DRC, LVS, GDS with seal ring and fill | signoff-1: DRC and LVS fail, traced to a seal ring drawn turned a quarter; with the ring corrected and Activ, poly and metal density fill added, LVS passes all 25 items (lvs-sealfix); DRC not yet rerun | signoff-1, lvs-sealfix |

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
violation), the GDS with the kit's seal ring and metal fill, and every check of
the sign-off command in every mode at three corners. Equivalence, the RTL
match, gate-level simulation of the bench on both netlists, crossings, power,
static IR drop, the grid, placement, macros, constraints and exceptions pass.
The project's netlist simulations of scan shift (eight chains of 1130 and 1131
flops), memory BIST (good memories and three planted faults) and the
four-state start-up pass on the final netlist.

Open, each listed in `signoff/pending` with its figure and cause:

- Timing: setup in the BIST collars' compare, hold behind the clock gates, and
  the test modes' scan links between the pixel and core clock branches. The
  timing ECO that repairs them (`make eco`) ended with 2,924 router markers and
  is kept out of the final views (runs/routing.rst).
- Clock tree skew and insertion: the gated registers land 1.2 to 1.5 ns after
  the ungated ones (runs/clock-tree.rst), and clock-pin slew at typical exceeds
  150 ps on 162 gated registers.
- Electrical: 1,765 slow-corner slew misses, most on the test_mode net after
  the output launch moved the test muxes to the pads, 20 SRAM read-data pins
  over their 64 fF limit, and 29 fanout misses.
- The port nets of the bond pads lie on TopMetal2, above the locked top
  signal layer Metal5.
- Mutants catch 25 of 30 in the all-modules draw, one short of 26.
- The correlator rows are not held to their channels, no flank tracks are
  reserved, and no Metal5 stripes run over the cell rows.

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
