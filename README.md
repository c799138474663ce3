# Bandicoot-EMLU

Bandicoot-EMLU is the folded exact-match lookup unit of one ingress pipe of a
switch ASIC, in ASAP7 at 1.06 GHz. A packet's 384-bit key and 128-bit
metadata pass through eight match stages, one table each, and leave as a
1,088-bit vector with a 72-bit result slot per table. Keys of up to four
segments are looked up in as many passes round the pipeline, and table
writes and cuckoo moves arrive in-band as configuration packets. The unit is
eight identical hardened stage partitions (`emlu_stage`, five SRAMs each)
under a top (`emlu_top`).

![Top level after placement](doc/images/emlu_top_place.png)

The picture shows the placed top: the north strip with the top's logic, the
eight partitions from `u_stage0` (north) to `u_stage7` (south), and the M7
stripes kept for the chip. It comes from run `trial-place-top`.

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed on their designed floorplans, within the placement target at SS.
The testbench passes all its runs on the RTL. Clock trees, routing and the
whole sign-off runs are the current work. Open items are listed, with their
figures, in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column, recorded in
`runs/runs.csv` and `runs/*.rst`, at commit `HEAD` of this file's last
update unless stated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, SS | 943 ps | partition WNS +68.7 ps, top WNS -23.5 ps at placement | trial-place-stage, trial-place-top |
| placement target | WNS no worse than -47 ps | met at both levels | trial-place-stage, trial-place-top |
| throughput | at least 0.98 passes per cycle | 1.00 | bench `test=workload` on the RTL |
| partition cells | estimate 26,000; ceiling 52,000 | 15,914 synthesized, 22,487 placed | trial-synth-stage, trial-place-stage |
| top cells | estimate 16,000; ceiling 32,000 | 15,419 synthesized | trial-synth-top |
| partition utilization | 48% | 41.4% placed | trial-place-stage |
| SLVT share | at most 35% | 0.5% partition, 0.0% top, placed | `make check-targets` |
| channels | at most 12 um | 4.05 um | `make check-targets` on the placed top |
| M7 kept for the chip | a third of the tracks | 1,802 of 5,407 blocked | `make check-targets` on the placed top |
| latency | 7 per partition, 62 per pass, 4 return | 6, 51, 2 cycles | `make check-latency` on the RTL |
| mutants | 85% of 30, 70% of 20 | 93.3%, 85% | sign-off `mutants` on the RTL |
| skew across the hierarchy | at most 100 ps | not measured yet (no clock tree) | |
| static IR drop | 1.5% partition, 1.5% top | not measured yet | |
| port budgets | 360 ps in, 380 ps out | constraints hold them; timed only at placement | |

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks and the mutants
on both levels, the partition's flow through placement with its layout
checks, the equivalence proof of the placed partition netlist against the
RTL, the early sign-off runs of both levels and the floorplan check. `make`
alone builds both levels through placement, and `make model` runs the
protocol models (outside CI).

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
- `runs/`: the run table and the records of the runs that decided something
