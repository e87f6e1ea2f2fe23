Integration notes
=================

The interference detector is delivered as a hard block for the DFE. The
chip carries two instances, each watching four of the eight receive
chains. This page gives what you need to place, connect, power and time an
instance. Ports and registers are in :doc:`interface`, the outline and pin
plan in :doc:`floorplan`.

Figures marked one-2 come from run one-2, which built release 1.0.1 (see
*One-lane block after the three fixes (one-2)*), on its final database
and the views that are committed. Its sign-off at the release bars
passed, with setup and hold met in both modes at every corner. Figures
marked main-10 come from release 1.0's run main-10; they concern the pins
and the power grid, which release 1.0.1 keeps unchanged. Timing through
the SRAMs rests on their typical-only views and is an estimate.

Placement
---------

The block is 261.36 x 130.68 um. It abuts the DFE on its south edge, and
both streams cross that edge. Clocks, resets, APB and scan enter on the
west edge. Leave the west edge free for those routes. The other two edges
carry no pins.

Signals use M1 to M7 only. The abstract blocks M1 to M7 from the origin to
259.21 x 129.49 um (one-2), the extent of the block's own shapes, so a
band of about 2.1 um along the east edge and 1.2 um along the north edge
is open on every layer. Keep your routes out of that band, or give the
block a halo. On M8 and M9 the abstract declares only the block's own
straps (see Power), so your straps on those layers can run over the whole
block where they line up with them.

Pin order
---------

The pin order file, ``pin_order.txt`` among the views, gives each pin's
edge and its position along it, counted from the west on the south edge
and from the north on the west edge. Every pin is 0.024 um wide and reaches
0.5 um into the block.

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 12 20

   * - Edge
     - Pins, in order
     - Layer
     - Pitch (main-10)
     - Span (main-10)
   * - South
     - ``bin_tdata[0]`` to ``bin_tdata[95]``, ``bin_tvalid``, ``bin_tlast``,
       ``evt_tdata[0]`` to ``evt_tdata[127]``, ``evt_tvalid``,
       ``evt_tlast``, ``evt_tready``
     - M5
     - 1.104 um
     - x = 4.81 to 256.52 um
   * - West
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``paddr``, ``psel``,
       ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``,
       ``pslverr``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - M4
     - 0.24 um
     - y = 40.48 down to 16.00 um

Each bus runs from bit 0 in the direction of the count, west to east on
the south edge and north to south on the west edge. Put the DFE's pins in
the same order, so that the 229 stream nets cross the abutment without a
detour.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Clock
     - What the chip must supply
     - Insertion at SS, min / mean / max (one-2)
     - Insertion at FF, min / mean / max (one-2)
   * - ``clk``
     - 1.125 GHz (888.889 ps) core clock, from the DFE's clock tree
     - 281.0 / 340.1 / 403.7 ps
     - 174.6 / 210.8 / 248.4 ps
   * - ``pclk``
     - 200 MHz APB clock, asynchronous to ``clk``
     - 96.2 / 104.3 / 115.0 ps
     - 57.4 / 64.1 / 69.8 ps

Insertion runs from the clock port to every register's clock pin, 10,054
sinks on ``clk`` and 208 on ``pclk`` (one-2), with the constraints' BUFx4
driver in front of the port (``make clock-report`` on the final database
with sign-off's parasitics). The mean is the figure that the port budgets
count from. The timing models carry the same trees without the driver as
their clock-tree arcs, 255.3 to 395.2 ps at SS and 163.5 to 246.1 ps at FF
on ``clk``, rising edge (one-2 views). The port budgets assume that the DFE's registers
are clocked at the block's mean arrival. If your tree reaches them earlier
or later, the difference comes out of the budgets.

Both resets are asynchronous and active low. Each is synchronized by two
flops in its own domain and used synchronously, so its clock must run while
it is low.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Reset
     - Shortest pulse
     - What it resets
     - Effect on the other domain
   * - ``rst_n``
     - three ``clk`` cycles
     - The whole core: settings, class tables, counters, history, any
       queued record. The core then writes every SRAM word to zero (256
       ``clk`` cycles) and waits for a TLAST.
     - The APB interface keeps running. Accesses end with ``pslverr`` until
       the clear has finished, and an access in flight may complete or
       fail, depending on whether the core's acknowledge crossed back first.
   * - ``presetn``
     - two ``pclk`` cycles
     - The APB interface only. ``pready`` is low while it is in reset.
     - The core keeps running, and settings, tables, dumps and
       integrations are unchanged. The first access after the reset waits
       up to six ``pclk`` cycles while the interface resynchronizes.

An access that the master abandons under ``presetn`` may still be
performed, and one that it holds may be performed twice. The cases are
listed in :doc:`interface`, section Resets and the table before it.

Port timing
-----------

Every stream and APB port is registered at its pin, except ``evt_tready``,
which fans out to the 130 event port registers through a buffer tree. The
block is timed with the budgets below outside it, each counted from the
block's mean clock arrival at the corner. Your side of each path must fit in
its budget, with the DFE's drivers (BUFx2 on data inputs, BUFx4 on the
clocks) and 4 fF on each output, as the constraints assume.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - Group
     - Ports
     - Clock
     - Budget
     - Direction
   * - Bin stream
     - ``bin_tdata``, ``bin_tvalid``, ``bin_tlast``
     - ``clk``
     - 355 ps
     - input
   * - Event stream in
     - ``evt_tready``
     - ``clk``
     - 400 ps
     - input
   * - Event stream out
     - ``evt_tdata``, ``evt_tvalid``, ``evt_tlast``
     - ``clk``
     - 400 ps
     - output
   * - APB in
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - 2.5 ns
     - input
   * - APB out
     - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 2.5 ns
     - output
   * - Scan
     - ``scan_in``, ``scan_out``
     - ``clk`` (``pclk`` for the chain that starts on ``pclk`` flops)
     - 100 ps
     - both

The hold budget is zero for every group, so data may change at the mean
arrival but not before. The scan ports carry nothing in functional operation,
and their budget is nominal. ``rst_n`` and ``presetn`` are bounded to one
``clk`` period into the first stage of their synchronizers, with no hold
check. ``scan_mode`` and ``scan_en`` must stay low in functional operation.

The block's own slack on these budgets, timed from the final database with
sign-off's parasitics, one corner a session (one-2, ``make readback``):

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Group
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - Bin stream
     - +211.6 ps
     - +369.0 ps
     - +80.3 ps
     - +26.0 ps
   * - Event stream in
     - +38.1 ps
     - +206.4 ps
     - +65.6 ps
     - +35.1 ps
   * - Event stream out
     - +245.9 ps
     - +343.4 ps
     - +73.6 ps
     - +34.8 ps
   * - APB in
     - +2321.0 ps
     - +2397.6 ps
     - +46.7 ps
     - +13.7 ps
   * - APB out
     - +2027.6 ps
     - +2256.6 ps
     - +334.9 ps
     - +162.0 ps
   * - Scan in
     - +492.5 ps
     - +634.6 ps
     - +55.8 ps
     - +18.3 ps
   * - Scan out
     - +487.5 ps
     - +615.3 ps
     - +113.0 ps
     - +54.7 ps

``evt_tready`` is the tight one. Its buffer tree leaves +38.1 ps of setup
at SS (one-2), the least of any group. Do not spend more than its 400 ps
outside the block.

Hold margin for flat timing
---------------------------

Hold inside a block can read 4 to 6 ps worse when the chip is timed flat
with its neighbours than when the block is timed alone. The block therefore
targets at least +6 ps of hold at SS and FF at sign-off. The flow repairs
hold with 15 ps beyond the 8 ps uncertainty at the clock-tree and
global-route stages and 11 ps in the ECO, on sign-off's parasitics, so
that the reroutes keep the 6 ps. Run one-2 left +26.0 ps at SS and
+11.6 ps at FF in both modes, the least of it at FF on a spectrogram
register into the SPG SRAM's write data, a path through the SRAM's
typical-only view. The path from ``rst_n`` into
``u_core_reset.u_sync.stage1`` is timed for hold only in shift, and the
ECO's shift session repairs it on sign-off's parasitics when it needs it
(in one-2's last pass the worst shift hold was +12.9 ps before the ECO,
so that session changed nothing). Setup stays positive, with +6.1 ps at
SS (one-2).
Time the block flat at FF before you freeze a chip around it.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide at a 50 um pitch.
VDD straps stand at x = 39.66, 89.66, 139.66, 189.66 and 239.66 um, VSS
straps 25 um to the west of each. The block's own M8 straps run
horizontally at the same pitch, VDD at y = 39.66 and 89.66 um and VSS at
y = 14.66, 64.66 and 114.66 um, and are declared in the abstract as
obstructions. Run your M9 straps along the block's, so that your feed
points land on them at the 50 um bump pitch.

The block's static drop limit of 3% per rail is its share of the chip's
budget, on top of your own grid's drop to the feed points. It is analysed
with one feed point wherever an M9 strap of the rail crosses one of its M8
straps, 10 points on VDD and 15 on VSS, which stand for the bumps at a
50 um pitch.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Block power, ``workload`` test at TT
     - 44.8 mW (estimate)
     - one-2
   * - Static drop on VDD
     - 2.33% (16.3 mV), estimate
     - one-2
   * - Static drop on VSS
     - 1.54% (10.8 mV), estimate
     - one-2
   * - SRAM power in the analysis
     - 4 mW for HIST (256x256), 2.5 mW each for SPG and CYC0 (256x128),
       2 mW each for MAT0 and MAT1 (64x256), 13 mW in all
     - specification, estimate

The SRAM figures come from the specification, because the SRAM views give
no power, so the block power and both drops are estimates. If your bumps
land elsewhere, or your straps reach the block through fewer points, the
analysis must be repeated with your feed points.

Scan
----

Every flop is a mux-scan flop, and the 10,256 flops form eight chains of
1,282 cells each from ``scan_in[k]`` to ``scan_out[k]`` (one-2). Chain 5
starts with the 207 ``pclk`` flops and crosses to its 1,075 ``clk`` flops
through ``scan_lockup_latch``, a latch on ``pclk`` that is transparent while
``pclk`` is low. Every scan cell inverts, so ``scan_out`` is inverted
whenever a chain's length is odd; with 1,282 cells, no chain inverts. The chain order is
in the build's ``reports/3_place_scan_chains.txt``, and :doc:`scan` gives
the shift procedure.

In shift, ``scan_mode`` and ``scan_en`` are high and the tester drives
``clk`` and ``pclk`` with one 100 MHz clock. The shift constraints allow
5 ns of input and output delay around the mean ``clk`` arrival. The latch
lets the two clock ports arrive up to half a shift period apart, and
``make scan-shift`` flushed all eight chains both with the clocks together
and with ``clk`` 3 ns behind ``pclk`` (one-2). Hold in shift was +26.0 ps
at SS, +17.9 ps at TT and +11.6 ps at FF (one-2). The minimum input delay
in shift is zero, so ``rst_n`` has a hold check into the first stage of its
synchronizer; the ECO repairs that path in its shift session (see Hold
margin for flat timing).

Views
-----

``make views`` writes the views into ``build/ifd/views`` after a sign-off
run, because it takes that run's parasitics. It runs four OpenROAD
sessions: one for each timing model, so that each has only its own corner
loaded, and one for each mode's SDC.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents and source
   * - ``ifd.gds``
     - the layout, copied from the final GDS, with empty SRAM cells because
       the fakeram macros have no layout
   * - ``ifd.lef``
     - the abstract of the final database. M1 to M7 are blocked over the
       block, M8 carries the block's five straps as obstructions, and M9
       only the ten supply pins
   * - ``ifd.v``
     - the final netlist, with scan and every repair buffer
   * - ``ifd_func.sdc``, ``ifd_shift.sdc``
     - the two modes' constraints as read on the final database, with
       sign-off's parasitics at SS, so each port delay names the register
       nearest the mean arrival as its reference pin
   * - ``ifd_slow.lib``, ``ifd_fast.lib``
     - timing models at SS and FF on sign-off's parasitics, written from the
       functional constraints with every ``set_driving_cell`` left out and
       no input transition, so your own driver is counted once
   * - ``ifd_slow.spef``, ``ifd_fast.spef``
     - sign-off's parasitics at SS and FF, which are equal because ASAP7 has
       one set of extraction rules
   * - ``pin_order.txt``
     - the pin order of the south and west edges

The abstract and both timing models carry no date and come out the same
from the same database, so they can be compared with committed copies.
The repository carries one-2's ``ifd.lef``, ``ifd_slow.lib`` and
``ifd_fast.lib`` under ``views/`` (``make views-commit``), and every full
sign-off run checks that its build writes them equal.

The timing models have no on-chip variation inside them.
``write_timing_model`` writes the same model with and without the 5% and
10% derates loaded, so every setup and hold arc lacks the derate on the
block's internal clock and data paths. Your own global derate reaches only
the models' clock-to-output arcs. The models also count the SRAMs from
their typical-only views, so every arc that passes an SRAM is an estimate.
For sign-off of the interface, time the block flat (``ifd.v`` with
``ifd_<corner>.spef`` and ``ifd_func.sdc``), or take the read-back
differences below as margin.

Read-back
---------

``make readback`` reads the views as the chip would, one corner a session.
It reads the ASAP7 technology and cell LEFs, ``ifd.lef``, the cell Liberty
of the corner, ``ifd_<corner>.lib`` and a wrapper that instantiates one
``ifd`` with every port brought out (``tests/readback/ifd_wrapper.v``).
It then applies ``ifd_func.sdc`` to the wrapper. Each port delay's
reference pin is replaced by that register's clock arrival in the block,
the crossing exceptions and the SRAM derates are left out, and the global
derates stay. A second session a corner times the block itself from the
final database and sign-off's parasitics, and measures those arrivals.

The read-back fails when a port group misses its budget on the views, when
the SDC gives a port another budget, when a pin is on another edge or out
of the pin file's order, or when a port lacks its setup, hold or
clock-to-output arc. The table gives the slack on the views and its
difference from the block's own slack (views minus block), on the one-2
database and its views.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Group
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - Bin stream
     - +240.7 (+29.1)
     - +387.5 (+18.5)
     - +105.3 (+25.1)
     - +39.0 (+13.0)
   * - Event stream in
     - +68.5 (+30.3)
     - +227.7 (+21.3)
     - +88.9 (+23.3)
     - +47.5 (+12.5)
   * - Event stream out
     - +238.7 (-7.2)
     - +337.2 (-6.2)
     - +104.1 (+30.6)
     - +52.5 (+17.6)
   * - APB in
     - +2329.6 (+8.7)
     - +2401.8 (+4.2)
     - +58.0 (+11.3)
     - +19.5 (+5.8)
   * - APB out
     - +2018.2 (-9.4)
     - +2252.8 (-3.7)
     - +361.3 (+26.4)
     - +174.0 (+12.0)
   * - Scan in
     - +520.8 (+28.3)
     - +652.8 (+18.2)
     - +78.6 (+22.8)
     - +29.4 (+11.1)
   * - Scan out
     - +480.1 (-7.5)
     - +609.1 (-6.2)
     - +142.2 (+29.2)
     - +71.8 (+17.1)

All figures are in ps. Every group met its budget at both corners, all 229
south and 103 west pins stood in order on their edges, and no arc was
missing. The views read up to 30.3 ps more setup slack and up to 30.6 ps
more hold slack than the block has, the size of the missing 5% derate on
a 340 ps clock tree at SS. Subtract the difference from the views' slack, or
time flat, wherever a group comes near its budget. ``evt_tready`` at SS is
such a case: the views give +68.5 ps where the block has +38.1 ps
(one-2).
