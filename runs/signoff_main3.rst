Routed block with the ECO stage (main-3)
========================================

Run main-3 rebuilt the block from the floorplan with the Makefile's stages
at ``THREADS=8``: floorplan to detailed routing at commit fc4df67, the ECO
at 99234c5 and 9b5b18e, fill and GDS at 9b5b18e. ``signoff run
signoff/ifd.toml -j 6`` then judged the final database. The scripts of the
stages before the ECO did not change after fc4df67.

MAT0 and MAT1
-------------

The single routing marker of main-2 (M4 spacing at the MAT0 and MAT1
abutment) came from MAT0's lowest pin, which lies 48 nm above its bottom
edge, against MAT1's whole-macro M4 obstruction, which counts as wide metal
and needs 72 nm. No routing could clear it. MAT1 now sits one M4 pitch
lower, and main-3's detailed route ended with no violation.

Parasitics for the flow
-----------------------

OpenRCX, run in the flow's own sessions on the main-2 routes, gave timing
far from sign-off's. Sign-off's extraction sets a resistance for every cut
layer, and the flow's has none.

.. list-table::
   :header-rows: 1

   * - main-2 routes
     - Setup WNS
     - Hold WNS
     - Mean clk arrival (SS)
   * - OpenRCX in the flow, one or two corners
     - +82.2 ps
     - -47.8 ps
     - 236.1 ps
   * - sign-off's SPEF read for each corner
     - -1.6 ps
     - -1.1 ps
     - 330.5 ps
   * - sign-off
     - -1.6 ps
     - -1.1 ps
     - 330.5 ps

The ECO therefore reads the SPEF that ``signoff run --only parasitics``
extracts from the routed database, and the final clock report and the
timing views read the SPEF of the last sign-off run. The final stage no
longer reports timing.

Before the ECO
--------------

Sign-off's timing checks on the routed database (``--only
slack,clocks,electrical``) gave setup +11.0 ps and hold +1.1 ps, with the
port registers within 26.8 ps of the mean. Two checks failed. Six pins in
``u_regfile`` were over the 320 ps slew limit at FF by up to 1.2 ps, and 13
register clock pins were over the 60 ps limit at TT. The worst of those,
93.5 ps, was ``evt_tvalid``'s register, which hung directly on a branch net
100 um away, because no leaf of its ungated branch lies near the east end
of the port strip. The others were the active settings copies in ``u_csr``.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - 1 (99234c5)
     - Routed only the changed nets over the old wires. Stopped in the
       router's second pass with DRT-1231 on ``u_history/dump_hist_data[190]``
       D, a pin of an untouched net far from any change.
   * - 2
     - Also dropped the wires of every cell that abuts a change. Stopped on
       the same pin. The router works out pin access with the old wires in
       place.
   * - 3 (9b5b18e)
     - Drops every signal wire and routes from the guides, as the first
       detailed route did. Gave ``evt_tvalid``'s register a BUFx8 leaf of its
       own and upsized the two settings-copy clock buffers. Hold repair at a
       10 ps margin added most of the 258 new, resized or moved cells.
       Routed with no violation in 61 minutes.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   fail slew/func/FF: 22 pins over; worst u_correlation/_22261_/B
                      0.3329 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 90.145 ps (at most 60),
                      u_csr/g_active[1].copy_floor[3]$_DFF_P_/CLK; 16 of 10249 pins over
   SIGNOFF FAIL ifd (not signed off): 25 passed; failed: routing, slack, clocks;
   open: electrical

Routing, slack and the port skew failed only because their pending rows
from main-2 had nothing left to cover. Setup was +7.5 ps (func, SS), hold
+1.3 ps (func, FF), and the routing had no violation.

Two misses remain, and both were caused by the ECO itself.

* ``repair_design`` buffered the slowest net into a 100-load net,
  ``u_correlation/net13600``. Its new wire was not estimated in the session
  (EST-0027), and it reads 333 ps at FF.
* The settings copies' clock buffer stands 64 um from its nine sinks. A
  larger driver took their clock pins from 82 to 90 ps at TT.

Commit 278ad1f changes the ECO for both. Slow data nets now only get
stronger drivers, on wires that are already extracted, against 290 ps. The
driver of a slow clock net moves to the median of its sinks. A dry run of
that ECO on the main-3 routes (``IFD_ECO_STOP``, no routing) moved both
settings-copy buffers by 64 um and upsized one ``u_regfile`` driver, after
which its worst pin estimates 307 ps. The dry run was not routed and was
not judged by sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - main-2
     - main-3
   * - Setup slack, func, SS
     - -1.6 ps
     - +7.5 ps
   * - Hold slack, func, FF
     - -1.1 ps
     - +1.3 ps
   * - Port registers, worst from the mean (SS)
     - 60.1 ps
     - within the limit
   * - Routing violations
     - 1
     - 0
   * - Data slew misses at FF
     - 31 pins
     - 22 pins
   * - Clock pin slew at TT
     - 55.1 ps
     - 90.1 ps (16 pins over)
   * - Cells, final
     - 72,734
     - 72,652
   * - Power (``workload``), IR drop
     - 44.3 mW, 2.32%
     - 44.5 mW, 2.32%
