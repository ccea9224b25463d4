Bank partition to GDS
=====================

The bank (``amo_bank``) was taken from its placed database through the clock
tree, routing, fill and the repair of the routed design to ``final.def`` and
``final.gds``, with ``make pnr-amo_bank``. Bank 10 reached GDS with no router
violation, and sign-off passed slack, electrical and clocks at 10.8 ps of
setup slack and 11.3 ps of hold slack, with every port register clocked within
34 ps of the mean. The bank now in use is bank 12 (section Rebuild with the
port buffers kept): its whole sign-off run passes every check that applies,
at 14.4 ps of setup slack and 9.0 ps of hold slack, with every port register
within 30.2 ps of the mean. The netlist is synthesized from the bank RTL as
committed, whose last change touched assertions only.

Flow
----

The new stages follow ``6_detail_place``, one script each, and each saves a
database and a DEF.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Stage
     - Script
     - Work
   * - ``7_cts``
     - ``flow/cts.tcl``
     - clock tree with clock wires estimated on M5 and the non-default rule
       on every clock net above the leaves, SRAM clock pins hung on the
       register tree, delays on early port registers, repair of setup and of
       hold at the slow and the fast corner, legalization
   * - ``8_route``
     - ``flow/route.tcl``
     - global route, repair with routed wires, detailed route on eight
       threads
   * - ``9_fill``
     - ``flow/fill.tcl``
     - filler cells of all three threshold voltages
   * - ``10_eco``
     - ``flow/eco.tcl``
     - buffers on ports that meet logic directly, repair of what the
       extracted wires still fail, incremental route, fill again
   * - ``final``
     - ``flow/final.tcl``
     - ``final.def``, ``final.odb``, ``final.v``, router check and figures

The global route stops the stage when any gcell edge is left short of free
tracks, and detailed routing starts only when the worst setup slack is above
-20 ps. ``flow/gds.py`` merges the DEF with the cells' GDS in KLayout. No
layout of the fakeram macros exists on this machine, so they stay empty cells,
which sign-off takes as black boxes. The pin shapes of the ports are copied
from the pin datatype (251) to the drawn one (0). ``flow/abstract.tcl`` writes
the LEF and the slow, typical and fast timing views from ``final.odb``, with
extracted wires and propagated clocks, one corner a session.

Runs
----

The first tree hung every SRAM clock pin on the nearest leaf net. The four
data memories stand 50 to 105 um from the nearest leaf, so one small leaf
buffer drove all four over a long wire, and the memories were clocked 280 ps
after the registers that feed them:

.. code-block:: text

   407.3  clock network delay (propagated)     g_quarter[0].u_data.u_macro/clk
   -229.3 slack (VIOLATED)                     hold, fast corner

Each memory now gets a buffer of its own (``BUFx8``), fed from the net that
feeds the nearest leaf buffer, so that it is clocked about as late as the
registers. The buffer stands beside that leaf buffer and drives the long wire
to the memory itself. Placed beside the memory, it put four such wires on one
net of the tree, which then clocked a quarter of the registers later.

The tree builder then sized the clock gates to the DC kind (``ICGx8DC``), whose
enable needs 92 ps of setup at SS against 48 ps for ``ICGx4``. The gate of the
input register is enabled by ``issue_valid``, which arrives 950 ps after the
mean clock, and missed by 34 ps. The DC gates are now barred. Hold repair was
also given the delay cells (``HB*xp67``), which the flow bars elsewhere, and a
limit of 40% on added buffers, since about 700 issue inputs need some 45 ps of
delay each. Their minimum input delay is 0 at the mean clock arrival, and the
input registers are clocked up to 45 ps after it.

The first complete pass left 17 slew violations on ``scan_en``. The port drove
all 16 branch buffers of the scan enable tree, whose net is kept out of repair.
The tree now has a root buffer (``BUFx12``), and each scan port a buffer of its
own, since the chains are stitched after the ports are buffered.

The next pass missed setup by 11.5 ps after extraction, on ``issue_line`` into
``memory_address``. Those registers were clocked 44 ps ahead of the reference
register of the port budgets. ``flow/cts.tcl`` now delays the clock of a
register that misses setup at its inputs and has at least 150 ps of slack at
its output, with one ``BUFx2`` on its clock pin (nine registers). The same
inputs need hold padding, which lands on gates shared with the long paths, so
the bank keeps a hold margin of 10 ps where the partitions use 15. Flow and
sign-off agreed on hold within 1 ps.

Repair rebuilt the logic behind two scan input buffers, and in the ordering
partition behind 142 record input buffers, which sign-off's ``port_buffers``
item fails. Keeping the port buffers out of repair froze their size and kept
them SLVT: the gate of the input register then missed by 55 ps at global
route. The repair stage on the routed design now puts a buffer (``BUFx4``) on
each port that meets logic directly.

The east banks stand mirrored at the top, and a mirrored bank's pins on M3 and
M5 cannot both land on the top's tracks, whatever the column's offset (1,378
pins without access in a trial route of the top). The bank's vertical pins now
use M5 alone.

A whole sign-off run then failed ``equiv``:

.. code-block:: text

   fail macros: 4 of 599 macro inputs differ from the synthesised netlist:
   g_quarter[3].u_data.u_macro/clk, g_quarter[2].u_data.u_macro/clk, ...

With the M5 pins the nearest leaf buffer to the data memories lay behind a
clock gate, so the memories took a gated clock. Only leaves that reach the
clock port through buffers alone are now chosen. The last miss, 0.9 ps at
sign-off on ``issue_line[2]`` into ``memory_address[6]``, went with a setup
margin of 5 ps in the repair of the routed design, where the flow reads setup
about 3 ps worse than sign-off.

The whole run on that layout failed ``clocks`` on one port register, at every
corner (78, 73 and 68 ps at SS, TT and FF):

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.077598 ns (at most 0.0625),
        read_data[30]$_DFF_P_/CLK at 0.3202, mean 0.2426; 1 of 1513 port registers over

The register hangs on the westmost leaf of the branch below ``u_read_gate``.
The root buffer of that branch stands east of the fourth data memory and 8 of
its 26 leaf buffers stand west of it, so its net (``clknet_0__05919_``) has to
cross the memory, which blocks M1 to M4. The first global route took the net
under the memory on M4. The congestion reroutes that follow the repair with
routed wires then moved it up M5 and across on M6 at y = 81 um, about 140 um
out of the way of the far leaves, and the leaf buffer
``clkbuf_leaf_0__05919_`` switched 139 ps after its driver with sign-off's
wires. The tree builder had given its non-default rule (double spacing on M5
and M6) to the upper half of the tree only, and this net, one level below the
gate, had none.

Every clock net above the leaves of the bank now gets the rule
(``CTS_APPLY_NDR``, which sets ``-apply_ndr full``), 32 nets where there were
13. The branch keeps its way under the memory through the reroutes, and the
leaf buffer switches 70 ps after its driver. A trial that routed the clock
nets ahead of the signal nets, global and detailed, with the same rule,
reached the same skew in the flow but left the gate of ``u_input_gate`` 23 ps
short at global route, past the stop at -20 ps, and 1.7 ps of setup slack in
the flow at the end.

.. list-table:: Figures with sign-off's wires, before and after the rule
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Bank 9
     - Bank 10
   * - farthest port register from the mean, SS, TT, FF (ps)
     - 77.6, 73.4, 67.6
     - 33.9, 23.1, 16.6
   * - clock skew (ps)
     - 114.7
     - 66.1
   * - ``clkbuf_leaf_0__05919_`` with its input wire, SS (ps)
     - 138.7
     - 70.2
   * - setup and hold slack (ps)
     - 1.9 and 11.9
     - 10.8 and 11.3

.. list-table:: Figures at the slow corner (setup) and the worse corner (hold), in ps
   :header-rows: 1
   :widths: 30 12 11 11 11 13 12

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Short edges
     - DRC
   * - SRAM clocks on a leaf net
     - ``7_cts``
     - -31.8
     - -31.8
     - -229.3
     -
     -
   * - own SRAM clock buffers
     - ``7_cts``
     - -34.1
     - -34.1
     - -32.9
     -
     -
   * - DC clock gates barred
     - ``final``
     - 6.4
     - 0
     - 14.3
     - 0
     - 0
   * - scan enable root, scan port buffers
     - ``final``
     - -11.5
     - -47.9
     - 14.0
     - 0
     - 0
   * - early registers delayed
     - ``final``
     - 0.6
     - 0
     - 14.2
     - 0
     - 0
   * - M5 pins alone
     - ``final``
     - -4.2
     - -18.8
     - 12.8
     - 0
     - 0
   * - hold margin 10 ps
     - ``final``
     - 0.6
     - 0
     - 13.0
     - 0
     - 0
   * - ungated SRAM clocks, buffer beside the leaf
     - ``final``
     - -0.0
     - -0.0
     - 12.4
     - 0
     - 0
   * - setup margin 5 ps after routing
     - ``final``
     - 3.0
     - 0
     - 12.4
     - 0
     - 0
   * - rule on every clock net above the leaves
     - ``final``
     - 3.6
     - 0
     - 11.7
     - 0
     - 0

"Short edges" counts the gcell edges that global routing leaves short of free
tracks. Every run also exceeded the adjusted capacity (25% held back) on about
2,200 edges, mostly on M6 east of the memories, where the data memories' wires
cross over them, and the router found free tracks on all of them.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, flow (extracted, SS)
     - 3.6 ps
   * - hold slack, flow (extracted, FF)
     - 11.7 ps
   * - setup and hold slack, sign-off
     - 10.8 ps and 11.3 ps
   * - farthest port register from the mean clock, sign-off (SS)
     - 33.9 ps
   * - router violations
     - 0
   * - cells (no fill), SLVT share
     - 23,806, 1.6%
   * - cell area, utilization
     - 3,370 um2, 57.0%
   * - hold buffers
     - 3,234
   * - clock tree
     - 277 buffers, latency 256 to 285 ps, 28.8 ps of skew, 9 clock delays,
       32 nets with the non-default rule

The routed picture is ``build/amo_bank/images/routed.png``.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 252 s
   PASS  slack        36 of 36 items passed, 253 s
   PASS  clocks       10 of 10 items passed, 818 s
   figures: period_ns=1.25 setup_slack_ns=0.010757 hold_slack_ns=0.0113

The whole run on this layout, with ``--record``, passed all 27 checks that
apply and wrote the bank's row of ``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 2080 s
   PASS  gatesim      20 of 20 items passed, 2092 s
   SIGNOFF PASS amo_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The farthest port register is now ``memory_address[6]``, 33.9 ps after the
mean at SS, against 62.5 ps allowed.

A whole run on an earlier layout (bank 5 in the run table) passed 26 checks
and failed two. ``record`` wanted a row in ``runs/signoff.csv`` from a run with
``--record``. ``gatesim`` failed all 20 runs at the first clock edge, with the
synthesized netlist as with the routed one:

.. code-block:: text

   [1000] %Error: amo_request.sv:383: Assertion failed in amo_slice_tb.dut.u_request

The assertions were checked before reset had reached the registers in the
bench's two-state starts. ``cad4eeb`` holds them until the first reset, and
leaves the netlists as they were.

Rebuild with the port buffers kept (bank 11 and bank 12)
--------------------------------------------------------

The top's electrical check found four of the bank's record outputs
(``rec_park``, ``rec_rsp``, ``rec_valid``, ``rec_wake``) driven by
``HB1xp67``: hold repair had resized their port buffers to delay cells, whose
weak drive gave 336 ps of slew at the ordering partition's ``rec2_valid`` pin
(limit 297 ps). Hold repair now holds the port buffers and the nets between
them and their ports (``flow/hold_repair.tcl``), so that the delay goes in
behind the buffer.

Bank 11, the bank rebuilt so, read 22.9 ps short at global route on the
clock gate of ``u_input_gate`` (18.1 ps on bank 10) and routes from -30 ps
on, since bank 10 gained 22 ps from global route to the extracted layout.
It reached setup +4.4 ps and hold +8.5 ps in the flow with no router
violation, and the whole sign-off run failed ``clocks``:

.. code-block:: text

   FAIL  clocks       5 of 10 items passed, 2120 s
     fail port_skew/func/SS/core_clk: 0.076442 ns (at most 0.0625), read_data[30]$_DFF_P_/CLK at 0.3181, mean 0.2417
     fail slew/func/TT: 168.75 ps (at most 60), read_data[229]$_DFF_P_/CLK; 21 of 5371 pins over

Four registers of the leaf ``clknet_leaf_8__05919_`` stood 23 um from the
other 17 after repair and legalization, on 185 um of leaf wire (200 ps of
clock slew at SS). The read gate's branch is one ``BUFx16f`` driving 18 leaf
buffers over 245 um of wire, and its farthest leaf switched 163 ps after it,
which put ``read_data[30]`` 77 ps after the mean. The tool's own clock tree
repair, tried on that layout, left 105 ps of slew and 77 ps of offset.

Bank 12 routes the bank's clock nets on M4 to M6 (``CLOCK_TRUNK_LAYERS``),
the layers that the tree's estimate assumes, and the repair of the routed
design gives a leaf with a register clock pin over 75 ps at SS a copy of its
buffer among its far registers, fed from the leaf's own input
(``flow/clock_leaves.tcl``). A first try put a buffer behind the leaf
instead, which cured the slew and put those eight registers 79 ps after the
mean.

.. list-table:: Bank 11 and bank 12, flow figures (ps)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Bank 11
     - Bank 12
   * - worst setup at global route (SS)
     - -22.9
     - -3.4
   * - setup and hold, extracted (SS, FF)
     - +4.4, +8.5
     - +6.5, +12.9
   * - router violations
     - 0
     - 0
   * - worst register clock pin slew at SS, macros left out
     - 200.2
     - under 75
   * - farthest register from the mean clock at SS
     - 79.1 (``read_data``)
     - 32.6 (an SRAM clock pin); ``read_data`` within 14

The whole sign-off run on bank 12 (``make signoff-amo_bank
SIGNOFF_RECORD=--record``, 2,069 s on four cores) passed every check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1254 s
   PASS  slack        36 of 36 items passed, 1254 s
   PASS  clocks       10 of 10 items passed, 1900 s
   PASS  drc          3 of 3 items passed, 2061 s
   PASS  mutants      2 of 2 items passed, 2069 s
   figures: ... cell_area_um2=3328.5 ... power_mw=26.795 period_ns=1.25 setup_slack_ns=0.014402 hold_slack_ns=0.009029
   SIGNOFF PASS amo_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its clock figures: typical-corner clock slew 43.3 ps at most, port registers
within 30.2 ps of the mean, skew 44.6 ps, mean latency 221 ps.

Not checked
-----------

* The gating check of ``u_input_gate`` (``issue_valid`` to the clock gate's
  enable) stays within a few ps of zero at every stage. The gate is clocked
  about 180 ps ahead of the registers behind it, against the 100 ps that the
  budget of the issue bus allowed. A registered enable in the RTL would remove
  the path.
* No layout of the fakeram macros exists, so DRC and LVS see them as black
  boxes.
