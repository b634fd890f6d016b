Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ss)
     - TNS
     - Hold (ss)
     - Overflow
     - DRC
     - Area
     - Record
   * - tile-place
     - ``csm_tile``
     - detailed placement
     - +1.07 ns
     - 0
     - -0.55 ns
     - 0
     - not run
     - 136,573 um2 cells with taps, 45.8%
     - ``tile-place.rst``
   * - strip-place 1
     - ``csm_strip``
     - detailed placement
     - -7.60 ns
     - -4,899 ns
     - not read
     - not read
     - not run
     - 46.0%
     - ``strip-place.rst``
   * - strip-place 2
     - ``csm_strip``
     - detailed placement
     - +1.52 ns
     - 0
     - not read
     - 313
     - not run
     - 46.0%
     - ``strip-place.rst``
   * - strip-place 3
     - ``csm_strip``
     - detailed placement
     - +1.88 ns
     - 0
     - +0.35 ns
     - 0
     - not run
     - 263,622 um2 cells with taps, 45.9%
     - ``strip-place.rst``

Slack figures are at placement, with ideal clocks and placement parasitics. Overflow is the global route that the
detailed-placement stage runs for its congestion report. The synthesis counts are in ``synthesis.rst`` and the function
checks in ``function.rst``.
