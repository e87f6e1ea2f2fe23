Whole sign-off run on the committed flow
========================================

The flow of commit a4df311 was built by the Makefile's stages with
``THREADS=8`` (placement, clock trees with the shift hold step, global and
detailed routing, fill, GDS), and ``signoff run signoff/ifd.toml -j 8
--record`` was run on it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - placement
     - +13.4 ps
     - -13.8 ps (ideal clocks)
     - 60,424 cells, 263 ties for 70 removed buffers
   * - clock trees
     - +2.5 ps
     - +9.4 ps
     - 70,967 cells, legalization moved cells by 4,066 um in all
   * - shift hold
     - n/a
     - -250.6 ps before, +19.5 ps after (shift)
     - 72,370 cells
   * - global route
     - -0.2 ps
     - +10.0 ps
     - overflow 0
   * - detailed route
     - n/a
     - n/a
     - 19,731 violations after the first pass, 1 after the last

Sign-off
--------

.. code-block:: text

   FAIL  electrical   fail slew/func/FF: 31 pins over; worst
                      u_correlation/_22263_/B 0.3342 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.001644 ns,
                      u_input/clear_active$_SDFF_PP1_/QN to
                      u_correlation/u_mat0.u_macro/wd_in[245]; 3 of 21624 endpoints miss
                      fail hold/func/FF: -0.001144 ns, u_correlation/g_part[7].term[12]
                      to u_history/g_lane[26].code[3]$_DFF_P_/SI; 1 of 21585 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/clk: 0.060135 ns (at most 0.044444),
                      u_output/evt_tvalid$_SDFFE_PP0P_/CLK at 0.3906, mean 0.3305
   FAIL  routing      fail rules/Metal_Spacing/M4: 1, u_correlation/u_mat0.rdata[0]
                      against u_correlation/u_mat1.u_macro at 225.968 81.576 um
   SIGNOFF FAIL ifd (not signed off): 24 passed; failed: routing, slack, clocks, electrical

Every other check passed: structure, placement, grid, bench, design,
crossings, coverage, equiv, lvs, parasitics, corners, macros, constrained,
exceptions, sdc, gatesim, power, ir, drc, mutants, rtl and goals. The
fixes of the trial run held. Placement, wells and shift hold now pass, and
the slew misses fell from 101 pins at SS to 31 at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - This run
   * - Setup slack, func, SS
     - +9.1 ps
     - -1.6 ps
   * - Hold slack, worst mode and corner
     - -225.8 ps (shift, SS)
     - -1.1 ps (FF)
   * - Slew misses
     - 101 pins (SS)
     - 31 pins (FF)
   * - Port register skew at SS
     - 45.6 ps
     - 60.1 ps
   * - Power, ``workload``
     - 44.3 mW
     - 44.3 mW
   * - Static IR drop
     - 2.31%
     - 2.32% (16.2 mV)
   * - Cells
     - 68,758
     - 72,734

The project's own checks on the same database: ``make scan-shift`` passed
8 of 8 chains in both runs (one clock, and ``clk`` 3 ns behind ``pclk``),
and ``make clock-report STAGE=6_final`` gave a ``clk`` spread of 90 ps at
SS and 54 ps at FF with its own extraction.

The remaining misses are each under 2 ps of slack, 15 ps of slew, one
port register or one routing marker. They stand in ``signoff/pending`` and
are the work of the ECO stage. The port register of ``evt_tvalid`` needs its
clock moved towards the mean, and the MAT0 pin needs its wire rerouted
away from the MAT1 edge.
