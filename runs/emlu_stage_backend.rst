Stage partition from placement to sign-off
==========================================

These runs took ``emlu_stage`` from its placed database through the clock
tree, routing, GDS and the hand-off views to three whole sign-off runs. Each
step saves its database and DEF (``4_cts``, ``5_1_global``, ``5_route``), so
a change restarts from the step it touches. The partition routes, but not
cleanly. The turned SRAMs cannot be reached on their M4 pins without metal
over their obstruction, and the first clock gate misses its enable check.
Both need a change above the layout, described at the end.

Flow
----

The clock tree is built with the five SRAM clock pins taken off the net and
a bound of 30 ps on skew. Each SRAM then gets a buffer of its own beside its
clock pin, fed from the net above the nearest leaf of the ungated tree. The
SDC is read again once ``clock_tree_built`` is set, so that the port budgets
count from the mean register arrival. Timing is repaired with SS and FF
loaded (setup aims at 20 ps, hold at 15 ps), and ``scan_en`` is released from
its case analysis during hold repair, so the shift paths into ``SI`` get their
hold buffers too.

Routing runs on M2 to M6 (clock nets M4 to M6), with a 25% capacity cut on
every layer for global routing and a repair on the global routes. Fillers of
all three Vt go in after detailed routing, and the final database and DEF are
written before any extraction. OpenROAD extracts the routed DEF, because the
layout tool refuses to extract a layout with shorts. The GDS is streamed with
the platform's layer map and the kit's cell GDS, and its pin shapes are also
drawn as metal. The SRAMs have no layout in the kit and stay empty cells,
which sign-off takes as black boxes.

==================================  ==========================================================
Target                              Result
==================================  ==========================================================
``make cts-stage``                  ``4_cts.odb`` and ``.def``
``make route-stage``                ``5_1_global`` and ``5_route`` (odb, DEF), ``5_route.v``
``build/emlu_stage/5_route.spef``   OpenROAD's extraction and the final timing reports
``make gds-stage``                  ``emlu_stage.gds``
``make views-stage``                ``emlu_stage.lef``, ``.v``, ``.sdc``, and ``.lib`` and
                                    ``.spef`` for SS, TT and FF
``make picture-stage``              ``final.png``
``make signoff-stage``              the whole sign-off run
==================================  ==========================================================

First route: no access to the SRAM pins
---------------------------------------

The first detailed route stopped at once, because none of the 1,199 SRAM
pins had an access point. The SRAM pins are 24 nm squares on M4, and the
macro placer cannot snap a turned macro to the tracks. The floorplan now moves
each SRAM up and to the right by under one pitch, so that every pin centre
lies on an M4 track in y and an M5 track in x, and checks each pin. The moves
are at most 48 nm.

Run A and sign-off run 1
------------------------

The tree came out at 325 to 360 ps of latency at SS with 35 ps of skew (445
buffers). Hanging the SRAMs on a shared leaf first put 123 ps of wire on one
SRAM clock, since an SRAM clock pin weighs 25 fF, as much as 50 register clock
pins. With a buffer for each SRAM their clocks came within the register
spread, and the setup miss into the action SRAM (-110 ps) went away.

Global routing ended with 243 gcell edges over the adjusted capacity by 263
tracks, all of them with free tracks. The tightest spot is the west corner of
the north SRAM row, at 101% of what detailed routing can fill; the compare
channel and the M5 crossing of the SRAM block stayed below that. Detailed
routing stopped after four rounds with 2,868 violations:

================================  ======  ==========================================
Violation                         Count   Where
================================  ======  ==========================================
Short, M4                         1,199   one at each SRAM pin, against the SRAM
Metal, corner and end-of-line     1,350   at the SRAM pins, against the ends of the
spacing, M4                               SRAM's own M4 supply stripes
Short, M5 and M6; V5 spacing      ~250    over the north-west bank, where signal
                                          wires meet the grid's M4 to M6 via stacks
Other                             ~70     mostly the same places
================================  ======  ==========================================

The SRAM's M4 obstruction covers the whole macro. Turned by 90 degrees, its
pins sit on a horizontal edge, while M4 runs east and west. A via onto a pin
needs an M4 patch of 84 nm along the edge to meet the M4 minimum area, and
that patch lies over the obstruction and beside the stripe ends. Wiring a
short M4 stub out of each pin before routing did not help, since the router
still made its own patch (1,199 shorts again), and halving M5 and M6 capacity
over the SRAMs took the M5 shorts from 160 to 98 only.

The whole sign-off run ended ``SIGNOFF FAIL`` in 22 minutes, with 20 checks
passed. Equivalence, the bench, gate simulation, power (58.9 mW) and IR drop
(0.99%) passed. The failures were these::

    fail setup/func/SS: -0.079989 ns (at least 0), in_valid to u_gate_q1.u_icg/ENA;
         9 of 14653 endpoints miss, by 0.1649 ns in all
    fail slew/func/SS: 72 pins over; worst _23930_/C2 0.3272 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row emlu_stage:clocks: remove the row
    fail opens: 1 of 32476 signal nets open: net2364 (rebuffer2364/Y ... does not reach
         out_vector[354]$_DFF_P_/SE)
    error run: runs/signoff.csv has no row for emlu_stage: run once with --record

Hold passed at every corner (+1.6 ps at FF). The clock checks passed on every
item, with 70 ps of skew by the timer and 51.8 ps of clock slew at TT.

The clock gate miss is not a layout fault. ``in_valid`` enables
``u_gate_q1`` straight from its port, and the gate is checked at its own clock
pin, about 210 ps before the registers behind it get the clock, while the
port budget lets ``in_valid`` arrive 613 ps after the mean register arrival.
Even with no logic on the path, the check misses by about 15 ps at SS.
Letting the tree builder copy clock gates (16 copies) made it worse
(-299 ps), because the enable then had to reach the copies.

Runs B to D and sign-off run 2
------------------------------

The 8 other setup misses were ``rst`` paths that lost 20 to 40 ps between
global routing and extraction, and the slew misses came from the same kind of
difference. Run B aimed setup repair at 20 ps and hold repair at 15 ps, and
kept 15% of slew and load in hand on the global routes. A check of slack and
electrical alone left the gate miss, 1.5 ps of hold at an SRAM input and two
``scan_en`` pins over the slew limit.

Run C gave the SRAM clock pins 10 ps more hold uncertainty during repair. The
hold buffers on ``rst`` then pushed four ``rst`` to SRAM paths past setup (up
to -50 ps), so we dropped it. The SRAM needs about 55 ps of hold and of
setup at ``ce_in``, and ``rst`` reaches ``ce_in`` through the end of its
reset tree, so padding for hold at FF soon costs setup at SS.

The SRAM moves of runs A and B made the ``scan_en`` tree 13 cells deep at
placement, one more than the floorplan check traces, which then failed 14
scan flops. Moving the SRAMs up and to the right instead of to the nearest
track gave a placement that meets the check again. Run D also released
``scan_en`` from its case analysis for the repair on the global routes.

Sign-off run 2 (run D) ended ``SIGNOFF FAIL`` with 22 checks passed, electrical
failed, and routing, drc, lvs and slack open under their rows::

    fail slew/func/SS: 33 pins over; worst vector_q3[289]$_DFF_P_/SE 0.3822 ns (at most 0.32)
    fail setup/func/SS: -0.066938 ns (at least 0), in_valid to u_gate_q1.u_icg/ENA;
         1 of 14653 endpoints miss
    fail hold/func/FF: -0.004553 ns (at least 0), rst to u_probe.u_bank1.u_ram/ce_in;
         3 of 14653 endpoints miss, by 0.009831 ns in all

The worst slew pins hang on an ``INVx2`` of the ``scan_en`` tree in the
compare channel that reaches 16 flops across the north SRAM row. The global
routes foretold 201 ps there and extraction gave 367 ps, because nets that
cross the SRAM block come out of detailed routing far longer. An ``INVx4``
brings it to 246 ps.

Run E and sign-off run 3
------------------------

Run E keeps 35% of slew in hand on the global routes and makes every cell of
the ``scan_en`` tree x4 at least (375 cells). OpenROAD's extraction then shows
5 pins over the slew limit, up to 364 ps, all on logic and scan nets that
cross the SRAM block.

Sign-off run 3 (run E) ended ``SIGNOFF OPEN``: 22 checks passed, and
routing, drc, lvs, slack and electrical failed only under their pending
rows. Power was 59.2 mW, IR drop 1.18%, clock skew 56 ps by the timer and
clock slew 44.7 ps at TT::

    fail slew/func/SS: 5 pins over; worst _23845_/C2 0.3715 ns (at most 0.32)
    fail setup/func/SS: -0.06737 ns (at least 0), in_valid to u_gate_q1.u_icg/ENA;
         1 of 14653 endpoints miss
    fail hold/func/FF: -0.000572 ns (at least 0), rst to u_probe.u_bank3.u_ram/ce_in;
         2 of 14653 endpoints miss, by 0.001083 ns in all
    fail shorts: 105 shorts
    fail rule/V5.S.1-2-3: 23 of 'Min. spacing between V5 : 33nm'

Sign-off's setup slack reads about 9 ps worse than OpenROAD's extraction of
the same DEF, and its hold about 3 ps better.

=============================  ==============  ==============  ==============
Figure                         Run A           Run D           Run E
=============================  ==============  ==============  ==============
WNS, SS (sign-off)             -80.0 ps        -66.9 ps        -67.4 ps
TNS, SS (sign-off)             -164.9 ps       -66.9 ps        -67.4 ps
worst hold (sign-off)          +1.6 ps         -4.6 ps         -0.6 ps
slew pins over the limit       72              33              5
router violations              2,868           2,872           2,915
global route over capacity     263 tracks      255 tracks      286 tracks
cell area (sign-off)           4,411 um2       4,506 um2       4,525 um2
placed cells (sign-off)        30,585          31,951          32,115
hold buffers                   about 9,800     about 11,000    about 11,100
=============================  ==============  ==============  ==============

What is left
------------

- SRAM pin access. The kit's ``fakeram_256x128`` and ``fakeram_256x64`` keep
  their pins on M4 along one long edge and block all of M1 to M4, which suits
  them only unturned. Unturned, a bank is 84 um tall, more than the 71.8 um
  partition, so either the partitions grow to about 90 um (and the top's
  outline to about 830 um), or the SRAMs need views whose pins can be reached
  when turned, for example on M5. Until then routing, drc and lvs cannot pass,
  and the router gives up its later rounds, which leaves the markers over the
  north SRAM row as well.
- The enable of ``u_gate_q1``. It needs an RTL change in ``rtl/emlu_stage.v``,
  for example the gate enabled from a register, or clock gates at the leaves
  of the ``gclk_q1`` tree.
- Hold buffers. Hold repair adds about 11,000 buffers against the 1,150 that
  the plan expected. Most sit on the vector copy between gated domains (about
  2,700 chains end at ``D``) and on the scan paths (1,400 at ``SI``), where
  30 ps of skew and 5% derates on 300 ps of latency stand against a flop's
  45 ps clock-to-output at SS.
- Slew on nets that cross the SRAM block, which a repair after routing would
  mend. The layout tool refuses to time a layout with shorts, so that repair
  waits for clean SRAM pins.
- Global routing ends with some edges over the adjusted capacity, all with
  free tracks. The views are written from a layout with shorts, and the SPEF
  is OpenROAD's extraction of the routed DEF.
