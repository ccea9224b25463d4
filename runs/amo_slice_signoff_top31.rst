Sign-off of layout top 31
=========================

Layout top 31 is what ``make signoff`` built from a fresh clone of
``bd82c71`` with an empty build folder (Area, power and routing room of the
top: layout top 31, in this folder). Its partitions are bank 12 and order 8,
byte for byte: their final DEF has the checksums of the layouts that their
earlier runs judged (``f13e89a116af`` and ``f250844211ae``), and the top's
final DEF (``b2d344142838``) equals the one that the working tree built
(trial c17). The RTL is that of ``cad4eeb``. All runs below were made on
that build, on the 15 cores of one machine, in a clone placed where the lock
check finds the locked files.

Build and recorded runs
-----------------------

One command, from 22:45 to 23:25 (40 minutes):

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

It synthesized the three levels, laid out the partitions side by side and
then the top, and wrote every level's views in 13 minutes; it then ran the
partitions' whole sign-off side by side, the top's on ten cores beside the
own checks of the layout, and the own checks that read the runs. Every step
passed.

.. code-block:: text

   SIGNOFF PASS amo_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS amo_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partitions' figures are those of their earlier runs: setup +14.4 ps and
hold +9.0 ps in the bank, +52.5 and +13.2 ps in the ordering partition.
The top's run, excerpt:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  bench        14 of 14 items passed, 226 s
   PASS  gatesim      20 of 20 items passed, 316 s
   PASS  placement    4 of 4 items passed, 320 s
   PASS  electrical   13 of 13 items passed, 410 s
   PASS  slack        36 of 36 items passed, 411 s
           note: timed by the project's Liberty views as given, not flat: amo_bank, amo_order
   PASS  power        4 of 4 items passed, 454 s
           note: each amo_bank counts with the 26.8 mW of its own run
           note: each amo_order counts with the 33.31 mW of its own run
   PASS  lvs          7 of 7 items passed, 582 s
   PASS  clocks       16 of 16 items passed, 836 s
   PASS  ir           2 of 2 items passed, 868 s
   PASS  routing      6 of 6 items passed, 1081 s
   PASS  drc          3 of 3 items passed, 1309 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The top's figures against top 30's recorded run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Top 30
     - Top 31
     - Limit
   * - setup slack at SS
     - +98.4 ps
     - +93.0 ps (``hresetn`` to its synchronizer)
     - 0
   * - hold slack at FF
     - +5.8 ps
     - +11.7 ps
     - 0
   * - port registers from the mean clock arrival
     - 14.0 ps
     - 12.4 ps
     - 62.5 ps
   * - clock slew at TT
     - 56.4 ps
     - 49.6 ps
     - 60 ps
   * - worst signal slew at SS
     - 287.9 ps at ``u_ring.stage1[178]/D``
     - 300.4 ps at ``u_bank0/issue_data[71]``
     - 320 ps
   * - IR drop, VDD and VSS
     - 0.77% and 1.08%
     - 0.77% and 0.91%
     - 1.75%
   * - placed cells, cell area
     - 43,288, 4,832 um2
     - 24,629 (240 of them spare cells), 3,051 um2
     -
   * - wire length
     - 986,991 um
     - 886,586 um (240,108 um on M4)
     -
   * - power at TT, sustained workload
     - 167.8 mW (140.5 mW in the partitions)
     - 160.1 mW (140.5 mW in the partitions)
     -

Own checks
----------

.. code-block:: text

   scan_shift: amo_bank: 4 of 4 chains pass in 324 s
   scan_shift: amo_order: 4 of 4 chains pass in 139 s
   scan_shift: amo_slice: 25 of 25 chains pass in 1001 s
   xcheck: 0 of 3 release orders failed
   partition_budgets: PASS, every budget kept at every position
   bump_sources: the [power] table of signoff/amo_slice.toml matches build/amo_slice/2_power.def
   check_floorplan: amo_bank passed
   check_floorplan: amo_order passed
   check_floorplan: amo_slice passed
   level_figures: slvt_pct 3.2 (bank), 0.2 (ordering partition), 11.0 (top), at most 35%
   ir_levels: 12 passed, 0 failed (summed drop at most 1.113%, u_bank1, VSS)

Partition budgets, on the sign-off runs' parasitics of all three levels:

.. code-block:: text

   partition_budgets: margin in ps, budget less the top's worst
     partition group      u_bank0 u_bank1 u_bank2 u_bank3 u_order
     amo_bank  issue        175.6   190.0   182.1   218.1
     amo_bank  record       260.2   266.2   287.5   303.3
     amo_bank  sweep        458.0   562.1   432.6   447.6
     amo_bank  reset        120.0   110.6   236.2   138.9
     amo_bank  scan_in      109.4    81.1   137.0    73.6
     amo_bank  scan_out     194.9   149.5   196.6   126.1
     amo_order record                                        83.2
     amo_order response                                      97.5
     amo_order reissue                                      283.5
     amo_order event                                        439.5
     amo_order reset                                        256.5
     amo_order scan_in                                      142.9
     amo_order scan_out                                     207.1
   partition_budgets: PASS, every budget kept at every position

Flat timing with every level's sign-off parasitics (``make flat-timing``):

.. code-block:: text

   flat_timing: amo_slice func SS
   setup_wns_ps                 93.0
   hold_wns_ps                  4.2
   setup_between_partitions_ps  321.0 from u_order/reissue_data[62]$_DFFE_PP_ to u_bank2/in_data[62]$_DFF_P_
   setup_port_ps                93.0 from hresetn to u_reset.u_hreset_sync.stage1$_DFF_P_
   hold_port_ps                 4.2 from ring_in[3] to u_ring.stage1[3]$_DFF_P_
   core_clk_level_offset_ps     9.7
   core_clk_levels_apart        0
   flat_timing: amo_slice func FF
   hold_wns_ps                  5.9
   hold_between_partitions_ps   56.9 from u_bank1/rec_data[420]$_DFF_P_ to u_order/record[569]$_DFFE_PP_
   hold_port_ps                 5.9 from req_mask[18] to u_request.skid_spare[18]$_DFFE_PP_
   flat_timing: amo_slice shift SS
   setup_wns_ps                 7387.6
   hold_wns_ps                  4.2
   flat_timing: amo_slice shift FF
   hold_wns_ps                  5.9

No mode and corner has a violating endpoint. The levels' mean clock arrival
at SS: the slice 548.8 ps, the top's own registers 558.5 ps (+9.7 ps, against
the 20 ps allowed), ``u_bank0`` 544.9 ps, ``u_bank1`` 547.1 ps, ``u_bank2``
550.8 ps, ``u_bank3`` 547.8 ps and ``u_order`` 543.0 ps. Flat hold at SS is
8.2 ps below top 30's, on the ring's input ports.

Release runs
------------

From 23:27, in the same build, with nothing rebuilt:

.. code-block:: text

   signoff run signoff/amo_slice.toml --release -j 8 --out build/signoff/amo_slice.release
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amo_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/amo_bank.toml --release -j 3 --out build/signoff/amo_bank.release
   SIGNOFF PASS amo_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run signoff/amo_order.toml --release -j 3 --out build/signoff/amo_order.release
   SIGNOFF PASS amo_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's release run ended at 23:57, the partitions' at 23:47 and 23:50.

DRC coverage
------------

The top's whole run checked 287 of the die's 1,431 windows, all clean, and
the release run the same draw. Two further draws on the GDS of the same
build, run from 22:58 beside the sign-off runs on three cores each, passed
too:

.. code-block:: text

   signoff run signoff/amo_slice.toml --only drc --seed 4 -j 3 --out build/signoff/amo_slice.drc4
   PASS  drc          3 of 3 items passed, 3784 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   signoff run signoff/amo_slice.toml --only drc --seed 5 -j 3 --out build/signoff/amo_slice.drc5
   PASS  drc          3 of 3 items passed, 3758 s

``scripts/drc_windows.py`` places each run's clips on the die's grid: the
three draws together checked 510 of the 1,431 windows (35.6%), and 921 were
not checked (``drc_windows_top31.txt`` in this folder, with the map). The
partitions' GDS is that of release 1.1, byte for byte; draws with
``--seed 4`` and ``--seed 5`` on it passed at both partitions, and with the
recorded runs they checked 71 of the bank's 180 windows and 87 of the
ordering partition's 200 (``drc_windows_partitions.txt``).
