Clean clone at one commit, with the shift-hold session in the ECO (main-9)
==========================================================================

Run main-9 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 0d1ad52, placed beside the locked limits, with the
build folder empty. It is the first clean-clone run whose ECO reads
sign-off's parasitics before the SDC and repairs scan-shift hold in a
session of its own at FF (commit 9fcff38). It started at 01:51. Figures
are at SS for setup and FF for hold, from each stage's own report, and on
sign-off's parasitics of the stage's input in the ECO.

It ended at 09:25 with SIGNOFF PASS (7 h 34 min on this machine), and
``runs/signoff.csv`` is its record.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Setup WNS (TNS)
     - Hold WNS
     - Cells
   * - Placement
     - 02:09
     - ideal clocks
     - ideal clocks
     - 61,904
   * - Clock trees, then shift hold
     - 02:19
     - -3.7 ps (-3.9 ps)
     - +12.5 ps (func), +20.1 ps (shift)
     - 76,571
   * - Global route, after repair
     - 02:24
     - -8.6 ps (-23.5 ps)
     - +11.7 ps
     - 76,911
   * - Detailed route, 0 violations
     - 04:24 (120 min)
     - -7.9 ps (-8.6 ps), sign-off SPEF
     - +5.7 ps
     -
   * - ECO pass 1, functional session
     - 04:33
     - +6.0 ps (0), ECO estimate
     - +11.0 ps
     - 43 cells changed, 87 nets
   * - ECO pass 1, shift session at FF
     - 04:33
     - n/a (shift)
     - -0.7 ps before, +17.8 ps after
     - 2 cells changed, 4 nets
   * - ECO pass 1, route attempt 1
     - 05:45 (4,250 s)
     - stopped on DRT-1231 at ``u_classifier/end_generation[4]`` SE
     -
     - 91 nets
   * - ECO pass 1, route attempt 2
     - 07:04 (4,730 s)
     - 0 violations
     -
     - 92 nets, with ``scan_en_leaf_538_net``
   * - ECO pass 2, functional session
     - 07:14
     - +6.1 ps (0) before, +6.1 ps after, sign-off SPEF of pass 1's routes
     - +10.3 ps before, +11.1 ps after
     - 4 cells changed, 8 nets
   * - ECO pass 2, shift session at FF
     - 07:14
     - n/a (shift)
     - +17.8 ps, nothing to repair
     - 0 cells changed
   * - ECO pass 2, route
     - 08:16 (3,750 s)
     - 0 violations
     -
     - 8 nets
   * - Sign-off (``signoff run`` from 08:48)
     - 09:25
     - +6.8 ps (SS), +151.8 ps (TT), +213.1 ps (FF)
     - func +29.4 / +18.4 / +10.8 ps, shift +29.4 / +18.4 / +10.7 ps (SS / TT / FF)
     - 76,956

Every figure up to the ECO's first functional session equals main-8's, and
the functional session changed the same 43 cells and 87 nets, so the flow
repeats exactly at eight threads on this machine. This machine is slower
than main-8's: placement ended 18 min after the start (main-8: 9 min), the
detailed route took 120 min (main-8: 60 min), and the ECO's first route
attempt stopped after 4,250 s (main-8: 1,909 s) at the same pin.

The shift session is the fix of main-8's one miss. In the first pass it
read ``rst_n``'s shift hold at FF at -0.7 ps on sign-off's parasitics of
the detailed route and repaired it to +17.8 ps with two hold buffers. The
second pass, on sign-off's parasitics of the first pass's routes, read
the worst shift hold at FF at +17.8 ps and left it.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 584 s
   PASS  electrical   13 of 13 items passed, 580 s
   PASS  faults       5 of 5 items passed, 220 s
   SIGNOFF PASS ifd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Before it, in the same ``make signoff``: the layout check, the views and
their read-back at SS and FF, the clock report at SS, TT and FF (``clk``
port registers +35.3 ps from the mean at SS, limit 44.4 ps; worst clock
pin slew 48.2 ps at TT, limit 60 ps), both scan shift runs and the
four-state simulation passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - main-8
     - main-9
   * - Setup, func, SS / TT / FF
     - +6.8 / +151.8 / +213.0 ps
     - +6.8 / +151.8 / +213.1 ps
   * - Hold, func, SS / TT / FF
     - +29.4 / +18.4 / +10.6 ps
     - +29.4 / +18.4 / +10.8 ps
   * - Hold, shift, SS / TT / FF
     - +29.4 / +14.7 / -0.9 ps
     - +29.4 / +18.4 / +10.7 ps
   * - Data slew, worst
     - 284.6 ps (SS), 190.7 ps (FF)
     - 284.6 ps (SS), 190.7 ps (FF)
   * - IR drop, VDD / VSS
     - 2.32% / 1.53%
     - 2.32% / 1.53%
   * - Power, ``workload`` at TT
     - 44.78 mW
     - 44.78 mW
   * - Coverage, lines / branches
     - 99.5% / 97.5%
     - 99.5% / 97.5%
   * - Mutants, all / control
     - 100% / 85%
     - 100% / 85%
   * - Cells, final
     - 76,953
     - 76,956

The worst shift hold at FF is now an internal scan path
(``u_spectrogram/spg_bin[3]`` to ``u_history/g_lane[1].code[1]`` SI);
``rst_n``'s path, main-8's miss, is no longer the worst. The rebuilt
check read N/A because main-9's commit listed no committed views; its
abstract and timing models are those now committed under ``views/``.
