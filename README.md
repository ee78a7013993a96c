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

IR drop at 1.25 times the power-virus power (run signoff-12): `runs/ir_drop_vdd.png`. The layout picture is signoff-12's.

Main holds the RTL of release 1.1 with three mends, each with a test that
fails on the earlier RTL (runs/rtl-faults.rst and the RTL freeze table
below). The histogram scan no longer waits for the tile commit, so the commit
meets the spacing rule of the specification, section Tile-state RAMs. Padded
lines and every other release that runs ahead of the input are paced by the
output FIFO. The datapath reset reaches the output side through a catch flop
and a synchronizer on `pix_out_clk`, so the output stops between words, as
the proof `tests/formal/launch_inputs.sby` shows. The layout is built on
release 1.2's power grid (a 20 um ring, 10 um TopMetal1 and TopMetal2 stripes,
straps at the ten core supply pads and TopMetal1 feeders at the row ends) and
its spread clock tree.

Run signoff-12 laid that RTL out with main's flow and signed it off:
`make NUM_CORES=12` from a clean clone of 6c25d41 through the metal fill
(3 h 22 min), the density fill at 2fe0a12, and `make NUM_CORES=12 signoff` at
02e1b81 (2 h 25 min, ended 02:23 UTC on 2026-12-29). The picture above is
its layout. The verdict is SIGNOFF OPEN with 27 checks passed, among them
DRC (clean), LVS 26 of 26, slack 66 of 66, clocks 29 of 29 and rebuilt 8 of
8. Electrical stands open on the fanout of 16 at the pixel input tree's root,
under its row in `signoff/pending`, and on the bond pads' slew, under a
'tool:' row; routing stands open under the other 'tool:' row. The clock
round of main's flow clears the clock slews that signoff-11 (the same RTL
without that round) missed, and the density fill keeps its 0.42 um margin
where two parts of the free area meet at a corner, which clears signoff-11's
four fill-space markers. The project's clock report still reads 0.686 ns of
core clock skew at slow against 0.6 ns. No release is declared on
signoff-12; the views in `handoff/` are its views.

Release 1.1 (commit b7767dd, run signoff-10) is the last release: SIGNOFF
OPEN with only the two 'tool:' rows open, on the earlier RTL and grid. See
[Release 1.1](doc/release.rst). Release 1.0 is commit 6a70443 (run
signoff-8).

## Targets and measured results

The figures come from run signoff-12 (main's RTL at commit 7a01f44, laid out
at 6c25d41 with the density fill of 2fe0a12, checked at 02e1b81;
runs/signoff.rst), except where a row names signoff-11 (the same RTL without
the clock round). Timing is sign-off's, on extracted parasitics
with 5% OCV, one mode and corner a session.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz (8.696 ns) at the slow corner, 3% setup uncertainty | func, capture and bist setup +0.305 ns, met | signoff-12 |
| hold at slow and fast, 50 ps uncertainty | +0.058 ns at slow, +0.038 ns at fast, shift +0.082 ns at fast, met | signoff-12 |
| skew 0.6 ns, insertion 3.5 ns from the pad | skew 0.686 ns slow, **missed**, 0.272 ns fast; insertion 3.004 ns slow, 1.339 ns fast, met | signoff-12 (scripts/clock_report.tcl) |
| pixel input 6.5 ns max, 1.0 ns min | setup and hold met at every corner; the pixel clock's port registers within 0.539 ns of its mean against 0.6 ns | signoff-12 |
| pixel output 4.0 ns before each edge, hold 0 | output setup +0.762 ns at slow, hold +0.203 ns at fast; met | signoff-12 |
| clock-pin slew 150 ps at typical | 123.15 ps, 0 of 9,441 pins over, met with the clock round (clocks 29 of 29); 199.4 ps on 4 pins in signoff-11 without it | signoff-12, signoff-11 |
| scan shift at 25 MHz, port registers | shift port skew 0.674 ns against 1.2 ns, met | signoff-12 |
| slew, capacitance and fanout | fanout 16 at the pixel input tree's root against 8, **missed**, under its pending row; the 20 output bond pads read 2.812 ns at slow against 0.75 ns under a 'tool:' row, with `scripts/check_bond_pads.tcl` passing at every corner; every other pin met | signoff-12 |
| one pixel pair per core cycle | `FIGURE throughput_pct 100.00` at the 10 ns pair rate | signoff-12 bench |
| corrected pixel within two line times plus 44 core cycles | worst 29.2 core cycles beyond two line times | signoff-12 bench (test=latency) |
| tile commit within 200 core cycles, 16 x C + 32 without pixels | bit 6 clear and output as the model at the rule's spacing (cases commit_blanking, commit_spacing, commit_corners) | signoff-12 bench (test=histogram) |
| static IR drop 2% at 1.25 times the power-virus power, no hot spot | VDD 3.13 mV (0.26%), VSS 3.25 mV (0.27%), no hot spot (largest excess 0.80 mV) | signoff-12 (scripts/power_maps.py) |
| current density under 70% of the LEF's DC limits at that power | worst TopVia2 of VDD at 24.7% of that bound, Metal1 18.3% | signoff-12 (scripts/power_maps.py) |
| about 31,000 cells | 51,968 synthesized at radius 6; 73,765 placed cells | signoff-12, synth-radius |
| 52% utilization, outline frozen at RTL freeze | core 1900.80 x 2850.12 um, die 2661.12 x 3613.68 um (9,616,436 um2); 52.9% | signoff-12 |
| bench, coverage, mutants | bench 17 of 17 items on RTL and 24 of 24 on the netlists, coverage passes (99.42% of lines, 99.26% of branches), mutants 26 of 30 (all, 26 needed) and 16 of 20 (control) | signoff-12 |
| DRC, LVS, GDS with seal ring and fill | DRC clean (863 rules and density), LVS 26 of 26, antenna clean; signoff-11 missed DRC with 2 markers each of M2Fil.b and M3Fil.b at (614.56, 614.56) um, which the density fill of 2fe0a12 clears | signoff-12, signoff-11 |
| power | 114.17 mW on the power-virus run | signoff-12 |
| hand-off views | built by `make signoff`; the committed LEF, Liberty and SDC equal the build (rebuilt 8 of 8) | signoff-12 |

Two items of the sign-off command cannot serve this padded die, and stay
open under 'tool:' rows in `signoff/pending`, each with the project's own
check standing in:

- Routing top layer: the item counts port pins, and the 45 signal ports are
  the bond pads' pins on TopMetal2 (tried again with signoff 1.6d on eco-3,
  tu-3, signoff-8, tu-12, signoff-10, signoff-11 and signoff-12, same result).
  `scripts/check_routing_layers.tcl` stands in: every signal and clock wire
  and via of the routed database lies on Metal1 to Metal5, the bond-pad
  connections aside. It runs in `make signoff`, passes on signoff-10,
  signoff-11 and signoff-12, and fails on a TopMetal1 segment added to one net.
- Slew at the bond pads: the command judges the output nets' bond pads
  against the design's 0.75 ns slew bound, and refuses them under
  `[[timing.macro_pin]]` ('matches no macro or pad pin', tried again with
  signoff 1.6d on signoff-12 in probe bond-12), where the output
  pads' own pins on the same nodes are listed for the 10 pF board load.
  `scripts/check_bond_pads.tcl` stands in for those pins: each bond pad must
  see an edge no slower than its listed pad pin at slow, typical and fast.
  It runs in `make signoff`, passes on signoff-10, signoff-11 and
  signoff-12, and fails when 2 kOhm is put between a pad and its bond pad.
  No other pin's slew misses in any of these runs.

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
  round and the last slew round in the chain: release 1.1 (signoff-10,
  SIGNOFF OPEN with only the two 'tool:' rows) and main's RTL (signoff-11,
  and signoff-12 with main's flow).
- DRC of main's layout: signoff-12's GDS, with the density fill of 2fe0a12,
  passes sign-off's DRC (863 rules and density) with no marker, where
  signoff-11 had two markers each of M2Fil.b and M3Fil.b. The fill keeps its
  0.42 um margin across parts of the free area, and `make test-fill` fails on
  the earlier script with 10 errors.
- Clock-pin slew: the clock round of main's flow leaves the worst clock pin
  at 123.15 ps at typical against 150 ps (clocks 29 of 29 on signoff-12).
- Main's RTL: the tile commit meets the specification's spacing rule, padded
  lines lose no word, and the output stops between words at a datapath reset.
  The tests of each fail on the earlier RTL and pass on main (bench 17 of 17,
  the launch-input proof), and signoff-12's bench, gate-level runs,
  equivalence, RTL match, crossings and LVS pass on its layout.
- Timing of signoff-12: setup and hold in every mode at every corner, the
  pixel input and output budgets, and the pixel and shift port registers.
- Power-virus hot spots: sign-off's maps of signoff-12's routed layout, on
  the sized grid, supply-pad straps, row-end feeders and spread clock cells,
  read 3.13 and 3.25 mV at 1.25 times with no hot spot by the
  specification's criterion (10.22 and 9.48 mV in release 1.1), and the
  worst branch at 24.7% of 70% of the LEF limit.
- Views that repeat: every GDS of the chain and the hand-off SPEF are
  written with a fixed date (runs gds-x, gds-y, gds-a and gds-b,
  runs/handoff.rst), and the sign-off steps of signoff-11 and signoff-12
  rebuilt the views that their builds had written, with equal checksums.

Open:

- Main's layout (signoff-12) is SIGNOFF OPEN, not signed off, and no release
  is declared on it:
  - electrical: the pixel input tree's root drives 16 level buffers against
    the fanout limit of 8 (signoff-11 and signoff-12), under its row in
    `signoff/pending`. A twin driver cleared it but put a pixel port register
    2 ps over 0.6 ns (clk-1).
  - The project's clock report: core clock skew 0.686 ns at slow against
    0.6 ns in signoff-11 and signoff-12 (0.546 ns in release 1.1), not traced
    yet.
- The two 'tool:' rows above (slew at the 20 bond pads, routing top layer):
  not signed off by the command, with the project's checks standing in.
  Only SIGNOFF PASS counts as signed off.
- On VDD the drop built up inside the core read 94% of release 1.1's by the
  specification's measure from the nearest pad's ring entry in the estimate
  (virus-9); it was not measured again on the maps of signoff-11 or
  signoff-12.
- The cut layers' DC current limits in the technology LEF may be meant per
  square um of cut rather than per cut as `scripts/power_maps.py` reads them
  (doc/design_review.rst, G9). Not settled.
- Mutants: 4 of 30 in the all-modules draw and 4 of 20 in the control draw
  survive, above both bars. No port test was found for any of them, and
  runs/mutants.rst gives each one's reason: seven cannot be seen at a port,
  and for the back histogram's late flag that is argued, not proved.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench, mutants and coverage, the density fill test, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route` | the flow stages; each saves a database under `build/langresse/` |
| `make final`, `make gds` | final views and the GDS with seal ring and fill |
| `make handoff` | the hand-off views in `build/langresse/handoff/` (LEF, Liberty per corner, netlists, SPEF, SDC per mode, GDS, SHA256SUMS), from the parasitics of the last sign-off run; `make signoff` builds them itself |
| `python3 scripts/timing_table.py REPORT --run NAME --commit COMMIT --out FILE` | the timing summary per mode and corner of a sign-off report |
| `make eco` | the timing ECO on the routed database, in its electrical, functional, shift and capture rounds, the touch-up round on sign-off's extraction of the rerouted design with the memory-input buffers of run tu-7 (`MEMORY_INPUT_BUFFERS=0` leaves them out, as in release 1.0), the last slew round of run tu-12 on sign-off's extraction of the touch-up, and the clock round of run clk-2 on sign-off's extraction of the last round; `make final` builds on it. Each round repairs what the extraction shows, with no list of cells, so the rounds run unchanged on any layout |
| `make signoff` | rebuilds the layout to GDS and runs `signoff run` with the project's own checks |
| `make proofs` | the formal proofs behind the output DDR exception and behind the datapath reset crossing into the output launch |
| `ODB=... QT_QPA_PLATFORM=offscreen openroad -no_init -gui -no_splash scripts/grid_estimate.tcl` | an estimate of the supply drop of a placed or routed database, split into pad, ring, upper grid and local path, with `REBUILD=1` to build the grid again from `flow/pdn.tcl` and `INST_POWER` for sign-off's instance power |
| `python3 scripts/power_maps.py IR_FOLDER [--hot-spots-only]` | sign-off's IR maps as pictures, the current density against the LEF's limits and the hot spots by the specification's criterion |
| `ODB=... openroad -no_init -exit scripts/clock_cell_density.tcl` | the densest windows of clock cells in the core tree |
| `make check-floorplan`, `make picture` | the floorplan check and the layout pictures |
| `make test-fill` | the test of the density fill's passes (`tests/fill/test_density_fill.py`): tiles of different passes keep the pass margin, corner to corner, also across separate polygons of the free area |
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
- [Release 1.1](doc/release.rst): the last release's commit, its run, the open rows and the views' checksums, release 1.0, and why no release is declared on signoff-11
- [Runs](runs/README.rst): the table of runs and the records of those that
  decided something
