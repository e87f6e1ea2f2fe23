Floorplan
=========

The interference detector is a 2:1 rectangle with its long edge to the
south, where the DFE abuts. Both streams leave on that edge, and clocks,
resets, APB and scan enter from the west. The five SRAMs stand along the
north edge and in a stack at the east end, away from the crowded port
strip, with their pin edges turned towards the logic they serve. The
register file and the cyclic lane share one fenced region between the lane
SRAM and the history SRAM.

The floorplan is built by ``flow/scripts/floorplan.tcl`` from the
synthesized netlist. Every size below is derived by the script from that
netlist. The figures are those of the one-lane netlist (``LANES`` = 1) built
by ``make floorplan`` at the commit that the README gives for its figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - One-lane netlist
   * - Standard cells after synthesis
     - 8,217 um2
   * - SRAMs
     - 8,714 um2
   * - Die
     - 261.36 x 130.68 um (34,155 um2)
   * - Core
     - 257.04 x 126.36 um, 2.16 um inside the die on every side
   * - Utilization (cells and SRAMs over the core)
     - 52.1%

Outline
-------

The core must hold the cells and the SRAMs at 52% utilization, so its area
is (8,217 + 8,714) / 0.52 = 32,560 um2. The die is exactly twice as wide as
it is high, and the core sits a margin m = 2.16 um (8 rows) inside it, so
the core width is 2h + 2m for a core height h. Solving
h (2h + 2m) = 32,560 um2 gives h = 126.51 um. The height is rounded to the
nearest whole number of row pairs (0.54 um), which keeps the M1 and M2
followpins symmetric, and comes to 126.36 um (234.28 pairs, rounded to 234). The core is then 257.04 um wide, and the
die 261.36 x 130.68 um. The rounding leaves the utilization at 52.1%.

The outline is frozen with the RTL. Until then, run the floorplan again
after each synthesis and take the outline from its log.

SRAM placement
--------------

Every SRAM is unrotated (R0) or mirrored about its vertical axis (MY), so
its pins stay on M4 on one vertical edge. The north row is placed with each
macro's top on the last full row below the core's top edge. The script finds
each SRAM by its master and the unit instance that holds it.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 10 22 16

   * - SRAM
     - Master
     - Instance
     - Orient
     - Lower left (um)
     - Pins face
   * - SPG
     - fakeram_256x128
     - ``u_spectrogram``
     - MY
     - (2.16, 44.30)
     - east
   * - CYC0
     - fakeram_256x128
     - ``g_lane[0].u_lane``
     - MY
     - (46.85, 44.30)
     - east, the fence
   * - HIST
     - fakeram7_256x256
     - ``u_history``
     - MY
     - (100.84, 44.30)
     - east
   * - MAT0
     - fakeram7_64x256
     - ``u_correlation``
     - R0
     - (225.95, 81.55)
     - west
   * - MAT1
     - fakeram7_64x256
     - ``u_correlation``
     - R0
     - (225.95, 34.70)
     - west

MAT1 sits 48 nm (one M4 pitch) below MAT0. MAT0's lowest pin, ``rd_out[0]``
on M4, lies 48 nm above its bottom edge, and the whole-macro M4 obstruction
of MAT1 counts as wide metal, which needs 72 nm of spacing. Abutted, the two
left one M4 spacing marker that no routing could clear. The gap keeps
MAT1's pins on the M4 tracks, and it is too narrow for a row, so no cell is
placed in it. The stack ends 32.6 um above the core's bottom edge.

Each pin edge needs a channel of at least 12 um for the read-data and
write-data registers and for the hold buffers that the SRAM inputs need
(50 ps at every corner). The width that the north row leaves after the
macros, the fence and its two 5 um gaps is 119.9 um. It is shared between
the channel in front of SPG and the one between HIST and the MAT stack in
proportion to the area of the unit that each serves, which gives 28.0 um
and 91.9 um. The script stops if either channel falls below 12 um, or below
24 um for the channel that two pin edges face. The script also draws the
two-lane plan, with CYC1 unrotated on the far side of the fence, and refuses
a netlist with three lanes, whose seven SRAMs need a plan of their own.

Lane fence
----------

``u_regfile`` and ``g_lane[0].u_lane`` are placed in one exclusive region
between CYC0 and HIST. The region spans the height of the SRAMs (84 um) and
stops 5 um short of the CYC0 pin edge, and 5 um short of HIST, so that hold,
repair and clock buffers, which join no group, have rows next to the SRAM
pins outside it.

The region must stay at or below 70% density after scan flops, repair and
buffers have grown its cells. Scan flops add up to 13% of the area where a
sixth of the cells are flops, and repair adds up to 24% more by routing, so
the cells are taken to grow by 1.13 x 1.24 = 1.4. With 1,145 um2 of
synthesized cells the region needs 1,145 x 1.4 / 0.70 = 2,290 um2, and at
84 um high it is 27.3 um wide (2,291 um2). Its density after synthesis is
50.0%. Buffers that later stages insert on the region's nets are added to
its group before each detailed placement, so that they count in its
density.

South strip
-----------

A partial placement blockage covers the bottom 10 um of the core at a
maximum density of 30%. The strip holds the 98 bin-stream and 130
event-stream port registers, the skid buffer's second entry and the
``evt_tready`` buffer tree, about 150 um2 as scan flops against the
826 um2 that 30% of the strip allows. The rest is left for hold and repair
buffers on the port paths and for the 229 pin nets, and the ceiling keeps
the busy datapath logic out of the strip, so that each port register can
sit within 20 um of its pin.

Pins
----

The pin order file, ``flow/pin_order.txt``, gives each pin's edge and its
position along it, counted from the west on the south edge and from the
north on the west edge. Signals use M1 to M7 only.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 12 32

   * - Edge
     - Pins, in order
     - Layer
     - Pitch
     - Span
   * - South
     - ``bin_tdata[0]`` to ``bin_tdata[95]``, ``bin_tvalid``, ``bin_tlast``,
       ``evt_tdata[0]`` to ``evt_tdata[127]``, ``evt_tvalid``,
       ``evt_tlast``, ``evt_tready``
     - M5
     - 1.104 um
     - the core width, centred
   * - West
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, APB, ``scan_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - M4
     - 0.24 um
     - between the south strip and SPG

The south pitch is the core width over the 229 pins, rounded down to the
48 nm M5 track pitch (257.04 um / 229 gives 1.104 um). The west pitch is the
band's height over the 103 pins, rounded the same way. Both pitches are as
read from the abstract of run main-4. The west pins are kept below SPG, whose M1 to M4
obstruction would block their routes, and above the south strip, with 2 um
of clearance at each end.

Power grid
----------

The grid runs from the cell rails up to the chip's straps on M8 and M9.
The block's supply pins are its M9 straps, which the chip feeds every 50 um.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Layer
     - Direction
     - Width
     - Pitch
     - Purpose
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - followpins on the rows
   * - M5
     - vertical
     - 0.12 um
     - 2.7 um
     - half the stock pitch, over the SRAMs too
   * - M6
     - horizontal
     - 0.16 um
     - 2.7 um
     - half the stock pitch
   * - M7
     - vertical
     - 0.544 um
     - 12.5 um
     - four pairs for each M9 pitch
   * - M8
     - horizontal
     - 1.6 um
     - 50 um
     - the chip's straps, VDD and VSS 25 um apart
   * - M9
     - vertical
     - 1.6 um
     - 50 um
     - the chip's straps and the block's supply pins

The first estimate of the power density is about 1.7 W/mm2, which scaled
from a measured ASAP7 grid is near the 3% IR limit (21 mV at 0.7 V). Most of
the drop is in the 18 nm M1 and M2 rails, which carry each cell's current to
the nearest via stack. Halving the M5 pitch halves that run, to 1.35 um at
most, and M6 is halved too, so each M5 strap meets an M6 strap every
2.7 um. The
straps over the SRAMs reach their M4 supply pins through M4 to M5 vias.

The V6 arrays between M6 and M7 are built with a cut pitch of 0.078 um, the
32 nm cut plus the 45 nm spacing that the DRC deck wants, against the 34 nm
of the technology LEF. The V8 arrays between M8 and M9 use 0.114 um, without
which the GDS wires fail. Straps that only graze an SRAM or the core edge
get no via there (PDN-0110 and PDN-0195 in the log).

Taps are placed every 25 um in each row with the kit's TAPCELL, with a
2 um halo around each SRAM.

Two-lane derivative
-------------------

The derivative ``ifd2`` is the same block at two lanes, with six SRAMs.
Its top module wraps ``ifd`` with ``LANES`` = 2 as ``u_ifd``. Synthesis
dissolves that wrapper: ``flow/scripts/synth_keep.tcl`` flattens
``u_ifd`` into ``ifd2`` and takes the ``u_ifd.`` prefix off every cell and
wire name, so the units keep the instance names of the one-lane netlist
(``u_regfile``, ``g_lane[0].u_lane``, ``g_lane[1].u_lane`` and so on). The
floorplan, fence, scan and report scripts therefore find them with the
same queries, and only the top module's name differs.

The outline is derived by the same script from the two-lane synthesis of
the frozen RTL (``make floorplan DESIGN=ifd2``, run ifd2-1) and is frozen
from that run on, as the ``die_area_um2`` goal of the derivative's sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Two-lane netlist
   * - Cells after synthesis
     - 70,623 cells, 11,180 flops, 9,235 um2
   * - SRAMs
     - 10,119 um2
   * - Core height
     - (9,235 + 10,119) / 0.52 = 37,219 um2 gives h = 135.34 um, which is
       250.63 row pairs, rounded to 251 (135.54 um)
   * - Core
     - 275.40 x 135.54 um
   * - Die
     - 279.72 x 139.86 um (39,122 um2)
   * - Utilization
     - 51.8%

The north row follows the two-lane order, west to east: SPG (MY), a
23.0 um channel, CYC0 (MY), the lane fence between 5 um gaps, CYC1 (R0,
pins facing the fence), HIST (MY, abutting CYC1 back to back), a 77.3 um
channel for the correlation unit, and the MAT stack (R0) on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 22 26

   * - SRAM
     - Instance
     - Orient
     - Lower left (um)
     - Pins face
   * - SPG
     - ``u_spectrogram``
     - MY
     - (2.16, 53.47)
     - east
   * - CYC0
     - ``g_lane[0].u_lane``
     - MY
     - (41.88, 53.47)
     - east, the fence
   * - CYC1
     - ``g_lane[1].u_lane``
     - R0
     - (117.04, 53.47)
     - west, the fence
   * - HIST
     - ``u_history``
     - MY
     - (133.76, 53.47)
     - east
   * - MAT0
     - ``u_correlation``
     - R0
     - (244.31, 90.72)
     - west
   * - MAT1
     - ``u_correlation``
     - R0
     - (244.31, 43.87)
     - west

The fence keeps the one-lane growth factor of 1.4. The register file and
both lanes come to 2,033 um2 after synthesis, so the region is
2,033 x 1.4 / 0.70 / 84 = 48.4 um wide (4,069 um2) and starts at 50.0%.
At one lane the fence grew by 1.25 from synthesis to the ECO (50.0% to
62.6%), and the same growth would bring the two-lane fence to about
62.5%, within the 70% limit. Placement in run ifd2-1 left it at 53.8%.

The pins keep the one-lane block's coordinates, so the DFE abuts both
blocks alike and the pin order file is the same. The floorplan script
places the south pins at the one-lane pitch of 1.104 um from 4.812 um, and
the west pins in the one-lane band from 14.16 um to 42.304 um. These fit
inside the wider and taller two-lane core, and the south pins end about
16 um short of its east end. Every signal pin of run ifd2-1's floorplan
has the position and layer that it has in the released block's floorplan.

The power grid is drawn by the same script for the larger die, with its
M8 and M9 straps at the chip's 50 um pitch from the same origin. The
sixth SRAM joins the macro grid like the others. The chip's feed points
on the M9 straps gain a sixth VSS column at x = 264.66 um, and the
derivative's sign-off configuration lists them. The scan-enable tree is
built from the flop count at placement, so it grows with the added flops
(run ifd2-1: 1,024 leaf, 128 branch and 16 trunk buffers for 11,180 scan
flops), and the eight chains hold 1,397 or 1,398 flops each.

Running the floorplan
---------------------

Run ``make floorplan`` from the project's root. It synthesizes first if the
netlist is older than the RTL, the constraints or the flow settings. You can
set ``LANES`` (default 1), ``THREADS`` (default 4) and ``FLOW_VARIANT``,
which names the build folder under ``build/`` (default ``ifd``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``build/ifd/1_synth.v``, ``1_synth.odb``
     - the synthesized netlist, hierarchical down to the units
   * - ``build/ifd/2_floorplan.odb``, ``2_floorplan.def``
     - the floorplan, the input of placement
   * - ``build/ifd/2_floorplan.log``
     - the derived sizes and the check results
   * - ``build/ifd/2_floorplan.png``
     - a picture, from ``make floorplan-image``

Before it writes the database, the script checks its own result and stops
with an error if any check fails:

- both supply nets are connected, SRAM supply pins included
  (``check_power_grid``);
- utilization is within one point of 52% and the die is 2:1;
- every SRAM is fixed inside the core, R0 or MY, clear of the others, with
  its pins on one edge and at least 12 um in front of them;
- every pin is on its edge, in the order of the pin order file, on M7 or
  below, and the file and the block have the same pins;
- the fence is the only region, overlaps no SRAM and is at most 70% full;
- the south strip has its partial blockage.

Each check has been seen to fail on a floorplan damaged for the purpose.
The floorplan does not analyse IR drop, congestion or timing. Those come
with placement, where the M8 and M9 straps need a ``set_layer_rc`` before
the flow's own drop analysis will run.
