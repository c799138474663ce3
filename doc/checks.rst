Project checks
==============

The sign-off command judges most of the unit, from the testbench to DRC and
LVS. Eleven short scripts of our own cover what it does not measure: unknown
values after reset, the synchronization of the reset's assertion, the fixed
latencies, scan shift, the layout targets of the specification, flat timing
across the hierarchy, an estimate of the top's IR drop and the sum with the
top's own cells that stands in for the sign-off figure (see below), a count
of the hold buffers by the kind of path they sit on, the partition testbench
on the partition's netlists, and the windows of each die that the sign-off
deck has checked over its seeded runs. Each one ends with a line

::

    CHECK <name> PASS|FAIL <figure> <limit>

where a check with several targets joins its figures and limits with ``/``.
It exits non-zero when a target is missed and also when it cannot run, for
example on a missing netlist, tool or report line, a simulation that ends
with an error, or a time-out (600 s for each simulation). ``make checks``
runs the first five. Flat timing needs routed databases of both levels and is
run alone.

===========================  ====================  =======================================  ======================
Target                       Script                Checks                                   Limit
===========================  ====================  =======================================  ======================
``check-reset-x``            ``reset_xcheck``      control outputs known after reset        0 unknown cycles
``check-reset-assertion``    ``reset_assertion``   registers that take the raw reset        0 loads
``check-latency``            ``latency``           partition, pass and return latency       7, 62 and 4 cycles
``check-scan``               ``scan_shift``        every chain shifts its pattern through   0 wrong bits
``check-targets``            ``design_targets``    SLVT share, channels, M7 tracks          35%, 12 um, two thirds
``check-flat-timing``        ``flat_timing``       flat setup, hold and skew, SS and FF     0 ps, 0 ps, 100 ps
``check-flat-timing-eco``    ``flat_timing``       the same on the ECO revision             0 ps, 0 ps, 100 ps
``check-release-1-1``        ``md5sum``            the 1.06 GHz routed DEFs against         same content
                                                   release 1.1's
``check-ir-estimate``        ``ir_estimate``       top's drop to the partitions' pins       1.5% per rail
``check-ir-budget``          ``ir_budget``         top's own cells plus the partitions'     1.5% per rail
                                                   spread current
``check-hold-count``         ``hold_count``        hold buffers by kind of path and mode    none, counted only
``gatesim-stage-bench``      ``gatesim_stage``     partition testbench, three runs on the   0 failed runs
                                                   synthesized and the routed netlist
``check-drc-windows``        ``drc_windows``       each die's 10 um windows that the        every window
                                                   deck checked over its seeded runs
===========================  ====================  =======================================  ======================

The simulations run in four states in the simulator, with the kit's cell
models and the memory models of ``tb/models``. The kit ships models of its
RVT cells only, so ``mk/checks.mk`` makes the LVT and SLVT models from them
by renaming, in ``build/checks/kit``. The layout checks run in the layout
tool. The benches live in ``tests/cases``, and every check writes its output
to ``build/checks``.

Unknown values after reset
--------------------------

``tests/cases/reset_xcheck_tb.sv`` starts ``emlu_top`` from an unknown state
with unknown memories, runs three cycles, then holds ``rst_n`` low for four
cycles and releases it. From the falling clock edge after the fourth rising
edge after ``rst_n`` falls, where the interface defines the ports, it samples ``parser_ready``, ``result_valid`` and ``scan_out`` once a cycle (in
functional mode) and counts the cycles in which any bit is X or Z. Before the
lookups it writes every bank word that they read, as a zero word where no
entry lies, and the action data and configuration of two tables. Table 0 has
two segments, so every lookup goes round the loop once.

The traffic is six lookups, one alone and the rest back to back, with an
action-data write and a configuration write among them, then a second reset
with two lookups in flight, and two more lookups after the configuration is
written again. The check also fails when a result carries unknown bits, or
when the number of results differs from the number of lookups taken (the two
dropped by the reset aside).

By default the unit runs as RTL. ``CHECK_STAGE_NETLIST=FILE`` puts a
partition netlist in all eight places, and ``CHECK_TOP_NETLIST=FILE`` adds a
netlist of the top.

Reset assertion
---------------

``scripts/reset_assertion`` reads the top's synthesized netlist with the
kit's LEF and the partition's abstract in the layout tool. It finds the
flops whose asynchronous pins hang on ``rst_n`` (the synchronizer) and
follows their outputs through logic to every input pin that they reach. An
output port may be reached, and the D pin of one plain flop, the assertion
stage, whose own output may reach only the D pin of one more plain flop (and
scan inputs). Any other register, macro or partition pin that the raw
output reaches is a fault, since it could take the reset's assertion in a
different cycle from its neighbours or go metastable. ``RESET_NETLIST``
names another netlist.

Fixed latencies
---------------

``tests/cases/latency_tb.sv`` gives table 0 four segments, so that each
packet comes round the loop three times, and sends six lookups, the first
alone and five back to back. Each slot is named by its packet and pass, and
the cycle in which it first shows is kept at every point measured:

- the ``in_*`` and ``out_*`` ports of each partition, for its latency, which
  is the largest over ``u_stage0`` to ``u_stage7``;
- the arbiter's slot output, for a pass, which runs from one slot of a packet
  to its next;
- the ``out_*`` ports of ``u_stage7`` and the arbiter's return input
  (``landing_*``), for the return.

Every span must be measured at least once and must not vary. The bench reaches
into the top by instance and port names, so it runs on the top's RTL. The
partition may be a netlist (``CHECK_STAGE_NETLIST``).

Scan shift
----------

``scripts/scan_shift trace`` reads the netlists and follows every chain from
``scan_in[c]`` through buffers, inverters and scan flops (their ``SI`` pins)
to ``scan_out[c]``, descending into a partition where the chain enters its
``scan_in`` pin. It gives the chain's length and whether it comes out
inverted. The kit's ``SDFHx*`` flops have only a ``QN`` output, so each flop
inverts, and a chain of 877 flops comes out inverted. A chain that forks,
ends, loops or leaves at another output fails here.

The bench then shifts a pseudo-random pattern into every chain, with
``scan_en`` at 1 and a 10 ns shift clock: ``scan_clk`` with ``scan_mode`` at 1
on the top, the ``clk`` pin on the partition. The pattern is twice the
longest chain plus 16 bits long, so every flop carries both values. From the
edge at which the first bit can arrive, every bit at ``scan_out`` is compared
with the bit that went in one chain length earlier, inverted where the trace
says so. A stuck, skipped or extra flop shows as wrong bits.

``SCAN_STAGE_NETLIST`` (default ``build/emlu_stage/3_place.v``) is checked
alone. Given ``SCAN_TOP_NETLIST`` as well, the top's chains are shifted
through the top's own flops and then chain ``c`` of ``u_stage0`` to
``u_stage7``.

Design targets
--------------

``scripts/design_targets`` reads a placed or routed DEF with the LEF views.

SLVT share
    Cells whose master ends in ``_SL``, over all standard cells. Taps, end
    caps, fillers and decaps (LEF classes ``CORE WELLTAP``, ``ENDCAP`` and
    ``CORE SPACER``) are not counted, and neither are SRAMs nor partitions.
    At most 35% at each level.

Utilization
    Partition only, reported and not judged, since the floorplan check holds
    it: cells, taps and SRAMs over the core area, against the planned 48%.

Channels
    Top only. The gap between two partitions that face each other with no
    partition between them, at most 12 um.

M7 tracks
    Top only. A track is reserved when an M7 routing blockage covers it over
    the whole height of the die. The reserve must hold a third of the tracks
    and the signal wires of the top (every net that is not a supply) may use
    two thirds, both rounded down to whole tracks, and no reserved track. On
    a placed DEF there are no wires yet, and the figure is ``-``.

The partition's DEF is ``TARGETS_STAGE_DEF`` (default
``build/emlu_stage/3_place.def``). The top is checked when ``TARGETS_TOP_DEF``
is given, with the partition's abstract from ``TARGETS_TOP_LEF``.

Flat timing
-----------

``scripts/flat_timing`` reads the final netlists of the top and the
partition, links ``emlu_top``, reads the top's SPEF and the partition's into
each of ``u_stage0`` to ``u_stage7``, and times each mode with its SDC at SS
and FF with propagated clocks. The SRAMs keep their typical view at both
corners, and one SPEF of each level serves both corners, since ASAP7 has one
set of RC rules. For each mode and corner it reports:

- the worst setup and hold slack of the whole unit;
- the worst hold slack through the inputs of each partition (``in_*`` and
  ``scan_in``) and through the outputs of ``u_stage7``;
- the clock skew between registers joined by paths, at setup and at hold,
  which must stay within 100 ps. It is the timer's own skew report, with the
  common path and the clock uncertainty taken as the timer takes them. The
  clock gates' enable checks are left out of it, because a gate is a cell of
  the tree and reaches its clock a subtree ahead of the registers behind it
  (up to 200 ps); those checks stay in the setup and hold figures;
- the spread of the clock arrival over all registers and SRAMs, which must
  also stay within 100 ps. The timer's latency report takes the earliest
  arrival with the early derate and the latest with the late one (5% of the
  whole insertion each way, with no common path). Every cell and net of the
  tree carries the same derate, so the script takes both arrivals back to
  their underated values and judges their difference, and prints the
  derated figure beside it. It fails if the SDC does not set exactly these
  derates;
- for reference, the worst setup and hold slack of the paths that start and
  end inside each partition. The kit's scan flops check hold at ``SI``
  whatever ``scan_en`` holds, so the functional run leaves the ``SI`` pins
  to the shift run.

Without parasitics the figures are printed but the check fails. The inputs
are ``FLAT_TOP_NETLIST``, ``FLAT_STAGE_NETLIST``, ``FLAT_TOP_SPEF`` and
``FLAT_STAGE_SPEF``, by default ``5_route.v`` of each level's build folder
and the SS parasitics that each level's sign-off run extracted
(``build/signoff_top`` and ``build/signoff_stage``). The two modes run in
sessions of their own (``flat-timing-func``, ``flat-timing-shift``). Use
``make -k`` to see both when the first fails. The log holds the worst setup
and hold path of each corner in full.

``make check-flat-timing-eco`` runs the same script on the ECO revision:
its ``7_result_north.v``, the SS parasitics of its own sign-off run and the
revision's SDCs, and its verdict lines read ``flat_timing_eco_func`` and
``flat_timing_eco_shift``. ``make signoff`` runs both at every grade. The
port budgets count from the mean arrival over every register of the unit,
most of them inside the partitions, so a top port whose register is clocked
later than that mean reads lower here than in the top's own sign-off run,
which counts from the top's registers. On the 1.15 GHz revision that gap was
about 50 ps at the result ports.

Speed grades
------------

Every check runs at the grade that ``GRADE`` names and writes to that
grade's folder (``build/checks_1150`` at 1.15 GHz). ``make
check-release-1-1`` rebuilds the 1.06 GHz grade's routed DEFs of the
partition, the base top and the ECO revision and compares them with the MD5
sums of release run ``release-1.1`` in ``runs/release_1_1.md5``. It fails on
any difference, and ``make signoff`` runs it first.

Top IR estimate
---------------

The sign-off command's IR check loads each partition's whole power at one
node of the partition's supply pins. The current then runs along those M6
pins to the nearest M7 straps, which puts 10% of drop into a few microns of
pin. On the earlier layout a tenfold cut of the M6 resistance took the
figure from 10.6% to 2.4%, and a tenfold cut of M7 and V6 only to 6.9%. For
the drop from the chip's feed points down to the partitions' pins this
estimate stands in for the sign-off figure; the sign-off check still judges
the top's own cells and rails.

``scripts/ir_estimate`` spreads each partition's power (``power_mw`` of the
partition's sign-off report) evenly over its area. Every M7 strap of the
top's DEF that crosses a partition takes the current of the band halfway to
its neighbours, or out to the partition's edge, and carries it to the chip's
feed points of ``power.sources`` as a uniformly loaded wire fed at both
ends. The drops of that strap, of the V6 cuts where it crosses an M6 pin,
and of the M6 pin between two crossings (or beyond the outermost, fed from
one end) are added, each at its worst place. Sheet and cut resistances are
read from the kit's ``setRC.tcl`` and its technology LEF. The estimate
leaves out the top's own cells, and the drop inside the partition, which the
partition's run covers.

The top's own cells are not small beside it: on the closure-3 grid they
alone dropped 8.4 mV (1.20%) in the south strip's top rows (run
``ir-top-cells``), so the estimate alone does not stand in for the top.

Top IR budget
-------------

``make check-ir-budget`` adds the two loads on the top's grid, each taken
alone:

- the top's own cells: ``make ir-top-cells`` runs the sign-off ir check on
  the routed top with ``signoff/emlu_top_cells.toml``, which sets each
  partition's load to 1 uW, the least the check takes (against 56.88 mW).
  The check then judges only the current of the top's own cells, on the
  real grid and feed points. ``scripts/ir_budget`` reads the worst drop of
  each net from that run's ``report.json``, and first holds the run to the
  routed DEF in place by the checksum that the report lists;
- the partitions: ``scripts/ir_estimate`` as above, whose worst drop of
  each net is read from its log once it has finished.

The grid is linear, so at any node the drop with both loads is the sum of
the two drops there, and the sum of the two worsts is never below it. The
check passes when that sum is within 1.5% on each net. It fails when the
run's report is missing, names another run or another DEF, lacks an ir item
or cannot be read, and when the estimate stops before its verdict line.
``make signoff`` runs ``ir-top-cells`` beside the two tops' whole runs and
this check among the project's checks.

Deck coverage
-------------

On a die of more than 36 windows of 10 um the sign-off drc check runs the
deck on 36 windows or a fifth, whichever is more, drawn with a weight for
the windows that hold more wires, and another ``--seed`` draws others.
``make drc-seed-stage-N`` and ``make drc-seed-top-N`` run the check alone
with seed N, each in its own folder (``build/drc_LEVEL_seedN``). The
check writes each window that it checked as ``drc/windowN.gds`` but does
not list them. ``scripts/drc_windows`` places each such file on the die's
grid of windows, the GDS outline cut into ceil(size / 10 um) columns and
lines as the command's help describes, by its small shapes: at least 90% of
their centres must lie in one window widened by 1.6 um (the cut's margin of
0.6 um and half a small shape; the file also holds the tap nearest to the
window), and no other window may hold as many. ``make check-drc-windows``
prints the windows of each run (the level's whole run too), how many are
new, the union, a map, and the windows never checked, and fails while any
is left, or when a run lacks its report or a file cannot be placed.

Where the top's drop lies
-------------------------

``make ir-profile`` runs ``scripts/ir_profile`` on the sign-off IR check's
own voltage and current files of each net (``IR_DIR``, by default the base
top's whole run). It lists the node at which the check loads each partition,
the worst node that is not one of those, the drop along that node's row of
cells in 10 um bins, and the largest current on each M7 strap of the net over
the partition nearest to it. A drop that comes from loading a partition at
one node shows as a hump on the row centred on that node's column, and as two
straps beside the node carrying far more than the partition's other straps.
The script judges nothing, and fails when a file is missing or a line cannot
be read (seen on a voltage file with one corrupted line).

Hold buffers
------------

Hold is repaired in three places: after the clock tree, on the global routes
and on the extracted wires after detailed routing. ``scripts/hold_count``
counts the buffers that these repairs left in a routed database and sorts
them by the path they sit on, so that the causes can be taken on one by one
and the counts compared afterwards. It reads the database in the layout tool
and times it with the level's functional SDC at SS and FF, on wires that it
extracts from the database (or from ``HOLD_STAGE_SPEF`` or
``HOLD_TOP_SPEF``). As in the repair, ``scan_en`` is released, so the shift
paths are timed too. The top takes the partition's view of each corner from
``HOLD_TOP_VIEWS``.

The repair names its buffers ``hold<N>``. Buffers in series make one chain,
which counts as one path and as many buffers as it holds. The worst hold
path through the first buffer of a chain gives the kind, and a path that
fits several kinds takes the first of these:

==================  ==========  ==================================================
Kind                Mode        Path
==================  ==========  ==================================================
scan hop            shift       ends on a scan flop's ``SI`` pin
SRAM                functional  starts or ends at an SRAM pin
port                functional  starts at an input port or a partition's output,
                                or ends at an output port or a partition's input
                                (shift for the ``scan_*`` ports)
gated branches      functional  flop to flop, where the two flops hang behind
                                different clock gates, or only one of them does
other               functional  any other, such as flop to flop on one branch
==================  ==========  ==================================================

A flop's branch is the first clock gate met on the walk back from its clock
pin through buffers and inverters. The script prints the paths, buffers and
cell area of each kind, the buffers on port paths by port, and the level's
cells without fillers, taps and blocks. ``build/checks/hold/LEVEL.paths``
lists each chain with its worst path, its slack and, between flops, the two
branches. A database holds no power figure, so power is left to the
sign-off report. The check fails when the database holds no hold buffer, is
not routed and no SPEF is given, or when a chain has no timed path or ends
at an unknown macro. The databases are ``HOLD_STAGE_DB`` and ``HOLD_TOP_DB``
(``5_route.odb`` of the partition and ``6_repair.odb`` of the top).

On the layouts of commit ``c3813ce`` (the partition's ``5_route.odb`` and
the top's routed repair database, then named ``6_eco.odb``), with the wires
extracted by the layout tool, the counts are:

=========  ==============  ==========  =====  =======  ==========
Level      Kind            Mode        Paths  Buffers  Area (um2)
=========  ==============  ==========  =====  =======  ==========
partition  scan hop        shift         782      794        58.2
partition  gated branches  functional     63       65         4.7
partition  SRAM            functional     54       73         5.7
partition  port            functional  1,539    3,333       272.3
partition  all                         2,438    4,265       341.0
top        scan hop        shift       1,457    1,509       111.2
top        gated branches  functional    196      209        15.4
top        port            functional  2,915   18,344     1,446.3
top        port            shift          10       35         2.9
top        all                         4,578   20,097     1,575.8
=========  ==============  ==========  =====  =======  ==========

The partition holds 4,265 hold buffers among its 24,881 cells (17.1%), so
they are about half of the 8,870 cells added after synthesis. The top holds
20,097 among 49,440 (40.6%), about 60% of the 33,947 added. No path of kind
other was found at either level.

Most of them sit at the boundaries. In the partition, 2,864 buffers lie on
the 1,088 paths from ``in_vector`` into ``vector_q1`` and 410 on paths to
``out_vector``. In the top, 10,447 buffers (up to 13 in a chain) lie on the
1,088 paths from ``u_stage7``'s ``out_vector`` to ``u_return.south_vector_q``,
3,712 on the paths from the arbiter's slot registers into ``u_stage0``'s
``in_vector``, and 4,024 on the parser's inputs into ``u_input.captured_q``.
The gated branches are ``vector_q5`` to ``out_vector`` in the partition
(``u_gate_q5`` to ``u_gate_q6``), and mostly ``u_arbiter.new_vector_q`` to
``arb_vector_q`` in the top.

On the partition of commit ``87258d9`` and the top of run ``closure-2``
(commit ``387f5b7``), after the scan chains were ordered along the clock
leaves, the partition's tree moved to SLVT buffers, the chain inputs' budget
counted the measured pin skew and the top's register tree moved onto the
trunk (``runs/closure.rst``):

=========  ==============  ==========  =====  =======  ==========
Level      Kind            Mode        Paths  Buffers  Area (um2)
=========  ==============  ==========  =====  =======  ==========
partition  scan hop        shift          73       91         7.0
partition  gated branches  functional     86       86         6.3
partition  SRAM            functional     42       50         3.8
partition  port            functional  2,196    2,535       215.4
partition  port            shift           7        7         0.5
partition  all                         2,404    2,769       233.0
top        scan hop        shift       1,187    1,257        93.3
top        gated branches  functional    467      943        75.9
top        port            functional  1,605    7,658       653.2
top        all                         3,259    9,858       822.4
=========  ==============  ==========  =====  =======  ==========

The partition's power at sign-off moved from 57.0 mW to 56.9 mW with it, and
the unit's is in the top's sign-off report. The port paths keep most of the
buffers: their budgets count from the mean clock arrival, and the timer
takes no common path between the reference register and the register at the
port, so 5% derate on the whole insertion stands against each of them.

Results
-------

Release 1.1's figures (run ``release-1.1``, a clean checkout of commit
``11efcf2``, with the top's mesh) are in ``runs/release_1_1.rst``, Project
checks. The figures below are release 1.0's (run ``release-1.0``, a clean
checkout of commit ``f08e679``, ``runs/release.rst``): the same command line
as ``make signoff``'s last step, run on that build once its two top runs had
written their parasitics. Its routed databases have the same content as
those of the partition of commit ``87258d9`` and the top of run
``closure-2``, and every figure equals the one that the checks gave there.
Flat timing read the SS parasitics of each level's whole sign-off run. The
ECO revision's own checks are in ``doc/eco.rst`` and ``runs/release.rst``.

==============================================  ===========================  ================  =======
Run                                             Figure                       Limit             Verdict
==============================================  ===========================  ================  =======
reset, RTL                                      0 unknown cycles             0                 PASS
reset, routed partition netlist in the top RTL  0 unknown cycles             0                 PASS
reset assertion, synthesized top                0 unsynchronized loads       0                 PASS
latency, routed partition netlist               6, 51, 2 cycles              7, 62, 4          PASS
scan shift, routed partition and top            0 wrong bits in 8 chains     0                 PASS
                                                of 7,869 to 7,919 flops
targets, routed partition                       SLVT 1.0%; utilization       35%; 48%          PASS
                                                48.4% of the core, die
                                                21,746 um²
targets, routed top                             SLVT 0.0%, widest channel    35%, 12 um,       PASS
                                                8.64 um, M7 signal wires on  3,708 tracks
                                                2,394 tracks
IR estimate, routed top                         0.66% on each rail           1.5%              PASS
hold count, routed partition and top            2,769 and 9,858 buffers      reported          PASS
flat timing, routed, each mode                  setup +83.0 ps, hold +7.2    0, 0, 100 ps      PASS
                                                ps, skew 87.1 ps, spread
                                                78.9 ps
==============================================  ===========================  ================  =======

Flat timing meets the 100 ps across the hierarchy in both modes at SS and
FF. The worst pair joined by a path is ``u_stage3``'s ``out_valid`` register
and ``u_stage4``'s ``valid_q1`` at hold, 87.1 ps apart at SS with derate and
common path (95.1 ps with the 8 ps hold uncertainty). At setup the worst is
73.1 ps (103.1 ps with the 30 ps setup uncertainty), from ``u_arbiter`` into
``u_stage0``. The arrival spread over all registers and SRAMs is 78.9 ps at
SS and 61.6 ps at FF on underated arrivals (129.4 ps and 92.8 ps in the
timer's latency report, which sets early against late derate on the whole
insertion). Every partition boundary meets hold, the least +8.8 ps into
``u_stage0`` at FF, and the paths inside each partition meet hold by
13.6 ps or more at FF when timed flat (13.6 ps alone).

On the layout of commit ``c3813ce`` the same script gave a register spread
of 260.9 ps at SS and 323.8 ps between joined registers. The top's
registers were balanced against the middle of the partition's timing view
(158.9 ps at SS) and hung on the clock mux, with 920 ps of insertion.

The top's reserve is 1,854 of its 5,562 M7 tracks, a third rounded up, and
none of the top's wires uses it.

Seen to fail
------------

Each check was run on a bad input made for it.

===========================  ======================================================  =========================
Check                        Bad input                                               Result
===========================  ======================================================  =========================
``check-reset-x``            output register without its reset, holding its value    166 unknown cycles
``check-reset-assertion``    the top's netlist before design review S2               9 unsynchronized loads
``check-latency``            partition with two more output registers                8 and 67 cycles
``check-scan``               partition netlist with one flop's ``SE`` tied low       447 wrong bits, chain 3
``check-targets``            partition with every cell as SLVT                       96.1%
``check-targets``            top with ``u_stage7`` moved 10 um south                 14.05 um channel
``check-targets``            top with one M7 wire on a reserved track                1 track on the reserve
``check-flat-timing``        placed netlists without parasitics                      fails, as designed
``check-flat-timing``        routed ``closure-1`` top (registers 33 ps early)        hold skew 117.6 ps
``check-flat-timing``        top SDC with an early net derate of 0.97                fails, derates differ
``check-flat-timing-eco``    the 1.15 GHz revision before its fixes, ``eco-1150-b``   setup -36.2 ps (func)
``check-release-1-1``        the sums with the partition's digest changed in one     ``emlu_stage/5_route.def:
                             digit                                                   FAILED``
``check-ir-estimate``        the earlier layout's top, one strap pair in each band   2.20% on each rail
``check-ir-budget``          the closure-3 top (no mesh in the strips)               1.61% VDD, 1.86% VSS
``check-ir-budget``          a top-cells report of another layout's DEF              fails, "run on another
                                                                                     DEF"
``check-ir-budget``          the estimate's log cut before its verdict line          fails, "did not finish"
``check-drc-windows``        the partition's seeds 1 to 6                            125 of 234 windows
``check-hold-count``         the partition's placed database, before hold repair     fails, no hold buffer
``gatesim-stage-bench``      routed partition, the buffer that drives                3 failed runs, "out_vector
                             ``out_vector[473]`` made an inverter                    of a write op differs on 1
                                                                                     bits" at cycle 11
``check-eco-cells``          the revision with the bar lowered to 5%                 9.03% of the top
``check-eco-cells``          an early revision that moved a clock buffer and a flop  1 clock cell, 1 flop
``check-eco-clock``          a copy with one clock buffer moved 20 um                1 clock cell differs
``check-eco-budgets``        the base's SDCs (360 ps in, 380 ps out)                 outputs at 380 ps
bench, input logic reset     ``parser_ready``'s reset one register later             "a packet crossed the link
                             (``reset_front_q | reset_ready_q``), in a copy of the   at an edge where the input
                             RTL, runs ``reset``, ``r3`` and ``reset_edge`` in the   logic is in reset", at
                             simulator                                               edge 5 of a reset in each
===========================  ======================================================  =========================

A missing netlist or DEF, a missing simulator and a missing file of the flat
run each ended their check with ``FAIL`` and a non-zero exit. The hold count
also failed on a wrong database path, on the partition's database after the
clock tree (not routed), and on the routed partition timed with an SDC
without port budgets, where 1,539 paths had no timed path.
