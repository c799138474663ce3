# Bandicoot-EMLU

Bandicoot-EMLU is the folded exact-match lookup unit of one ingress pipe of a
switch ASIC, in ASAP7. A packet's 384-bit key and 128-bit metadata pass
through eight match stages, one table each, and leave as a 1,088-bit vector
with a 72-bit result slot per table. Keys of up to four segments are looked
up in as many passes round the pipeline, and table writes and cuckoo moves
arrive in-band as configuration packets. The unit is eight identical
hardened stage partitions (`emlu_stage`, five SRAMs each) under a top
(`emlu_top`). The same RTL is closed at two speed grades: 1.06 GHz (943 ps
at SS), released as 1.1, and 1.15 GHz (869 ps at SS), released as 1.2. Each
grade has a base top and an ECO revision
(`emlu_top_eco`) that moves the result bus to the north edge.

![Top level after routing](doc/images/emlu_top_routed.png)

The picture (drawn by `scripts/routed_picture.tcl` from the 1.06 GHz base
top's routed repair database of the release run `release-1.1`) shows the
130 um north strip with the top's own cells and wires, the two columns of
partitions as their abstracts (`u_stage0` to `u_stage3` running south on the
west, `u_stage4` to `u_stage7` running north on the east), the south strip
where the chain turns, and the M7 stripes kept free for the chip. The supply
grid is left out. The 1.15 GHz top looks the same at this scale.

![North strip after routing, cells by module](doc/images/emlu_top_north_routed.png)

The second picture (`scripts/module_picture.py`, same database) zooms on the
north strip and draws the top's own cells in the colour of their module: the
input link (green) and the decoder (yellow) at the west edge, the arbiter
(red) along the strip's first rows in front of `u_stage0`, the scoreboard
(orange) beside it, the return path's south and landing registers (violet)
above `u_stage7`, and the output register (blue) under the east half of the
north edge; repeaters, hold and clock buffers are grey. The same strip at
1.15 GHz, from the grade's routed top (run `grade-1150-b`), is
`doc/images/emlu_top_1150_north_routed.png`: its return registers and
scoreboard are placed differently. The placed top is
`doc/images/emlu_top_place.png`. The ECO revision is in
`doc/images/emlu_top_eco_routed.png`; the routed partition is in
`doc/images/emlu_stage_routed.png`, and its placed layout beside it.

## Status

Release 1.2 is tagged `v1.2` on commit `52a299a`, release 1.1 `v1.1` on
`11efcf2`, and release 1.0 `v1.0` on `bd4d012`. Release 1.1's figures come
from the release run `release-1.1` (`runs/release_1_1.rst`): one `make signoff` from a clean checkout of that
commit with an empty build folder, which rebuilt every level to GDS, ran the
sign-off command's whole run with the deck at each level, the top's ir check
on its own cells alone, and the project's own checks.

Release 1.2's figures come from the release run `release-1.2`
(`runs/release_1_2.rst`): one `make signoff` from a clean checkout of
`52a299a` with an empty build folder, which rebuilt the 1.06 GHz routed DEFs
and found them identical by content (MD5) to release 1.1's, then built the
1.15 GHz grade to GDS, ran the sign-off command's whole run with the deck
at each of its levels, the top's ir check on its own cells alone, and the
project's own checks at the grade. Two earlier starts did not make the
release (`runs/release_1_2.rst`, Attempts).

After release 1.2 the documents and one testbench run changed, and no RTL,
constraint or layout. The top testbench's `reset_edge` run now holds `rst_n`
low for at least 100 ps, the least low time that the interface states
(`runs/reset_pulse.rst`). The bench passes 16 of 16 runs with it at both
grades (runs `bench-reset-pulse`, `bench-reset-pulse-1150`), and CI ran the
lock, bench, coverage and mutant checks on the new commit. The release runs
were not repeated. Their tags hold the old testbench, which no longer matches
the locked copy, so the sign-off command's lock check fails on them now.

| Level | 1.06 GHz (run `release-1.1`) | 1.15 GHz (run `release-1.2`) |
|---|---|---|
| partition | **SIGNOFF PASS** | **SIGNOFF PASS** |
| base top | **SIGNOFF OPEN**, not signed off: `ir` alone, on its `tool:` rows | **SIGNOFF OPEN**, not signed off: `ir` alone, on its `tool:` rows |
| ECO revision | **SIGNOFF OPEN**, not signed off: `ir` alone, on its `tool:` rows | **SIGNOFF OPEN**, not signed off: `ir` alone, on its `tool:` rows |

No top is signed off at either grade. At 1.06 GHz the IR drop reads 3.36%
on VDD and 3.41% on VSS at the partitions' terminals against 1.5%: the
sign-off check loads each whole partition at one node, and most of that
drop lies along the last microns of the partition's own pins (the
partition's own run reads 0.53% at 1.06 GHz and 0.44% at 1.15 GHz). At
1.15 GHz it reads 3.53% on VDD and 3.58% on VSS, again at the terminals
(runs `release-1.2-top` and `release-1.2-eco`). These stand in
`signoff/pending` as `tool:` rows. `make check-ir-budget` stands in for them: it adds the top's own cells' drop, from the sign-off ir
check with every partition at 1 uW (`make ir-top-cells`), to the drop of the
partitions' current spread over their area (`make check-ir-estimate`). It
passes at both grades:

| Grade | Top's own cells (VDD, VSS) | Partitions spread | Sum (VDD, VSS) | Runs |
|---|---|---|---|---|
| 1.06 GHz | 0.43%, 0.46% | 0.66% (56.88 mW each) | 1.09%, 1.12% | `release-1.1` |
| 1.15 GHz | 0.41%, 0.42% | 0.69% (59.63 mW each) | 1.10%, 1.11% | `release-1.2` |

The top's grid is an M5/M6 mesh in the strips and the rows between the
columns under M7 straps (`doc/plan.rst`, Power; `runs/power_grid.rst`).

Also open, as `tool:` rows in `signoff/pending`:

- The sign-off's sdc check does not hold the ECO revision to its named port
  budgets: it passes the revision with the base's 360/380 ps SDCs (runs
  `sdc-retest-1.6d`, `sdc-retest-2` and `sdc-retest-3`, version 1.6d, and
  `sdc-retest-1150` on the 1.15 GHz revision). `make check-eco-budgets`,
  which CI runs, stands in. The 1.15 GHz revision uses the same SDCs.
- The deck does not reach every window: on a large die the drc check runs
  on a fifth of the 10 um windows, drawn with a weight for those that hold
  more wires. At 1.06 GHz the partition's whole run and 16 seeds checked 174
  of its 234 windows (those left lie over the SRAMs), and the top's whole
  run and one seed 775 of its 2,556. At 1.15 GHz only single draws were
  checked: the partition's whole run (47 windows) and each top's whole-run
  draw (512 of 2,556), in `release-1.2`. Every run found no marker beyond the stock classes. `make
  check-drc-windows` lists the windows each run checked.

Weaknesses of the evidence, written down and not counted as passes:

- The budget check adds the two worst drops, which lie in different places,
  so it is safe but not the real figure. The estimate models the
  partitions' current on the top's M7 straps and their M6 pins, not the
  partition's own grid. Each M2-M7 stack of the top's grid has a single V5
  cut, which the mesh only bypasses.
- At 1.15 GHz the ECO revision passes flat timing by 6.7 ps (func, SS). Its
  repair aims 90 ps over the layout tool's own timing of the ports, an
  offset measured on one layout of the grade (`doc/eco.rst`).
- The 1.15 GHz top holds 5,571 hold buffers on the return path from
  `u_stage7` (4,662 at 1.06 GHz). They were counted by kind, not compared
  path by path.
- The top mutant 95 survives (`doc/verification.rst`).

Closed at both grades: every other check of the whole runs, among them setup
and hold at every corner in both modes, LVS, routing with no marker, the
partitions' levels check, the frozen check of the ECO revision, the outline
goals and the mutants. The project's own checks all pass at both grades:
reset, latency, scan shift, targets, flat timing of both revisions in both
modes at SS and FF, the IR budget, hold counts, the ECO revision's cell
count, clock comparison, equivalence and budgets, and the partition
testbench on the partition's netlists (`runs/release_1_1.rst`,
`runs/release_1_2.rst`). Flat timing of the 1.06 GHz ECO revision was run on
release 1.1's build (`runs/grade_1150.rst`), after that release.

The flat-timing check measures the skew between joined registers without
the clock uncertainty that the timer's report adds, leaves the clock gates'
enable checks to the setup and hold figures, and judges the arrival spread on
underated arrivals (`doc/checks.rst`, Flat timing).

The RTL was frozen at commit `2092eb5`; one change followed, for design
review S2 (`runs/rtl_freeze.rst`). The 1.15 GHz grade changed no RTL.

## Targets and results

The 1.06 GHz figures come from the release run `release-1.1` and its
checks (`runs/release_1_1.rst`, commit `11efcf2`); the routed DEFs of that
grade rebuild with the same MD5 sums from the current sources (`make
check-release-1-1`, last in `release-1.2`). The 1.15 GHz figures come from
the release run `release-1.2` (`runs/release_1_2.rst`, commit `52a299a`):
the last column names its whole runs (`release-1.2-stage`, `-top`, `-eco`)
or its project checks (`release-1.2-checks`). The runs are recorded in `runs/runs.csv` and `runs/signoff.csv`.

| Target | Limit | 1.06 GHz base | 1.06 GHz ECO | 1.15 GHz base | 1.15 GHz ECO | Run (1.15 GHz) |
|---|---|---|---|---|---|---|
| clock, partition | 943 ps; 869 ps | setup +83.6 ps, hold +13.6 ps | same partition | setup +50.8 ps, hold +13.8 ps | same partition | release-1.2-stage |
| clock, top (partitions by their views) | 943 ps; 869 ps | setup +115.6 ps (SS), hold +13.8 ps (FF), both modes | setup +60.1 ps, hold +13.8 ps | setup +42.2 ps (SS), hold +13.5 ps (FF), both modes | setup +52.2 ps, hold +12.4 ps | release-1.2-top, release-1.2-eco |
| flat timing | 0 ps | setup +74.7 ps (func, SS), hold +13.6 ps (FF) | setup +30.8 ps, hold +13.6 ps (flat-eco-1060) | setup +11.6 ps (func, SS), hold +8.1 ps (FF) | setup +6.7 ps, hold +8.1 ps | release-1.2-checks |
| skew across the hierarchy | at most 100 ps | 86.0 ps between joined registers (SS, hold), 82.6 ps spread (SS) | 86.0 ps; within 0.5 ps of the base | 80.3 ps between joined registers (SS, hold), 79.7 ps spread (SS) | 80.3 ps, 79.7 ps; within 0.1 ps of the base | release-1.2-checks |
| port budgets | 360/380 ps (base); 470/500 ps (ECO) | met (sdc, slack) | met (slack); budgets in both SDCs | met (sdc, slack) | met (slack); budgets in both SDCs | release-1.2-top, release-1.2-eco, release-1.2-checks |
| throughput | at least 0.98 passes per cycle | 1.00 | 1.00 | 1.00 | 1.00 | release-1.2-top, release-1.2-eco (bench) |
| partition cells | estimate 26,000; synthesized at most 52,000 | 16,006 synthesized, 24,570 placed | same partition | 15,950 synthesized, 23,178 placed | same partition | release-1.2-stage |
| partition utilization | 48% | 48.4% of the core, die 21,746 um² | same partition | 48.1% of the core, die 21,746 um² | same partition | release-1.2-stage |
| top outline | at most 256,000 um², height over width 1.8 to 2.2 | 250,178 um², 1.97 | same outline | 250,178 um², 1.97 | same outline | release-1.2-top, release-1.2-eco |
| SLVT share | at most 35% | 1.0% partition, 0.0% top | | 1.8% partition, 0.0% top | | release-1.2-checks |
| channels | at most 12 um between neighbouring partitions | 4.05 um in a column, 8.64 um between the columns | same | 4.05 um in a column, 8.64 um between the columns | same | release-1.2-checks |
| M7 kept for the chip | a third of the tracks | 1,854 of 5,562 blocked; top's wires on 2,475 of the 3,708 left, none on the reserve | | 1,854 of 5,562 blocked; top's wires on 2,448 of the 3,708 left, none on the reserve | | release-1.2-checks |
| port-register skew, top | 5% or 30 ps | 16.6 ps | 16.7 ps | 11.4 ps | 10.9 ps | release-1.2-top, release-1.2-eco |
| static IR drop | 1.5% partition, 1.5% top | 0.53% partition; top **3.41%** at a terminal (open), 1.09%/1.12% by the budget check | same grid and figures | 0.44% partition; top **3.58%** at a terminal (open), 1.10%/1.11% by the budget check | same grid and figures | release-1.2-stage, release-1.2-top, release-1.2-eco, release-1.2-checks |
| power (workload) | stated SRAM power included | 56.9 mW partition; 474.1 mW unit | 474.0 mW unit | 59.6 mW partition; 497.1 mW unit | 497.0 mW unit | release-1.2-stage, release-1.2-top, release-1.2-eco |
| hold buffers | as few as the causes allow | 2,769 partition, 10,778 top | | 2,448 partition, 9,246 top | | release-1.2-checks |
| ECO changes | under 15% of the top's cells; no flop or clock cell | | 8.52%; no flop, clock cell or partition changed | | 7.96% (3,103 of 38,998); no flop, clock cell or partition changed | release-1.2-checks, release-1.2-eco (frozen) |
| ECO clock | within 5 ps of the base, SS and FF | | none of 397 clock cells differs; register mean +0.2 ps | | none of 375 clock cells differs; register mean +0.1 ps (SS), -0.0 ps (FF) | release-1.2-checks |
| ECO equivalence | netlist equal to the frozen RTL | | EQUIVALENT | | EQUIVALENT | release-1.2-checks |
| latency | 7 per partition, 62 per pass, 4 return | 6, 51, 2 cycles | unchanged logic | 6, 51, 2 cycles | unchanged logic | release-1.2-checks |
| reset assertion | synchronized before any register | 0 unsynchronized loads | unchanged logic | 0 unsynchronized loads | unchanged logic | release-1.2-checks |
| scan shift | every chain | 8 chains, 0 wrong bits | unchanged chains | 8 chains, 0 wrong bits | unchanged chains | release-1.2-checks |
| partition testbench on netlists | 0 failed runs | 6 of 6 | | 6 of 6 at 0.869 ns | | release-1.2-checks |
| coverage | 90% lines and branches | 100%, 100% | same RTL | 100%, 100% | 100%, 100% | release-1.2-stage, release-1.2-top, release-1.2-eco |
| mutants | 85% of 30, 70% of 20 | partition 100%, 100%; top 100%, 95% (survivor listed) | same RTL | partition 100%, 100%; top 100%, 95% (survivor listed) | 100%, 95% (same survivor) | release-1.2-stage, release-1.2-top, release-1.2-eco |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, coverage and
the mutants on both levels (the partition's with its own testbench too), the
partition's flow through placement with its layout checks, the equivalence
proof of the placed partition netlist against the RTL, the early sign-off
runs of both levels, the floorplan check and the ECO revision's port budgets
in its constraints; and at the 1.15 GHz grade the lock, design and bench
checks of its partition and top, the partition through placement and both
early runs. It passed ("10 passed, 0 failed", 6 min 24 s) in a fresh clone
of commit `9362bc4` with an empty home folder (run `ci-9362bc4`), whose RTL,
constraints, testbench and scripts are the current ones; the sign-off's lock
check passed in each of its 8 runs, and the top's mutants left only
survivor 95.

`GRADE=1060` (the default) or `GRADE=1150` picks the grade of a make call;
the grade's period and the partition's chain budgets come from
`constraints/grades.tcl`, and the 1.15 GHz grade's configurations, build
folders and stamps end in `_1150`. `make` alone builds every level to GDS
and the hand-off views (`make handoff`, see `doc/integration.rst`). `make
eco-revision` makes the ECO revision from the base top's final database.
`make signoff-1060` and `make signoff-1150` rebuild one grade to GDS, run
the sign-off command's whole run at the partition, then at the base top and
the ECO revision side by side, each with `--record`, with the top's ir check
on its own cells alone beside them, and then the project's own checks and
the hand-off views. `make signoff`, the release run, first rebuilds the
1.06 GHz routed DEFs and compares them with release 1.1's MD5 sums (`make
check-release-1-1`), then runs `make signoff-1150`, outside CI. It takes
about two and a quarter hours on this machine's 15 cores (2 h 13 min in
`release-1.2`) and fills about 29 GB of build folder; leave 35 GB free. `make drc-seed-stage-N` and `make drc-seed-top-N` run the deck alone
with another draw of windows, and `make check-drc-windows` lists the windows
that those runs and the whole runs checked (`doc/checks.rst`, Deck coverage). `make model` runs the
protocol models.

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts, as installed on
the build machine, plus the tools listed in `tools/README.rst`, which also
says which tool runs each step. The build folder `build/` starts empty and
can be a link to a cache folder.

## Documents

- `doc/plan.rst`: the design plan, with the floorplan, clocking, the
  1.15 GHz timing budget and derived sizes
- `doc/interface.rst`: ports, vector, entries, hash, ordering and reset
- `doc/protocol.rst`: the arbiter and scoreboard cycle by cycle, and the models
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for the chip team and the hand-off views
- `doc/eco.rst`: the ECO revision, its pin plan and its limits
- `doc/checks.rst`: the project's own checks
- `doc/verification.rst`: the testbench's runs and the mutant results
- `runs/`: the run table, the records of the runs that decided something
  (`runs/grade_1150.rst` for the 1.15 GHz grade), and the RTL freeze
- `signoff/reports/`: excerpts of the latest sign-off report of each level
