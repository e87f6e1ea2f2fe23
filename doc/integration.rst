Integration notes
=================

The interference detector is delivered as a hard block for the DFE. The
chip carries two instances, each watching four of the eight receive
chains. This page lists what you need to place, connect and time an
instance. Ports and registers are in :doc:`interface`, the outline and pin
plan in :doc:`floorplan`.

Placement
---------

The block abuts the DFE on its south edge. Both streams leave on that edge
in the DFE's pin order, west to east: ``bin_tdata[0]`` to ``bin_tdata[95]``,
``bin_tvalid``, ``bin_tlast``, then ``evt_tdata[0]`` to ``evt_tdata[127]``,
``evt_tvalid``, ``evt_tlast`` and ``evt_tready``. Clocks, resets, APB and scan
are on the west edge. The pin order file is ``flow/pin_order.txt``. Signals
use M1 to M7 only, and the chip's power straps on M8 and M9 may run over the
whole block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - What the chip must supply
   * - ``clk``
     - 1.125 GHz core clock, from the DFE's clock tree
   * - ``pclk``
     - 200 MHz APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - Core reset, asynchronous, synchronized inside. Hold it for at least
       three ``clk`` cycles.
   * - ``presetn``
     - APB reset, asynchronous, synchronized inside. Hold it for at least one
       ``pclk`` cycle.

In scan shift the tester drives ``clk`` and ``pclk`` with one 100 MHz clock.
The one scan chain that holds the ``pclk`` flops crosses to ``clk`` flops
through a lock-up latch, so the two clock ports may arrive apart by up to
about half a shift period.

Timing budgets
--------------

The block is timed with 355 ps of input delay on the bin stream, 400 ps on
the event stream in and out, and 2.5 ns on APB, each from the mean clock
arrival at the port registers. The DFE must meet those budgets on its side.
Port registers are placed next to their pins.

Power
-----

The block's static IR-drop limit of 3% per rail is its share of the chip's
budget. It is analysed with feed points on the M9 straps every 50 um, the
bump pitch assumed for the chip, and with the SRAM power that the
specification gives for analysis (4 mW for the 256x256, 2.5 mW for each
256x128, 2 mW for each 64x256). If the chip's bumps land elsewhere, the
analysis must be repeated.

Views
-----

``make views`` writes the hand-off views into ``build/ifd/views`` after a
sign-off run, because it takes that run's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``ifd.gds``, ``ifd.lef``
     - layout and abstract of the final database
   * - ``ifd.v``
     - the final netlist
   * - ``ifd_func.sdc``
     - the functional constraints as the final database reads them
   * - ``ifd_slow.lib``, ``ifd_fast.lib``
     - timing models at SS and FF, each written in a session with only its
       corner loaded
   * - ``ifd_slow.spef``, ``ifd_fast.spef``
     - sign-off's parasitics at SS and FF, which are equal because ASAP7 has
       one set of extraction rules
   * - ``pin_order.txt``
     - the pin order of the south and west edges

The timing models are written with no input transition on the ports, so
the chip's own drivers are counted only once. The SRAMs' views are typical
only, so arcs through them are estimates.
