Runs
====

Each row is one run of the flow that decided something, failed ones included. Slack is the worst setup slack at slow_1p08V_125C with 5% OCV and the setup uncertainty, with ideal clocks, and TNS is summed over all clocks. Hold is the worst hold slack before the clock tree, so it only shows that no path is short by construction. Overflow is in global-route tracks. The records beside this table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - synthesis 1
     - synthesis
     - +0.05 (estimate)
     - 0
     -
     -
     -
     -
     - `synthesis-first <synthesis-first.rst>`_
   * - place 1
     - placement
     - -4.73
     - -9.46
     - 0.00
     -
     - not run
     - 52.1%
     - `place-scan-order <place-scan-order.rst>`_
   * - place 2
     - global route
     - +0.59
     - 0
     - 0.00
     - 3
     - not run
     - 52.1%
     - `place-scan-order <place-scan-order.rst>`_
   * - place 3
     - global route
     - +0.62
     - 0
     - 0.00
     - 1
     - not run
     - 52.1%
     - `groute-channels <groute-channels.rst>`_
   * - place 4
     - global route
     - +0.65
     - 0
     - 0.00
     - 0
     - not run
     - 52.1%
     - `groute-routability <groute-routability.rst>`_
   * - place 5
     - global route
     - +0.67
     - 0
     - 0.00
     - 0
     - not run
     - 52.1%
     - `groute-routability <groute-routability.rst>`_
