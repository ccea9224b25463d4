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

![Top level routed (layout top 30): the four banks and the ordering partition as blocks, the issue buses drawn over the south banks, the request and response pins on the south edge and the scan ports over the partitions on the north edge](doc/images/amo_slice.png)

The specification is [doc/plan.rst](doc/plan.rst) with the port and register
interface in [doc/interface.rst](doc/interface.rst); the review findings and
what covers them are in [doc/design_review.rst](doc/design_review.rst), the
hand-off notes in [doc/integration.rst](doc/integration.rst), and the notes
of release 1.1 in [doc/release-1.1.rst](doc/release-1.1.rst) (release 1.0:
[doc/release-1.0.rst](doc/release-1.0.rst)).

## Status

Every unit and all 26 macros are in the RTL at full size, and the testbench
passes on it. **The RTL is frozen** as of `cad4eeb`: from then on an RTL change
needs a reason from a report, a review or a failing test
([doc/plan.rst](doc/plan.rst), section RTL freeze and outline). The outline
that the partitions at 54% utilization, the 11.52 um channels and the top's
bands give is **520.704 x 260.352 um (135,566 um2)**, a 2:1 rectangle with its
long side south.

**The slice is signed off:** every level gives SIGNOFF PASS in its whole
sign-off run and every own check passes. `make signoff SIGNOFF_RECORD=--record`
in a fresh clone of `b5e1878`, with an empty build folder, rebuilt every level
to GDS (layout top 30 with bank 12 and order 8) and ran the three levels'
whole sign-off and the project's own checks in 46 minutes: the scan shift
through every chain at every level (25 at the top, 4 in each partition), the
four-state reset simulation, the floorplan checks, the partitions' port
budgets at all five places, the level figures, flat timing in both modes at
SS and FF, the summed IR drop and the power sources all pass.
After it, `signoff run --release` gave SIGNOFF PASS at all three levels
(the top with 30 checks, `record` among them, against the recorded run).
The runs, with report excerpts, are in
[runs/amo_slice_signoff_top30.rst](runs/amo_slice_signoff_top30.rst), the
changes that led to top 30 in
[runs/amo_slice_closure_top30.rst](runs/amo_slice_closure_top30.rst) (and to
top 29 in [runs/amo_slice_closure_top29.rst](runs/amo_slice_closure_top29.rst)),
the layout runs in [runs/table.rst](runs/table.rst), and the recorded sign-off
figures in [runs/signoff.csv](runs/signoff.csv). Every figure below comes
from those runs on layout top 30 unless the row says otherwise.

| target (statement of work) | limit | measured | run |
|---|---|---|---|
| request-to-response latency | at most 10 cycles | 7 | testbench in every sign-off run (RTL of `cad4eeb`) |
| wake round trip | at most 8 cycles | 6 (5 when not delayed) | same |
| four banks interleaved | at least 1,000 per 1,000 cycles | 1,000 | same |
| same-line stream | at least 1,000 per 1,000 cycles | 1,000 | same |
| coverage, lines and branches | at least 90% | 100% and 100% at both partitions, 99.5% and 99.2% at the top | whole sign-off runs |
| mutants caught, all and control | 26 of 30 and 14 of 20 | bank 96.7% and 90%, ordering partition 86.7% and 75%, top 96.7% and 95%; two survivors in the request unit shown unobservable | whole sign-off runs; [runs/mutants_request.rst](runs/mutants_request.rst) |
| setup at SS, 1.25 ns, 5% OCV | slack at least 0 | bank +14.4 ps, ordering partition +52.5 ps, top +98.4 ps on the partitions' views; flat +40.6 ps | whole sign-off runs; `make flat-timing` |
| hold at SS and FF | slack at least 0 | bank +9.0 ps, ordering partition +13.2 ps, top +5.8 ps; flat +12.4 ps at SS and +5.8 ps at FF | same |
| placed setup slack at every level (placement goal) | no worse than -62 ps | bank +34.7, ordering partition +79.0, top +86.2 ps | first placements; top 11 |
| port registers against the mean clock arrival | within 62.5 ps | bank 30.2 ps, ordering partition 14.8 ps, top 14.0 ps | whole sign-off runs |
| levels' mean clock arrival against the slice's | within 20 ps | every level within 11.3 ps of the slice's mean of 586.2 ps at SS (`u_order` -11.3 ps, the top's own registers +0.3 ps) | `make flat-timing` |
| partition port budgets at all four bank places | kept at every place | every group at every place, the least margin 15.0 ps (`u_bank0`'s scan inputs) and 15.5 ps (`u_bank3`'s reset) | `make partition-budgets` |
| clock slew at TT | at most 60 ps | bank 43.3 ps, ordering partition 44.4 ps, top 56.4 ps | whole sign-off runs |
| signal slew | at most 320 ps | every pin within its limit at every level (the top's worst 287.9 ps at SS and 244.6 ps at TT) | whole sign-off runs |
| static IR drop | at most 0.75% in a partition, 1.75% at the top, 2.5% summed | bank 0.21%, ordering partition 0.42%, top 0.77% (VDD) and 1.08% (VSS) fed at the chip's bumps; summed at most 1.11% (`u_bank1`, VSS) (estimates, typical-only SRAM views) | whole sign-off runs; `make ir-levels` |
| SLVT share | at most 35% of cells | bank 3.2%, ordering partition 0.2%, top 24.1% | `make figures` |
| partition utilization (cells and macros over the core) | start at 54% | bank 57.2%, ordering partition 51.1% routed | `make figures` |
| plain channels | at most 12 um | 11.52 um | floorplan |
| outline | 2:1, long side south | 520.704 x 260.352 um, frozen | floorplan |
| cells | about 113,000 placed | 83,211 synthesized; 144,424 placed (top 43,288, bank 21,617 four times, ordering partition 14,668; fill and taps left out) | [runs/synth_first.rst](runs/synth_first.rst); whole sign-off runs |
| DRC and router violations | none | 0 and 0 at every level; the top's deck ran on 535 of its 1,431 windows of about 10 um in three draws | whole sign-off runs; `--only drc --seed 2` and `--seed 3` |
| power, sustained workload at TT | (none) | 167.8 mW for the slice with its partitions, 140.5 mW of it in the partitions | top's whole sign-off run |

Open items and limits:

* The DRC deck samples a fifth of each level's windows. On the top, the
  whole run and two further seeds checked 535 of the 1,431 windows (37.4%),
  all clean; the other 896 were not checked
  ([runs/drc_windows_top30.txt](runs/drc_windows_top30.txt)). The
  partitions were checked in their own runs' samples only.
* The top's global route has little headroom: reading the partitions'
  budgets from the clock tree on, or changes to the scan enable tree before
  placement, made it fail (trials for top 29 and top 30), so the budgets are
  read, and the tree's far leaves and branches mended, in the repair of the
  routed top.
* The partitions' budgets were not tightened where the top leaves them large
  margins (the banks' record and sweep outputs, and most issue inputs); a
  tighter budget changes the partitions' layouts and sign-off
  ([doc/integration.rst](doc/integration.rst), section Partition budgets).
* The layout flow's timing gives a long resistive net about a third of the
  slew that sign-off gives at its far pins, so its own slew figures do not
  show such misses (doc/integration.rst, section Known limits).
* `WAITERS` is 64, the largest allowed value, and the bank synthesizes to
  15,401 cells against the planned 20,000 (doc/plan.rst, section Sizing).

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

Each layout stage has a key with a hash of what it reads, and runs again only
when that content changes (flow/pnr.mk).

`build/` holds every result and is never committed. Run records are in
[runs/](runs/).
