# Langresse-STC

Langresse-STC is a duplex show-through canceller sold as its own chip. It sits
between a document scanner's sensor front end and its image SoC, takes each line
of front and back pixels as aligned pairs, registers the mirrored back image to
the front with block-matching correlators, learns per 128 x 128 tile how strongly
each face bleeds through the paper, and subtracts the other face's registered and
scaled darkness. It is built in IHP SG13G2 with 64 pads, a 115 MHz core clock and
twelve SRAM macros. This repository holds the RTL, bench, model, constraints,
flow scripts and sign-off configuration, from specification to layout.

![Placed design](runs/placed.png)

## Targets and measured results

Figures come from the CI run place-3 of commit 7bc24f0 (RTL of 36f9120) and
from `signoff run --only lock,design,bench,mutants` in the same run, unless the
row names another run. Timing is before the clock tree, with ideal clocks.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz (8.696 ns) at the slow corner with 5% OCV and 3% uncertainty | placed worst setup slack on clk -0.089 ns, TNS -83.2 ns over all groups | place-3 |
| pixel input 6.5 ns max, 1.0 ns min | placed setup slack +0.635 ns; hold not yet judged (no clock tree) | place-3 |
| pixel output 4.0 ns before each edge | -4.90 ns, an ideal-clock artefact of the forwarded clock; not judged until the tree | place-3 |
| SPI 18 ns in and out | setup slack +14.9 ns | place-3 |
| one pixel pair per core cycle | `FIGURE throughput_pct 100.00` at the 10 ns pair rate | bench test=throughput |
| corrected pixel within two line times plus 44 core cycles | worst 29.2 core cycles beyond two line times | bench test=latency |
| coefficient update used within three pixels | bit-exact against the model in every run | bench, all runs |
| about 31,000 cells | 49,425 synthesized at radius 6 (61,638 at radius 10) | place-3, synth-radius |
| 52% utilization at RTL freeze | 50.0% placed, before tree and repair; freeze not declared | place-3 |
| skew 0.6 ns, insertion 3.5 ns | not run (no clock tree yet) | |
| static IR drop 1.6% at the virus power, current density under 70% of the LEF limits | not run | |
| bench, coverage, mutants | bench 10 of 10 runs pass; coverage 99.0% of lines, 99.1% of branches; mutants 25 of 30 (all) and 15 of 20 (control) | CI run; coverage from `signoff run --only coverage` on the bench of commit 2af9bb9 |
| DRC, LVS, GDS with seal ring and fill | not run | |

## Closed and open

Closed: the whole design at full size (radius 6, 39 SAD units) synthesized with
scan flops and 84 clock gates, placed on the pad ring and macro column with
the flank macros turned, eight balanced scan chains, the bench with its ten
runs against the bit-exact model, and placed slow-corner timing on the core
clock within 1% of the period.

Open, each listed in `tb/pending` or in the records under `runs/`:

- Mutants catch 25 of 30 in the all-modules draw, one short of 26. The five
  survivors change no output, so the bench cannot catch them.
- The correlator rows are not held to their channels, no flank tracks are
  reserved, and most of the 721 nets between channels have no register at
  both ends. The region scheme that ties the rows to their channels missed
  clk by 5.6 ns until that RTL change is made.
- The cell rows have no Metal5 stripes; they are fed from TopMetal1.
- No clock tree, routing, GDS, DRC, LVS, power or IR drop has been run, so
  nothing is signed off. The sign-off runs so far end in SIGNOFF PARTIAL.
- A captured pixel word enters its FIFO lane at the next edge of its own kind,
  one edge later than the plan, which the required pixel clock run-on covers.
- RTL freeze is not declared.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench and mutants, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make groute` | the flow stages; each saves a database under `build/langresse/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 tests/gen_cases.py` | writes the bench cases in `tests/cases/` from the model |
| `python3 model/test_model.py` | self-test of the reference model |

The tools the project needs are those of the IHP SG13G2 design machine:
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its slang reader,
Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and
the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

## Documents

- [Specification](doc/specification.rst): data flow, units, pipeline, memories,
  clocks, resets, modes, pads, floorplan and the derivation of sizes and margins
- [Interface](doc/interface.rst): ports, codes, SPI frame, registers and the
  outcome wherever requests meet
- [Design review](doc/design_review.rst): the plan review's findings and what
  covers each
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst): the table of runs and the records of those that
  decided something
