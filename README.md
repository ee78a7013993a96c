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

IR drop at 1.25 times the power-virus power (run signoff-1): `runs/ir_drop_vdd.png`.

The design is not signed off. The flow now builds the outline frozen at RTL
freeze and a clock tree of the project's own. Two routed layouts of it were
checked in this pass: signoff-4 (`make signoff` in the working checkout, the
first designed tree, every check) and s4b (the same placement with the
regional tree of the current commit, routed and timed by sign-off's
extraction, slack, clocks and electrical checks only). In signoff-4 DRC is
clean and LVS passes 26 of 26 items, and timing, the clock tree, electrical rules and mutants stay open, as
listed below and in `signoff/pending`.

## Targets and measured results

Timing is sign-off's, on extracted parasitics with 5% OCV. s4b is the layout
that the current scripts build (commit d145b89); signoff-4 is the layout of the
working tree between commits 3732dd4 and d145b89, whose tree had no regions.
signoff-3 (commit 8a1e397, stock clock tree) is given where it shows the
change.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz (8.696 ns) at the slow corner, 3% setup uncertainty | func setup -0.916 ns on 3 endpoints (code parser to a line buffer's address pins); signoff-4 -0.636 ns on 64; signoff-3 -2.19 ns on 125; missed | s4b, signoff-4, signoff-3 |
| hold at slow and fast, 50 ps uncertainty | func -0.248 ns slow (pixel input hold), -0.062 ns fast; shift -0.195 ns fast on 3 endpoints; capture -0.143 ns slow; signoff-3 func -0.512/-0.244 ns, shift -1.59 ns, capture -3.92 ns; missed | s4b, signoff-3 |
| scan capture at the functional rates | setup -0.916 ns (the func paths), hold -0.143 ns slow; signoff-3, with every flop on clk, -3.65 and -3.92 ns | s4b, signoff-3 |
| pixel input 6.5 ns max, 1.0 ns min | hold -0.248 ns at slow on 14 falling-edge capture flops, missed | s4b |
| pixel output 4.0 ns before each edge, hold 0 | hold -0.010 ns at fast on 2 outputs (missed); passes in signoff-4 | s4b, signoff-4 |
| skew 0.6 ns, insertion 3.5 ns from the pad | skew 1.175 ns slow, 0.604 ns fast; insertion 3.696 ns slow, 1.707 ns fast; signoff-4 2.134/1.408 ns and 5.371 ns; signoff-3 3.41/1.57 ns and 6.59 ns; missed | s4b, signoff-4, signoff-3 (scripts/clock_report.tcl) |
| clock-pin slew 150 ps at typical | 2 pins at 184 ps on the stock-built pixel output branch; passes in signoff-4 (signoff-3: 166 pins at 447 ps) | s4b, signoff-4 |
| one pixel pair per core cycle | `FIGURE throughput_pct 100.00` at the 10 ns pair rate | bench test=throughput |
| corrected pixel within two line times plus 44 core cycles | worst 29.2 core cycles beyond two line times | bench test=latency |
| static IR drop 2% at 1.25 times the power-virus power (1.6% at its own power) | sign-off's IR check passes | signoff-4 |
| about 31,000 cells | 49,394 synthesized at radius 6 on the freeze RTL (61,638 at radius 10); 71,537 routed | signoff-4, synth-radius |
| 52% utilization, outline frozen at RTL freeze | core 1900.80 x 2850.12 um, die 2661.12 x 3613.68 um (9,616,436 um2); 52.7% routed | signoff-4 |
| bench, coverage, mutants | bench 11 of 11 runs pass on RTL, with a planted SRAM fault that BIST must report; coverage 99.42% of lines and 99.25% of branches; mutants 25 of 30 (all, 26 needed) and 16 of 20 (control) | sign-off's bench, coverage and mutants checks on the bench of commit f93cf45; gate-level runs of the new bench steps not yet run |
| DRC, LVS, GDS with seal ring and fill | DRC clean (844 markers where a bond pad meets its I/O cell lie inside the kit's black boxes) and LVS 26 of 26 | signoff-4 |

The routing top-layer item of the sign-off command counts port pins, and the
45 signal ports are the bond pads' pins on TopMetal2, so it cannot serve this
padded die. `scripts/check_routing_layers.tcl` stands in: every signal and
clock wire and via of the routed database lies on Metal1 to Metal5, the
bond-pad connections aside. It runs in `make signoff` and fails on a
TopMetal1 segment added to one net.

## RTL freeze

The RTL is frozen at commit 36f9120. Later RTL changes need a reason from a
report, a review or a failing test. Three have been made since:

| commit | change | reason |
|---|---|---|
| 4ebdc5d | IRQ_STATUS bit 6 (tile commit late) and a histogram assertion | review findings R21 and R19 (doc/design_review.rst) |
| 522b1d8 | the BIST collars compare the register at the macro pins, a cycle after the read | signoff-1: setup -0.907 ns on 83 collar registers and 20 SRAM outputs over 64 fF |
| ae47ce5 | the clock muxes select clk only while test_mode and scan_en are high, so scan capture runs each domain on its own clock | signoff-3: capture setup -3.65 ns and hold -3.92 ns with every flop on clk |

The outline frozen at RTL freeze is built by `flow/floorplan.tcl` and held by
`scripts/check_floorplan.tcl`: a 3:2 core of 1900.80 um by 2850.12 um (3,960
sites by 754 rows) and a die of 2661.12 um by 3613.68 um.

## Closed and open

Closed: the whole design at full size (radius 6, 39 SAD units) taken through
scan, clock tree, global and detailed routing (no router violation, no antenna
violation) at the frozen outline, the GDS with the kit's seal ring, metal fill
and the project's density fill, and every check of the sign-off command in
every mode at three corners. LVS, equivalence, the RTL match, crossings,
power, static IR drop, the grid, placement, macros, antennas, constraints,
exceptions and the read-data pin capacitance pass in signoff-4. Scan capture
now runs each domain at its own rate, and its netlist simulation shows that
no unpulsed domain changes. An at-speed functional frame checks the output
path that scan cannot see.

Open, each listed in `signoff/pending` with its figure and cause:

- Clock tree: skew 1.175 ns and insertion 3.696 ns at slow on the regional
  tree (runs/clock-tree.rst); the feed network and the east flank's upper
  levels are next, and the review of the tree (doc/design_review.rst, C1 to
  C8) lists the other open cases.
- Timing: setup -0.916 ns on 3 endpoints, pixel input hold -0.248 ns, hold
  at fast on a few input FIFO and scan paths, output hold -0.010 ns at fast,
  and the shift port skew of 1.67 ns. The timing ECO (`make eco`) is not yet
  in the sign-off chain.
- Electrical: 1,714 slew misses at slow, most on the tile-state RAMs' data
  pins behind repair buffers of fanout up to 20, and 18 fanout misses.
- Mutants catch 25 of 30 in the all-modules draw, one short of 26; two of
  the survivors act only through the clock network or in scan shift.
- The bench's new capture and shift steps and its SRAM models have run on
  the RTL only; gate-level runs of them come with the next whole sign-off run.
- A whole `make signoff` of the current commit (regional tree) has not been
  run: s4b ran sign-off's timing and electrical checks only.
- The power-virus hot spots, the hand-off views and the release are not
  started in this pass.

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
| `scripts/netlist_sim.sh scan\|bist\|four_state\|capture\|output_frame NETLIST` | the gate-level scan shift, BIST, four-state, scan capture and at-speed output frame simulations |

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
