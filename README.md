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

IR drop at 1.25 times the power-virus power (run signoff-6): `runs/ir_drop_vdd.png`.

The design is not signed off. Two runs stand behind the figures below.
signoff-6 is `make NUM_CORES=8 signoff` from a clean clone of commit e3f7537
into an empty build folder: the flow to GDS with the timing ECO in the chain,
the hand-off views, the sign-off command and the project's own scripts. eco-3
is the current flow (commit 417069f), whose ECO moves slow register clock
pins to nearer leaves: its ECO rounds ran on signoff-6's database from the
first ECO round on, whose scripts are unchanged, and sign-off's parasitics,
slack, clocks, electrical, antenna and routing checks, the clock report and
the netlist simulations ran on its final database. The layout picture is
eco-3's. Runs mutants-2 and gatesim-eco-3 ran sign-off's mutants and
gate-level checks with the bench of commits 5084986 and b690ebd. A
clean-checkout run of the current commit has not been made yet.

## Targets and measured results

Timing is sign-off's, on extracted parasitics with 5% OCV, one mode and corner
a session.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz (8.696 ns) at the slow corner, 3% setup uncertainty | func, capture and bist setup +0.356 ns, met | eco-3 |
| hold at slow and fast, 50 ps uncertainty | func +0.102 ns at slow; -0.005 ns at fast on 1 endpoint (a line-buffer RAM's data pin), missed; shift +0.089 ns at fast (signoff-6, before the last ECO change: -0.094 ns at slow, -0.035 ns at fast on 4 endpoints) | eco-3, signoff-6 |
| skew 0.6 ns, insertion 3.5 ns from the pad | skew 0.565 ns slow, 0.237 ns fast; insertion 2.867 ns slow, 1.279 ns fast; met | eco-3 (scripts/clock_report.tcl) |
| pixel input 6.5 ns max, 1.0 ns min | setup and hold met at every corner (hold +0.102 ns at slow); the pixel clock's port registers within 0.391 ns of its mean against 0.6 ns; met | eco-3 |
| pixel output 4.0 ns before each edge, hold 0 | setup +0.954 ns at slow, hold +0.072 ns at fast; met | eco-3 |
| clock-pin slew 150 ps at typical | 119.8 ps, met (signoff-6: 248.6 ps on 3 pins) | eco-3, signoff-6 |
| scan shift at 25 MHz, port registers | shift port skew 1.112 ns against 1.2 ns, met; signoff-6 gave 1.285 ns on its own reroute | eco-3, signoff-6 |
| slew, capacitance and fanout | 493 slew misses at slow, 3 capacitance misses (worst 341 fF against 300 fF), fanout met; missed | eco-3 |
| one pixel pair per core cycle | `FIGURE throughput_pct 100.00` at the 10 ns pair rate | signoff-6 bench |
| corrected pixel within two line times plus 44 core cycles | worst 29.2 core cycles beyond two line times | bench test=latency |
| static IR drop 2% at 1.25 times the power-virus power | VDD 10.22 mV (0.85%), VSS 9.48 mV (0.79%), fed by the five core pads of each rail | signoff-6 (scripts/power_maps.py) |
| current density under 70% of the LEF's DC limits at that power | worst Metal1 of VSS at 59.9% of that bound | signoff-6 (scripts/power_maps.py) |
| about 31,000 cells | 49,603 synthesized at radius 6 (61,638 at radius 10 on the freeze RTL); 71,015 placed cells after the ECO | signoff-6, synth-radius, eco-3 |
| 52% utilization, outline frozen at RTL freeze | core 1900.80 x 2850.12 um, die 2661.12 x 3613.68 um (9,616,436 um2); 52.4% after the ECO | signoff-6, eco-3 |
| bench, coverage, mutants | bench 16 of 16 items on RTL and 22 of 22 on the netlists, coverage passes (signoff-6); with the production run of commit 5084986, bench 17 of 17, 24 of 24 on the synthesized and eco-3 netlists, mutants 26 of 30 (all, 26 needed) and 16 of 20 (control) | signoff-6, mutants-2, gatesim-eco-3 |
| DRC, LVS, GDS with seal ring and fill | DRC clean (the 844 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not counted), LVS 26 of 26 | signoff-6 |
| hand-off views | LEF, Liberty at slow, typical and fast and SDC of four modes written from eco-3's database and extraction and committed; signoff-6 built the full set with `make handoff` | eco-3, signoff-6 |

The routing top-layer item of the sign-off command counts port pins, and the
45 signal ports are the bond pads' pins on TopMetal2, so it cannot serve this
padded die (tried again with signoff 1.6d on eco-3, same result). `scripts/check_routing_layers.tcl`
stands in: every signal and clock wire and via of the routed database lies on
Metal1 to Metal5, the bond-pad connections aside. It runs in `make signoff`,
passes on eco-3, and fails on a TopMetal1 segment added to one net.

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

Closed:

- The whole design at full size (radius 6, 39 SAD units) from a clean
  checkout to a GDS with the kit's seal ring, metal fill and the project's
  density fill, at the frozen outline, with the timing ECO in the chain
  (signoff-6). In that run DRC, LVS, equivalence, the RTL match, crossings,
  power, static IR drop and current density, the grid, placement, macros,
  constraints, exceptions, corners, the bench on RTL and netlists and
  coverage pass, and so do the project's DDR proof, its scan, BIST,
  four-state, capture and output-frame simulations, clock report,
  floorplan and routing-layer checks. The simulations pass on eco-3's
  netlist too.
- Timing after the ECO of the current flow (eco-3): setup in every mode,
  hold at slow, shift hold, the pixel input and output budgets, and every
  clock check (clock-pin slew, the pixel clock's port registers and the
  shift port registers). The core clock tree meets 0.6 ns of skew and 3.5 ns
  of insertion at both corners on extracted wires. The ECO's reroute moves
  hold and the shift port skew by tens of picoseconds: signoff-6, whose ECO
  differs only in three clock pins, missed them on its own reroute.
- Antennas, router violations and fanout are clean after the ECO's reroute
  (eco-3).
- Mutants catch 26 of 30 in the all-modules draw (mutants-2).

Open, each listed in `signoff/pending` with its figure and cause:

- Hold at fast on one endpoint, -0.005 ns: a line-buffer RAM's data pin
  whose wire the ECO's last reroute changed, 85 ps under the repair margin
  (eco-3).
- Electrical: 493 slew misses at slow and 3 capacitance misses (eco-3,
  against 1,826 slew misses before the ECO). The misses lie on long nets
  that the ECO's wire estimate put inside the limit, on RAM inputs and on
  the bond-pad pins of the output nets (runs/eco.rst).
- The routing top-layer item ('tool:' row, above).
- The power-virus hot spots: the limit is met with margin, and Metal5 straps
  over the channels gain little because the worst points are row ends beside
  the macro column (runs/ir-hotspots.rst). A TopMetal1 pair beside the macro
  halos has not been tried.
- signoff-6, the clean-checkout run of the flow before the last ECO
  change, ends SIGNOFF FAIL with 22 checks passed: one antenna net on a RAM pin after its
  reroute, the committed views of signoff-5 against its build, and timing,
  clock and electrical misses that eco-3 clears or lowers (runs/signoff.rst).
- A clean-checkout `make signoff` of the current commit, which would give
  DRC, LVS and IR on eco-3's layout. Release 1.0 waits for it.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench, mutants and coverage, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route` | the flow stages; each saves a database under `build/langresse/` |
| `make final`, `make gds` | final views and the GDS with seal ring and fill |
| `make handoff` | the hand-off views in `build/langresse/handoff/` (LEF, Liberty per corner, netlists, SPEF, SDC per mode, GDS, SHA256SUMS), from the parasitics of the last sign-off run; `make signoff` builds them itself |
| `python3 scripts/timing_table.py REPORT --run NAME --commit COMMIT --out FILE` | the timing summary per mode and corner of a sign-off report |
| `make eco` | the timing ECO on the routed database, in its electrical, functional, shift and capture rounds; `make final` builds on it |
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
