ECO revision from the routed base top
=====================================

These runs made the first database of the ECO revision (result bus on the
north edge, budgets of 470 ps in and 500 ps out) with the stage
``7_result_north``, as the ECO revision page describes it. The base top was
built apart from the main build, at commit ``c3813ce``, where the routed
repair stage was still called ``6_eco``. Its final database was linked in as
``6_repair`` through ``ECO_BASE_DIR``, and the partition's views came from the
same build through ``ECO_STAGE_DIR``. The base's own route left 77 router
markers, all at the partitions' chain pins. The base's flow has moved on
since (the partition's outline, a third strap pair over the middle rows, the
clock trunk), so the revision is to be made again on the closed base.

Tries
-----

========  ==========================================================  ====================
Try       Change                                                      Result
========  ==========================================================  ====================
1         port buffers moved to the pins, repair on global routes     -473 ps on global
                                                                      routes; 9,779 cells
                                                                      resized or added
2         repeater chains moved, routing, the base's routed repair    -89.8 ps, no setup
                                                                      repair
3         setup repair first with ``scan_en`` held at 0               +13.4 ps; a clock
                                                                      buffer and a flop
                                                                      moved
4         frozen cells held firm until the database is saved          +13.4 ps; sign-off
                                                                      -0.4 ps at two scan
                                                                      inputs
5         setup repair aims at 40 ps instead of 10 ps                 +13.5 ps; sign-off
                                                                      +6.9 ps
6         one more route after the repair                             as try 5; 15
                                                                      routing markers
                                                                      beside the output
                                                                      register
========  ==========================================================  ====================

Try 1 timed the moved design on global routes, which price every net from
its guide and lose the base's extracted wires. The worst path read -473 ps,
and the repair resized 9,060 cells and added 1,178 buffers, 20% of the top,
most of it for paths that met on the real wires. From try 2 on, the moved
nets are routed first and the repair works on extracted wires, where the
rest of the layout times as in the base.

In try 1 only the port buffer followed its pin, so the repair's buffers and
the inverter after each flop stayed at the east edge and the wire ran east
and back north. Try 2 moves each port's whole repeater chain onto the line
from the cell before it to the pin. The base's routed repair hook then did
no setup repair at all: it releases ``scan_en``, and under ``clk`` the shift
paths read -2,067 ps, which it judges out of reach. Try 3 repairs setup with
``scan_en`` at 0 first (a hook of its own, ``eco_repair.tcl``), then hold as
the base does, and met timing. The cell check then found a clock buffer
(``clkbuf_leaf_21__16152_``, by one site) and one output flop moved: dont_touch
keeps a cell's size but not its place, and the repair's legalization moved
neighbours. Try 4 sets every frozen cell firm for the whole stage, and a
second run of it gave the same database figure for figure.

The sign-off's timing of try 4 failed setup at SS by 0.37 ps on
``scan_in[1]`` and ``scan_in[0]`` into ``u_stage0``, which the layout tool read
at +25 ps::

    fail setup/func/SS: -0.000369 ns (at least 0), scan_in[1] to u_stage0/scan_in[1]; 2 of 23391 endpoints miss, by 0.000462 ns in all

The sign-off counts the input budget from a register clocked 867 ps after
the edge, where the layout tool's reference stands at 830 ps, and gives the
partition's pin 57 ps of setup time against 41 ps, so these paths lose about
25 ps between the two. The parser inputs, captured by the top's own flops,
lose under 4 ps. Try 5 aims the setup repair at 40 ps. The repair could not
bring the parser inputs past +13.5 ps, but it took the scan inputs to
+30 ps, and the sign-off to +6.9 ps.

The sign-off's routing check of try 5 found markers in the output register's
area, besides those at the partitions' chain pins that the base has too. The
layout tool's router counts none there. Try 6 routes once more after the
repair, as the base's own steps do before they write a database, but the
first tiling of its check shows the same 15 markers, on five nets
(``_06331_`` and ``net786`` on M3, ``_06416_`` on M4, ``_06470_`` on M2,
``net52852`` on M5). Whether the base has markers of its own there is not
known, because its own routing check was not run on this build. Try 6 is the
revision's database. The stage takes 5 min 30 s on four threads.

Timing
------

Worst slack in the layout session's own extraction, functional mode, before
and after the stage (try 5). The base's database is timed with the revision's
constraints.

=====================  ==============  ==============  ==============  ==============
Paths                  base, SS        revision, SS    base, FF        revision, FF
=====================  ==============  ==============  ==============  ==============
parser inputs, setup   -17.4 ps        +13.5 ps        +217.8 ps       +229.8 ps
result outputs, setup  -36.8 ps        +31.7 ps        +202.2 ps       +226.3 ps
scan inputs, setup     -24.9 ps        +30.0 ps        +219.1 ps       +242.3 ps
whole top, hold        +40.7 ps        +40.7 ps        +6.2 ps         +5.2 ps
=====================  ==============  ==============  ==============  ==============

On the base's database the revision's budgets left 250 endpoints failing at
SS. The stage leaves none in either mode.

Checks of the revision
----------------------

::

    eco_cells: data: 263 added, 2310 moved, 1891 resized
    eco_cells: 4464 changed cells of 49448 in the base (9.03%), bar 15%
    CHECK eco_cells PASS 9.03%/0/0/0 15%/0/0/0
    eco_clock: 517 clock cells in the base, 517 in the revision, 0 differ
    eco_clock: SS register skew     base    53.6 ps, revision    53.6 ps, change   -0.0 ps
    eco_clock: SS register mean     base   830.8 ps, revision   831.4 ps, change   +0.6 ps
    CHECK eco_clock PASS 0.6ps/0 5ps/0
    targets: M7 signal wires on 2450 tracks of 59148 routed nets, limit 3708, 0 on the reserve
    Verdict: EQUIVALENT (exit 0)

All 3,066 repeaters of the result chains changed: 2,277 count as moved and
the other 789 as resized, since the repair also sized them. The other 1,102
resized cells are the setup repair's work elsewhere, most of them threshold
swaps (its rounds report 1,526), and 33 more cells were moved by its
legalization. The insertion delay moved by 0.6 ps at most (the mean over the
top's registers at SS), and the largest change at any one clock pin was
3.9 ps. The base used 2,524 M7 tracks for signals, the revision 2,450, and
neither any reserved track.

The equivalence proof needed a job of its own for the top
(the ECO proof job in ``tools/``). With the partition's job the checker found no
relation between the registers and asked for the reset. Given ``rst_n`` as
the reset, it stopped on the clock mux and the clock gates (several clocks in
the golden), and with ``control_rule: off``, as for any design with several
clocks, it proved the netlist equal to the RTL in under two minutes, with
``scan_en`` and ``scan_mode`` at 0 and the eight partitions compared at their
pins.

Sign-off groups
---------------

Each group ran on its own, with ``-D`` pointing the configuration at the
base, the revision and the partition of this build.

==========================================  ==================================================
Groups                                      Result
==========================================  ==================================================
lock, design                                PASS (try 6)
equiv, rtl                                  PASS (try 6), with ``scan_en`` and ``scan_mode``
                                            at 0
size, structure, crossings                  PASS (try 6)
frozen                                      PASS (try 6): 263 cells added, 1,891 resized,
                                            3,122 moved, 5,588 nets rerouted; pins and pin
                                            order of the 1,089 result ports excepted
slack, electrical, parasitics, corners      PASS (tries 5 and 6): setup +6.9 ps (func, SS,
                                            scan inputs), hold +13.2 ps (FF)
clocks, sdc, constrained, exceptions        PASS (try 5): clock skew 43.6 ps, port skew
                                            27.4 ps (limit 30 ps); try 6 not finished
placement, macros, grid                     PASS (try 6); antenna N/A, the kit has no rules
routing                                     try 6 not finished; its first tiling shows the
                                            15 markers above and those at the chain pins
==========================================  ==================================================

The port entries of the revision's budgets do not bind. With the base's
constraints (360 and 380 ps) in place of the revision's, the ``sdc`` check
still passed, in a whole timing run of try 4 and in an early run on the
base's synthesized netlist. Moved ahead of the configuration's own shift-mode
``*`` entry, the shift entries failed those constraints as they should::

    fail input_delay/shift: parser_key[0], parser_key[100], parser_key[101] and 518 more: [0, 0.36] ns as written at SS (min at most 0, max at least 0.47)

The functional ``*`` entry comes from the locked limits, ahead of every entry
of the configuration, so no ordering of ours makes the functional budgets
bind. Entries in percent of the period, after ``*``, did not bind either.

Seen to fail
------------

===========================  ======================================================  ==========================
Check                        Bad input                                               Result
===========================  ======================================================  ==========================
``check-eco-cells``          try 5 against a bar of 5%                               ``FAIL 9.03%/0/0/0``
``check-eco-cells``          try 3, with a clock buffer and a flop moved             ``FAIL 8.81%/1/1/0``
``check-eco-clock``          a copy of try 4 with ``clkbuf_leaf_21__16152_`` moved   ``FAIL 0.5ps/1``
                             20 um west
``check-eco-clock``          try 4 against a limit of 0.2 ps                         ``FAIL 0.5ps/0``
``equiv-eco``                the partition's job, with no reset named                exit 2, no answer
===========================  ======================================================  ==========================

A missing snapshot file ends either script with ``FAIL - -`` and exit 1. In
the moved copy only the cell itself moved, not its wires, so its arrivals
barely changed and the check failed on the cell list alone.

Not checked
-----------

The deck (DRC and LVS), power and IR, the levels check and the whole
sign-off run were not run. The levels check needs the partition's own whole
run on the same GDS, which this build did not make. The routing markers
beside the output register are open: their nets are to be routed again, or
shown to be the base's own on the base's routing check.

On the closure-2 base
---------------------

The stage ran unchanged on the base top of run ``closure-2`` (commit
``387f5b7``), in the main build, in about six minutes. The router ended with
no marker, and the stage's last report gave setup +53.1 ps and hold
+14.2 ps.

=============================  ==========================================  =========
Check                          Figure                                      Verdict
=============================  ==========================================  =========
``check-eco-cells``            3,166 of 39,465 cells (8.02%): 90 added,    PASS
                               2,680 moved, 396 resized; no flop, clock
                               cell or partition changed
``check-eco-clock``            390 clock cells, 0 differ; register mean    PASS
                               +0.6 ps at SS, +0.4 ps at FF; skew and the
                               partitions' pins unchanged
``equiv-eco``                  EQUIVALENT                                  PASS
``check-eco-budgets``          470 ps in, 500 ps out in both SDCs          PASS
=============================  ==========================================  =========

Its whole sign-off run with the deck is recorded in the closure record, and
again in the release record (run ``release-1.0-eco``: SIGNOFF FAIL on ``ir``
alone, 29 checks passed).

Retest of the sdc row with version 1.6d
---------------------------------------

Run ``sdc-retest-1.6d`` (commit ``cf5d8f4`` with the base's two constraint
files copied over the revision's, on the main build of the closure-2 layouts)
ran ``signoff run signoff/emlu_top_eco.toml --only sdc`` with the sign-off
command's version 1.6d. Its ``sdc`` check passed 21 of 21 items, with
``input_delay`` and ``output_delay`` holding in both modes at three corners and
``unmatched`` reporting that no tighter entry binds nothing, although the
constraints set 360 ps in and 380 ps out against the named entries' 470 ps
and 500 ps. The ``tool:`` row ``eco_port_budgets`` stays, and
``make check-eco-budgets`` stands in for it.
