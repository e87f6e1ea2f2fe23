Runs
====

Each row is one flow run. Runs of the two-lane derivative carry its name, ``ifd2``, and every other run builds the one-lane block ``ifd``. Slack is at the slow corner for setup
and at the fast corner for hold, with 5% OCV and 27 ps (setup) and 8 ps
(hold) of uncertainty, from the stage's own report. Before the clock trees
are built the clocks are ideal, so hold there means little. Overflow is the
global router's total. Area is the standard-cell area without fill. The
records named in the last column give the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 11 10 9 9 9 9 8 8 10 17

   * - Run
     - Commit
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - place-1
     - 6e21489
     - placement
     - -62.1
     - -62.1
     - -13.8 (ideal)
     - 0
     - n/a
     - 60,229
     - :doc:`place_scan_budget`
   * - place-2
     - f1b77b6
     - placement
     - +13.4
     - 0
     - -13.8 (ideal)
     - not run
     - n/a
     - 60,229
     - :doc:`place_scan_budget`
   * - trial
     - f1b77b6, 2f80429
     - sign-off
     - +9.1 (sign-off)
     - 0
     - -225.8 (shift, SS)
     - 0
     - 1
     - 68,758
     - :doc:`first_route`
   * - main-1
     - 65b16a8
     - global route
     - n/a
     - n/a
     - n/a
     - 112
     - n/a
     - 71,731
     - :doc:`grt_overflow`
   * - main-2 place
     - a4df311
     - placement
     - +13.4
     - 0
     - -13.8 (ideal)
     - 0
     - n/a
     - 60,424
     - :doc:`place_scan_budget`
   * - main-2 cts
     - a4df311
     - clock trees and shift hold
     - +2.5
     - 0
     - +9.4 (func), +19.5 (shift)
     - n/a
     - n/a
     - 72,370
     - :doc:`grt_overflow`
   * - main-2 grt
     - a4df311
     - global route
     - -0.2
     - -0.2
     - +10.0
     - 0
     - n/a
     - 72,734
     - :doc:`signoff_main`
   * - main-2 route
     - a4df311
     - detailed route, fill, GDS
     - -1.6 (sign-off)
     - -2.6
     - -1.1 (sign-off, FF)
     - 0
     - 1
     - 72,734
     - :doc:`signoff_main`
   * - main-3 place
     - fc4df67
     - placement
     - +13.6
     - 0
     - -13.9 (ideal)
     - n/a
     - n/a
     - 60,479
     - :doc:`signoff_main3`
   * - main-3 cts
     - fc4df67
     - clock trees and shift hold
     - +1.6
     - 0
     - +8.9 (func), +20.1 (shift)
     - n/a
     - n/a
     - 72,153
     - :doc:`signoff_main3`
   * - main-3 grt
     - fc4df67
     - global route
     - +1.1
     - 0
     - +10.0
     - 0
     - n/a
     - 72,396
     - :doc:`signoff_main3`
   * - main-3 route
     - fc4df67
     - detailed route, before the ECO
     - +11.0 (sign-off)
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 0
     - 72,396
     - :doc:`signoff_main3`
   * - main-3 ECO
     - 9b5b18e
     - ECO, fill, GDS
     - +7.5 (sign-off)
     - 0
     - +1.3 (sign-off, FF)
     - 0
     - 0
     - 72,652
     - :doc:`signoff_main3`
   * - main-4
     - 00306dc to 2f54e8e
     - ``make signoff`` from a clean clone
     - +5.8 (sign-off)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0
     - 72,651
     - :doc:`signoff_main4`
   * - main-5 grt
     - e94195e
     - global route, working tree
     - -15.0
     - -47.6
     - +7.1
     - 0
     - n/a
     - 73,917
     - :doc:`slew_and_eco`
   * - eco-test
     - e94195e
     - ECO on main-3's routes, stopped
     - +12.2 (ECO estimate)
     - 0
     - +13.0 (ECO estimate)
     - n/a
     - 640 after iteration 1
     - 73,876
     - :doc:`slew_and_eco`
   * - main-6
     - a676c7c, d73d8c1
     - ``make signoff`` from a clean clone, cut off by a machine restart in
       its first ECO route
     - -12.3 (sign-off, routes)
     - n/a
     - +7.9 (sign-off, routes)
     - 0
     - 0 (detailed route)
     - 76,924 (global route)
     - none: its figures repeat in main-7
   * - main-7
     - 42310a6
     - ``make signoff`` from a clean clone, stopped in the second ECO pass
       and finished by hand
     - +5.2 (sign-off)
     - 0
     - +10.3 (sign-off, FF)
     - 0
     - 0
     - 76,995
     - :doc:`signoff_main7`
   * - exp-eco
     - e9f7700 and a neighbour rule in the ECO (not kept)
     - first ECO pass on main-7's routes, four threads
     - +5.5 (ECO estimate)
     - 0
     - +11.0 (ECO estimate)
     - n/a
     - 505 after iteration 1, DRT-1231 in iteration 2
     - not counted
     - :doc:`signoff_main7`
   * - exp-cts
     - e9f7700
     - clock trees and global route on main-7's placement, four threads
     - -8.6
     - -23.5
     - +11.7
     - 0
     - n/a
     - 76,911
     - :doc:`signoff_main7`
   * - main-8
     - 662df94
     - ``make signoff`` from a clean clone, unattended
     - +6.8 (sign-off)
     - 0
     - +10.6 (sign-off, FF, func); -0.9 (shift, FF)
     - 0
     - 0
     - 76,953
     - :doc:`signoff_main8`
   * - main-9
     - 0d1ad52
     - ``make signoff`` from a clean clone, unattended: SIGNOFF PASS
     - +6.8 (sign-off)
     - 0
     - +10.8 (sign-off, FF, func); +10.7 (shift, FF)
     - 0
     - 0
     - 76,956
     - :doc:`signoff_main9`
   * - relcheck
     - 02a526c
     - ``signoff run --release`` on main-9's build: SIGNOFF FAIL, ``rtl:random`` only
     - +6.8 (sign-off)
     - 0
     - +10.8 (sign-off, FF, func); +10.7 (shift, FF)
     - 0
     - 0
     - 76,956
     - :doc:`release_trial`
   * - rtl-plain
     - 02a526c
     - ``signoff run --only rtl`` on main-9's build: 0 differences
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`release_trial`
   * - relcheck2
     - 3477125
     - ``signoff run --release`` on main-9's build again: SIGNOFF FAIL, ``rtl:random`` only (the same 13 differences)
     - +6.8 (sign-off)
     - 0
     - +10.8 (sign-off, FF, func); +10.7 (shift, FF)
     - 0
     - 0
     - 76,956
     - :doc:`release_trial`
   * - main-10
     - 3477125, resumed at 8404b77
     - ``make signoff`` from a clean clone at 14 threads: SIGNOFF FAIL, ``rebuilt`` only (main-9's views committed in the clone), 29 checks passed
     - +2.2 (sign-off)
     - 0
     - +8.9 (sign-off, FF, func and shift)
     - 0
     - 0
     - 76,854
     - :doc:`signoff_main10`
   * - main-10s
     - f7d2cc0
     - ``signoff run`` on main-10's build with its views committed: SIGNOFF PASS, 30 checks passed
     - +2.2 (sign-off)
     - 0
     - +8.9 (sign-off, FF, func and shift)
     - 0
     - 0
     - 76,854
     - :doc:`signoff_main10`
   * - rel-2
     - f7d2cc0, 97f1b39
     - ``make signoff`` from a clean clone of f7d2cc0 at 14 threads, every database and view as main-10's; its sign-off step, refused with ``--record --release``, rerun at the release commit 97f1b39 with ``--release``: SIGNOFF PASS, 31 checks passed
     - +2.2 (sign-off)
     - 0
     - +8.9 (sign-off, FF, func and shift)
     - 0
     - 0
     - 76,854
     - :doc:`release_rel2`
   * - main-10b
     - 3477125
     - ``make grt`` from a clean clone beside main-10: every database through global route equal to main-10's
     - -10.6
     - -243.9
     - +13.5
     - 0
     - n/a
     - 76,841
     - :doc:`release_trial`
   * - one-1
     - bfd5b58
     - ``make grt`` (``ifd``) from a clean clone at 14 threads after the derivative's changes: every database through global route equal to rel-2's by ``cmp``
     - -10.6
     - -243.9
     - +13.5
     - 0
     - n/a
     - 76,841
     - :doc:`one_lane_check`
   * - ifd2-1 (``ifd2``)
     - bfd5b58, moved forward to 5d2d900 with equal layout inputs
     - ``make signoff DESIGN=ifd2`` from a clean clone at 14 threads; stopped by the session's end in the ECO's second route, build lost
     - +0.2 (sign-off SPEF of ECO pass 1)
     - 0
     - +6.8 (same)
     - 0
     - 0 (router)
     - 88,430 (global route)
     - :doc:`ifd2_first`
   * - ifd2-2a (``ifd2``)
     - f94de8f
     - ``make signoff DESIGN=ifd2`` from a clean clone at 14 threads, stopped at the clock trees: the read data bound of half a ``clk`` period failed by up to 63.6 ps
     - -63.6 (clock trees)
     - -1,424.8
     - +15.0
     - n/a
     - n/a
     - 84,026
     - :doc:`ifd2_second`
   * - one-2
     - d93e9de, moved forward with equal stage inputs through detailed route to c43749d; its ECO ran four times as the ECO's port-register rules changed (94388e8, af73ae7, b55ea43, c43749d)
     - ``make grt`` (``ifd``) from a clean clone at 14 threads, then ``make signoff`` in the same clone with ``--record`` at c43749d (SIGNOFF FAIL on ``rebuilt`` alone, against release 1.0's views), then ``signoff run --release`` at 8cd3811: SIGNOFF PASS, 31 checks passed
     - +6.1 (sign-off)
     - 0
     - +11.6 (sign-off, FF, func and shift)
     - 0
     - 0
     - 78,245
     - :doc:`one_lane_fix`
   * - ifd2-2 (``ifd2``)
     - d93e9de, moved forward to e8a8920, 937390e, 6c4ad15 and f679960 with equal stage inputs
     - ``make signoff DESIGN=ifd2`` from a clean clone at 14 threads, resumed with ``SIGNOFF_FLAGS=--record``: SIGNOFF FAIL, 28 checks passed, ``rtl:random`` alone (a ``tool:`` row)
     - +2.4 (sign-off)
     - 0
     - +10.7 (sign-off, FF, func); +9.5 (shift, FF)
     - 0
     - 0
     - 86,499
     - :doc:`ifd2_second`

The trial row combines the placement and clock tree of one commit with the
routing stages of the next, in a scratch folder; no make target rebuilds
it. Each main run is built by the Makefile's stages at its commit, with
``THREADS=8`` up to main-9 and ``THREADS=14`` from main-10. The placement figures come from the stage's own estimate with
ideal clocks, and the sign-off figures from ``signoff run`` on the final
database with extracted wires.

The first synthesis, which settled the number of lanes, is recorded in
:doc:`synth_lanes`, and the placed comparison of the two accumulator adder
forms (run dr14) in :doc:`adder_forms`.
