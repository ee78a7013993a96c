First placements
================

Runs ``place-1`` (radius 10) and ``place-2`` (radius 6, RTL of commit 30e7c7c)
took the synthesized chip through the floorplan, power grid, scan flop
replacement, chain stitching, placement and global route of the flow as
committed in ef01d8b. Timing is read at the slow corner with ideal clocks,
scan flops, clock gates, 5% derates and 3% setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - placed cells
     - 65,825
     - 59,515
   * - utilization
     - 50.1%
     - 50.4%
   * - channel densities 0 to 3
     - 16.5, 45.7, 43.4, 7.5%
     - 42.5, 46.1, 47.3, 16.2%
   * - worst setup slack, all groups
     - -5.16 ns
     - -4.90 ns
   * - worst setup slack on clk
     - not kept
     - -3.45 ns
   * - total negative slack
     - -561 ns
     - -1163 ns
   * - worst hold slack
     - -0.46 ns
     - -0.46 ns
   * - global-route overflow
     - 0
     - 0

Three causes stand behind the setup misses of place-2. The worst clk path
starts at ``u_tile_front/init_active`` in the east flank and ends in
``u_code_parser`` in the west flank, so two unbuffered gates spend about 2 ns
each on wire, and the parser's release logic adds ten more levels::

   0.951    0.951 ^ u_core.u_tile_front/init_active$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)
   2.089    3.040 v _178_/Y (sg13g2_nand2_1)
   2.072    5.112 ^ _179_/Y (sg13g2_nor2_2)
   ...
  -3.446   slack (VIOLATED)

The pixel input misses by 1.65 ns because ``pix_in_valid`` passes the FIFO's
write-enable decode and four buffers before the capture flop, where the budget
leaves 3.5 ns for pad, clock branch and flop::

   6.500    6.500 v input external delay
   0.905    7.652 v u_pad_pix_in_valid/p2c (sg13g2_IOPadIn)
   ...      10.684 ^ u_core.u_input_fifo/g_double.lane_fall[7][6]$_DFFE_NP_/D
  -1.655   slack (VIOLATED)

The -4.90 ns on the pixel outputs is the forwarded clock's ideal latency of
zero against the data's 10.3 ns through the same DDR mux and pads. It is an
artefact of timing before the clock tree, because both leave through
identical paths, and goes once clocks are propagated.

The fixes that followed are in the record of run place-3.
