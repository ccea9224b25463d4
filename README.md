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

![Revision 2's top routed (layout top 32): the four banks and the ordering partition as blocks, the issue buses drawn over the south banks, the request and response pins on the south edge and the scan ports over the partitions on the north edge](doc/images/amo_slice_rev2.png)

The specification is [doc/plan.rst](doc/plan.rst) with the port and register
interface in [doc/interface.rst](doc/interface.rst); the review findings and
what covers them are in [doc/design_review.rst](doc/design_review.rst), the
hand-off notes in [doc/integration.rst](doc/integration.rst), and the notes
of release 1.4 in [doc/release-1.4.rst](doc/release-1.4.rst) (earlier:
[doc/release-1.3.rst](doc/release-1.3.rst),
[doc/release-1.2.rst](doc/release-1.2.rst),
[doc/release-1.1.rst](doc/release-1.1.rst),
[doc/release-1.0.rst](doc/release-1.0.rst)). The released function is
register interface revision 2 (`amo_slice_rev2`); revision 1 (`amo_slice`)
is laid out and signed off beside it from the same flow.

## Status

Every unit and all 26 macros are in the RTL at full size, and the testbench
passes on it. **The RTL is frozen** as of `cad4eeb`: from then on an RTL change
needs a reason from a report, a review or a failing test
([doc/plan.rst](doc/plan.rst), section RTL freeze and outline). Since then it
gained clock gates at the top and in the ordering partition, on every enabled
register group of 16 bits or more, and its checks are held off from scan
shift until the next reset. The outline is **520.704 x 260.352 um
(135,566 um2)**, a 2:1 rectangle with its long side south.

`make signoff SIGNOFF_RECORD=--record` in a fresh clone of `1ee7e80`, with an
empty build folder, rebuilt every level to GDS (bank 12, order 9, and layout
top 32 for both tops) and ran the four configurations' whole sign-off and the
project's own checks in 70 minutes. **The slice is signed off at every
level:**

* `amo_bank` and `amo_order`: **SIGNOFF PASS** (27 passed each).
* `amo_slice` and `amo_slice_rev2`: **SIGNOFF PASS** (29 passed each), the
  gate simulation of every testbench run on the routed netlist among them.
* Every own check passes on both tops in the same run: the scan shift
  through every chain at every level (25 at each top, 4 in each partition),
  the four-state reset simulation, the floorplan checks, the clock gates,
  the partitions' port budgets at all five places, the level figures, flat
  timing in both modes at SS and FF, the summed IR drop and the power
  sources.
* The release runs (`signoff run signoff/LEVEL.toml --release`) on the same
  build, all four side by side: **SIGNOFF PASS** at every configuration
  (28 passed in each partition, 30 at each top, `record` among them).

The sign-off runs, with report excerpts, are in
[runs/amo_slice_signoff_top32.rst](runs/amo_slice_signoff_top32.rst), the
change that made layout top 32 in
[runs/amo_slice_clock_gates_top32.rst](runs/amo_slice_clock_gates_top32.rst),
the layout runs in [runs/table.rst](runs/table.rst), and the recorded
sign-off figures in [runs/signoff.csv](runs/signoff.csv). Every figure in the
next table comes from that recorded run unless the row says otherwise;
revision 1's figure follows revision 2's where they differ.

| target (statement of work) | limit | measured, revision 2 (revision 1) | run |
|---|---|---|---|
| request-to-response latency | at most 10 cycles | 7 | testbench in every sign-off run |
| wake round trip | at most 8 cycles | 6 (5 when not delayed) | same |
| four banks interleaved | at least 1,000 per 1,000 cycles | 1,000 | same |
| same-line stream | at least 1,000 per 1,000 cycles | 1,000 | same |
| coverage, lines and branches | at least 90% | bank 99.0% and 98.4%, ordering partition 97.1% and 93.3%, top 99.5% and 99.2% | whole sign-off runs |
| mutants caught, all and control | 26 of 30 and 14 of 20 | bank 96.7% and 90%, ordering partition 90% and 85%, top 93.3% and 95% | whole sign-off runs |
| setup at SS, 1.25 ns, 5% OCV | slack at least 0 | bank +14.4 ps, ordering partition +70.9 ps, top +45.8 ps (+77.0); flat +49.0 ps (+77.0) | whole sign-off runs; `make rev2-flat-timing`, `make flat-timing` |
| hold at SS and FF | slack at least 0 | bank +9.0 ps, ordering partition +14.0 ps, top +9.0 ps (+10.1); flat +21.2 ps at SS and **+0.2 ps** at FF (+8.1 and +3.7) | same |
| port registers against the mean clock arrival | within 62.5 ps | bank 30.2 ps, ordering partition 11.4 ps, top 31.4 ps (31.9) | whole sign-off runs |
| levels' mean clock arrival against the slice's | within 20 ps | every level within 4.8 ps (8.3 ps) of the slice's mean of 572.7 ps (621.5 ps) at SS | flat timing |
| partition port budgets at all four bank places | kept at every place | every group at every place, the least margin 41.8 ps (61.3), `u_order`'s responses | `make rev2-partition-budgets`, `make partition-budgets` |
| clock slew at TT | at most 60 ps | bank 43.3 ps, ordering partition 44.1 ps, top 27.5 ps (26.5) | whole sign-off runs |
| signal slew | at most 320 ps | every pin within its limit at every level | whole sign-off runs, `electrical` |
| static IR drop | at most 0.75% in a partition, 1.75% at the top, 2.5% summed | bank 0.21%, ordering partition 0.63%, top 0.94% (1.12%) fed at the chip's bumps; summed with a partition within 2.5% in all 12 checks of each top (estimates, typical-only SRAM views) | whole sign-off runs; `make rev2-ir-levels`, `make ir-levels` |
| SLVT share | at most 35% of cells | bank 3.2%, ordering partition 0.7%, top 12.0% (11.2%) | level figures |
| partition utilization (cells and macros over the core) | start at 54% | bank 57.2%, ordering partition 50.8% routed | level figures |
| plain channels | at most 12 um | 11.52 um | floorplan |
| outline | 2:1, long side south | 520.704 x 260.352 um, frozen | floorplan |
| clock gating at both levels | gates with the test enable on `scan_en` | bank 10, ordering partition 4, top 14 | `make clock-gates` |
| cells | about 113,000 placed | 76,613 synthesized; 123,507 placed (top 22,324 with 240 spare cells, bank 21,617 four times, ordering partition 14,715; fill and taps left out) | whole sign-off runs |
| DRC and router violations | none | 0 and 0 at every level; the deck ran on 287 of each top's 1,431 windows of about 10 um, 36 of the bank's 180 and 40 of the ordering partition's 200; on revision 2, with the draw of seed 2, on 426 of 1,431 ([runs/drc_windows_top32_rev2.txt](runs/drc_windows_top32_rev2.txt)) | whole sign-off runs; `--only drc --seed 2` |
| power, sustained workload at TT | (none) | 156.8 mW (157.4 mW) for the slice with its partitions, 139.3 mW of it in the partitions | top's whole sign-off run |

Limits and known weaknesses:

* Flat hold at FF on revision 2's layout is +0.2 ps, from `req_data[493]`
  into `u_request.skid_spare[557]`: the input buffer's gate sits 21 ps after
  the top's mean there, and the port's minimum input delay counts from the
  mean. It passes, with no margin; no ECO was tried. Revision 1 keeps +3.7 ps.
* The top's setup slack at SS on revision 2 (+45.8 ps) is below revision 1's
  (+77.0 ps): its worst path is `req_op[0]` into the input buffer's head entry,
  whose gate came later on that layout; both are below release 1.3's +94.0 ps,
  whose top had no clock gates.
* The levels' mean clock arrival at SS is 572.7 ps on revision 2 and 621.5 ps
  on revision 1, against 548.8 ps on release 1.2's layout: the registers
  behind the top's gates come after the tree below their gate, and every
  other tap and the partitions are delayed to them.
* The ordering partition's clock skew over its registers is 72.7 ps, its
  farthest register 61.7 ps from the mean against the level figures' 62.5 ps.
* The DRC deck samples a fifth of each level's windows. On revision 2's top the
  recorded run and the draw of seed 2 (run on a GDS with the recorded build's
  checksum, `cd13247d9eac`) checked 426 of the 1,431 windows, all clean; on
  revision 1's top and the partitions only the recorded draws ran.
  The other windows were not checked.
* The bank's final DEF (`7a06fb490f58`) differs from release 1.2's bank 12
  (`f13e89a116af`) although its netlist, flow and tool versions are the same;
  the flow of `9b5e370` gives the same new DEF on this machine.
* The partitions' budgets were not tightened where the top leaves them large
  margins; a tighter budget changes the partitions' layouts and sign-off
  ([doc/integration.rst](doc/integration.rst), section Partition budgets).
* `WAITERS` is 64, the largest allowed value, and the bank synthesizes to
  15,396 cells against the planned 20,000 (doc/plan.rst, section Sizing).

## Register interface revision 2

Revision 2 changes the top's AHB-Lite slave alone: `ID` reads
`32'h414D_4F02`, `CTRL` and `CTRL_CORE` reset to 1 so that counting must be
enabled, and `STATUS[2]` is a sticky flag of every ERROR response that a
read of `STATUS` clears ([doc/interface.rst](doc/interface.rst), section
Register interface revision 2). `rtl/` and `tb/` hold revision 1, whose
testbench is locked; revision 2's RTL and testbench changes are patches in
`eco/rev2`, which make applies to a copy in `build/rev2`. Its netlist goes
through the top's whole flow as a layout variant of the top, with the same
floorplan, settings and scripts, in `build/amo_slice_rev2` (`make
layout-rev2`), and `signoff/amo_slice_rev2.toml` signs it off with the top's
limits. The top's own checks run on it through `build/rev2_levels`
(`make rev2-own`).

Release 1.3 made revision 2 as a metal-only ECO of layout top 31 from the top's
spare cells. Its patch (`eco/rev2/spares.txt`), its stages
(`flow/spare_patch.tcl`, `flow/eco_route.tcl`, `flow/eco_final.tcl`), the
scripts `scripts/eco_def.py` and `scripts/eco_picture.py` and their cases stay
in the tree outside the build and CI; they run at `9b5e370` (tag `v1.3`), and
[runs/amo_slice_rev2_eco.rst](runs/amo_slice_rev2_eco.rst) records them.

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
| `make layout` | the layout flow of the partitions, then of both tops side by side, revision 1 and revision 2, and the hand-off views of each in `build/views` |
| `make signoff` | `make layout`, the whole sign-off runs of the two partitions side by side, then the top's with the own checks of the layout beside it, then the own checks that read the runs, then the same for revision 2 (`signoff-amo_slice_rev2`, `make rev2-own`); `SIGNOFF_RECORD=--record` records the figures, and a release is `signoff run signoff/LEVEL.toml --release` after that |
| `make signoff-LEVEL` | the whole sign-off run of one level, into `build/signoff/LEVEL` |
| `make views-LEVEL` | GDS, LEF, Liberty of three corners, netlist, SPEF, SDC and pin order of one level (`make views-amo_slice_rev2` for revision 2's top) |
| `make layout-rev2`, `make rev2-own` | revision 2's layout and views, and the top's own checks run on it |
| `make clock-gates` | the clock gates of every level's netlist, each on `scan_en` (`CLOCK_GATE_STAGE=final` for the routed netlists) |
| `make flat-timing` | flat timing of the slice with every level's parasitics, `func` and `shift` at SS and FF |
| `make scan-shift-LEVEL` | the scan shift simulation of the routed netlist through every chain of a level |
| `make figures-LEVEL` | SLVT share, utilization over the core, and clock spread of a routed level |
| `make pictures` | the layout pictures in `doc/images` from the routed levels |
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
