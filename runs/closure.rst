Closure of the two-column floorplan
===================================

These runs took both levels of the two-column floorplan towards sign-off:
the partition outline at 48% utilization, the top's routing at the chain
pins, the top's IR drop at the rows between the columns, the clock across
the hierarchy and the hold buffers. Each layout run is one call of the flow
at eight threads (partition) or four (top), from the step that changed.

Partition outline
-----------------

The partition was 170.64 x 137.16 um at 45.2%. The height is the free
dimension, so the floorplan now reads the SRAM sizes from their masters and
takes its core rows from the plan's derivation.

================  =========  ================  =========  =======  ========  ============
Run               Core rows  Cells and SRAMs   Util.      Setup    Hold      Hold buffers
================  =========  ================  =========  =======  ========  ============
upright-d-stage   504        10,367 um²        45.2%      +88.5    +3.1      4,265
outline48-1       470        10,297 um²        48.2%      +78.1    +14.8     3,308
outline48-2       470        10,218 um²        47.8%      --       --        --
outline48-3       468        10,302 um²        48.4%      +69.3    +13.7     2,769
================  =========  ================  =========  =======  ========  ============

Slacks are in ps, from the flow's last report; ``upright-d-stage`` gives its
sign-off figures. Run 1 had chain pins 0.42 um deep, runs 2 and 3 pins of
0.15 um (below). The shorter pins changed the routing and left the block at
47.8%, so two rows went (run 3).

Run 3 was signed off whole, with the deck (``signoff-outline48-stage``):
SIGNOFF PASS, setup +83.6 ps, hold +13.6 ps, die 21,746 um², 56.9 mW.

Hold at its cause
-----------------

``make check-hold-count`` sorted the partition's 4,265 hold buffers at the
earlier layout: 3,333 on port paths (2,864 on ``in_vector`` into
``vector_q1``), 794 on scan hops, 73 at the SRAMs, 65 between gated
branches. Three changes went in:

- The scan chains are ordered leaf by leaf after the tree is built. Hops
  between leaves fell from 2,396 to 248, and the shift mode's hold buffers
  from 794 to 83 to 98 across the runs.
- The partition's tree is built from SLVT buffers. On the 470-row outline
  the builder had mixed LVT and RVT buffers at 278 to 285 ps of latency, and
  5% derate on that latency costs hold at every port. With SLVT it is 187 to
  197 ps.
- The chain inputs' minimum delay is 21 ps instead of 1 ps: every output
  keeps 36 ps after the mean arrival, and the skew allowed between
  neighbouring partitions' pins was 35 ps. The new trunk holds the pins
  within a few ps, so 15 ps is allowed. Flat timing checks every boundary.

A fourth change was tried and taken back: the input registers' clock gate
one tree level early and the output registers' one buffer late. The port
buffers moved onto the copies behind those registers (651 buffers from
``vector_q1`` to ``vector_q2``, 485 from ``vector_q5`` to ``vector_q6``),
and the total rose from 3,308 to 3,350.

The routed repair now keeps 10 ps of hold in the partition, since a block
loses 4 to 6 ps when timed flat. Port paths still hold most of the
partition's buffers (2,535 of 2,769), because the port budgets count from
the mean arrival without a common path, so 5% derate on about 115 ps of
tree at FF stands against them.

Chain pins at the top
---------------------

At commit ``c3813ce`` the top's sign-off showed 92 routing markers at the
partitions' chain pins: the partition's own wires ran 24 nm beside a pin,
inside the 0.2 um strip where the top may jog. The partition now keeps its
wires out of its outer 0.28 um on M2 to M6, except on each pin's own column.

========================================  ===============================
Top layout                                Markers after detailed routing
========================================  ===============================
``c3813ce``                               75 (92 in sign-off)
pins 0.42 um, keep-out in the abstract    355
pins 0.15 um, keep-out in the abstract    349
as above, top blocks M2, M4, M6 fully     621
pins 0.15 um, keep-out left out           0
========================================  ===============================

With pins 0.42 um deep, the top's router took access points beyond 0.2 um,
inside its own blockage over the partition. With the keep-out in the
partition's abstract, M4 and M6 beside every pin were blocked and the
router shorted its vias at the pins into the abstract. The keep-out is the
partition's own rule, so the views step now drops it before writing the
abstract, and the top keeps its 0.2 um blockage inset.

Clock across the hierarchy
--------------------------

At ``c3813ce`` the top's register tree hung on the clock mux at the west
edge, and the builder ran it over 500 ps of buffers to the north strip.
Eleven delay buffers ahead of the trunk then held the partitions back to
match, for 920 ps of insertion at SS and 260.9 ps of flat spread.

The register tree now hangs on the trunk's row 0 through a tap of its own.
The builder grows it while the mux stands at the registers' centre, and its
buffers from the west edge and in front of the mux are removed. The balance
aims at the partition's mean register arrival measured on the routed
partition (175.0 ps at SS).

===========================  ==========  ==========  ==========
Tree step, SS                c3813ce     closure-1   closure-2
===========================  ==========  ==========  ==========
partition pins               748         412         334
top registers, mean          935         586         555
delay steps                  11          5           2
spread, estimate             53.6        56.5        79.5
===========================  ==========  ==========  ==========

Flat timing of ``closure-1`` (SS, ps) showed the routed register tree
faster than the step's estimate against the trunk: the top's registers
arrived at 509 to 551 ps and the partitions' at 540 to 592 ps. Between
joined registers the worst setup skew was 199.4 ps, from ``u_stage7`` to
the clock gate of the south register (a gate reaches its clock a subtree
ahead of its registers), and 115.6 ps without the gates. The worst hold
skew was 125.6 ps, from ``stage2_reset_q`` to ``u_stage2``. The spread of
the arrival was 99.9 ps at SS and 60.3 ps at FF, taken back to underated
values; the timer's latency report, which sets early against late derate
on the whole insertion, gives 151.3 ps. ``closure-2`` aims the top's
registers 33 ps later.

IR drop
-------

The strap pairs stood 5 um either side of each period boundary, and none
crossed the rows between the columns (8.91% at ``c3813ce``). A third pair now
stands on the middle boundary, right over those rows.

Whole runs
----------

The partition's whole run (``signoff-outline48-stage``) ends SIGNOFF PASS.
The base top's and the ECO revision's whole runs with the deck ran side by
side on the layouts of ``closure-2``; an earlier start of the top's run died
without a verdict after its power check, and was started again.

The ECO revision's run ends SIGNOFF FAIL on ``ir`` alone::

    ERROR ir           0 of 2 items passed, 3392 s
        error drop/VDD: power.sources: ['M7', 4.472, 713.877] lies on no wire of VDD

Its configuration still held the power sources of the 741.69 um outline,
while the base's had been written again for 702.81 um. The sources are now
the base's (``scripts/power_sources.py``); the grid is the base's, untouched
by the revision. Its other 29 checks pass, among them routing, the deck,
LVS, frozen, levels and goals: setup +82.1 ps, hold +13.3 ps, 473.7 mW.

The base top's run was still in its routing check (per tile), IR, levels and
goals when the session ended, so it has no verdict. Its 26 reported checks
pass: setup and hold at every corner in both modes, LVS, the deck, the grid,
power, clocks, sdc and the macros' views.

The release run (``runs/release.rst``) rebuilt the same layouts from a clean
checkout and ran the three whole runs to their ends: the partition passes,
and the base top and the ECO revision fail on ``ir`` alone, every other
check passing, routing, levels and goals among them.

Whole runs with feed points on every strap
------------------------------------------

The base top's and the ECO revision's whole runs with the deck ran again
side by side (``closure-3-top`` at 8 cores, ``closure-3-eco`` at 4) on the
release layouts, now with the chip's feed points on the M7 straps at the
die's east and west edges too (commit ``6b6639b``). The base top ends
SIGNOFF OPEN, with ``ir`` its only open check and every other check passing
with the release run's figures::

    OPEN  ir           0 of 2 items passed, 7871 s
        fail drop/VDD: 3.3737 % (at most 1.5), 23.6 mV at u_stage3 (88.344, 114.837) [open: tool: ...]
        fail drop/VSS: 3.4114 % (at most 1.5), 23.9 mV at u_stage6 (267.624, 378.567) [open: tool: ...]
        note: static, with ideal supplies: VDD at the 770 points of power.sources; VSS at the 770 points of power.sources
    SIGNOFF OPEN emlu_top (not signed off): 28 passed; open: ir

The ECO revision's run ends the same way, SIGNOFF OPEN with ``ir`` open on
the same figures and 29 checks passing, among them frozen, equiv, rtl and
levels (setup +82.1 ps, hold +13.3 ps). Its IR files give the same profile,
since the revision keeps the base's grid.

Its voltage and current files are the same as those of the IR check run
alone (``ir-edge-sources``). ``make ir-profile`` reads them. The eight worst
nodes of each net are still the partitions' terminals. The worst node that is
not a terminal is 1.52% on VSS at ``u_arbiter.arb_vector_q[516]`` (84.8 um,
575.4 um), in the first row of the north strip, right above ``u_stage0``'s
terminal column. Along that row the drop rises and falls around the columns
of the terminals:

==========================  =====================  =====================
Row y = 575.4 um            West column            East column
==========================  =====================  =====================
terminal column             10.7 mV (x 80 to 90)   10.5 mV (x 260 to 270)
30 to 60 um from it         2.1 to 4.8 mV          1.4 to 4.3 mV
edge of the die             0.9 mV                 0.5 mV
==========================  =====================  =====================

The current on the VSS straps over ``u_stage0`` shows why. The two straps
beside its terminal (x 84.632 and 94.408 um) carry up to 5.0 and 3.7 mA, and
the partition's other 16 straps a median of 0.13 mA. On VDD over ``u_stage3``
it is 5.2 and 5.1 mA against 0.07 mA. The check brings the partition's whole
56.88 mW to one node, so the straps beside it carry nearly all of it, and the
top's cells above that node share their drop. A partition draws its current
over its whole area, through all 18 straps, so the hump is the check's model
and not the grid's. The pending rows now say so, and ``make
check-ir-estimate`` (0.66% on each rail) still stands in for the figure.

To part the top's own cells from the partitions, the IR check ran alone once
more with each partition's load set to 1 uW, the least it takes (run
``ir-top-cells``, configuration ``runs/configs/ir_top_cells.toml``, since moved to
``signoff/emlu_top_cells.toml``; a first
start at 0 mW was refused). The top's own cells then give 1.20% on VSS and
0.95% on VDD at worst, both in the south strip's top row, under ``u_stage3``
and ``u_stage4`` (x 110 to 170 um, y 48.9 um). There the drop is spread
evenly along the row and not tied to any terminal. At the nodes that the
lumped load pushes up it is small:

========================================  ==============  ===============
Node                                      closure-3-top   ir-top-cells
========================================  ==============  ===============
``u_arbiter.arb_vector_q[516]``, VSS      1.52%           0.20%
``load_slew14259`` (under ``u_stage3``'s
terminal column), VSS                     1.47%           0.41%
========================================  ==============  ===============

The partitions' own current, spread as their layouts draw it, adds to the
south strip's 1.20%, on the straps that both share. No check here adds the
two. The strip's top row lies 5 um from the feed points at y = 43.9 um,
and the estimate's worst point (0.66%) lies over the partitions, between
feed points. A rough sum by hand, not a check: spread over its area,
``u_stage3`` puts about 4.5 mA of its 81 mA on each of its 18 VSS straps,
and the band between its south edge (y 51.3 um) and halfway to the next feed
point (61.5 um) sends about 0.36 mA of that down to the feed point at 43.9 um.
Through 5 um of strap at 0.74 ohm/um (M7 at 0.40 ohm per square, 0.544 um
wide) that adds about 1.3 mV to the strip's 8.4 mV, or about 1.4% in all.
That is under the 1.5% with little margin, and it is a weakness of the
evidence, not a measured figure.
