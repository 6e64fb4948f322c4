====
Runs
====

Each row is one run that decided something. Figures at placement rest on ideal clocks and placement
parasitics, so they are estimates; hold, overflow and DRC are read from the clock tree and routing on,
which no run has reached yet. The records beside this file give the cause and fix of each.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - block
     - stage reached
     - WNS (ns), slow
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - ``fde_stream_place`` first outline
     - 1f21cc7 + flow
     - fde_stream
     - global placement
     - +0.023
     - 0
     - not read
     - not routed
     - not run
     - core 2,165,940
   * - ``fde_stream_place`` without setup repair
     - 1f21cc7 + flow
     - fde_stream
     - global placement
     - -2.13
     - -246
     - not read
     - not routed
     - not run
     - core 2,069,550
   * - ``fde_stream_place``
     - 033d764
     - fde_stream
     - global placement
     - +0.009 (shift +16.64)
     - 0
     - not read
     - not routed
     - not run
     - core 2,069,550, cells and macros 50.6%
   * - ``jarrah_chip_place`` on a stand-in partition
     - 874d396
     - jarrah_chip
     - global placement
     - core_clk +0.018, txclk -3.64
     - -61.8
     - not read
     - not routed
     - not run
     - die 4100 x 3500
   * - ``jarrah_chip_place``
     - 3766d96
     - jarrah_chip
     - global placement
     - core_clk -0.056, txclk -3.64 (ideal), shift -6.22
     - -62.0 (txclk)
     - not read
     - not routed
     - not run
     - die 4140 x 3700
