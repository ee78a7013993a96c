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

IR drop at 1.25 times the power-virus power (run signoff-10): `runs/ir_drop_vdd.png`.

Release 1.1 is commit b7767dd, built and checked by run signoff-10: `make
NUM_CORES=8 signoff` from a clean clone into an empty build folder, the flow
to GDS with the timing ECO, its touch-up round and the last slew round, the
hand-off views, the sign-off command and the project's own scripts, in
5 h 50 min. The verdict is SIGNOFF OPEN with 27 checks passed. The release
is not signed off: the two items left open are 'tool:' rows, which the
sign-off command cannot judge on this padded die (the slew at the 20 output
bond pads, which carry the 10 pF board load, and the routing top layer), and
the project's stand-in checks for both pass in the run. The core clock tree
meets 0.6 ns of skew and 3.5 ns of insertion at both corners. The picture
above shows its layout. See [Release 1.1](doc/release.rst) for the run, the
open rows and the views' checksums.

The flow on main has moved on from release 1.1 towards release 1.2, whose
release run has not been made: the power grid is sized from the power-virus
current (a 20 um ring, 10 um TopMetal1 and TopMetal2 stripes, straps of their
own at the ten core supply pads and narrow TopMetal1 feeders at the row ends
beside the macros), and the clock tree spreads its leaf buffers, gate drivers,
root, feeds and trunk stages. On release 1.1's placement with sign-off's
power-virus power, OpenROAD's estimate of that grid and tree gives 3.24 mV on
VDD and 3.04 mV on VSS at 1.25 times, against 10.13 and 9.45 mV for release
1.1, and no hot spot (run virus-9, runs/ir-hotspots.rst). A layout built by
main therefore differs from release 1.1's, and its hand-off LEF's supply pins
differ from the committed one until the release run commits new views.

Main's RTL also differs from release 1.1's by three mends, each with a test
that fails on the earlier RTL (runs/rtl-faults.rst and the RTL freeze table
below). The histogram scan no longer waits for the tile commit, so the commit
meets the spacing rule of the specification, section Tile-state RAMs. Padded
lines and every other release that runs ahead of the input are paced by the
output FIFO. The datapath reset reaches the output side through a catch flop
and a synchronizer on `pix_out_clk`, so the output stops between words. On
main, the bench passes 17 of 17 runs, coverage passes, and mutants catch 26
of 30 and 16 of 20 (run so-ci, commit 663b827). The two proofs pass
(`make proofs`). No layout of main's RTL has been through sign-off yet.

Release 1.0 (commit 6a70443, run signoff-8) left 26 slew misses at slow:
the 20 bond pads and 6 line-buffer RAM inputs. Release 1.1 adds the
memory-input buffers of the touch-up round (run tu-7) and the last slew round
on sign-off's extraction of the touch-up (run tu-12), which clear every pin
but the bond pads (runs/eco.rst).

## Targets and measured results

The figures come from run signoff-10 of commit b7767dd (release 1.1).
Timing is sign-off's, on extracted parasitics with 5% OCV, one mode and
corner a session.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz (8.696 ns) at the slow corner, 3% setup uncertainty | func, capture and bist setup +0.408 ns, met | signoff-10 |
| hold at slow and fast, 50 ps uncertainty | +0.065 ns at slow, +0.049 ns at fast, shift +0.084 ns at fast, met | signoff-10 |
| skew 0.6 ns, insertion 3.5 ns from the pad | skew 0.546 ns slow, 0.265 ns fast; insertion 2.859 ns slow, 1.276 ns fast; met | signoff-10 (scripts/clock_report.tcl) |
| pixel input 6.5 ns max, 1.0 ns min | setup and hold met at every corner (hold +0.065 ns at slow); the pixel clock's port registers within 0.384 ns of its mean against 0.6 ns; met | signoff-10 |
| pixel output 4.0 ns before each edge, hold 0 | output setup +0.890 ns at slow, hold +0.093 ns at fast; met | signoff-10 |
| clock-pin slew 150 ps at typical | 120.6 ps, met | signoff-10 |
| scan shift at 25 MHz, port registers | shift port skew 1.093 ns against 1.2 ns, met | signoff-10 |
| slew, capacitance and fanout | every core and memory pin within its bound at every corner; the 20 output bond pads, which carry the 10 pF board load, read 2.812 ns at slow against 0.75 ns and stand under a 'tool:' row, with `scripts/check_bond_pads.tcl` passing at slow, typical and fast; capacitance and fanout met | signoff-10 |
| one pixel pair per core cycle | `FIGURE throughput_pct 100.00` at the 10 ns pair rate | signoff-10 bench |
| corrected pixel within two line times plus 44 core cycles | worst 29.2 core cycles beyond two line times | signoff-10 bench (test=latency) |
| static IR drop 2% at 1.25 times the power-virus power | VDD 10.22 mV (0.85%), VSS 9.48 mV (0.79%), fed by the five core pads of each rail | signoff-10 (scripts/power_maps.py) |
| current density under 70% of the LEF's DC limits at that power | worst Metal1 of VSS at 59.9% of that bound | signoff-10 (scripts/power_maps.py) |
| about 31,000 cells | 49,603 synthesized at radius 6 (61,638 at radius 10 on the freeze RTL); 71,616 placed cells after the last slew round | signoff-10, synth-radius |
| 52% utilization, outline frozen at RTL freeze | core 1900.80 x 2850.12 um, die 2661.12 x 3613.68 um (9,616,436 um2); 52.7% | signoff-10 |
| bench, coverage, mutants | bench 17 of 17 items on RTL and 24 of 24 on the netlists, coverage passes (99.42% of lines, 99.25% of branches), mutants 26 of 30 (all, 26 needed) and 16 of 20 (control) | signoff-10 |
| DRC, LVS, GDS with seal ring and fill | DRC clean, 863 rules and density (the markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not counted); LVS 26 of 26; antenna clean | signoff-10 |
| power | 112.99 mW on the power-virus run | signoff-10 |
| hand-off views | the full set built by `make signoff` (checksums in doc/release.rst), and the committed LEF, Liberty and SDC equal to the build (rebuilt 8 of 8) | signoff-10 |

Two items of the sign-off command cannot serve this padded die, and stay
open under 'tool:' rows in `signoff/pending`, each with the project's own
check standing in:

- Routing top layer: the item counts port pins, and the 45 signal ports are
  the bond pads' pins on TopMetal2 (tried again with signoff 1.6d on eco-3,
  tu-3, signoff-8, tu-12 and signoff-10, same result).
  `scripts/check_routing_layers.tcl` stands in: every signal and clock wire
  and via of the routed database lies on Metal1 to Metal5, the bond-pad
  connections aside. It runs in `make signoff`, passes on signoff-10, and
  fails on a TopMetal1 segment added to one net.
- Slew at the bond pads: the command judges the output nets' bond pads
  against the design's 0.75 ns slew bound, and refuses them under
  `[[timing.macro_pin]]` ('matches no macro or pad pin'), where the output
  pads' own pins on the same nodes are listed for the 10 pF board load.
  `scripts/check_bond_pads.tcl` stands in for those pins: each bond pad must
  see an edge no slower than its listed pad pin at slow, typical and fast.
  It runs in `make signoff`, passes on signoff-10, and fails when 2 kOhm is
  put between a pad and its bond pad. No other pin misses in signoff-10.

## RTL freeze

The RTL is frozen at commit 36f9120. Later RTL changes need a reason from a
report, a review or a failing test. Six have been made since:

| commit | change | reason |
|---|---|---|
| 4ebdc5d | IRQ_STATUS bit 6 (tile commit late) and a histogram assertion | review findings R21 and R19 (doc/design_review.rst) |
| 522b1d8 | the BIST collars compare the register at the macro pins, a cycle after the read | signoff-1: setup -0.907 ns on 83 collar registers and 20 SRAM outputs over 64 fF |
| ae47ce5 | the clock muxes select clk only while test_mode and scan_en are high, so scan capture runs each domain on its own clock | signoff-3: capture setup -3.65 ns and hold -3.92 ns with every flop on clk |
| ffbbf01 | the histogram scan keeps each tile column's paper white in a register table and never waits for a commit, and the commit writes the tiles beyond the line first | bench cases commit_blanking, commit_spacing and commit_corners (test=histogram) fail on d63c6b4: IRQ_STATUS bit 6 set with every tile row at the specification's spacing, and a later 4,096-pixel frame wrong (runs/rtl-faults.rst) |
| 0dc0c0c | the code parser paces padding, a line released whole and the input FIFO's backlog by the output FIFO's almost-full flag, as it paced the flush | bench case padding (test=flush) fails on d63c6b4: 139, 67 and 5 output words lost, FIFO_ERRORS 0xd300 (runs/rtl-faults.rst) |
| 95e0066, 7a01f44 | the datapath reset reaches the pixel output side through a catch flop and a synchronizer on pix_out_clk, so the output launch registers see it only at a pix_out_clk edge | proof tests/formal/launch_inputs.sby fails on d63c6b4: the launch data changes between pix_out_clk edges when the datapath reset asserts (runs/rtl-faults.rst) |

The outline frozen at RTL freeze is built by `flow/floorplan.tcl` and held by
`scripts/check_floorplan.tcl`: a 3:2 core of 1900.80 um by 2850.12 um (3,960
sites by 754 rows) and a die of 2661.12 um by 3613.68 um.

## Closed and open

Closed:

- The whole design at full size (radius 6, 39 SAD units) from a clean
  checkout to a GDS with the kit's seal ring, metal fill and the project's
  density fill, at the frozen outline, with the timing ECO, its touch-up
  round and the last slew round in the chain (signoff-10, release 1.1). In
  that run every check of the sign-off command passes but the two under
  'tool:' rows: DRC, LVS, antenna, slack, clocks, equivalence, the RTL
  match, crossings, power, static IR drop, the grid, placement, macros,
  constraints, exceptions, corners, the bench on RTL and netlists, coverage,
  mutants and the rebuilt views. The project's DDR proof, its scan, BIST,
  four-state, capture and output-frame simulations, clock report, bond-pad,
  floorplan and routing-layer checks and power maps pass too (the power maps before the hot-spot criterion was added).
- Timing: setup and hold in every mode at every corner, the pixel input and
  output budgets, and every clock check (clock-pin slew, the pixel clock's
  port registers and the shift port registers). The core clock tree meets
  0.6 ns of skew and 3.5 ns of insertion at both corners on extracted wires.
- Views that repeat: every GDS of the chain and the hand-off SPEF are now
  written with a fixed date, and two builds of one layout give the same
  SHA-256 at every GDS stage (runs gds-x and gds-y, runs/handoff.rst).
  Release 1.1's own GDS carries its writing date, so a rebuild of it does
  not reproduce its checksum; every later build has the fixed dates.
- Electrical: every core and memory pin within its slew bound at every
  corner, and capacitance and fanout met (signoff-10; 26 misses at slow in
  release 1.0, 493 in signoff-7).

Open:

- The two 'tool:' rows above (slew at the 20 bond pads, routing top layer):
  not signed off by the command, with the project's checks standing in.
  Only SIGNOFF PASS counts as signed off, and the release has SIGNOFF OPEN.
- The power-virus hot spots of release 1.1 are not cleared in a released
  layout. Sign-off's maps of release 1.1's routed layout (run base-ir) fail
  the specification's hot-spot criterion at two places: the clock root's
  cluster at the row ends of the macro column's west mouth (both rails) and
  the row ends beside the north histogram RAM (VDD), each fed from one side.
  Main's flow answers each cause (sized grid, supply-pad straps, row-end
  feeders, spread clock cells), and estimates on release 1.1's placement show
  no hot spot (virus-9), but no layout of that flow has been routed and
  signed off: the release run is still to come. Sign-off's own maps of an
  earlier version of the grid, routed (dev-ir), read 3.28 and 4.25 mV and keep
  the one hot spot at the clock root that the later changes were made for.
  The drop built up inside the core falls to 31% on VSS; on VDD it reads 94%
  by the specification's measure from the nearest pad's ring entry, since
  release 1.1's nearest VDD pad had no strap of its own and its entry already
  stood at 7.51 mV (35% measured from the ring's best-fed point).
- The cut layers' DC current limits in the technology LEF may be meant per
  square um of cut rather than per cut as `scripts/power_maps.py` reads them;
  per square um, release 1.1's worst Via1 cut would exceed 70% of its limit
  (doc/design_review.rst, G9). Not settled.
- The committed hand-off LEF no longer equals a build of main's grid until
  release 1.2's run writes the views again.
- Mutants: 4 of 30 in the all-modules draw and 4 of 20 in the control draw
  survive, above both bars. No port test was found for any of them, and
  runs/mutants.rst gives each one's reason: seven cannot be seen at a port,
  and for the back histogram's late flag that is argued and probed, not
  proved.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench, mutants and coverage, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route` | the flow stages; each saves a database under `build/langresse/` |
| `make final`, `make gds` | final views and the GDS with seal ring and fill |
| `make handoff` | the hand-off views in `build/langresse/handoff/` (LEF, Liberty per corner, netlists, SPEF, SDC per mode, GDS, SHA256SUMS), from the parasitics of the last sign-off run; `make signoff` builds them itself |
| `python3 scripts/timing_table.py REPORT --run NAME --commit COMMIT --out FILE` | the timing summary per mode and corner of a sign-off report |
| `make eco` | the timing ECO on the routed database, in its electrical, functional, shift and capture rounds, the touch-up round on sign-off's extraction of the rerouted design with the memory-input buffers of run tu-7 (`MEMORY_INPUT_BUFFERS=0` leaves them out, as in release 1.0), and the last slew round of run tu-12 on sign-off's extraction of the touch-up; `make final` builds on it |
| `make signoff` | rebuilds the layout to GDS and runs `signoff run` with the project's own checks |
| `make proofs` | the formal proofs behind the output DDR exception and behind the datapath reset crossing into the output launch |
| `ODB=... QT_QPA_PLATFORM=offscreen openroad -no_init -gui -no_splash scripts/grid_estimate.tcl` | an estimate of the supply drop of a placed or routed database, split into pad, ring, upper grid and local path, with `REBUILD=1` to build the grid again from `flow/pdn.tcl` and `INST_POWER` for sign-off's instance power |
| `python3 scripts/power_maps.py IR_FOLDER [--hot-spots-only]` | sign-off's IR maps as pictures, the current density against the LEF's limits and the hot spots by the specification's criterion |
| `ODB=... openroad -no_init -exit scripts/clock_cell_density.tcl` | the densest windows of clock cells in the core tree |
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
- [Release 1.1](doc/release.rst): the release commit, its run, the open rows and the views' checksums, and release 1.0
- [Runs](runs/README.rst): the table of runs and the records of those that
  decided something
