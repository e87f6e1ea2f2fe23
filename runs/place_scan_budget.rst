Placement: the scan input of the pclk chain
===========================================

The placement of commit 6e21489 (``make place THREADS=8``, one lane) ended
with one failing endpoint, where the run before that commit had closed
setup with 3.2 ps to spare.

.. code-block:: text

   final      setup WNS   -62.1 ps, TNS     -62.1 ps, hold WNS   -13.8 ps

   Startpoint: scan_in[6] (input port clocked by clk)
   Endpoint: u_apb/pslverr$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by pclk)
                         100.0 24988.9 ^ input external delay
                               25009.4 ^ u_apb/pslverr$_SDFFE_PP0P_/SI
                               24947.3   data required time
                                 -62.1   slack (VIOLATED)

Commit 6e21489 gave every ``scan_in`` port a nominal 100 ps input delay
against ``clk`` in functional mode. Chain 6 starts with the ``pclk``
segment, so ``scan_in[6]`` feeds a ``pclk`` flop, and the timer took the
closest pair of ``clk`` and ``pclk`` edges, 111 ps apart, for the path.
Scan ports carry nothing in functional operation, so the path is not real,
but the budget has to name the right clock to stay meaningful.

The functional SDC now traces each ``scan_in`` port and times it against
``pclk`` when it feeds ``pclk`` flops. The chains are stitched after
placement, so before stitching every scan port falls back to ``clk``. Read
again on the same placed database, the worst path became the spectrogram's
mean rounding, as before:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - TNS
     - Worst endpoint
   * - commit 6e21489
     - -62.1 ps
     - -62.1 ps
     - ``u_apb/pslverr`` SI from ``scan_in[6]``
   * - traced scan budget, same database
     - +13.4 ps
     - 0
     - ``u_spectrogram/mean[25]``

The flow was then run again from synthesis with the new SDC. Its figures
are in the run table.
