Release run of commit f7d2cc0 (rel-2)
=====================================

Run rel-2 is ``make signoff THREADS=14 SIGNOFF_FLAGS="--record
--release"`` from a clean clone of commit f7d2cc0, placed beside the
locked limits, with the build folder empty. The commit holds run
main-10's abstract and timing models under ``views/``, so the release's
``[[rebuilt]]`` items compare the views that rel-2 builds with main-10's.
Its flow equals main-10's except that every ECO pass routes from the
guides at once, which main-10's first pass did only at its third attempt
(see *Clean clone without the mirroring step (main-10)*). It started at
00:23, while main-10's views, clock report, scan shift and sign-off were
still running.

Stages that ended, against main-10's databases by ``cmp``:

.. list-table::
   :header-rows: 1

   * - Database
     - Written
     - Against main-10
   * - ``1_synth.v``, ``1_synth.odb``
     - 00:28
     - equal
   * - ``2_floorplan.odb``, ``2_floorplan.def``
     - 00:30
     - equal
   * - ``3_place.odb``
     - 00:49
     - equal
   * - ``4_1_cts.odb``, ``4_cts.odb``
     - 01:05
     - equal
   * - ``5_1_grt.odb``, ``5_1_grt.guide``
     - 01:13
     - equal
   * - ``5_2_route.odb``
     - 02:50 (97 min)
     - equal
   * - ``5_3_eco_placed.odb`` (ECO pass 1, functional and shift sessions)
     - 03:02
     - equal
   * - ``5_3_eco.odb`` (ECO pass 1, route from the guides, 4,442 s, 0 violations)
     - 04:16
     - same size, bytes differ; DEF written from each equal
   * - ``5_4_eco_placed.odb`` (ECO pass 2, functional and shift sessions)
     - 04:27
     - same size, bytes differ as in pass 1; the same 3 cells and 6 nets
       changed, +5.7 ps setup and +8.3 ps to +11.1 ps hold as main-10's

The detailed route's log matches main-10's line for line apart from
times and memory, and its database is byte-equal, so the router repeats
at fourteen threads, here beside run main-10s on four more jobs.

The ECO's first pass changed the same 33 nets, and its route from the
guides met the same violation counts as main-10's third attempt at each
iteration (14,924, 2,688, 1,970, then 0). Main-10 reached that route
through two stopped attempts, whose DRT-1231 nets it dropped first, while
rel-2 drops every wire in one pass, so the two databases hold the same
wires in a different internal order. ``write_def`` of each ``5_3_eco.odb``
(one OpenROAD session each) gave two DEF files of 89,424,809 bytes that
``cmp`` finds equal, so placement and routing are the same. Later stages, the views and the release
sign-off had not ended when this record was written; it is completed when
the run ends.
