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
repair database of the release run `release-1.1`) shows the 130 um north
strip with the top's own cells and wires, the two columns of partitions as
their abstracts (`u_stage0` to `u_stage3` running south on the west,
`u_stage4` to `u_stage7` running north on the east), the south strip where
the chain turns, and the M7 stripes kept free for the chip. The supply grid
is left out.

![North strip after routing, cells by module](doc/images/emlu_top_north_routed.png)

The second picture (`scripts/module_picture.py`, same database) zooms on the
north strip and draws the top's own cells in the colour of their module: the
input link (green) and the decoder (yellow) at the west edge, the arbiter
(red) along the strip's first rows in front of `u_stage0`, the scoreboard
(orange) beside it, the return path's south and landing registers (violet)
above `u_stage7`, and the output register (blue) under the east half of the
north edge; repeaters, hold and clock buffers are grey. The placed top,
drawn the same way, is `doc/images/emlu_top_place.png`. The ECO revision,
with the result bus on the east half of the north edge, is in
`doc/images/emlu_top_eco_routed.png`; the routed partition is in
`doc/images/emlu_stage_routed.png`, and its placed layout beside it.

## Status

Release 1.1 is tagged `v1.1` on commit `11efcf2`. Its figures come from the
release run `release-1.1` (`runs/release_1_1.rst`): one `make signoff` from
a clean checkout of that commit with an empty build folder, which rebuilt
every level to GDS, ran the sign-off command's whole run with the deck at
each level, the top's ir check on its own cells alone, and the project's own
checks. Release 1.0 (`v1.0`, `runs/release.rst`) stays as it was recorded.

| Level | Verdict | Open |
|---|---|---|
| partition `emlu_stage` | **SIGNOFF PASS** (`release-1.1-stage`) | nothing |
| base top `emlu_top` | **SIGNOFF OPEN**, not signed off (`release-1.1-top`) | `ir` alone, on its `tool:` rows |
| ECO revision `emlu_top_eco` | **SIGNOFF OPEN**, not signed off (`release-1.1-eco`) | `ir` alone, on its `tool:` rows; the port budget row below |

Neither top is signed off. Their IR drop reads 3.36% on VDD and 3.41% on
VSS against 1.5%, at the partitions' terminals: the sign-off check loads
each whole partition at one node, and most of that drop lies along the last
microns of the partition's own pins (the partition's own run reads 0.53%).
With the mesh below, the worst other nodes read 0.70% on VDD and 1.01% on
VSS, both on humps centred on a terminal's column, where the two straps
beside the terminal carry 3.4 to 5.8 mA and the partition's other straps
0.05 to 0.08 mA (`make ir-profile` on the release run). These stand in
`signoff/pending` as `tool:` rows.

`make check-ir-budget` stands in for them. It adds the top's own cells'
drop, from the sign-off ir check with every partition at 1 uW (`make
ir-top-cells`: 0.43% VDD, 0.46% VSS), to the drop of the partitions'
current spread over their area (`make check-ir-estimate`: 0.66% on each
rail), and passes at 1.09% on VDD and 1.12% on VSS against 1.5%. On the
release 1.0 grid the same check fails (1.61% and 1.86%): there the top's
own cells read 1.20%, because the chain repeaters in the south strip's top
rows sent their current along the 18 nm rails to M7 stacks up to 9.78 um
apart. The top's grid now has an M5/M6 mesh in the strips and the rows
between the columns (`doc/plan.rst`, Power; `runs/power_grid.rst`).

Also open, as `tool:` rows in `signoff/pending`:

- The sign-off's sdc check does not hold the ECO revision to its named port
  budgets: it passes the revision with the base's 360/380 ps SDCs (runs
  `sdc-retest-1.6d`, `sdc-retest-2` and `sdc-retest-3`, version 1.6d, the
  last on this release's layout). `make check-eco-budgets`, which CI runs,
  stands in.
- The deck does not reach every window: on a large die the drc check runs
  on a fifth of the 10 um windows, drawn with a weight for those that hold
  more wires. The partition's whole run and 16 seeds checked 174 of its
  234 windows (those left lie over the SRAMs), and the top's whole run and
  one seed 775 of its 2,556 (those left lie mostly over the partitions).
  Every run found no marker beyond the stock classes. `make check-drc-windows` lists the windows each run checked.

Weaknesses of the evidence, written down and not counted as passes: the
budget check adds the two worst drops, which lie in different places, so it
is safe but not the real figure; the estimate models the partitions' current
on the top's M7 straps and their M6 pins, not the partition's own grid; each
M2-M7 stack of the top's grid has a single V5 cut (1.4 mV at the hottest
crossing on the release 1.0 grid), which the mesh only bypasses.

Closed: every other check of the whole runs, among them setup and hold at
every corner in both modes, LVS, routing with no marker, the partitions'
levels check, the frozen check of the ECO revision, the outline goals and
the mutants. The project's own checks all pass on the release build: reset, latency,
scan shift, targets, flat timing in both modes at SS and FF, the IR budget,
hold counts, the ECO revision's cell count, clock comparison, equivalence
and budgets, and the partition testbench on the partition's netlists
(`runs/release_1_1.rst`).

The flat-timing check measures the skew between joined registers without
the clock uncertainty that the timer's report adds, leaves the clock gates'
enable checks to the setup and hold figures, and judges the arrival spread on
underated arrivals (`doc/checks.rst`, Flat timing).

The RTL was frozen at commit `2092eb5`; one change followed, for design
review S2 (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from the release run `release-1.1` (`runs/release_1_1.rst`,
commit `11efcf2`) and the project's checks that `make signoff` ran in it,
unless the last column names another run. The runs are recorded in
`runs/runs.csv` and `runs/signoff.csv`.

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| clock, partition | 943 ps | setup +83.6 ps, hold +13.6 ps | same partition | release-1.1-stage |
| clock, top | 943 ps | setup +115.6 ps (SS), hold +13.8 ps (FF), both modes (partitions by their views) | setup +60.1 ps (SS), hold +13.8 ps (FF), both modes | release-1.1-top, release-1.1-eco |
| flat timing | 0 ps | setup +74.7 ps (func, SS), hold +13.6 ps (FF); hold inside each partition 13.6 ps (FF) | not run on the revision | `make check-flat-timing` |
| skew across the hierarchy | at most 100 ps | 86.0 ps between joined registers (SS, hold), 82.6 ps arrival spread (SS) | within 0.5 ps of the base | `make check-flat-timing`, `make check-eco-clock` |
| port budgets | 360 ps in, 380 ps out (base); 470 ps in, 500 ps out (ECO) | met (sdc, slack) | met (slack); budgets in both SDCs | release runs, `make check-eco-budgets` |
| throughput | at least 0.98 passes per cycle | 1.00 | 1.00 | bench `test=workload` |
| partition cells | estimate 26,000; synthesized at most 52,000 | 16,006 synthesized, 24,570 placed | same partition | release-1.1-stage |
| top cells | estimate 16,000; synthesized at most 32,000 | 15,476 synthesized, 40,673 placed | 15,476 synthesized (the base's netlist), 41,004 placed | release-1.1-top, release-1.1-eco |
| partition utilization | 48% | 48.4% of the core, die 21,746 um² (goal at most 22,100) | same partition | release-1.1-stage, `make check-targets` |
| top outline | at most 256,000 um², height over width 1.8 to 2.2 | 250,178 um², 1.97 | same outline | release-1.1-top, release-1.1-eco |
| SLVT share | at most 35% | 1.0% partition, 0.0% top | | `make check-targets` |
| channels | at most 12 um between neighbouring partitions | 4.05 um in a column, 8.64 um between the columns | same | `make check-targets` |
| M7 kept for the chip | a third of the tracks | 1,854 of 5,562 blocked; top's wires on 2,475 of the 3,708 left, none on the reserve | | `make check-targets` |
| port-register skew, top | 5% or 30 ps | 16.6 ps | 16.7 ps | release-1.1-top, release-1.1-eco |
| static IR drop | 1.5% partition, 1.5% top | 0.53% partition; top **3.41%** at a terminal (open, see Status), 1.01% at the worst other node; 1.09% VDD, 1.12% VSS by the budget check (top's own cells 0.43%, 0.46%) | same grid and figures | release-1.1 runs, `make ir-profile`, `make check-ir-budget` |
| power (workload) | stated SRAM power included | 56.9 mW partition; 474.1 mW unit | 474.0 mW unit | release-1.1 runs |
| hold buffers | as few as the causes allow | 2,769 partition (4,265 before), 10,778 top (9,858 in release 1.0, 20,097 before) | | `make check-hold-count` |
| ECO changes | under 15% of the top's cells; no flop or clock cell | | 8.52% (3,467 of 40,681: 331 added, 2,519 moved, 617 resized); no flop, clock cell or partition changed | `make check-eco-cells` |
| ECO clock | within 5 ps of the base, SS and FF | | 397 clock cells, none differ; register mean +0.2 ps (SS), +0.1 ps (FF) | `make check-eco-clock` |
| ECO equivalence | netlist equal to the frozen RTL | | EQUIVALENT | `make equiv-eco`, release-1.1-eco (equiv, rtl) |
| latency | 7 per partition, 62 per pass, 4 return | 6, 51, 2 cycles | unchanged logic | `make check-latency` |
| reset assertion | synchronized before any register | 0 unsynchronized loads | unchanged logic | `make check-reset-assertion` |
| scan shift | every chain | 8 chains of 7,869 to 7,919 flops, 0 wrong bits | unchanged chains | `make check-scan` |
| coverage | 90% lines and branches | 100%, 100% | same RTL | release-1.1 runs |
| mutants | 85% of 30, 70% of 20 | partition 100%, 100% with its own testbench; top 100%, 95% (the survivor is listed in `doc/verification.rst`) | same RTL | release-1.1-stage, release-1.1-top |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, coverage and
the mutants on both levels (the partition's with its own testbench too), the partition's flow through placement with its
layout checks, the equivalence proof of the placed partition netlist against
the RTL, the early sign-off runs of both levels, the floorplan check and the
ECO revision's port budgets in its constraints. It passed ("6 passed, 0
failed") in a fresh clone of commit `b12dc97` with an empty home folder. The ECO revision's other checks (cell count, clock
comparison, equivalence, sign-off) need the routed base top, about 20
minutes of layout beyond CI's aim of 20 minutes, so they run in `make
signoff`. `make` alone builds every level to GDS and the hand-off views
(`make handoff`, see `doc/integration.rst`). `make eco-revision` makes the
ECO revision from the base top's final database. `make signoff` rebuilds
every level from a clean checkout to GDS, runs the sign-off command's whole
run at the partition, then at the base top and the ECO revision side by
side, each with `--record`, with the top's ir check on its own cells alone
(`make ir-top-cells`) beside them, and then the project's own checks, among
them `make check-ir-budget`, and the hand-off views (outside CI; 2 h 55 min
on this machine's 15 cores in run `release-1.1`). `make drc-seed-stage-N`
and `make drc-seed-top-N` run the deck alone with another draw of windows,
and `make check-drc-windows` lists the windows that those runs and the
whole runs checked (`doc/checks.rst`, Deck coverage). `make model` runs the protocol models.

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
