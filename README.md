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

![Top level routed (layout top 28): the four banks and the ordering partition as blocks, the issue buses drawn over the south banks, and the request and response pins on the south edge](doc/images/amo_slice.png)

The specification is [doc/plan.rst](doc/plan.rst) with the port and register
interface in [doc/interface.rst](doc/interface.rst); the review findings and
what covers them are in [doc/design_review.rst](doc/design_review.rst), and
the hand-off notes in [doc/integration.rst](doc/integration.rst).

## Status

Every unit and all 26 macros are in the RTL at full size, and the testbench
passes on it. **The RTL is frozen** as of `cad4eeb`: from then on an RTL change
needs a reason from a report, a review or a failing test
([doc/plan.rst](doc/plan.rst), section RTL freeze and outline). The outline
that the partitions at 54% utilization, the 11.52 um channels and the top's
bands give is **520.704 x 260.352 um (135,566 um2)**, a 2:1 rectangle with its
long side south.

**The slice is not signed off.** Both partitions pass their whole sign-off
run (`amo_bank` layout bank 12, `amo_order` order 8). The top `amo_slice`
(layout top 28, [runs/amo_slice_request_pins.rst](runs/amo_slice_request_pins.rst))
routes with no router fault, and its second whole sign-off run passes 27
checks, routing, LVS, DRC (in the windows the deck samples), IR drop, slack
and clocks among them; `levels` failed because that run started together
with the partitions' runs, before they had judged the GDS. One
sign-off item stays open: 19 inputs of the top's scan enable tree are over
the slew limit. The project's own checks add two misses: the top's own
registers are clocked 28.1 ps before the slice's mean (limit 20 ps), and the
top misses three partition budgets (the banks' scan ports, the ordering
partition's responses and one bank's reset). Every miss stands in
[signoff/pending](signoff/pending) with its figure, and the sign-off runs
are in [runs/amo_slice_signoff_top28.rst](runs/amo_slice_signoff_top28.rst). Flat timing
of the assembled slice, with every level's sign-off parasitics, has no
violation in either mode at SS or FF: setup +53.1 ps, hold +12.4 ps at SS
and +4.4 ps at FF. Figures name the run that gave them; the run records are
in [runs/](runs/), the layout runs in [runs/table.rst](runs/table.rst), and
the recorded sign-off figures in [runs/signoff.csv](runs/signoff.csv).

| target (statement of work) | limit | measured | run |
|---|---|---|---|
| request-to-response latency | at most 10 cycles | 7 | testbench in every sign-off run (RTL of `cad4eeb`) |
| wake round trip | at most 8 cycles | 6 (5 when not delayed) | same |
| four banks interleaved | at least 1,000 per 1,000 cycles | 1,000 | same |
| same-line stream | at least 1,000 per 1,000 cycles | 1,000 | same |
| coverage, lines and branches | at least 90% | 100% and 100% at both partitions, 99.5% and 99.2% at the top | whole sign-off runs |
| mutants caught, all and control | 26 of 30 and 14 of 20 | bank 96.7% and 90%, ordering partition 86.7% and 75%, top 96.7% and 95% (layout top 11; the runs on top 28 passed with the same two survivors); two survivors in the request unit shown unobservable | whole sign-off runs; [runs/mutants_request.rst](runs/mutants_request.rst) |
| setup at SS, 1.25 ns, 5% OCV | slack at least 0 | bank +14.4 ps, ordering partition +52.5 ps, top +62.3 ps on the partitions' views; flat +53.1 ps | whole sign-off runs (top 28); flat timing of top 28 |
| hold at SS and FF | slack at least 0 | bank +9.0 ps, ordering partition +13.2 ps, top +4.4 ps; flat +12.4 ps at SS and +4.4 ps at FF | same |
| placed setup slack at every level (placement goal) | no worse than -62 ps | bank +34.7, ordering partition +79.0, top +86.2 ps | first placements; top 11 |
| port registers against the mean clock arrival | within 62.5 ps | bank 30.2 ps, ordering partition 14.8 ps, top 24.9 ps | whole sign-off runs |
| clock slew at TT | at most 60 ps | bank 43.3 ps, ordering partition 44.4 ps, top 57.3 ps | same |
| static IR drop | at most 0.75% in a partition, 1.75% at the top, 2.5% summed | bank 0.21%, ordering partition 0.42%, top 0.79% (VDD) and 1.09% (VSS) fed at the chip's bumps (estimates, typical-only SRAM views) | whole sign-off runs (top 28) |
| SLVT share | at most 35% of cells | bank 3.2%, ordering partition 0.2%, top 21.7% | `make figures` on the final layouts (top 28) |
| partition utilization (cells and macros over the core) | start at 54% | bank 57.2%, ordering partition 51.1% routed | `make figures` |
| plain channels | at most 12 um | 11.52 um | floorplan |
| outline | 2:1, long side south | 520.704 x 260.352 um, frozen | floorplan |
| cells | about 113,000 placed | 83,211 synthesized; 147,928 placed (top 46,792, bank 21,617 four times, ordering partition 14,668; fill and taps left out) | [runs/synth_first.rst](runs/synth_first.rst); `make figures` on the final layouts (top 28) |
| DRC and router violations | none | 0 and 0 at both partitions; top 0 DRC markers in the 287 of 1,431 windows that the deck sampled, 0 router violations, 0 shorts | whole sign-off runs (top 28) |

Open items, in the order they block sign-off:

* The top's scan enable tree: 19 register scan enables in the south strip
  see up to 951 ps of slew against 320 ps. The tree is split by load count
  over the whole strip. A tree built apart over the strip, the channels and
  the band, each net within its driver's reach, met the limit on layout
  top 11's floorplan, but made global routing fail on the current one, where
  the request pins stand east of the reissue pins
  ([runs/amo_slice_request_pins.rst](runs/amo_slice_request_pins.rst)).
* The clock balance across levels: in flat timing every partition's mean
  clock arrival lies within 8.4 ps of the slice's mean, but the top's own
  registers are 28.1 ps early (limit 20 ps). The repair of the routed top
  delays the partitions' clocks to the slice's mean; the same balance at the
  tree, which would also move the top's registers, belongs to the tree
  changes that failed global route.
* The partition budgets (`make partition-budgets`, and
  [doc/integration.rst](doc/integration.rst), section Partition budgets): the
  banks' scan ports, the ordering partition's responses and `u_bank1`'s
  reset miss at the routed top. The issue, record, reissue, event and sweep
  budgets hold at all five places.
* The top's global route has little headroom: on layout top 28 it exceeds
  the derated capacity on 511 gcell edges by 587 tracks, though every edge
  keeps free tracks, and small changes in the trees or the grid have tipped
  it into failure.

* `WAITERS` is 64, the largest allowed value, and the bank synthesizes to
  15,401 cells against the planned 20,000 (doc/plan.rst, section Sizing).
* The DRC deck samples 287 of the top's 1,431 windows of 10 um, a fifth;
  the other windows were not checked. Runs with further seeds (`signoff run
  --only drc --seed N`) were left until the top passes.
* Release 1.0 was not made: it needs a whole sign-off run with nothing open.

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
| `make signoff` | `make layout`, the whole sign-off run of each level (partitions first) and the project's own checks of the layout |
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

Each layout stage has a key with a hash of what it reads, and runs again only
when that content changes (flow/pnr.mk).

`build/` holds every result and is never committed. Run records are in
[runs/](runs/).
