Clean clone without the mirroring step (main-10)
================================================

Run main-10 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 3477125, placed beside the locked limits, with the
build folder empty. It is the first run of the flow whose detailed
placements leave out ``optimize_mirroring`` (see *Release bars on the
signed-off database (relcheck, rtl-plain)*, section Mirroring taken out of
the flow), and the first at fourteen threads. It started at 16:01 and, resumed in the next session, ended at 01:15
the day after. Run
main-10b, a second clean clone of the same commit built to global route
beside it, has byte-equal databases through that stage. Run relcheck2
shared the machine from 16:02 to 17:37, main-10b from 16:02 to 16:50.

Figures are at SS for setup and FF for hold, from each stage's own report,
and on sign-off's parasitics of the stage's input in the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Setup WNS (TNS)
     - Hold WNS
     - Cells
   * - Placement
     - 16:29
     - +2.4 ps (0), ideal clocks
     - ideal clocks
     - 61,904
   * - Clock trees, then shift hold
     - 16:42
     - +2.0 ps (0)
     - +7.1 ps (func), +20.0 ps (shift)
     - 76,401
   * - Global route, after repair (overflow 0)
     - 16:50
     - -10.6 ps (-243.9 ps)
     - +13.5 ps
     - 76,841
   * - Detailed route, 0 violations
     - 18:23 (93 min)
     - -1.9 ps (-3.8 ps), sign-off SPEF
     - +4.4 ps
     -
   * - ECO pass 1, functional session
     - 18:33
     - +4.5 ps (0), ECO estimate
     - +11.1 ps
     - 16 cells changed, 33 nets
   * - ECO pass 1, shift session at FF
     - 18:33
     - n/a (shift)
     - +16.6 ps, nothing to repair
     - 0 cells changed
   * - ECO pass 1, route attempts 1 and 2
     - 18:43, 18:56 (581 s, 801 s)
     - stopped on DRT-1231 at the SE pins of
       ``u_history/g_lane[24].code[7]`` and
       ``u_correlation/g_part[8].subband_sum[7]``, untouched scan flops
     -
     - 33 nets, then 35
   * - ECO pass 1, route attempt 3, from the guides
     - 20:15 (4,709 s)
     - 0 violations
     -
     - every signal net
   * - ECO pass 2, functional session
     - 20:26
     - +5.7 ps (0) before and after, sign-off SPEF of pass 1's routes
     - +8.3 ps before, +11.1 ps after
     - 3 cells changed, 6 nets
   * - ECO pass 2, shift session at FF
     - 20:26
     - n/a (shift)
     - +16.8 ps, nothing to repair
     - 0 cells changed
   * - ECO pass 2, route attempt 1
     - 21:14 (2,875 s)
     - stopped on DRT-1231 at the SI pin of
       ``u_output/end_record_generation[4]``, an untouched flop
     -
     - 6 nets
   * - ECO pass 2, route attempt 2
     - not finished
     - stopped by the end of the session
     -
     - 7 nets
   * - ECO pass 2 again (resumed at 8404b77), route from the guides
     - 00:03 next day (4,870 s)
     - 0 violations, functional session as before
     -
     - every signal net
   * - Final stage
     - 00:05
     - placement legal
     -
     - 76,854 cells, 10,376 um2, SLVT 311 (0.4%)

The clock-tree stage's legalizer, now without mirroring, raised the wire
length by 2% (334,447 to 340,168 um); its last figures are within 2 ps of
main-9's. The detailed route ended at -1.9 ps of setup on sign-off's
parasitics, against main-9's -7.9 ps, and the ECO's first pass needed 16
cells against main-9's 43. Its first two route attempts stopped on
DRT-1231 at scan-enable pins of flops that the ECO did not touch, as
main-7's incremental attempts had, and the third attempt routed every
signal net from the guides, the flow's fallback, in 78 minutes.

The second pass's first route attempt stopped on DRT-1231 after 2,875 s,
at the SI pin of ``u_output/end_record_generation[4]``, a flop that the
pass did not touch, and the second attempt, with that pin's net
(``u_output/net12341``) added to the six changed nets, started at 21:14.

The session that ran it ended during that attempt. Commit 8404b77 then
made every ECO pass route from the guides with every signal wire dropped,
which is the third attempt's procedure, and the run was resumed at 22:27
on the next day with ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in
the same clone, pulled to that commit, and the same build folder. Make
keeps a database whose inputs are older, so the date of ``5_3_eco.odb``
and of the second pass's parasitics was set forward by hand after the
pull: the first pass's routes came from the third attempt, which read
only ``5_3_eco_placed.odb`` and dropped every signal wire as the new
script does, so only the order in which the wires were dropped differs.
The second pass ran again from its functional session (same figures,
+5.7 ps and +11.1 ps, 3 cells and 6 nets) and routed from the guides.


Sign-off
--------

The final database was complete at 00:05, and the views, their read-back
(READBACK PASS at SS and FF), the clock report, both scan shift runs and
the four-state simulation passed. The run's ``signoff run`` (00:44 to
01:15, 14 jobs) ended:

.. code-block:: text

   FAIL  rebuilt      0 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1308 s
   PASS  rtl          7 of 7 items passed, 1450 s
   SIGNOFF FAIL ifd (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

``rebuilt`` compares the views that the build wrote with those committed
at the clone's commit, and those were still main-9's, from the flow with
mirroring: the LEF differs, and 1,025 entries of the SS model and 1,066
of the FF model differ (the first, ``bin_tlast``'s capacitance, 0.6725
against 0.6606 fF at SS). The failure was expected from the start, since
a run of the changed flow was not to build main-9's views. Every other
check passed. ``runs/signoff.csv`` of this run was kept outside the
repository; the one committed is the later run's below.

.. list-table::
   :header-rows: 1

   * - Figure
     - main-9 (commit 0d1ad52)
     - main-10
   * - Setup, func, SS / TT / FF
     - +6.8 / +151.8 / +213.1 ps
     - +2.2 / +160.5 / +216.2 ps
   * - Hold, func, SS / TT / FF
     - +29.4 / +18.4 / +10.8 ps
     - +22.4 / +16.2 / +8.9 ps
   * - Hold, shift, SS / TT / FF
     - +29.4 / +18.4 / +10.7 ps
     - +22.4 / +16.2 / +8.9 ps
   * - Data slew, worst
     - 284.6 ps (SS), 190.7 ps (FF)
     - 271.9 ps (SS), 203.5 ps (FF)
   * - Clock pin slew at TT
     - 48.2 ps
     - 45.9 ps
   * - IR drop, VDD / VSS
     - 2.32% / 1.53%
     - 2.33% / 1.53%
   * - Power, ``workload`` at TT
     - 44.78 mW
     - 44.79 mW
   * - Wire length, vias
     - 386,566 um, 736,787
     - 396,380 um, 746,889
   * - Cells, final
     - 76,956
     - 76,854

The worst setup path at SS is ``u_classifier/read_pointer[0]`` to
``u_classifier/match_found`` (+2.2 ps), and the worst hold at FF is a lane
queue register into the lane SRAM's write data (``g_queue[1].slot_word[120]``
to ``u_sram.u_macro/wd_in[120]``, +8.9 ps), through the SRAM's
typical-only view. Both are within their limits, and FF hold keeps the
+6 ps left for flat timing. The ECO's own estimate of setup was +5.7 ps,
3.5 ps above sign-off's figure on the final routes.

Read-back of main-10's views against the block (views minus block, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup difference
     - Hold difference
   * - SS
     - -9.3 to +32.8
     - +12.6 to +30.2
   * - FF
     - -4.0 to +15.8
     - +6.2 to +14.8

Databases of run rel-2 (a clean clone of f7d2cc0) equal main-10's by
``cmp`` from synthesis through global route; see the release record.

Sign-off with its own views (main-10s)
--------------------------------------

After main-10's views were committed (commit f7d2cc0), the clone was
pulled to that commit and ``signoff run signoff/ifd.toml -j 4 --record``
was run again on the same build folder, from 01:15 to 02:27, beside run
rel-2. No database was rebuilt. It ended:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 3740 s
   PASS  mutants      2 of 2 items passed, 3806 s
   SIGNOFF PASS ifd: 30 passed; not applicable: frozen, antenna, levels, record

Its figures equal the first run's, and ``runs/signoff.csv`` is its record.
Its ``rebuilt`` items compare the build's views with copies of
themselves, so they show no repeat; run rel-2 shows that.

