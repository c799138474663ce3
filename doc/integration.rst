Integration notes
=================

Bandicoot-EMLU is delivered as a hardened top, ``emlu_top``, that contains
eight copies of the hardened stage partition ``emlu_stage``. The chip places
one unit in each of its four ingress pipes. This page lists what the chip
team needs to place, connect and time the unit.

Two revisions of the top are delivered until the chip floorplan is
approved: the base revision ``emlu_top`` and the ECO revision
``emlu_top_eco``, which serves an action engine placed north of the unit.
Both contain the same partition. They differ only as listed under Revisions
below.

Hand-off views
--------------

``make handoff`` gathers the views of every level in ``build/handoff``, one
folder for the partition and one for each top revision, with an ``MD5SUMS``
file over the copies. Each view comes from the final routed database of its
level: ``5_route`` of the partition, ``6_repair`` of the base top and
``7_result_north`` of the ECO revision. ``make views-top`` and ``make
views-top-eco`` make the views of one revision without gathering them. The
release run ``release-1.0`` (``runs/release.rst``) built them from a clean
checkout of commit ``f08e679``; its routed databases are those of the
sign-off runs ``release-1.0-stage``, ``release-1.0-top`` and
``release-1.0-eco``.

The 1.15 GHz grade's views are gathered the same way in
``build/handoff_1150`` (``make GRADE=1150 handoff``), from the grade's own
layouts, and the release run ``release-1.2`` (``runs/release_1_2.rst``)
built them. Their abstracts have the outlines and the pins of the 1.06 GHz
views, shape for shape, and obstructions that follow the grade's own
routing. The timing models, parasitics and constraints are the grade's, and
the partitions' clock arrives earlier (Clocking and reset in the plan).

==========  =============================  =====================================================
View        Files                          Made from
==========  =============================  =====================================================
GDS         ``LEVEL.gds``                  the routed DEF merged with the kit's cell layouts; the
                                           top takes each partition from the partition's GDS
LEF         ``LEVEL.lef``                  abstract of the routed database: pins, and obstructions
                                           grown over the routed shapes
Liberty     ``LEVEL_SS.lib``, ``_TT``,     timing model of the routed database on its extracted
            ``_FF``                        wires, in functional mode, one corner a session
netlist     ``LEVEL.v``                    the routed netlist; the top's keeps the partitions as
                                           instances of ``emlu_stage``
SPEF        ``LEVEL_SS.spef``, ``_TT``,    extraction of the routed DEF by OpenROAD with the
            ``_FF``                        kit's rules
SDC         ``LEVEL_func.sdc``,            each mode's constraints as resolved on the routed
            ``LEVEL_shift.sdc``            layout, written in the SS session
==========  =============================  =====================================================

The corners are those of the kit's cell libraries.

======  ===============  ==============================================
Corner  Cells            Partition's view in the top's model
======  ===============  ==============================================
SS      0.63 V, 100 C    ``emlu_stage_SS.lib``
TT      0.70 V, 25 C     ``emlu_stage_TT.lib``
FF      0.77 V, 0 C      ``emlu_stage_FF.lib``
======  ===============  ==============================================

Each timing model is written in a session that loads only its own corner.
With several corners loaded, the fast model would take the slow corner's
clock-to-output and hide hold misses in the chip. The top's session reads the
partition's model of the same corner, so each partition enters the top's
model as a timed cell, and the top's SPEF holds the top's own nets only.
To time the unit flat, read ``emlu_stage_*.spef`` once for each of the
eight instances (``read_spef -path u_stage0`` and so on).

The models and the SDCs are written from the mode's constraints without
their ``set_driving_cell`` lines. A driving cell on the ports would be
counted into every arc of the model, and the chip times its own drivers
instead. Every port budget counts from the mean clock arrival at the port
registers, so the written SDC names a reference register clock pin
(``-reference_pin``) whose arrival is nearest that mean. The SDCs are
therefore good with the netlist and SPEF of the same folder only.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same extraction under each corner's name. No view spreads the
wires' resistance and capacitance over the corners.

Estimates
~~~~~~~~~

The SRAMs inside each partition are the kit's ``fakeram_256x128`` (four
banks) and ``fakeram_256x64`` (action data). They are abstract views: a LEF
with pins and obstructions, no layout, and one Liberty each at typical
conditions (``tt_1.0_25.0``, 0.7 V, 25 C). Their tables are flat, with
218 ps from clock to output and 50 ps of setup and hold at any slew and
load. The same view serves SS, TT and FF, derated by 10% each way instead
of 5%. Every figure that rests on these views is an estimate:

=============================================  ==========================================
Figure                                         Rests on
=============================================  ==========================================
the partition's internal setup and hold        the SRAMs' typical timing, used at every
slack, at every corner                         corner
the SRAMs' share of leakage and power          the typical view and the stated power
                                               (5 mW a bank, 3 mW an action memory)
DRC and LVS inside the SRAM outlines           empty cells in the GDS, which sign-off
                                               takes as black boxes
the SRAMs' pin access and blockages            the abstract LEF
setup and hold of the partition's ``rst`` pin  the SRAMs' 50 ps at ``ce_in``, which
in its models                                  ``rst`` reaches through logic
=============================================  ==========================================

Every other port of the partition, and every port of the top, meets a
register of standard cells, so no other port arc in the Liberty files passes
through an SRAM. The resistance and capacitance of the wires at TT and FF
are estimates too, for the reason given above.

Pins and edges
--------------

======================================  ========================================
Pins                                    Edge and layer
======================================  ========================================
``parser_*``                            west edge of the north strip, M4 and M6
``result_valid``, ``result_vector``     by revision (see Revisions)
``clk``, ``scan_clk``, ``scan_en``,     west edge, mid-height, in the channel
``scan_mode``                           between ``u_stage1`` and ``u_stage2``
``rst_n``, ``scan_in``, ``scan_out``    west edge of the north strip
======================================  ========================================

Timing at the ports
-------------------

Every input goes straight into a register beside its pin and every output
comes from a register, ``parser_ready`` and ``result_valid`` included. The
port budgets (see Revisions) count from the mean clock arrival at the port
registers. Every minimum delay is 0 ps.

``rst_n`` is asynchronous and is synchronized inside the unit. It must stay
low for at least 100 ps. ``scan_mode``
and ``scan_en`` are static in each mode.

Revisions
---------

==============================================  ==============================  ==============================
Item                                            Base (``emlu_top``)             ECO (``emlu_top_eco``)
==============================================  ==============================  ==============================
``result_valid``, ``result_vector[1087:0]``     east edge of the north strip,   east half of the north edge,
                                                M4 and M6                       M3 and M5
input delay (max)                               360 ps                          470 ps
output delay (max)                              380 ps                          500 ps
constraints                                     ``emlu_top_func.sdc``,          ``emlu_top_eco_func.sdc``,
                                                ``emlu_top_shift.sdc``          ``emlu_top_eco_shift.sdc``
final database                                  ``6_repair``                    ``7_result_north``
==============================================  ==============================  ==============================

The budgets hold in both modes, in shift mode against ``scan_clk``. The
other pins, the partitions and their placement, the modes and the test
access are the same in both revisions. Both revisions' views name the cell
``emlu_top``, so either can stand in the chip's netlist.

Routing and power
-----------------

The unit routes on M1 to M7. A third of the M7 tracks over the whole unit
(1,854 of 5,562, in 18 evenly spread bands 6.592 um wide) is left free for
the chip's pipe-to-pipe buses, and the unit's LEF leaves these bands open.
The layout keeps them free with routing blockages, which the abstract would
show as obstructions, so the views session removes them from its copy of the
database before it writes the LEF. The unit's supply is fed from the chip
grid onto its M7 straps at the points listed in the top's sign-off
configuration. The unit's share of the static IR-drop budget is 1.5% at the
top and 1.5% inside each partition.

Test
----

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) ``scan_clk`` at 100 MHz
clocks every flop except the two flops of the reset synchronizer. There are eight
chains from ``scan_in[c]`` to ``scan_out[c]``. Each chain runs through chain
``c`` of ``u_stage0`` to ``u_stage7`` in order and then through the top's own
flops, and leaves through an AND gate that ``scan_mode`` opens. Every clock gate is open in shift mode through its test enable.
