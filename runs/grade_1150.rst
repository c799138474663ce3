1.15 GHz grade
==============

The frozen RTL was closed again at 1.15 GHz, 869 ps at SS, for the base top
and the ECO revision, beside the released 1.06 GHz grade. The grade has its
own constraints' numbers (``constraints/grades.tcl``), configurations, build
folders and make targets (``GRADE=1150``). The budget that decided where to
look is in the plan's section Timing at 1.15 GHz. Development runs used the
main build on this machine; the release run is ``runs/release_1_2.rst``.

The 1.06 GHz grade first
------------------------

Every SDC now takes its period from ``constraints/grades.tcl``, and every
stamp holds the grade, so the 1.06 GHz levels were rebuilt from synthesis.
Their routed DEFs came out with release 1.1's MD5 sums
(``runs/release_1_1.md5``, ``make check-release-1-1``), after each of the
changes below, and the partition's sdc check passed on the new SDC (20 of
20 items).

::

    emlu_stage/5_route.def: OK
    emlu_top/6_repair.def: OK
    emlu_top_eco/7_result_north.def: OK

Flat timing of the 1.06 GHz ECO revision, on release 1.1's build and the
parasitics of its whole runs (``make check-flat-timing-eco``), passes:

=========  =============  ============  ==============================
Mode       setup (SS)     hold (FF)     skew between joined registers
=========  =============  ============  ==============================
func       +30.8 ps       +13.6 ps      86.0 ps
shift      +688.4 ps      +13.6 ps      86.0 ps
=========  =============  ============  ==============================

Its worst path is ``result_vector[33]``: the output register is clocked at
540 ps (late, SS) and the port's budget counts from the partitions'
registers, the mean of the whole unit, at 461 ps (early). The base's flat
run reads +74.7 ps, since its result ports sit beside the output register.

First build at 869 ps
---------------------

Run ``grade-1150-a`` built every level at 869 ps with the 1.06 GHz
settings. The partition closed at once, within the budget's +9.6 ps on its
hash path: synthesis estimated 4 ps in hand, the flow read +102.3 ps at
placement (ideal clocks), +27.1 ps after the tree and +50.5 ps routed
(+86.1 ps at 943 ps), with hold at +14.2 ps and no router marker. Its
layout did not change after this run.
The top's flow ended at +53.7 ps, the ECO revision's at +8.8 ps. Flat timing
of the base, with the wires extracted by OpenROAD, failed:

::

    flat: func FF worst setup 233.5 ps, worst hold -4.2 ps
    flat: func SS hold skew 105.2 ps between joined registers, limit 100 ps
    CHECK flat_timing_func FAIL 22.0/-4.2/105.2 0/0/100.0

The hold miss ran from ``parser_meta[86]`` into the input register, with the
port's budget counted from a partition register at 308.6 ps and the capture
at 377.0 ps (FF). The tree step's report showed why:

::

    [INFO CTS-0995] The tree is deep. Paths lose less if cells that lie far apart are joined in twos to fours, so it is built that way.
    Clock: 0 buffers ahead of the register tree's branch point clkbuf_0__16151_ removed
    Clock: 5 delay steps; registers -3.3 ps from the partitions' registers, partition pins at 412.5 ps plus 177.0 ps inside

Grown from the registers' centre, the tree had its root there and its first
branches back beside the trunk, about 200 um after the register tap. Five
delay steps went ahead of every partition tap, against three at 1.06 GHz,
and the routed registers' means at FF were 352.5 ps (partitions) and
373.8 ps (top).

Clock: the tree from the register tap
-------------------------------------

Run ``grade-1150-b`` grows the tree while the mux stands at the register
tap's place (``TOP_TREE_ORIGIN = tap``, commit ``6bffecb``). Flat arrival
means, routed, late edge:

=====================  ==============  ===========  ==============  ===========
Run                    partitions, SS  top, SS      partitions, FF  top, FF
=====================  ==============  ===========  ==============  ===========
release-1.1 (943 ps)   535.0 ps        551.6 ps     340.9 ps        344.6 ps
grade-1150-a           576.4 ps        579.0 ps     352.5 ps        373.8 ps
grade-1150-b           498.9 ps        510.8 ps     314.0 ps        317.8 ps
=====================  ==============  ===========  ==============  ===========

::

    Clock: mux at the register tap's place (180.0, 509.5) um while the tree is built
    [INFO CTS-0901]  Latency 532.4 - 544.3 ps, skew 11.9 ps, largest slew at a register 44.2 ps, wire 11922 um
    Clock: 2 delay steps; registers 8.3 ps from the partitions' registers, partition pins at 333.7 ps plus 177.0 ps inside

The top's flow ended at +26.6 ps. Flat timing passed, first on OpenROAD's
wires and then on the parasitics of the sign-off command's timing run of
this layout (``timing-top-1150-b``):

::

    CHECK flat_timing_func PASS 21.3/9.6/78.5 0/0/100.0      (OpenROAD's wires)
    CHECK flat_timing_func PASS 11.6/8.1/80.3 0/0/100.0      (sign-off parasitics)
    CHECK flat_timing_shift PASS 443.8/6.6/80.8 0/0/100.0    (sign-off parasitics)

The sign-off timing run read the base at +42.2 ps (chain crossing
``u_stage3`` to ``u_stage4``), every slack item passing.

ECO revision
------------

The same revision stage on the grade's base missed at the result ports.

==================  ==========================  =============  ===============  ===============
Run                 change                      layout tool    flat, func (SS)  cells changed
==================  ==========================  =============  ===============  ===============
eco-1150-b          as at 1.06 GHz              -1.9 ps        -36.2 ps         --
eco-1150-c          repeaters from the driver   +46.9 ps       -5.0 ps          7.96%
eco-1150-d          and a 90 ps repair margin   +48.9 ps       +11.3 ps         7.96%
==================  ==========================  =============  ===============  ===============

The flat figures use OpenROAD's wires. In ``eco-1150-b`` the worst path was
``result_vector[144]``: its SDFHx1 drove half of a 118 um run to the moved
inverter, 189.5 ps of clock-to-output, then the inverter and a BUFx6f at the
pin. The revision script spreads each result chain evenly towards the pin,
the last cell at the pin, so the flop always drove the first stretch.
``ECO_REPEATER_PLAN = driver`` puts the first cell beside the flop instead.
In ``eco-1150-c`` the worst path moved to ``result_valid``, whose INVx1 and
two BUFx2 the repair left alone at its 40 ps margin, since the layout tool
counts the port budgets from the top's own registers and read it well over
+47 ps. Flat timing counts them from all the unit's registers, and read the
result ports about 50 ps lower, so the grade's repair aims 90 ps over the
tool's own figure (``ECO_SETUP_MARGIN``). The 1.06 GHz grade keeps the
release's plan and margin.

The sign-off timing run of ``eco-1150-c`` read every slack item passing,
worst +49.4 ps on ``scan_in[5]`` into ``u_stage0``, parser inputs +56.8 ps
and result outputs +58.4 ps, the three classes that the plan's budget
expected to lose.

Checks at the grade
-------------------

On the ``grade-1150-b`` base and the ``eco-1150-d`` revision every project
check passed: reset, reset assertion, latency (6, 51 and 2 cycles), scan
shift, targets (SLVT 1.8% of the partition's cells and 0.0% of the top's),
the partition testbench on the synthesized and routed partition netlists at
0.869 ns (6 of 6), the ECO revision's cell count (7.96%, no flop, clock
cell or partition changed), clock (375 clock cells, none differ; register
mean +0.1 ps at SS and -0.0 ps at FF), equivalence (EQUIVALENT) and budgets
(470/500 ps).

The partition's whole sign-off run at the grade (``signoff-stage-1150``,
without ``--record``) passed 28 checks and failed only ``record``, which has
no row for the new level until a run with ``--record``: setup +50.8 ps, hold
+13.8 ps, 59.6 mW, IR drop 0.44%, port-register skew 32.6 ps.

Hold buffers
------------

``make check-hold-count`` at the grade, against release 1.1:

======================================  ===========  ===========
Kind                                    1.06 GHz     1.15 GHz
======================================  ===========  ===========
partition, total                        2,769        2,448
top: scan hops (shift)                  2,415        1,011
top: gated branches                     544          326
top: ports and partition pins (func)    7,812        7,901
top: from ``u_stage7``'s ``out_vector`` 4,662        5,571
top: from ``parser_key``                2,459        1,788
top, total                              10,778       9,246
======================================  ===========  ===========

The top's buffers sit where they sat at 1.06 GHz, on the port paths and on
the return path from ``u_stage7``'s outputs into the south strip's
registers, which lie right under the partition's pins. The shorter,
tap-grown tree brings the top's registers closer to each other and to the
partitions, so the scan hops and gated branches need fewer. The return path
needs more: the partitions' registers now launch about 4 ps (FF) ahead of
the top's, and each of the 1,088 bits has almost no wire to hide it.

Release attempt
---------------

Run ``release-1.2-attempt-1`` was one ``make signoff`` from a clean checkout
of commit ``526e4d9`` with an empty build folder. An earlier start on
``dc09d42`` was stopped after 30 minutes, because
``scripts/ir_estimate`` did not follow the configuration's includes to the
feed points and ``check-ir-budget`` would have failed at the end (fixed in
``526e4d9``). The attempt:

- rebuilt the 1.06 GHz routed DEFs, which matched release 1.1's MD5 sums
  (all three ``OK``);
- built the 1.15 GHz grade, whose routed DEFs have the same MD5 sums as the
  development builds above (``grade-1150-b`` and ``eco-1150-d``);
- passed the partition's whole run with ``--record`` (``SIGNOFF PASS
  emlu_stage_1150: 27 passed``; the rows are in ``runs/signoff.csv`` and the
  excerpt in ``signoff/reports/emlu_stage_1150.txt``) and the top's ir run on
  its own cells (``ir`` PASS);
- died about an hour into the tops' whole runs, when the build machine's disk
  filled (``OSError: [Errno 28] No space left on device`` in the revision's
  drc check). Each top had passed 24 checks by then, drc among them for the
  base top and frozen for the revision, and neither run gave a verdict.

The disk then held the release 1.1 build, this attempt's build, the
development builds of both grades, a CI clone and three old grid attempts.
The grid attempts, the CI clone, an old retest and the attempt's build were
removed, which left 49 GB free. No release run of the grade has finished, so
release 1.2 is not made and ``v1.2`` is not tagged.

The checks that the attempt did not reach were then run alone on the
development build, whose routed DEFs are the same:

================  ==============  ===========================================
Run               Level           Result
================  ==============  ===========================================
partial-top-1150  base top        routing PASS (5 of 5); ir OPEN on its
                                  ``tool:`` rows: 3.53% VDD at ``u_stage3``'s
                                  terminal, 3.58% VSS at ``u_stage6``'s
partial-eco-1150  ECO revision    routing PASS (5 of 5), drc PASS (3 of 3,
                                  512 of 2,556 windows); ir OPEN, the same
                                  figures as the base
================  ==============  ===========================================

::

    OPEN  ir           0 of 2 items passed, 2368 s
            fail drop/VDD: 3.5274 % (at most 1.5), 24.7 mV at u_stage3 (88.344, 114.837)
            fail drop/VSS: 3.5753 % (at most 1.5), 25 mV at u_stage6 (267.624, 378.567)
    PASS  routing      5 of 5 items passed, 2652 s

With the timing-only runs above, every check of the tops' whole runs has now
passed on these layouts at least once, except ``ir`` at the terminals (its
``tool:`` rows; ``make check-ir-budget`` passes at 1.10% and 1.11%) and the
``levels``, ``goals`` and ``record`` checks, which only a whole run makes.
None of this was a verdict. The release run, one ``make signoff`` from a
clean checkout with over 35 GB free, was made afterwards as ``release-1.2``
on commit ``52a299a`` (tag ``v1.2``): it gave the whole runs' verdicts and
the grade's figures (``runs/release_1_2.rst``).
