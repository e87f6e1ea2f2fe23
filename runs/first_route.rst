First routed layout and whole sign-off run
==========================================

The first layout to reach GDS was a trial run in a scratch build folder. It
took the placement of commit f1b77b6, the clock tree stage of that commit,
and the routing and final stages of commit 2f80429 with the filler list of
every flavour. The whole ``signoff run`` was then made on it with
``-D odb=... -D gds=...``. The trial is not rebuilt by any committed make
target, so its figures only steered the fixes below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - clock trees
     - +4.0 ps
     - +8.3 ps
     - 68,441 cells, 5,743 hold buffers (2,751 of them on SI pins)
   * - global route
     - +2.0 ps
     - +9.5 ps
     - overflow 0, 479 mm of wire
   * - detailed route
     - n/a
     - n/a
     - 19,129 violations after the first pass, 1 after the last
   * - final, own extraction
     - +76.2 ps
     - -47.7 ps
     - both corners in one session, so hold is not judged from it

Sign-off
--------

.. code-block:: text

   PASS  structure, design, crossings, grid, equiv, bench, parasitics,
         corners, power, coverage, exceptions, constrained, sdc, ir, macros,
         gatesim, rtl, drc, mutants, goals
   FAIL  placement    fail legal: check_placement: placed in rows (3161)
   FAIL  lvs          fail wells: 1492 n-wells reach no tap (fill every row)
   FAIL  electrical   fail slew/func/SS: 101 pins over; worst
                      u_history/g_lane[26].code[7]$_DFF_P_/D 0.5183 ns (at most 0.32)
   FAIL  slack        fail hold/shift/SS: -0.22579 ns, u_apb/apb_req to
                      u_csr/u_request_sync.stage1; 44 of 21624 endpoints miss
                      fail output_hold/shift/SS: -0.11777 ns, u_apb/prdata[9]
                      to prdata[9]; 34 of 172 endpoints miss
                      fail hold/func/FF: -0.000239 ns, evt_tready to
                      u_output/skid_valid
   FAIL  clocks       fail port_skew/func/SS/clk: 0.045646 ns (at most 0.044444),
                      u_output/evt_tvalid
   FAIL  routing      fail rules/Metal_Spacing/M4: 1, at the MAT0 and MAT1 abutment
   ERROR record       runs/signoff.csv has no row for ifd

Figures of that run: setup slack +9.1 ps at SS, power 44.3 mW on the
``workload`` run (19.3 mW of it in the SRAMs), static IR drop 2.31%
(16.2 mV) from the M9 feed points, utilization 57.1%, 68,758 cells, lines
99.5% and branches 97.5% covered, mutants 100% and 85% (control) caught.

Causes and fixes
----------------

- **Placement and wells.** The south strip's partial blockage was still in
  the database when the fill was placed, so the strip's rows stayed
  unfilled, their n-wells did not reach a tap, and check_placement failed
  every cell there. The final stage now removes the blockage before fill.
- **Slew.** Most of the 101 pins hung on two constant nets, where tie cells
  drove buffers with 37 and 25 loads. Placement now removes those buffers
  and gives every constant load its own tie (``repair_tie_fanout``). The
  rest were the SRAM clock gates (ICGx1 into a 25 fF pin), which are now
  ICGx4 and stand beside their SRAM clock pins.
- **Shift hold.** In scan shift one tester clock reaches the ``pclk`` tree
  about 260 ps before the ``clk`` tree, so the functional crossings and the
  APB outputs become hold paths. A step after the clock tree repairs hold
  under the shift SDC (placed trees: -234 ps before, +20 ps after).
- **Port skew, functional hold at FF, M4 spacing.** Each misses by under
  2 ps or is a single marker. They are left to the run of the committed
  flow and, if they stay, to the ECO stage.

The IR drop of 2.31% closes the question of the placement estimate
(7.1% on VDD), which assumed the tool's default activity on every net and
gave 105 mW against the 44.3 mW of the workload.
