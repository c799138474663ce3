The top's grid in the strips
============================

These runs found where the top's own cells lose their drop, changed the
top's grid at that cause, replaced the hand sum of the two loads by a check,
rebuilt the ECO revision on the new base, and drew the deck over more of
each die. Each layout run is one call of the flow at four threads (the top),
on the same synthesized netlist and partition as the closure-3 layouts. Each
ir run is the sign-off command's ir check alone (``--only ir``, 3 cores) with
every partition's load at 1 uW (``signoff/emlu_top_cells.toml``), which
leaves only the top's own cells' current on the grid.

Where the 8.4 mV lies
---------------------

Run ``ir-top-cells-2`` repeated ``ir-top-cells`` on the closure-3 layout,
rebuilt on a new machine from commit ``e430fa2`` (the same DEF content as
before, and the same figures):

::

    drop/VDD: 0.94529 % (at most 1.5), 6.62 mV at load_slew14598 (118.071, 48.6)
    drop/VSS: 1.1993 % (at most 1.5), 8.39 mV at load_slew14300 (119.475, 48.87)

The check's instance power file puts 18.71 mW in the top's own cells: 15.22
mW in the north strip, 2.89 mW in the south strip, 0.54 mW in the rows
between the columns. Of the south strip's share, 1.66 mW sits in its top
four rows, nearly all between x = 100 and 180 um, the chain repeaters that
carry ``u_stage3``'s outputs to ``u_stage4`` (420 BUFx2 and 210 BUFx3 of the
R flavour, 400 BUFx2 of the L one there):

==========  =======
Row (y um)  Power
==========  =======
48.87       0.613 mW
48.60       0.510 mW
48.33       0.354 mW
48.06       0.179 mW
47.79       0.094 mW
47.52       0.052 mW
==========  =======

The drop map of VSS (worst cell pin in 20 x 5 um bins, from the check's
voltage file) rises only in those rows, to 8.4 mV between x = 100 and 140 um,
and stays under 2.7 mV 5 um lower. ``make ir-profile`` on the run gives the
same row, a broad hump from 2.6 mV at x = 50 um to 8.4 mV at 110 to 170 um,
with no terminal near it. The current file shows the path at the VSS strap
at x = 114.184 um, one of the two nearest the worst node:

- the rail: the VSS rail at y = 48.87 um serves the top two rows, 1.12 mW
  over 80 um, 20 uA per um. The straps of one net stand 9.78 um apart across
  each reserved M7 stripe, and the rails (M1 and M2 of 18 nm in parallel,
  27.9 ohm/um) drop j x r x S^2 / 8 = 6.7 mV over that span;
- the stack: every M2-M7 stack of the grid has one V5 cut (11.8 ohm; its
  other levels have seven); 0.122 mA passes it at that crossing, 1.4 mV;
- the strap: 0.180 mA runs north on the M7 strap from that row to the
  nearest VSS feed point at y = 61.50 um (VSS points stand half a pitch
  above VDD's, so the strip's top row is 12.6 um from the next one), about
  1.6 mV over 0.74 ohm/um.

So the rails' run to the stacks is the largest share, and no M7 strap can
stand closer than the reserved stripes allow. The cause is ours: a grid of
rails and M7 straps only, with current densities in the strip's top rows
that the plan did not foresee.

Three grid attempts
-------------------

Each attempt changed only ``flow/emlu_top/pdn.tcl``, and ran the flow from
the floorplan to the routed repair and GDS, then the ir run on that layout.
The feed points follow the M7 straps (``scripts/power_sources.py``).

=================================  ========  ========  ==================================  =======  ======
Grid (run)                         VSS       VDD       Worst node                          Setup    Hold
=================================  ========  ========  ==================================  =======  ======
closure-3 (``ir-top-cells-2``)     1.20%     0.95%     south strip top row, x 119.5        +104.9   +14.2
third M7 pair on each inner        1.10%     0.79%     rows between the columns,           +99.7    +14.1
boundary (``ir-grid-m7``)                              (175.0, 51.6)
mesh in the south strip and        --        --        refused by the grid generator       --       --
between the columns only
M5/M6 mesh in the strips           0.46%     0.43%     south strip top row, x 118.0        +82.1    +14.0
(``ir-grid-mesh``)                                     (VSS); north strip west (VDD)
=================================  ========  ========  ==================================  =======  ======

Slacks are the flow's own figures after the routed repair, in ps.

1. A third VDD and VSS pair on every inner period boundary (55 straps of
   each net, 1,090 feed points) halves the strap spacing only inside the
   free bands: across each reserved stripe the nearest straps of a net stay
   9.78 um apart, and the worst row still read 6.7 mV at x = 129 um, between
   the VSS straps at 124.18 and 133.96 um. The worst node moved to the rows
   between the columns at the south strip's top (7.7 mV), whose rails hang
   on the middle pair's strap. It also takes 16 more strap columns out of
   the ECO revision's north edge. Not taken.
2. The M5/M6 mesh of attempt 3, blocked outside the south strip and the
   rows between the columns so that the north strip kept its M3 and M5
   columns: the grid generator stopped at the floorplan, ``PDN-0178
   Remaining channel ... on M2`` for the north strip and ``PDN-0179 Unable
   to repair all channels``, since the north strip's rails then have no M5
   strap to join. Not taken.
3. M5 straps every 2.4 um for each net (0.12 um, VDD and VSS 0.072 um apart)
   and M6 straps every 20 rows (0.288 um), joined to the rails (M2-M5
   stacks) and to the M7 straps, everywhere in the strips and the rows
   between the columns, and blocked over the partitions and the channels
   between stacked partitions while the grid is built. The rails' run to a
   stack falls from up to 4.9 um to 1.2 um. Taken (commit ``3ac7978``); the
   plan's Power section derives its pitches. The worst VSS node is still in
   the south strip's top row, at 3.23 mV; the north strip's input and
   arbiter area at its west end reads up to 2.5 mV, the rows between the
   columns 3.1 mV.

The mesh costs 23 ps of setup against the closure-3 layout at the flow's own
report (+82.1 ps) and no hold. It routed with no marker, and the main build
of commit ``3ac7978`` gave the same routed DEF, byte for byte, as the
attempt's build.

Stand-in check
--------------

``make check-ir-budget`` adds the top's own cells' drop from the ir run to
the estimate of the partitions' spread current (``doc/checks.rst``, Top IR
budget):

===========================  ============  ============  =======
Run                          VDD           VSS           Verdict
===========================  ============  ============  =======
``ir-budget-closure3``       0.95 + 0.66   1.20 + 0.66   FAIL
                             = 1.61%       = 1.86%
``ir-budget-mesh``           0.43 + 0.66   0.46 + 0.66   PASS
                             = 1.09%       = 1.12%
===========================  ============  ============  =======

::

    CHECK ir_budget FAIL 1.61/1.86 1.5/1.5
    CHECK ir_budget PASS 1.09/1.12 1.5/1.5

The first is the closure-3 grid, which the hand sum of the earlier record
(about 1.4%) had put under the bar: the sum of the two worsts is the safe
figure, and it misses. The check also failed on a report of another
layout's DEF and on an estimate log cut before its verdict line.

ECO revision on the new base
----------------------------

``make eco-revision`` on the mesh base (commit ``3ac7978``): the stage
found 1,264 pin slots for the 1,089 result pins in the east half of the
north edge (the mesh's M5 straps end 0.2 um below the pins), and the
router left no marker. The flow's own report after the stage: setup
+49.0 ps, hold +14.0 ps (+53.1 and +14.2 on the closure-3 base).

====================  ==========================================  =======
Check                 Figure                                      Verdict
====================  ==========================================  =======
check-eco-cells       8.52% (3,467 of 40,681: 331 added, 2,519    PASS
                      moved, 617 resized); no partition, flop or
                      clock cell changed
check-eco-clock       397 clock cells, none differ; register      PASS
                      mean +0.2 ps (SS), +0.1 ps (FF)
check-eco-budgets     470 ps in, 500 ps out in both SDCs          PASS
equiv-eco             EQUIVALENT                                  PASS
====================  ==========================================  =======

The revision's whole sign-off run is part of the release run.
