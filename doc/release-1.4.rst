Biyar-AMO slice release 1.4
===========================

Release 1.4 is the Biyar-AMO slice with clock gates at every level, the
RTL's checks held off in scan shift, the SRAMs' derate in the top's
constraints and narrower sign-off waivers, laid out once. Its layouts are
bank 12, order 9 and layout top 32, which ``make`` builds from commit
``1ee7e80`` in the ASAP7 kit, 520.704 x 260.352 um: the top for register
interface revision 1 (``amo_slice``) and for revision 2 (``amo_slice_rev2``),
the released function. Its runs were made on a fresh clone of ``1ee7e80``;
the commits after it change documents and run records only.

**The slice is signed off at every level.** The recorded ``make signoff``
gave SIGNOFF PASS at all four configurations, with every own check passing
in the same run, and the release runs passed (see Sign-off).

What changed
------------

* RTL: every enabled register group of 16 bits or more loads behind
  ``clock_gate`` with the test enable on ``scan_en``: 4 gates in the ordering
  partition and 14 at the top (the bank keeps its 10). The ring stays ungated.
  The ordering partition synthesizes to 5,230 cells instead of 7,143 and the
  top to 9,726 instead of 12,146.
* RTL: the checks of ``amo_bank``, ``amo_bank_waiters``, ``amo_order``,
  ``amo_request`` and ``amo_slice`` are held off from scan shift until the
  next reset. The testbench's run ``scan`` is among the bench runs of both
  tops.
* Constraints: the top's SDC files derate the SRAM macros by 10%, so that
  flat timing and the hand-off SDC time them as the partitions do.
* Sign-off: the ``hresetn`` crossing names the ``hclk`` registers of ``u_ahb``
  that it reaches, and the unread-input allowance names ``ahb_hwdata[31:2]``
  bit by bit.
* Layout: the top's tree gives the clock gates taps of their own and evens
  out the gates and then the taps by delay cells. Revision 2 is laid out
  from its own netlist through the top's flow; the metal-only ECO of
  release 1.3 stays in the tree, outside the build, and runs at ``9b5e370``.
* Own checks: ``make clock-gates`` fails on a level without clock gates; on
  the netlists of release 1.3 it fails at the ordering partition and the top.
* Testbench from the specification: the run ``scan`` checks the ring on
  every edge except for values that a ring stage took while ``scan_en`` was
  high, and raises ``scan_en`` at a falling ``core_clk`` edge. The ordering
  partition's bench file list names the clock gate once.

CI (``.ci/run``) in a fresh clone of ``dac76ed`` with an empty HOME: 16 of
16 steps passed in 358 s.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Run
     - Verdict
     - Notes
   * - ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
       ``1ee7e80``, empty build folder
     - exit 0
     - 70 minutes: synthesis, layout and views of every level and of
       revision 2's top in 9, then the recorded whole sign-off of each
       configuration and the own checks of both top layouts
       (``runs/signoff.csv`` unchanged: every figure equals the one before)
   * - ``amo_bank``, ``amo_order``, recorded whole runs
     - SIGNOFF PASS
     - 27 checks passed each
   * - ``amo_slice``, ``amo_slice_rev2``, recorded whole runs
     - SIGNOFF PASS
     - 29 checks passed each, ``gatesim`` 22 of 22 with the run ``scan`` of
       the routed netlist
   * - ``amo_bank``, ``amo_order``, ``--release``
     - SIGNOFF PASS
     - 28 checks passed each, ``record`` among them, on two cores each
   * - ``amo_slice``, ``amo_slice_rev2``, ``--release``
     - SIGNOFF PASS
     - 30 checks passed each, ``record`` among them; 42 and 44 minutes on
       five cores each, side by side with the partitions' runs
   * - own checks, on both top layouts
     - all pass
     - scan shift through every chain of every level, the four-state reset
       simulation, the clock gates, the partition budgets at all five places,
       the floorplan checks, the level figures, flat timing in ``func`` and
       ``shift`` at SS and FF, the summed IR drop and the power sources

Figures
-------

From the recorded ``make signoff`` of ``1ee7e80`` (the README's tables give
every target):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Revision 2
     - Revision 1
     - Release 1.3 (revision 2, ECO)
   * - setup at SS, the top
     - +45.8 ps
     - +77.0 ps
     - +94.0 ps
   * - hold, the top
     - +9.0 ps at FF
     - +10.1 ps at SS
     - +11.8 ps at FF
   * - flat timing, func setup and hold at SS, hold at FF (SRAMs at 10%)
     - +49.0, +21.2, +0.2 ps
     - +77.0, +8.1, +3.7 ps
     - +94.0, +7.1, +6.3 ps (SRAMs at 5%)
   * - power, sustained workload at TT
     - 156.8 mW
     - 157.4 mW
     - 160.1 mW
   * - the top's placed cells
     - 22,324
     - 22,364
     - 24,629
   * - ordering partition: setup, hold, power
     - +70.9 ps, +14.0 ps, 32.1 mW
     -
     - +52.5 ps, +13.2 ps, 33.3 mW

Known limits
------------

* Flat hold at FF on revision 2's layout is +0.2 ps, from ``req_data[493]``
  into ``u_request.skid_spare[557]``; no ECO was tried.
* The DRC deck sampled 287 of each top's 1,431 windows in the recorded runs;
  a draw of seed 2 on revision 2's GDS (same checksum) brought it to 426,
  all clean. The other windows were not checked.
* The bank's final DEF differs from release 1.2's checksum with the same
  netlist, flow and tool versions; the flow of release 1.3 gives the same
  new DEF on this machine.

The runs are in the run records Sign-off of layout top 32 and Layout top 32
and order 9: clock gates, checks in scan shift, the SRAM derate (in the runs
folder).
