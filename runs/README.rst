Runs
====

Each row is one run of the flow or of the sign-off command. Timing is the slow
corner with 5% derates and 3% setup uncertainty, before the clock tree unless
the stage says otherwise. A record in this folder gives the paths, the cause
and the fix for each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-radius
     - 30e7c7c
     - synthesis at radius 6, 8, 10, 12
     - 
     - 
     - 
     - 
     - 
     - 
     - synthesis-radius.rst
   * - place-1
     - 63b9bd7
     - global route
     - -5.16
     - -561
     - -0.46
     - 0
     - not run
     - 1,131,023
     - first-placement.rst
   * - place-2
     - 30e7c7c
     - global route
     - -4.90 (clk -3.45)
     - -1163
     - -0.46
     - 0
     - not run
     - 1,037,746
     - first-placement.rst
   * - place-r4
     - 36f9120
     - placement
     - -0.705 (clk)
     - -12.4 (clk)
     - not read
     - not run
     - not run
     - not read
     - placement-closure.rst
   * - place-regions
     - working tree at 19:45
     - global route
     - -10.74 (clk)
     - not read
     - -0.46
     - 0
     - not run
     - not read
     - placement-closure.rst
   * - place-3 (CI)
     - 36f9120
     - placement
     - -0.089 (clk), -4.90 (pix_out_clk, ideal clock)
     - -83.2
     - -0.50
     - not run
     - not run
     - 1,024,557
     - placement-closure.rst
