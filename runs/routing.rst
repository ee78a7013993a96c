Routing and timing ECO
======================

These runs took the clock tree of run ``cts-3`` (commit 63a6c1b's placement,
RTL of 36f9120) through global and detailed routing at 8 and 10 threads.
Timing figures come from sign-off's extraction where the run names it, and
otherwise from single-corner sessions on the saved database with global-route
estimates.

Global route (groute-1)
-----------------------

Global routing with 65% of Metal2, 50% of Metal3 and 15% above held back
finished with no congested cell and no antenna violation::

   groute_first: 0 congested cells
   [INFO GRT-0012] Found 0 antenna violations.

Repair from the routed wires took 20 minutes, most of it in hold repair at
both corners (1,002 endpoints, 17 buffers and 38 resized cells). Utilization
rose to 53.6% and the channel densities to 28.4, 54.6, 57.1 and 28.9%. The
worst slow-corner setup path was a tile-state RAM enable (-0.72 ns) behind
five hold buffers that an earlier hold repair had put on a shared net, which
the skew between gated and ungated registers called for (``runs/clock-tree.rst``).

Detailed route (route-1)
------------------------

The first attempt stopped in antenna repair::

   [ERROR DPL-0036] Detailed placement failed.

The rows were already filled, so the diodes found no room. The stage now
takes the fill out before each antenna round and puts it back before the
changed nets are routed again. Detailed routing then ended with no router
violation in 7 min 54 s, and three antenna rounds cleared 29, then 3 nets
with 60 diodes::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off's timing on the routed design (pre-ECO)
------------------------------------------------

``signoff run ... -D final=pre_eco --only parasitics,slack`` on the views of
route-1:

.. list-table::
   :header-rows: 1

   * - check
     - worst (ns)
     - endpoints missing
     - cause
   * - setup, func, slow
     - -0.907
     - 83
     - SRAM read data into the BIST collars' compare, with the SRAM clock
       0.73 ns after the collar's registers
   * - hold, func, slow / fast
     - -0.831 / -0.445
     - 280 / 751
     - shift paths into registers behind clock gates, 1 to 1.5 ns late
   * - removal, func, fast
     - -0.128
     - 21
     - reset synchronizer output into the BIST counter
   * - removal, shift and capture
     - -4.417
     - 287 to 396
     - ``rst_n`` timed as a changing input in the test modes
   * - hold, shift
     - -3.160
     - 428 to 904
     - functional D pins and SRAM inputs timed in shift, and scan links
       between the pixel and core branches of ``clk``
   * - setup, capture, slow
     - -2.524
     - 199
     - pixel-domain half-cycle paths and FIFO crossings clocked at 115 MHz

The test-mode constraints were then corrected: shift and capture hold
``rst_n`` inactive, and shift releases the D pins, gate enables and SRAM inputs
that scan enable makes unused. That removed the removal misses of both test
modes and left, in shift, the scan links between the pixel and core branches
(127 to 235 endpoints, -2.73 ns at slow).

Timing ECO (eco-1), failed
--------------------------

``flow/eco.tcl`` read sign-off's slow and fast parasitics into the routed
database, repaired setup (-0.907 to -0.631 ns in its own view) and then hold
(1,296 endpoints to +0.05 ns), placed 1,020 new or resized cells around
locked ones and rerouted 2,042 nets. The router stopped::

   [ERROR DRT-1231] Pin u_core.u_line_store_front/u_buffer_3/u_sram/A_DOUT[31] does not have access point

The stage then rerouted every net on the SRAM pins in the same session, but the
router ended its 64 passes with 2,924 markers (2,448 shorts and 476 spacing
faults, 1,925 of them on Metal2). A router that has stopped once is not
reliable within the same session. The final views are therefore written from
route-1, and the ECO stays outside the sign-off chain until it routes clean.
The next attempt writes the repaired database and routes it in a new session,
or destroys every signal wire and routes again from the guides.

Timing ECO with a full reroute (eco-2)
--------------------------------------

The stage now repairs in three rounds and routes once. The functional round
reads sign-off's extraction of route-1 and keeps the global route for the
resizer, since its buffering moves crash without it::

   2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
   3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)

The shift and capture rounds work on estimated wires with ``test_mode`` and
``scan_en`` free for ``repair_design``. They first stopped with
``[ERROR EST-0104] inconsistent parasitics state``, because the fill had been
removed after the estimate; they now estimate after removing it. The last
round destroys the wires of all 66,574 signal nets and routes the design again
from new guides, with the route stage's antenna rounds. It ran at 4 threads on
commit 8a1e397's scripts and route-1's database:

.. list-table::
   :header-rows: 1

   * - round
     - repair
   * - func
     - setup -0.907 to -0.631 ns in its own view (211 resized cells), hold
       1,296 endpoints to +0.05 ns (33 buffers)
   * - shift
     - 14 slew and 18 fanout misses (30 buffers, 10 resized cells), hold
       -2.105 ns to +0.051 ns (143 buffers)
   * - capture
     - hold on 71 endpoints (517 buffers)

Global routing found no congested cell. Detailed routing went from 20,453
markers to 0 in 8 passes, and three antenna rounds cleared 50, then 1, then 0
nets. Utilization rose from 53.6% to 54.2% (73,158 cells). Sign-off's
parasitics, slack, clocks and electrical checks on the rerouted design
(``-D final=eco_final``):

.. list-table::
   :header-rows: 1

   * - check
     - route-1 (signoff-1)
     - eco-2
   * - func setup, slow
     - -0.907 ns, 83 endpoints
     - -1.033 ns, 85 endpoints
   * - func hold, slow / fast
     - -0.831 / -0.445 ns
     - -0.610 / -0.657 ns
   * - shift hold, slow
     - -2.73 ns, 127 endpoints
     - -0.576 ns, 130 endpoints
   * - capture hold, slow
     - -3.16 ns
     - -3.45 ns
   * - removal, fast
     - -0.128 ns
     - -0.346 ns
   * - slew misses, slow
     - 1,765
     - 1,663 (worst now a tile-state RAM input, 4.1 ns)

The routing problem of eco-1 is solved, but the repairs were made on route-1's
extraction and the new route changes every wire, so setup and fast-corner hold
moved the wrong way while shift hold gained 2.2 ns. The ECO therefore stays
outside the sign-off chain. The next step is a second functional round on
eco-2's own extraction, with an incremental route of the touched nets and the
full reroute only as the fallback.

