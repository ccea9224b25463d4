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

Each file of ``build/views/LEVEL/`` comes from ``make views-LEVEL``, which
first builds the level's layout if it is not up to date; ``make layout``
makes all three levels' views, and ``make signoff`` makes them and then
signs each level off. ``partition_budgets.sdc`` stands beside each
partition's views, with the budgets that its SDC files apply.

The SPEF is one file for all three corners: the kit's extraction rules have
a single corner, and the sign-off runs' SS, TT and FF files from those rules
are equal (same checksum on layout top 28).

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

On layout top 29 the mean arrival of ``core_clk`` at the slice's registers
is 575.5 ps at SS, 416.6 ps at TT and 323.6 ps at FF from the clock port,
and that of ``hclk`` 128.2 ps at SS (the top's whole sign-off run). At each
partition's boundary the top's tree delivers the clock so that the
partition's registers, 221.3 ps (bank) and 307.5 ps (ordering partition)
after its clock pin at SS, switch with the top's: flat at SS, every level's
mean lies within 7.0 ps of the slice's mean of 572.7 ps.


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


Write-data ring
---------------

The 576-bit write-data ring passes through two register stages, each a
column of 576 flip-flops placed by script in the north band (y = 232.5 to
258.9 um): stage 1 at x = 166.6 to 179.9 um and stage 2, whose outputs are
``ring_out``, at x = 340.6 to 353.2 um (layout top 29). ``ring_in`` enters
on the west edge and ``ring_out`` leaves on the east edge, so the ring adds
two cycles of latency and each leg is about 173 um. Its port budgets are
625 ps in and 650 ps out from the mean clock arrival.


Power
-----

``VDD`` and ``VSS`` are reached on the slice's M9 mesh. The slice spends its
own 2.5% of static drop per rail internally, 1.75% at its top level and
0.75% inside each partition, so your grid must hold the supply at the slice's
M9 pins. On layout top 29 the top's drop is 0.79% on VDD and 1.09% on VSS
with the chip's bumps as sources, each partition's own is 0.21% (bank) and
0.42% (ordering partition), and the two added at each instance come to at
most 1.11% (``u_bank1``, VSS; ``make ir-levels``). The 26 SRAM macros take about 56.5 mW at full load, and the logic's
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

.. list-table:: Margin of each port group on layout top 29, budget less the top's worst pin (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Ports
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
     - ``u_order``
   * - bank ``issue_*`` (in)
     - 61.4
     - 157.3
     - 71.8
     - 159.5
     -
   * - bank ``rec_*`` (out)
     - 257.5
     - 258.6
     - 288.8
     - 296.4
     -
   * - bank ``sweep_busy`` (out)
     - 332.4
     - 244.9
     - 143.5
     - 252.3
     -
   * - ``core_rst_n`` (in)
     - 53.7
     - -171.1
     - 78.6
     - 23.6
     - 178.8
   * - ``scan_in`` (in)
     - -4.9
     - -274.4
     - 18.2
     - -265.3
     - 117.2
   * - ``scan_out`` (out)
     - -241.1
     - -42.6
     - -312.3
     - -220.6
     - -122.6
   * - order ``rec*_*`` (in)
     -
     -
     -
     -
     - 79.3
   * - order ``reissue_*`` (out)
     -
     -
     -
     -
     - 107.5
   * - order ``rsp_*`` (out)
     -
     -
     -
     -
     - -262.5
   * - order ``park_event``, ``wake_event`` (out)
     -
     -
     -
     -
     - 188.3

The figures are those of ``make partition-budgets`` on layout top 29 (the
layout that ``make signoff`` built from a fresh clone of ``b219873``; the
record is in the run folder, Scan enable slews and clock balance). On
layout top 29 the repair of the routed top brought every level's mean clock
arrival within 2.9 ps of the slice's mean of 571.1 ps at SS, in the flow's
own timing of the extracted wires: 570.0 ps at the top's own registers,
568.2 ps at ``u_bank0``, 572.3 ps at ``u_bank1``, 572.1 ps at ``u_bank2``,
572.3 ps at ``u_bank3`` and 571.5 ps at ``u_order`` (on layout top 28 the
top's own registers had been 29.1 ps early).

The issue, record, reissue, event and sweep budgets hold at every place. The
top misses three, and each stays open:

* The scan ports of the banks miss at most places, by up to 312.3 ps at
  ``u_bank2``'s ``scan_out``, and ``u_order``'s ``scan_out`` by 122.6 ps. The
  banks' scan pins lie on their north edges, 80 to 270 um from the slice's
  scan ports at the north centre, and the nets pass chains of ``BUFx2``
  that repair added for slew, and the delay cells that shift needs for hold
  at FF. The top's own constraints see only its 250 ps at the ports and the
  banks' short scan paths inside, so these nets keep slack in the top's
  timing and nothing drives them harder. The repair of the routed top keeps
  every delay cell ahead of a scan pin, since it times only ``func``.
* ``rsp_*`` misses by up to 262.5 ps (331.2 ps on top 28). The repair of
  the routed top now takes out the delay cells that the balanced clocks no
  longer need (4,513 of 6,768), but it leaves a cell whose output net spans
  over 20 um, and on the worst path of the trial of top 28, to
  ``rsp_tag[11]``, an ``HB3xp67`` drives the wire to the port buffer
  (132.6 ps) after a chain of five repair buffers from ``u_order``'s pin.
* ``core_rst_n`` of ``u_bank1`` arrives 171.1 ps late (132.3 ps on top 28).
  Its net runs from ``u_reset`` in the north band to the south-west bank's
  north edge.

Four cures were tried for the scan and response paths. A constraint file
for the layout flow that gives each partition pin the budget's required time
(as input and output delays on the pins, from a top register as reference)
met every budget on layout top 11 when it was read from setup repair in the
route stage on, but read before the first repair it made global routing
fail, and on the current floorplan (trial s32) the same setup repair took
out 9,846 buffers and overflowed the incremental global route; reading the constraints again after the route stage's wire estimate
(top 22) left setup at -416.6 ps; taking out surplus delay cells (top 29)
gained 68.7 ps on ``rsp_*`` and left the scan ports much as they were. The
budgets read as setup constraints in the repair of the routed top (trials
s31 to s36) brought ``rsp_*`` to -76.7 ps and the worst scan port to
-165.9 ps by resizing alone, but were not kept: the copied scan enable
leaf's net then came out routed round a detour each time.

Note that the record channel between the banks and ``u_order`` held as a
pair on layout top 11 with only 5.6 ps to spare. The two budgets leave 60 ps
between them for the channel, and the channel and the clock offset between a
bank and ``u_order`` took the rest. This was not measured on layout top 29.


Known limits
------------

* The SRAM macros have one typical timing view, which every corner reads:
  timing figures that rest on them are estimates.
* Sign-off's DRC deck checks a sample of 10 um windows, a fifth of the
  top's 1,431 (287); further seeds draw other windows. The README names the
  windows that the runs of this release checked.
* The top misses three of the partitions' port budgets (section Partition
  budgets); they stand in the project's pending list with their figures.
* The layout flow's timing gives a long resistive net about a third of the
  slew that sign-off's gives at its far pins (281.4 ps against 951.3 ps on
  one scan enable net of layout top 28, on the same parasitics). Nets whose
  slew only sign-off judges, such as the scan enable tree, are therefore
  built and repaired by their geometry.
