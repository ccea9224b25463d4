Sign-off of layout top 32
=========================

Layout top 32 (both top configurations), bank 12 and order 9 are what
``make signoff`` built from a fresh clone of ``1ee7e80`` with an empty build
folder. That commit differs from ``4ebb18c``, whose recorded run stopped at
SIGNOFF OPEN on both tops (Layout top 32 and order 9, in this folder), only
in the testbench's run ``scan``, revision 2's limits' title line, the
pending list and the ordering partition's bench file list; none of these is
an input of a layout. Every level's final DEF has the checksum of that
earlier run: bank ``7a06fb490f58``, order ``46a2a575ad05``, top 32
``2e99de453b76``, revision 2 ``b2e86f89bed2``. All runs below were made on
that build, on the 15 cores of one machine, in a clone placed where the lock
check finds the locked files.

The testbench's run ``scan``
----------------------------

The run compared ``ring_out`` with the ``ring_in`` of two edges before on
every ``core_clk`` edge, the shift included, and full scan puts the ring's
two register stages on the top's chains; on the routed netlists of both tops
it stopped at cycle 277 ("ring_out differs from ring_in of edge 275"). The
testbench from the specification now skips a value that either ring stage
took while ``scan_en`` was high, and raises ``scan_en`` at a falling
``core_clk`` edge (``7df0852``). Before the recorded run, the top's gate
simulation alone (``signoff run signoff/amo_slice.toml --only gatesim`` on
the working tree's layout top 32, whose DEF has the same checksum) passed 22
of 22 items in 270 s, the run ``scan`` of the final netlist among them. The
pending list is empty, and the file is gone.

Build and recorded runs
-----------------------

One command, from 22:28 to 23:38 (70 minutes):

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

It synthesized the three levels, laid out the partitions and then both tops
side by side, and wrote every level's views in 9 minutes; it then ran the
partitions' whole sign-off side by side, each top's on ten cores beside the
own checks of its layout, and the own checks that read the runs. Every step
passed (exit 0).

.. code-block:: text

   SIGNOFF PASS amo_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS amo_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS amo_slice_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure that the runs wrote to ``runs/signoff.csv`` equals the one that
the run of ``4ebb18c`` wrote, so the file is unchanged. Revision 2's run,
excerpt (the seconds at which each check ended, from its report):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 189 s
   PASS  gatesim      22 of 22 items passed, 359 s
           final/test=scan: passes from seed1, seed2, seed3, ones
   PASS  crossings    8 of 8 items passed, 382 s
   PASS  slack        36 of 36 items passed, 434 s
   PASS  clocks       16 of 16 items passed, 847 s
   PASS  ir           2 of 2 items passed, 921 s
   PASS  routing      6 of 6 items passed, 1140 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1376 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s

Revision 1's run passed the same checks; its gate simulation, 22 of 22
items, ended at 361 s and its DRC at 1,388 s.

Own checks in the same run, every one passed:

.. code-block:: text

   scan_shift: amo_order: 4 of 4 chains pass in 138 s
   scan_shift: amo_bank: 4 of 4 chains pass in 293 s
   scan_shift: amo_slice: 25 of 25 chains pass in 990 s        (revision 1)
   scan_shift: amo_slice: 25 of 25 chains pass in 918 s        (revision 2)
   xcheck: 0 of 3 release orders failed                        (each revision)
   clock_gates: every level is gated
   partition_budgets: PASS, every budget kept at every position (each revision)
   ir_levels: 12 passed, 0 failed                               (each revision)
   bump_sources: the [power] table of signoff/amo_slice.toml matches build/amo_slice/2_power.def
   bump_sources: the [power] table of signoff/amo_slice_rev2.toml matches build/amo_slice_rev2/2_power.def
   check_floorplan: amo_bank, amo_order and amo_slice (each revision) passed
   level_figures: every figure within its limits                (each level)

Release runs
------------

From 23:45, in the same build, with nothing rebuilt, all four side by side:

.. code-block:: text

   signoff run signoff/amo_slice.toml --release -j 5 --out build/signoff/amo_slice.release
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amo_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/amo_slice_rev2.toml --release -j 5 --out build/signoff/amo_slice_rev2.release
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amo_slice_rev2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/amo_bank.toml --release -j 2 --out build/signoff/amo_bank.release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run signoff/amo_order.toml --release -j 2 --out build/signoff/amo_order.release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The ordering partition's run ended at 00:11, the bank's at 00:19, revision
1's top at 00:27 and revision 2's at 00:29.

Figures
-------

From the recorded runs and the own checks above, ps at SS unless named:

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
   * - mean ``core_clk`` arrival at the top's registers, SS, TT, FF (sign-off)
     - 573.9, 413.1, 319.9
     - 621.4, 448.4, 348.2
     - bank 221.3, order 323.6 at SS
   * - slice's mean clock arrival (flat), levels within
     - 572.7, 4.8
     - 621.5, 8.3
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
   * - IR drop summed with a partition, largest
     - 1.14% (``u_order``, VSS)
     - 1.14% (the same)
     -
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
   * - coverage, lines and branches
     - 99.5%, 99.2%
     - 99.5%, 99.2%
     - bank 99.0%, 98.4%; order 97.1%, 93.3%
   * - mutants caught, all and control
     - 93.3%, 95%
     - 93.3%, 95%
     - bank 96.7%, 90%; order 90%, 85%

The sign-off run's SS, TT and FF parasitics of revision 2's top have one
checksum (``fa6df79d904e``): the kit's extraction rules have one corner.

CI (``.ci/run``) in a fresh clone of ``dac76ed`` with an empty HOME: 16 of
16 steps passed in 358 s.
