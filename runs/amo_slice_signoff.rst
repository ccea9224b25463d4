Sign-off of the top, flat timing and the project's own checks
============================================================

Every figure here is of layout top 11 (Top to GDS, in this folder), with the
partitions of bank 12 and order 8, the RTL of ``cad4eeb`` and the flow of
``3204267``.

Whole sign-off run of the top
-----------------------------

``make signoff-amo_slice SIGNOFF_RECORD=--record`` on four cores, after both
partitions' whole runs had passed on the same GDS and RTL:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  crossings    8 of 8 items passed, 540 s
   PASS  coverage     3 of 3 items passed, 1233 s
   FAIL  lvs          6 of 7 items passed, 1261 s
           fail shorts: 95 shorts: _07383_ to net32089, net32983 to net42162, ... and 90 more
   OPEN  electrical   7 of 13 items passed, 1794 s
           fail slew/func/SS: 8 pins over; worst scan_en_leaf_133/A 0.4528 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 1795 s
           fail hold/func/FF: -0.002515 ns (at least 0), u_request.pick_hold[14]$_DFF_P_/QN to u_request.pick_skid[14]$_DFF_P_/SI
           fail hold/shift/FF: -0.002515 ns (at least 0), the same path
   PASS  gatesim      20 of 20 items passed, 2368 s
   FAIL  ir           0 of 2 items passed, 2580 s
           fail drop/VDD: 2.4574 % (at most 1.75), 17.2 mV at u_bank0 (103.95, 183.405)
           fail drop/VSS: 2.359 % (at most 1.75), 16.5 mV at u_bank0 (103.95, 185.721)
   FAIL  clocks       16 of 17 items passed, 2875 s
           fail pending/*: nothing fails under the pending row amo_slice:clocks: remove the row
   OPEN  routing      4 of 23 items passed, 3715 s
   PASS  mutants      2 of 2 items passed, 5213 s
   FAIL  drc          3 of 9 items passed, 6840 s
           fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (251.53, 37.31) ...
           fail rule/M6.S.2: 14 of 'Min. horizontal spacing between M6 : 40nm' at (250.61, 34.77) ...
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... cell_area_um2=5220 ... power_mw=168.67 period_ns=1.25 setup_slack_ns=0.082132 hold_slack_ns=-0.002515 ...
   SIGNOFF FAIL amo_slice (not signed off): 22 passed; failed: ir, drc, lvs, slack, clocks; open: routing, electrical

The misses, each with its figure, stand in ``signoff/pending``:

* ``routing``: 301 rule violations, 241 of them at x = 238 to 252 um, the west
  edge of the issue multiplexer's region, and most others at the banks' issue
  pins at y = 40 um.
* ``lvs``: 95 shorts, where those violations lie.
* ``drc``: 41 markers in the rules that it judges, in the 287 of 1,431
  windows that the deck ran on, at the same places.
* ``electrical``: 8 inputs of the scan enable tree's leaf buffers, up to
  452.8 ps of slew at SS against 320 ps.
* ``slack``: hold -2.5 ps at FF, in ``func`` and ``shift``, on one scan path
  of ``u_request``.
* ``ir``: static drop 2.46% on VDD and 2.36% on VSS against 1.75%, inside
  ``u_bank0``.
* ``clocks`` failed only on a row of ``signoff/pending`` that nothing matched
  any more (the top's clocks of top 7); every clock item passed: clock slew
  57.3 ps at TT, port registers within 24.9 ps of the mean, skew 74.5 ps.
  The row is removed.

The run passed everything else, ``levels`` (both partitions' whole runs passed
on the same GDS and RTL) among it. Coverage at the top is 99.5% of lines (774
of 778) and 99.2% of branches (252 of 254), mutants 96.7% of all and 95% of
control mutants, power 168.7 mW on the workload (140.5 mW of it the SRAMs,
from their typical-only views), setup +82.1 ps on the partitions' views. The
run took 6,840 s on four cores, most of it in DRC.

A first whole run, on top 10, was stopped after 1,133 s, once its findings
were known: its netlist shorted each buffered ``rsp_*`` port to the wire in
front of its buffer (``structure``: 546 loops and 546 nets with fighting
drivers; ``equiv`` and ``rtl``: 526 outputs differ), its GDS had the mirrored
banks one width west (``lvs``: 4 cells apart), and its crossing entries made
every ``hclk`` register of ``u_ahb`` a synchronizer's first stage
(``crossings``). Top 11 fixes all three; ``crossings`` also passed alone on
top 10 with the corrected entries.

Flat timing
-----------

``make flat-timing`` links the top's routed netlist with the routed netlists
of the four banks and the ordering partition, reads each level's extracted
parasitics (sign-off's for the top and the bank, the flow's own extraction
for the ordering partition, whose sign-off parasitics predate its last
byte-identical rebuild; a partition's with ``-path`` for each instance), and
times the whole slice one corner a session.

.. list-table:: Flat timing of layout top 11 (ps)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode, corner
     - Worst setup
     - Worst hold
     - Ends that miss
   * - ``func``, SS
     - +90.0
     - +21.5
     - none
   * - ``func``, FF
     -
     - -2.4
     - ``u_request.pick_skid[14]/SI``, from ``u_request.pick_hold[14]``
   * - ``shift``, SS
     - +7,241.5
     - +21.5
     - none
   * - ``shift``, FF
     -
     - -2.4
     - the same scan path

The one miss is the scan path that sign-off's ``slack`` also finds
(-2.5 ps): ``pick_skid[14]`` is clocked 76 ps after ``pick_hold[14]`` at FF,
and the two hold buffers on the path give 26.6 ps. Flat setup at SS
(+90.0 ps) reads 7.9 ps better than sign-off's on the partitions' views
(+82.1 ps).

.. list-table:: Clock arrival over every level's registers, SS, midway between early and late (ps)
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - Registers
     - Count
     - Earliest
     - Mean
     - Latest
     - Spread
   * - all levels
     - 27,109
     - 461.6
     - 516.7
     - 590.1
     - 128.5
   * - top
     - 3,684
     - 516.0
     - 539.0
     - 589.9
     - 74.0
   * - ``u_bank0`` to ``u_bank3``
     - 5,376 each
     - 461.6 to 540.3
     - 476.1 to 554.6
     - 511.4 to 590.1
     - 49.8 to 49.9
   * - ``u_order``
     - 1,921
     - 498.2
     - 508.9
     - 514.2
     - 15.9

The banks' means lie 78.5 ps apart: ``u_bank2`` earliest and ``u_bank1``
latest, since the top balanced them on the partitions' views after its tree,
and routing then moved their clock pins (Top to GDS). No port register of the
top is more than 51.0 ps from the top's own mean (``make figures``), and
sign-off's ``clocks`` passes every item.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result on the final layouts
   * - scan shift simulation (``make scan-shift-LEVEL``)
     - every chain passes at every level: bank 4 of 4 (1,342 to 1,343 flops),
       ordering partition 4 of 4 (478 to 479), top 25 of 25 (its own four
       ``core_clk`` chains of 921 flops and the ``hclk`` chain of 63, and the
       partitions' 20 chains through the top's ports), 1,409 s
   * - level figures (``make figures-LEVEL``)
     - SLVT share bank 3.2%, ordering partition 0.2%, top 24.0% (at most 35%);
       utilization over the core, cells and macros, bank 57.2%, ordering
       partition 51.1%, top 68.8%; farthest register from its level's mean
       clock bank 35.4 ps, ordering partition 15.5 ps, top 51.0 ps (at most
       62.5)
   * - floorplan check (``make check-floorplan-LEVEL``)
     - passes at every level; the top's channels are 11.52 um, its chains
       921 flops each on ``core_clk``, and ``scan_en`` reaches 3,752 of 3,752
       enable pins
   * - four-state reset simulation (``make reset-xcheck``)
     - passes for the three release orders; no control output is unknown
       after reset
   * - pin order (``make views``)
     - written for every level; the top has 149 pins north, 576 east, 1,220
       south and 576 west, and every pin touches one edge

Rebuild from a clean checkout
-----------------------------

``make layout`` on a fresh clone of ``b418a93`` (its later commits change
documents only) built every level from the committed files in about
40 minutes, and its final DEF, netlist and GDS are byte for byte the ones
that the three whole sign-off runs judged:

.. list-table:: sha256, first 20 hex digits
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Clean clone
     - Signed-off build
   * - ``amo_bank/final.def``
     - 7a06fb490f581a3e0a1b
     - 7a06fb490f581a3e0a1b
   * - ``amo_bank/final.gds``
     - fd1020417a554d75fe42
     - fd1020417a554d75fe42
   * - ``amo_order/final.def``
     - 850388b5910868e7bd68
     - 850388b5910868e7bd68
   * - ``amo_order/final.gds``
     - dce669537f540dc08c60
     - dce669537f540dc08c60
   * - ``amo_slice/final.def``
     - 354e73ae1ce730237921
     - 354e73ae1ce730237921
   * - ``amo_slice/final.v``
     - 905b07fd43a1d2a4be3c
     - 905b07fd43a1d2a4be3c
   * - ``amo_slice/final.gds``
     - 3b62f4c2b7b8dc9995af
     - 3b62f4c2b7b8dc9995af

Not run
-------

* ``make signoff`` as one command from a clean checkout. Its layout part ran
  so (above); its sign-off runs and own checks ran on this build folder,
  whose layouts are the same files.
