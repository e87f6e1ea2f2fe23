Scan
====

Every flop of the block is a mux-scan flop, and the flops form eight scan
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. The chains are built by the
placement stage, so their order follows the placement and not the netlist.
This page tells you how the chains are built and how a shift test drives
them.

Scan cells
----------

Synthesis maps every register to ``DFFHQNx1`` to ``DFFHQNx3``. After the
floorplan, ``flow/scripts/scan_insert.tcl`` replaces each of them with the
``SDFH`` cell of the same drive and flavour, keeping its name, its unit and
its fence group. The kit's scan flop has no Q output, only QN, which also
serves the function, so every scan cell inverts the bit that it passes on.

``SE`` of every scan flop is on ``scan_en``, which is also the test enable of
every clock gate, so the gates are open while you shift. Until the chains are
stitched, each flop's ``SI`` is tied to its own ``QN`` so that global
placement sees no chain wiring.

Chains
------

After global placement, ``flow/scripts/scan_stitch.tcl`` shares the flops out
into eight bands of equal count from south to north. Within a band the chain
runs in rows about 5 um apart that alternate in direction. The number of rows
is even, so each chain starts and ends on the west edge, where the scan ports
are. The band order from south to north follows the order of the
``scan_in`` pins along the west edge.

The first stage of each ``ifd_sync`` synchronizer is always followed by its
own second stage in the same chain. A chain therefore never ends on a first
stage, and a first stage drives nothing but its second stage.

The placement of release 1.0.1's build (run one-2, one lane) gave these
chains. The chain list of every build is written to
``reports/3_place_scan_chains.txt`` in its build folder, and that file is
the reference for a test, because the order changes whenever the placement
does.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 16 36

   * - Chain
     - Ports
     - Flops
     - ``scan_out``
     - Content
   * - 0 to 4, 6, 7
     - ``scan_in[k]``, ``scan_out[k]``
     - 1282 each
     - true
     - ``clk`` flops only
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 1282
     - true
     - 207 ``pclk`` flops, the lock-up latch, 1075 ``clk`` flops

The 10,256 flops divide evenly, so every chain has 1282 cells, and since
that length is even, ``scan_out`` carries each bit uninverted. Release
1.0's placement had 10,248 flops in chains of 1281, each with an inverted
``scan_out``. The specification allows the chains to differ by 10% of the
longest.

Lock-up latch
-------------

The ``pclk`` flops (``u_apb`` and the APB reset synchronizer) form one
segment at the head of one chain, right behind ``scan_in``. The segment ends
in ``scan_lockup_latch``, a ``DLLx1_ASAP7_75t_L`` clocked by ``pclk``, which
is transparent while ``pclk`` is low. The first ``clk`` flop of the chain
takes its ``SI`` from the latch.

The tester drives ``clk`` and ``pclk`` with one clock, but the two trees
reach their flops at different times. The latch holds the bit of the last
``pclk`` flop until ``pclk`` falls, so the ``clk`` flops can be clocked up to
half a shift period (5 ns) later than the ``pclk`` flops without a hold race.
The latch does not invert, and it adds no shift cycle.

Scan enable tree
----------------

``scan_en`` reaches 10,256 flops and 121 clock gates. Left to the timing
repair of the placement stage, it got a buffer tree whose leaves drove up
to 61 ``SE`` pins each from a BUFx5 or BUFx6f. Once routed, those leaves
stood at 240 to 265 ps at SS, and one of them passed the 320 ps slew limit
after the ECO had routed it again (run main-4).

The tree is therefore built by ``flow/scripts/scan_enable_tree.tcl`` right
after the chains are stitched, before any repair. The loads are cut into
compact clusters by halving the longer side of their bounding box at the
median until no cluster holds more than 16 pins, and each cluster gets a
leaf buffer at its centre. The leaves are grouped the same way under branch
buffers, and the branches under trunk buffers. The input buffer then drives
the trunks, and the timing repair buffers that last net like any other.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Loads each
     - Count (run main-5)
   * - Leaf
     - BUFx4f
     - up to 16 pins, 11 in practice
     - 1,024
   * - Branch
     - BUFx8
     - up to 10 leaves, 8 in practice
     - 128
   * - Trunk
     - BUFx12f
     - up to 8 branches
     - 16

A leaf then carries about 10 pins and a short wire, so its slew stays far
below the limit whatever the router does with it. The 237 buffers that
synthesis had left on ``scan_en`` are removed. The tree adds about 930 cells.

Polarity
--------

Count the cells of a chain from 1 at ``scan_in``. After a shift, cell i holds
in its true state (the value that its ``D`` would have given) the bit that
entered i - 1 cycles earlier, inverted when i - 1 is odd. The bit that leaves
on ``scan_out`` has passed all L cells of the chain and is inverted when L is
odd. The chain list gives each cell's polarity as ``true`` or ``inverted``.

Shift test
----------

To shift, you set ``scan_mode`` and ``scan_en`` high and drive ``clk`` and
``pclk`` together at 100 MHz, as the ``shift`` mode of the constraints does.
The chains are shifted in parallel.

1. Shift for the length of the longest chain to load every cell.
2. To load cell i of chain k with value v, apply v to ``scan_in[k]`` at
   cycle L - i + 1 of the L shift cycles, inverted if the chain list marks
   cell i as ``inverted``.
3. To unload, read ``scan_out[k]`` after each rising edge. The first bit is
   the last cell's, and every bit is inverted when L is odd.

A flush test shifts a pattern such as ``0011`` for L plus the pattern's
length cycles, and compares each ``scan_out[k]`` with its ``scan_in[k]``
delayed by L - 1 cycles and inverted when L is odd.

For capture, lower ``scan_en`` for one ``clk`` cycle. With ``scan_mode``
high the resets come straight from their pins, so the capture can control
them, and the clock gates follow their functional enables.

Checks
------

``scripts/check_layout.py`` reads the placed database through
``flow/scripts/layout_report.tcl`` and traces every chain from its
``scan_in`` pin. It fails when a chain is broken, a scan flop is on no chain,
a plain flop is left, an enable is off ``scan_en``, the lengths differ by more
than 10%, the ``pclk`` segment is not one run at one end of one chain behind
the latch, a chain ends on a first stage, or a chain's end polarity differs
from the chain list.

Shift timing is not repaired at placement. The SI paths are repaired for
hold after the clock tree is built, with ``scan_en`` left free so that they
are timed, and the ``shift`` mode is then judged by the sign-off timing.

``scripts/scan_shift.sh`` flushes every chain of a database's netlist in
Icarus Verilog 13, with the kit's cell models given a 50 ps clock-to-output
delay and no other timing. It holds ``scan_mode`` and ``scan_en`` high,
drives ``clk`` and ``pclk`` from one 10 ns tester clock, shifts a
pseudo-random pattern into all eight chains, and checks each ``scan_out``
for the length and polarity in the chain list, for unknown bits once the
chain is full, and every cell's content at 16 points in time. With
``--clk-lag 3`` it clocks ``clk`` 3 ns behind ``pclk``, which only the
lock-up latch survives. ``make scan-shift`` runs it both ways on the final
database.

The simulation has no real delays, so it shows that the chains are
connected, not that they meet hold. A swapped pair of cells escapes the 16
comparisons with a chance of 1 in 65,536, and capture cycles are not
simulated.
