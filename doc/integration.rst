Biyar-AMO integration notes
===========================

The Biyar-AMO slice is delivered as a hardened block of 520.704 x 260.352 um
(the outline fixed at RTL freeze) in the ASAP7 kit, with its two kinds of
partition hardened inside it. You place one slice per HBM channel. Its
behaviour at the ports is specified in the Biyar-AMO slice interface.


Hand-off views
--------------

The Makefile builds every view from a clean checkout: ``make layout`` lays
out the partitions and then the top, and writes each level's views to
``build/views/LEVEL/`` (``make views-LEVEL`` for one level). The files are
``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,
``LEVEL_fast.lib``, ``LEVEL.v``, ``LEVEL.spef``, the level's SDC files and
``LEVEL.pins``, which lists each edge's pins in order (north and south west
to east, east and west south to north) with layer and place.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the slice with both partitions merged in
   * - LEF
     - abstract of the slice, with pins, blockages on M1 to M7 and the supply
       pins
   * - Liberty
     - one timing view per corner, each written in a session of its own from
       constraints without driving cells: SS, TT and FF
   * - netlist
     - Verilog of the top with the partitions as instances, and of each
       partition, scan included
   * - SPEF
     - extracted parasitics of the top and of each partition, for flat timing
       across the hierarchy
   * - SDC
     - the slice's constraints for the modes ``func`` and ``shift``, with the
       partitions' port budgets
   * - pin order
     - the order of the pins along each edge

Timing figures that rest on the SRAM macros come from a typical-only view and
are estimates.


Pins
----

The request and response ports are on the south edge. The request pins lie
west of centre and the response pins under the middle of the slice. The ring
enters on the west edge and leaves on the east edge, both near the north
corner. Its budgets (625 ps in, 650 ps out) allow for distant neighbours.
AHB-Lite, clocks, resets and
scan are on the north edge about the centre. The slice uses M1 to M7 for
signals and M8 and M9 for power.


Clocks
------

You provide ``core_clk`` at 800 MHz and ``hclk`` at 500 MHz, asynchronous to
each other, and both at 100 MHz during scan shift. All port budgets count from
the mean clock arrival at the slice's port registers, and the Liberty view
gives that arrival as the clock's insertion delay. Your tree must therefore
deliver ``core_clk`` to the slice's clock pin early by that insertion delay,
as for any hardened block. The response port has no ready signal, so the
fabric must take one response in every cycle.


Resets
------

``core_rst_n`` is active low and asynchronous at both edges. The slice
synchronizes it. Hold it low for at least 8 ``core_clk`` cycles with the clock
running. After its release the slice clears its lock metadata for at least
256 cycles and keeps ``req_ready`` low meanwhile.

``hresetn`` is active low and must be synchronous to ``hclk`` at both edges,
which is the case when your reset controller drives it from an ``hclk``
register. The slice uses it directly as a synchronous reset, and it is
constrained with a 900 ps input delay like the AHB inputs. Hold it low for at
least 4 ``hclk`` cycles with the clock running.

The two resets can be asserted and released in any order. The line data
survives a core reset but is undefined after power-up and after scan.


Scan
----

The slice has ``scan_en``, ``scan_in[24:0]`` and ``scan_out[24:0]``. Bits
[23:0] are ``core_clk`` chains and bit 24 is the ``hclk`` chain. The budget is
2.0 ns each way at 100 MHz. In functional mode hold ``scan_en`` at 0. The
chain order and lengths come with the netlist.


Power
-----

``VDD`` and ``VSS`` are reached on the slice's M9 mesh. The slice spends its
own 2.5% of static drop per rail internally, 1.75% at its top level and
0.75% inside each partition, so your grid must hold the supply at the slice's
M9 pins. The 26 SRAM macros take about 56.5 mW at full load, and the logic's
power is given with the hand-off from the sustained workload's activity.
