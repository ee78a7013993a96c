=====================
Power-virus hot spots
=====================

The static drop at 1.25 times the power-virus power already meets the
specification's 2% per rail (signoff-1: 1.32% VDD and 1.08% VSS, fed only by
the five core VDD and five core VSS pads). This record covers the first
attempt to clear the hot spots with Metal5 straps over the standard-cell rows,
which the core grid has lacked since the first floorplan. The straps are not
in the flow yet, and the reasons follow.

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

The next attempt is a TopMetal1 stripe pair just outside each macro halo, so
that the row ends are fed from both sides, judged on the routed layout's IR
and current maps at 1.25 times the power. The straps were not routed in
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
technology LEF's limit, and every other layer and via stays under 17%. The
maps are ``ir_drop_vdd.png``, ``ir_drop_vss.png``, ``current_vdd.png`` and
``current_vss.png``. The grid and the pads are as in signoff-5, and the
strap attempt above was not repeated on this layout.
