RTL freeze
==========

The RTL is frozen at commit ``2092eb5`` ("Shorten the scoreboard's late path
and give each reset-gated port its own synchronizer"), the last change under
``rtl/``. From here on an RTL change needs a reason from a report, a review
finding or a failing test, and goes through the same review as the plan.

What stood at the freeze, on the frozen RTL:

===========================  =========================================
Check                        Result
===========================  =========================================
bench (nine runs)            all pass, 1.9 s of simulation in all
workload                     1.00 passes per cycle (goal at least 0.98)
coverage                     269 of 269 lines, 78 of 78 branches
mutants, top                 30 of 30, and 19 of 20 in control logic
mutants, partition           29 of 30, and 20 of 20 in control logic
latency                      6, 51 and 2 cycles against 7, 62 and 4
four-state reset check       no unknown control output after reset
protocol models              both pass (``make model``)
===========================  =========================================

The two surviving mutants cannot be seen at the ports: a stage-ID flop whose
tied input already has the stuck value, and a metadata bit inverted in all
eight partitions at once, which cancels out. The verification page gives the
argument for each. A bench of a single partition would catch the second and
is not written yet.

Two findings of the layout were settled without an RTL change. The first
clock gate of each partition is enabled straight from ``in_valid``, and the
boundary budget is split to give that gate the time its early clock takes.
The chip-level scan order puts the top's flops after ``u_stage7``, so the
partitions' scan pins keep the RTL's connections.

Changes after the freeze
------------------------

=========  ===============================================  ==========================
Commit     Change                                           Reason
=========  ===============================================  ==========================
0a2c855    Two plain flops follow the reset synchronizer,   design review S2: the
           and every reset is taken from the second. The    synchronizer's raw output
           port gates on ``parser_ready`` and               fed nine registers
           ``result_valid`` that used the raw output are    (``make
           removed, so both ports now fall right after the  check-reset-assertion``
           fourth edge (interface, Reset section).          on the old netlist)
=========  ===============================================  ==========================

After this change the bench has twelve runs and all pass; coverage and the
mutants were run again by CI on the new RTL (``ci-function-top``,
``ci-function-stage``), with the same two survivors.
