=============================
Mutant survivors of signoff-9
=============================

Sign-off's mutants check changes one bit of the RTL at a time (an operator, a
condition, a constant or a register, inverted or stuck, or a lost reset) and
counts a mutant as caught when one of the twelve bench runs fails or hangs. Run
signoff-9 (``make signoff`` from a clean clone of d5ee1f7) caught 26 of 30
mutants in the all-modules draw and 16 of 20 in the control draw, and listed
these survivors::

   survivor 7 (all): rtl/histogram.v:278: u_core.u_histogram_back.scan_active stuck at 0 in 'row_change & scan_active'
   survivor 9 (all): rtl/clock_gate.v:10: ... clock inverted at pin CLK of u_core.u_line_store_front.pack_g[6].u_lane_gate.u_cell
   survivor 28 (all): rtl/line_store.v:290: the value after 'if (mirror_grant[b]) begin' stuck at 0 (u_line_store_front.buffer_g[1].done_q)
   survivor 29 (all): rtl/lms_lane.v:335: u_core.u_lane_back.writeback_k_q is never reset
   survivor 94 (control): rtl/line_store.v:290: u_core.u_line_store_back.buffer_g[1].done_q inverted in 'if (mirror_grant[b]) begin'
   survivor 97 (control): rtl/tile_state.v:466: u_core.u_tile_back.pending_done stuck at 0 as the condition of 'if (pending_done)' (pending_tile)
   survivor 98 (control): rtl/tile_state.v:515: '(vote_count == 2'd0) | ((vote_count == 2'd1) & vote_pop)' inverted (u_tile_front.vote_dx_q)
   survivor 106 (control): rtl/tile_state.v:402: u_core.u_tile_back.g_slot[1].allocate stuck at 0 as the condition of 'else if (allocate)' (slot_dx)

Each survivor was traced through the RTL and the bench, and applied by hand to
a copy of the RTL built with the bench's own Verilator command. The copy also
counted, in every run, the states that a survivor needs before it can change
anything: two write-backs queued in a tile state, a second vote entry, a
prefetch slot allocated in the cycle its earlier fetch lands, and a tile row
that starts with only the back histogram late. All eight mutants pass all
twelve runs in the copy, as in signoff-9, and the unchanged copy passes them
too.

Survivors
=========

No port test was found for any of the eight, so the bench is unchanged. For
seven of them the reason below shows that none exists, and survivor 7 is argued
and probed.

.. list-table::
   :header-rows: 1
   :widths: 8 8 24 60

   * - number
     - draw
     - mutant
     - outcome
   * - 7
     - all
     - Back histogram's late flag never set by its own scan
     - Not caught, and no port test found. Both histograms see the same column
       strobes and row changes. Each scan moves to the next tile column only
       after both tile states have taken its result, and each commit write
       needs the results of both histograms, so neither scan can end before
       the last commit write of both tile states. IRQ_STATUS bit 6
       therefore differs only if the back clear still runs at a tile row
       start after the front clear and both commits have ended. The back
       clear falls behind the front only through clear writes deferred for a
       back pixel read of the same word, and it regains one word in each
       cycle without a processed pixel. In traffic that keeps the tile-row
       spacing of *Langresse-STC specification*, section Tile-state RAMs,
       every commit and clear ends in time and the bit stays 0 in both
       designs. The errors run's one-line frames, which cut tile rows short,
       were swept from 10 to 400 idle edges apart in steps of 6 (plusarg
       ``late_gap``). Every gap from 34 to 76 edges gave 7 late tile rows,
       shorter gaps made early frames, and no tile row had the back scan late
       alone. Probe cases of one-line frames 128, 256 or 4096 pixels wide,
       with the back of the middle frame in bin 0 and the front in bin 15 so
       that only the back clear is deferred, were played with gaps across the
       same boundary (424 runs, four pixel clock phases near the boundary).
       Up to 3 tile rows were late in a run, and none with the back scan late
       alone. This is not proved for every cut-short timing.
   * - 9
     - all
     - Lane 6 of the front pack register clocked by an inverted gate clock
     - Equivalent in a zero-delay simulation. The gate then opens on the
       falling edge and captures the same pixel half a cycle early, because
       the pixel bus only changes on rising edges. The word is written two
       rising edges after its last pixel, and the next pixel for lane 6 comes
       at least seven cycles after that, so the macro always receives the same
       word. The change is a half-cycle timing path, which only static timing
       judges.
   * - 28
     - all
     - Front buffer 1 mirrored channel never done
     - No port effect. The channel then keeps fetching while it holds fewer
       than two words, which happens once per line after word 0 has been
       fetched: at the pop of word 1, or at the line start for a line of one
       word. The extra word (address 511) lands in the next slot, which is
       never popped because word 0 ends no mirrored word, and the slot is
       cleared at the next line start. The read returns within four cycles of
       the pop, while eight column steps of the line remain. Writes keep
       priority at the port, so no write waits for it.
   * - 29
     - all
     - Back lane write-back coefficient without reset
     - Equivalent. The register is loaded on every core edge, also while
       the datapath reset is asserted, and the tile state reads it only in
       the cycle that its write-back valid flag, which keeps its reset, is
       high. That flag is only set by an edge that also loads the
       coefficient.
   * - 94
     - control
     - Back buffer 1 done flag toggling while not granted
     - No port effect. A request is then made at most every other cycle after
       a refused one, which still exceeds the one word in eight cycles that
       the stream needs, and after word 0 the channel makes the same single
       extra fetch as survivor 28.
   * - 97
     - control
     - Back write-back queue not shifting its tile field
     - No port effect. The tile field goes wrong only when a second back
       write-back arrives before the first has made its two writes. The
       first waits at most for three prefetches and one readback, so it ends
       within 7 cycles. Back runs are 128 columns long except the first of a
       line, so two back write-backs are at least the line change and the R
       lead steps apart, 10 cycles or more (*Langresse-STC specification*,
       section Pipeline and latency). The counters found two queued
       write-backs in the front tile state (134 cycles in the correlation
       run, where W = 129 ends two front runs on consecutive columns) and
       none in the back one.
   * - 98
     - control
     - Front vote queue not storing a second entry's dx
     - No port effect. The vote's dx is lost only when a vote arrives while
       another still waits. Votes come at least 16 columns apart (the
       shortest segment, *Langresse-STC specification*, section
       Correlation), and a vote's read-modify-write ends within 13 cycles
       even behind three prefetches, four write-back writes, a readback and
       a commit write. The coverage of signoff-9 lists the branch for a
       second entry (``tile_state.v:515``, else) as never reached.
   * - 106
     - control
     - Back prefetch slot 1 taking landing data as it is reallocated
     - No port effect. The slot differs only if it is allocated in the cycle
       that its previous fetch lands. That needs the slot to be popped the
       cycle before, so a run would start on parameters that had not landed,
       which the unchanged design would show as well. Prefetch starts with
       the first lead step, R = 6 steps before column 0, and its words land
       within four cycles. Later fetches refill a slot in the cycle after its
       pop, and runs of one column are never adjacent within a line, so the
       slot is not popped again before its word lands.

A probe case outside the committed set (widths 129, 144, 145, 257 and 3969 with
no idle word between lines) gave the same counts: no second back write-back, no
second vote entry and no reallocated slot.

The open row that commit b690ebd removed from the pending list argued that no
port can show survivors 7, 9, 28 and 29. Its reasons hold for 9, 28 and 29. For
7 it reasoned that the back scan never outlasts the front one, which is not so
in general, since back pixels at the start of a line can defer the back clear,
but the conclusion stands as given above. The fifth survivor of that row, clk
stuck at 0 on the pixel output multiplexer's shift input, is now caught by the
production run.

Figures
=======

Before is signoff-9, a full ``make signoff`` at 8 threads. After is run
mutants-3, ``signoff run signoff/langresse.toml --only
design,bench,mutants,coverage -j 4`` on commit b7767dd, whose RTL, bench and
cases are those of d5ee1f7. It gave SIGNOFF PARTIAL with the four checks
passed. Both runs build
the bench, coverage and mutant simulators side by side, so each wall time
includes a share of those builds. The mutant verdicts are the same in both
runs, and only the run that catches mutants 5 and 14 differs.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-9
     - mutants-3
   * - mutants, all modules
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants, control
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - bench items
     - 17 of 17
     - 17 of 17
   * - coverage, lines
     - 99.42% (1542 of 1551)
     - 99.42% (1542 of 1551)
   * - coverage, branches
     - 99.25% (661 of 666)
     - 99.25% (661 of 666)
   * - wall time, bench check
     - 2,017 s
     - 1,809 s
   * - wall time, mutants check
     - 3,689 s
     - 2,161 s
   * - wall time, coverage check
     - 1,957 s
     - 1,820 s

Survivors on the mended tile commit
===================================

Run so-ci (sign-off's lock, design, bench, mutants and coverage on commit
663b827, after the tile commit, padding and output-cut mends of
runs/rtl-faults.rst) caught 26 of 30 and 16 of 20 again, with the same eight
survivors at shifted lines (histogram.v:269, tile_state.v:465, 514 and 401).
Bench 17 of 17 and coverage pass.

The argument for survivor 7 changes with the scan. The scans no longer wait
for the tile states, but each commit write of a tile in use still needs the
finished column of both histograms, so neither scan's reads can end after the
last commit write of both tile states. IRQ_STATUS bit 6 therefore still
differs only if the back clear runs at a tile row start after the front clear
and both commits have ended, as above. The sweeps and probe cases above were
made on the earlier RTL and were not repeated on the mended one.

Not run or not shown
====================

Survivor 7 is argued, not proved, for tile rows cut shorter than the
specification allows. The counters ran only in the copied RTL, since the bench
does not reach inside the design. Gate-level simulation was not rerun, because
the bench did not change.
