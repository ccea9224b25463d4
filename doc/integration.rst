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
``build/views/LEVEL/`` (``make views-LEVEL`` for one level). Beside the top
it lays out register interface revision 2, the released function, as the
top's variant ``amo_slice_rev2``, and writes its views, under the top's file
names, to ``build/views/amo_slice_rev2/`` (``make views-amo_slice_rev2``).
The files are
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
       partitions' port budgets. They derate the SRAM macros by 10%, so that
       flat timing with the SPEF times the macros as the partitions' sign-off
       does
   * - pin order
     - the order of the pins along each edge

Each file of ``build/views/LEVEL/`` comes from ``make views-LEVEL``, which
first builds the level's layout if it is not up to date; ``make layout``
makes all three levels' views and revision 2's, and ``make signoff`` makes
them and then signs each level and revision 2's top off.
``partition_budgets.sdc`` stands beside each partition's views, with the
budgets that its SDC files apply.

The SPEF is one file for all three corners: the kit's extraction rules have
a single corner, and the sign-off runs' SS, TT and FF files from those rules
are equal (one checksum for each level in the recorded run of layout top 32).

Timing figures that rest on the SRAM macros come from a typical-only view and
are estimates.


Pins
----

The request and response ports are on the south edge. The response pins lie
under the middle of the slice, and the request pins east of them, from
x = 314 to 494 um. The ring
enters on the west edge and leaves on the east edge, both near the north
corner, from y = 238.3 to 259.3 um (232.4 to 259.3 um before release 1.2). Its budgets (625 ps in, 650 ps out) allow for distant neighbours.
AHB-Lite, the clocks and the resets are on the north edge about the
centre. The scan ports are on the north edge too, each partition's above its
own scan pins: bits 0 to 7 (``u_bank0`` and ``u_bank1``) at
x = 153.5 to 163.1 um, bits 8 to 15 (``u_bank2`` and ``u_bank3``) at 357.0 to
366.6 um, bits 16 to 19 (``u_order``) at 265.0 to 269.8 um, and ``scan_en``
with the top's own chains, bits 20 to 24, at 270.4 to 277.0 um. These are
the places on layout top 32, equal for both revisions. The pin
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

On layout top 32 the mean arrival of ``core_clk`` at the top's registers
is 573.9 ps at SS, 413.1 ps at TT and 319.9 ps at FF from the clock port on
revision 2 (621.4, 448.4 and 348.2 ps on revision 1), and that of ``hclk``
128.2 ps at SS (120.7 ps), from the top's whole sign-off runs. At each
partition's boundary the top's tree delivers the clock so that the
partition's registers, 221.3 ps (bank) and 323.6 ps (ordering partition)
after its clock pin at SS, switch with the top's: flat at SS, every level's
mean lies within 4.8 ps of the slice's mean of 572.7 ps on revision 2
(``u_bank1`` 567.9 ps to ``u_order`` 575.1 ps), and within 8.3 ps of
621.5 ps on revision 1 (``u_order`` 613.2 ps to ``u_bank0`` 624.6 ps). The
top's tree stage already balances the levels this way, by each partition's
mean insertion on its routed layout at the slew of its clock pin; the repair
of the routed top found them within 8.0 ps (7.1 ps) of the mean and moved
one partition's clock pin along its branch, ``u_bank3`` with one delay cell
added on revision 2 and ``u_order`` on revision 1. The figures come from
the recorded run of layout top 32 (Sign-off of layout top 32, in the run
folder).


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
from y = 238.4 to 259.2 um): stage 1 at x = 165.3 to 183.9 um and stage 2,
whose outputs are ``ring_out``, at x = 339.2 to 357.2 um (layout top 32, both
revisions). ``ring_in`` enters
on the west edge and ``ring_out`` leaves on the east edge, so the ring adds
two cycles of latency and each leg is about 173 um. Its port budgets are
625 ps in and 650 ps out from the mean clock arrival.


Power
-----

``VDD`` and ``VSS`` are reached on the slice's M9 mesh. The slice spends its
own 2.5% of static drop per rail internally, 1.75% at its top level and
0.75% inside each partition, so your grid must hold the supply at the slice's
M9 pins. On layout top 32 the top's drop with the chip's bumps as sources
is 0.87% on VDD and 0.94% on VSS on revision 2 (1.03% and 1.12% on
revision 1), each partition's own is 0.21% (bank) and 0.46% on VDD and
0.63% on VSS (ordering partition), and the two added at each instance come
to at most 1.14% (``u_order``, VSS, on both revisions; ``make rev2-ir-levels``
and ``make ir-levels`` in the recorded run). Each partition's M7 straps
continue the top's core grid, so that the top's wires over the partitions
meet no strap end at their edges. The 26 SRAM macros take about 56.5 mW at full load, and the logic's
power is given with the hand-off from the sustained workload's activity.


Spare cells
-----------

The top holds 20 groups of spare cells for a metal-only change, 240 cells
counted apart from the logic and named ``spare_GROUP_KIND_INDEX``. Each group
has two ``DFFHQNx1`` flip-flops, two each of ``NAND2x1``, ``NOR2x1``,
``INVx1`` and ``BUFx2``, and one ``AO22x1``, which serves as a 2:1 mux with
one of the group's inverters on its select. A ``TIELOx1`` in the middle of
each group holds every input low, the flip-flops' clocks included, on the
net ``spare_GROUP_low``. The flow places the groups on both top layouts,
revision 1's and revision 2's, and neither uses a spare. The groups stand
along the south strip, the north band and the row channels between the
banks, at a pitch of at most 80 um, so that every cell of the top's logic
lies within 42.6 um of a group's centre on layout top 32, in both revisions
(``scripts/spare_cells.py``). The combinational spares are held from repair
(dont_touch); the flip-flops are not clocked, so the clock tree and the scan
chains leave them. To use a cell, you cut its inputs from the tie net and
wire them in metal; a flip-flop also needs a clock leaf beside it, since no
clock net reaches it.

``python3 scripts/spare_cells.py build/amo_slice/final.def`` lists the groups
of the present layout.

.. list-table:: Spare groups as placed on layout top 32, both revisions, centres of their cells (um)
   :header-rows: 1
   :widths: 12 40 24 24

   * - Group
     - Place
     - x
     - y
   * - 0
     - south strip
     - 38.6
     - 22.4
   * - 1
     - south strip
     - 112.7
     - 22.4
   * - 2
     - south strip
     - 186.7
     - 22.4
   * - 3
     - south strip
     - 260.8
     - 22.4
   * - 4
     - south strip
     - 334.9
     - 22.4
   * - 5
     - south strip
     - 408.9
     - 22.4
   * - 6
     - south strip
     - 483.0
     - 22.4
   * - 7
     - north band
     - 38.6
     - 248.7
   * - 8
     - north band
     - 112.7
     - 248.7
   * - 9
     - north band
     - 186.7
     - 248.7
   * - 10
     - north band
     - 260.8
     - 248.7
   * - 11
     - north band
     - 334.9
     - 248.7
   * - 12
     - north band
     - 408.9
     - 248.7
   * - 13
     - north band
     - 483.0
     - 248.7
   * - 14
     - row channel, west
     - 40.9
     - 140.9
   * - 15
     - row channel, west
     - 104.4
     - 140.9
   * - 16
     - row channel, west
     - 168.0
     - 140.9
   * - 17
     - row channel, east
     - 353.1
     - 140.9
   * - 18
     - row channel, east
     - 416.6
     - 140.9
   * - 19
     - row channel, east
     - 480.2
     - 140.9

Release 1.3 made revision 2 as a metal-only ECO of layout top 31 from that
layout's spares. The cells that it used are listed in its run record (Register interface
revision 2: metal-only ECO of layout top 31, in the runs folder).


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
slew that the top gives it, as the timing views are written. On layout top 32
this came within 1.2 ps (revision 2) and 1.5 ps (revision 1) of the
registers' mean in flat timing at every partition.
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
the partitions' pins far more slack than the budgets do. The top's flow
therefore reads the budgets on the partitions' pins as well
(``constraints/amo_slice.budgets.sdc``; constraints/README.rst), from the
repair after placement on and again whenever the clocks change: an input pin
becomes an end whose required time is its budget, and an output pin a start
at the time that its budget leaves the partition, from the register nearest
the slice's mean arrival with that register's on-chip variation at SS taken
back. Before the clock tree is built they count from the clock's edge. The
flow asks 10 ps beyond each budget, and 30 ps more at the outputs that end
in the top, for the shared clock path that the timer credits and the check
does not. Since the tree stage already balances the levels as the routed
layout has them, later stages seldom lay buffers or delay cells on a budget
path that a later one takes out: on layout top 32 the repair of the routed
top took out none on revision 2 and one buffer, at one pin, on revision 1
(flow/budget_repair.tcl). Each partition's scan ports stand on
the north edge above its scan pins (section Pins).

.. list-table:: Margin of each port group on layout top 32, budget less the top's worst pin (ps), revision 2 (revision 1)
   :header-rows: 1
   :widths: 28 14 14 14 14 14

   * - Ports
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
     - ``u_order``
   * - bank ``issue_*`` (in)
     - 240.8 (210.6)
     - 251.5 (231.9)
     - 242.1 (226.2)
     - 283.4 (245.7)
     -
   * - bank ``rec_*`` (out)
     - 261.5 (255.5)
     - 281.6 (276.3)
     - 303.4 (299.9)
     - 272.3 (269.8)
     -
   * - bank ``sweep_busy`` (out)
     - 493.1 (423.9)
     - 435.9 (303.1)
     - 299.0 (272.5)
     - 343.8 (232.7)
     -
   * - ``core_rst_n`` (in)
     - 198.5 (183.8)
     - 200.9 (96.2)
     - 179.9 (138.0)
     - 166.7 (123.0)
     - 234.6 (154.3)
   * - ``scan_in`` (in)
     - 152.3 (146.4)
     - 116.8 (125.3)
     - 155.8 (117.2)
     - 90.5 (108.7)
     - 152.1 (140.8)
   * - ``scan_out`` (out)
     - 44.1 (85.6)
     - 65.4 (103.7)
     - 48.8 (103.2)
     - 54.6 (84.2)
     - 101.4 (164.1)
   * - order ``rec*_*`` (in)
     -
     -
     -
     -
     - 93.2 (76.6)
   * - order ``reissue_*`` (out)
     -
     -
     -
     -
     - 294.3 (275.5)
   * - order ``rsp_*`` (out)
     -
     -
     -
     -
     - 41.8 (61.3)
   * - order ``park_event``, ``wake_event`` (out)
     -
     -
     -
     -
     - 452.3 (646.1)

The figures are those of ``make rev2-partition-budgets`` and ``make
partition-budgets`` in the fresh clone's ``make signoff`` of ``1ee7e80``, on
the sign-off runs' parasitics of all three levels (Sign-off of layout top
32, in the run folder). There each partition's registers were clocked within
7.1 ps of one another at SS on revision 2, the partitions' means from
569.1 ps (``u_bank1``) to 576.2 ps (``u_bank2``), and within 12.6 ps on
revision 1, from 613.3 ps (``u_order``) to 625.9 ps (``u_bank0``).

Every budget holds at every place. The smallest margins are ``u_order``'s
responses (41.8 ps on revision 2 at ``rsp_data[309]``, 61.3 ps on revision 1
at ``rsp_data[468]``), which run from the ordering partition through the
top's output buffers to the response pins under the middle of the south
edge, and on revision 2 the banks' scan outputs (44.1 to 65.4 ps), whose
ports stand on the north edge. The record channel between the
banks and ``u_order`` is judged from both sides: each bank's record outputs
with ``u_order``'s view, and ``u_order``'s record inputs with the banks'
views. The repair of the routed top reads both budgets at once, which leave
the channel 60 ps between them, less its 10 ps beyond each.

The budgets were not tightened where they leave large margins (the banks'
record and sweep outputs, and the issue inputs). A
tighter budget changes the partitions' constraints, and so their layouts and
sign-off, and was left for a later release.


Known limits
------------

* The SRAM macros have one typical timing view, which every corner reads:
  timing figures that rest on them are estimates.
* Sign-off's DRC deck checks a sample of 10 um windows, a fifth of the
  top's 1,431 (287); further seeds draw other windows. The README names the
  windows that the runs of this release checked.
* The functional constraints hold ``scan_en`` at 0, and the layout tool
  gives a net held constant no slew from its driver, where sign-off's timer
  does. The flow's timing therefore lifts that case analysis, and the two
  then read within 0.3 ps on the scan enable nets of layout top 30, where
  they were last compared side by side; the flow lifts it in the same way
  since (flow/load.tcl), and sign-off's electrical check passes every
  scan enable pin of layout top 32. The repair of the routed top still parts
  the scan enable tree's far leaves by their geometry, as before the cause
  was found.
