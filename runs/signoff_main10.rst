Clean clone without the mirroring step (main-10)
================================================

Run main-10 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 3477125, placed beside the locked limits, with the
build folder empty. It is the first run of the flow whose detailed
placements leave out ``optimize_mirroring`` (see *Release bars on the
signed-off database (relcheck, rtl-plain)*, section Mirroring taken out of
the flow), and the first at fourteen threads. It started at 16:01. Run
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
