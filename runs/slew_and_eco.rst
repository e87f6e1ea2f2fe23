High-fanout nets and the incremental ECO
========================================

Run main-4 failed sign-off on data slew alone: 19 pins of a 109-load net in
``u_correlation`` at 327.5 ps (FF) and 6 scan-enable pins of a 61-load net
in ``u_regfile`` at 323.5 ps (SS), against 320 ps. Both nets hang on a
single buffer and were under 290 ps before the ECO routed every net again.
This record covers the cause, the fix at placement, and the change of the
ECO from a full reroute to an incremental one.

Cause
-----

The flow gave repair no fanout rule and a slew margin of 10%, so a large
load could sit behind one strong buffer with little room left for routing.
``make slew-survey`` (``flow/scripts/slew_survey.tcl``) lists every net with
more than 32 loads or a load pin above 272 ps (85% of the limit), one corner
a session. On main-4 it found:

.. list-table::
   :header-rows: 1

   * - Stage of main-4
     - Nets over 32 loads
     - Above 272 ps
     - Worst
   * - Global route (estimate), SS
     - 532
     - 1
     - 285.5 ps, ``u_regfile/net3182``, 95 loads on a BUFx10
   * - Final, sign-off SPEF, SS
     - 532
     - 3
     - 323.5 ps, ``net3693``, 61 scan-enable pins on a BUFx6f
   * - Final, sign-off SPEF, FF
     - 532
     - 4
     - 327.5 ps, ``u_correlation/net2598``, 109 loads on a BUFx24

The largest nets carried 121, 109, 98 and 95 loads. Of the 30 slowest at
SS, 11 were scan-enable leaves of 44 to 61 pins that repair had built from
BUFx5 and BUFx6f.

Fix
---

Placement and global routing now repair with ``set_max_fanout 32`` and a
20% slew margin. The scan enable gets a planned tree right after the chains
are stitched (see the scan guide, section Scan enable tree): 1,024 BUFx4f
leaves of at most 11 pins, 128 BUFx8 branches and 16 BUFx12f trunks, in
place of 237 synthesis buffers and the repair's tree. The worst 20 hold
and setup paths of main-4 were read first (sign-off SPEF, both corners):
the worst hold endpoints at FF were scan inputs behind the settings-copy
clock gates (+2.8 ps), whose clock buffers the ECO had moved, and SRAM
write data (+7.8 ps). So the hold margin was raised where buffers are
cheap, 15 ps at the clock-tree and global-route stages in place of 10,
and the ECO's went from 10 to 11 ps.

Run main-5 took this flow from the floorplan to global routing in the
working tree (content of e94195e). At global routing no net had more than
32 loads. One net stood above 272 ps: ``net13896``, a 32-load fanout net
that repair had driven from a BUFx2 (307.0 ps at SS on the estimate). The
ECO upsizes such drivers once routed.

.. list-table::
   :header-rows: 1

   * - Global route
     - main-4
     - main-5
   * - Nets over 32 loads
     - 532
     - 0
   * - Nets above 272 ps, SS
     - 1 (285.5 ps)
     - 1 (307.0 ps)
   * - Setup WNS after repair
     - +1.1 ps
     - -15.0 ps (TNS -47.6 ps)
   * - Cells
     - 72,396
     - 73,917

The fanout buffers cost setup: the worst path at global routing of main-5
passes two 32-load fanout buffers (BUFx3 and BUFx2, 145 and 160 ps of
slew). Repair at the clock-tree stage recovers most of it, and the ECO
repairs setup on sign-off's parasitics.

The repair at global routing ran inside an incremental route on main-5's
first attempt, and the closing incremental route stopped on GRT-0228 (a
horizontal edge usage of 65535 at gcell 304, 6) during hold repair, after
setup repair had removed four buffers. The repairs now run on the first
global route, and the block is routed globally again after them.

ECO
---

The ECO routed every net again from the guides (about an hour), because an
incremental route of main-3 had stopped on DRT-1231 at an untouched pin.
It now runs in two passes. Each pass reads sign-off's SPEF of its input,
records the nets that it changed, and drops only their wires. The route
is tried again with the nets of the pins that DRT-1231 names, and after a
second stop it drops every signal wire and routes from the guides. A pass
that changes nothing keeps the routes.

The incremental route was first tried on main-3's routed database
(``5_2_route.odb``) at four threads, with an ECO hold margin of 13 ps:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ECO analysis
     - setup +11.0 to +12.2 ps, hold +1.1 to +13.0 ps (ECO estimate);
       1,483 cells new, resized or moved, 1,479 of them BUFx2 hold buffers;
       2,914 nets changed
   * - Detailed route, iteration 0
     - 1,977 violations
   * - Iteration 1
     - 640 violations
   * - Iteration 2
     - stopped after 3,451 s on DRT-1231 at
       ``u_history/dump_hist_data[190]`` D (net ``sram_rdata[190]``) and
       ``u_correlation/g_part[3].right_sum[8]`` SI, both on untouched nets
   * - Second attempt
     - stopped by hand during pin access to free memory for run main-6

The first pin is the one on which the incremental attempt of main-3 had
stopped. The router stops when it rips up an untouched net whose pin has
no access point in the incremental session. The number of changes made
the route long and the rip-ups many: almost every hold buffer was there
because global routing had left hold at its 10 ps margin, 9 ps above what
sign-off then read on the routes. With 15 ps at global routing and 11 ps in
the ECO, the hold buffers go in before detailed routing, and the ECO is
left the few that extraction shows.

Not checked
-----------

The second attempt on main-3 was not run to its end, so a retry with the
named nets was not seen to succeed on that database. The ECO of run main-6
is the first whole run of the new stage.
