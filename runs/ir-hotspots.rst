=====================
Power-virus hot spots
=====================

The static drop at 1.25 times the power-virus power already meets the
specification's 2% per rail (signoff-1: 1.32% VDD and 1.08% VSS, fed only by
the five core VDD and five core VSS pads). This record covers the first
attempt to clear the hot spots with Metal5 straps over the standard-cell rows,
which the core grid has lacked since the first floorplan, and the second,
TopMetal1 stripe pairs beside the macro halos. Neither went into the flow, and
the reasons follow. The last section, *Release 1.2's grid*, splits release
1.1's drop into its parts, defines the hot spots, and records the sized grid,
the supply-pad straps, the row-end feeders and the spread clock cells that the
flow now builds.

The maps of signoff-5
=====================

Sign-off's IR check of signoff-5 (the s4b layout) passes. Read by
``scripts/power_maps.py`` at 1.25 times the power-virus power, with the five
core pads of each rail as the only sources:

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Worst drop
     - 10.83 mV (0.90%) at (1762.1, 1217.2) um
     - 9.99 mV (0.83%) at (1873.9, 2332.3) um
   * - Worst current density, against 70% of the LEF's DC limit
     - Metal3 to Metal5 17.6%, TopVia1 6.3%
     - Metal1 62.2% at (2264.8, 2045.0) um, TopVia2 13.2%

Both worst drops lie at row ends just east of the macro column, beside
channels 1 and 2, where the busiest correlator rows sit, and the drop map is
highest over the two inner channels. The maps are ``ir_drop_vdd.png``,
``ir_drop_vss.png``, ``current_vdd.png`` and ``current_vss.png``. Signoff-1,
before the frozen outline, gave 15.87 mV and 12.96 mV and a Metal1 density of
76.5%.

Why the rows have no Metal5
===========================

Metal5 runs east-west, parallel to the Metal1 followpins. Core Metal5 stripes
of 2.2 um at the 75.6 um pitch of the TopMetal1 stripes, added to a copy of the
s4b placement, stop pdngen with::

   [WARNING PDN-0178] Remaining channel (380.1600, 392.9000) - (934.0800, 408.4600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

A stripe that covers a followpin only in part (about 0.22 um of overlap) takes
away that rail's via stacks to TopMetal1 and gets no Metal1 to Metal5 via of
its own, so the rail is left without a connection. Channel repair then adds
Metal5 straps, which run parallel to the rails again and never cross one.

The design that avoids it
=========================

Each strap is 1.0 um wide and centred on a row boundary of its own net (odd
boundaries carry VDD, even ones VSS), so it lies exactly on one followpin. The
Metal1 to Metal5 connection uses split cuts every 7.56 um, single-cut Via1 to
Via4 stacks, because one via array along the whole overlap (1,391 cuts over
570 um in one trial) puts Metal2 to Metal4 pads over the rail that block every
vertical wire. Two pairs run along each line-buffer edge, where the read-data
registers stand, and one pair every six rows in the two inner channels, which
hold most of the correlator rows. A check after pdngen stops the floorplan when
a strap lies on no followpin of its net. It fails with 84 flow errors when the
straps are moved by one track, although pdngen and check_power_grid pass that
grid.

Measured on the s4b placement
=============================

The grid was rebuilt on a copy of the s4b placement (rebuilding the present
grid gives s4b's shapes and vias exactly). Drop was analyzed with the
workload run's power per instance at 1.25 times (37,809 cells, 75.9 mW,
without the clock tree and repair buffers of later stages), fed from the five
core pads of each rail. These are estimates on a placed design, not sign-off
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Present grid
     - With the straps
   * - Metal5 tracks taken in channels 0 / 1 / 2 / 3 (about 752 each)
     - 0
     - 24 / 96 / 96 / 24
   * - Global-route overflow, congested cells
     - 0, 0
     - 0, 0
   * - Metal5 routing resource
     - 1,534,469
     - 1,484,411 (-3.3%)
   * - Wire length
     - 6,850,231 um
     - 6,896,736 um (+0.7%)
   * - Worst VDD drop, whole chip
     - 3.85 mV, east ring at pix_out_data[4]
     - 3.81 mV, same place
   * - Worst VSS drop, whole chip
     - 4.11 mV at (1730.4, 2506.4)
     - 4.07 mV, same place
   * - Channel 1, VDD / VSS
     - 3.18 / 3.40 mV
     - 3.14 / 3.33 mV
   * - Channel 2 north edge rows, VDD
     - 2.74 mV
     - 2.28 mV

Diagnosis
=========

The straps lower the drop only on the rows that they cover. About 2.3 of the
3.2 mV in channel 1 builds up above Metal1, in the pad ring and the TopMetal
grid. The worst points lie at row ends beside a macro's halo, fed from one side
only: east of the west histogram RAMs the VDD rail starts at x = 604.32 um,
the TopMetal1 VDD stripe at 601.84 to 604.04 um just misses it, and the first
VDD stack stands at 677.6 um. At the east edge of the macro column the VSS
rail's first stack is 47 um from its end. Metal5 straps cannot feed these row
ends, since every Via1 to Via4 cut has 20 ohm in the kit's LEF. Stacks every
3.78 um in place of 7.56 um took 60% more Via1 cuts and changed no drop.

Next attempt and what is unchecked
==================================

The next attempt was a TopMetal1 stripe pair just outside each macro halo, so
that the row ends are fed from both sides (section *Stripe pairs beside the
macro halos*). The straps were not routed in
detail, and DRC, LVS, timing and the coupling between straps and the window
nets were not checked. The stacks fall off the Metal2 and Metal4 track grid,
and pin access beside them was not checked. Clock buffers were not spread.

The layout after the timing ECO (run signoff-6)
===============================================

``scripts/power_maps.py`` on sign-off's supply analysis of signoff-6, at
1.25 times the power-virus power, fed only by the five core pads of each
rail:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - place
   * - VDD
     - 10.22 mV (0.85%)
     - a correlator window register, (1784.8, 1186.4) um
   * - VSS
     - 9.48 mV (0.79%)
     - a fill cell beside the east flank, (2193.6, 2460.8) um

The worst current density is on Metal1 of VSS at 59.9% of 70% of the
technology LEF's limit, and every other layer and via stays under 17%. The grid and the pads are as in signoff-5, and the
strap attempt above was not repeated on this layout.

Run signoff-7 (eco-3's layout) gave 10.21 mV on VDD and 9.47 mV on VSS within
20 um of the same two places, and the same Metal1 density of 59.9%. The four maps in
this folder are now signoff-7's.

Stripe pairs beside the macro halos (signoff-6)
===============================================

The second attempt adds a TopMetal1 stripe pair beside every macro edge that
faces rows, so that the row ends are fed from both sides, and measures the
drop before and after with the same inputs. ``scripts/ir_stripe_study.tcl``
does both on a copy of the routed database of signoff-6, held in memory and
never written. It is a study and not part of the flow. Every figure in this
section is an OpenROAD estimate of that script, not a sign-off figure.

How it was measured
~~~~~~~~~~~~~~~~~~~

The script was run as ``openroad -no_init -exit -threads 3
scripts/ir_stripe_study.tcl``, with ``STUDY_ODB``, ``STUDY_SPEF`` and
``STUDY_ACTIVITY`` set to the routed database and SPEF of signoff-6 and to
the power-virus activity that sign-off wrote for it. It took 9 min 37 s.

Power is taken at the typical corner (1.2 V, 25 C) with the kit's Liberty.
The workload gives 75.91 mW in the core cells and SRAMs. Every toggle rate was
multiplied by 1.25007, a little over 1.25 because leakage does not scale, so
that the total is 94.89 mW. The I/O cells get no Liberty in the
study, because their output drivers draw from the I/O supply. Each rail is fed
only from the bond pads of its five core supply pads, given to
``analyze_power_grid`` as a ``-vsrc`` file of 70 um squares. The current then
crosses the pad cells and the pad ring before it reaches the core ring.

Note that the routed database holds the platform's wire-estimate resistance
from ``setRC.tcl`` in its layers (Metal1 at 1.367 ohm per square against the
LEF's 0.135, each Via1 to Via4 cut at 2 ohm against 20). ``analyze_power_grid``
falls back to those figures, and a first run of the script without a fix
reported a worst VDD drop of 14.3 mV on the unchanged grid. The script
therefore puts the technology LEF's figures back on every supply layer before
it analyses. With them, the unchanged grid agrees with sign-off's supply
analysis of signoff-6 (10.20 mV against 10.22 mV on VDD and 9.42 mV against
9.48 mV on VSS, at the same two places).

The attempt
~~~~~~~~~~~

Each macro edge that faces rows gets two stripes of 2.2 um, the width of the
core stripes, 1.64 um apart (the LEF's minimum TopMetal1 spacing), starting
0.5 um beyond the row end and running over the macro's height and halo. The
rail whose nearest stripe stood farther from the row end gets the stripe next
to the halo. A stripe that would come too close to a present stripe is moved
past it. Every followpin of the stripe's net gets a stack from Metal1 to
TopMetal1 made of the grid's own vias (five cuts in each of Via1 to Via4, two
TopVia1 cuts), and TopVia2 joins the stripe to each TopMetal2 stripe of its
net that it crosses.

.. list-table::
   :header-rows: 1

   * - Macro edge
     - Row end
     - New VDD stripe
     - New VSS stripe
     - Nearest stripe before, VDD / VSS
   * - Histogram RAMs, east edge
     - 604.32 um
     - 605.68 to 607.88 um
     - 609.52 to 611.72 um
     - 73.1 / 35.3 um
   * - Line buffers, west edge
     - 934.08 um
     - 927.54 to 929.74 um
     - 931.38 to 933.58 um
     - 27.6 / 65.4 um
   * - Line buffers, east edge
     - 1727.04 um
     - 1731.38 to 1733.58 um
     - 1727.54 to 1729.74 um
     - 8.8 / 46.6 um
   * - Tile-state RAMs, west edge
     - 2211.84 um
     - 2205.30 to 2207.50 um
     - 2209.14 to 2211.34 um
     - 20.2 / 58.0 um

The line-buffer edges carry five stripe pairs each, one beside each macro or
back-to-back pair, and each flank edge carries two. The connectivity check
passes on both rails with the new shapes::

   added 28 stripes, 1622 Metal1 to TopMetal1 stacks, 322 TopVia2
   routed signal shapes hit: 1463 on 872 nets (Metal2 883 Metal3 168 Metal5 24 Metal4 388)
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Before and after
~~~~~~~~~~~~~~~~

A row-end figure is the worst drop over the cell terminals within 20 um of
the row end, over the macro's height and halo. The Metal1 density is the
largest current per um of followpin width in the solver's current map,
against 70% of the LEF's DC limit for Metal1 (1.0 mA/um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Present grid
     - With the stripe pairs
   * - Worst VDD drop
     - 10.20 mV (0.85%) at a correlator window register, (1784.8, 1186.4) um
     - 9.88 mV (0.82%) at a fill cell, (1803.8, 1186.9) um
   * - Worst VSS drop
     - 9.42 mV (0.79%) at a fill cell, (2193.6, 2460.8) um
     - 9.20 mV (0.77%) at a fill cell, (1776.5, 2105.5) um
   * - VDD row ends, histogram RAMs / line buffers west / line buffers east / tile-state RAMs
     - 8.66 / 9.14 / 10.15 / 9.17 mV
     - 8.12 / 8.80 / 9.76 / 8.73 mV
   * - VSS row ends, same order
     - 7.56 / 8.23 / 9.41 / 9.42 mV
     - 7.11 / 7.84 / 8.84 / 8.40 mV
   * - Metal1 density, VDD, at (2266.2, 2056.3) um
     - 0.366 mA/um, 52.3% of the bar
     - 0.360 mA/um, 51.4% of the bar
   * - Metal1 density, VSS, at (2264.8, 2045.0) um
     - 0.419 mA/um, 59.8% of the bar
     - 0.407 mA/um, 58.2% of the bar
   * - TopMetal1 stripes, stacks, TopVia2 added
     - none
     - 28, 1,622, 322
   * - Routed signal shapes under the new stacks
     - none
     - 1,463 on 872 nets
   * - Shapes of the other rail under the new stacks
     - none
     - 0

The solver's own lines for VDD, before and after::

   Average IR drop  : 8.18e-03 V
   Worstcase IR drop: 1.02e-02 V
   Worstcase IR drop: 9.88e-03 V

Cause and outcome
~~~~~~~~~~~~~~~~~

The pairs lower every row-end figure by 0.3 to 1.0 mV. The largest gain is on
VSS beside the tile-state RAMs (9.42 to 8.40 mV), where the nearest VSS stripe
had stood 58 um from the row end. The worst points move little, by 0.32 mV on
VDD and 0.22 mV on VSS, so the pair does not clear the hot spots. The worst VDD
point is not a row end. It lies 58 um into the rows east of the line buffers,
beside the second front buffer and between two VDD stripes, and stays there
with the pairs. The average drop over the VDD grid is 8.18 mV against a worst of
10.20 mV, so most of the drop is common to the whole core and builds up in the
pad ring and the TopMetal grid, where no strap beside a macro reaches.

The cost in the flow would be the 1,463 routed signal shapes under the new
stacks, 883 of them on Metal2 right at the row ends, where the cells' pins are
reached. For 3% of the worst drop or less, and with the specification's 2%
already met, the pairs are not proposed for the flow.

Clock buffers near the worst points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Buffers, inverters and delay cells that drive a clock net were counted within
50 um of each worst point. Spread evenly, 2,520 of them and 989 clock gates
over 3.73 mm2 of rows would put about 5.3 buffers and 2.1 gates in such a
circle.

.. list-table::
   :header-rows: 1

   * - Worst point
     - Clock buffers
     - Clock gates
   * - VDD, present grid, (1784.8, 1186.4) um
     - 7
     - 6
   * - VDD, with the pairs, (1803.8, 1186.9) um
     - 7
     - 5
   * - VSS, present grid, (2193.6, 2460.8) um
     - 12
     - 0
   * - VSS, with the pairs, (1776.5, 2105.5) um
     - 14
     - 8

The buffers near the two VSS points stand at 2.3 and 2.6 times the even
spread, and the clock gates near the VDD point at about three times. That is a mild cluster.
No clock cell was moved.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The stripes and stacks were not routed, and DRC, LVS and timing were not run
on them. The routed signal wires under the stacks were left in place, so the
estimate counts them but does not reroute them, and the patches of routed
wires (RECT) were not counted. Wide-metal spacing of the new TopMetal1 stripes
and pin access beside the stacks were not checked. The power rests on the
typical corner and on the kit's SRAM Liberty, and I/O cell power was left
out. Clock buffers were not spread.

Release 1.2's grid: drop budget, hot spots, sizing and spread clock cells
=========================================================================

The sections so far record release 1.1's grid. From here on the record
splits that grid's drop into its parts, defines the hot spots, and sizes the
grid and spreads the clock cells that the flow now builds (``flow/pdn.tcl``,
``flow/clock_tree.tcl``). No release run of the new flow exists yet: every
figure below is either sign-off's supply analysis of release 1.1's layout or
an OpenROAD estimate, and says which.

The runs
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - base-11
     - ``make NUM_CORES=8 final`` of commit 74ab1a4 (release 1.1's flow) in
       a clean clone. Its pre-ECO views are the routed layout before the
       timing ECO, which changes only a few hundred cells.
   * - base-ir
     - ``signoff run -D final=pre_eco --only parasitics,power,ir`` on
       base-11's pre-ECO views: sign-off's own power-virus power (112.58 mW,
       75.7 mW of it in the core cells and SRAMs) and supply analysis. VDD
       10.13 mV and VSS 9.45 mV at 1.25 times, against signoff-10's 10.22
       and 9.48 mV, at the same two places within 30 um.
   * - budget-1.1
     - ``scripts/grid_estimate.tcl`` on base-11's pre-ECO database, given
       base-ir's power of every instance at 1.25 times. It gives base-ir's
       worst drops, 10.13 and 9.45 mV, and splits them.
   * - grid-0 to grid-7
     - ``scripts/grid_estimate.tcl`` on base-11's clock-tree database, every
       net given one toggle rate so that the core draws 94.89 mW. Grid-1 to
       grid-7 take the supply wires off and build the grid again from a
       version of ``flow/pdn.tcl``.
   * - virus-0, virus-6, virus-7
     - the same database given base-ir's instance power by name, with
       release 1.1's grid (virus-0: 10.05 and 9.39 mV, beside base-ir's 10.13
       and 9.45), and with grid-6 and grid-7 rebuilt on it. Names that later
       stages add carry no power (69,124 of 756,904 instances found, 94.33 mW
       of 94.64; the rest are mostly fill cells).
   * - cts-base, cts-spread-1 to cts-spread-7, cts-root
     - the clock-tree stage (``flow/cts.tcl``) on base-11's placement, as
       released, with the leaf cells spread, and with the root, feeds and
       trunk stages spread too (the flow's tree)
   * - virus-8, virus-9
     - base-ir's instance power on cts-root's clock tree, with grid-6 and
       grid-7 rebuilt on it
   * - dev-1, dev-ir
     - the flow from the floorplan through detailed routing at 6 threads,
       with an earlier version of the grid (10 um stripes 3.9 um west of
       release 1.1's, rings 2 um apart, straps 2 um from other shapes, no
       row-end feeders) and release 1.1's clock tree; and sign-off's
       ``parasitics,power,ir`` on its pre-ECO views

Each estimate took 3 to 5 minutes at 2 or 3 threads, in a session with the
GUI offscreen (the script reads each layer's drop from OpenROAD's IR drop heat
map). Given sign-off's instance power the estimate gives sign-off's worst
drops. With the typical Liberty read in the same session, the solver took
other currents for the same total and gave 2.4 times the drop, so the script
reads no Liberty when it is given a power table.

Drop budget of release 1.1 (budget-1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split follows the specification's section Power integrity: the pad and
pad ring, up to where the rail's nearest core supply pad (the feeding pad)
meets the core ring; the ring, from there to the ring point nearest the worst
terminal; the upper grid, from that point to the TopMetal1 node above the
terminal; and the local path, down the stack and along the Metal1 rail.

.. list-table::
   :header-rows: 1

   * - part (mV at 1.25 times)
     - VDD, (1788.0, 1156.7) um, fed from u_pad_vdd_e
     - VSS, (2193.6, 2460.8) um, fed from u_pad_vss_e
   * - pad and pad ring
     - 7.51
     - 1.36
   * - core ring
     - -2.97
     - 2.86
   * - upper grid
     - 4.84
     - 2.63
   * - local path
     - 0.75
     - 2.59
   * - worst drop
     - 10.13
     - 9.45
   * - built up inside the core (worst less the ring at the feeding pad)
     - 2.62
     - 8.08
   * - worst less the best-fed point of the ring
     - 8.33 (ring 1.80 mV at (368, 2038))
     - 8.89 (ring 0.55 mV at (372, 1682))

The east VDD pad's ring entry stood at 7.51 mV. The ring's pad connections
(``add_pdn_ring -connect_to_pads``) draw a strap from each I/O cell's supply
rail to the ring, 8 to 13 um wide on TopMetal2, but none to a VDD pad's own
rail, and one 13 um strap to a VSS pad's. Each VDD pad's 16 mA therefore ran
along the pad ring to its neighbours' narrow straps; in the heat map the
TopMetal2 drop rose from 0.08 mV on the east VDD pad's rail to 5.6 mV on the
ring beside it (grid-0). The ring reads negative on VDD because the ring
point nearest the worst terminal is fed better, from the south pads, than
the ring at the east pad, so by the specification's measure most of release
1.1's VDD drop counts outside the core. The upper grid, 2.2 um stripes at a
75.6 um pitch (a sheet resistance of 0.50 ohm a square east-west and 0.72
north-south) with a 5 um ring, carries most of the rest. The local path is
large only at the VSS point, a row end beside a tile-state RAM whose nearest
VSS stack stood 63 um away.

Hot spots of release 1.1 (base-ir)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_maps.py`` now lists the hot spots by the specification's
criterion (a drop over the median of its 200 um surroundings by more than
1.0 mV at 1.25 times) and fails on any. On base-ir it fails, as it should on
release 1.1's maps:

.. list-table::
   :header-rows: 1

   * - rail
     - place (um)
     - drop / median around (mV)
     - what stands there
   * - VDD
     - (890, 1810)
     - 9.27 / 8.08
     - the row ends at the west mouth of the gap between two line-buffer
       pairs: the core clock tree's root and west feed and a stage of the
       pixel clock's trunk, each a 16-drive buffer, within 30 um, and the
       rows' VSS stack 70 um from their end
   * - VDD
     - (600, 2800)
     - 8.12 / 6.99
     - the row ends beside the north histogram RAM, whose nearest VDD stack
       stood 70 um away
   * - VSS
     - (930, 1810)
     - 8.53 / 7.09
     - the first place, on the other rail

The criterion was first written with the plain median of the 200 um square.
A probe on synthetic maps found that it missed a weakly fed row end at the
core's edge and turned a steep slope towards the edge into false hot spots,
since a square cut off at the edge takes its median from one side. The
surroundings now stay centred (the square narrows where the map ends) and
keep only the bins whose mirror image about the place has a drop too. On
synthetic maps (70,000 random terminals over the core) it then passes a
12 mV dome and ramps of 0.02 and 0.05 mV/um towards the edge (largest excess
0.12 to 0.44 mV), and flags a 1.2 mV row end at the west edge and a 2 mV bump
of 40 um radius. It fails on a missing table, an unreadable value and an
empty table.

Sizing the grid (grid-0 to grid-7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget names two causes, the supply pads' connection to the ring and the
thin upper grid, and the estimates at one toggle rate judge each cure alone
and together:

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - worst VDD / VSS (mV)
     - largest excess over the surroundings, VDD / VSS (mV)
   * - grid-0
     - release 1.1: ring 5 um, stripes 2.2 um
     - 9.80 / 9.21
     - 1.42 / 0.96
   * - grid-1
     - ring 20 um, stripes 10 um
     - 5.53 / 4.46
     - 0.60 / 0.32
   * - grid-2
     - release 1.1's sizes with straps at the supply pads
     - 6.89 / 7.03
     - 0.56 / 0.69
   * - grid-3
     - grid-1 with the straps (rings 2 um apart, straps 2 um from other
       shapes)
     - 2.63 / 2.69
     - 0.35 / 0.26
   * - grid-4
     - grid-3 with TopMetal1 6 um and TopMetal2 14 um
     - 3.09 / 2.81
     - 0.36 / 0.25
   * - grid-5
     - grid-3 with TopMetal2 14 um
     - 2.61 / 2.54
     - 0.34 / 0.25
   * - grid-6
     - grid-3 with rings, straps and stripes 5 um from other shapes and the
       stripes' east edges kept
     - 2.81 / 2.82
     - 0.35 / 0.26
   * - grid-7
     - grid-6 with the row-end feeders: the flow's grid
     - 2.78 / 2.85
     - 0.32 / 0.29

Neither cure alone clears the map: the wider grid leaves the pad part
(grid-1), and the straps alone let the current reach the ring only to build up
across the thin mesh (grid-2). Together (grid-3) the worst drop falls to a
quarter. Wider TopMetal2 (grid-5) gains 0.15 mV on VSS and nothing on VDD, and
narrower TopMetal1 (grid-4) loses 0.46 mV on VDD, so both stay at 10 um. The
spacings of grid-6 answer the kit's rules (see the next section); they cost
0.2 mV. At one toggle rate no grid from grid-1 on has a hot spot. The split
of grid-6 at its worst points:

.. list-table::
   :header-rows: 1

   * - part (mV)
     - grid-0 VDD
     - grid-6 VDD
     - grid-0 VSS
     - grid-6 VSS
   * - pad and pad ring
     - 4.16
     - 0.78
     - 7.84
     - 0.54
   * - core ring
     - 0.01
     - 0.00
     - -2.83
     - 0.65
   * - upper grid
     - 5.25
     - 1.56
     - 3.79
     - 1.20
   * - local path
     - 0.37
     - 0.47
     - 0.42
     - 0.43
   * - built up inside the core
     - 5.63
     - 2.03
     - 1.37
     - 2.28
   * - worst less the best-fed ring point
     - 8.03
     - 2.47
     - 8.67
     - 2.44

Release 1.1's VSS worst point at one toggle rate is fed from the north pad,
whose ring entry stood at 7.84 mV, so its drop built up inside the core reads
small; measured from the ring's best-fed point it is 8.67 mV.

The hot spots under the power virus (virus-0 to virus-9, dev-ir)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At one toggle rate the current follows the cell count; under the virus it
follows the busy units, and the hot spots of base-ir return. With base-ir's
instance power on base-11's placement, the grid and the clock tree were
changed one at a time:

.. list-table::
   :header-rows: 1

   * - run
     - grid, clock tree
     - worst VDD / VSS (mV)
     - hot spots VDD / VSS, largest excess (mV)
   * - virus-0
     - release 1.1's, release 1.1's
     - 10.05 / 9.39
     - 3 / 2: (890, 1810), (610, 2800), (2270, 390); (900 to 930, 1810)
   * - virus-6
     - grid-6, release 1.1's
     - 3.46 / 3.72
     - 1 / 2: (890 to 930, 1810), 1.16 to 1.36
   * - virus-7
     - grid-7 (the flow's), release 1.1's
     - 3.02 / 3.15
     - 0 / 0: 0.75 / 0.82, both at (890 to 900, 1810)
   * - virus-8
     - grid-6, cts-root's
     - 3.35 / 3.58
     - 1 / 2: (610, 2800) 1.52; (900 to 930, 1810) 1.25 to 1.30
   * - virus-9
     - grid-7, cts-root's (the flow's)
     - 3.24 / 3.04
     - 0 / 0: 0.88 at (610, 2800) / 0.75 at (900, 1810)

Virus-8 and virus-9 find 67,563 of the instances (92.48 mW of 94.64), since
the spread tree has fewer clock cells than the one base-ir's power names.

Sign-off's own supply analysis of a routed layout with an earlier version of
the grid (run dev-ir: ``signoff run -D final=pre_eco --only
parasitics,power,ir`` on dev-1's pre-ECO views, 112.41 mW) gives 3.28 mV on
VDD and 4.25 mV on VSS at 1.25 times, against 10.13 and 9.45 mV for release
1.1 (base-ir). Its maps fail the criterion at one place, the root cluster
below (VDD 1.20 mV and VSS 1.98 mV over the median at (900 to 920, 1810) um),
as virus-6 foretold. The worst current density is Metal1 of VSS at 34.6% of
70% of the LEF's limit (59.7% in base-ir), and the worst TopVia2 cut, at the
east VSS pad's strap, carries 1.34 mA, 19.1%.

The sized grid lowers every drop but not the excess at two places, whose
cause is local:

- At (890 to 930, 1810) um the core clock tree's root and west feed stood
  20 um apart at the middle of the macro column's west mouth, as the tree
  places them, and a stage of the pixel clock's trunk, which runs straight
  from the west pad to the east one at that height, stood beside them: three
  16-drive buffers within 30 um, each switching on every cycle. The VSS rail
  of those rows had its nearest stack 70 um from the row end.
- At (610, 2800) um, beside the north histogram RAM, the rows' nearest VDD
  stack stood 70 um from their end, and a branch buffer of the west region
  stood at the row end.

Two changes answer them. The clock tree keeps its root, its feeds and every
trunk stage 30 um from each other and from the spread leaf cells (cts-root;
``flow/clock_tree.tcl``). The grid adds a narrow TopMetal1 stripe of a net
over the rows beside a macro wherever that net's nearest stripe over the rows
stands more than 20 um from the row end (``flow/pdn.tcl``, row-end feeders):

.. list-table::
   :header-rows: 1

   * - row end (um)
     - beside
     - feeder
     - nearest stripe before (um)
   * - 604.32, rows to the east
     - the histogram RAMs
     - VDD 609.12 to 613.12, VSS 618.12 to 622.12
     - VDD 70.3, VSS 32.5
   * - 934.08, rows to the west
     - the line buffers
     - VSS 925.08 to 929.08, VDD 916.08 to 920.08
     - VSS 70.4, VDD 32.6
   * - 1727.04, rows to the east
     - the line buffers
     - VSS 1743.04 to 1747.04
     - VSS 43.8 (VDD 6.0)
   * - 2211.84, rows to the west
     - the tile-state RAMs
     - VSS 2207.84 to 2211.84, VDD 2198.84 to 2202.84
     - VSS 63.0, VDD 25.2

A feeder is 4 um wide, runs the core's height like the other stripes, and
stands 5 um from every other TopMetal1 stripe and short of the macro's grid,
so that its stacks' TopVia1 arrays never stand beside the macro straps'.
The 20 um follows from the drop along a rail fed from one side, which grows
with the square of its length: release 1.1's hot spots stood at 63 to 70 um,
and at 20 um the same rail carries less than a tenth of that drop.

Spread clock cells (cts-base, cts-spread-1 to cts-spread-7, cts-root)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_cell_density.tcl`` traces the core tree down from the clk
pad, takes every buffer, inverter and delay cell on it and every clock gate,
and counts them by centre in square windows slid on a 10 um step over the
core. The even count is the number of clock cells over the row area
(3.729 mm2) times the window's area. ``POINTS`` adds the count within 50 um
of given places, and ``MAX_RATIO`` fails the run when the densest 100 um
window exceeds that multiple of the even count. The script fails on a
missing database, on a design without clock cells and on an unplaced clock
cell; with ``MAX_RATIO=6`` it fails on cts-base (81 cells, 10.70 times even)
and passes on cts-spread-7 (5.38 times).

The densest windows of cts-base all lay in the output FIFO. Its 32 entry
gates each clock 34 registers strewn over the whole FIFO; grouped within the
leaf span of 120 um they gave 456 copies with as many drivers for 1,088
registers, and the copies of different entries landed on nearly the same
centroids. The tree now regroups a gate whose groups would average fewer than
four registers over 360 um (the FIFO then has 171 copies), and puts each leaf
buffer and gate driver at the row place nearest its centroid that stands
30 um from every one placed before it, within its group's box grown by 30 um
and at most 60 um from the centroid; a copy stands beside its driver
(specification, section Clock tree and routing, gives the 30 um). Spacing
alone (cts-spread-1) left 68 cells in the densest window. Setting the copies
or the branch and level buffers apart too (cts-spread-2, 3 and 5) raised the
slow skew to 0.39 to 0.45 ns, and 38 um (cts-spread-6) cost the LMS
coefficient loop 0.11 ns of setup. Cts-root adds the spacing of the root, the
feeds and the trunk stages of the last section.

.. list-table::
   :header-rows: 1

   * - figure, at the tree stage on placement parasitics
     - cts-base
     - cts-spread-7
     - cts-root
   * - densest 100 um window
     - 81 cells, 10.70 times even
     - 32 cells, 5.38 times even
     - 32 cells, 5.38 times even
   * - densest 50 um window
     - 31 cells, 16.38 times even
     - 11 cells, 7.40 times even
     - 11 cells, 7.40 times even
   * - core tree cells (copies, drivers, leaves)
     - 2,822 (905, 989, 583)
     - 2,216 (622, 706, 583)
     - as cts-spread-7
   * - skew, slow / fast (``scripts/clock_report.tcl``)
     - 0.357 / 0.199 ns
     - 0.348 / 0.188 ns
     - not measured
   * - insertion, slow / fast
     - 2.697 / 1.225 ns
     - 2.690 / 1.221 ns
     - not measured
   * - stage summary, setup WNS and TNS; hold WNS (both corners)
     - -2.856, -43.887; -4.804 ns
     - -2.856, -43.906; -4.804 ns
     - -2.862, -44.023; -4.811 ns
   * - clock cells within 50 um of (890, 1810) um
     - not counted
     - not counted
     - 4 (2 root or feed, 2 leaf)

The stage's setup and hold misses are the forwarded pixel outputs, which a
session with both corners loaded mixes, as before; sign-off judges them one
corner at a time. On cts-spread-7 the shift-hold stage ends at +0.100 ns with
55 new or resized cells (98 on cts-base), and the global route has no
congested cell (wire length 7,489,936 um against 7,520,256). Leaf buffers
stand 11.1 um from their loads' centroid on average (5.8 before) and gate
drivers 18.3 um (9.8). Seven clock pins of one FIFO entry read 0.180 ns at
slow against the balancing's bound of 0.18 ns.

Signal room and routing
~~~~~~~~~~~~~~~~~~~~~~~

Only the stacks from Metal1 to TopMetal1 stand on signal layers; the straps
to the supply pads lie between the core and the pads, where no signal runs
above Metal5. With ``-max_columns 5`` each stack keeps five cuts across in
Via1 to Via4, and its Metal2 to Metal4 metal is as under 2.2 um stripes; the
TopVia1 array's Metal5 pad grows from 1.46 to 3.98 um along the rail. The
feeders add 2,643 stacks to the 12,951 of the comb. Counted by
``scripts/grid_estimate.tcl``, each stack's metal once a layer, grown by the
layer's spacing, as a share of the core:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.1 (grid-0)
     - the flow's grid (grid-7)
   * - Metal2
     - 0.384%
     - 0.462%
   * - Metal3
     - 0.348%
     - 0.419%
   * - Metal4
     - 0.384%
     - 0.462%
   * - Metal5
     - 0.584%
     - 1.275%

Dev-1 routed the earlier grid without the feeders: its global route had no
overflow (Metal5 resource 1,530,531 against 1,534,469 in base-11, usage
12.26% against 12.10%), and detailed routing finished with no violation and
6,107,419 um of wire (6,114,839 in base-11). The feeders have been through no
route yet.

Against the release's measures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the flow's grid and tree at the virus's power (virus-9) neither rail has a
hot spot by the specification's criterion, and sign-off's analysis of an
earlier version (dev-ir) shows the one place that the feeders and the root
spacing were added for. The drop built up inside the core, as the
specification measures it from the feeding pad's ring entry, falls on VSS
from 8.08 mV (budget-1.1) to 2.47 mV (virus-9), 31%. On VDD it reads 2.62 mV
before and 2.46 mV after, 94%: release 1.1's VDD worst point took its
nearest pad's ring entry at 7.51 mV, since that pad had no strap of its own,
so the measure put most of its drop outside the core. Measured from the ring's
best-fed point, VDD falls from 8.33 to 2.90 mV (35%) and VSS from 8.89 to
2.63 mV (30%). The worst drops fall from 10.13 and 9.45 mV to 3.24 and
3.04 mV in the estimate, and to 3.28 and 4.25 mV in dev-ir.

Sign-off of the routed grid (signoff-11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run signoff-11 built the flow's grid, feeders and spread tree with the mended
RTL of ``runs/rtl-faults.rst`` to GDS and signed it off (``runs/signoff.rst``).
Sign-off's own maps of that routed layout, from ``scripts/power_maps.py`` in
the run:

.. list-table::
   :header-rows: 1

   * - figure at 1.25 times the virus power
     - signoff-10 (release 1.1)
     - signoff-11
   * - worst drop, VDD
     - 10.22 mV
     - 3.13 mV at (1776, 1323) um
   * - worst drop, VSS
     - 9.48 mV
     - 3.25 mV at (1863, 1985) um
   * - hot spots by the specification's criterion (largest excess)
     - not judged then; 2 on VDD and 1 on VSS on base-ir, its layout rebuilt
     - none (0.80 mV on VDD at (910, 1810), 0.71 mV on VSS at (840, 1730))
   * - worst branch against 70% of the LEF limit
     - Metal1 of VSS, 59.9%
     - TopVia2 of VDD, 24.7%; Metal1 18.3%

The same run found the core clock's skew at 0.686 ns at slow on extracted
wires against 0.6 ns (insertion 2.318 to 3.004 ns), where signoff-10 read
0.546 ns; at fast it reads 0.272 ns. Whether the spread tree or the new
placement causes it was not traced. Its DRC also shows four fill-space
markers at one place, which signoff-12's density fill clears.

Run signoff-12, the same RTL laid out with the clock round and the mended
density fill, gives the same figures from its maps to the last digit shown:
3.13 mV on VDD and 3.25 mV on VSS, the same largest excesses (0.80 and
0.71 mV, no hot spot) and branches (TopVia2 24.7%, Metal1 18.3%), and the
same clock skew of 0.686 ns at slow. ``runs/ir_drop_vdd.png``,
``ir_drop_vss.png``, ``current_vdd.png`` and ``current_vss.png`` are
signoff-12's maps.

What was not checked
~~~~~~~~~~~~~~~~~~~~

Before signoff-11 no layout of the flow's grid, feeders and spread tree had
been routed, extracted or signed off. The
kit's TopVia1, TopMetal1, TopVia2, TopMetal2 and slit tables pass on the
floorplan of the flow's grid, and TM2.bR written out from the layout rules
finds no edge pair there; the other tables were not run on it. Dev-1 went on
from its routed database into the ECO rounds, which were not followed here.
The estimates rest on the typical corner's power of base-ir's layout, matched
by name onto base-11's placement.
