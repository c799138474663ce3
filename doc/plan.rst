Bandicoot-EMLU design plan
==========================

Bandicoot-EMLU is the folded exact-match lookup unit of one ingress pipe of
the switch. A packet's 384-bit key and 128-bit metadata come in from the
parser, pass through eight match stages, and leave for the action engine as a
1,088-bit vector with one 72-bit result slot per table. A stage matches one
``SEG_W``-bit segment of the key per pass, so a table with a key of ``k``
segments is looked up in ``k`` passes and the vector goes round the pipeline
between passes. The unit issues one slot per cycle at 1.06 GHz, and a slot
carries either a lookup pass or a table write. The model of tables, entries,
actions and default actions follows the match-action table model of "The
P4→NetFPGA Workflow for Line-Rate Packet Processing" (FPGA '19), section 2.

The ports, the vector, the entry and configuration words, the hash, the
ordering rules and the reset are given in the interface page (Bandicoot-EMLU
interface). This page covers the structure, the targets, the floorplan and
the clocking, and derives the main sizes and margins.

Targets
-------

=======================================  ==========================================
Item                                     Target
=======================================  ==========================================
core clock                               1.06 GHz (943 ps) at SS, 0.63 V, 100 C
uncertainty                              30 ps setup, 8 ps hold
on-chip variation                        5% early and late; 10% on typical-only SRAM views
hold corner                              FF as well as SS
scan shift clock                         100 MHz on ``scan_clk``
modes                                    ``func`` and ``shift``; full scan, clock gating
port budgets, base revision              360 ps in, 380 ps out
port budgets, ECO revision               470 ps in, 500 ps out
SLVT share                               at most 35% of cells at each level
partition utilization                    48%
channels between partitions              at most 12 um
routing layers                           M1 to M6 in a partition, M1 to M7 at the top
M7 reserved by the chip                  a third of the tracks over the whole unit
clock skew across the hierarchy          at most 100 ps
static IR drop                           3% per rail: 1.5% in a partition, 1.5% at the top
latency                                  7 cycles per partition, 62 per pass, 4 for the return
throughput                               one pass per cycle (at least 0.98 measured)
=======================================  ==========================================

Structure
---------

===================================  ==========================================================
Unit                                 Job
===================================  ==========================================================
``emlu_stage`` (eight copies)        one table: segment select, hash, four-bank probe,
                                     compare, action-data read, result slot
input register and skid FIFO         registers the parser link beside its pins;
                                     ``parser_ready`` comes from a register
configuration decoder                turns a configuration packet into one write op, or two
                                     for a move
pass scoreboard                      counts folded lookups in flight per table and holds
                                     writes until they are safe
re-entry arbiter                     returning pass first, then a waiting write, then a
                                     first pass; 1,088-bit three-way select
return path                          ``u_stage7`` back to the arbiter in two cycles
output register                      drives the result bus from a register
reset synchronizer, clock mux        kit cells behind wrappers
===================================  ==========================================================

The stage pipeline is six cycles: input register, segment select, hash with
the banks sampling the address, compare with the match register, action-data
read, and result slot with the output register. The seventh cycle allowed per
partition is kept in reserve for fixes found in layout. The pass loop is one
arbiter cycle, 48 stage cycles and a two-cycle return, 51 cycles against the
limit of 62. With a seventh stage cycle and a four-cycle return the loop would
hold 61 slots, so the scoreboard's counters are six bits wide.

The arbiter and the scoreboard are specified cycle by cycle in the protocol
page (Bandicoot-EMLU protocol), which also gives what the two Murphi models
check.

Main sizes
----------

Segment and entry
~~~~~~~~~~~~~~~~~

An entry needs valid (1), pass (2), segment (``SEG_W``), previous handle (10),
own handle (10), action ID (7) and pointer (8), which is ``SEG_W`` + 38 bits.
It fits the 128-bit bank word for ``SEG_W`` up to 90, so the planned range of
64 to 88 leaves two spare bits at the top. ``SEG_W`` is set at trial synthesis
to bring the partition nearest to its estimate of 26,000 cells.

Partition area
~~~~~~~~~~~~~~

The plan estimated 26,000 cells a partition. Trial synthesis gave far fewer,
and the segment width moves the count very little, so the width was set at 88
bits, the top of the range and the nearest to the estimate.

=====================  ========  ========  ========
Synthesis (SS)         64 bits   80 bits   88 bits
=====================  ========  ========  ========
cells                  15,508    15,768    15,914
flops                  6,962     6,994     7,010
=====================  ========  ========  ========

Six cycles of 1,088 vector bits and the control fields make up nearly all of
the 7,010 flops, and each flop's inverter (the scan flop has only an inverted
output) most of the rest. So the planned size of a partition is corrected to
about 16,000 cells after synthesis and about 22,500 after placement, with the
taps, port buffers and repair buffers. The eight partitions and the top give
about 200,000 placed cells in all, not 225,000.

=======================================  ============  ==========================
Item                                     Count         Area (um²)
=======================================  ============  ==========================
bank SRAMs, 16.72 x 84 um                4             5,618
action-data SRAM, 16.72 x 42 um          1             702
pipeline flops (SDFHx1, 0.36 um²)        7,010         2,555
other cells after synthesis              8,900         about 550
=======================================  ============  ==========================

The SRAMs must stand upright (R0 or MY), because a finFET layout may be
mirrored or turned by 180 degrees but never by 90. The floorplan reads their
sizes from the masters: the 84 um banks and their keep-outs take 320 rows
across the middle of the block. The chain pins (below) fix the width at
170.64 um, 168.48 um of core, so the height is the free dimension and follows
from the 48% utilization. At the earlier outline the routed partition held
10,367 um² of cells, taps and SRAMs, so the core needs
10,367 / 0.48 = 21,598 um², or 128.2 um of core height. We took 470 rows
(126.9 um), since ordering the scan chains along the clock leaves and the
new input budget were to remove some of the hold buffers. Routed at 470
rows, the partition held 10,218 um², or 47.8%, so the core was cut to 468
rows (126.36 um). That leaves a register band of 74 rows (20.0 um) along
each of the north and south edges. With two rows of end caps at each edge
the outline is 170.64 x 127.44 um (21,746 um²). Routed, the partition holds
10,302 um², or 48.4% of its core.
The banks' pin edges face logic columns: bank 0 faces the west column, banks
1 and 2 face the compare column in the middle from both sides, and bank 3
and the action SRAM face the east column.

Partition pins
~~~~~~~~~~~~~~

Each partition has 1,108 chain inputs on its north edge and 1,108 chain
outputs on its south edge, on M5 and M3 by turns at a pitch of 0.144 um, in
bit order over 160 um of the 170.64 um edge. The same bit sits at the same x
on both edges, so partitions stacked in a column join pin to pin across the
4 um channels, mirrored ones too. Each scan input stands in the middle of its
eighth of the edge, above the slice of flops that its chain takes.

The top's router reaches each pin from outside and may jog within 0.2 um of
the edge, where only the flat layout sees both levels' wires. So the
partition keeps its own wires out of the outer 0.28 um on M2 to M6, except on
each pin's own column (0.075 um each side on M5, whose wide-wire spacing is
0.072 um). The pins reach only 0.15 um in, so the top sees each pin's whole
shape on its side of that 0.2 um line, and the partition reaches it straight
down its column.

Top
~~~

The unit is 355.97 x 702.81 um (250,178 um², height over width 1.97). The
partitions stand in two columns of four with an 8.64 um channel between the
columns and 3.02 um margins at the sides. From north to south the unit holds
a 129.6 um strip for the top's own logic, four rows of partitions with three
channels of 4.05 um, and a 51.3 um strip at the south::

    129.6 + 4 x 127.44 + 3 x 4.05 + 51.3 = 702.81 um

The 12 um channel limit applies to the gaps between neighbouring partitions,
which are 4.05 um within a column and 8.64 um between the columns. The north
and south strips lie between the partitions and the die edge and are the
top's own routing strips.

The north strip holds nearly all of the top's cells. With 96 um the cells
took 77.5% of the rows and the routing congested where the return path turns
west; with 129.6 um they take 73.3% after routing. The result pins need at least
96 um of east edge: 1,089 pins fit on M4 and M6 together (2,000 M4 slots at 0.048 um
and 1,500 M6 slots at 0.064 um, less the supply straps), where M4 alone would
not.

The south strip carries the chain from ``u_stage3`` across to ``u_stage4``:
every one of the 1,108 bits moves east by 179.28 um, so all of them cross
the middle of the strip and each needs a horizontal track there. M2 serves
the repeaters' pins, so the bits take M4 (20.8 tracks per um) and M6 (15.6
tracks per um). At full use that is 1,108 / 36.5 = 30.4 um. We leave 40% to
the repeaters' own wires, the supply stacks from the rails to the M7 straps
and the router's detours, so the strip is 30.4 / 0.6 = 50.6 um, rounded up
to 190 rows (51.3 um). The global route's congestion in the strip checks it.

M7 runs north to south and is the only layer that the top has over the
partitions. The unit is 355.97 um wide, which gives 5,562 M7 tracks at
0.064 um. The chip keeps a third (1,854) for its pipe-to-pipe buses, which we
block with 18 evenly spread routing blockages. The rest carries the power
straps, the clock trunk and whatever the router takes over the partitions.

Floorplan
---------

=================  ===========================================================
Region             Content
=================  ===========================================================
north strip        parser pins on the west edge, input register, decoder,
                   scoreboard and arbiter over ``u_stage0``; the return
                   path's south and landing registers over ``u_stage7``;
                   output register under the east half, result pins on the
                   east edge on M4 and M6
partitions         west column ``u_stage0`` (north) to ``u_stage3`` in R0,
                   east column ``u_stage4`` (south) to ``u_stage7`` in MX,
                   170.64 x 127.44 um, chain pins aligned in each column
channels           partition reset registers, clock tree taps; the clock
                   trunk in the channel between the columns
south strip        the chain's turn from ``u_stage3`` to ``u_stage4``
=================  ===========================================================

Inside a partition the SRAMs stand upright in one row (see Partition
above). Vector bits cross the SRAM row on M5, which the SRAMs leave free,
and M5 straps over the SRAMs feed their east-west M4 supply stripes and join
the M6 straps above.

The return path leaves ``u_stage7`` at its north edge, straight into the
south register above it. The landing register sits in the rows above that,
and its bits cross the north strip westward to the arbiter's select in front
of ``u_stage0`` within the landing cycle, about 180 um of wire.

The ECO revision is planned in now. It moves the result pins to the east half
of the north edge and tightens the budgets to 470 ps in and 500 ps out. The
output register is already placed under the east half of the north strip, and
the inputs and ``parser_ready`` are registered beside their pins with nothing
between, so the tighter budgets can be met by wiring and sizing alone.

Clocking and reset
------------------

``clk`` drives every register in functional mode. In shift mode the top's
clock mux sends ``scan_clk`` down the same tree, ``scan_en`` is 1 and every
clock gate is open through its test enable. All flops except the reset
synchronizer are scan flops with no asynchronous reset. Each partition has
eight chains stitched by location. At the top each chain runs through the
same chain of every stage in order and then through the top's own flops, so
the partitions' scan pins keep the connections that the RTL gives them and
the equivalence proof compares them as they are.

The clock pin sits on the west edge at mid-height, in the channel between
partition rows 1 and 2. A balanced binary tree stands in the channel between
the columns: the root in that channel reaches the channels above rows 1 and
3, each of these the middle of its two rows, and each of those the two
partitions of its row, the west one at the centre of its north edge and the
east one at the centre of its south edge, which is where the mirrored
partition has its ``clk`` pin. Every pin thus sees the same wire from the
root. The north strip's registers hang on the row of ``u_stage0`` and
``u_stage7``: a tap beside that row's node drives the root of their own tree,
so they share the mux, the head, root, half and row buffers with those two
partitions. The tree builder grows that tree while the mux stands at the
registers' centre, so that it starts in the north strip, and the string of
buffers that it would draw from the west edge is not built. The top's
registers are balanced to the partitions' registers: the partition's views
step measures the mean arrival after its ``clk`` pin on the routed tree
(175.0 ps at SS), and delay buffers go in at the register tap or at each
partition tap until the means meet within half a buffer. Routed, the
registers' tree comes out 33 ps faster than the tree step's estimate against
the trunk, so the balance aims that much later. The insertion at the
registers is about 520 ps at SS, against 920 ps when the top's registers
branched at the mux.

At 1.15 GHz the tree builder, grown from the registers' centre, put the root
of the registers' tree there, at (81.6, 575.6) um, and its first branches
back beside the trunk column, about 200 um of wire after the register tap.
The registers then came 137 ps after the partitions' registers before any
delay step. The balance puts its delay steps (one BUFx2_ASAP7_75t_R each)
ahead of every partition tap, so they lie on the part of the tree that two
partitions do not share, and it took five of them. The tree step's figures
at SS were these:

=========================  ============  ==============  ===========  ============
Tree                       delay steps   partition pins  registers    routed, FF
=========================  ============  ==============  ===========  ============
1.06 GHz, centre-grown     3             356.9 ps        565.7 ps     +3.7 ps
1.15 GHz, centre-grown     5             412.5 ps        619.3 ps     +21.3 ps
1.15 GHz, tap-grown        2             333.7 ps        552.1 ps     +3.8 ps
=========================  ============  ==============  ===========  ============

The last column is the routed mean of the top's registers less that of the
partitions' registers at FF, timed flat. The centre-grown tree's detour is
mostly wire, which scales less between the corners than the cells, so its
registers came 21 ps late at FF while level at SS. At 1.15 GHz the builder
therefore grows the tree while the mux stands at the register tap's place,
(180.0, 509.5) um, 2 um east of the trunk column in the middle row of
``u_stage0``, where the trunk feeds the tree. The mux goes back beside the
clock pin before the trunk is built, as before. The routing allowance still
holds: the tap-grown tree's step put the registers 8.3 ps after the
partitions' and routing put them 11.9 ps after at SS, so routing took 29 ps
off the estimate against the 33 ps allowed. The 1.06 GHz grade keeps its
release's tree, grown from the centre, which is the flow's default (the
setting ``TOP_TREE_ORIGIN`` in the Makefile).

Hold between partitions is budgeted once. Each output keeps 36 ps after the
mean arrival at FF, and each partition's constraints give ``in_*`` a minimum
input delay of 21 ps, that 36 ps less 15 ps of skew between neighbouring
partitions' pins. The trunk holds the eight pins within a few ps, and the
rest covers the derate on its unshared part. So every partition pads its own
inputs and the top needs no hold buffers in the channels.

``rst_n`` passes a two-stage synchronizer, which asserts at once and releases
on the clock, and then two plain flops, so that its assertion is synchronized
too. Every reset in the unit is taken from the second of these flops
(``reset_clean_q``) through further registers, so the parts enter reset at
different edges. The core and the partitions take it through one register (for
a partition, the one beside its ``rst`` pin) and are in reset from edge 4
(edge 1 is the first that samples ``rst_n`` low), the input logic through two
and from edge 5. The ``parser_ready`` register is reset with the core from
edge 4 and held until one edge after the input logic leaves reset, so no
packet crosses the link at an edge where the input logic is in reset. Section
Reset of Bandicoot-EMLU interface gives the edge at which each part enters and
leaves reset.


Timing at 1.15 GHz
------------------

The same RTL is also closed at 1.15 GHz, 869 ps at SS, with every other
target unchanged: corners, derates, uncertainty, the top's port budgets in
ns, utilization, outline, layers, skew and IR drop. The 74 ps that the
shorter period takes come off every register path and every path from or
to a top port, since those budgets do not follow the period. Inside a
partition the chain ports keep their 300 ps, because the chain budgets are
the period less 330 ps (613 ps at 1.06 GHz, 539 ps at 1.15 GHz); the
crossing between two partitions then loses the 74 ps at the top. The table
takes the worst setup slack of each class of path at SS from the sign-off
runs of release 1.1 (``scripts/slack_classes`` on each run's timing table)
and subtracts 74 ps where the class loses it.

====================================================  =========  =========  =======
Class of path                                         1.06 GHz   at 869 ps  Outcome
====================================================  =========  =========  =======
partition: hash into the bank address                 +83.6 ps   +9.6 ps    narrow
partition: segment select                             +121.3 ps  +47.3 ps   holds
partition: compare into the match register +157.9 ps  +83.9      ps         holds
partition: action read and result slot                +395.4 ps  +321.4 ps  holds
partition: chain inputs and outputs                   +103.4 ps  +103.4 ps  holds
top: chain crossings between partitions               +115.6 ps  +41.6 ps   holds
top: arbiter's 1,088-bit select                       +164.8 ps  +90.8 ps   holds
top: return wire to the landing register              +283.4 ps  +209.4 ps  holds
top: input ports (360 ps)                             +170.3 ps  +96.3 ps   holds
top: output ports (380 ps)                            +134.7 ps  +60.7 ps   holds
ECO: scan input into ``u_stage0`` (470 ps) +60.1 ps   -13.9      ps         loses
ECO: parser inputs (470 ps)                           +69.3 ps   -4.7 ps    loses
ECO: result outputs (500 ps)                          +90.7 ps   +16.7 ps   narrow
flat: whole unit, base revision                       +74.7 ps   +0.7 ps    narrow
ECO flat: result outputs                              +30.8 ps   -43.2 ps   loses
====================================================  =========  =========  =======

The base top's worst input port is the scan input into ``u_stage0``, whose
path ends at the partition's pin. The return wire, which the trial netlist put at +78
to +110 ps at placement at 943 ps, was retimed through the south strip's
registers before release 1.0 and has room. The losers are the ECO
revision's port paths, whose budgets leave 869 - 470 - 30 = 369 ps for an
input and 339 ps for an output from the mean register arrival, and flat
timing of the revision, which counts the result outputs from the mean of
all the unit's registers.

The clock decides a large part of this. The registers' clock arrives about
530 ps after the clock pin at SS, and the trunk's head, root and half
buffers are the only part that two partitions in different rows share, so
a path between them carries 5% of the rest on each side, about 40 ps of the
cycle. A shorter tree wins back 5% of what it saves on each side: the
1.15 GHz tree (Clocking and reset) clocks the partitions' registers at
499 ps and the top's at 511 ps (routed, SS), against 535 ps and 552 ps at
1.06 GHz, which gives back about 4 ps a path. Fewer levels or a trunk on M7
alone would gain a few ps more and were not needed.

Power
-----

The SRAMs dominate the stated power: 32 banks at 5 mW and 8 action memories
at 3 mW, 184 mW in all. Partitions carry M1 and M2 rails and M5 and M6 straps
with their supply pins on M6. The top adds M7 straps that join the partitions'
M6 pins and are fed at the chip's grid points, which the top's sign-off
configuration names as sources. M7 may be at most 0.64 um wide, so each free
band of the reservation holds two VDD and VSS pairs of 0.544 um straps. The
rows between the columns, which hold the clock trunk, have a third pair of
their own over them, on the middle period boundary (without it their rails
dropped 8.9% at the clock taps). The half bands at the die's east and west
edges hold one pair each, which stops at the strips. The chip's M8 straps,
taken as one VDD and one VSS every twentieth of the unit's height, cross
every M7 strap, those at the edges too, and the sign-off configuration names
each crossing as a source (``scripts/power_sources.py``). The 3% drop limit
per rail is split into 1.5% in a partition and 1.5% at the top, since the
two drops add.

The top's own cells take the other half of the top's 1.5% with the
partitions' spread current (``make check-ir-budget``), so their own drop is
kept under 0.75% per rail.

Mesh in the strips
~~~~~~~~~~~~~~~~~~

On M7 a strap of each net crosses a row every 5 to 10 um: the pairs stand
5 um either side of each period boundary, and the chip's reserved stripe
between two bands leaves 9.78 um between the nearest straps of one net. Each
crossing carries a stack from the M2 rail to the strap. Rails of 18 nm are
resistive: M1 at 1.268 ohm a square is 70.4 ohm/um, M2 at 0.832 is 46.2
ohm/um, and the two in parallel 27.9 ohm/um. A rail fed at both ends of a
span S with a current j per um drops j x r x S^2 / 8 at its middle.

The current per row comes from the sign-off power check's instance file of
run ``ir-top-cells`` on the closure-3 layout (``runs/power_grid.rst``). The
chain repeaters under ``u_stage3``'s outputs fill the south strip's top four
rows: 0.61, 0.51, 0.35 and 0.18 mW, nearly all of it between x = 100 and
180 um. The VSS rail at y = 48.87 um serves the top two rows, 1.12 mW over
80 um, which at 0.7 V is j = 20 uA per um of rail. With S = 9.78 um the
rail alone drops 20e-6 x 27.9 x 9.78^2 / 8 = 6.7 mV, and the stack (whose V5
has a single cut, 11.8 ohm, carrying 0.12 mA, 1.4 mV) and the M7 strap to
the feed point (0.18 mA over 12.5 um of 0.74 ohm/um, about 1.6 mV) bring
the run's worst to 8.4 mV, 1.20%. The rails were the largest share.

The mesh cuts the rails' run. Vertical M5 straps (M5 rather than M3, which
the cells' pins need) stand every P um for each net, and the rail's drop is then
j x r x P^2 / 8. For it to stay under 0.5 mV at the hot rows' 20 uA/um:

    P <= sqrt(8 x 0.5 mV / (20 uA/um x 27.9 ohm/um)) = 2.68 um

so P = 2.4 um, 50 M5 tracks, a VDD and a VSS strap of 0.12 um with 0.072 um
between them (0.312 um of the 2.4 um, 13% of M5's tracks in the strips).
Each M5 strap then collects 2.4 um x 20 uA = 48 uA from a hot rail. It
carries that current along the rows' height to a horizontal M6 strap, which
carries it along the row to the nearest M7 strap. An M5 strap of 0.12 um is
3.86 ohm/um (0.463 ohm a square); with M6 straps every 20 rows (5.4 um) no
rail's current runs more than 2.7 um along M5, and the four hot rows put
about 0.19 mA on the segment next to the M6 strap, about 1 mV at worst. The
M6 straps are 0.288 um wide (1.32 ohm/um), which gives each crossing with an
M5 strap two V5 cuts, and run at most 5 um to an M7 strap of their net. Two M6 straps of 0.288 um with 0.096 um between them take
0.672 um of each 5.4 um, 12% of M6's tracks in the strips, where the chain
bits use M4 and M6 along the south strip.

The mesh stays off the partitions and out of the channels between stacked
partitions, where the chain bits cross on M3 and M5, and reaches the strips'
rows and the rows between the columns. It also reaches the north edge, up to
0.24 um below it, where the ECO revision's result pins stand on M3 and M5
(``doc/eco.rst``); those pins keep clear of the mesh's M5 straps, which end
below them, and the revision's router reached every pin.

Three grids were tried on the same netlist with the top's ir check at 1 uW
per partition (``runs/power_grid.rst``): a third M7 pair on every inner
period boundary took VSS only from 1.20% to 1.10%, because the reserved
stripes still leave 9.78 um between straps; a mesh in the south strip and
between the columns alone, which would have left the north strip's M3 and M5
untouched, was refused by the grid generator (it could not connect the
north strip's rails to a layer it had blocked, PDN-0179); the mesh above
reads 0.46% on VSS and 0.43% on VDD.
