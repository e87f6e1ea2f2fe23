Clean checkout through make signoff (main-4)
============================================

Run main-4 is the first ``make signoff`` from a clean clone, with
``THREADS=8``, ``SIGNOFF_FLAGS=--record`` and an empty ``HOME``. Synthesis
to global routing ran at commit 00306dc. The clone was then brought
forward before each later stage: detailed routing at 9b5b18e, and the ECO
and everything after it at 2f54e8e. No script of a stage before the ECO
changed between those commits. Synthesis to detailed routing gave exactly
the stage reports of main-3 (setup +11.0 ps and hold +1.1 ps on sign-off's
parasitics of the routes), and ``runs/signoff.csv`` was written by this
run.

The ECO
-------

The ECO was the one of 278ad1f with the guard of 2f54e8e. It gave
``evt_tvalid``'s register a BUFx8 leaf of its own, moved both settings-copy
clock buffers by 64 um to the median of their sinks and upsized them to
BUFx16f, and upsized one ``u_regfile`` driver from BUFx10 to BUFx24 for
slew. Hold repair at a 10 ps margin made up most of the 258 new, resized
or moved cells. The router then routed every net again from the guides,
with no violation.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 6 pins over; worst
                      u_regfile/g_entry[10].entry_data[18]$_DFF_P_/SE 0.3235 ns (at most 0.32)
                      fail slew/func/FF: 19 pins over; worst u_correlation/_22259_/B
                      0.3275 ns (at most 0.32)
   FAIL  clocks       fail pending/slew/func/TT: nothing fails under the pending row
   SIGNOFF FAIL ifd (not signed off): 25 passed; failed: clocks, electrical

Slack, port skew, clock slew, routing, DRC, LVS, IR, power, coverage and
mutants passed. The clocks check failed only because the pending rows
for main-3's clock slew had nothing left to cover. The lock check reads
N/A in the clone, which has no copy of the locked limits beside it, and
record reads N/A because this run wrote the file.

Two data slew misses are left. They sit on a 109-load net in
``u_correlation`` (BUFx24 driver, 327.5 ps at FF) and on a 61-load
scan-enable net in ``u_regfile`` (BUFx6f driver, 323.5 ps at SS). Neither
net passed 290 ps on the routes before the ECO, so the ECO left them alone.
Routing every net again moved them over the limit. The next attempt must
give high-fanout nets a wider slew margin before detailed routing, so that
a reroute cannot push them over.

.. list-table::
   :header-rows: 1

   * - Figure
     - main-3
     - main-4
   * - Setup slack, func, SS
     - +7.5 ps
     - +5.8 ps
   * - Hold slack, func, FF
     - +1.3 ps
     - +2.8 ps
   * - Port registers, worst from the mean (SS)
     - 44.0 ps
     - 43.0 ps (limit 44.4)
   * - Clock pin slew at TT
     - 90.1 ps
     - 39.6 ps
   * - Data slew misses
     - 22 pins at FF
     - 19 pins at FF, 6 at SS
   * - Routing and DRC violations
     - 0 and 0
     - 0 and 0
   * - Cells, final
     - 72,652
     - 72,651
   * - Power (``workload``), IR drop
     - 44.5 mW, 2.32%
     - 44.5 mW, 2.32%
