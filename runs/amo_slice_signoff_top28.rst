Sign-off of layout top 28
=========================

Layout top 28 is the top with the request pins east of the reissue pins, M6
kept from under the south banks, the grid of the plan's section Power, and
the clock balance in the repair of the routed top (Issue multiplexer split
and request pins, in this folder). Its partitions are bank 12 and order 8,
rebuilt by the current flow byte for byte: the final DEF and GDS of both,
their LEFs and their timing views have the same checksums as those that
their sign-off runs judged. The RTL is that of ``cad4eeb``.

Whole sign-off runs
-------------------

Both partitions' whole runs passed again at the start of this work, with
their figures unchanged. The first whole run of the top, on ten cores, still
carried the pending rows of layout top 11, and the command fails a row under
which nothing fails, so routing, LVS, DRC, IR drop and slack failed on their
rows alone. ``levels`` failed because the partitions' runs had been made
while a copy of the split multiplexer's RTL stood in the working tree:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 698 s
   PASS  coverage     3 of 3 items passed, 706 s
   OPEN  electrical   7 of 13 items passed, 871 s
           fail slew/func/SS: 19 pins over; worst u_request.skid_head[307]$_DFFE_PP_/SE 0.9513 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 874 s
           fail pending/*: nothing fails under the pending row amo_slice:slack: remove the row
   PASS  mutants      2 of 2 items passed, 961 s
   FAIL  lvs          7 of 8 items passed, 1311 s
           fail pending/*: nothing fails under the pending row amo_slice:lvs: remove the row
   FAIL  ir           2 of 3 items passed, 1631 s
           fail pending/*: nothing fails under the pending row amo_slice:ir: remove the row
           note: static, with ideal supplies: VDD at the 1080 points of power.sources; VSS at the 960 points of power.sources
   PASS  clocks       16 of 16 items passed, 1726 s
   FAIL  routing      6 of 7 items passed, 2265 s
           fail pending/*: nothing fails under the pending row amo_slice:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2804 s
           fail pending/*: nothing fails under the pending row amo_slice:drc: remove the row
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   FAIL  levels       0 of 2 items passed, 0 s
           fail amo_bank: build/signoff/amo_bank/report.json says PASS, but changed since: rtl/amo_request.sv, rtl/amo_slice.sv
   figures: ... cell_area_um2=5330.6 ... power_mw=168.87 period_ns=1.25 setup_slack_ns=0.062323 hold_slack_ns=0.004427 ...
   SIGNOFF FAIL amo_slice (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, levels; open: electrical

The static drop was 0.79% on VDD and 1.09% on VSS, fed at the chip's bumps,
against 2.46% and 2.36% on layout top 11 fed over every M9 strap. Both
partitions and the top were then run again with the pending list of the
current layout; the outcome is in the next section.

Second whole runs
-----------------

With the RTL as frozen in the working tree, both partitions' whole runs gave
SIGNOFF PASS again with the same figures (bank: setup +14.4 ps, hold +9.0 ps;
ordering partition: setup +52.5 ps, hold +13.2 ps), and were recorded. The
top's second whole run, on six cores with the pending list of layout top 28,
ended as follows:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1096 s
   PASS  slack, corners, power, lvs, grid, macros, clocks, exceptions, constrained, sdc
   PASS  ir           2 of 2 items passed, 2203 s
   PASS  mutants      2 of 2 items passed, 2401 s
   PASS  routing      6 of 6 items passed, 2731 s
   PASS  drc          3 of 3 items passed, 4089 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail amo_bank: no run of its own has judged this GDS; see 'signoff help levels'
           fail amo_order: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL amo_slice (not signed off): 27 passed; failed: levels; open: electrical

The top's run was started together with the partitions' runs, whose folders
were empty at its start; both partitions passed on the same GDS 30 minutes
later. A run of the top started after them was not made, so ``levels`` stays
unproven for layout top 28. Its static drop was 0.78% on VDD and 1.05% on
VSS, and ``make ir-levels`` passes every rail at every partition instance,
the worst sum 0.44% at ``u_order`` on VSS against 2.5%.

Flat timing
-----------

Flat timing (``flow/flat_timing.tcl``, every level's sign-off parasitics)
has no violating endpoint:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode, corner
     - Setup
     - Hold
     - Violating endpoints
   * - func, SS
     - +53.1 ps
     - +12.4 ps
     - 0
   * - func, FF
     -
     - +4.4 ps
     - 0
   * - shift, SS
     - +7,227.9 ps
     - +12.4 ps
     - 0
   * - shift, FF
     -
     - +4.4 ps
     - 0

.. list-table:: Clock arrival at the registers of each level, func at SS (ps)
   :header-rows: 1
   :widths: 20 14 14 14 14 24

   * - Level
     - Registers
     - Earliest
     - Mean
     - Latest
     - Mean less the slice's
   * - top's own
     - 3,684
     - 560.8
     - 575.5
     - 626.6
     - -28.1
   * - ``u_bank0``
     - 5,376
     - 593.5
     - 607.9
     - 643.3
     - +4.3
   * - ``u_bank1``
     - 5,376
     - 597.6
     - 612.0
     - 647.6
     - +8.4
   * - ``u_bank2``
     - 5,376
     - 592.5
     - 607.0
     - 642.3
     - +3.4
   * - ``u_bank3``
     - 5,376
     - 594.5
     - 608.8
     - 644.5
     - +5.2
   * - ``u_order``
     - 1,921
     - 586.7
     - 598.3
     - 606.1
     - -5.3
   * - slice
     - 27,109
     - 560.8
     - 603.6
     - 647.6
     -

On layout top 11 the banks' means had lain 78.5 ps apart. Every register of
every level now lies within 44.0 ps of the slice's mean, within the 62.5 ps
that port registers are held to, but the top's own registers are 28.1 ps
early against the 20 ps that each level's mean is held to, and
``make flat-timing`` fails on that. The partitions' sign-off parasitics were
extracted from the same DEFs as the rebuilt partitions; their dates were
brought up to the rebuild, since the flat script takes a level's sign-off
parasitics only when they are newer than its layout.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Result
     - Figures
   * - scan shift (``make scan-shift-amo_slice``)
     - pass
     - 25 of 25 chains, the partitions' included, in 1,855 s
   * - floorplan (``scripts/check_floorplan.tcl``)
     - pass
     - every level, at ``6_detail_place``
   * - level figures (``make figures-LEVEL``)
     - pass
     - SLVT 3.2%, 0.2% and 21.7%; utilization 57.2%, 51.1% and 68.9%; the
       top's registers within 51.1 ps of their mean
   * - flat timing
     - fail
     - no violating endpoint; the top's own registers' mean 28.1 ps early
   * - partition budgets (``make partition-budgets``)
     - fail
     - the banks' scan ports, ``u_order``'s responses and ``u_bank1``'s
       reset (doc/integration.rst, section Partition budgets)

The four-state reset simulation was not run again; the RTL has not changed
since its last pass.
