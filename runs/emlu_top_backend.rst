Top from placement to sign-off
==============================

These runs took ``emlu_top`` from its placed database through the clock
tree, routing and the merged GDS to sign-off. Each step saves its database
and DEF (``4_cts``, ``5_1_global``, ``5_route``), and the content stamps
restart the chain from synthesis or the floorplan whenever the RTL or the
partition's views change. Both changed several times while we worked, so
the figures below name the build they come from.

Flow
----

The clock comes in on the west edge between ``u_stage3`` and ``u_stage4``
and passes the clock mux. Two branches leave the mux.

The trunk to the partitions is placed by script. It climbs on M7 in one
column half a slot east of the partitions' ``clk`` pins, clear of the chip's
M7 band, with one buffer in row 7 of a channel at each level: the root in
the channel of the clock pin, then channels 2 and 6 (151.7 um away), then
channels 1, 3, 5 and 7 (75.9 um), and each of these feeds one tap straight
above it and one a slot to the west in its own channel. Each tap runs half
a slot back to its pin. Routed, every branch has the same wire within a few
microns:

===================  ===================
trunk net            routed length
===================  ===================
root (both halves)   312.6 um
level 1              154.5 um
level 2              152.7 to 154.5 um
taps                 39.0 to 41.7 um
===================  ===================

The top's registers and clock gates get their tree from the tree builder,
with the partition pins taken off the clock net while it works. Buffers
then go in one at a time ahead of the trunk or ahead of the register tree
until the registers' mean arrival sits at the partition pins' arrival plus
the middle of the partition's own tree (the midpoint of
``min_clock_tree_path`` and ``max_clock_tree_path`` in its slow view). The
trunk and these buffers are kept out of repair. The SDC is then read again
with ``clock_tree_built`` set, setup is repaired at SS and hold at FF with
both corners loaded, and ``scan_en`` is released during hold repair.

Routing runs on M2 to M7 (clock nets M4 to M7) with a 15% capacity cut for
global routing, repair on the global routes, detailed routing, fillers and
the final database. The GDS takes the top's cells from the kit and each
partition from the partition's routed GDS, keeping the library's layout
where the partition's GDS repeats a kit cell.

Run A: registers on trunk branches
----------------------------------

In the first tree the registers hung on one net from the trunk's root, and
the builder got that net and the ten clock gates' nets by name. It balanced
each net alone and the gated branches not against the rest, so the
registers came out at 998.6 ps on average, 250 ps behind the partitions'
registers (446 ps at the pins plus 306 ps inside), and spread from 560 ps to
1,120 ps. Hold repair then met 4,245 endpoints at up to -516 ps, and we
stopped the run.

Run B: the register tree in the regions
---------------------------------------

With the partition pins off the net, the builder's own tree balanced every
gated branch within 30 ps except the south strip's:

==========================  ===============  ===============
registers behind            regions kept     regions dropped
==========================  ===============  ===============
``u_return.u_south_gate``   739 to 898 ps    710 to 726 ps
all other gates             678 to 761 ps    704 to 727 ps
==========================  ===============  ===============

The builder keeps its buffers out of placement regions, so the south strip's
tree was built from the channel above ``u_stage7`` and crossed the partition
four times on the way down. The regions have done their work after
placement, and the tree step now drops them.

Run C: the return flags
-----------------------

With the first RTL, the tree step ended at -58.6 ps on
``u_return.south_return_q`` to ``u_scoreboard.passes_q[0]``: 530 ps of
repeated wire from the south strip and 280 ps of scoreboard logic. The RTL
owners shortened that path. After their change two flags from the south
strip set the worst paths at global routing. ``south_return_q`` and
``south_finished_q`` drive the landing clock gate's enable across the whole
unit, and the gate checks the enable at its own clock, about 230 ps ahead of
the registers behind it. Hold buffers on the chain inputs had also
lengthened the ``scan_in`` budget paths:

.. code-block:: text

   -16.4 u_return.south_return_q$_SDFF_PP0_   u_return.u_landing_gate.u_icg/ENA
   -40.0 u_return.south_finished_q$_SDFF_PP0_ u_return.u_landing_gate.u_icg/ENA
   -39.2 scan_in[5]                           u_output.result_vector_q[203]$_DFF_P_/SI

Both flags now take their clock one level up their branch, about 40 ps
early, which their inputs from ``u_stage7``'s pins right above them can
afford, and setup is repaired once more after hold repair on the global
routes.

=================  ==========  ==========
global route       before      after
=================  ==========  ==========
setup WNS (SS)     -40.0 ps    +31.3 ps
setup TNS (SS)     -111.7 ps   0
hold WNS (FF)      +10.1 ps    +10.1 ps
=================  ==========  ==========

Sign-off
--------

Run 1, a whole run, was stopped at the deck. Its DRC covers 497 windows of
10 um at 2 to 3 minutes each, about seven hours on four cores, and the
partition's views had changed under it. In its first 12 windows the markers
beyond the stock set were V6.S.1-2-3 (1,176), GCUT.AUX.1 (31), M4.W.5 (16),
M2.A.1 (7), M5.W.5 (2) and V1.M2.EN.2 (1). The V6 markers come from the
supply stacks between the M2 rails and the M7 straps, whose V6 cuts the grid
generator had set 34 nm apart. The grid now gives that connection a cut
pitch of 78 nm, as at the partitions.

Run 2 took every group but the deck, on the build of run C. Slack, clocks,
electrical, parasitics, corners, power, LVS, macros and antenna passed
every item but the one that asks for their pending rows to go, and those
rows are gone. The lines that still fail:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail macros: 8 of 8976 macro inputs differ from the synthesised netlist:
           u_stage0/scan_in[0], u_stage0/scan_in[1], ... and 3 more
   FAIL  rtl          5 of 6 items passed (the same 8 macro inputs)
   OPEN  routing      4 of 5 items passed
           fail rules/Lef58EolKeepOut/M5: 64 ... _07472_ and inst:u_stage7 at 83.424 4.158 um
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 10.486 % (at most 1.5), 73.4 mV at u_stage6 (173.016, 113.757)
   OPEN  levels       fail emlu_stage: build/signoff_stage/report.json says OPEN
   SIGNOFF FAIL emlu_top (not signed off): 15 passed; failed: equiv, rtl, macros,
   antenna, power, lvs, corners, parasitics, slack, clocks, electrical; open:
   routing, ir, levels, record; not run: drc

===========================  ==============  ==============
figure (run 2)               SS              FF
===========================  ==============  ==============
setup WNS, functional        +67.9 ps        +283.7 ps
hold WNS                     +28.9 ps        +8.1 ps
``result_valid`` out, setup  +175.9 ps       +356.9 ps
``parser_ready`` out, setup  +177.0 ps       +360.8 ps
``result_valid`` out, hold   +228.2 ps       +112.1 ps
``parser_ready`` out, hold   +215.0 ps       +100.0 ps
port register skew           14.2 ps         11.9 ps
===========================  ==============  ==============

The two reset-gated outputs start at their own synchronizers'
second stage (``u_reset_sync_result.u_second`` and
``u_reset_sync_parser.u_second``) and keep over 170 ps at SS.

The open items:

``equiv`` and ``rtl``
    Each chain runs from its ``scan_in`` pin through the top's own flops
    into ``u_stage0``, so the layout feeds ``u_stage0/scan_in[0]`` to ``[7]``
    from the last top flop, where the synthesized netlist ties them to the
    ports. ``[[inserted]]`` can name only ports. Stitching the top's flops
    after ``u_stage7`` instead, in front of the ``scan_out`` gates, would
    leave every partition input as synthesized, but it changes the chain
    order that the plan and the integration notes give.

``routing``
    The router leaves 392 M5 spacing markers and sign-off finds 64
    end-of-line markers, all at the partitions' chain pins, at the same x
    on every partition. The partition's abstract draws a solid M5
    obstruction 84 nm tall along its north and south edges, from 8.1 um to
    169.7 um and from 171.7 um to 331.0 um, with the pins inside it. The
    partition's routed DEF has no metal beside the first of those pins.

``ir``
    Every partition's terminal sits 70 to 73 mV below the supply at TT,
    where its 59.19 mW enters the grid. The top's own cells drop under
    1 mV, so the drop is in the path from the M7 straps into the
    partition's M6 supply stripes.

``levels``
    The partition's own whole run says OPEN.

Final build
-----------

The partition's views changed once more after run 2, and the final build
takes them and the new grid connection:

=====================================  =========================
figure                                 value
=====================================  =========================
cells (no fill, taps or partitions)    51,667
hold buffers (tree and global route)   8,566
global route WNS / hold WNS            +80.3 ps / +10.1 ps
global route overflow                  19 tracks (M2, M3, M4, M6)
router markers                         464 (M5 spacing)
partition pins, skew SS / FF           1.7 ps / 1.3 ps
top registers at SS                    706.8 to 768.7 ps
partitions' registers at SS            709 to 828 ps
all registers, spread SS / FF          121.9 ps / 73.9 ps
=====================================  =========================

The spread across the hierarchy is over the plan's 100 ps at both builds.
The partition's newest view puts its registers 151.6 to 270.3 ps behind its
pin, 118.7 ps apart, so no top tree can close it.

The global route ends with 19 tracks over capacity, all in the first rows of
the north strip, where the return path's 1,108 bits come down from M7 to the
landing registers among the hold buffers (the tightest gcell is 104% full).
The detailed router leaves no marker there.

A check run of slack, electrical and clocks on this build passed all three
(setup +117.6 ps, hold +4.4 ps), but its figures rest on the partition's
newest views, whose own whole run had not finished.

Not checked: DRC of any final GDS, and a whole sign-off run of the final
build.

Chain order and the run without the deck
----------------------------------------

The equivalence and RTL checks failed on the eight ``scan_in`` pins of
``u_stage0``: the chains ran through the top's flops first, so those pins
were fed from the last top flop, where the netlist of the RTL ties them to
the ports. The placement script now runs each chain through ``u_stage0`` to
``u_stage7`` as the netlist ties them and then through the top's flops to the
``scan_out`` gate. The top was rebuilt from placement to GDS on the
partition's signed-off views (4.4 minutes), and every check but the deck was
run on it (``build/signoff_top_nodrc``)::

    PASS  equiv, rtl  (only the stale pending rows failed)
    FAIL  slack  hold/func/SS: -0.011921 ns, u_output.result_vector_q[74] to
          u_arbiter.arb_vector_q[819]/SI; 15 of 23389 endpoints miss at FF
    OPEN  routing  16 Lef58EolKeepOut markers on M5 at u_stage6 and u_stage7
    OPEN  ir  drop/VDD: 10.581 % (at most 1.5), 74.1 mV at u_stage6

=====================  ==============  ==============
figure                 run 2           chains reordered
=====================  ==============  ==============
equiv, rtl             fail            pass
setup WNS, SS          +67.9 ps        +36.6 ps
hold WNS               +8.1 ps         -11.9 ps
router markers         64              16
IR drop, VDD           10.5%           10.6%
placed cells           52,780          53,759
=====================  ==============  ==============

The new hold misses are scan-input paths between the output register and
the arbiter's slot register that the reordered chains made. They want an
ECO hold repair on the routed top, which was not run. The flat-timing script
was run on both routed netlists with the sign-off extraction of the top, and
reports -457.9 ps of setup, -482.8 ps of hold at the boundary into
``u_stage0`` and 408 ps of skew. That contradicts the top's own sign-off with
the partition's views (88 ps of skew), and the cause was not found in this
round.
