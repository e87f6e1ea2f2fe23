First full pass of the two-lane derivative (ifd2-1)
===================================================

Run ifd2-1 is ``make signoff DESIGN=ifd2 THREADS=14`` from a clean clone
of commit bfd5b58, placed beside the locked limits, with an empty build
folder. It started at 14:27. Run one-1 (:doc:`one_lane_check`) shared the
machine until 15:12, and the bench, mutant and CI runs of the derivative
ran beside it at four threads or fewer.

Figures are at SS for setup and FF for hold, from each stage's own report
(``build/ifd2/reports/*_steps.txt``), with scan enable lifted from its
case analysis as the flow does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Setup WNS (TNS)
     - Hold WNS
     - Cells
     - Lane fence
   * - Synthesis
     - 14:31
     - n/a
     - n/a
     - 70,623, 11,180 flops
     - n/a
   * - Floorplan
     - 14:33
     - n/a
     - n/a
     - 
     - 50.0%, 15,523 cells
   * - Placement
     - 14:55
     - +0.7 ps (0), ideal clocks
     - ideal clocks
     - 69,615
     - 53.8%
   * - Clock trees
     - 15:11
     - -0.5 ps (-0.5 ps)
     - -62.4 ps
     - 86,025
     - 61.5%
   * - Shift hold
     - 15:15
     - n/a (shift)
     - +20.0 ps (shift)
     - 87,560
     - 61.6%
   * - Global route, after repair (overflow 0)
     - 15:25
     - -16.2 ps (-128.6 ps)
     - +11.4 ps
     - 88,430
     - 62.3%
   * - Detailed route, 0 violations, 0 antenna violations
     - 17:13 (104 min)
     - -10.2 ps (-99.3 ps), sign-off SPEF
     - +2.7 ps
     - 
     - 
   * - ECO pass 1, functional session
     - 17:22
     - +4.3 ps (0), ECO estimate
     - +11.0 ps
     - 154 cells changed, 336 nets
     - 62.4%
   * - ECO pass 1, shift session at FF
     - 17:25
     - n/a (shift)
     - +12.9 ps, nothing to repair
     - 0 cells changed
     - 62.4%
   * - ECO pass 1, route from the guides, 0 violations
     - 19:12 (99 min)
     - 
     - 
     - every signal net
     - 
   * - ECO pass 2, functional session
     - 19:21
     - +0.2 ps (0) before, sign-off SPEF of pass 1's routes; +4.2 ps after
     - +6.8 ps before, +11.0 ps after
     - 18 cells changed, 36 nets
     - 62.4%
   * - ECO pass 2, shift session at FF
     - 19:23
     - n/a (shift)
     - +13.0 ps, nothing to repair
     - 0 cells changed
     - 62.4%
   * - ECO pass 2, route from the guides
     - running
     - 
     - 
     - every signal net
     - 

Placement
---------

Placement repaired setup to +0.7 ps. The worst paths are inside lane 1
(``use_low`` to the even word and the write queue) and from lane 0's
cyclic result into the classifier. The eight chains hold 1,397 or 1,398
flops (spread 0.1%), and the scan-enable tree has 1,024 leaf, 128 branch
and 16 trunk buffers. The global router's estimate at placement used
15.6% of the routing resources with no overflow. The congestion map shows
the fence and the correlation unit as the busiest areas, with no layer
over its capacity.

.. image:: ../doc/images/ifd2_placed.png

Clock trees
-----------

Hold repair at the clock-tree stage stopped with RSZ-0064 after 559
buffers, at -62.6 ps against the one-lane block's +15.0 ps (10,908
buffers). Every endpoint left short is a scan input (``SI``) in the
register file or lane 1. The worst is ``u_regfile/g_entry[8].entry_data[6]``,
fed from ``u_classifier/magnitude_parity``, whose clock arrives at
204.0 ps at FF while the register-file entry's clock arrives at 328.6 ps,
behind nine delay buffers that the tree builder put on its branch. The
global route stage repaired these endpoints with 301 hold buffers, to
+11.4 ps.

Global route
------------

The route used 17.5% of the resources with no overflow and
593,030 um of wire. Repair left -16.2 ps of setup, on paths from the
input unit's correlation data into the correlation unit's sums, the same
class of path as the one-lane block's, which the ECO closed there.

Detailed route and the ECO
--------------------------

The detailed route ended with no violation after seven iterations
(23,771 markers after the first), in 94 minutes of routing at a peak of
33 GB. On sign-off's parasitics of its routes the worst setup path was
-10.2 ps and the worst hold path +2.7 ps at FF. The first ECO pass
changed 154 cells and 336 nets and left +4.3 ps of setup and +11.0 ps of
hold on its own estimate. On the same parasitics the 319 port registers
of ``clk`` lay within 35.1 ps of their mean arrival of 362.9 ps, inside
the 44.4 ps window. The pass then routed every signal net again from the
guides, from 17:25.

The first pass's route from the guides took 99 minutes and ended with no
violation. On sign-off's parasitics of those routes the second pass read
+0.2 ps of setup and +6.8 ps of hold, and its repair of 18 cells and 36
nets left +4.2 ps and +11.0 ps on its own estimate. The 319 port
registers lay within 35.9 ps of their mean arrival. Its route from the
guides started at 19:22.

Not reached
-----------

The end of the session stopped the run during the second pass's route
from the guides, and its build folder was not kept, so the run ended
there. The final stage, the GDS, the views and their read-back at SS and
FF, the final clock report, the scan shift of the routed netlist, the
four-state simulation, the wrap test and the full ``signoff run`` of both
modes never ran, and the run has no sign-off figure for timing, IR drop,
DRC or LVS. The clone had been moved forward from bfd5b58 while it ran, to
commits whose layout-stage inputs equal bfd5b58's (only the views,
read-back, scan-shift, layout-check, fault and document files changed).
The derivative's next full pass is run ifd2-2 (:doc:`ifd2_second`).
