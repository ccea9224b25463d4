Biyar-AMO slice release 1.4
===========================

Release 1.4 is the Biyar-AMO slice with clock gates at every level, the
RTL's checks held off in scan shift, the SRAMs' derate in the top's
constraints and narrower sign-off waivers, laid out once. Its layouts are
bank 12, order 9 and layout top 32, which ``make`` builds from commit
``4ebb18c`` in the ASAP7 kit, 520.704 x 260.352 um: the top for register
interface revision 1 (``amo_slice``) and for revision 2 (``amo_slice_rev2``),
the released function. Its runs were made on a fresh clone of ``4ebb18c``;
the commits after it change no input of the layouts except ``38db850``,
which mends revision 2's scan shift check.

**The top is not signed off.** Both partitions give SIGNOFF PASS; both top
configurations give SIGNOFF OPEN, with one item on the pending list: the
gate simulation of the routed netlist fails the testbench's run ``scan``,
which compares ``ring_out`` with ``ring_in`` during shift while full scan puts
the ring's registers on the chains (see Open items). No ``--release`` run was
made, since the release bars allow nothing open.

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

CI (``.ci/run``) in a fresh clone of ``050386c`` with an empty HOME: 16 of
16 steps passed in 470 s.

Figures
-------

From the recorded ``make signoff`` of ``4ebb18c`` (the README's tables give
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

Open items
----------

* The gate simulation of the run ``scan`` on the routed netlist of both tops
  (``signoff/pending``). The testbench is locked and the interface gives the
  functional ports no meaning during shift; every chain shifts in the
  project's own scan shift check.
* Flat hold at FF on revision 2's layout is +0.2 ps, from ``req_data[493]``
  into ``u_request.skid_spare[557]``; no ECO was tried.
* The DRC deck sampled 287 of each top's 1,431 windows in the recorded runs;
  a draw of seed 2 on revision 2 brought it to 426, all clean. The other
  windows were not checked.
* The bank's final DEF differs from release 1.2's checksum with the same
  netlist, flow and tool versions; the flow of release 1.3 gives the same
  new DEF on this machine.

The runs are in the run record Layout top 32 and order 9: clock gates,
checks in scan shift, the SRAM derate (in the runs folder).
