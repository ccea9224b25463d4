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

![Top level routed (layout top 11): the four banks and the ordering partition as blocks, and the issue bus drawn over the south banks](doc/images/amo_slice.png)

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

Both partitions are signed off on the current flow: the whole sign-off run
gives SIGNOFF PASS for `amo_bank` (layout bank 12) and for `amo_order`
(order 8). The top `amo_slice` reaches GDS with both partitions merged in
(layout top 11), and its whole sign-off run fails: 22 checks pass, `levels`
among them, and routing, LVS, DRC, electrical, slack (one hold path) and IR
drop miss. Its misses
stand in [signoff/pending](signoff/pending) with their figures, and in
[runs/amo_slice_signoff.rst](runs/amo_slice_signoff.rst). Flat timing of the
assembled slice has run in both modes at SS and FF: setup +90.0 ps at SS,
hold +21.5 ps at SS and -2.4 ps at FF on one scan path, in both modes. Figures
name the run that gave them; the run records are in [runs/](runs/), the
layout runs in [runs/table.rst](runs/table.rst), and the recorded sign-off
figures in [runs/signoff.csv](runs/signoff.csv).

| target (statement of work) | limit | measured | run |
|---|---|---|---|
| request-to-response latency | at most 10 cycles | 7 | testbench in every sign-off run (RTL of `cad4eeb`) |
| wake round trip | at most 8 cycles | 6 (5 when not delayed) | same |
| four banks interleaved | at least 1,000 per 1,000 cycles | 1,000 | same |
| same-line stream | at least 1,000 per 1,000 cycles | 1,000 | same |
| coverage, lines and branches | at least 90% | 100% and 100% at both partitions, 99.5% and 99.2% at the top | whole sign-off runs |
| mutants caught, all and control | 26 of 30 and 14 of 20 | bank 96.7% and 90%, ordering partition 86.7% and 75%, top 96.7% and 95%; two survivors in the request unit shown unobservable | whole sign-off runs; [runs/mutants_request.rst](runs/mutants_request.rst) |
| setup at SS, 1.25 ns, 5% OCV | slack at least 0 | bank +14.4 ps, ordering partition +52.5 ps, top +82.1 ps on the partitions' views; flat +90.0 ps | whole sign-off runs |
| hold at SS and FF | slack at least 0 | bank +9.0 ps, ordering partition +13.2 ps, top -2.5 ps at FF on one scan path (flat -2.4 ps) | same |
| placed setup slack at every level (placement goal) | no worse than -62 ps | bank +34.7, ordering partition +79.0, top +86.2 ps | first placements; top 11 |
| port registers against the mean clock arrival | within 62.5 ps | bank 30.2 ps, ordering partition 14.8 ps, top 24.9 ps | whole sign-off runs |
| clock slew at TT | at most 60 ps | bank 43.3 ps, ordering partition 44.4 ps, top 57.3 ps | same |
| static IR drop | at most 0.75% in a partition, 1.75% at the top | bank 0.21%, ordering partition 0.42%, top 2.46% (VDD) and 2.36% (VSS) at `u_bank0` (estimates, typical-only SRAM views) | same |
| SLVT share | at most 35% of cells | bank 3.2%, ordering partition 0.2%, top 24.0% | `make figures` on the final layouts |
| partition utilization (cells and macros over the core) | start at 54% | bank 57.2%, ordering partition 51.1% routed | `make figures` |
| plain channels | at most 12 um | 11.52 um | floorplan |
| outline | 2:1, long side south | 520.704 x 260.352 um, frozen | floorplan |
| cells | about 113,000 placed | 83,211 synthesized; 146,860 placed (top 45,724, bank 21,617 four times, ordering partition 14,668; fill and taps left out) | [runs/synth_first.rst](runs/synth_first.rst); `make figures` on the final layouts |
| DRC and router violations | none | 0 and 0 at both partitions; top 41 DRC markers in 287 of 1,431 windows sampled, 301 router rule violations, 95 shorts | whole sign-off runs |

Open items, in the order they block sign-off:

* The top's routing: sign-off counts 301 rule violations, 241 of them at
  the west edge of the issue multiplexer's region, where about 700 issue nets
  leave it westwards and the request data comes in, and sign-off's LVS finds
  95 shorts there. Placement changes at that edge (padding, a lane free of
  cells) failed at global route, and a reroute of the nets at the markers
  made it worse ([runs/amo_slice_route.rst](runs/amo_slice_route.rst)). The
  lasting cure is likely separate west and east issue multiplexers, an RTL
  change that this report gives the reason for.
* The top's static IR drop is 2.46% against 1.75%, at `u_bank0`: the top's
  mesh needs more straps or more joins to the partitions' M6 pins.
* Eight inputs of the top's scan enable tree see up to 453 ps of slew against
  320 ps.
* One scan path of `u_request` misses hold by 2.5 ps at FF (flat timing
  -2.4 ps), after the last reroute of the repair stage.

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
| `make signoff` | `make layout`, the whole sign-off run of each level (partitions first) and the project's own checks of the layout |
| `make signoff-LEVEL` | the whole sign-off run of one level, into `build/signoff/LEVEL` |
| `make views-LEVEL` | GDS, LEF, Liberty of three corners, netlist, SPEF, SDC and pin order of one level |
| `make flat-timing` | flat timing of the slice with every level's parasitics, `func` and `shift` at SS and FF |
| `make scan-shift-LEVEL` | the scan shift simulation of the routed netlist through every chain of a level |
| `make figures-LEVEL` | SLVT share, utilization over the core, and clock spread of a routed level |
| `make reset-xcheck` | the four-state reset simulation |
| `make check-floorplan-LEVEL`, `make pin-order-cases` and the other `*-cases` targets | the project's own checks, and their bad inputs on which each must fail |

Each layout stage has a key with a hash of what it reads, and runs again only
when that content changes (flow/pnr.mk).

`build/` holds every result and is never committed. Run records are in
[runs/](runs/).
