Sign-off of layout top 30
=========================

Layout top 30 is what ``make signoff`` built from a fresh clone of
``b5e1878`` with an empty build folder (Partition budgets at the routed top:
layout top 30, in this folder). Its partitions are bank 12 and order 8,
byte for byte: their final DEF has the checksums of the layouts that their
earlier runs judged (``f13e89a116af`` and ``f250844211ae``), and the top's
final DEF (``9220f2b70608``) equals the one that the working tree built. The
RTL is that of ``cad4eeb``. All runs below were made on that build, on the
15 cores of one machine, in a clone placed where the lock check finds the
locked files.

Build and recorded runs
-----------------------

One command, from 16:06 to 16:52 (46 minutes):

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record

It synthesized the three levels, laid out the partitions side by side and
then the top, and wrote every level's views in 10 minutes; it then ran the
partitions' whole sign-off side by side on seven cores each, the top's on
ten cores beside the own checks of the layout, and the own checks that read
the runs. Every step passed.

.. code-block:: text

   SIGNOFF PASS amo_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS amo_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partitions' figures are those of their earlier runs: setup +14.4 ps and
hold +9.0 ps in the bank, +52.5 and +13.2 ps in the ordering partition.
The top's run, excerpt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  bench        14 of 14 items passed, 183 s
   PASS  crossings    8 of 8 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 351 s
   PASS  gatesim      20 of 20 items passed, 365 s
   PASS  power        4 of 4 items passed, 501 s
           note: each amo_bank counts with the 26.8 mW of its own run
           note: each amo_order counts with the 33.31 mW of its own run
   PASS  mutants      2 of 2 items passed, 532 s
   PASS  electrical   13 of 13 items passed, 588 s
   PASS  slack        36 of 36 items passed, 588 s
           note: timed by the project's Liberty views as given, not flat: amo_bank, amo_order
   PASS  lvs          7 of 7 items passed, 639 s
   PASS  grid         7 of 7 items passed, 784 s
   PASS  clocks       16 of 16 items passed, 1027 s
   PASS  constrained  19 of 19 items passed, 1027 s
   PASS  sdc          21 of 21 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  routing      6 of 6 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1443 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The top's figures against top 29's recorded run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Top 29
     - Top 30
     - Limit
   * - setup slack at SS
     - +79.7 ps
     - +98.4 ps
     - 0
   * - hold slack at FF
     - +13.6 ps
     - +5.8 ps
     - 0
   * - port registers from the mean clock arrival (TT)
     - 28.2 ps
     - 14.0 ps
     - 62.5 ps
   * - clock slew at TT
     - 51.3 ps
     - 56.4 ps
     - 60 ps
   * - worst signal slew at SS
     - 174.7 ps (a view's pin)
     - 287.9 ps at ``u_ring.stage1[178]/D``
     - 320 ps
   * - IR drop, VDD and VSS
     - 0.79% and 1.09%
     - 0.77% and 1.08%
     - 1.75%
   * - placed cells, cell area
     - 43,736, 5,074 um2
     - 43,288, 4,832 um2
     -
   * - wire length
     - 979,667 um
     - 986,991 um
     -
   * - power at TT, sustained workload
     - 168.7 mW
     - 167.8 mW (140.5 mW in the partitions)
     -

Own checks
----------

.. code-block:: text

   scan_shift: amo_bank: 4 of 4 chains pass in 334 s
   scan_shift: amo_order: 4 of 4 chains pass in 142 s
   scan_shift: amo_slice: 25 of 25 chains pass in 965 s
   xcheck: 0 of 3 release orders failed
   partition_budgets: PASS, every budget kept at every position
   bump_sources: the [power] table of signoff/amo_slice.toml matches build/amo_slice/2_power.def
   check_floorplan: amo_bank passed
   check_floorplan: amo_order passed
   check_floorplan: amo_slice passed
   level_figures: slvt_pct 3.2 (bank), 0.2 (ordering partition), 24.1 (top), at most 35%
   ir_levels: 12 passed, 0 failed (summed drop at most 1.111%, u_bank1, VSS)

Partition budgets, on the sign-off runs' parasitics of all three levels:

.. code-block:: text

   partition_budgets: margin in ps, budget less the top's worst
     partition group      u_bank0 u_bank1 u_bank2 u_bank3 u_order
     amo_bank  issue         54.6   157.1   110.7   216.7
     amo_bank  record       255.6   261.8   279.4   288.5
     amo_bank  sweep        346.4   209.2   136.0   179.4
     amo_bank  reset         84.6   129.8    41.5    15.5
     amo_bank  scan_in       15.0    48.7    84.5   113.6
     amo_bank  scan_out      81.3    96.5    95.1   116.7
     amo_order record                                        72.0
     amo_order response                                      75.9
     amo_order reissue                                      127.2
     amo_order event                                        113.4
     amo_order reset                                        175.9
     amo_order scan_in                                      132.9
     amo_order scan_out                                      99.2
   partition_budgets: PASS, every budget kept at every position

Flat timing with every level's sign-off parasitics (``make flat-timing``):

.. code-block:: text

   flat_timing: amo_slice func SS
   setup_wns_ps                 40.6
   hold_wns_ps                  12.4
   setup_between_partitions_ps  164.1 from u_order/reissue_data[97]$_DFFE_PP_ to u_bank0/in_data[97]$_DFF_P_
   setup_port_ps                40.6 from u_ring.ring_out[390]$_DFF_P_ to ring_out[390]
   core_clk_level_offset_ps     -11.3
   core_clk_levels_apart        0
   flat_timing: amo_slice func FF
   hold_wns_ps                  5.8
   hold_between_partitions_ps   58.4 from u_bank2/rec_data[350]$_DFF_P_ to u_order/record[499]$_DFFE_PP_
   hold_port_ps                 10.6 from req_cmp[10] to u_request.skid_spare[586]$_DFFE_PP_
   flat_timing: amo_slice shift SS
   setup_wns_ps                 7159.7
   hold_wns_ps                  12.4
   flat_timing: amo_slice shift FF
   hold_wns_ps                  5.8

No mode and corner has a violating endpoint. The levels' mean clock arrival
at SS: the slice 586.2 ps, the top's own registers 586.5 ps, ``u_bank0``
584.6 ps, ``u_bank1`` 586.7 ps, ``u_bank2`` 586.3 ps, ``u_bank3`` 590.8 ps
and ``u_order`` 574.9 ps (-11.3 ps, against the 20 ps allowed).

DRC coverage
------------

The top's whole run checked 287 of the die's 1,431 windows, all clean, and
the release run the same draw. Two further draws on the same build, side by
side on seven cores each from 17:34 to about 17:57, passed too:

.. code-block:: text

   signoff run signoff/amo_slice.toml --only drc --seed 2 -j 7 --out build/signoff/amo_slice.drc2
   PASS  drc          3 of 3 items passed, 1337 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   signoff run signoff/amo_slice.toml --only drc --seed 3 -j 7 --out build/signoff/amo_slice.drc3
   PASS  drc          3 of 3 items passed, 1306 s

``scripts/drc_windows.py`` places each run's clips on the die's grid: the
four runs checked 535 of the 1,431 windows (37.4%), and 896 were not
checked. The map is in ``drc_windows_top30.txt`` in this folder.

Release runs
------------

After the recorded runs, in the same clone, the top's release run from
16:57 to 17:20 on ten cores, then the partitions' side by side on seven
cores each until 17:33, each with the release bars: nothing may be open, and
the figures must lie within 2% of the record (a slack within 2% of the
period).

.. code-block:: text

   signoff run signoff/amo_slice.toml --release -j 10 --out build/signoff/amo_slice.release
   make -k -j2 signoff-amo_bank signoff-amo_order SIGNOFF_CORES=7 SIGNOFF_RECORD=--release

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1379 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amo_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS amo_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS amo_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The release runs gave the recorded runs' figures (setup +98.4 ps and hold
+5.8 ps at the top, 167.82 mW).
