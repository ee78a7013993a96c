Placed timing closure
=====================

Runs ``place-r1`` to ``place-r4`` changed the RTL between placements, on the
flow of commit ef01d8b with the core pinned, and ``place-3`` is the CI run of
commit 7bc24f0 (RTL of 36f9120) from a clean clone, which adds the 0.75 ns
transition bound. Worst setup slack at placement, slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk (ns)
     - pix_in_clk (ns)
     - cells synthesized / placed
   * - place-2
     - first placement at radius 6
     - -3.446
     - -1.655
     - 52,958 / 59,515
   * - place-r1
     - capture flops at the pixel pads, registered init_done, both outcomes of
       a finishing line prepared from registers
     - -2.298
     - +0.501
     - 53,052 / 59,555
   * - place-r2
     - four ready flags from each line store, so the step decision has no
       round trip between units
     - -0.792
     - +0.515
     - 53,083 / 59,634
   * - place-r3
     - output FIFO entries behind their own clock gates, one-hot read heads
       in the input FIFO
     - -1.774 (placement moved)
     - +0.439
     - 49,259 / 55,477
   * - place-r4
     - st_valid, st_start and st_col copied per receiving unit, lane settings
       registered in each lane
     - -0.705
     - +0.419
     - 49,425 / 55,655
   * - place-3
     - set_max_transition 0.75 ns in the constraints
     - -0.089
     - +0.635
     - 49,425 / 56,556

After place-r4 every failing path carried drive-1 cells on nets of 0.08 to
0.27 pF with 1 to 2.3 ns edges, inside the Liberty limit of 2.5 ns, so
repair_design left them alone::

   u_core/u_code_parser/lines_ahead_q[1] -> input_line_q[12]
   nor4_1 on 0.083 pF (1.99 ns), nand2_1 on 0.157 pF (2.26 ns), inv_1 on 0.126 pF (1.49 ns)
   -0.705   slack (VIOLATED)

The transition bound made repair_design size them, for 900 more cells and
16 minutes of repair. place-3 reads -0.089 ns on clk (1% of the period),
TNS -83.2 ns over all groups, hold -0.50 ns before any hold repair, 50.0%
utilization, channel densities 23.0, 41.8, 49.0 and 24.3%, and 84 clock gates.
The pixel outputs still read -4.90 ns, the forwarded clock's ideal latency
artefact described in the record of the first placements. Global route and
the clock tree were not run on place-3.

A second line of work tied the correlator rows to their channels with
exclusive placement regions (run ``place-regions``, on the RTL as of 19:45).
Channel densities became 43.9, 51.5, 47.9 and 39.9%, global route had no
overflow, but clk read -5.58 ns at placement and -10.74 ns at global route,
because 721 nets run between channels and only 20 of them have a register at
both ends. That scheme waits for the RTL to register the crossings and
unpack the own-line stream per buffer, and is not in the committed flow.

Frozen outline (place-4)
------------------------

From this run on the flow builds the outline frozen at RTL freeze, a core of
1900.80 by 2850.12 um (3,960 sites by 754 rows) in a die of 2661.12 by
3613.68 um. The new width moved the east tile-state RAMs off the fixed
TopMetal1 stripe pattern, so their VSS rail lost its stripe::

   [WARNING PSM-0039] Unconnected instance u_core.u_tile_front/u_sram/u_sram/VSS!
   [ERROR PSM-0069] Check connectivity failed on VSS.

The stripe offset is now derived from those macros, so one VDD and VSS pair
crosses each of them. Two more placement steps came in with this run: each
register that an SRAM read-data pin feeds is moved in front of its pin (768
registers), and the scan chains run through the clock branches in turn, which
leaves 1 to 3 links between branches a chain (12 in all).

place-4 places at 48.7% utilization (52.1% after the clock tree and repair),
with channel densities of 15.6, 49.8, 44.0 and 14.6%, and clk at +0.54 ns on
placement estimates. Global route of the repaired tree has no congested cell.

The correlator rows stay unfenced. The region scheme of ``place-regions``
cost 5.6 ns for want of registers on 701 of the 721 nets between channels,
while the unfenced placement meets clk after the tree (+0.44 ns at slow on
placement estimates, worst path in the back LMS lane, not in the correlator)
and routes without overflow, so the RTL change that fencing needs is not
made. The channel straps that the power grid still lacks run east-west on
Metal5, the layer that the window nets share with the clock tree: a pair of
2.2 um straps every 75.6 um, the TopMetal pitch, takes about 6% of the
channels' Metal5 tracks, inside the 15% that global routing keeps in reserve
on Metal4 and Metal5.
