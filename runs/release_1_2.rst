Release 1.2 run
===============

Run ``release-1.2`` was one ``make signoff`` from a clean checkout of commit
``52a299a`` (tag ``v1.2``), with an empty build folder, on the build machine
(15 cores, 47 GB and 16 GB of swap), from 01:47 to 04:00 (2 h 13 min),
ending with exit 0. It:

- rebuilt the 1.06 GHz partition, base top and ECO revision to their routed
  DEFs and compared them with release 1.1's MD5 sums (``make
  check-release-1-1``): all three ``OK``, so the 1.06 GHz release stands as
  built in ``release-1.1`` (``runs/release_1_1.rst``);
- built the 1.15 GHz grade to GDS and ran the sign-off command's whole run,
  with the deck and ``--record``, at each level: the partition's alone (8
  cores), then the base top's (8 cores), the ECO revision's (4 cores) and the
  top's ir check with each partition at 1 uW (2 cores) side by side;
- ran the project's own checks at the grade, flat timing of both revisions
  among them, and gathered the grade's hand-off views.

Nothing else ran on the machine during the run.

The routed DEFs of the grade have the same content (MD5) as the development
builds of ``runs/grade_1150.rst`` (``grade-1150-b``, ``eco-1150-d``) and as
both earlier attempts' builds (Attempts, below)::

    ae4b5e868324ddd6ac99769b4adcde87  emlu_stage_1150/5_route.def
    d1fa37a97bbca69c930b339462b28d74  emlu_top_1150/6_repair.def
    0b2e091b61313bbaff9068992b830ea5  emlu_top_eco_1150/7_result_north.def

Verdicts
--------

======================  ==========================  ===============  =============================================
Level                   Run                         Verdict          Open or failed checks
======================  ==========================  ===============  =============================================
``emlu_stage_1150``     ``release-1.2-stage``       SIGNOFF PASS     none (28 passed)
``emlu_top_1150``       ``release-1.2-top``         SIGNOFF OPEN     ``ir``, on its ``tool:`` rows (28 passed)
``emlu_top_eco_1150``   ``release-1.2-eco``         SIGNOFF OPEN     ``ir``, on its ``tool:`` rows (29 passed)
======================  ==========================  ===============  =============================================

The top-cells run (``release-1.2-top-cells``, ``--only ir``) ended SIGNOFF
PARTIAL as an ``--only`` run does, its ir check passing. Excerpts of the
four reports are in ``signoff/reports/`` (``*_1150.txt``) and the recorded
figures in ``runs/signoff.csv``.

::

    SIGNOFF PASS emlu_stage_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN emlu_top_1150 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN emlu_top_eco_1150 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

No top is signed off at this grade, as at 1.06 GHz: the tops' ir check
reads 3.53% on VDD at ``u_stage3``'s terminal and 3.58% on VSS at
``u_stage6``'s, where it loads each whole partition at one node. These are
the ``tool:`` rows ``emlu_top_1150:ir:drop/*`` and
``emlu_top_eco_1150:ir:drop/*`` of ``signoff/pending``; ``make
check-ir-budget`` stands in for them and passes (below).

Figures
-------

=============================  ===================  ===================  ===================
Figure (sign-off report)       Partition            Base top             ECO revision
=============================  ===================  ===================  ===================
setup slack, worst corner      +50.8 ps (SS)        +42.2 ps (SS)        +52.2 ps (SS)
hold slack, worst corner       +13.8 ps (FF)        +13.5 ps (FF)        +12.4 ps (FF)
setup slack, shift mode (SS)   --                   +443.7 ps            +443.7 ps
router and deck markers        0, 0                 0, 0                 0, 0
placed cells                   23,178               38,990               39,037
die area                       21,746 um²           250,178 um²,         same as the base
                                                    aspect 1.97
utilization (sign-off)         48.1%                71.9%                71.9%
power (workload, TT)           59.6 mW              497.1 mW             497.0 mW
static IR drop (worst node)    0.44% (VDD)          3.58% (VSS, at a     3.58% (VSS, at a
                                                    terminal)            terminal)
top's own cells at 1 uW        --                   0.41% VDD,           same grid
                                                    0.42% VSS
clock latency (SS)             179.5 ps             511.0 ps             511.1 ps
clock skew (sign-off)          38.7 ps              31.5 ps              31.5 ps
port-register skew             32.6 ps              11.4 ps              10.9 ps
coverage (lines, branches)     100%, 100%           100%, 100%           100%, 100%
mutants (data, control)        100%, 100%           100%, 95%            100%, 95%
=============================  ===================  ===================  ===================

The top's mutant survivor is 95 (``u_stage1.stage_id_q[0]`` stuck at 1), as
at 1.06 GHz (``doc/verification.rst``). The drc check ran the deck on 47 of
the partition's 234 windows and on 512 of each top's 2,556
(``signoff/pending``, deck rows). The unit draws 497.1 mW at 1.15 GHz
against 474.1 mW at 1.06 GHz (release 1.1), of which 477.0 mW are the eight
partitions at 59.63 mW each.

Project checks
--------------

=======================================  ==========================================  ==================  =======
Check                                    Figure                                      Limit               Verdict
=======================================  ==========================================  ==================  =======
check-reset-x                            0 unknown cycles                            0                   PASS
check-reset-assertion                    0 unsynchronized loads                      0                   PASS
check-latency (routed partition)         6, 51, 2 cycles                             7, 62, 4            PASS
check-scan (routed netlists)             0 wrong bits, 8 chains of 7,869 to 7,919    0                   PASS
check-targets, partition                 SLVT 1.8%, 48.1% of the core                35%                 PASS
check-targets, top                       SLVT 0.0%, widest channel 8.64 um, M7       35%, 12 um, 3,708   PASS
                                         wires on 2,448 tracks, none reserved
check-flat-timing, func                  setup +11.6 ps, hold +8.1 ps, skew          0, 0, 100 ps        PASS
                                         80.3 ps, spread 79.7 ps (SS)
check-flat-timing, shift                 setup +443.8 ps, hold +6.6 ps, skew         0, 0, 100 ps        PASS
                                         80.3 ps, spread 80.8 ps (SS)
check-flat-timing-eco, func              setup +6.7 ps, hold +8.1 ps, skew           0, 0, 100 ps        PASS
                                         80.3 ps, spread 79.7 ps (SS)
check-flat-timing-eco, shift             setup +443.8 ps, hold +6.6 ps, skew         0, 0, 100 ps        PASS
                                         80.3 ps, spread 80.8 ps (SS)
check-ir-budget                          1.10% VDD, 1.11% VSS                        1.5%                PASS
check-hold-count                         2,448 partition, 9,246 top buffers          reported            PASS
check-eco-cells                          7.96% (3,103 of 38,998); no flop, clock     15%                 PASS
                                         cell or partition
check-eco-clock                          none of 375 clock cells differs, register   5 ps                PASS
                                         mean +0.1 ps (SS), -0.0 ps (FF)
equiv-eco                                EQUIVALENT                                  --                  PASS
check-eco-budgets                        470 ps in, 500 ps out                       470, 500 ps         PASS
gatesim-stage-bench (0.869 ns)           6 runs, 0 failed                            0                   PASS
=======================================  ==========================================  ==================  =======

::

    CHECK reset_x PASS 0 0
    CHECK reset_assertion PASS 0/0
    CHECK latency PASS 6/51/2 7/62/4
    CHECK scan_shift PASS 0 0
    CHECK targets_emlu_stage PASS 1.8 35
    CHECK targets_emlu_top PASS 0.0/8.64/2448 35/12/3708
    CHECK flat_timing_func PASS 11.6/8.1/80.3 0/0/100.0
    CHECK flat_timing_shift PASS 443.8/6.6/80.8 0/0/100.0
    CHECK flat_timing_eco_func PASS 6.7/8.1/80.3 0/0/100.0
    CHECK flat_timing_eco_shift PASS 443.8/6.6/80.8 0/0/100.0
    CHECK ir_budget PASS 1.10/1.11 1.5/1.5
    CHECK hold_count_emlu_stage PASS 2448 -
    CHECK hold_count_emlu_top PASS 9246 -
    CHECK eco_cells PASS 7.96%/0/0/0 15%/0/0/0
    CHECK eco_clock PASS 0.1ps/0 5ps/0
    CHECK eco_budgets PASS 470/500 ps
    CHECK gatesim_stage PASS 0 0

The figures of the checks are those of the development runs in
``runs/grade_1150.rst``, on the same layouts. The flat timing's worst
func path at SS on the ECO revision runs from the output register to
``result_vector[20]`` at the north edge, as there.

Attempts
--------

Two earlier starts of the same target did not make the release:

- ``release-1.2-attempt-1`` (commit ``526e4d9``) died an hour into the tops'
  whole runs when the machine's disk filled (``runs/grade_1150.rst``,
  Release attempt).
- ``release-1.2-attempt-2`` (commit ``52a299a``, the same as this run) ran
  to its end with exit 0 in 1 h 58 min and gave the verdicts, figures and
  check results above, every one. But its checkout stood in the machine's
  cache folder, where no locked limits lie beside it, so the sign-off
  command's ``lock`` check was not applicable in each of its runs (``27
  passed; not applicable: lock, ...``) and did not compare the
  configurations' limits with the locked ones. Attempt 1 had the same
  defect, which went unseen then. The release was therefore run again from
  a checkout in the work folder, where the lock check runs, as release 1.1
  was.

Compared with the README
------------------------

Every 1.15 GHz figure in the README's status and results table was taken
from this run and its checks, and compared with them line by line once
written. The 1.06 GHz figures stay those of ``release-1.1``, whose routed
DEFs this run rebuilt with the same MD5 sums, but for flat timing of the
1.06 GHz ECO revision: that check came after release 1.1 and was run on
release 1.1's build and its whole runs' parasitics (``flat-eco-1060``,
``runs/grade_1150.rst``); this run did not repeat it, since it makes no
1.06 GHz whole run.
