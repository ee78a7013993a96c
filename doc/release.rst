===========
Release 1.1
===========

Release 1.1 of Langresse-STC is the layout, views and records that one
clean-checkout run of ``make signoff`` built from one commit. It is not signed
off. The sign-off command's verdict is SIGNOFF OPEN, and the two items that
stay open are 'tool:' rows, where the command cannot judge this padded die.
The project's own checks that stand in for them pass in the same run. The
command's release bars (``signoff run --release``) allow nothing open, so this
release does not meet them.

Main has moved on since this release: its RTL mends the tile commit, the
padding and the output cut, and its layout has release 1.2's grid and spread
clock tree. Run signoff-11 signed that layout off with SIGNOFF FAIL (25 checks
passed; clocks, electrical and DRC failed, *Sign-off of the first routed
pass*, section signoff-11), so no release is declared on it. The views
committed in ``handoff/`` on main are signoff-11's, with these checksums; the
views of release 1.1 are those of commit b7767dd, listed under Hand-off views
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View of signoff-11
     - SHA-256
   * - ``langresse.gds``
     - ``f04cef04e7ff629b030f4e62da9bf31b9318f9f6838f4800bf7933fd968571d5``
   * - ``langresse.lef``
     - ``dc71bd098dad4ba8638c17bcc9eb6810d7af3686fbe19e5c03a0ca4ff993c923``
   * - ``langresse.pg.v``
     - ``1c5fed2090d25199462d06bf46e989e557d6825fdc848de3fe294b62d52a9fcc``
   * - ``langresse.v``
     - ``d6d0d56c43853c3afaba5edff52060f89ab122d6efd7d7a9d4c971994a175a3b``
   * - ``langresse_bist.sdc``
     - ``5c4cdc4dd7c1ff56f6c2d06f7080ce16362f57aa11597ee69a097984905ef445``
   * - ``langresse_capture.sdc``
     - ``b8d3b4dd0cb7fd81a15b86ae9c3310db1817204123757317c427b64ddbcb6b84``
   * - ``langresse_fast.lib``
     - ``47b6fe7e43021b793bd5f7c24fb534151076b93be4c81787bb2b271bc5324d6f``
   * - ``langresse_fast.spef``
     - ``4476d88b17c24c7974c6beb55897d7890b8975c1958a1b82581ec586543f5aa2``
   * - ``langresse_func.sdc``
     - ``330e0ca87fa81dfa552e1da1af969ba61b50d2700043d0f3181e27206f75a0ee``
   * - ``langresse_shift.sdc``
     - ``531568faa80780f9c9b1cc9a08a22277249a2253666f48d21e3fe6c16c8f2634``
   * - ``langresse_slow.lib``
     - ``7fc104d9e25bee1f2cfdf68c8097293e3a21bd138d7f24e74e85613cfb0231f5``
   * - ``langresse_slow.spef``
     - ``d64cc1c910a30988e1515168372f5897a2825bba8dae2c9a38d4e86c43260283``
   * - ``langresse_typ.lib``
     - ``a62f52863968ab54e518532258c1fd237287a6ae192de30c5207182673dc7e8f``
   * - ``langresse_typ.spef``
     - ``fb967085b0d0a5d23b96273c859e0f8de455e8a41e62aad1c0ae9276871bc911``


Commit and run
==============

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Release commit
     - ``b7767dda234abd1d19268a9bdb4400f7b74254aa`` (b7767dd)
   * - Run
     - signoff-10: ``make NUM_CORES=8 signoff`` from a clean clone of the
       release commit into an empty build folder, from 08:28 to 14:18 UTC, 5 h 50 min: synthesis to the detailed route 1 h 14 min, the ECO rounds 56 min, extraction and touch-up 45 min, the last slew round with its extraction 20 min, final views and GDS 18 min, hand-off views and checks 2 h 17 min (sign-off command 2 h 03 min)
   * - Sign-off command
     - signoff 1.6d
   * - Verdict
     - SIGNOFF OPEN with 27 checks passed; open: routing and electrical, each under its 'tool:' row
   * - Layout
     - Final DEF equal to run tu-12's byte for byte (the touch-up round at 8 threads on eco-3's rerouted database and the last slew round), and the touch-up's own views equal to tu-7's

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result in signoff-10
   * - design, size, structure, equivalence, RTL, crossings (13 of 13), coverage, goals, rebuilt (8 of 8)
     - pass
   * - bench, gate-level simulation, mutants
     - 17 of 17, 24 of 24, 26 of 30 (all, 26 needed) and 16 of 20 (control)
   * - placement, macros, grid, corners, parasitics
     - pass
   * - power, IR drop
     - 112.99 mW on the power-virus run; drop 0.68% on VDD (8.18 mV) and 0.63% on VSS (7.58 mV) at that power, against 1.6%
   * - constraints, exceptions, sdc
     - pass
   * - LVS
     - 26 of 26 items
   * - DRC
     - clean, 3 of 3 items (863 KLayout rules and density); the kit's cells are black boxes, not checked inside
   * - antenna
     - pass, 0 nets
   * - slack
     - 66 of 66 items: setup +0.408 ns at slow (func, capture, bist), hold +0.065 ns at slow and +0.049 ns at fast, shift hold +0.084 ns at fast
   * - clocks
     - 29 of 29 items: clock-pin slew 120.6 ps at typical, pixel clock port registers within 0.384 ns, shift port registers within 1.093 ns
   * - electrical
     - open under its 'tool:' row: 20 slew misses at slow, 20 at typical and 20 at fast, all of them the 20 bond pads of the output nets; no core or memory pin over its bound; capacitance and fanout met
   * - routing
     - open under its 'tool:' row: the top-layer item only; 0 router violations
   * - lock, frozen, levels, faults, record
     - not applicable: the clone stood outside the project's workspace, so no locked limits were beside it to compare (the limits it read are the committed copies); nothing is frozen; no hardened block; no fault list; the figures were written to ``runs/signoff.csv``

The project's own checks in the same run (``scripts/run_signoff.sh``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - DDR output order proof
     - pass
   * - Netlist simulations: scan shift, BIST, four-state start-up, scan
       capture, at-speed output frame
     - pass, 25 s, 71 s, 14 s, 178 s and 26 s
   * - Clock report at slow and fast
     - core clock skew 0.546 and 0.265 ns (at most 0.6), insertion 2.859 and
       1.276 ns (at most 3.5); pass
   * - Bond pads at slow, typical and fast
     - each of the 20 output bond pads no slower than its listed pad pin; pass
   * - Floorplan, routing layers
     - pass
   * - Power maps at 1.25 times the virus power
     - VDD 10.22 mV (0.85%), VSS 9.48 mV (0.79%) against 2%; worst current
       density Metal1 of VSS, 59.9% of 70% of the LEF limit; pass

``scripts/run_signoff.sh`` ends with exit 1 when the verdict is not SIGNOFF
PASS, so ``make signoff`` reported an error after these checks.

Open items
==========

These are the rows of ``signoff/pending`` in the release commit under which
the run's misses stand, with the run's own figures.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row
     - Figures in signoff-10
     - Reason
   * - ``langresse:electrical:slew/*``
     - 20 slew misses at slow, 20 at typical and 20 at fast: the 20 bond-pad pins ``IO_BOND_u_pad_*/pad`` of the output nets, worst 2.812 ns at slow, 1.835 ns at typical and 1.298 ns at fast against 0.75 ns
     - 'tool:' row. The bond pads sit on the output nets, which carry the
       10 pF board load. The command judges them against the design's
       0.75 ns bound and refuses them under ``[[timing.macro_pin]]``, where
       the output pads' own pins on the same nodes are listed, since a bond
       pad is neither a macro nor a pad cell.
       ``scripts/check_bond_pads.tcl`` stands in and passes in this run.
   * - ``langresse:routing:top_layer``
     - 45 signal nets on TopMetal2: the bond pads' port pins
     - 'tool:' row. The check counts port pins, and the 45 signal ports are
       the bond pads' pins on TopMetal2, so it cannot serve a padded die
       whose signal wires stay on Metal1 to Metal5.
       ``scripts/check_routing_layers.tcl`` stands in and passes in this
       run.

The power-virus hot spots are not cleared. The static drop at 1.25 times
the virus power is 10.22 mV (0.85%) on VDD and 9.48 mV (0.79%) on VSS, against 2%,
and the worst current density is on Metal1 of VSS at 59.9% of 70% of
the LEF limit, so the limit is met with margin. Metal5 straps over the rows
and TopMetal1 stripe pairs beside the macro halos were measured and lowered
the worst drop by at most 0.3 mV, since most of the drop builds up above
Metal1 (*Power-virus hot spots*, ``runs/ir-hotspots.rst``). Neither is in
the flow, and clock buffers were not spread.

Hand-off views
==============

``make signoff`` built these views in ``build/langresse/handoff/`` from the
release run's own extraction. The LEF, Liberty and SDC views were committed
in ``handoff/`` at the release commit, and the run's ``rebuilt`` check found
them equal to the build. The GDS, netlists and SPEF are built, not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - SHA-256
   * - ``langresse.gds``
     - ``94c29d759018c128f10e791acb5371c43cb80b22d39522b63f7572ea6162a8dc``
   * - ``langresse.lef``
     - ``8dd3ef3dac003aa4d41ef8f0bf3dab3bb82c2c38e48726a4a648c5fc046e4f1e``
   * - ``langresse.pg.v``
     - ``1665dc115981be7871e0c510c75a875006d92e8e0beaf1790d1b7a577a9153d4``
   * - ``langresse.v``
     - ``00031449fc6ad8ff85d3ca46347366b56062b5850ada45c6398f263dd0d461a3``
   * - ``langresse_bist.sdc``
     - ``5c4cdc4dd7c1ff56f6c2d06f7080ce16362f57aa11597ee69a097984905ef445``
   * - ``langresse_capture.sdc``
     - ``b8d3b4dd0cb7fd81a15b86ae9c3310db1817204123757317c427b64ddbcb6b84``
   * - ``langresse_fast.lib``
     - ``2d960c7238faa893b424146d737ce004314a91cc203a9e0fd0926ac8f5a7d913``
   * - ``langresse_fast.spef``
     - ``0e5bce19f974578c8bad3970391655189f6b9cdbf2833f328b64e5f6afc2f172``
   * - ``langresse_func.sdc``
     - ``330e0ca87fa81dfa552e1da1af969ba61b50d2700043d0f3181e27206f75a0ee``
   * - ``langresse_shift.sdc``
     - ``7d09a6aff5299f4b0c6d2c0d90873dfd181f35a0de2db1664aad4aef404acd06``
   * - ``langresse_slow.lib``
     - ``9d6dd9f63629205fb32221d94db42a0f13bf67c8dcf7d2ee09652a401d5a722c``
   * - ``langresse_slow.spef``
     - ``990fe2b339ce545d504323b8b696d9d00c10566f5ca9176b4934004c290eb69e``
   * - ``langresse_typ.lib``
     - ``8e154cf24664294d6a3bf7209af3e2948eb52589b86033fad5bc01eb48a2e3b8``
   * - ``langresse_typ.spef``
     - ``005148f18d1392cb5aa53c61ad1e9adad5b06f1605d56383ea6f5773e0b30e6e``

Reproducing the release
=======================

::

   git checkout b7767dd
   make NUM_CORES=8 signoff

The flow repeats exactly at a fixed thread count: signoff-9 rebuilt tu-7's final DEF and signoff-10 tu-12's, each byte for byte, from a clean checkout. The SPEF
files carry the date of their extraction in their header, so their
checksums differ from one run to the next while the rest of their text does
not.

What the run and the documents agree on
=======================================

The verdict, every figure and every check result above are read from the
run's ``report.json``, ``signoff.log`` and the summary of
``scripts/run_signoff.sh``. The README's table of targets, *Langresse-STC
integration* and the statuses of *Langresse-STC design review* quote the
same run. ``runs/signoff.csv`` is the run's own record (``signoff run
--record``), and the last section of *Sign-off of the first routed pass*
names the run that it holds. The layout picture, the IR and current maps and
*Timing of signoff-10* (``runs/timing-signoff-10.rst``) come from its build.

Release 1.0
===========

Release 1.0 is commit 6a70443, built by run signoff-8, with SIGNOFF OPEN and
27 checks passed. It left 26 slew misses at slow: the 20 bond pads and six
inputs of two line-buffer RAMs (worst 0.794 ns against the RAM's
0.595 ns), whose drivers lie beyond a macro pair. Release 1.1 clears the six
with the memory-input buffers of the touch-up round (run tu-7) and the last
slew round (run tu-12). The full record of release 1.0, with its views'
checksums, is this document at commit 736ca4a.
