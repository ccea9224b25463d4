Register interface revision 2: metal-only ECO of layout top 31
===============================================================

Revision 2 of the register interface (Biyar-AMO slice interface, section
Register interface revision 2) changes the top's AHB-Lite slave alone. It is
made on layout top 31's routed database as a metal-only ECO: every cell, its
place and the fill stay, the change is wired from the top's spare cells, and
only the wiring of the nets that the patch touches changes, on M1 to M5. This
record covers the patch, the trials that shaped it and the result. The ECO's
layout is ``amo_slice_rev2``, built by ``make layout-rev2`` from
``eco/rev2/spares.txt`` on ``build/amo_slice/final.odb``.

Flow
----

The ECO is three scripted stages after layout top 31's ``final`` stage, each
with its own database and key:

``11_spare_patch`` (``flow/spare_patch.tcl``)
  Reads the patch table, takes the nearest free spare of each kind (or the
  one that the table places), cuts its inputs from the tie net, connects it,
  moves the existing pins that the table moves, joins the new flip-flop to
  chain 24 through its scan multiplexer, gives it the RTL register's name and
  lists every touched net, new or with a changed pin.
``12_eco_route`` (``flow/eco_route.tcl``, ``scripts/eco_def.py``)
  Writes a scratch DEF in which every untouched net is held as special
  wiring and M6 and M7 are closed around the change. A touched net that
  keeps pins keeps the wire that still leads to them; the rest is routed
  anew. The routed wiring is spliced into the patched DEF, and the stage
  stops unless the splice compares clean against the base.
``final`` (``flow/eco_final.tcl``) and GDS
  Reads the spliced DEF back, checks that every used spare drives a net and
  that the router left no violation, and writes the hand-off files.

No tool computes the patch. The table in ``eco/rev2/spares.txt`` was written
from the synthesized revision 2 and the base's netlist, and the sign-off's
``equiv`` (against the synthesized revision 2) and ``rtl`` (against its RTL)
prove it.

The patch
---------

Revision 2 changes three registers' next state and adds one register. The
patch takes the base's nets wherever they already carry a needed signal.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Change
     - How
     - Spares (group)
   * - ``ID`` reads ``32'h414D_4F02``
     - The local read data gates of bits 0 and 1 swap roles: bit 1 takes
       the AO221 whose third term is the ID decode, bit 0 the AO32 without it
     - none
   * - ``CTRL[1]`` resets to 0
     - AND of ``hresetn`` and the old next state into the register; the
       old next state's reset term is tied off, since the AND makes it
       redundant
     - NAND2x1, INVx1 (9)
   * - ``CTRL_CORE[1]`` resets to 0
     - AND of the released core reset and the old next state, with a buffer
       back over 70 um
     - NAND2x1, INVx1, BUFx2 (10)
   * - STATUS read decode
     - The STATUS select gate takes the local read load and address bit 3,
       so that its output is the load of a STATUS read
     - none
   * - ``error_seen``
     - Set where the data phase's next state is ERROR, held until a STATUS
       read, cleared by ``hresetn``; scan multiplexer on the scan enable
       leaf and a buffer into D
     - DFFHQNx1, NOR2x1, NAND2x1, BUFx2 (9); NAND2x1 ×2, INVx1, AO22x1,
       BUFx2 (8)
   * - ``STATUS[2]`` read data
     - AO22 of the flag and the STATUS read load with the old bit 2 data
     - INVx1, AO22x1 (9)
   * - hold of ``ring_in[3]``
     - A buffer in the ring's input 3 ahead of stage 1 (see Trials)
     - BUFx2 (9)

The new flip-flop takes the ``hclk`` leaf beside it and joins chain 24
behind ``u_ahb.state[0]`` and ahead of ``u_ahb.ahb_hreadyout``. Its scan
multiplexer selects the chain's net on the scan enable, and its QN output is
inverted before the read data, so the chain shifts true data and chain 24
holds 64 registers. The spare's name becomes
``u_ahb.error_seen$_SDFFE_PP0P_``, the RTL register's, so that the
equivalence check pairs it.

Trials
------

Each trial below is a run of the three ECO stages and a sign-off run of
``--only equiv,frozen,slack,electrical,parasitics`` or more.

Unpaired spare register
  With the spare's own name the equivalence check found the revision 2
  register unpaired. The patch renames the spare flip-flop to the RTL
  register's name. ``frozen`` then counts one cell removed and one added, the
  same master in the same place.

Start of an ERROR response
  The flag's set term was first taken from the registered ``hresp`` and
  ``hreadyout``. That is equal in every reachable state but not as logic, so
  the combinational check failed. The set term is now the data phase's next
  state decoding to ERROR, which is the RTL's own term.

Group 10's multiplexer
  The router found no clean access to the B pins of group 10's AO22 for two
  different nets beside the held wires there (an end-of-line rule at
  x = 262 um). The read data multiplexer moved to group 9, where it stands
  next to the data register.

Group 16 across a bank
  An early spare choice took gates from group 16, south of the north band
  beyond a bank, and the router took their nets over the bank on M6 and M7.
  The choice now weighs long legs, M6 and M7 are closed around the change in
  the scratch design, and the patch stays in the north band's groups.

Compare after the rename
  The comparison of the ECO's DEF with the base first paired components by
  their order and failed after the rename. It pairs them by name now and
  reports the rename.

Slew
  The first routed patch left 20 pins over the slew limit, the worst at
  378 ps, on the long legs between groups 8, 9 and 10. The decodes were
  rewired to the nets nearest each group and buffers were put on the long
  legs, which left 5 over (``_09431_`` at 337 ps, the chain leg at 338 ps).
  The STATUS select rewire and the chain's join behind ``state[0]``, whose
  output is driven twice as strongly, took the count to 0.

``CTRL[1]``'s reset term
  Tying the redundant reset term of ``CTRL[1]``'s next-state gate takes a
  load off the ``hresetn`` path into its synchronizer, the top's worst setup
  path, and the flow's setup went from +95.4 to +96.7 ps.

Flat hold at SS
  Flat timing of the ECO gave +3.6 ps of hold at SS against +4.2 ps on layout
  top 31, on the same path, from ``ring_in[3]`` to ``u_ring.stage1[3]``. The
  data arrival is unchanged; the capture clock comes 0.57 ps later. The new
  route of ``_09721_`` (``CTRL_CORE[1]``'s old next state, taken 70 um east
  to group 10) runs one track beside an M4 piece of the north band's
  ``clknet_3_0_0_clock_north_net`` and under its M6 trunk, and adds 0.2 fF to
  the 15.1 fF of that net. Group 9's last BUFx2 now stands in the ring's
  input 3 ahead of stage 1, which has 347 ps of setup slack. Flat hold at SS
  went to +7.1 ps (the next path, ``ring_in[139]``), and at FF from +5.6 to
  +6.3 ps.

  .. code-block:: text

     before (ECO without the buffer, flat func SS)
     hold_port_ps                 3.6 from ring_in[3] to u_ring.stage1[3]$_DFF_P_
     after
     hold_port_ps                 7.1 from ring_in[139] to u_ring.stage1[139]$_DFF_P_

Result
------

The release's runs were made on a fresh clone of ``97de6c7`` with an empty
build folder, placed where the lock check finds the locked files, on the 15
cores of one machine. ``97de6c7`` holds the layouts' inputs of ``ef18d34``
and the recorded figures of an earlier run of the same command on a fresh
clone of ``ef18d34``, which this run gave again without a change to
``runs/signoff.csv``. One command, from 06:15 to 07:27 (72 minutes):

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

It synthesized the three levels and revision 2, laid out the partitions and
layout top 31 and ran the ECO's stages (all GDS within 11 minutes), then ran
the partitions' whole sign-off side by side, the top's with the own checks
of its layout, the own checks that read the runs, and the same for the ECO.
Every step passed. The final DEF of each level has the checksum of release
1.2's (``f13e89a116af``, ``f250844211ae`` and ``b2d344142838``), and the
ECO's DEF (``6dddd8e8289c``) equals the one that the working tree built.

.. code-block:: text

   SIGNOFF PASS amo_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS amo_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS amo_slice_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's run, excerpt:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rtl          6 of 6 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  frozen       13 of 13 items passed, 209 s
   PASS  bench        14 of 14 items passed, 353 s
   PASS  coverage     3 of 3 items passed, 395 s
   PASS  slack        36 of 36 items passed, 470 s
           note: timed by the project's Liberty views as given, not flat: amo_bank, amo_order
   PASS  power        4 of 4 items passed, 534 s
   PASS  gatesim      20 of 20 items passed, 568 s
   PASS  lvs          7 of 7 items passed, 661 s
   PASS  clocks       16 of 16 items passed, 889 s
   PASS  mutants      2 of 2 items passed, 950 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  routing      6 of 6 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1469 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   PASS  goals        18 of 18 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amo_slice_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passed ``ports``, ``pins``, ``pin_order``, ``outline``,
``base_layers`` and each of M6 to M9 and V5 to V8 with 0 changes. Its goals:

.. code-block:: text

   cells_added      1 (at most 1)        cells_removed  1 (at most 1)
   cells_moved      0 (at most 0)        cells_resized  0 (at most 0)
   nets_rerouted    43 (at most 43)      placed_cells   24629 (24629 to 24629)
   setup_slack_ns   0.093997 (at least 0.068)
   hold_slack_ns    0.011812 (at least -0.013)
   clock_slew_ps    49.611 (at most 50.6)
   ir_drop_pct      0.91643 (at most 0.931)
   power_mw         160.12 (156.86 to 163.27)

The own checks on the ECO's layout, in the same command:

.. code-block:: text

   chain 24 on hclk: 64 flops, 0 partition segments
   scan_shift: amo_slice: 25 of 25 chains pass in 1006 s
   xcheck: 0 of 3 release orders failed
   bump_sources: the [power] table of signoff/amo_slice_rev2.toml matches build/amo_slice/2_power.def
   eco_def: 43 nets changed their wiring: ...
   eco_def: cells: unchanged but for 1 renamed
   eco_def: PASS
   partition_budgets: PASS, every budget kept at every position
   ir_levels: 12 passed, 0 failed

.. list-table:: Layout top 31 and the ECO, from the recorded runs
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Top 31
     - Revision 2
     - Bound
   * - setup slack at SS (top)
     - +93.0 ps
     - +94.0 ps
     - no worse than top 31
   * - hold slack at FF (top)
     - +11.7 ps
     - +11.8 ps
     - at least -13 ps
   * - flat setup and hold at SS, hold at FF
     - +93.0, +4.2, +5.9 ps
     - +94.0, +7.1, +6.3 ps
     - hold at SS no worse than top 31
   * - clock slew at TT
     - 49.6 ps
     - 49.6 ps
     - at most 50.6 ps
   * - ``hclk`` registers at SS (count, mean, spread)
     - 63, 120.3 ps, 2.0 ps
     - 64, 120.6 ps, 2.1 ps
     -
   * - IR drop (worse rail)
     - 0.913%
     - 0.916%
     - at most 0.931%
   * - power at TT, sustained workload
     - 160.07 mW
     - 160.12 mW
     - 156.86 to 163.27 mW
   * - placed cells, cell area
     - 24,629, 3,051.3 um2
     - 24,629, 3,051.3 um2
     - unchanged
   * - wire (M4, M5, M6, M7)
     - 886,586 um (240,108, 62,594, 165,528, 148,741)
     - 887,425 um (240,810, 62,744, 165,528, 148,741)
     -
   * - vias
     - 308,644
     - 309,172
     -
   * - coverage, lines and branches
     - 99.49%, 99.21%
     - 99.49%, 99.22%
     - at least 90%
   * - partition budgets' least margin
     - 73.6 ps
     - 73.1 ps
     - at least 0
   * - core_clk levels against the slice's mean (flat, SS)
     - 9.7 ps
     - 9.9 ps
     - within 20 ps

The new register's clock arrives at 121.0 ps at SS, midway between its early
and late arrival, against 119.2 to 121.3 ps for the 64 ``hclk`` registers.
The top's own ``core_clk`` registers arrive 0.2 ps later on average than in
top 31, through the added load on the north band's trunk.

Release runs
~~~~~~~~~~~~

After the recorded command, in the same build, each configuration's
``signoff run signoff/LEVEL.toml --release`` with its own ``--out``: the two
tops side by side on five cores each (07:32 to 08:10 for ``amo_slice``, to
08:13 for ``amo_slice_rev2``) beside a DRC draw, then the two partitions on
four cores each (08:17 to 08:34) beside two more. Each passed with
``record`` among its checks, its figures within 2% of the recorded ones:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amo_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amo_slice_rev2: 31 passed; not applicable: antenna, rebuilt, faults

DRC windows
~~~~~~~~~~~

The deck runs on a fifth of the die's 1,431 windows of 9.82 x 9.64 um, drawn
by a seed. ``make rev2-drc-windows`` lists the windows that the wiring of
the 43 touched nets crosses (39) and which of them no draw checked. The
recorded run and the draws of seeds 2 to 5 checked 34 of them; five, in the
north band's rows 24 and 25, were left. The draws of seeds 6 to 23 were
looked at by starting each run and stopping it once its clips were written,
before the deck ran; seeds 7, 15 and 19 hold the five between them, and
their whole draws were run (a draw is the same at one and at three
threads). Each of the seven draws passed ``drc`` with 0 violations, in 37 to
39 minutes on three cores.

.. code-block:: text

   drc_windows: all runs: 861 of 1431 windows (60.2%), 570 not checked
   drc_windows: 43 nets cross 39 windows, 39 checked, 0 not checked

The map is in ``drc_windows_rev2.txt`` in this folder. The third draw first
failed the list itself: two of its clips fell on one window. Each top clip
also holds a cell's small shapes outside its window, and the list took the
centre of every layer cut to at most 1.5 windows, so those shapes pulled it.
It now takes only the layers cut to between half a window and 1.5 windows,
which moves 8 of the 287 clips of a top draw by one window; the top's and
the partitions' window lists were made again with it.

What was not done
-----------------

* The new route of ``_09721_`` still couples to the north band's clock trunk.
  The ring's buffer restores the hold that it took, but the route itself was
  not moved, and the registers under that trunk keep their later clock
  (0.57 ps at ``u_ring.stage1[3]``).
* The table names the gates of each changed cone and the base nets that they
  take; ``flow/spare_patch.tcl`` chooses the spares and wires them. The gates
  were worked out from the synthesized revision 2 and the base netlist, and
  the equivalence checks prove the result; no script derives the gates.
* Group 10's AO22x1 stays unused for two distinct B nets (see Trials); the
  cause in the router's pin access was not traced further.
