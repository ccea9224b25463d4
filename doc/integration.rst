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
AHB-Lite, the clocks and the resets are on the north edge about the
centre. The scan ports are on the north edge too, each partition's above its
own scan pins (layout top 30): bits 0 to 7 (``u_bank0`` and ``u_bank1``) at
x = 153.5 to 163.1 um, bits 8 to 15 (``u_bank2`` and ``u_bank3``) at 357.0 to
366.6 um, bits 16 to 19 (``u_order``) at 265.0 to 269.8 um, and ``scan_en``
with the top's own chains, bits 20 to 24, at 270.4 to 277.0 um. The pin
order file of the views gives each pin's place. The slice uses M1 to M7 for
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

On layout top 30 the mean arrival of ``core_clk`` at the slice's registers
is 586.3 ps at SS, 426.3 ps at TT and 333.0 ps at FF from the clock port,
and that of ``hclk`` 118.1 ps at SS (the top's whole sign-off run). At each
partition's boundary the top's tree delivers the clock so that the
partition's registers, 221.3 ps (bank) and 307.5 ps (ordering partition)
after its clock pin at SS, switch with the top's: flat at SS, every level's
mean lies within 11.3 ps of the slice's mean of 586.2 ps (``u_order``
574.9 ps, ``u_bank3`` 590.8 ps).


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
column of 576 flip-flops placed by script in the north band (cell outlines
from y = 232.5 to 259.2 um): stage 1 at x = 166.6 to 181.2 um and stage 2,
whose outputs are ``ring_out``, at x = 340.6 to 354.5 um (layout top 30). ``ring_in`` enters
on the west edge and ``ring_out`` leaves on the east edge, so the ring adds
two cycles of latency and each leg is about 173 um. Its port budgets are
625 ps in and 650 ps out from the mean clock arrival.


Power
-----

``VDD`` and ``VSS`` are reached on the slice's M9 mesh. The slice spends its
own 2.5% of static drop per rail internally, 1.75% at its top level and
0.75% inside each partition, so your grid must hold the supply at the slice's
M9 pins. On layout top 30 the top's drop is 0.77% on VDD and 1.08% on VSS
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

How the top keeps the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own constraints see only the partitions' timing views, which leave
the partitions' pins far more slack than the budgets do. The repair of the
routed top therefore reads the budgets on the partitions' pins as well
(``constraints/amo_slice.budgets.sdc``; constraints/README.rst), once it has
balanced the levels' clocks: an input pin becomes an end whose required time
is its budget, and an output pin a start at the time that its budget leaves
the partition, from the register nearest the slice's mean arrival with that
register's on-chip variation at SS taken back. The flow asks 10 ps beyond
each budget, and 30 ps more at the outputs that end in the top, for the
shared clock path that the timer credits and the check does not. Before its
setup and hold repairs it takes out the delay cells on late paths where
10 ps of hold remain without them, and the buffer chains at late response,
scan and reset pins that span up to 200 um, which the earlier stages' repairs
had left for the wire as it then was (flow/budget_repair.tcl). Each
partition's scan ports stand on the north edge above its scan pins (section
Pins). Read from the clock tree on instead, the budgets made the repairs
work against clocks that the routed balance moves again, and global routing
failed; the trials are in runs/amo_slice_closure_top30.rst.

.. list-table:: Margin of each port group on layout top 30, budget less the top's worst pin (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Ports
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
     - ``u_order``
   * - bank ``issue_*`` (in)
     - 54.6
     - 157.1
     - 110.7
     - 216.7
     -
   * - bank ``rec_*`` (out)
     - 255.6
     - 261.8
     - 279.4
     - 288.5
     -
   * - bank ``sweep_busy`` (out)
     - 346.4
     - 209.2
     - 136.0
     - 179.4
     -
   * - ``core_rst_n`` (in)
     - 84.6
     - 129.8
     - 41.5
     - 15.5
     - 175.9
   * - ``scan_in`` (in)
     - 15.0
     - 48.7
     - 84.5
     - 113.6
     - 132.9
   * - ``scan_out`` (out)
     - 81.3
     - 96.5
     - 95.1
     - 116.7
     - 99.2
   * - order ``rec*_*`` (in)
     -
     -
     -
     -
     - 72.0
   * - order ``reissue_*`` (out)
     -
     -
     -
     -
     - 127.2
   * - order ``rsp_*`` (out)
     -
     -
     -
     -
     - 75.9
   * - order ``park_event``, ``wake_event`` (out)
     -
     -
     -
     -
     - 113.4

The figures are those of ``make partition-budgets`` in the fresh clone's
``make signoff`` of ``b5e1878``, on the sign-off runs' parasitics of all
three levels (Sign-off of layout top 30, in the run folder). There each
level's registers were clocked within 15.6 ps of one another at SS: the
partitions' means lay at 576.1 ps (``u_order``) to 591.7 ps (``u_bank3``).

Every budget holds at every place. The smallest margins are ``u_bank0``'s
scan inputs (15.0 ps), where the port stands 30 um above the pin and the
path carries the delay cells that hold at FF needs against the bank's scan
input, and ``u_bank3``'s reset (15.5 ps). The record channel between the
banks and ``u_order`` is judged from both sides: each bank's record outputs
with ``u_order``'s view, and ``u_order``'s record inputs with the banks'
views. The repair of the routed top reads both budgets at once, which leave
the channel 60 ps between them, less its 10 ps beyond each.

The budgets were not tightened where they leave large margins (the banks'
record and sweep outputs, and the issue inputs away from ``u_bank0``). A
tighter budget changes the partitions' constraints, and so their layouts and
sign-off, and was left for a later release.


Known limits
------------

* The SRAM macros have one typical timing view, which every corner reads:
  timing figures that rest on them are estimates.
* Sign-off's DRC deck checks a sample of 10 um windows, a fifth of the
  top's 1,431 (287); further seeds draw other windows. The README names the
  windows that the runs of this release checked.
* The layout flow's timing gives a long resistive net about a third of the
  slew that sign-off's gives at its far pins (281.4 ps against 951.3 ps on
  one scan enable net of layout top 28, on the same parasitics). Nets whose
  slew only sign-off judges, such as the scan enable tree, are therefore
  built and repaired by their geometry.
