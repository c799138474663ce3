Upright SRAMs and the two-column top
====================================

The second review of the plan (design review S1) found that the plan's
banks, turned by 90 degrees to fit a 72 um partition, could not be built in
a finFET process, which allows mirrors and turns by 180 degrees only. Both
floorplans were made again around upright SRAMs. These runs took the new
partition and top from the floorplan to sign-off. The RTL is that of commit
``0a2c855`` (the reset change of review S2) throughout.

Partition
---------

The partition is 170.64 x 137.16 um, with the five SRAMs in one row across
its middle (R0 or MY, each pin edge facing a logic column) and a register
band of about 92 rows along the north and south edges. It reads the kit's
own SRAM views, so the run-time copy with a pin-access band, and the
assumption about the memory view that went with it, are gone.

========  ===========================================  ==================  ==================
Run       Change                                       Flow after route    Sign-off
========  ===========================================  ==================  ==================
a         upright SRAMs, M5 chain pins at 0.144 um     +47.3 / +11.3 ps    stopped (top
                                                                           could not route)
b         scan pins at the middle of their slices      +47.3 / +11.3 ps    not run
c         chain pins on M5 and M3 by turns             +16.4 / +11.8 ps    FAIL: clocks,
                                                                           record
d         bands dropped before the tree, clock         +80.3 / +7.7 ps     see below
          transition aimed at 50 ps
========  ===========================================  ==================  ==================

Run a placed with -140.7 ps on the ``scan_out`` ports in functional mode:
the chains end at the south end of their slices and the scan pins all stood
at the middle of the edge. The slack came back in the clock step's repair,
and run b put each scan pin at the middle of its eighth of the edge anyway.

Run c passed every sign-off check but two. ``clocks`` failed on clock-pin
slew at the typical corner::

    fail slew/func/TT: 73.093 ps (at most 60), vector_q1[181]$_DFF_P_/CLK; 823 of 7010 pins over

The tree builder keeps its buffers out of placement regions, and the
register bands, now 25 um deep, left their leaves on long wires (137.8 ps
of slew at the slow corner, 64 pins on a leaf). Run d drops the regions
after placement, as the top already did, and aims the tree at 50 ps. The
tree then came out at 204.3 to 212.4 ps with 8.1 ps of skew and 38.5 ps of
slew at most. ``record`` failed only because the figures differed from the
recorded run of the old layout; run d is recorded.

Top
---

The top holds two columns of four partitions with the chain turning in a
south strip, the return path starting right under the arbiter, and a clock
trunk between the columns. Each row below is one route of the top; the
markers are those that detailed routing left.

====  ==========================================================  ========
Run   Change                                                      Markers
====  ==========================================================  ========
1     first two-column floorplan (partition run a)                1,384
2     chain pins on M5 and M3 by turns, return registers on       494
      every other row, 51.3 um south strip
3     slot register above ``u_stage0``'s pins, M2 to M6 free      91
      0.2 um inside the partitions' north and south edges
4     no rows in the channels between stacked partitions, 130 um  83, 68
      north strip; partition run d; routed ECO stage              after ECO
5     two strap pairs in every M7 band, one at each die edge      75, 77
                                                                  after ECO
====  ==========================================================  ========

Run 1 stopped with ``DRT-9910: 1384 violations are left after 3 rounds``,
nearly all shorts and end-of-line markers on M5 and M6 at the partitions'
chain pins, which stood three M5 tracks apart. Alternating the layers put
pins of one layer six tracks apart, as in the old layout. The markers left
in run 2 sat in the north strip, where the return path's registers, the
landing bits turning west and the arbiter's slot register met in one spot
(the global router's tightest area, 112% of what detailed routing can
fill), and at the top of the south strip. Laying the slot register out
above ``u_stage0`` spread that load. The rails in the 4 um channels brought
via stacks from M2 up to the M7 straps right into the path of the chain
bits; run 4 leaves those channels without rows, and their cells go to the
rows between the columns.

The markers left after run 4 all sit at partition pins, at the same few
places in every partition (for example 28.3 um and 93.1 um from the
partition's west edge). There the partition's own wires run right beside a
chain pin, and its abstract draws them as obstructions 24 nm from the pin.
They are a matter for the partition's routing near its edges and are listed
in ``signoff/pending``.

Two faults of the clock step were found on the way. The tree builder copied
the clock mux to split its loads, which left the register tree on a copy
that the balance loop could not reach (40 delay buffers moved the registers
by 2.7 ps); the mux is now kept from copies. And the delay buffers of the
balance, placed one beside the other in the 6.48 um rows between the
columns, ran out of room; a full row now passes a cell to the rows above and
below.

Run 5 answers the IR estimate (``check-ir-estimate``): with one pair of
straps in each band the top's drop to the partitions' pins came to 1.54% on
each rail, against 1.5%, mostly on M7 between the chip's feed points and on
the outer partitions' M6 pins, which the nearest strap crossed 13 um from
their ends. Two pairs in each band and one at each die edge brought it to
0.71%.

Sign-off of the two-column top
------------------------------

The whole run of the top (``signoff run signoff/emlu_top.toml -j 10
--record``) on run 5, with the partition's signed-off views, passed
slack (42 of 42 items: setup and hold in both modes at SS, TT and FF),
clocks, electrical, equivalence, crossings, the bench, coverage, mutants,
the grid and placement. The first attempt stopped at LVS::

    fail gds/cells: 8 cells differ between the GDS and the database: u_stage4 (emlu_stage) is not at its place in the GDS, ...

The GDS merge had drawn the four mirrored partitions one partition height
too far south, since KLayout's DEF reader puts a block's origin at the DEF
location whatever its orientation. The merge now moves each block to its
DEF outline, and the second attempt found the cells in place.

What stayed open:

===========  =================================================================
Check        Figure
===========  =================================================================
lvs          19 shorts, among the routing markers at partition chain pins
drc          8 markers in 4 classes beyond a stock block's (M6.AUX.3, M6.S.1,
             V5.S.1-2-3, V6.S.1-2-3), at the same pins
ir           8.91% on VDD and 8.70% on VSS at the clock taps in the rows
             between the columns; 3.3% at the partitions' terminals
===========  =================================================================

The IR figure has two causes. The strap pairs of run 5 stand 5 um from each
period boundary, so the pairs nearest the middle of the unit (VDD at 172.46
and 182.46 um) miss the rows between the columns (174.74 to 181.22 um).
Those rows' rails are fed only from the strips at their ends, 600 um away,
and the clock taps there drop 62.3 mV. That is a fault of this layout: a
strap pair over those rows cures it, and it was found too late for another
whole run. At the partitions' terminals the check loads each partition's
whole power at one node of its M6 pins; the figure fell from 10.6% on the
earlier layout to 3.3% with the second strap pair, and the estimate of the
top's grid (``make check-ir-estimate``) gives 0.71%.

Flat timing on both routed netlists with each level's sign-off SPEF meets
hold at every partition boundary (at least +16.1 ps into ``u_stage0`` at
FF) and setup (+13.1 ps at SS). It misses the skew across the hierarchy:
the registers' clock arrival spreads over 260.9 ps at SS and 137.2 ps at
FF, and the worst pair of registers joined by a path is 323.8 ps apart at
SS. The top's registers were balanced against the middle of the partition's
clock tree as its timing view gives it (158.9 ps at SS), which is earlier
than the partition's registers in the flat netlist. A -19.8 ps hold at the
result outputs comes from the port budget, which flat counts from the mean
arrival of all registers (a register in ``u_stage7``) and the top's own
run from the top's registers.
