run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,date_note
trial-synth-stage,emlu_stage,synthesis,+1,0,,,,8872,15914,SEG_W 88; estimate at ideal clocks
trial-place-stage,emlu_stage,placement,+68.7,0,+1.6,642 (trial route; free tracks),,,22487,ideal clocks; utilization 41.4%
trial-synth-top,emlu_top,synthesis,-5,,,,,,15419,partition as a black box
trial-place-top,emlu_top,placement,-23.5,-23.5,+25.7,1269 (trial route),,,36418,placed-partition views; 4010 taps not counted
route-0-stage,emlu_stage,global route,-105.5,-108.7,+1.5,234 (free tracks),no access to 1199 SRAM pins,4215,,global-route estimates; SRAMs off the tracks (DRT-0073)
route-a-stage,emlu_stage,route,-80.0,-164.9,+1.6,263 (free tracks),2868,4411,30585,sign-off run 1: FAIL
route-stub-stage,emlu_stage,route,,,,355 (free tracks),3745,,,trial: M4 stubs out of the SRAM pins; the pin shorts stayed
route-region-stage,emlu_stage,route,,,,7487 (free tracks),2792,,,trial: M5 and M6 capacity halved over the SRAMs
route-b-stage,emlu_stage,route,-84.5,-96.7,-1.5,265 (free tracks),2908,4590,,repair margins; sign-off slack and electrical only
route-c-stage,emlu_stage,route,-64.0,-1273.6,+10.6,259 (free tracks),2887,4575,,OpenROAD extraction; 10 ps more hold at the SRAM clocks broke rst to SRAM setup; dropped
route-d-stage,emlu_stage,route,-66.9,-66.9,-4.6,255 (free tracks),2872,4506,31951,sign-off run 2: FAIL (electrical)
route-e-stage,emlu_stage,route,-67.4,-67.4,-0.6,286 (free tracks),2915,4525,32115,sign-off run 3: OPEN
cts-a-top,emlu_top,clock tree,,,-515.9,,,,,registers on trunk branches 250 ps behind the partitions' registers; stopped in hold repair
route-a-top,emlu_top,global route,+6.4,0,+10.9,5,384 (router),,,first RTL and partition views; tree step -58.6 on south_return_q to passes_q[0]
route-b-top,emlu_top,global route,+24.3,0,+10.2,4,480 (router),,,scoreboard RTL change; second partition views
route-c-top,emlu_top,global route,+31.3,0,+10.1,19,392 (router),7334,52780,third partition views; return flags clocked early; layout of sign-off run 2
signoff-1-top,emlu_top,sign-off,,,,,,,,whole run stopped in the deck after 12 of 497 windows; partition views changed under it
signoff-2-top,emlu_top,sign-off,+67.9,0,+8.1,19,64 (routing),7334,52780,all groups but the deck: FAIL (equiv and rtl at u_stage0/scan_in); open routing ir levels record
route-d-top,emlu_top,global route,+80.3,0,+10.1,19,464 (router),,51667,fourth partition views; grid V6 cuts 78 nm apart
signoff-3-top,emlu_top,sign-off,+117.6,0,+4.4,,,,51667,slack electrical and clocks only: all pass
route-band-stage,emlu_stage,route,+12.4,0,+5.1,296 (free tracks),0,,,trial: SRAM views with a 0.24 um M4 access band and the new port budgets; first-round clock step; global-route estimates
route-f-stage,emlu_stage,route,+56.3,0,+6.9,314 (free tracks),0,4462,31376,sign-off runs 4 (stale pending rows) and 5: PASS; register skew 52.5 ps
route-g-stage,emlu_stage,route,+49.3,0,+5.7,313 (free tracks),0,,,trial: SRAM feeds below the root and the tree evened again; OpenROAD extraction; not signed off
signoff-4-top,emlu_top,sign-off,+36.6,0,-11.9,,16 (routing),7368,53759,chains through the partitions first; all groups but the deck: FAIL (slack hold on SI); open routing ir
signoff-whole-3be6649-top,emlu_top,sign-off (whole with deck),+36.6,0,-11.9,,16 (routing); 4171 M4.W.3 (deck),7368,,earlier layout; verdict FAIL on a stale pending row; open: slack routing ir drc (signoff/reports/emlu_top_3be6649.txt)
upright-a-stage,emlu_stage,route,+47.3,0,+11.3,,0,,,upright SRAMs; M5 chain pins at 0.144 um; flow figures
upright-c-stage,emlu_stage,sign-off,+18.5,0,,,0,,,chain pins on M5 and M3; FAIL clocks (slew 73.1 ps at TT) and record
upright-d-stage,emlu_stage,sign-off,+88.5,0,+3.1,,0,3945,24881,SIGNOFF PASS; bands dropped before the tree; IR 0.54%; power 57.0 mW; utilization 45.2%
two-column-1-top,emlu_top,route,,,,,1384,,,first two-column floorplan; markers at partition chain pins
two-column-2-top,emlu_top,route,,,,11 edges,494,,,M3/M5 pins; return registers every other row; 51.3 um south strip
two-column-3-top,emlu_top,route,+41.4,0,-35.8,227 edges,91,,,slot register above u_stage0; M2-M6 free at partition edges; flow figures at global route
two-column-4-top,emlu_top,eco,+70.4,0,+8.5,,68,,,no rows in channels; 130 um north strip; partition run d; routed ECO stage
two-column-5-top,emlu_top,eco,+60.7,0,+6.1,,77,,,two strap pairs a band; flow figures; sign-off run follows
signoff-two-column-top,emlu_top,sign-off (whole with deck),+56.1,0,+13.1,,92 routing; 8 deck; 19 LVS shorts,5885,,SIGNOFF FAIL (lvs not pending at the run's start); open routing ir (8.91% at the rows between the columns) drc; levels and slack pass; power 476.0 mW
outline48-1-stage,emlu_stage,route,+78.1,0,+14.8,,0,10297,,470 core rows; pins 0.42 um; edge keep-out; SLVT tree; chains by leaf; hold 3308 buffers
outline48-2-stage,emlu_stage,route,+69.3,0,+13.7,,0,10302,24570,468 core rows (48.4%); pins 0.15 um; hold 2769 buffers (233.0 um2)
signoff-outline48-stage,emlu_stage,sign-off (whole with deck),+83.6,0,+13.6,,0,10302,,SIGNOFF PASS at 87258d9; die 21746 um2; power 56.9 mW
closure-a-top,emlu_top,route,,,,,355,,,partition pins 0.42 um; top blockage inset 0.2 um; register tree on the trunk
closure-b-top,emlu_top,route,,,,,349,,,partition pins 0.15 um; partition keep-out in its abstract
closure-c-top,emlu_top,route,,,,,621,,,as b with the top blocking M2 M4 M6 over the partitions fully
closure-1-top,emlu_top,repair,+109.3,0,+14.3,,0,,,keep-out left out of the abstract; flat skew 199.4 ps (clock gate) / 125.6 ps; spread 99.9 ps
closure-2-top,emlu_top,repair,+104.9,0,+14.2,,0,,38090,routing allowance 33 ps; flat PASS (skew 87.1 ps; spread 78.9 ps); hold 9858 buffers
eco-closure-2,emlu_top_eco,7_result_north,+53.1,0,+14.2,,0,,,on closure-2; 8.02% cells changed; clock within 0.6 ps; EQUIVALENT
signoff-closure-2-top,emlu_top,sign-off (whole with deck),,,,,0 deck,,,cut at the session's end before its routing IR levels and goals checks; the 26 reported checks pass (setup hold LVS deck grid power clocks sdc)
signoff-closure-2-eco,emlu_top_eco,sign-off (whole with deck),+82.1,0,+13.3,,0 deck,5192,,SIGNOFF FAIL on ir only: its power sources were the earlier 741.69 um outline's (a point at 713.877 um lies on no wire); 29 checks pass incl. routing deck LVS levels goals frozen; power 473.7 mW; sources regenerated after
sdc-retest-1.6d,emlu_top_eco,sign-off (--only sdc),,,,,,,,base SDCs in place of the revision's: sdc PASS 21 of 21 with version 1.6d; tool row stays
release-1.0-stage,emlu_stage,sign-off (whole with deck; make signoff from a clean checkout),+83.6,0,+13.6,,0,10302,,SIGNOFF PASS at f08e679; die 21746 um2; 48.4%; 56.9 mW; IR 0.53%
release-1.0-top,emlu_top,sign-off (whole with deck; make signoff from a clean checkout),+137.2,0,+13.3,,0,,39457,SIGNOFF FAIL on ir alone (3.37% VDD 3.41% VSS at the partitions' one-node terminals; 1.57% VSS in the west margin from the edge straps' missing feed points); 28 passed; 473.7 mW
release-1.0-eco,emlu_top_eco,sign-off (whole with deck; make signoff from a clean checkout),+82.1,0,+13.3,,0,,39547,SIGNOFF FAIL on ir alone (same figures and grid as the base); 29 passed incl. frozen equiv rtl levels; 473.7 mW
release-1.0-checks,emlu_top,project checks on the release build,+83.0,0,+7.2,,,,,flat timing skew 87.1 ps spread 78.9 ps; IR estimate 0.66%; hold buffers 2769 and 9858; ECO cells 8.02% clock +0.6 ps EQUIVALENT budgets PASS
ir-edge-sources,emlu_top,sign-off (--only ir) on the release layout,,,,,,,,feed points on the edge straps too (6b6639b): terminals unchanged 3.37% VDD 3.41% VSS; west margin under 1 mV; worst other node 1.18% VDD 1.52% VSS beside a partition's centre column
stage-bench,emlu_stage,sign-off (--only design bench coverage mutants),,,,,,,,partition testbench as [[extra_bench]]: mutants 30 of 30 and 20 of 20 (29 of 30 by the top's bench alone); mutant 29 caught by test=writes
closure-3-top,emlu_top,sign-off (whole with deck),+137.2,0,+13.3,,0,,39457,SIGNOFF OPEN: ir alone and on its tool rows (3.37% VDD 3.41% VSS at the terminals; worst other node 1.52% VSS on the terminal column's hump per make ir-profile); 28 passed; feed points on every M7 strap
closure-3-stage,emlu_stage,sign-off (whole with deck),+83.6,0,+13.6,,0,10302,,SIGNOFF PASS with the partition testbench; mutants 100% and 100% (96.7% and 100% by the top's bench alone); same layout as release-1.0-stage
sdc-retest-2,emlu_top_eco,sign-off (--only sdc),,,,,,,,base SDCs in place of the revision's again with version 1.6d: sdc PASS 21 of 21; tool row stays
closure-3-eco,emlu_top_eco,sign-off (whole with deck),+82.1,0,+13.3,,0,,39547,SIGNOFF OPEN: ir alone and on its tool rows (same figures and IR profile as closure-3-top on the base's grid); 29 passed incl. frozen equiv rtl levels; 473.7 mW
checks-closure-3,emlu_top,project checks on the main build (the closure-3 layouts),+83.0,0,+7.2,,,,,all PASS: reset latency scan targets; flat timing skew 87.1 ps; IR estimate 0.66%; hold buffers 2769 and 9858; ECO cells 8.02% clock +0.6 ps budgets 470/500; ECO proof up to date from its stamp; partition testbench on both netlists 6 of 6
ir-top-cells,emlu_top,sign-off (--only ir) with the partitions' load at 1 uW (runs/configs/ir_top_cells.toml),,,,,,,,the top's own cells alone: 1.20% VSS 0.95% VDD at the south strip's top row (x 110 to 170 um); 0.20% at the 1.52% node of closure-3-top and 0.41% at the 1.47% one below u_stage3's terminal; a first start with 0 mW was refused by the check
ir-top-cells-2,emlu_top,sign-off (--only ir) with the partitions at 1 uW on the closure-3 layout rebuilt from e430fa2,,,,,,,,same figures as ir-top-cells: 1.20% VSS 0.95% VDD in the south strip's top row; 1.66 mW of chain repeaters in its top four rows; rails 6.7 mV of the 8.4 mV (runs/power_grid.rst)
ir-grid-m7,emlu_top,flow from the floorplan + sign-off (--only ir) at 1 uW per partition: a third M7 pair on each inner period boundary,+99.7,,+14.1,,0,,,1.10% VSS 0.79% VDD; worst at the rows between the columns (175.0 51.6); not taken
grid-south-mesh,emlu_top,floorplan: M5/M6 mesh in the south strip and between the columns only,,,,,,,,refused by the grid generator: PDN-0179 unable to repair all channels (the north strip's rails without M5); not taken
ir-grid-mesh,emlu_top,flow from the floorplan + sign-off (--only ir) at 1 uW per partition: M5/M6 mesh in the strips (commit 3ac7978),+82.1,,+14.0,,0,,,0.46% VSS 0.43% VDD; taken
ir-budget-closure3,emlu_top,make check-ir-budget on the closure-3 layout,,,,,,,,FAIL 1.61% VDD 1.86% VSS (top's own cells 0.95/1.20 + estimate 0.66)
ir-budget-mesh,emlu_top,make check-ir-budget on the mesh layout (commit 3ac7978),,,,,,,,PASS 1.09% VDD 1.12% VSS (top's own cells 0.43/0.46 + estimate 0.66)
eco-mesh,emlu_top_eco,make eco-revision and its checks on the mesh base (commit 3ac7978),+49.0,,+14.0,,0,,,cells 8.52% (no flop clock or partition change); clock +0.2/+0.1 ps; budgets 470/500; EQUIVALENT
sdc-retest-3,emlu_top_eco,sign-off (--only sdc) at commit 11efcf2,,,,,,,,base SDCs in place of the revision's on the mesh layout with version 1.6d: sdc PASS 21 of 21 (2213 s); tool row stays
release-1.1-stage,emlu_stage,sign-off (whole with deck) in make signoff from a clean checkout of 11efcf2,+83.6,0,+13.6,,0,21746,24570,SIGNOFF PASS 28 passed; 56.9 mW; IR 0.53%
release-1.1-top,emlu_top,sign-off (whole with deck) in make signoff from a clean checkout of 11efcf2,+115.6,0,+13.8,,0,250178,40673,SIGNOFF OPEN: ir alone on its tool rows (3.36% VDD 3.41% VSS at the terminals; worst other node 0.70% VDD 1.01% VSS); 28 passed; 474.1 mW
release-1.1-eco,emlu_top_eco,sign-off (whole with deck) in make signoff from a clean checkout of 11efcf2,+60.1,0,+13.8,,0,250178,41004,SIGNOFF OPEN: ir alone on its tool rows (same grid and figures as the base); 29 passed incl. frozen equiv rtl levels; 474.0 mW
release-1.1-top-cells,emlu_top,sign-off (--only ir) at 1 uW per partition in make signoff from a clean checkout of 11efcf2,,,,,,,,ir PASS 0.43% VDD 0.46% VSS (the same as ir-grid-mesh)
release-1.1-checks,emlu_top,project checks in make signoff from a clean checkout of 11efcf2,+74.7,0,+13.6,,,,,all PASS: reset latency scan targets; flat timing skew 86.0 ps spread 82.6 ps; IR budget 1.09/1.12%; hold buffers 2769 and 10778; ECO cells 8.52% clock 0.5 ps budgets 470/500 EQUIVALENT; partition bench on netlists 6 of 6
drc-seeds-stage,emlu_stage,sign-off (--only drc) seeds 1 to 16 on the release partition layout,,,,,0,,,with the whole run 174 of 234 windows checked; no marker beyond the stock classes; the rest over the SRAMs (tool row)
drc-seed-top-1,emlu_top,sign-off (--only drc --seed 1) on the mesh layout (same DEF as release-1.1),,,,,0,,,512 windows in 5882 s on 4 cores; with the release whole run 775 of 2556 checked; no marker beyond the stock classes (tool row)
flat-eco-1060,emlu_top_eco,flat timing of the 1.06 GHz ECO revision on release-1.1's build and the parasitics of its whole runs,+30.8,0,+13.6,,,,,func PASS; shift PASS +688.4; skew 86.0 ps; worst result_vector[33] (register 540 ps late against the partitions' 461 ps early)
check-release-1-1-dev,emlu_top,1.06 GHz routed DEFs rebuilt in the main build with the grade's SDCs and stamps,,,,,,,,partition top and ECO DEFs have release-1.1's MD5 sums (again after each later change)
grade-1150-a-stage,emlu_stage,layout at 869 ps (flow's routed timing),+50.5,0,+14.2,,0,21746,,synthesis estimate +4 ps; 15955 cells synthesized
grade-1150-a-top,emlu_top,layout at 869 ps with the 1.06 GHz settings (flow's timing),+53.7,0,+14.2,,0,250178,,register tree grown from the registers' centre: 5 delay steps; registers 619.3 ps at the tree step; flat (OpenROAD wires) FAIL 22.0/-4.2/105.2
grade-1150-a-eco,emlu_top_eco,revision on grade-1150-a (flow's timing),+8.8,0,+14.2,,,,,result ports
grade-1150-b-top,emlu_top,register tree grown from the register tap's place (flow's timing),+26.6,0,+14.2,94 tracks (global route),0,250178,,2 delay steps; registers 552.1 ps at the tree step; flat PASS 21.3/9.6/78.5 (OpenROAD wires) and 11.6/8.1/80.3 (sign-off parasitics)
timing-top-1150-b,emlu_top,sign-off --only timing on grade-1150-b,+42.2,0,,,,,,slack 42 of 42 items; worst u_stage3 to u_stage4 crossing
eco-1150-b,emlu_top_eco,revision on grade-1150-b as at 1.06 GHz (flow's timing),-1.9,-2.0,+14.2,,,,,flat -36.2 ps (result_vector[144]: SDFHx1 drives half of a 118 um run)
eco-1150-c,emlu_top_eco,ECO_REPEATER_PLAN driver (flow's timing),+46.9,0,+12.7,,,,,flat -5.0 ps (result_valid); cells 7.96%
timing-eco-1150-c,emlu_top_eco,sign-off --only timing on eco-1150-c,+49.4,0,,,,,,slack 42 of 42 items; scan_in[5] into u_stage0; parser inputs +56.8; result outputs +58.4
eco-1150-d,emlu_top_eco,ECO_SETUP_MARGIN 90 (flow's timing),+48.9,0,+12.8,,,,,flat +11.3 ps (OpenROAD wires) and +6.7 ps (sign-off parasitics); cells 7.96%
signoff-stage-1150,emlu_stage,sign-off (whole with deck) at 869 ps without --record,+50.8,0,+13.8,,0,21746,23178,28 passed; record failed (no row yet); 59.6 mW; IR 0.44%
checks-1150-dev,emlu_top,project checks on grade-1150-b and eco-1150-d,,,,,,,,all PASS: SLVT 1.8% and 0.0%; hold buffers 2448 and 9246; ECO cells 7.96% clock +0.1 ps EQUIVALENT budgets 470/500; partition bench at 0.869 ns 6 of 6; IR budget 1.10/1.11%
flat-1150-b,emlu_top,flat timing of grade-1150-b with the parasitics of timing-top-1150-b and signoff-stage-1150,+11.6,0,+8.1,,,,,func PASS 11.6/8.1/80.3 (worst result_vector[47] at 380 ps); shift PASS 443.8/6.6/80.8; spread 79.7 ps (SS)
timing-eco-1150-d,emlu_top_eco,sign-off --only timing on eco-1150-d,+52.2,0,+12.4,,,,,slack 42 of 42 items; port-register skew 10.9 ps
flat-eco-1150-d,emlu_top_eco,flat timing of eco-1150-d with the parasitics of timing-eco-1150-d and signoff-stage-1150,+6.7,0,+8.1,,,,,func PASS 6.7/8.1/80.3; shift PASS 443.8/6.6/80.8
ir-top-cells-1150,emlu_top,sign-off --only ir at 1 uW per partition on grade-1150-b,,,,,,,,ir PASS 0.41% VDD 0.42% VSS
release-1.2-attempt-1,emlu_top,make signoff from a clean checkout of 526e4d9,,,,,,,,1.06 GHz DEFs OK (release-1.1 MD5); partition SIGNOFF PASS; top-cells ir PASS; tops' whole runs died on a full disk after 24 passed checks each (drc on the base top and frozen on the ECO revision among them)
release-1.2-attempt-1-stage,emlu_stage,sign-off (whole with deck and --record) at 869 ps in release-1.2-attempt-1,+50.8,0,+13.8,,0,21746,23178,SIGNOFF PASS 27 passed; 59.6 mW; IR 0.44%; port-register skew 32.6 ps
partial-top-1150,emlu_top,sign-off --only routing ir on grade-1150-b after release-1.2-attempt-1,,,,,,,,routing PASS 5 of 5; ir OPEN on its tool rows: 3.53% VDD at u_stage3 3.58% VSS at u_stage6 (terminals)
partial-eco-1150,emlu_top_eco,sign-off --only routing ir drc on eco-1150-d after release-1.2-attempt-1,,,,,0,,,routing PASS 5 of 5; drc PASS 3 of 3 (512 of 2556 windows); ir OPEN on its tool rows (same figures as the base)
ci-land,emlu_top,make ci in a fresh clone of 23d3ce1 with an empty HOME,,,,,,,,10 passed 0 failed in 6 min 17 s
ci-dc09d42,emlu_top,make ci in a fresh clone of dc09d42 with an empty HOME,,,,,,,,10 passed 0 failed in 9 min 14 s (three groups; the grade's group new)
sdc-retest-1150,emlu_top_eco,sign-off --only sdc of signoff/emlu_top_eco_1150.toml with the base's 360/380 ps SDCs in place of the revision's (config in the build folder),,,,,,,,sdc PASS 21 of 21: the named 470/500 ps entries still bind nothing (tool row eco_port_budgets stays)
release-1.2-attempt-2,emlu_top,make signoff from a clean checkout of 52a299a in the machine's cache folder,,,,,,,,exit 0 in 1 h 58 min; every verdict figure and check as release-1.2 but the sign-off's lock check not applicable in each run (no locked limits beside the checkout); made again as release-1.2
release-1.2,emlu_top,make signoff from a clean checkout of 52a299a (tag v1.2) in the work folder,,,,,,,,exit 0 in 2 h 13 min; 1.06 GHz DEFs OK (release-1.1 MD5); partition SIGNOFF PASS; base top and ECO revision SIGNOFF OPEN on ir alone (tool rows); every project check PASS
release-1.2-stage,emlu_stage,sign-off (whole with deck and --record) at 869 ps in release-1.2,+50.8,0,+13.8,,0,21746,23178,SIGNOFF PASS 28 passed incl. lock; 59.6 mW; IR 0.44%; port-register skew 32.6 ps
release-1.2-top,emlu_top,sign-off (whole with deck and --record) at 869 ps in release-1.2,+42.2,0,+13.5,,0,250178,38990,SIGNOFF OPEN: ir alone on its tool rows (3.53% VDD 3.58% VSS at the terminals); 28 passed incl. lock levels goals; 497.1 mW; port-register skew 11.4 ps
release-1.2-eco,emlu_top_eco,sign-off (whole with deck and --record) at 869 ps in release-1.2,+52.2,0,+12.4,,0,250178,39037,SIGNOFF OPEN: ir alone on its tool rows (same grid and figures as the base); 29 passed incl. lock frozen equiv rtl levels goals; 497.0 mW; port-register skew 10.9 ps
release-1.2-top-cells,emlu_top,sign-off (--only ir) at 1 uW per partition in release-1.2,,,,,,,,ir PASS 0.41% VDD 0.42% VSS
release-1.2-checks,emlu_top,project checks at 869 ps in release-1.2,+11.6,0,+8.1,,,,,all PASS: reset latency scan targets (SLVT 1.8% and 0.0%); flat timing base +11.6/+8.1 ps and ECO +6.7/+8.1 ps skew 80.3 ps spread 79.7 ps; IR budget 1.10/1.11%; hold buffers 2448 and 9246; ECO cells 7.96% clock 0.1 ps budgets 470/500 EQUIVALENT; partition bench on netlists 6 of 6
ci-c6d4883,emlu_top,make ci in a fresh clone of c6d4883 with an empty HOME,,,,,,,,10 passed 0 failed in 6 min 48 s; lock PASS in each of its 8 sign-off runs
bench-reset-pulse-before,emlu_top,sign-off (--only lock design bench) at 943 ps on b9a121b,,,,,,,,bench 16 of 16 PASS; lock FAIL (the testbench differs from the locked copy); two reset_edge rounds 1 edge and 57 ps low; 29 packets and 13 results at edges 1 to 4
bench-reset-pulse,emlu_top,sign-off (--only lock design bench) at 943 ps,,,,,,,,lock PASS; bench 16 of 16 PASS; the two short reset_edge rounds held 2 edges (1000 ps); 28 packets and 13 results at edges 1 to 4
bench-reset-pulse-1150,emlu_top_1150,sign-off (--only lock design bench) at 869 ps,,,,,,,,lock PASS; bench 16 of 16 PASS; the two short reset_edge rounds held 2 edges; 28 packets and 13 results at edges 1 to 4
ci-14dc9fa,emlu_top,make ci in a fresh clone of 14dc9fa with an empty HOME,,,,,,,,10 passed 0 failed in 6 min 23 s; top mutants with survivor 95 alone; lock not applicable in its runs (clone not beside the locked limits)
ci-9362bc4,emlu_top,make ci in a fresh clone of 9362bc4 with an empty HOME,,,,,,,,10 passed 0 failed in 6 min 24 s; lock PASS in each of its 8 sign-off runs; top mutants with survivor 95 alone
