Release 1.1 run
===============

One ``make signoff`` from a clean checkout of commit ``11efcf2``, with an
empty build folder, on the build machine (15 cores, 47 GB and 16 GB of
swap), from 15:13 to 18:08 (2 h 55 min). It rebuilt the partition, the base
top and the ECO revision to GDS and ran the sign-off command's whole run,
with the deck and ``--record``, at each level: the partition's alone (8
cores), then the base top's (8 cores), the ECO revision's (4 cores) and the
top's ir check with each partition at 1 uW (2 cores) side by side. The
project's own checks and the hand-off views followed, and the target ended
with exit 0. The grid attempt's top drc seed (4 cores), an sdc retest (2
cores), two partition drc seeds (4 cores) and a CI run ran beside it at
times.

The routed DEFs of the partition, the base top and the ECO revision have the
same content (MD5) as the main build's of commit ``3ac7978``, on which the
grid runs of ``runs/power_grid.rst`` were made.

Verdicts
--------

=================  ======================  ===============  ===============================================
Level              Run                     Verdict          Open or failed checks
=================  ======================  ===============  ===============================================
``emlu_stage``     ``release-1.1-stage``   SIGNOFF PASS     none (28 passed)
``emlu_top``       ``release-1.1-top``     SIGNOFF OPEN     ``ir``, on its ``tool:`` rows (28 passed)
``emlu_top_eco``   ``release-1.1-eco``     SIGNOFF OPEN     ``ir``, on its ``tool:`` rows (29 passed)
=================  ======================  ===============  ===============================================

The top-cells run (``release-1.1-top-cells``, ``--only ir``) ended SIGNOFF
PARTIAL as an ``--only`` run does, its ir check passing. Excerpts of the
four reports are in ``signoff/reports/`` and the recorded figures in
``runs/signoff.csv``.

::

    SIGNOFF PASS emlu_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN emlu_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN emlu_top_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Figures
-------

=============================  ===================  ===================  ===================
Figure                         Partition            Base top             ECO revision
=============================  ===================  ===================  ===================
setup slack, worst corner      +83.6 ps (SS)        +115.6 ps (SS)       +60.1 ps (SS)
hold slack, worst corner       +13.6 ps (FF)        +13.8 ps (FF)        +13.8 ps (FF)
router and deck markers        0, 0                 0, 0                 0, 0
placed cells                   24,570               40,673               41,004
die area                       21,746 um²           250,178 um²          same as the base
utilization (sign-off)         48.4%                71.9%                71.9%
power (workload, TT)           56.9 mW              474.1 mW             474.0 mW
static IR drop (worst node)    0.53%                3.41% (VSS, at a     3.41% (VSS, at a
                                                    terminal)            terminal)
top's own cells at 1 uW        --                   0.43% VDD,           same grid
                                                    0.46% VSS
clock skew (sign-off)          28.9 ps              58.4 ps              58.8 ps
port-register skew             24.9 ps              16.6 ps              16.7 ps
=============================  ===================  ===================  ===================

Against release 1.0 the top lost 21.6 ps of setup (137.2 to 115.6 ps) and
the revision 22.0 ps (82.1 to 60.1 ps), from the mesh's M5 and M6 tracks;
hold stayed. The IR figure at the terminals is the sign-off check's load
model (``signoff/pending``); ``make ir-profile`` on this run puts the worst
other node at 0.70% on VDD (south strip's top row, 271.2 um, on
``u_stage4``'s terminal column) and 1.01% on VSS (north strip's first row,
263.3 um, on ``u_stage7``'s terminal column), where the two straps beside
the terminal carry 4.18 to 5.75 mA (VDD) and 3.39 to 3.48 mA (VSS) against
a median of 0.05 and 0.08 mA on the partition's other straps. Release 1.0's
worst other node read 1.52%.

Project checks
--------------

=======================================  ==========================================  ==================  =======
Check                                    Figure                                      Limit               Verdict
=======================================  ==========================================  ==================  =======
check-reset-x                            0 unknown cycles                            0                   PASS
check-reset-assertion                    0 unsynchronized loads                      0                   PASS
check-latency (routed partition)         6, 51, 2 cycles                             7, 62, 4            PASS
check-scan (routed netlists)             0 wrong bits, 8 chains of 7,869 to 7,919    0                   PASS
check-targets, partition                 SLVT 1.0%, 48.4% of the core                35%                 PASS
check-targets, top                       SLVT 0.0%, widest channel 8.64 um, M7       35%, 12 um, 3,708   PASS
                                         wires on 2,475 tracks, none reserved
check-flat-timing, func                  setup +74.7 ps, hold +13.6 ps, skew         0, 0, 100 ps        PASS
                                         86.0 ps, spread 82.6 ps (SS)
check-flat-timing, shift                 setup +688.4 ps, hold +13.6 ps, skew        0, 0, 100 ps        PASS
                                         86.0 ps, spread 83.7 ps (SS)
check-ir-budget                          1.09% VDD, 1.12% VSS                        1.5%                PASS
check-hold-count                         2,769 partition, 10,778 top buffers         reported            PASS
check-eco-cells                          8.52%; no flop, clock cell or partition     15%                 PASS
check-eco-clock                          none of 397 clock cells differs, register   5 ps                PASS
                                         mean within 0.5 ps
equiv-eco                                EQUIVALENT                                  --                  PASS
check-eco-budgets                        470 ps in, 500 ps out                       470, 500 ps         PASS
gatesim-stage-bench                      6 runs, 0 failed                            0                   PASS
=======================================  ==========================================  ==================  =======

::

    CHECK flat_timing_func PASS 74.7/13.6/86.0 0/0/100.0
    CHECK ir_budget PASS 1.09/1.12 1.5/1.5
    CHECK hold_count_emlu_top PASS 10778 -

The top's hold buffers rose from 9,858 (release 1.0) to 10,778 with the mesh
(``make check-hold-count``; the flat hold figure rose from +7.2 to +13.6
ps). Their kinds were not compared path by path.

Compared with the README
------------------------

Every figure in the README's status and results table was taken from this
run and its checks, and compared with them line by line once written. The
deck's coverage figures come from the seeded drc runs beside it
(``signoff/pending``, ``make check-drc-windows``): the top's seed 1 ran on
the grid attempt's build of the same routed DEF, whose GDS differs from this
run's only in the date records of its headers (195 records, no shape).
