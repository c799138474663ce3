ECO revision: result bus on the north edge
==========================================

The chip may place the action engine north of the unit instead of east of
it, so the unit is delivered in two revisions until the chip floorplan is
approved. The ECO revision ``emlu_top_eco`` is the base top ``emlu_top`` with
``result_valid`` and ``result_vector[1087:0]`` moved to the east half of the
north edge, and with the port budgets of the ECO revision. Its netlist is
the base's own, proved equal to the frozen RTL, and its partitions, flops and
clock tree are the base's, cell for cell.

The revision is one layout stage, ``7_result_north``, that starts from the
base's final routed database (``6_repair``). It names no cell, net or place
of the base, so it runs again without edits once the base is closed.

=======================  ============================  ======================================
Item                     Base                          ECO revision
=======================  ============================  ======================================
result pins              east edge of the north        east half of the north edge, M5 and M3
                         strip, M4 and M6              by turns
input budget (max)       360 ps                        470 ps
output budget (max)      380 ps                        500 ps
constraints              ``emlu_top_func.sdc``,        ``emlu_top_eco_func.sdc``,
                         ``emlu_top_shift.sdc``        ``emlu_top_eco_shift.sdc``
final database           ``build/emlu_top/6_repair``   ``build/emlu_top_eco/7_result_north``
sign-off configuration   ``signoff/emlu_top.toml``     ``signoff/emlu_top_eco.toml``
=======================  ============================  ======================================

Both budgets count from the mean clock arrival at the registers, as in the
base. The revision's constraints are the base's with the two budgets
changed, in every place where the base gives the link budgets (the parser
link, the result bus and the test ports, in both modes).

Result pins
-----------

The north edge is 355.968 um long, so its east half runs from 177.984 um to
the north-east corner. A pin on the north edge must be on a vertical layer:
M3 (0.036 um tracks), M5 (0.048 um) or M7 (0.064 um).

M7 is left out. The chip keeps a third of the M7 tracks over the unit for its
pipe-to-pipe buses, and those buses cross the north edge, so a pin in a
reserved stripe would block them. The two thirds that remain carry the M7
strap pairs and the top's own wires. In the east half they hold about 1,850
tracks, and with the straps taken off and a pin on every other track, against
the end-of-line rule, fewer than 800 pins would fit.

The straps also close part of M3 and M5. Each M7 strap is joined to the M2
rails of every row of the north strip by a via stack whose M3 and M5 pads are
about 0.5 um wide, so under a strap neither layer can leave the edge. The
east half holds 18 strap pairs of 0.544 um straps, and the VSS strap of the
pair over the rows between the columns, which stands on the middle of the
die: 37 straps. With 0.1 um kept clear on both sides of each, they close
37 x 0.744 = 27.5 um, and with 1 um kept free at the corner the east half
leaves 149.5 um for pins.

At the partitions' pitch of 0.144 um, the 1,089 pins need 156.8 um, which the
half edge has only before the straps are taken off, and 149.5 um holds 1,038
of them. The pitch therefore comes down to 0.120 um, with the layers taken by
turns as on the partitions' chain pins:

- M5 pins stand 0.240 um apart, five M5 tracks. M5's end-of-line keep-out
  reaches one track to the side, so three free tracks remain between two
  keep-outs. At three tracks (the partitions' 0.144 um on M5 alone) the
  router found no way onto most pins.
- M3 pins stand halfway between, on the nearest M3 track below, which puts
  them 0.216 or 0.252 um apart (six or seven M3 tracks).

Since M3 and M5 tracks never coincide, the 0.120 um pitch holds on each layer
only as an average. The stage lays out the slots from the corner westward,
skips the strap columns (a few slots fit between the two straps of a pair),
and finds 1,264 slots for the 1,089 pins (1,270 on a base without the middle
pair). The pins take the eastern 1,089 slots, from 354.92 um down to about
204 um, which leaves some 26 um at the middle of the edge free.

The pins keep the order of the base's east edge, turned round the
north-east corner: ``result_valid`` at the east end, then
``result_vector[1087]`` down to ``result_vector[0]`` going west. The output
register holds its high bits at the east side of its region, so this order
also keeps the wires short.

The grid, the M7 obstructions of the chip's reservation and every partition
stay exactly as the base has them. The router reaches the new pins on M2 to
M7 and may use M7 only in the free two thirds, and ``make targets-top``
with ``TARGETS_TOP_DEF`` set to the revision's DEF measures the reservation
as for the base.

The stage
---------

``flow/emlu_top_eco/result_north.tcl`` runs these steps in one layout
session, with the base's setup (libraries of both corners, wire values):

1. Read ``6_repair.odb`` and the revision's functional constraints.
2. Freeze the clock network (everything that ``clk`` and ``scan_clk`` reach
   before a register or partition clock pin: buffers, the clock mux and the
   clock gates), every flop and the partitions: they are dont_touch, and
   they are held firm in place until the database is saved.
3. Lay out the pin slots and move each result pin to its slot.
4. Move each result port's repeaters with it. From the port back to the
   first net that also feeds the scan chain, the port buffer, the repair's
   buffers and the inverter behind the flop's ``QN`` go onto the line from
   the cell before them to the new pin, evenly spread, and only they are
   legalized.
5. Take the wires off every net whose pins or cells changed, route these
   nets globally and in detail, with the rest of the layout in place.
6. Repair setup on extracted wires with ``scan_en`` held at 0, aiming at
   40 ps of slack, then hold with ``scan_en`` released, as the base's routed
   repair does. The repair sizes, adds and removes data-path cells only,
   rebuilds no logic and copies no register.
7. Route once more, so that the database is written after a route and not
   after the repair's extraction, which drops the router's patches.
8. Put the fillers back, and save ``7_result_north`` (database, DEF and
   netlist).

The setup repair is needed for more than the moved outputs. On the base's
own database the revision's budgets leave 250 endpoints short by up to
36.8 ps at SS: 85 result outputs at the east edge, 161 parser inputs whose
paths carry up to ten hold buffers from the base's hold repair (the worst of
them had 64 ps of hold slack at FF), and 4 scan inputs into ``u_stage0``. The
plan holds that the port registers sit beside their pins, so wiring and
sizing are enough.

The margin of 40 ps is wider than the base's 10 ps because the sign-off's
timing reads the scan inputs into ``u_stage0`` about 25 ps worse than the
layout tool does, from a later mean clock arrival and a longer setup time at
the partition's pins. With 10 ps the stage left them at -0.4 ps in the
sign-off.


At 1.15 GHz
-----------

The grade's revision is made by the same stage from ``emlu_top_1150``'s
routed database, with two settings of its own (``mk/eco.mk``). Run on the
grade's base as at 1.06 GHz, it left the result ports at -1.9 ps in the
layout tool and -36.2 ps in flat timing. The worst port,
``result_vector[144]``, had its SDFHx1 drive half of a 118 um run to the
moved inverter, 189.5 ps from clock to ``QN``.

- ``ECO_REPEATER_PLAN = driver`` puts the first cell of each chain beside
  the cell before it and the last at the pin, the rest evenly between. The
  flop then drives only its neighbour.
- ``ECO_SETUP_MARGIN = 90`` makes the repair aim at 90 ps over the layout
  tool's own timing of the ports. Flat timing counts the port budgets from
  the mean arrival over all the unit's registers, most of them inside the
  partitions, and read the result ports about 50 ps lower than the layout
  tool, which counts from the top's registers alone.

With both, flat timing of the revision passes at +6.7 ps (func, SS) on the
parasitics of its sign-off run, and 7.96% of the base's cells change. The
1.06 GHz revision keeps the even spread and the 40 ps margin
(``runs/grade_1150.rst``).

RTL and tests
-------------

The move is physical. The ports keep their names, widths and directions, so
neither the RTL nor the testbench changes, and there is no patch in
``eco/``. A later change of either would go there as a patch that make
applies to a copy, leaving the frozen RTL as it is.

Limits and how they are checked
-------------------------------

===========================================  ===================================================
Limit                                        Check
===========================================  ===================================================
partitions untouched                         The revision reads the partition's views from the
                                             base's partition folder and builds none. The cell
                                             check fails on any partition that differs in
                                             master, place or orientation, and the sign-off's
                                             levels check holds the partition's own run to its
                                             GDS and RTL.
no flop added, removed or moved              cell check; the sign-off's frozen ``logic`` keeps
                                             every register's name
no clock buffer or gate added, removed,      cell check, clock check (cells, places and every
resized or moved                             pin on each clock net), and the sign-off's frozen
                                             ``clock_tree``
data-path cells added, removed, resized or   cell check: under 15% of the base's cells, fillers
moved                                        and taps not counted
skew and insertion delay within 5 ps         clock check, at SS and FF on extracted wires
netlist equal to the frozen RTL              the equivalence proof (``make equiv-eco``) and the
                                             sign-off's ``equiv`` and ``rtl``
nothing else of the base changed             the sign-off's frozen ``ports``, ``pins``,
                                             ``pin_order`` and ``outline``, with the result
                                             ports excepted
===========================================  ===================================================

``scripts/eco_snapshot.tcl`` reads one database in the layout tool and writes
its cells with their kind (partition, physical, clock, flop or data),
master, place and orientation, and every pin on every clock net. Given a
corner, it also extracts the routed wires and writes the late rising clock
arrival at every register and partition clock pin in functional mode.

``scripts/eco_cell_count`` compares the cell lists of the base and the
revision. A cell counts as changed when it is added, removed, resized or
moved, and the changed cells other than fillers and taps are taken over all
of the base's cells other than fillers and taps. It fails when that share
reaches the bar (``ECO_CELL_BAR``, 15%), and when any partition, flop or
clock cell has changed. A resized flop counts against the bar only, since
the revision's repair never resizes one (flops are dont_touch).

``scripts/eco_clock_compare`` fails when a clock cell differs in name,
master, place or orientation, when a clock net has other pins, or when the
mean, earliest or latest arrival, or their spread (the skew), over the top's
registers or over the partitions' clock pins moves by more than 5 ps at SS or
FF. It also reports the largest change at any one clock pin.

Both end with a line ``CHECK <name> PASS|FAIL <figures> <limits>`` and exit
non-zero on a failure or when an input is missing or unreadable.

Sign-off configuration
----------------------

``signoff/emlu_top_eco.toml`` includes the locked limits of ``emlu_top``
unchanged, and adds the revision's budgets as named port entries after the
``*`` entries (``parser_*``, ``result_*``, ``scan_in*``, ``scan_out*``,
``scan_en``, ``scan_mode``), which can only tighten them. Note that the
sign-off command binds the first entry that matches a port, so these entries
hold the constraints to nothing yet: with the base's constraints in their
place its ``sdc`` check still passed, in a whole run and in an early run. It
still passed with the sign-off command's version 1.6d (run
``sdc-retest-1.6d``, ``--only sdc``, 21 of 21 items). Moved
ahead of the project's own ``*`` entry, the shift-mode entries did fail the
base's constraints, but the functional ``*`` entry comes from the locked
limits, ahead of anything in this file. Until that is settled, the
revision's budgets rest on its two constraint files. Its synthesized
netlist is the base's, since no logic changes. Its ``[frozen]`` table starts
from the base's routed DEF and keeps the ports, the clock tree, the logic,
the pins, the pin order and the outline, and excepts only the two result
ports, whose pins and place in the pin order are what the revision moves.
The base's placement is not kept as a whole, because the revision moves and
resizes repeaters whose names the base's repairs chose. The cell check covers
them instead.

Make targets
------------

========================  =========================================================
Target                    Result
========================  =========================================================
``eco-revision``          the stage, the merged GDS and the picture, in
                          ``build/emlu_top_eco``
``equiv-eco``             the proof of the revision's netlist against the RTL
``check-eco-cells``       the cell check against the base's database
``check-eco-clock``       the clock check against the base's database
``signoff-eco``           the sign-off command's whole run of the revision
========================  =========================================================

Every target depends on the base's final database by its content, so make
rebuilds the base first when its sources have changed. ``ECO_BASE_DIR``
(default ``build/emlu_top``) and ``ECO_STAGE_DIR`` (default
``build/emlu_stage``) point at another base and partition, for instance a
base built in another worktree, and ``signoff-eco`` hands both to the
sign-off configuration.
