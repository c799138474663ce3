# Bandicoot-EMLU

Bandicoot-EMLU is the folded exact-match lookup unit of one ingress pipe of a
switch ASIC, in ASAP7 at 1.06 GHz. A packet's 384-bit key and 128-bit
metadata pass through eight match stages, one table each, and leave as a
1,088-bit vector with a 72-bit result slot per table. Keys of up to four
segments are looked up in as many passes round the pipeline, and table
writes and cuckoo moves arrive in-band as configuration packets. The unit is
eight identical hardened stage partitions (`emlu_stage`, five SRAMs each)
under a top (`emlu_top`).

![Top level after routing](doc/images/emlu_top_routed.png)

The picture (drawn by `scripts/layout_picture.tcl` from the routed ECO
database of run `two-column-5-top`) shows the 130 um north strip with the top's
logic, the two columns of partitions (`u_stage0` to `u_stage3` running
south on the west, `u_stage4` to `u_stage7` running north on the east), the
south strip where the chain turns, and the M7 stripes kept free for the
chip. The routed partition is in `doc/images/emlu_stage_routed.png`.

## Status

The design is **not signed off**.

- The stage partition `emlu_stage` is closed: its whole sign-off run ends
  SIGNOFF PASS (run `upright-d-stage`), with its five SRAMs upright and the
  kit's own SRAM views.
- The top `emlu_top` (two columns of partitions) is routed with its GDS, and
  its whole sign-off run with the deck (run `signoff-two-column-top`) ends
  SIGNOFF FAIL. Setup and hold pass at every corner in both modes, as do
  clocks, equivalence, crossings, the bench and the partition's level check.
  Open: 92 routing markers at the partitions' chain pins, with 19 LVS shorts
  and 8 deck markers among them; IR drop of 8.91% at the rows between the
  columns, which no M7 strap of this layout crosses (the cure is a strap
  pair over them), and 3.3% at the partitions' terminals under the check's
  one-node load of each partition.
- Flat timing of the whole unit meets setup and hold at every partition
  boundary but not the 100 ps skew across the hierarchy (260.9 ps of spread
  at SS).
- The RTL was frozen at commit `2092eb5`; one change followed, for design
  review S2 (`runs/rtl_freeze.rst`).
- The ECO revision (result bus on the north edge, tighter port budgets) has
  not been started.

Every open item stands in `signoff/pending` with its figure. The sign-off IR
check loads each partition's whole power at one node of its supply pins,
which overstates the drop at the partitions' terminals; `make
check-ir-estimate` gives the drop of the top's grid down to those pins with
the current spread over each partition (`doc/checks.rst`).

## Targets and results

Figures come from the runs named in the last column, recorded in
`runs/runs.csv` and `runs/*.rst`: the partition's whole sign-off run, the
top's whole sign-off run with the partition's views, and the project's own
checks on both routed netlists. The layouts were made by the flow scripts of
commit `52786dd` (the top's floorplan script has changed in a comment since)
and the top's GDS by the merge of commit `613fb64`; the own checks ran at
commit `60b353e`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, SS, partition | 943 ps | setup +88.5 ps, hold +3.1 ps (sign-off) | upright-d-stage |
| clock, SS, top | 943 ps | setup +56.1 ps, hold +13.1 ps (sign-off, partitions by their views) | signoff-two-column-top |
| throughput | at least 0.98 passes per cycle | 1.00 | bench `test=workload` |
| partition cells | estimate 26,000; synthesized at most 52,000 | 16,006 synthesized, 24,881 placed | upright-d-stage |
| top cells | estimate 16,000; synthesized at most 32,000 | 15,485 synthesized, 49,440 placed | signoff-two-column-top |
| partition utilization | 48% | 45.2% | upright-d-stage |
| SLVT share | at most 35% | 0.2% partition, 0.0% top | `make check-targets` |
| channels | at most 12 um | 4.05 um between rows, 8.64 um between columns | `make check-targets` |
| M7 kept for the chip | a third of the tracks | 1,854 of 5,562 blocked; top's wires on 2,524 of the 3,708 left | `make check-targets` |
| skew across the hierarchy | at most 100 ps | 260.9 ps spread at SS, 323.8 ps between joined registers (missed) | `make check-flat-timing` |
| port-register skew, top | 5% or 30 ps | 12.2 ps | signoff-two-column-top |
| static IR drop | 1.5% partition, 1.5% top | 0.54% partition; top 8.91% at the rows between the columns (missed), 3.3% at the partitions' terminals, 0.71% by the estimate of the grid | upright-d-stage, signoff-two-column-top, `make check-ir-estimate` |
| power (workload) | stated SRAM power included | 57.0 mW partition; 476.0 mW unit | upright-d-stage, signoff-two-column-top |
| latency | 7 per partition, 62 per pass, 4 return | 6, 51, 2 cycles | `make check-latency` |
| reset assertion | synchronized before any register | 0 unsynchronized loads | `make check-reset-assertion` |
| scan shift | every chain | 8 chains of 7,869 to 7,919 flops, 0 wrong bits | `make check-scan` |
| coverage | 90% lines and branches | 100%, 100% | CI |
| mutants | 85% of 30, 70% of 20 | top 100%, 95%; partition 96.7%, 100% | CI |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, coverage and
the mutants on both levels, the partition's flow through placement with its
layout checks, the equivalence proof of the placed partition netlist against
the RTL, the early sign-off runs of both levels and the floorplan check. It
took about 15 minutes in a fresh clone. `make` alone builds the partition to
its routed views. `make signoff` rebuilds every level from a clean checkout
to GDS, runs the sign-off command at each level and then the project's own
checks (outside CI; the top's whole run took about two hours and twenty
minutes on ten cores). `make model` runs the protocol models.

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts, as installed on
the build machine, plus the tools listed in `tools/README.rst`, which also
says which tool runs each step. The build folder `build/` starts empty and
can be a link to a cache folder.

## Documents

- `doc/plan.rst`: the design plan, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, vector, entries, hash, ordering and reset
- `doc/protocol.rst`: the arbiter and scoreboard cycle by cycle, and the models
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for the chip team
- `doc/checks.rst`: the project's own checks
- `doc/verification.rst`: the testbench's runs and the mutant results
- `runs/`: the run table, the records of the runs that decided something, and the RTL freeze
- `signoff/reports/`: excerpts of the latest sign-off report of each level
