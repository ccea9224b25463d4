Layout runs
===========

One row for each layout run that decided something, newest last. Setup
figures are at the slow corner and hold at the worse of the slow and the fast
corner, in ps, from the flow's own timing of the stage reached (extracted
wires from ``9_fill`` on). "Short edges" counts the gcell edges that global
routing left short of free tracks. Area is the cell area without fill, with
the utilization of the core. The inputs are the working tree on top of
``b52885d`` unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 8 8 8 8 7 13 23

   * - Run
     - Inputs
     - Stage
     - WNS
     - TNS
     - Hold
     - Short edges
     - DRC
     - Area (um2)
     - Note
   * - bank 1
     - SRAM clocks on a leaf net
     - ``7_cts``
     - -31.8
     - -31.8
     - -229.3
     -
     -
     -
     - memories clocked 280 ps late
   * - bank 2
     - own SRAM clock buffers
     - ``7_cts``
     - -34.1
     - -34.1
     - -32.9
     -
     -
     -
     - DC clock gate setup of 92 ps
   * - bank 3
     - DC clock gates barred, delay cells for hold
     - ``final``
     - 6.4
     - 0
     - 14.3
     - 0
     - 0
     - 3,380 (57.1%)
     - 17 slew misses on ``scan_en``
   * - bank 4
     - scan enable root and scan port buffers
     - ``final``
     - -11.5
     - -47.9
     - 14.0
     - 0
     - 0
     - 3,369 (57.0%)
     - early ``memory_address`` registers
   * - bank 5
     - early registers delayed
     - ``final``
     - 0.6
     - 0
     - 14.2
     - 0
     - 0
     - 3,387 (57.1%)
     - sign-off slack 3.7 and 14.1 ps
   * - order 1
     - as bank 4, outline 86.976 um
     - ``8_route``
     - 27.4
     - 0
     -
     - 24
     -
     -
     - stopped at global route
   * - order 2
     - every memory facing its own lane
     - ``8_route``
     - 12.1
     - 0
     -
     - 3
     -
     -
     - stopped at global route
   * - order 3
     - slot memory at the top of its row, adjustment 0.10
     - ``8_route``
     -
     -
     -
     - cut
     -
     -
     - 2,439 nets across 2,243 tracks
   * - order 4
     - outline 98.496 um
     - ``final``
     - 43.4
     - 0
     - 14.7
     - 0
     - 0
     - 1,859 (51.0%)
     - routed
