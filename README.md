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

The picture (drawn by `scripts/routed_picture.tcl` from the routed repair
database of run `closure-2-top`) shows the 130 um north strip with the top's
own cells and wires, the two columns of partitions as their abstracts
(`u_stage0` to `u_stage3` running south on the west, `u_stage4` to
`u_stage7` running north on the east), the south strip where the chain
turns, and the M7 stripes kept free for the chip. The routed partition is in
`doc/images/emlu_stage_routed.png`, and both placed layouts beside it.

## Status

The design is **not signed off** at the top. The partition is; the top's
and the ECO revision's whole runs are described below.

- The stage partition `emlu_stage` (170.64 x 127.44 um, 48.4% utilization)
  ends SIGNOFF PASS (run `signoff-outline48-stage`, commit `87258d9`).
- The top `emlu_top` (run `signoff-closure-2-top`, commit `387f5b7`, on
  that partition's views and GDS) has no verdict yet: its whole run with the
  deck was still in its routing, IR, levels and goals checks when the
  session ended. Its 26 reported checks pass, among them setup and hold at
  every corner in both modes, LVS and the deck.
- The ECO revision `emlu_top_eco` (result bus on the east half of the north
  edge, 470/500 ps budgets) ends SIGNOFF FAIL on `ir` alone (run
  `signoff-closure-2-eco`): its configuration still held the power sources of
  the earlier outline, since written again. Its other 29 checks pass, the
  deck, LVS, routing, frozen and levels among them.
  Its cell count (8.02% changed against a bar of 15%), clock comparison
  (within 0.6 ps) and equivalence pass.
- The project's own checks pass on the routed netlists, flat timing
  included (skew 87.1 ps between joined registers, arrival spread 78.9 ps).
- Open, in `signoff/pending`: the sign-off's sdc check does not hold the ECO
  revision to its named port budgets (it passed the revision with the base's
  360/380 ps SDCs). This is a row marked `tool:`, and `make
  check-eco-budgets` stands in for it.
- Not done yet: the release run (`make signoff` from a clean checkout),
  its record and the `v1.0` tag.
- The RTL was frozen at commit `2092eb5`; one change followed, for design
  review S2 (`runs/rtl_freeze.rst`).

The flat-timing check measures the skew between joined registers without
the clock uncertainty that the timer's report adds (with it, 103.1 ps at
SS), leaves the clock gates' enable checks to the setup and hold figures, and
judges the arrival spread on underated arrivals (`doc/checks.rst`, Flat
timing).

## Targets and results

Figures come from the runs named in the last column, recorded in
`runs/runs.csv`, `runs/closure.rst` and `runs/emlu_top_eco.rst`. The
partition's layout and sign-off are of commit `87258d9`; the top's layout is
of commit `387f5b7`, whose flow differs from `87258d9` in the top's clock
script and the partition's abstract (not its GDS). The own checks ran on
those layouts at commits `06c401e` to `76e3ebc`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, SS, partition | 943 ps | setup +83.6 ps, hold +13.6 ps (sign-off) | signoff-outline48-stage |
| clock, SS, top | 943 ps | met at every corner in both modes (slack, 42 of 42 items) (sign-off, partitions by their views) | signoff-closure-2-top |
| clock, ECO revision | 943 ps | met at every corner in both modes (slack, 42 of 42 items) (sign-off) | signoff-closure-2-eco |
| flat timing | 0 ps | setup +83.0 ps, hold +7.2 ps (shift, FF) | `make check-flat-timing` |
| skew across the hierarchy | at most 100 ps | 87.1 ps between joined registers (SS hold), 78.9 ps arrival spread (SS) | `make check-flat-timing` |
| throughput | at least 0.98 passes per cycle | 1.00 | bench `test=workload` |
| partition cells | estimate 26,000; synthesized at most 52,000 | 16,006 synthesized, 24,570 placed | signoff-outline48-stage |
| top cells | estimate 16,000; synthesized at most 32,000 | 15,485 synthesized | signoff-closure-2-top |
| partition utilization | 48% | 48.4% of the core, die 21,746 um² (goal at most 22,100) | `make check-targets` |
| top outline | at most 256,000 um², height over width 1.8 to 2.2 | 250,178 um², 1.97 | signoff-closure-2-top |
| SLVT share | at most 35% | 1.0% partition, 0.0% top | `make check-targets` |
| channels | at most 12 um between neighbouring partitions | 4.05 um in a column, 8.64 um between the columns | `make check-targets` |
| M7 kept for the chip | a third of the tracks | 1,854 of 5,562 blocked; top's wires on 2,394 of the 3,708 left | `make check-targets` |
| port-register skew, top | 5% or 30 ps | within limits (clocks, 10 of 10 items) | signoff-closure-2-top |
| static IR drop | 1.5% partition, 1.5% top | 0.53% partition; top not reported (runs cut or misconfigured); 0.66% by the estimate of the grid | signoff-outline48-stage, signoff-closure-2-top, `make check-ir-estimate` |
| power (workload) | stated SRAM power included | 56.9 mW partition; 473.7 mW unit (ECO revision's run) | signoff-outline48-stage, signoff-closure-2-top |
| hold buffers | as few as the causes allow | 2,769 partition (4,265 before), 9,858 top (20,097 before) | `make check-hold-count` |
| ECO changes | under 15% of the top's cells; no flop or clock cell | 8.02%; none | `make check-eco-cells` |
| ECO clock | within 5 ps of the base | +0.6 ps (SS), +0.4 ps (FF) | `make check-eco-clock` |
| latency | 7 per partition, 62 per pass, 4 return | 6, 51, 2 cycles | `make check-latency` |
| reset assertion | synchronized before any register | 0 unsynchronized loads | `make check-reset-assertion` |
| scan shift | every chain | 8 chains of 7,869 to 7,919 flops, 0 wrong bits | `make check-scan` |
| coverage | 90% lines and branches | 100%, 100% | CI |
| mutants | 85% of 30, 70% of 20 | partition 96.7%, 100% (one survivor, listed in `doc/verification.rst`); top pass (mutants, 2 of 2 items) | signoff-outline48-stage, signoff-closure-2-top |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, coverage and
the mutants on both levels, the partition's flow through placement with its
layout checks, the equivalence proof of the placed partition netlist against
the RTL, the early sign-off runs of both levels and the floorplan check. It
took about 15 minutes in a fresh clone. `make` alone builds every level to
GDS and the hand-off views (`make handoff`, see `doc/integration.rst`).
`make eco-revision` makes the ECO revision from the base top's final
database. `make signoff` rebuilds every level from a clean checkout to GDS,
runs the sign-off command at the partition, the base top and the ECO
revision, and then the project's own checks (outside CI; a top's whole run
takes about two hours on eight cores). `make model` runs the protocol
models.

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
