# Biyar-AMO slice

Biyar-AMO is the compare-and-swap and lock slice of an AI accelerator's fabric
endpoint. It is home to a 64 KB synchronization region (1,024 lines of 64
bytes in four banks), executes 64-bit CAS, CAS_WAIT, word and line swap, and
lock acquire and release at one operation per 800 MHz core cycle, parks
blocked attempts and reissues them in arrival order, and passes the HBM
controller's 576-bit write-data ring through two register stages. It is built
in ASAP7 in three levels: the top `amo_slice`, four instances of the bank
partition `amo_bank`, and the ordering partition `amo_order`, with 26 SRAM
macros.

![Top level routed (layout top 31): the four banks and the ordering partition as blocks, the issue buses drawn over the south banks, the request and response pins on the south edge and the scan ports over the partitions on the north edge](doc/images/amo_slice.png)

The specification is [doc/plan.rst](doc/plan.rst) with the port and register
interface in [doc/interface.rst](doc/interface.rst); the review findings and
what covers them are in [doc/design_review.rst](doc/design_review.rst), the
hand-off notes in [doc/integration.rst](doc/integration.rst), and the notes
of release 1.3 in [doc/release-1.3.rst](doc/release-1.3.rst) (earlier:
[doc/release-1.2.rst](doc/release-1.2.rst),
[doc/release-1.1.rst](doc/release-1.1.rst),
[doc/release-1.0.rst](doc/release-1.0.rst)). Release 1.3 is register
interface revision 2, made as a metal-only ECO of release 1.2's top (see
[Register interface revision 2](#register-interface-revision-2-release-13)).

## Status

Every unit and all 26 macros are in the RTL at full size, and the testbench
passes on it. **The RTL is frozen** as of `cad4eeb`: from then on an RTL change
needs a reason from a report, a review or a failing test
([doc/plan.rst](doc/plan.rst), section RTL freeze and outline). The outline
that the partitions at 54% utilization, the 11.52 um channels and the top's
bands give is **520.704 x 260.352 um (135,566 um2)**, a 2:1 rectangle with its
long side south.

**The slice is signed off:** every level and the revision 2 ECO give SIGNOFF
PASS in their whole sign-off runs, and every own check passes on both top
layouts. `make signoff SIGNOFF_RECORD=--record` in a fresh clone of
`97de6c7` (the layouts' inputs of `ef18d34`), with an empty build folder, rebuilt every level to GDS (layout
top 31 with bank 12 and order 8, byte for byte those of release 1.2) and the
ECO's layout `amo_slice_rev2`, and ran the four configurations' whole
sign-off and the project's own checks in 72 minutes: the scan shift through
every chain at every level (25 at each top, 4 in each partition), the
four-state reset simulation, the floorplan checks, the partitions' port
budgets at all five places, the level figures, flat timing in both modes at
SS and FF, the summed IR drop and the power sources all pass, on layout top
31 and again on the ECO's layout. After it, `signoff run --release` gave
SIGNOFF PASS for all four configurations. The runs, with report excerpts,
are in [runs/amo_slice_rev2_eco.rst](runs/amo_slice_rev2_eco.rst) (release
1.3) and [runs/amo_slice_signoff_top31.rst](runs/amo_slice_signoff_top31.rst)
(release 1.2), the changes that led to top 31 in
[runs/amo_slice_closure_top31.rst](runs/amo_slice_closure_top31.rst) (and to
top 30 and 29 in [runs/amo_slice_closure_top30.rst](runs/amo_slice_closure_top30.rst)
and [runs/amo_slice_closure_top29.rst](runs/amo_slice_closure_top29.rst)),
the layout runs in [runs/table.rst](runs/table.rst), and the recorded sign-off
figures in [runs/signoff.csv](runs/signoff.csv). Every figure in the next
table comes from layout top 31's runs unless the row says otherwise; its
figures equal release 1.2's. The ECO's figures are in the section on
revision 2.

| target (statement of work) | limit | measured | run |
|---|---|---|---|
| request-to-response latency | at most 10 cycles | 7 | testbench in every sign-off run (RTL of `cad4eeb`) |
| wake round trip | at most 8 cycles | 6 (5 when not delayed) | same |
| four banks interleaved | at least 1,000 per 1,000 cycles | 1,000 | same |
| same-line stream | at least 1,000 per 1,000 cycles | 1,000 | same |
| coverage, lines and branches | at least 90% | 100% and 100% at both partitions, 99.5% and 99.2% at the top | whole sign-off runs |
| mutants caught, all and control | 26 of 30 and 14 of 20 | bank 96.7% and 90%, ordering partition 86.7% and 75%, top 96.7% and 95%; two survivors in the request unit shown unobservable | whole sign-off runs; [runs/mutants_request.rst](runs/mutants_request.rst) |
| setup at SS, 1.25 ns, 5% OCV | slack at least 0 | bank +14.4 ps, ordering partition +52.5 ps, top +93.0 ps on the partitions' views; flat +93.0 ps | whole sign-off runs; `make flat-timing` |
| hold at SS and FF | slack at least 0 | bank +9.0 ps, ordering partition +13.2 ps, top +11.7 ps; flat +4.2 ps at SS and +5.9 ps at FF | same |
| placed setup slack at every level (placement goal) | no worse than -62 ps | bank +34.7, ordering partition +79.0, top +86.2 ps | first placements; top 11 |
| port registers against the mean clock arrival | within 62.5 ps | bank 30.2 ps, ordering partition 14.8 ps, top 12.4 ps | whole sign-off runs |
| levels' mean clock arrival against the slice's | within 20 ps | every level within 9.7 ps of the slice's mean of 548.8 ps at SS (the top's own registers +9.7 ps, `u_order` -5.8 ps) | `make flat-timing` |
| partition port budgets at all four bank places | kept at every place | every group at every place, the least margin 73.6 ps (`u_bank3`'s scan inputs) | `make partition-budgets` |
| clock slew at TT | at most 60 ps | bank 43.3 ps, ordering partition 44.4 ps, top 49.6 ps | whole sign-off runs |
| signal slew | at most 320 ps | every pin within its limit at every level (the top's worst 300.4 ps at SS and 266.4 ps at TT, at `u_bank0/issue_data[71]`) | whole sign-off runs |
| static IR drop | at most 0.75% in a partition, 1.75% at the top, 2.5% summed | bank 0.21%, ordering partition 0.42%, top 0.77% (VDD) and 0.91% (VSS) fed at the chip's bumps; summed at most 1.11% (`u_bank1`, VSS) (estimates, typical-only SRAM views) | whole sign-off runs; `make ir-levels` |
| SLVT share | at most 35% of cells | bank 3.2%, ordering partition 0.2%, top 11.0% | `make figures` |
| partition utilization (cells and macros over the core) | start at 54% | bank 57.2%, ordering partition 51.1% routed | `make figures` |
| plain channels | at most 12 um | 11.52 um | floorplan |
| outline | 2:1, long side south | 520.704 x 260.352 um, frozen | floorplan |
| cells | about 113,000 placed | 83,211 synthesized; 125,765 placed (top 24,629 with 240 spare cells, bank 21,617 four times, ordering partition 14,668; fill and taps left out) | [runs/synth_first.rst](runs/synth_first.rst); whole sign-off runs |
| DRC and router violations | none | 0 and 0 at every level; the top's deck ran on 511 of its 1,431 windows of about 10 um in three draws | whole sign-off runs; `--only drc --seed 4` and `--seed 5` |
| power, sustained workload at TT | (none) | 160.1 mW for the slice with its partitions, 140.5 mW of it in the partitions | top's whole sign-off run |

Open items and limits:

* The DRC deck samples a fifth of each level's windows. On revision 2, the
  recorded run and seven further draws checked all 39 windows that the
  patch's nets cross and 861 of the 1,431 in all
  ([runs/drc_windows_rev2.txt](runs/drc_windows_rev2.txt)). On layout top 31, the
  recorded run and two further seeds checked 511 of the 1,431
  windows, all clean; on the partitions, the recorded runs and two further
  seeds each checked 71 of the bank's 180 and 87 of the ordering
  partition's 200 windows, all clean
  ([runs/drc_windows_top31.txt](runs/drc_windows_top31.txt),
  [runs/drc_windows_partitions.txt](runs/drc_windows_partitions.txt)).
  The other windows were not checked. These lists were made again from new
  runs of the same draws once the list placed each clip by the layers cut
  to its window alone (it had put 8 of a top draw's 287 clips one window
  off); the top's count went from 510 to 511.
* The top's setup slack at SS is below release 1.1's (see the next
  section): its worst path is the maximum delay from `hresetn`, which counts
  from the `hclk` registers' mean clock arrival, and neither that tree nor
  the path was changed. On revision 2 it is +94.0 ps and flat hold at SS
  +7.1 ps, better than release 1.2's +93.0 and +4.2 ps but below release
  1.1's +98.4 and +12.4 ps.
* Revision 2's patch gates (`eco/rev2/spares.txt`) were worked out by hand
  from the synthesized revision 2 and the base's netlist; the patch stage
  chooses the spares and wires them, and the equivalence checks prove the
  result, but no script derives the gates.
* On revision 2, the new route of `_09721_` (`CTRL_CORE[1]`'s old next
  state) runs beside a clock trunk of the north band and delays the capture
  clock of `u_ring.stage1[3]` by 0.57 ps. A spare buffer in `ring_in[3]`
  restores that path's hold; the route itself was not moved.
* Group 10's AO22x1 stays unused on revision 2: the router found no clean
  access to its B pins for two distinct nets beside the held wires, and the
  cause was not traced further.
* The partitions' budgets were not tightened where the top leaves them large
  margins (the banks' record and sweep outputs, and most issue inputs); a
  tighter budget changes the partitions' layouts and sign-off
  ([doc/integration.rst](doc/integration.rst), section Partition budgets).
* The issue bus keeps 4,399 timing repair buffers, about six a bit, where a
  slew model of its layers asks for 673; its layers were not planned by net
  group ([runs/amo_slice_closure_top31.rst](runs/amo_slice_closure_top31.rst)).
* `WAITERS` is 64, the largest allowed value, and the bank synthesizes to
  15,401 cells against the planned 20,000 (doc/plan.rst, section Sizing).

## The top's recovery (release 1.2)

Release 1.1 signed the slice off, but its top placed 43,288 cells against
12,120 synthesized and its stages undid one another. Release 1.2 rebuilt the
top's layout flow where those cells came from: the repairs no longer buffer
nets into the partitions against crosstalk, the flow's timing reads the
scan enable tree's slew as sign-off does, the tree stage balances the
partitions as the routed layout has them, hold is repaired once on the ends
that miss, the budgets are read from placement on, and the south strip took
5.952 um of height from the north band. The causes, the trials and what
each decided are in
[runs/amo_slice_closure_top31.rst](runs/amo_slice_closure_top31.rst); the
net groups of both layouts, with the repeaters in place and those that a
slew model of the kit's layers asks for, in
[runs/amo_slice_net_groups_top30.rst](runs/amo_slice_net_groups_top30.rst)
and [runs/amo_slice_net_groups_top31.rst](runs/amo_slice_net_groups_top31.rst).
Each figure of layout top 31 below comes from the recorded `make signoff` of
a fresh clone of `bd82c71` ([runs/amo_slice_signoff_top31.rst](runs/amo_slice_signoff_top31.rst))
unless the row names another run.

| figure | top 30 | target | top 31 | run |
|---|---|---|---|---|
| the top's placed cells, spares apart | 43,288 | at most 26,000 | 24,389 (and 240 spare cells) | whole sign-off run, `placement` |
| the top's own power, TT, sustained workload | 27.3 mW | at most 24.5 mW | 19.6 mW (160.1 mW for the slice, 140.5 mW in the partitions) | whole sign-off run, `power` |
| delay cells that the routed top's repair finds surplus | 5,103 of 7,502 | under 5% | none of 1,241 (22 tried and put back) | the repair stage's log |
| global route with the budgets read from placement on | no overflow, little headroom | no overflow | no gcell edge short of tracks; 65 to 88 over their adjusted capacity, all with free tracks | the route stage's log |
| levels' mean clock arrival, tree stage and routed layout | the routed balance put 12 delay cells ahead of four partitions' clock pins | within 20 ps from the tree on | within 4.2 ps of the slice's mean at both; the routed balance added none | the tree and repair stages' logs |
| setup at SS, the top | +98.4 ps | no worse | +93.0 ps, **missed** (see below) | whole sign-off run |
| hold at FF, the top | +5.8 ps | no worse | +11.7 ps | whole sign-off run |
| clock slew at TT | 56.4 ps | no worse | 49.6 ps | whole sign-off run |
| IR drop, top | 0.77% and 1.08% | no worse | 0.77% and 0.91% (summed with a partition 1.113% against 1.111%) | whole sign-off run |
| budgets' least margin | 15.0 ps | no worse | 73.6 ps (`u_bank3`'s scan inputs) | `make partition-budgets` |
| levels within the slice's mean (flat, SS) | 11.3 ps | no worse | 9.7 ps | `make flat-timing` |
| flat timing, func SS setup and hold, FF hold | +40.6, +12.4, +5.8 ps | no worse | +93.0, +4.2 (**missed**) and +5.9 ps | `make flat-timing` |
| wire | 987 mm, 305 mm on M4 | | 887 mm, 240 mm on M4 and 149 mm on M7 | whole sign-off run |
| spare cells | none | within about 50 um of any top logic | 20 groups of 12, every logic cell within 42.7 um | `scripts/spare_cells.py` |

Two figures came out below release 1.1's. The top's setup slack, +93.0 ps
against +98.4 ps, is that of the one-cycle maximum delay from `hresetn` to
the first stage of its synchronizer. Its input delay counts from the `hclk`
registers' mean clock arrival, 120.3 ps at SS against 118.1 ps, and the
three cells from the port take about 3 ps more; the flow changed neither on
purpose, and no fix was tried. Flat hold at SS, +4.2 ps against +12.4 ps, is
that of the ring's input ports into stage 1, whose input delays count in
flat timing from the whole slice's mean arrival, which the top's own repair
does not time. Keeping 15 ps of hold in the routed repair instead of 8 ps
took the top's hold at FF from +2.8 to +11.7 ps and flat hold at SS from
+2.8 to +4.2 ps (trial c17); no further attempt was made.

## Register interface revision 2 (release 1.3)

Revision 2 changes the top's AHB-Lite slave alone: `ID` reads
`32'h414D_4F02`, `CTRL` and `CTRL_CORE` reset to 1 so that counting must be
enabled, and `STATUS[2]` is a sticky flag of every ERROR response that a
read of `STATUS` clears ([doc/interface.rst](doc/interface.rst), section
Register interface revision 2). It is made as a metal-only ECO of layout
top 31: every cell, its place and the fill stay, and the change is wired
from the top's spare cells on M1 to M5. The RTL and testbench changes are
patches in `eco/rev2`, which make applies to a copy in `build/rev2`; the
patch on the spares is `eco/rev2/spares.txt`, the ECO's stages run after
layout top 31's (`make layout-rev2`), and `signoff/amo_slice_rev2.toml` signs
the result off against the base with a `[frozen]` table and goals within 2%
of layout top 31's recorded figures. The patch, its trials and the runs are
in [runs/amo_slice_rev2_eco.rst](runs/amo_slice_rev2_eco.rst).

![The patch's wiring on the ECO's layout, x 100 to 270 um and y 230 to 256 um of the north band: the touched nets on M2 (blue), M3 (green), M4 (red) and M5 (magenta) over the top's cells, the spare cells in yellow, groups 8, 9 and 10 from west to east; made by make picture-rev2](doc/images/amo_slice_rev2_patch.png)

Each figure comes from the recorded `make signoff` of a fresh clone of
`97de6c7` (release 1.2's column from the same run's layout top 31, equal to
release 1.2's records) unless the row names another run.

| figure | release 1.2 (top 31) | target | revision 2 (`amo_slice_rev2`) | run |
|---|---|---|---|---|
| base layers: every cell, its place, the fill | layout top 31 | unchanged | unchanged: `ports`, `pins`, `pin_order`, `outline` and `base_layers` pass with 0 changes | whole sign-off run, `frozen` |
| cells added, moved, removed, resized | | none | 0 moved or resized; 1 added and 1 removed, the spare flip-flop renamed to `u_ahb.error_seen$_SDFFE_PP0P_` in place | same, `goals` and `frozen`; `make rev2-compare` |
| spares used | 240 in 20 groups | listed by group and kind | 17 in groups 8, 9 and 10, 223 left ([doc/integration.rst](doc/integration.rst), section Spare cells) | the patch stage's report |
| metal layers changed | | M1 to M5 at most | M2 to M5 and V1 to V4; M6 to M9 and V5 to V8 unchanged | `frozen` layers; `make rev2-compare` |
| nets rerouted | | only the patch's nets, counted | 43, every one listed by the patch stage (17 new, 26 with a changed pin) | `goals` (`nets_rerouted`); `make rev2-compare` |
| `equiv`, `rtl`, gate simulation | pass on revision 1 | pass on revision 2 | pass (6, 6 and 20 items) | whole sign-off run |
| coverage, lines and branches | 99.5% and 99.2% | at least 90% | 99.5% and 99.2% | same |
| mutants caught, all and control | 96.7% and 95% | 26 of 30 and 14 of 20 | 96.7% and 95% | same |
| setup at SS, the top | +93.0 ps | no worse | +94.0 ps | same |
| hold at FF, the top | +11.7 ps | within 25 ps | +11.8 ps | same |
| flat timing, func SS setup and hold, FF hold | +93.0, +4.2 and +5.9 ps | hold at SS no worse | +94.0, +7.1 and +6.3 ps | `make rev2-flat-timing` |
| clock slew at TT | 49.6 ps | within 2% | 49.6 ps | whole sign-off run |
| the new register's clock | | a leaf of `hclk` beside it | 121.0 ps at SS, the 64 `hclk` registers at 119.2 to 121.3 ps (mean 120.6 ps, 120.3 ps before) | flat timing at SS, the ECO's layout |
| port registers against the mean clock arrival | 12.4 ps | within 62.5 ps | 12.4 ps | whole sign-off run |
| static IR drop, top | 0.91% | within 2% | 0.92%; summed with a partition within 2.5% (12 checks) | same; `make rev2-ir-levels` |
| power, sustained workload at TT | 160.1 mW | within 2% | 160.1 mW | same |
| placed cells | 24,629 | unchanged | 24,629 | same |
| wire | 886.6 mm | | 887.4 mm, the difference on M2 to M5 | same |
| partition budgets' least margin | 73.6 ps | kept at every place | 73.1 ps (`u_bank3`'s scan inputs) | `make rev2-partition-budgets` |
| scan chains | 25, chain 24 of 63 | chain 24 one longer | 25 of 25 shift, chain 24 of 64; the shift fails against layout top 31's chains | `make rev2-scan-shift`, `make rev2-scan-shift-cases` |
| DRC | 0 | 0, every window that a touched net crosses checked | 0 in every draw; all 39 windows that the 43 nets cross checked, 861 of the die's 1,431 in all ([runs/drc_windows_rev2.txt](runs/drc_windows_rev2.txt)) | whole sign-off run; `make rev2-drc-seed-N` for seeds 2, 3, 4, 5, 7, 15 and 19; `make rev2-drc-windows` |

The ECO's own checks are the same as layout top 31's, run on its layout
through `build/rev2_levels` (`make rev2-own`), and each has a case on which
it must fail (`make rev2-cases`, `make rev2-drc-windows-cases`).

## Using the repository

You need the installed `signoff` command (the project's sign-off, required),
Verilator, OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) names with their
versions. Everything that names those four tools stands in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (`bash .ci/run` installs what is missing first) |
| `bash scripts/run_bench.sh` | the testbench's runs in Verilator, with their figures |
| `make model` | the protocol models (outside CI, about four minutes) |
| `make synth` | synthesis of every level |
| `make layout` | the layout flow of the partitions, then of the top, and the hand-off views of each level in `build/views` |
| `make signoff` | `make layout`, the whole sign-off runs of the two partitions side by side, then the top's with the own checks of the layout beside it, then the own checks that read the runs; `SIGNOFF_RECORD=--record` records the figures, and a release is `signoff run signoff/LEVEL.toml --release` after that |
| `make signoff-LEVEL` | the whole sign-off run of one level, into `build/signoff/LEVEL` |
| `make views-LEVEL` | GDS, LEF, Liberty of three corners, netlist, SPEF, SDC and pin order of one level |
| `make flat-timing` | flat timing of the slice with every level's parasitics, `func` and `shift` at SS and FF |
| `make scan-shift-LEVEL` | the scan shift simulation of the routed netlist through every chain of a level |
| `make figures-LEVEL` | SLVT share, utilization over the core, and clock spread of a routed level |
| `make reset-xcheck` | the four-state reset simulation |
| `make ir-levels` | the top's static drop at each partition added to the partition's own, per rail, against 2.5% |
| `make partition-budgets` | the top's use of each partition's port budgets at every placement, on the routed top |
| `make bump-sources` | the sign-off setup's power sources against the bump plan on the top's power stage |
| `make check-floorplan-LEVEL`, `make pin-order-cases` and the other `*-cases` targets | the project's own checks, and their bad inputs on which each must fail |
| `python3 scripts/drc_windows.py --width W --height H FOLDER...` | which windows of the die the sign-off runs' DRC checked (needs the KLayout module) |
| `python3 scripts/spare_cells.py build/amo_slice/final.def` | the top's spare cell groups with their places, and the largest distance from a logic cell to one (at most 50 um) |
| `python3 scripts/net_groups.py build/amo_slice/final.def OUT.rst --run NAME` | the routed top's net groups: wire by layer, repeaters by the step that added them, and those a slew model asks for |
| `python3 scripts/cell_breakdown.py build/amo_slice/final.def` | a routed level's cells by the step that added them, spare cells apart |

Each layout stage has a key with a hash of what it reads, and runs again only
when that content changes (flow/pnr.mk).

`build/` holds every result and is never committed. Run records are in
[runs/](runs/).
