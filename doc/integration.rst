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

The request and response ports are on the south edge. The response pins lie
under the middle of the slice, and the request pins east of them, from
x = 314 to 494 um. The ring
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


Partition budgets
-----------------

The slice holds four instances of the bank partition (``u_bank0`` north-west,
``u_bank1`` south-west, and the mirrored ``u_bank2`` north-east and
``u_bank3`` south-east) and the ordering partition ``u_order`` between the
two columns. Each partition is closed alone, against port budgets that the top
must keep at every place. ``constraints/partition_budgets.sdc`` sets the budgets,
each partition's SDC files apply them, and the partitions' sign-off
configurations state them again as port limits, so a change must be made in
both. The figures rest on an estimate of the floorplan, which
``constraints/README.rst`` derives.

An input budget is the latest arrival at the partition's pin. An output budget
is the time that the logic beyond the pin needs up to its capture, and the
partition keeps the rest of the 1210 ps that the 1250 ps cycle leaves after
40 ps of setup uncertainty. Both count from the mean clock arrival at the
partition's registers, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Ports
     - Input (ps)
     - Output (ps)
     - Derivation
   * - bank ``issue_*``
     - 950
     -
     - a skid buffer of ``u_request`` or a reissue from ``u_order`` (250 ps
       there), the issue multiplexer and about 400 um of bus to a north bank,
       which leave the bank 260 ps for its input buffer, wire and input
       register
   * - bank ``rec_*``
     -
     - 910
     - about 50 ps across the channel and 850 ps for the record select of
       ``u_order``
   * - bank ``sweep_busy``
     -
     - 800
     - at most 250 um of wire to the ready logic of ``u_request``
   * - order ``rec*_*``
     - 360
     -
     - the result register of a bank and the channel, so that ``u_order``
       keeps 850 ps for its one-hot select of four records
   * - order ``reissue_*``
     -
     - 960
     - the issue multiplexer, the bus and the bank's 260 ps
   * - order ``rsp_*``
     -
     - 650
     - the top's 500 ps output budget and 150 ps for the 40 um to the ports
       and the port buffer
   * - order ``park_event``, ``wake_event``
     -
     - 800
     - at most 250 um of wire to ``u_counters``
   * - ``core_rst_n`` of both
     - 400
     -
     - about 380 um from ``u_reset`` at the north centre to the far bank
       (about 230 ps)
   * - ``scan_in``, ``scan_out`` of both, functional mode
     - 500
     - 500
     - the top's 250 ps at its scan ports and the wire to the partition
   * - ``scan_in``, ``scan_out`` of both, shift mode
     - 2500
     - 2500
     - the same at 10 ns

You check the budgets with ``make partition-budgets``. It times the routed
top in the mode ``func`` at SS, with the partitions' SS timing views and
each level's parasitics (sign-off's where they are newer than the layout, else
those that ``make flat-timing`` extracts), and prints the margin of every port
group at every place. The mean clock arrival at a partition's registers is taken as the
top's arrival at the partition's clock pin plus the partition's mean
insertion from that pin, each midway between early and late arrival. The
insertion is measured in the partition's own routed layout, over the
registers that ``at_mean_arrival`` counts, with the clock pin driven at the
slew that the top gives it, as the timing views are written. On layout top 11
this came within 1.3 ps of the registers' mean in flat timing at every bank.
The partition's own SDC drives the clock pin through ``BUFx2_ASAP7_75t_R``,
which puts its registers 9 to 24 ps later, and is therefore not used here.
Where an output feeds the other partition, the time beyond the pin includes
that partition's own path as its timing view gives it.

The check fails on a missing instance, a group that matches no pin, a pin
outside every group or without a timed path, a report line that it cannot
read, parasitics older than their layout, and a budget that is not kept. ``reissue_valid`` and
``reissue_bank[1:0]`` of ``u_order`` are read only by assertions of
``u_request``, drive no load at the top, and are listed as such.
``make partition-budgets-cases`` runs the check on each copy of the budgets
in ``tests/cases/partition_budgets_*.sdc`` and passes only when each copy
adds a finding.

.. list-table:: Margin of each port group on layout top 28, budget less the top's worst pin (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Ports
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
     - ``u_order``
   * - bank ``issue_*`` (in)
     - 65.7
     - 158.5
     - 73.1
     - 165.4
     -
   * - bank ``rec_*`` (out)
     - 249.4
     - 254.7
     - 285.2
     - 288.2
     -
   * - bank ``sweep_busy`` (out)
     - 293.5
     - 210.1
     - 109.3
     - 213.3
     -
   * - ``core_rst_n`` (in)
     - 92.9
     - -132.3
     - 113.0
     - 62.7
     - 217.4
   * - ``scan_in`` (in)
     - 34.5
     - -239.6
     - 52.8
     - -226.5
     - 156.0
   * - ``scan_out`` (out)
     - -280.2
     - -77.6
     - -346.8
     - -258.9
     - -161.3
   * - order ``rec*_*`` (in)
     -
     -
     -
     -
     - 76.6
   * - order ``reissue_*`` (out)
     -
     -
     -
     -
     - 103.9
   * - order ``rsp_*`` (out)
     -
     -
     -
     -
     - -331.2
   * - order ``park_event``, ``wake_event`` (out)
     -
     -
     -
     -
     - 149.7

On layout top 28 the registers' mean clock arrivals were 610.4 ps at
``u_bank0``, 613.2 ps at ``u_bank1``, 609.3 ps at ``u_bank2``, 610.2 ps at
``u_bank3`` and 605.6 ps at ``u_order``, after the repair of the routed top
evened them out (on layout top 11 they had spread from 477.0 to 555.1 ps).

The issue, record, reissue, event and sweep budgets hold at every place. The
top misses three, and each stays open until the top is fixed:

* The scan ports of the banks miss at every place but two, by up to 346.8 ps
  at ``u_bank2``'s ``scan_out``. The banks' scan pins lie on their north
  edges, 80 to 270 um from the slice's scan ports at the north centre, and
  the nets pass chains of ``BUFx2`` that repair added for slew. The top's
  own constraints see only its 250 ps at the ports and the banks' short scan
  paths inside, so these nets keep over 200 ps of slack in the top's timing
  and nothing drives them harder. ``u_order``'s ``scan_out`` misses by
  161.3 ps the same way.
* ``rsp_*`` misses at all 531 pins, by up to 331.2 ps. The top's own port
  budget counts from the top's mean arrival, which the repair's balance left
  about 35 ps before ``u_order``'s, and hold repair in the route stage has
  put delay cells (``HB1xp67``, ``HB2xp67``) on most of these paths. On
  layout top 11 those ports kept at least 80.8 ps of hold slack at FF with
  the cells in place: the route stage chose the top's reference register on
  the wires before routing, so the cells answer a miss that the routed
  layout does not have.
* ``core_rst_n`` of ``u_bank1`` arrives 132.3 ps late. Its net runs from
  ``u_reset`` in the north band to the south-west bank's north edge.

Two cures were tried for the scan and response paths and not kept. A
constraint file for the layout flow that gives each partition pin the
budget's required time (as input and output delays on the pins, from a top
register as reference) met every budget on layout top 11 when it was read
from setup repair in the route stage on, but read before the first repair
it made global routing fail; reading the constraints again after the
route stage's wire estimate (top 22) left setup at -416.6 ps.

Note that the record channel between the banks and ``u_order`` held as a
pair on layout top 11 with only 5.6 ps to spare. The two budgets leave 60 ps
between them for the channel, and the channel and the clock offset between a
bank and ``u_order`` took the rest. This was not measured on layout top 28.
