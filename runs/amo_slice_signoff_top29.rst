Sign-off of layout top 29
=========================

Layout top 29 is what ``make signoff`` built from a fresh clone of
``b219873`` with an empty build folder (Scan enable slews and clock balance:
layout top 29, in this folder). Its partitions are bank 12 and order 8, byte
for byte: their final DEF and GDS, LEFs and timing views have the checksums
of the layouts that their earlier runs judged. The RTL is that of
``cad4eeb``. All runs below were made on that build, on the 15 cores of one
machine.

Build
-----

``make signoff`` synthesized the three levels, laid out the partitions side
by side and then the top, and wrote every level's views in 16 minutes. Its
first sign-off step stopped at once: the command refuses ``--record`` and
``--release`` together (a release compares its figures with the record). The
clone was then brought to ``0ad60cc``, which adds a check to the repair of
the routed top; ``make layout`` rebuilt every level, the top from its
floorplan since the partitions' stage keys had changed, in 15 minutes, with
the same final DEF for the top (``da77b026b82f``) and the same GDS for the
partitions. The check passed: ``tree wires: no net of scan_en_* is routed
round a detour``. The sign-off steps then ran as the Makefile's targets, in
the clone placed where the lock check finds the locked files (a first
release of the partitions, from a place where it did not, passed too with
``lock`` not applicable):

.. code-block:: text

   make -k -j2 signoff-amo_bank signoff-amo_order SIGNOFF_CORES=7 SIGNOFF_RECORD=--release
   make -k -j3 signoff-amo_slice scan-shift reset-xcheck partition-budgets bump-sources \
     check-floorplan-amo_bank check-floorplan-amo_order check-floorplan-amo_slice \
     SIGNOFF_CORES=10 SIGNOFF_RECORD=--record
   make -k figures flat-timing ir-levels
   signoff run signoff/amo_slice.toml --release -j 12 --out build/signoff/amo_slice.release

Partitions, release runs
------------------------

Both from 01:48 to 02:14 on seven cores each, with the figures of their
earlier runs (the record check compared them):

.. code-block:: text

   SIGNOFF PASS amo_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS amo_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top, recorded whole run
-----------------------

From 02:14 to 03:13 on ten cores, beside the own checks of the layout:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  bench        14 of 14 items passed, 564 s
   PASS  gatesim      20 of 20 items passed, 606 s
   PASS  coverage     3 of 3 items passed, 614 s
   PASS  crossings    8 of 8 items passed, 617 s
   PASS  grid         7 of 7 items passed, 1038 s
   PASS  electrical   13 of 13 items passed, 1048 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 1053 s
           note: timed by the project's Liberty views as given, not flat: amo_bank, amo_order
   PASS  power        4 of 4 items passed, 1129 s
           note: each amo_bank counts with the 26.8 mW of its own run
           note: each amo_order counts with the 33.31 mW of its own run
   PASS  mutants      2 of 2 items passed, 1153 s
   PASS  lvs          7 of 7 items passed, 1638 s
   PASS  ir           2 of 2 items passed, 1905 s
   PASS  clocks       16 of 16 items passed, 2117 s
   PASS  constrained  19 of 19 items passed, 2117 s
   PASS  sdc          21 of 21 items passed, 2122 s
   PASS  routing      6 of 6 items passed, 2798 s
   PASS  drc          3 of 3 items passed, 3515 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures against top 28's second run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Top 28
     - Top 29
     - Limit
   * - pins over the slew limit at SS
     - 19, all scan enables, up to 951.3 ps
     - none (worst 174.7 ps at ``u_order/rec0_data[334]``, whose view
       allows 234.1 ps)
     - 320 ps
   * - setup slack at SS
     - +62.3 ps
     - +79.7 ps
     - 0
   * - hold slack at FF
     - +4.4 ps
     - +13.6 ps
     - 0
   * - port registers from the mean clock arrival (TT)
     - 24.9 ps
     - 28.2 ps
     - 62.5 ps
   * - clock slew at TT
     - 57.3 ps
     - 51.3 ps
     - 60 ps
   * - IR drop, VDD and VSS
     - 0.78% and 1.05%
     - 0.79% and 1.09%
     - 1.75%
   * - placed cells, cell area
     - 46,792, 5,331 um2
     - 43,736, 5,074 um2
     -
   * - wire length
     - 983,317 um
     - 979,667 um
     -

Top, release run
----------------

From 03:14 to 04:14 on twelve cores, after the recorded run, with the
release bars: nothing may be open, and the figures must lie within 2% of
the record (a slack within 2% of the period).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 982 s
   PASS  slack        36 of 36 items passed, 986 s
   PASS  lvs          7 of 7 items passed, 1542 s
   PASS  routing      6 of 6 items passed, 2943 s
   PASS  drc          3 of 3 items passed, 3550 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amo_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

DRC windows
-----------

The deck checks a sample of the top's 1,431 windows of 9.82 x 9.64 um. The
recorded run and the release run drew the same 287 windows (no marker). Two
more draws on the same GDS, ``signoff run signoff/amo_slice.toml --only drc
--seed 2`` and ``--seed 3`` (76 and 50 minutes), passed too:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4535 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   PASS  drc          3 of 3 items passed, 2994 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others

``scripts/drc_windows.py`` places each run's clips on the die's grid: the
three draws together checked 531 of the 1,431 windows (37.1%), and 900 were
not checked. The map is in ``drc_windows_top29.txt`` in this folder,
generated by that script. The partitions' runs checked their own samples
(36 windows or a fifth, whichever is more) and were not drawn again.

Own checks
----------

.. code-block:: text

   scan_shift: amo_order: 4 of 4 chains pass in 299 s
   scan_shift: amo_bank: 4 of 4 chains pass in 732 s
   scan_shift: amo_slice: 25 of 25 chains pass in 2171 s
   xcheck: 0 of 3 release orders failed
   check_floorplan: amo_bank passed
   check_floorplan: amo_order passed
   check_floorplan: amo_slice passed
   bump_sources: the [power] table of signoff/amo_slice.toml matches build/amo_slice/2_power.def
   level_figures: amo_bank, every figure within its limits
   level_figures: amo_order, every figure within its limits
   level_figures: amo_slice, every figure within its limits
   ir_levels: 12 passed, 0 failed
   partition_budgets: FAIL, 10 findings

Flat timing of the slice with every level's sign-off parasitics, ``func``:

.. code-block:: text

   flat_timing: amo_slice func SS
   setup_wns_ps                 37.7
   setup_violating_endpoints    0
   hold_wns_ps                  25.1
   hold_violating_endpoints     0
   setup_between_partitions_ps  157.5 from u_order/reissue_mask[24]$_DFFE_PP_ to u_bank0/in_mask[24]$_DFF_P_
   setup_port_ps                37.7 from u_ring.ring_out[562]$_DFF_P_ to ring_out[562]
   hold_between_partitions_ps   152.4 from u_bank1/rec_data[420]$_DFF_P_ to u_order/record[569]$_DFFE_PP_
   hold_port_ps                 25.1 from ring_in[184] to u_ring.stage1[184]$_DFF_P_
   core_clk_level_offset_ps     -7.0
   core_clk_levels_apart        0
   flat_timing: amo_slice func FF
   hold_wns_ps                  9.3
   hold_violating_endpoints     0
   hold_between_partitions_ps   54.6 from u_bank0/rec_data[339]$_DFF_P_ to u_order/record[488]$_DFFE_PP_
   hold_port_ps                 9.3 from req_data[44] to u_request.skid_spare[108]$_DFFE_PP_

``shift`` has no violation either: setup +7,227.6 ps and hold +25.1 ps at SS,
hold +9.3 ps at FF. The lines that name the worst paths come from the flat
timing script of ``0c2743c``, run again on the same parasitics after the
make target had passed with the script of ``0ad60cc``; the other figures are
equal in both.

Mean clock arrival of each level's registers at SS, flat (ps):

.. code-block:: text

   clock      registers   count    min_ps   mean_ps    max_ps   skew_ps
   core_clk   amo_slice    3684     560.7     575.6     626.6      65.9
   core_clk   all         27109     554.1     572.7     626.6      72.5
   core_clk   u_bank0      5376     556.0     570.5     605.8      49.8
   core_clk   u_bank1      5376     562.9     577.4     612.7      49.8
   core_clk   u_bank2      5376     559.0     573.5     608.8      49.8
   core_clk   u_bank3      5376     555.3     569.7     605.1      49.8
   core_clk   u_order      1921     554.1     565.7     573.5      19.4

Static drop of the top at each partition added to the partition's own
(``make ir-levels``), against 2.5%:

.. code-block:: text

   rail  instance  partition    top %   own %   sum %
   VDD   u_bank0   amo_bank     0.511   0.208   0.719
   VDD   u_bank1   amo_bank     0.562   0.208   0.770
   VDD   u_bank2   amo_bank     0.721   0.208   0.929
   VDD   u_bank3   amo_bank     0.735   0.208   0.943
   VDD   u_order   amo_order    0.300   0.408   0.708
   VSS   u_bank0   amo_bank     0.881   0.207   1.088
   VSS   u_bank1   amo_bank     0.904   0.207   1.111
   VSS   u_bank2   amo_bank     0.748   0.207   0.955
   VSS   u_bank3   amo_bank     0.773   0.207   0.981
   VSS   u_order   amo_order    0.560   0.421   0.980

The partition budgets' margins are in the Biyar-AMO integration notes,
section Partition budgets; the three groups that miss stay in the pending
list.
