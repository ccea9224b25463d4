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

![Top level after placement, with the four banks and the ordering partition as blocks](doc/images/amo_slice.png)

The specification is [doc/plan.rst](doc/plan.rst) with the port and register
interface in [doc/interface.rst](doc/interface.rst); the review findings and
what covers them are in [doc/design_review.rst](doc/design_review.rst), and
the hand-off notes in [doc/integration.rst](doc/integration.rst).

## Status

Every unit and all 26 macros are in the RTL at full size, and the testbench
passes on it. Both partitions are signed off: the whole sign-off run gives
SIGNOFF PASS for `amo_bank` and for `amo_order` on their final layouts. The
top is routed with the partitions' views and passes setup and hold there, but
it fails the electrical check and has had no whole sign-off run, so the slice
is not signed off. Figures name the run that gave them; the run records are in
[runs/](runs/), the layout runs in [runs/table.rst](runs/table.rst), and the
recorded sign-off figures in [runs/signoff.csv](runs/signoff.csv).

| target (statement of work) | limit | measured | run |
|---|---|---|---|
| request-to-response latency | at most 10 cycles | 7 | testbench in every sign-off run (RTL of `cad4eeb`) |
| wake round trip | at most 8 cycles | 6 (5 when not delayed) | same |
| four banks interleaved | at least 1,000 per 1,000 cycles | 1,000 | same |
| same-line stream | at least 1,000 per 1,000 cycles | 1,000 | same |
| coverage, lines and branches | at least 90% | 100% and 100% at both partitions | whole sign-off runs |
| mutants caught, all and control | 26 of 30 and 14 of 20 | bank 96.7% and 90%, ordering partition 86.7% and 75%; at the top two survivors, both shown unobservable | same; [runs/mutants_request.rst](runs/mutants_request.rst) |
| setup at SS, 1.25 ns, 5% OCV | slack at least 0 | bank +10.8 ps, ordering partition +52.4 ps, top +62.3 ps on the partitions' views | whole sign-off runs (bank 10, order 7); top slack run |
| hold at SS and FF | slack at least 0 | bank +11.3 ps, ordering partition +14.0 ps, top +9.2 ps on the views | same |
| placed setup slack at every level (placement goal) | no worse than -62 ps | bank +34.7, ordering partition +79.0, top +183.5 ps | first placement; top 1 in the run table |
| port registers against the mean clock arrival | within 62.5 ps | bank 33.9 ps, ordering partition 11.9 ps | whole sign-off runs |
| static IR drop in a partition | at most 0.75% | bank 0.21%, ordering partition 0.40% (estimates, typical-only SRAM views) | same |
| SLVT share | at most 35% of cells | bank 1.6%, ordering partition 0.2%, top 10.9% at placement | final layouts; top 1 |
| partition utilization | start at 54% | bank 54.1% at floorplan, 57.0% routed; ordering partition 51.0% routed | [runs/table.rst](runs/table.rst) |
| plain channels | at most 12 um | 11.52 um | floorplan |
| outline | 2:1, long side south | 520.704 x 260.352 um (not frozen) | floorplan |
| cells | about 113,000 placed | 83,211 synthesized; about 131,000 placed with scan, trees and repair | [runs/synth_first.rst](runs/synth_first.rst) |
| DRC and router violations | none | 0 and 0 at both partitions | whole sign-off runs |

Open items, in the order they block sign-off:

* The top fails the electrical check on the slew of `scan_en` into the
  partitions, and extraction of its routed layout reports 22 nets whose metal
  touches another net, so its whole sign-off run and the flat timing across
  the levels have not run. The pending list in `signoff/pending` holds the top.
* The RTL is not frozen, so the outline is not fixed. The layout runs ask for
  two RTL changes that were not made: a registered enable for the bank's input
  clock gate (its enable comes straight from `issue_valid`, 18 ps from the
  flow's stop at global route), and a record select in the ordering partition
  that pairs the two north banks first.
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
| `make -f flow/pnr.mk pnr` | the layout flow of every level |
| `signoff run signoff/LEVEL.toml` | sign-off of one level |

`build/` holds every result and is never committed. Run records are in
[runs/](runs/).
