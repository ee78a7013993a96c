Synthesis and the search radius
===============================

Run ``synth-radius`` synthesized the full RTL of commit 30e7c7c with the
project's synthesis settings (ORFS, slang reader, hierarchical, ``ABC_AREA``,
slow and fast corners) at four values of ``SEARCH_RADIUS``. Only the core's
default was changed between the runs. The counts include the buffers that
ABC leaves and the twelve SRAM macros count as one cell each.

.. list-table:: Cells per unit
   :header-rows: 1

   * - unit
     - radius 6
     - radius 8
     - radius 10
     - radius 12
   * - u_correlator
     - 11,536
     - 15,238
     - 18,565
     - 22,375
   * - u_window_front + u_window_back
     - 1,934
     - 2,932
     - 3,533
     - 4,190
   * - u_line_store_front + back
     - 9,411
     - 9,429
     - 9,443
     - 9,505
   * - u_lane_front + back
     - 7,396
     - 7,396
     - 7,396
     - 7,396
   * - u_output_fifo
     - 7,223
     - 7,223
     - 7,223
     - 7,223
   * - u_input_fifo
     - 4,469
     - 4,469
     - 4,469
     - 4,469
   * - u_tile_front + u_tile_back
     - 4,215
     - 4,233
     - 4,222
     - 4,203
   * - u_histogram_front + back
     - 2,618
     - 2,618
     - 2,618
     - 2,618
   * - u_pix_tx
     - 1,405
     - 1,433
     - 1,405
     - 1,405
   * - u_code_parser
     - 1,352
     - 1,400
     - 1,365
     - 1,355
   * - u_registers, u_spi_target, u_mbist
     - 1,163
     - 1,179
     - 1,163
     - 1,163
   * - pads and top
     - 236
     - 236
     - 236
     - 236
   * - total
     - 52,958
     - 57,786
     - 61,638
     - 66,138

The planned design is about 31,000 cells, and the specification accepts a
radius from 6 to 12. Every value lands above the plan, and 6 comes nearest, so
``SEARCH_RADIUS`` is 6 from commit 30e7c7c on. The correlator then has 39 SAD
units. Throughput does not depend on the radius.

The plan's unit estimates held for the correlator at the planned radius but
not elsewhere. The two FIFOs are flip-flop arrays (11,692 cells together
against 1,200 planned), the LMS lanes carry three multipliers and a barrel
shifter each (3,698 against 1,500 each), and each line store holds twenty clock
gates and its word buffers for four streams (4,700 against 1,500). These are
the first places to look when the cell area must come down.
