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

The picture shows the routed top (run `signoff-4-top`): the 96 um north strip
with the top's logic, the eight partitions from `u_stage0` (north) to
`u_stage7` (south), and the M7 stripes kept free for the chip. The routed
partition is in `doc/images/emlu_stage_routed.png`.

## Status

The design is **not signed off**.

- The stage partition `emlu_stage` is closed: its whole sign-off run ends
  SIGNOFF PASS (run `route-f-stage`, commit `229597a`). This rests on one
  assumption about the memory view: the turned SRAMs use a run-time copy of
  the kit's abstract whose M4 obstruction stops 0.24 um short of the pin
  edge (see `runs/emlu_stage_backend.rst`). The real memory views must
  provide such a band.
- The top `emlu_top` is routed with its GDS, and every check but the deck has
  run on it (run `signoff-4-top`): SIGNOFF FAIL on hold (-11.9 ps on 15
  scan-input endpoints), with routing (16 M5 markers at the partitions' pins)
  and IR drop (10.6% against 1.5%) open. The deck was not run whole, since it
  takes about seven hours at the top.
- The flat-timing script fails at the top-to-`u_stage0` boundary with figures
  that the top's own sign-off does not show, and is not yet explained.
- The RTL is frozen at commit `2092eb5` (`runs/rtl_freeze.rst`).
- The ECO revision (result bus on the north edge, tighter port budgets) has
  not been started.

Every open item stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named in the last column, recorded in
`runs/runs.csv` and `runs/*.rst`. The partition's come from commit `229597a`,
the top's from commit `682666f` with the partition's signed-off views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, SS, partition | 943 ps | setup +56.3 ps, hold +6.9 ps (sign-off) | route-f-stage |
| clock, SS, top | 943 ps | setup +36.6 ps, hold -11.9 ps (sign-off, partitions by their views) | signoff-4-top |
| throughput | at least 0.98 passes per cycle | 1.00 | bench `test=workload` |
| partition cells | estimate 26,000; synthesized at most 78,000 | 16,006 synthesized, 31,376 placed | route-f-stage |
| top cells | estimate 16,000; synthesized at most 48,000 | 15,475 synthesized, 53,759 placed | signoff-4-top |
| partition utilization | 48% | 45.4% | route-f-stage |
| SLVT share | at most 35% | 0.5% partition, 0.0% top (placed) | `make check-targets` |
| channels | at most 12 um | 4.05 um | `make check-targets` |
| M7 kept for the chip | a third of the tracks | 1,802 of 5,407 blocked | `make check-targets` |
| skew, partition alone | part of the 100 ps | 52.5 ps | route-f-stage |
| skew across the hierarchy | at most 100 ps | 88.3 ps by the top's sign-off; 408 ps by the flat-timing script (unexplained) | signoff-4-top, `make check-flat-timing` |
| port-register skew, top | 5% or 30 ps | 14.8 ps | signoff-4-top |
| static IR drop | 1.5% partition, 1.5% top | 1.25% partition; 10.6% top | route-f-stage, signoff-4-top |
| power (workload) | stated SRAM power included | 59.7 mW partition; 498.8 mW unit | route-f-stage, signoff-4-top |
| latency | 7 per partition, 62 per pass, 4 return | 6, 51, 2 cycles | `make check-latency` |
| coverage | 90% lines and branches | 100%, 100% | CI |
| mutants | 85% of 30, 70% of 20 | top 100%, 95%; partition 96.7%, 100% | CI |
| port budgets | 360 ps in, 380 ps out | met: `parser_ready` and `result_valid` +177 and +176 ps | signoff-2-top |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks and the mutants
on both levels, the partition's flow through placement with its layout
checks, the equivalence proof of the placed partition netlist against the
RTL, the early sign-off runs of both levels and the floorplan check. `make`
alone builds the partition to its routed views. `make signoff`
rebuilds every level from a clean checkout to GDS, runs the sign-off command
at each level and then the project's own checks (outside CI; the top's deck
alone takes about seven hours). `make model` runs the protocol models.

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
