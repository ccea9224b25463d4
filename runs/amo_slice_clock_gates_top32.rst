Layout top 32 and order 9: clock gates, checks in scan shift, the SRAM derate
=============================================================================

This record covers one change to the RTL, the constraints, the flow and the
sign-off configurations, laid out once: the top and the ordering partition
gain clock gates, the RTL's checks are held off from scan shift until the next
reset, the top's SDC files carry the SRAMs' 10% derate, and two sign-off
waivers are narrowed to what their reasons cover. The ordering partition is
laid out again (order 9), and the top twice from the same flow: revision 1
(``amo_slice``) and register interface revision 2 (``amo_slice_rev2``), the
released function, now laid out from its own netlist instead of as a
metal-only ECO of layout top 31 (layout top 32 for both). The bank's netlist
is byte for byte the one before, and it is laid out again by the same flow
(bank 12).

Checks that fired in scan shift
-------------------------------

The bench's run ``scan`` shifts for 2,000 cycles at 100 MHz with random
request inputs and ``scan_in``, then asserts both resets and runs a checked
stream. On the RTL of ``9b5e370`` it stopped within the shift at a concurrent
check in every seed tried (Verilator):

.. code-block:: text

   seed 1  amo_order.sv:347: Assertion failed in amo_slice_tb.dut.u_order
   seed 2  amo_bank.sv:605:  Assertion failed in amo_slice_tb.dut.u_bank0
   seed 3  amo_bank.sv:605:  Assertion failed in amo_slice_tb.dut.u_bank1
   seed 4  amo_order.sv:347: Assertion failed in amo_slice_tb.dut.u_order

The checks were held off by a flop that the first reset set and nothing
cleared, while ``scan_en`` opens the banks' clock gates and the registers
leave their functional invariants. Each of the five modules with checks now
holds them off with ``checks_on``, which ``scan_en`` clears and the next reset
sets (``b3a2709``). Seeds 1 to 7 of ``scan`` and all 11 runs then pass.

Clock gates
-----------

Every enabled register group of 16 bits or more now loads on a gated clock
behind ``clock_gate`` (``b937d56``): 4 gates in the ordering partition and 14
at the top (doc/plan.rst, section Clocks; the bank keeps its 10). Synthesis
gives the ordering partition 5,230 cells instead of 7,143 and the top 9,726
instead of 12,146. The own check ``make clock-gates`` fails on the netlists
of ``9b5e370``:

.. code-block:: text

   clock_gates: amo_order: 0 clock gates, 1906 flip-flops (build/amo_order/synth.v)
   clock_gates: FAIL amo_order holds no clock gate
   clock_gates: amo_slice: 0 clock gates, 3747 flip-flops (build/amo_slice/synth.v)
   clock_gates: FAIL amo_slice holds no clock gate

and passes on the routed netlists of every level, each gate's test enable
traced to ``scan_en``.

The counters were first nine 32-bit elements of an unpacked array, each
written from an ``always_ff`` of its own. Sign-off's RTL reading made a memory
of it and ``rtl`` stopped with an error on both tops (``$mem_v2``, no Liberty
cell); as one packed array the same code reads as registers there
(``16303af``). The mutant draw of the top moved with that change: before it,
25 of the 30 mutants over all modules were caught (85% needed), after it the
bars pass.

The top's clock tree
--------------------

The top builds its clock from a root buffer at the port through taps named to
the tree builder (``flow/cts_amo_slice.tcl``). The trials, flow figures at SS
(setup) and FF (hold) in ps:

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 24

   * - Trial
     - Tree
     - Setup
     - Hold
     - Outcome
   * - g1
     - the gates' clock pins on the two register taps, their output nets not
       named to the tree builder
     - -1101.6
     - -1757.4
     - no tree below the gates; global route not fit, hold repair stopped at
       its buffer limit (9,103 buffers, RSZ-0060)
   * - g2
     - a third tap for all 14 gates at their centroid, each gate's output a
       tree net, the three taps evened out
     - +26.8
     - +14.5
     - the gate tap's tree crossed the die (210 ps); registers behind gates at
       692 ps at the tree stage, every tap and partition delayed to them
   * - g3
     - one gate tap for the strip's gates and one for the north band's
     - +94.1
     - +15.1
     - levels at 616 ps; sign-off: port skew 66.3 ps against 62.5 ps at
       ``u_request.hold[220]``
   * - g4
     - as g3, the gates of each gate tap evened out first
     - -
     - -
     - revision 2: a step read off a gap that noise hardly moved put hundreds
       of cells ahead of one gate, levels at 729 ps, global route 677 ps short
   * - g5
     - as g4, steps of at least 15 ps and at most 6 cells a round, the
       target the latest member of each round
     - +64.5 (rev 1), +28.4 (rev 2)
     - +15.2, +15.0
     - each overshoot moved the target up: revision 1's levels at 739 ps
   * - top 32
     - as g5, with the latest member at the start as a fixed target, one cell in the first round to read the
       step, steps of at least 15 ps and at most 6 cells a round
     - +82.7 (rev 1), +53.2 (rev 2)
     - +14.8, +15.1
     - levels at 633 ps and 589 ps at the tree stage

In g3 the hold register's 675 flip-flops came 68 ps after the top's mean at
SS on the extracted wires and the input buffer's entries 28 to 39 ps before
it: seven of the hold register's flip-flops stand in the north band, above
the ordering partition's reissue pins, and the tree below its gate, balanced
within itself, was 107 ps slower than its neighbours' at the tree stage. On
layout top 32 every group of port registers lies within 31 ps of the top's
mean at SS (flow timing on the extracted wires).

The top's worst setup path of revision 1 is the maximum delay from
``hresetn``, as on the layouts before; revision 2's is ``req_op[0]`` into the
input buffer's head entry, whose gate sits 21 ps after the mean there.

SRAM derate in flat timing
--------------------------

Flat timing reads only the top's SDC files, which derated cells and nets by 5%
alone. With the SRAM derate in them (``7c27565``), ``u_bank0``'s quarter 0
data macro reads 239.8 ps from ``clk`` to ``rd_out`` at SS, against 228.9 ps
with 5% (a one-off session on the flat netlist of the first gated top).

Cells of layout top 32
----------------------

From ``scripts/cell_breakdown.py`` on the final DEFs, spare cells apart:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - Revision 1
     - Revision 2
   * - synthesized
     - 9,534
     - 9,682
   * - timing repair
     - 5,103
     - 5,507
   * - hold buffers
     - 3,685
     - 3,104
   * - port buffers
     - 2,069
     - 1,909
   * - slew and length repair
     - 1,110
     - 1,276
   * - clock tree and scan
     - 628
     - 611
   * - all, spares apart
     - 22,129
     - 22,089

Every logic cell of either top lies within 42.6 um of a spare group
(``scripts/spare_cells.py``).

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of ``4ebb18c``
with an empty build folder, 19:54 to 21:08 (74 minutes). Every level's final
DEF has the checksum of the working tree's layouts (bank ``7a06fb490f58``,
order ``46a2a575ad05``, top 32 ``2e99de453b76``, revision 2
``b2e86f89bed2``).

.. code-block:: text

   SIGNOFF PASS amo_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS amo_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN amo_slice (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN amo_slice_rev2 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

Revision 2's run, excerpt:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  crossings    8 of 8 items passed, 254 s
   PASS  bench        15 of 15 items passed, 436 s
   PASS  slack        36 of 36 items passed, 604 s
   OPEN  gatesim      21 of 22 items passed, 645 s
   PASS  clocks       16 of 16 items passed, 1057 s
   PASS  mutants      2 of 2 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1582 s

The open item on both tops:

.. code-block:: text

   fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 277:
        ring_out differs from ring_in of edge 275

The bench's run ``scan`` compares ``ring_out`` with ``ring_in`` of two edges
before on every edge, the shift's included, while full scan puts the ring's
1,152 registers on the chains; the interface gives the functional ports no
meaning during shift (Biyar-AMO slice interface, section Scan shift). It
passes on the RTL and on the synthesized netlist, which has no scan path.
The item stands in ``signoff/pending``. Before the counters' change,
``rtl`` also stopped on both tops and ``mutants`` caught 25 of 30 over all
modules (section Clock gates); the first gated layout also missed
``clocks`` on port skew (section The top's clock tree). Once the
testbench's ring check skipped the values taken in shift, the same layouts
gave SIGNOFF PASS at every configuration (Sign-off of layout top 32, in this
folder).

Figures of the recorded run (ps at SS unless named):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Revision 2
     - Revision 1
     - Partitions
   * - setup at SS
     - +45.8
     - +77.0
     - bank +14.4, order +70.9
   * - hold, worse corner
     - +9.0 at FF
     - +10.1 at SS
     - bank +9.0, order +14.0
   * - flat timing, func setup and hold at SS, hold at FF
     - +49.0, +21.2, +0.2
     - +77.0, +8.1, +3.7
     -
   * - slice's mean clock arrival (flat)
     - 572.7, levels within 4.8
     - 621.5, within 8.3
     -
   * - port skew
     - 31.4
     - 31.9
     - bank 30.2, order 11.4
   * - clock slew at TT
     - 27.5
     - 26.5
     - bank 43.3, order 44.1
   * - IR drop, worse rail
     - 0.94%
     - 1.12%
     - bank 0.21%, order 0.63%
   * - power at TT
     - 156.8 mW
     - 157.4 mW
     - bank 26.8, order 32.1 mW
   * - placed cells
     - 22,324
     - 22,364
     - bank 21,617, order 14,715
   * - partition budgets, least margin
     - 41.8, ``u_order`` responses
     - 61.3, the same
     -

Own checks in the same run: the scan shift through every chain of every
level, the reset simulation in all three release orders, the floorplan
checks, the clock gates, the partition budgets, the bump sources, the level
figures, flat timing and the summed IR drop (12 of 12 on each top) all pass.
``rev2-scan-shift`` stopped on a make fault before simulating; after
``38db850`` it passes in the same clone, 25 of 25 chains.

CI (``.ci/run``) in a fresh clone of ``050386c`` with an empty HOME: 16 of
16 steps passed in 470 s.

Not done: no ECO for revision 2's flat hold at FF (+0.2 ps, ``req_data[493]``
into ``u_request.skid_spare[557]``); one DRC draw beyond the recorded ones,
seed 2 on revision 2 (clean, 426 of 1,431 windows checked with the recorded
one, runs/drc_windows_top32_rev2.txt), none on revision 1 or the partitions;
no ``--release`` run, which the open item bars.
