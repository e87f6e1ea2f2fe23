Clean clone at one commit, the clock pin of evt_tvalid (main-7)
================================================================

Run main-7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 42310a6, placed beside the locked limits, with the
build folder empty. It ran synthesis, the floorplan, placement, the clock
trees, global and detailed routing and the first ECO pass at that commit
without a hand in it. It was then stopped in the second ECO pass, once its
routes showed a clock pin that sign-off must fail (see Clock pin slew), and
the rest was finished by hand at the same commit. So it is not the
sign-off run of record. Figures are at SS for setup and FF for hold, from
each stage's own report, and on sign-off's parasitics of the stage's input
in the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Setup WNS (TNS)
     - Hold WNS
     - Cells
   * - Placement
     - 09:43
     - +0.3 ps (0)
     - ideal clocks
     - 61,904
   * - Clock trees
     - 09:49
     - -3.7 ps (-3.9 ps)
     - +12.5 ps
     - 76,594
   * - Global route, after repair
     - 09:51
     - -10.2 ps (-58.2 ps)
     - +10.8 ps
     - 76,924
   * - Detailed route, 0 violations
     - 10:42 (50 min)
     - -11.3 ps (-31.3 ps), sign-off SPEF
     - +7.8 ps
     -
   * - ECO pass 1, placed
     - 10:46
     - +5.5 ps (0), ECO estimate
     - +11.0 ps
     - 31 cells changed, 67 nets
   * - ECO pass 1, routed
     - 12:29 (103 min)
     - -9.3 ps (-155.6 ps), sign-off SPEF
     - -8.0 ps
     -
   * - ECO pass 2, placed
     - 12:33
     - +7.5 ps (0), ECO estimate
     - +11.0 ps
     - 73 cells changed, 149 nets

Data slew
---------

``make slew-survey`` lists every net with more than 32 loads or a load pin
above 272 ps (85% of the 320 ps limit). At global routing of main-7 no net
had more than 32 loads (main-4: 532), and one net stood above 272 ps:
``net16936``, 32 loads on a BUFx2 fanout buffer, 302.4 ps at SS on the
estimate (main-4: 285.5 ps, on a 95-load BUFx10). The ECO reads the
slew of every pin on sign-off's parasitics against 290 ps:

.. list-table::
   :header-rows: 1

   * - Point
     - Pins above 290 ps
     - Worst
   * - ECO pass 1, before (routes of the detailed route)
     - 8 or more
     - 292.9 ps at ``u_input/_3359_/C`` (``net16936``)
   * - ECO pass 1, after (driver ``fanout16936`` BUFx2 to BUFx24)
     - 0
     -
   * - ECO pass 2, before (routes of pass 1)
     - 0
     -
   * - ECO pass 2, after
     - 0
     -

Clock pin slew
--------------

The tree builder hung the register of ``evt_tvalid``, alone at the east
end of the port strip, straight on the level-3 net
``clknet_3_5__leaf_clk_regs`` beside 11 leaf buffers, about 126 um of wire
from its BUFx12f. Its clock pin read 137.7 ps at SS on the placement
estimate after the trees, 110.9 ps at TT at global routing (11 pins over
the 60 ps limit, the others the settings copies behind the ``g_active``
clock gates), and 100.9 ps at SS on the detailed routes. The first ECO
pass found no leaf within 40 um, could not give the register a leaf of its
own inside its arrival window, and moved the trunk driver 24 um to the
median of its 12 sinks and upsized it to BUFx16f. After the reroute the
pin read 158.1 ps at SS, and the second pass left it, its driver being
the largest. Sign-off would fail it.

The cause is at the clock-tree stage, and the fix is there (commit
e9f7700): a register on a trunk net gets a BUFx8 leaf of its own halfway
between the driver and the register, and a leaf whose driver stands far
from its sinks gets the driver moved to their median and a BUFx16f. The
ECO no longer moves a trunk driver. On main-7's placement at four threads
the clock-tree and global-route stages then gave:

.. list-table::
   :header-rows: 1

   * - Global route, estimate
     - main-7
     - e9f7700 on main-7's placement
   * - Worst clock pin at TT
     - 110.9 ps (``evt_tvalid``), 11 pins over 60 ps
     - 58.3 ps (``g_active[1]`` copy), 0 over
   * - Worst clock pin at SS
     - 120.9 ps, 16 over 60 ps
     - 60.8 ps, 5 over 60 ps
   * - ``evt_tvalid`` from the mean arrival, SS
     - within the window (worst +28.0 ps at ``scan_out[2]``)
     - +29.1 ps (limit 44.4 ps)
   * - Setup WNS (TNS) after repair
     - -10.2 ps (-58.2 ps)
     - -8.6 ps (-23.5 ps)
   * - Hold WNS after repair
     - +10.8 ps
     - +11.7 ps

The ``g_active`` leaves stay near the limit on the estimate (58.3 ps at
TT) with either driver, so their slew there is set by the wire. On main-7's
routes, after the ECO had moved their drivers, neither was over 55 ps at
SS.

The incremental ECO route
-------------------------

Each ECO pass drops the wires of the nets it changed and routes again. In
both passes the route stopped on DRT-1231 (a pin without an access point)
at the start of its third iteration, each time on a scan pin of an
untouched flop:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Wires dropped
     - Iterations 0 and 1
     - End
   * - Pass 1, attempt 1
     - 67 nets
     - 817, then 487 violations (141 metal spacing on M1, 337 on M2)
     - DRT-1231 after 1,491 s at ``u_csr/staged_offset[15][4]`` SE
   * - Pass 1, attempt 2
     - 68 nets
     - as attempt 1
     - DRT-1231 after 1,658 s at ``u_correlation/g_part[2].part[3]`` SI
   * - Pass 1, attempt 3
     - every signal wire, routed from the guides
     - 
     - 0 violations after 3,004 s
   * - Pass 2, attempt 1
     - 149 nets
     - 488 violations after iteration 1
     - DRT-1231 after 1,631 s at ``u_history/g_lane[10].code[2]`` SE
   * - Pass 2, attempt 2
     - 150 nets
     -
     - stopped by hand before its end
   * - Pass 2, attempt 3
     - every signal wire, routed from the guides
     -
     - 0 violations after 2,999 s

Attempt 2 of the second pass was stopped by hand at 13:17, after the first
pass had shown what it would do, and attempt 3 was started by hand at the
same commit with attempt 1's log in place of attempt 2's. The ECO stage
thus took 103 min in the first pass and about 95 min in the second, of
which 50 min each were the route from the guides.

Neither pin lies beside a cell that the ECO changed. A probe ran
``pin_access`` on the first pass's placed database and read every signal
pin's preferred access points: none lacked one. The router's pin access
works per unique instance (633 to 640 of them, about 5,100 pins), in the
first detailed route as in the ECO's, so running ``pin_access`` ahead of
the ECO's route computes nothing more; a trial of that on the second pass
was stopped after its pin access had repeated the same 5,134 pins. The
markers that keep the route going into its third iteration are metal
spacing on M1 and M2, which the first detailed route did not leave.
M1 carries no signal route here, so the likely place of those markers is
between the pins of a changed cell and the vias of its neighbours'
untouched nets, which the router can clear only by ripping those nets up.
This was not read from a marker report: the route writes one only at its
end. The trial below gave the nets of every cell beside a changed cell in
its row to the route as well, and did not remove them.

ECO neighbours
--------------

A trial (exp-eco) ran the ECO of the working tree on main-7's routes and
sign-off parasitics at four threads: the first pass, with the trunk driver
left in place, and the nets of the 27 cells beside its 31 changed cells
added, 148 nets in all (67 before; 81 of them still had wires). Its
incremental route stopped on DRT-1231 at the same pin as main-7's first
attempt, ``u_csr/staged_offset[15][4]`` SE, at the start of the third
iteration, after 3,714 s. The markers after the second iteration were
those of main-7 (141 metal spacing on M1, 335 on M2, 505 in all), so the
neighbours' nets are not what holds them. The change was not kept, and the
ECO still falls back to routing from the guides. Three attempts at an
incremental route have now stopped on DRT-1231 on this design (the retry
with the named nets, ``pin_access`` first, the neighbours' nets), and the
M1 markers that drive the router into its ripping iterations have not
been located; the route's marker report is written only at its end.

Sign-off
--------

The rest of ``make signoff`` (fill, GDS, views, read-back, clock report,
scan shift, four-state simulation and ``signoff run``) was started by hand
in the clone at 15:20, on the routes of the second pass, and ended at
16:01. The layout check, the views and their read-back (both corners),
both scan shift runs and the four-state simulation passed. The project's
clock report failed at SS on ``u_output/dump_ready`` (+47.7 ps from the
mean, limit 44.4 ps), and so did sign-off:

.. code-block:: text

   FAIL  clocks       10 of 13 items passed, 687 s
           fail port_skew/func/SS/clk: 0.04766 ns (at most 0.044444), u_output/dump_ready$_SDFF_PP0_/CLK at 0.3797, mean 0.332; 1 of 246 port registers over
           fail slew/func/TT: 150.44 ps (at most 60), u_output/evt_tvalid$_SDFFE_PP0P_/CLK; 1 of 10249 pins over
           fail slew/shift/TT: 150.44 ps (at most 60), u_output/evt_tvalid$_SDFFE_PP0P_/CLK; 1 of 10249 pins over
   SIGNOFF FAIL ifd (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

``dump_ready`` sits on ``clknet_leaf_39_clk_regs``, a leaf 8 um from its
sinks whose buffer hangs on the same trunk net as ``evt_tvalid``'s
register; the slow trunk after the ECO's reroute made the whole leaf late.
Both misses have the cause described under Clock pin slew.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - main-4
     - main-7
   * - Setup, func, SS / TT / FF
     - +5.8 / +133.5 / +201.4 ps
     - +5.2 / +154.0 / +219.0 ps
   * - Hold, func, SS / TT / FF
     - +17.1 / +8.3 / +2.8 ps
     - +21.0 / +17.1 / +10.3 ps
   * - Hold, shift, FF
     - +2.8 ps
     - +9.8 ps
   * - Data slew, worst
     - 327.5 ps (FF), 323.5 ps (SS)
     - 260.7 ps (SS), 192.1 ps (FF)
   * - Clock pin slew, TT
     - 39.6 ps
     - 150.4 ps
   * - Port registers of ``clk``, SS
     - 43.0 ps
     - 47.7 ps
   * - IR drop, VDD
     - 2.32%
     - 2.32%
   * - Cells, final
     - 72,651
     - 76,995

The views of ``make views`` read back on the wrapper with every group
within its budget, all 229 south and 103 west pins in the pin order's
order and no arc missing. Slack on the views, on the block itself, and
their difference (views minus block), in ps, from
``readback_views_<corner>.log``:

.. code-block:: text

   SS    group       budget      setup     block    diff       hold     block    diff
         bin_in         355      282.3     257.0    25.3      100.7      77.8    22.9
         event_in       400       58.9      24.8    34.1       92.0      70.1    21.9
         event_out      400      242.5     249.5    -7.0       98.4      68.2    30.2
         apb_in        2500     2327.8    2319.2     8.6       76.5      64.1    12.3
         apb_out       2500     1989.0    1998.4    -9.4      401.9     374.0    27.9
         scan_in        100      537.9     511.9    26.0       77.3      56.8    20.5
         scan_out       100      505.7     512.9    -7.2      136.1     107.4    28.8
   FF    bin_in         355      403.0     385.4    17.5       35.9      25.0    10.9
         event_in       400      240.8     219.0    21.8       30.7      19.8    10.8
         event_out      400      330.4     337.7    -7.2       48.4      30.3    18.1
         apb_in        2500     2405.5    2396.3     9.2       22.4      19.5     2.9
         apb_out       2500     2237.6    2246.1    -8.5      197.1     180.5    16.6
         scan_in        100      654.1     635.7    18.4       24.8      19.9     4.9
         scan_out       100      625.0     632.2    -7.2      69.9      52.6    17.3

As on main-4, the views read up to 34 ps more setup and 30 ps more hold
slack than the block, since ``write_timing_model`` leaves the derates out.

The hold margin for flat timing (at least +6 ps at SS and FF) and the data
slew limit were met with room. ``runs/signoff.csv`` is this run's.
