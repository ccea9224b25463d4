Bank partition to GDS
=====================

The bank (``amo_bank``) was taken from its placed database through the clock
tree, routing, fill and the repair of the routed design to ``final.def`` and
``final.gds``, with ``make pnr-amo_bank``. It reached GDS with no router
violation, and sign-off passes slack and electrical at 3.7 ps of setup slack
and 14.1 ps of hold slack. The netlist is that of the working tree on top of
``b52885d``, whose bank RTL differs from the commit in assertions only.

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
     - clock tree with clock wires estimated on M5, SRAM clock pins hung on
       the register tree, delays on early port registers, repair of setup
       and of hold at the slow and the fast corner, legalization
   * - ``8_route``
     - ``flow/route.tcl``
     - global route, repair with routed wires, detailed route on eight
       threads
   * - ``9_fill``
     - ``flow/fill.tcl``
     - filler cells of all three threshold voltages
   * - ``10_eco``
     - ``flow/eco.tcl``
     - repair of what the extracted wires still fail, incremental route,
       fill again
   * - ``final``
     - ``flow/final.tcl``
     - ``final.def``, ``final.odb``, ``final.v``, router check and figures

``flow/gds.py`` merges the DEF with the cells' GDS in KLayout. No layout of
the fakeram macros exists on this machine, so they stay empty cells, which
sign-off takes as black boxes. The pin shapes of the ports are copied from the
pin datatype (251) to the drawn one (0). ``flow/abstract.tcl`` now writes the
LEF and the slow, typical and fast timing views from ``final.odb``, with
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

Each memory now gets a buffer of its own (``BUFx8``) beside its clock pin, fed
from the net that feeds the nearest leaf buffer, so that it is clocked about
as late as the registers.

The tree builder then sized the clock gates to the DC kind (``ICGx8DC``), whose
enable needs 92 ps of setup at SS against 48 ps for ``ICGx4``. The gate of the
input register is enabled by ``issue_valid``, which arrives 950 ps after the
mean clock, and missed by 34 ps. The DC gates are now barred. Hold repair was
also given the delay cells (``HB*xp67``), which the flow bars elsewhere, and a
limit of 40% on added buffers, since about 700 issue inputs need some 45 ps of
delay each (their minimum input delay is 0 at the mean clock arrival, and the
input registers are clocked up to 45 ps after it).

The first complete pass left 17 slew violations on ``scan_en``. The port drove
all 16 branch buffers of the scan enable tree, whose net is kept out of repair.
The tree now has a root buffer (``BUFx12``), and each scan port a buffer of its
own, since the chains are stitched after the ports are buffered.

The next pass missed setup by 11.5 ps after extraction, on ``issue_line`` into
``memory_address``. Those registers were clocked 44 ps ahead of the reference
register of the port budgets. ``flow/cts.tcl`` now delays the clock of a
register that misses setup at its inputs and has at least 150 ps of slack at
its output, with one ``BUFx2`` on its clock pin. Eight registers got one. Hold
repair then padded the same input paths again, so the delay bought little at
global route, and the repair of the routed design closed the rest.

.. list-table:: Figures at the slow corner (setup) and the worse corner (hold), in ps
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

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
     - 0.6 ps
   * - hold slack, flow (extracted, FF)
     - 14.2 ps
   * - setup and hold slack, sign-off
     - 3.7 ps and 14.1 ps
   * - router violations
     - 0
   * - cells (no fill), SLVT share
     - 24,026, 2.3%
   * - cell area, utilization
     - 3,387 um2, 57.1%
   * - hold buffers
     - 3,255
   * - clock tree
     - 280 buffers, latency 244 to 277 ps, 32.7 ps of skew

The routed picture is ``build/amo_bank/images/routed.png``.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 222 s
   PASS  slack        36 of 36 items passed, 223 s
   figures: period_ns=1.25 setup_slack_ns=0.003728 hold_slack_ns=0.01414

Not checked
-----------

* The gating check of ``u_input_gate`` (``issue_valid`` to the clock gate's
  enable) is the worst path at every stage, within a few ps of zero. The gate
  is clocked about 180 ps ahead of the registers behind it, against the 100 ps
  that the budget of the issue bus allowed. A registered enable in the RTL
  would remove the path.
* No layout of the fakeram macros exists, so DRC and LVS see them as black
  boxes.
