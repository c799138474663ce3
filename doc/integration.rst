Integration notes
=================

Bandicoot-EMLU is delivered as a hardened top, ``emlu_top``, that contains
eight copies of the hardened stage partition ``emlu_stage``. The chip places
one unit in each of its four ingress pipes. This page lists what the chip
team needs to place, connect and time the unit.

Hand-off views
--------------

The chip receives these views of each revision.

=====================  ======================================================
View                   Content
=====================  ======================================================
GDS                    ``emlu_top.gds`` with the partitions merged in
LEF                    abstract of ``emlu_top``, pins and obstructions
Liberty                timing model of ``emlu_top`` at SS, TT and FF
netlist                ``emlu_top.v`` and ``emlu_stage.v`` after routing
SPEF                   parasitics of each level at each corner
SDC                    one file per mode (``func``, ``shift``)
=====================  ======================================================

Pins and edges
--------------

======================================  ========================================
Pins                                    Edge and layer
======================================  ========================================
``parser_*``                            west edge of the north strip, M4 and M6
``result_*``                            east edge of the north strip, M4 and M6
``clk``, ``scan_clk``, ``scan_en``,     west edge, mid-height, in the channel
``scan_mode``                           between ``u_stage1`` and ``u_stage2``
``rst_n``, ``scan_in``, ``scan_out``    west edge of the north strip
======================================  ========================================

The ECO revision moves ``result_valid`` and ``result_vector`` to the east half
of the north edge, for an action engine placed north of the unit. Both
revisions are delivered until the chip floorplan is approved.

Timing at the ports
-------------------

Every input goes straight into a register beside its pin and every output
comes from a register, ``parser_ready`` and ``result_valid`` included. The port budgets count from the mean
clock arrival at the port registers.

======================  =================  =================
Revision                Input delay (max)  Output delay (max)
======================  =================  =================
base                    360 ps             380 ps
ECO                     470 ps             500 ps
======================  =================  =================

``rst_n`` is asynchronous and is synchronized inside the unit. ``scan_mode``
and ``scan_en`` are static in each mode.

Routing and power
-----------------

The unit routes on M1 to M7. A third of the M7 tracks over the whole unit is
left free for the chip's pipe-to-pipe buses, as evenly spread stripes that
the unit's LEF shows as obstructions. The unit's supply is fed from the chip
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
