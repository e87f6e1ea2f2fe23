Release bars on the signed-off database (relcheck, rtl-plain)
=============================================================

Before the release run, the release bars were tried on run main-9's build,
the database whose views are committed, so that a bar that the release run
would miss shows in 40 minutes rather than in 7.5 hours.

Run relcheck
------------

``signoff run signoff/ifd.toml --release -j 4`` with its own ``--out``,
from a clean clone of commit 02a526c whose ``build`` is main-9's build
folder, while the release run's flow used eight other cores. It ran from
10:14 to 11:24.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  faults       7 of 7 items passed, 898 s
   FAIL  rtl          6 of 7 items passed, 3040 s
           fail random: 13 differences from the RTL in 64 random runs of 20000 cycles: evt_tdata[5] in cycle 0, evt_tdata[6] in cycle 0, evt_tdata[7] in cycle 0, evt_tdata[8] in cycle 0, evt_tdata[9] in cycle 0 and 8 more
   SIGNOFF FAIL ifd (not signed off): 30 passed; failed: rtl; not applicable: frozen, antenna, levels

Every other check passed: ``rebuilt`` shows that the committed abstract and
timing models equal main-9's views, ``faults`` ran all seven planted faults
(two of them only at a release), ``record`` passed, and every figure equals
main-9's own run apart from the RTL simulation time. The ``rtl`` items in the two runs, on the same netlist:

.. list-table::
   :header-rows: 1

   * - Item
     - main-9 (no ``--release``)
     - relcheck (``--release``)
   * - outputs
     - 164 of 164 proved equal
     - 164 of 164 proved equal
   * - registers
     - 10,786 of 11,058 next states proved
     - 10,074 of 10,346 next states proved
   * - clocks, resets
     - 10,235 of 10,235
     - 9,923 of 9,923
   * - undecided points (``points.txt``)
     - 272
     - 272, the same list
   * - random
     - 0 differences in 64 runs of 20,000 cycles
     - 13 differences, all five that it names in cycle 0

The release run's check folder holds a second reading of the RTL,
``read_slang-optimised`` (flattened, ``synth -run coarse:fine``,
``opt -full``), which main-9's has not, and its register count is that of
the optimised reading. Outputs proved equal from matching start states but
differing in cycle 0 are read here as start-state differences: registers
that the optimised reading merged or removed have no partner in the
netlist, whose copies start at random. The check's help says that power-up
state is not judged. The five named bits are port registers of
``u_output``, loaded only when ``evt_tready`` or ``!evt_tvalid`` and not
reset, so before their first load they carry no record (``evt_tvalid`` is
reset low). The eight other differences are not named in the report, so it
is not known whether all of them are in cycle 0.

Run rtl-plain
-------------

``signoff run signoff/ifd.toml --only rtl -j 3`` on the same build and
clone, without ``--release`` (which refuses ``--only``): 7 of 7 items, 0
differences from the RTL in 64 random runs, read from the written RTL only,
with 32,767 compare points as in main-9. The optimised reading is therefore
a release bar, not an effect of fewer cores or a longer run.

Result
------

The release bars fail on ``rtl:random`` alone, on a database that passes
every check without them. The item is listed in ``signoff/pending`` with a
reason that starts with ``tool:``, since the fault lies in how the release
reading matches start states rather than in the netlist; the ``rtl`` check
without ``--release`` (0 differences, every output proved) stands in for
it, and no check of the project's own was written for it. A release with a
pending row still fails (``--release``: an open item fails), so release
1.0 is not signed off at the release bars while the row stands.

Release run rel-1 (not finished)
--------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="--record --release"`` from a clean
clone of 02a526c, started at 10:13, beside run relcheck until 11:24. Its
synthesis, floorplan and placement databases are byte-equal to main-9's;
its clock-tree database is not. The stages' reports differ first at the
global route (TNS -3,026.5 ps against -3,019.4 ps, WNS -36.8 ps in both);
the detailed route ended with 0 violations at 12:54, and the ECO's first
functional session changed 44 cells and 89 nets against main-9's 43 and
87 (setup +5.8 ps against +6.0 ps on sign-off's parasitics), and its shift
session took ``rst_n`` from -0.7 ps to +17.8 ps as in main-9. The first
ECO route stopped on DRT-1231 at the same pin after 2,875 s and its retry
routed. The run had not ended when this record was written, so it gives
no sign-off figure, and with a database that differs from main-9's it is
not expected to build the committed views equal.

A dump of every instance of both clock-tree databases (name, master,
location, orientation; ``openroad`` at one thread on each ``4_1_cts.odb``)
differs in two lines: ``u_classifier/hold12777`` is R180 in main-9 and MX
in rel-1, and ``u_classifier/hold5180`` MY and R0, at the same locations.
So the divergence is the mirroring step of the stage's detailed placement
(``optimize_mirroring``), which reported 27,609 and 27,607 mirrored
instances. At placement its count also differed (20,592 and 20,593) while
the databases stayed equal.

The connections of every instance are equal in the two databases too. Run
alone on one database read fresh, ``optimize_mirroring`` repeated itself:
three sessions at two threads on main-9's ``3_place.odb`` mirrored 3,164
instances each with equal results, and two sessions at eight threads on its
``4_1_cts.odb`` mirrored 3,455 each with equal results. So the step decides
the same on the same database in a fresh session, and the two decisions
that differ came with the state of the clock-tree stage's own session. What
in that state differs was not found.

Run relcheck2: the ``tool:`` row tried again
--------------------------------------------

``signoff run signoff/ifd.toml --release -j 3`` with its own ``--out``, on
main-9's build again, from a clone of commit 3477125 (which has the
``signoff/pending`` row; signoff 1.6d, as in relcheck), 16:02 to 17:37,
beside runs main-10 and main-10b:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   FAIL  rtl          6 of 7 items passed, 4090 s
           fail random: 13 differences from the RTL in 64 random runs of 20000 cycles: evt_tdata[5] in cycle 0, evt_tdata[6] in cycle 0, evt_tdata[7] in cycle 0, evt_tdata[8] in cycle 0, evt_tdata[9] in cycle 0 and 8 more [open: tool: ...]
           note: not a full proof: 272 of 31431 compare points rest on 20000 random cycles
   PASS  faults       7 of 7 items passed, 1116 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL ifd (not signed off): 30 passed; failed: rtl; not applicable: frozen, antenna, levels

The same 13 differences as in relcheck, now reported under the open row.
The row stays, and the release bars still fail on it alone.

The release run rel-2 later passed the item with the same signoff version
(0 differences, 32,767 compare points as in the plain check), and the row
was taken out (see *Release run of commit f7d2cc0 (rel-2)*).

Mirroring taken out of the flow (runs main-10 and main-10b)
-----------------------------------------------------------

Commit 3477125 takes ``optimize_mirroring`` out of ``legalize`` in
``flow/scripts/stage_common.tcl``, so every detailed placement of the flow
is the legalizer alone. Two clean clones of that commit were then built
side by side from empty build folders, both at ``THREADS=14``: run
main-10, ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from 16:01,
and run main-10b, ``make grt THREADS=14`` from 16:02, with run relcheck2
(below) on three more cores, so that the machine was loaded beyond its 15
cores for most of the hour. ``cmp`` of the two runs' databases:

.. list-table::
   :header-rows: 1

   * - File
     - main-10 against main-10b
   * - ``1_synth.v``, ``1_synth.odb``
     - equal (the netlist is also equal to main-9's)
   * - ``2_floorplan.odb``, ``2_floorplan.def``
     - equal (also equal to main-9's)
   * - ``3_place.odb``
     - equal
   * - ``4_1_cts.odb`` (clock trees)
     - equal
   * - ``4_cts.odb`` (after the shift-hold step)
     - equal
   * - ``5_1_grt.odb``, ``5_1_grt.guide``
     - equal

So without the mirroring step the flow repeats through global routing at
a fixed thread count, also under load, where rel-1 had parted from main-9
at the clock trees. The later stages (detailed route, ECO, final) were
built only once, in main-10; whether they repeat is shown only by a second
full run, whose ``[[rebuilt]]`` items compare its views with main-10's once
those are committed.

Without mirroring the placement's legalizer changed the wire length by 0%
(308,961.0 to 308,961.2 um, against -1.7% with mirroring in main-9), and
the stages' own figures moved little: placement ended at +2.4 ps of setup
(main-9: +0.3 ps), and the global route's repair at -10.6 ps WNS and
-243.9 ps TNS (main-9: -8.6 ps and -23.5 ps), with 76,841 cells (main-9:
76,911). The ECO repairs what the global route leaves, as in main-9.
