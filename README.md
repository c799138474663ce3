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

The picture (drawn by `scripts/routed_picture.tcl` from the base top's routed
repair database, whose content is the same in the release run's build and in
run `closure-2-top`) shows the 130 um north strip with the top's own cells
and wires, the two columns of partitions as their abstracts (`u_stage0` to
`u_stage3` running south on the west, `u_stage4` to `u_stage7` running north
on the east), the south strip where the chain turns, and the M7 stripes kept
free for the chip. The ECO revision, with the result bus on the east half of
the north edge, is in `doc/images/emlu_top_eco_routed.png`; the routed
partition is in `doc/images/emlu_stage_routed.png`, and both placed layouts
beside them.

## Status

Release 1.0 is tagged `v1.0`. Its figures come from the release run
`release-1.0` (`runs/release.rst`): one `make signoff` from a clean checkout
of commit `f08e679`, which rebuilt every level to GDS and ran the sign-off
command's whole run, with the deck, at each level. The partition passed, and
both tops ended SIGNOFF FAIL on `ir` alone: that commit had no pending row
for the top's IR yet, and its power configuration gave the straps at the
die's edges no feed point, so the top's cells in the west margin read 1.57%.

Later whole runs on the same layouts (`runs/closure.rst`, Whole runs with
feed points on every strap) give the present state. The commits since the
release change no RTL, constraint or layout script. They add feed points on
the edge straps (`6b6639b`), the partition testbench, the IR profile and the
records.

| Level | Verdict | Open |
|---|---|---|
| partition `emlu_stage` | **SIGNOFF PASS** (`closure-3-stage`, commit `95d0608`; also `release-1.0-stage`) | nothing |
| base top `emlu_top` | **SIGNOFF OPEN**, not signed off (`closure-3-top`, commit `bd4d012`) | `ir` alone, on its `tool:` rows |
| ECO revision `emlu_top_eco` | **SIGNOFF OPEN**, not signed off (`closure-3-eco`, commit `bd4d012`) | `ir` alone, on its `tool:` rows; the port budget row below |

Neither top is signed off. Their IR drop reads 3.37% on VDD and 3.41% on
VSS against 1.5%, on one grid that both revisions share. The eight worst
nodes of each net are the partitions' terminals, where the sign-off check
loads each whole partition at one node, and most of that drop lies along the
last 5 um of the partition's pins (the partition's own run reads 0.53%). The
worst other node, 1.52% on VSS in the north strip's first row, sits on a hump
of drop around a terminal's column, where the two straps beside the terminal
carry up to 5 mA and the partition's other straps about 0.1 mA (`make
ir-profile`). These stand in `signoff/pending` as `tool:` rows with that
evidence, and `make check-ir-estimate` (0.66% on each rail), which spreads
each partition's current over its area, stands in for them. With the
partitions' load set to 1 uW (run `ir-top-cells`), the top's own cells read
1.20% at worst, in the south strip's top row. No check adds the partitions'
spread current to that figure; a rough sum by hand gives about 1.4% there,
with little margin, which is a weakness of this evidence (`runs/closure.rst`).

Also in `signoff/pending`: the sign-off's sdc check does not hold the
ECO revision to its named port budgets (it passed the revision with the
base's 360/380 ps SDCs, twice with its version 1.6d, runs `sdc-retest-1.6d`
and `sdc-retest-2`). That row is marked `tool:`, and `make
check-eco-budgets`, which CI runs, stands in for it.

Closed: every other check of the whole runs, among them setup and
hold at every corner in both modes, LVS, the deck, routing with no marker,
the partitions' levels check, the frozen check of the ECO revision, the
outline goals and the mutants. The project's own checks all pass on the release build (reset, latency, scan shift, targets, flat timing in both modes at SS and FF, the IR estimate, hold counts, and the ECO revision's cell count, clock comparison, equivalence and budgets; `runs/release.rst`), and again on the main build of the same layouts at commit `9348047` (run `checks-closure-3`), and the partition testbench passes on the partition's synthesized and routed netlists at `d4ebd78` (`make gatesim-stage-bench`).

The flat-timing check measures the skew between joined registers without
the clock uncertainty that the timer's report adds, leaves the clock gates'
enable checks to the setup and hold figures, and judges the arrival spread on
underated arrivals (`doc/checks.rst`, Flat timing).

The RTL was frozen at commit `2092eb5`; one change followed, for design
review S2 (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from the release run (`runs/release.rst`, commit `f08e679`) and
the project's checks that `make signoff` ran after it on the same build,
unless the last column names another run. The whole runs `closure-3-stage`,
`closure-3-top` and `closure-3-eco` gave the same timing, power, IR and
outline figures on the same layouts. Those runs are recorded in
`runs/runs.csv` and `runs/signoff.csv`.

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| clock, partition | 943 ps | setup +83.6 ps, hold +13.6 ps | same partition | release-1.0-stage |
| clock, top | 943 ps | setup +137.2 ps (SS), hold +13.3 ps (FF), both modes (partitions by their views) | setup +82.1 ps (SS), hold +13.3 ps (FF), both modes | release-1.0-top, release-1.0-eco |
| flat timing | 0 ps | setup +83.0 ps, hold +7.2 ps (shift, FF); hold inside each partition 13.6 ps (FF) | not run on the revision | `make check-flat-timing` |
| skew across the hierarchy | at most 100 ps | 87.1 ps between joined registers (SS, hold), 78.9 ps arrival spread (SS) | within 0.6 ps of the base | `make check-flat-timing`, `make check-eco-clock` |
| port budgets | 360 ps in, 380 ps out (base); 470 ps in, 500 ps out (ECO) | met (sdc, slack) | met (slack); budgets in both SDCs | release runs, `make check-eco-budgets` |
| throughput | at least 0.98 passes per cycle | 1.00 | 1.00 | bench `test=workload` |
| partition cells | estimate 26,000; synthesized at most 52,000 | 16,006 synthesized, 24,570 placed | same partition | release-1.0-stage |
| top cells | estimate 16,000; synthesized at most 32,000 | 15,476 synthesized, 39,457 placed | 15,476 synthesized (the base's netlist), 39,547 placed | release-1.0-top |
| partition utilization | 48% | 48.4% of the core, die 21,746 um² (goal at most 22,100) | same partition | release-1.0-stage, `make check-targets` |
| top outline | at most 256,000 um², height over width 1.8 to 2.2 | 250,178 um², 1.97 | same outline | release-1.0-top, release-1.0-eco |
| SLVT share | at most 35% | 1.0% partition, 0.0% top | | `make check-targets` |
| channels | at most 12 um between neighbouring partitions | 4.05 um in a column, 8.64 um between the columns | same | `make check-targets` |
| M7 kept for the chip | a third of the tracks | 1,854 of 5,562 blocked; top's wires on 2,394 of the 3,708 left | | `make check-targets` |
| port-register skew, top | 5% or 30 ps | 12.3 ps | 11.7 ps | release-1.0-top, release-1.0-eco |
| static IR drop | 1.5% partition, 1.5% top | 0.53% partition; top **3.41%** at a terminal, 1.52% elsewhere (open, see Status); 0.66% on each rail by the estimate | 3.41% (the base's grid) | closure-3 runs, `make ir-profile`, `make check-ir-estimate` |
| power (workload) | stated SRAM power included | 56.9 mW partition; 473.7 mW unit | 473.7 mW unit | release runs |
| hold buffers | as few as the causes allow | 2,769 partition (4,265 before), 9,858 top (20,097 before) | | `make check-hold-count` |
| ECO changes | under 15% of the top's cells; no flop or clock cell | | 8.02% (3,166 of 39,465: 90 added, 2,680 moved, 396 resized); no flop, clock cell or partition changed | `make check-eco-cells` |
| ECO clock | within 5 ps of the base, SS and FF | | 390 clock cells, none differ; register mean +0.6 ps (SS), +0.4 ps (FF) | `make check-eco-clock` |
| ECO equivalence | netlist equal to the frozen RTL | | EQUIVALENT | `make equiv-eco`, release-1.0-eco (equiv, rtl) |
| latency | 7 per partition, 62 per pass, 4 return | 6, 51, 2 cycles | unchanged logic | `make check-latency` |
| reset assertion | synchronized before any register | 0 unsynchronized loads | unchanged logic | `make check-reset-assertion` |
| scan shift | every chain | 8 chains of 7,869 to 7,919 flops, 0 wrong bits | unchanged chains | `make check-scan` |
| coverage | 90% lines and branches | 100%, 100% | same RTL | release runs, CI |
| mutants | 85% of 30, 70% of 20 | partition 100%, 100% with its own testbench (96.7%, 100% by the top's bench alone, which binds at a release); top 100%, 95% (the survivor is listed in `doc/verification.rst`) | same RTL | closure-3-stage, closure-3-top |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, coverage and
the mutants on both levels (the partition's with its own testbench too), the partition's flow through placement with its
layout checks, the equivalence proof of the placed partition netlist against
the RTL, the early sign-off runs of both levels, the floorplan check and the
ECO revision's port budgets in its constraints. It took about 12 minutes in
a fresh clone of commit `d5a90cb`. The ECO revision's other checks (cell count, clock
comparison, equivalence, sign-off) need the routed base top, about 20
minutes of layout beyond CI's aim of 20 minutes, so they run in `make
signoff`. `make` alone builds every level to GDS and the hand-off views
(`make handoff`, see `doc/integration.rst`). `make eco-revision` makes the
ECO revision from the base top's final database. `make signoff` rebuilds
every level from a clean checkout to GDS, runs the sign-off command's whole
run at the partition, then at the base top and the ECO revision side by
side, each with `--record`, and then the project's own checks and the
hand-off views (outside CI; about four hours on this machine's 15 cores,
`runs/release.rst`). `make model` runs the protocol models.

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
- `doc/integration.rst`: notes for the chip team and the hand-off views
- `doc/eco.rst`: the ECO revision, its pin plan and its limits
- `doc/checks.rst`: the project's own checks
- `doc/verification.rst`: the testbench's runs and the mutant results
- `runs/`: the run table, the records of the runs that decided something, and the RTL freeze
- `signoff/reports/`: excerpts of the latest sign-off report of each level
