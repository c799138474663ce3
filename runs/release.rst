Release 1.0 run
===============

One ``make signoff`` from a clean checkout of commit ``f08e679``, with an
empty build folder, on the build machine (15 cores, 47 GB). It rebuilt the
partition, the base top and the ECO revision to GDS and ran the sign-off
command's whole run, with the deck and ``--record``, at each level: the
partition's alone (8 cores), then the base top's (8 cores) and the ECO
revision's (4 cores) side by side, since one after the other they would not
fit a session. The project's own checks and the hand-off views followed.

A first start of the same target, at commit ``cf5d8f4``, stopped in its first
minutes at the base top's routed repair: the repair stage read the router's
marker report, which the routing rule did not name as its product, so a
clean build had no rule for it. Commit ``f08e679`` names it, and the run
below started again from an empty folder.

The layouts that the run built are the same as the main build's of run
``closure-2``: the routed DEFs of the partition, the base top and the ECO
revision have the same content (MD5) in both builds.

Verdicts
--------

=================  ======================  ===============  ===============================================
Level              Run                     Verdict          Failed checks
=================  ======================  ===============  ===============================================
``emlu_stage``     ``release-1.0-stage``   SIGNOFF PASS     none (28 passed)
``emlu_top``       ``release-1.0-top``     SIGNOFF FAIL     ``ir`` (28 passed)
``emlu_top_eco``   ``release-1.0-eco``     SIGNOFF FAIL     ``ir`` (29 passed)
=================  ======================  ===============  ===============================================

Excerpts of the three reports are in ``signoff/reports/`` and the recorded
figures in ``runs/signoff.csv``.

Figures
-------

=============================  ===================  ===================  ===================
Figure                         Partition            Base top             ECO revision
=============================  ===================  ===================  ===================
setup slack, worst corner      +83.6 ps (SS)        +137.2 ps (SS)       +82.1 ps (SS)
hold slack, worst corner       +13.6 ps (FF)        +13.3 ps (FF)        +13.3 ps (FF)
router and deck markers        0, 0                 0, 0                 0, 0
die                            170.64 x 127.44 um   355.97 x 702.81 um   same as the base
die area                       21,746 um²           250,178 um²          same as the base
utilization (sign-off)         48.4%                71.9%                71.9%
power (workload, TT)           56.9 mW              473.7 mW             473.7 mW
static IR drop (worst node)    0.53%                3.41% (VSS)          3.41% (VSS)
clock skew (sign-off)          28.9 ps              39.9 ps              39.9 ps
port-register skew             24.9 ps              12.3 ps              11.7 ps
=============================  ===================  ===================  ===================

The top's timing at sign-off takes the partitions by their timing views; the
project's flat timing check times both netlists together (below). The ECO
revision's run also passed its frozen check against the base's routed DEF
(ports, clock tree, logic, pins, pin order and outline unchanged, 90 cells
added), its equiv and rtl checks, and its levels check on the partition's
run of the same build.

The top's IR drop
-----------------

The ``ir`` check fails at both top revisions with the same figures, since the
revision keeps the base's grid: 3.37% on VDD and 3.41% on VSS, against 1.5%.
Reading the check's own voltage and current files (``ir/VDD.voltage.csv``,
``ir/VSS.current.csv`` and the like in the run's folder):

- The eight worst nodes of each net are the eight partitions' terminals,
  3.16% to 3.37% on VDD and 3.11% to 3.41% on VSS. The voltage file holds one
  row for each partition, on M1 at its centre between two of its M6 supply
  pins (``u_stage3`` at 88.344, 114.837 um), where the check loads the whole
  partition's 56.88 mW.
- The current file shows the current converging on that one node along the
  partition's own M6 pins from every strap of the grid, rising two- to
  sevenfold at each strap pitch towards it. The last 4.8 um and 5.0 um of the two pins
  beside the node, between the top's nearest M7 straps (x = 83.576 and
  93.352 um) and the node, carry 2.3 to 2.7 mA each; at M6's 0.38 ohm a
  square over a 0.288 um pin these segments are 6.3 to 6.6 ohm, so 14.5 to
  17.4 mV of the 22 to 24 mV lie along those few microns of pin. The
  partition's own whole run, with its cells where they stand, reads 0.53%.
- The worst node that is not a terminal misses too, on VSS: 1.57% (11.0 mV)
  at ``clk_trunk_head`` (0.70, 312.39 um), and 1.46% on VDD at the same row.
  Every cell in the 3 um margin west of the west column reads 7 to 11 mV.
  Their rails end on the die's western strap pair (VDD at x = 0.656 um, VSS
  at 1.296 um), which had no feed point in the configuration: the VSS strap
  carries a steady 31.6 uA over the rows south of them, from the south strip
  about 260 um away. The east margin reads under 0.4 mV.

The first part is the check's model of a hardened partition (one node). The
second was at first taken for a fault of the grid, but the configuration was
at fault: ``scripts/power_sources.py`` took only M7 straps that run over 90%
of the die's height, and the pair at each of the die's east and west edges
stops at the strips (48.8 to 575.6 um), so those four straps had no feed
point, though the chip's M8 straps cross them as they cross every other.
The west margin's cells hang on the western pair. The generator now gives
each strap the points within its span (39 straps of each net, 770 points),
and both top configurations were regenerated after the run (commit
``6b6639b``).

The IR check alone ran again on the same layout with the new feed points
(run ``ir-edge-sources``: ``signoff run signoff/emlu_top.toml --only ir``,
not a sign-off). The partitions' terminals read the same, 3.37% on VDD and
3.41% on VSS, with the same currents along the same 5 um of pin. The west
margin now reads under 1 mV. The worst node that is not a terminal reads
1.18% on VDD (``load_slew14259`` at 89.45, 49.14 um, under ``u_stage3``'s
south edge) and 1.52% on VSS (``u_arbiter.arb_vector_q[516]`` at 84.81,
575.37 um, over ``u_stage0``'s north edge). Both lie on the column of a
partition's centre node, beside the straps (x = 83.576 and 93.352 um) that
carry its lumped current, which suggests the lumping; that is not shown, and
the VSS figure is 0.02 points over the top's 1.5%.

The terminal figures stand in ``signoff/pending`` as ``tool:`` rows with
this evidence, for both revisions, and ``make check-ir-estimate`` (0.66% on
each rail) stands in. No whole run has the new feed points yet.

Project checks
--------------

The project's own checks ran on the release build with the command line of
``make signoff``'s last step, started by hand once both top runs had written
their parasitics, while the ECO revision's deck was still running (log
lines ``CHECK ...``):

==========================  ===========================================  =======
Check                       Figure                                       Verdict
==========================  ===========================================  =======
``check-reset-x``           0 unknown cycles                             PASS
``check-reset-assertion``   0 unsynchronized loads                       PASS
``check-latency``           6, 51, 2 cycles (limits 7, 62, 4)            PASS
``check-scan``              8 chains of 7,869 to 7,919 flops, 0 wrong    PASS
                            bits
``check-targets``           partition SLVT 1.0%, 48.4%; top SLVT 0.0%,   PASS
                            widest channel 8.64 um, M7 signal wires on
                            2,394 of 3,708 tracks
``check-flat-timing``       setup +83.0 ps, hold +7.2 ps (shift, FF),    PASS
                            skew 87.1 ps, spread 78.9 ps (SS)
``check-ir-estimate``       0.66% on each rail                           PASS
``check-hold-count``        2,769 and 9,858 buffers                      PASS
``check-eco-cells``         3,166 of 39,465 cells (8.02%): 90 added,     PASS
                            2,680 moved, 396 resized; no flop, clock
                            cell or partition changed
``check-eco-clock``         390 clock cells, 0 differ; register mean     PASS
                            +0.6 ps at SS
``equiv-eco``               EQUIVALENT                                   PASS
``check-eco-budgets``       470 ps in, 500 ps out in both SDCs           PASS
==========================  ===========================================  =======

``make signoff`` ran the same step again after the ECO revision's run, and
every ``CHECK`` line came out the same. It then built the hand-off views of
the three levels, and the target failed at the end, as it must, because two
of the three sign-off runs had failed.

Side by side
------------

Beside the release run, the machine ran one short sign-off run on two cores
(``sdc-retest-1.6d``, during the partition's run), CI in a fresh clone and
the IR rerun below. The machine's kernel log of the earlier sessions shows two sign-off runs
killed for memory (the run's own process at 9 and 12 GB); a 16 GB swap file
was added before this run's heaviest checks, outside the project. Peak use
was about 37 GB of the 47.
