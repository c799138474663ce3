Trial netlist and first placement
=================================

These runs took both levels from the first full RTL to placement on their
designed floorplans, with the clock at 943 ps from the start. They decided
the segment width, the partition outline and the return path's placement.

Segment width
-------------

The partition was synthesized at three segment widths to pick the one nearest
the planned 26,000 cells.

=========  ========  ======  =================
SEG_W      cells     flops   slack (estimate)
=========  ========  ======  =================
64         15,508    6,962   +1 ps
80         15,768    6,994   +4 ps
88         15,916    7,010   +2 ps
=========  ========  ======  =================

The vector copy (six registers of 1,088 bits) and the inverter behind each
of its flops are about 83% of the cells, so the width hardly moves the count.
We set 88, the nearest to the estimate, and corrected the planned partition
size to about 16,000 cells after synthesis.

The first hash, written as the bit-serial CRC loop, synthesized to a chain of
about 29 XOR gates and missed the clock by 109 ps. Running the same loop on
constant masks at elaboration gives one balanced parity tree per index bit,
and the hash cycle then met the clock.

Partition placement
-------------------

=========================  ==============
Figure                     Placed, SS
=========================  ==============
WNS / TNS                  +68.7 ps / 0
worst path                 ``rst`` to ``u_probe.miss``
worst register path        segment select to ``u_bank2`` address, +130.8 ps
hold at FF (ideal clocks)  +1.6 ps
cells                      22,487
utilization                41.4%
trial global route         642 edges over adjusted capacity, all with free tracks
=========================  ==============

In the first trial the band inverters and port buffers landed in the compare
channel between the SRAM rows, and the trial route warned that it was
unlikely to close. The register bands now take each register together with
the gate before it and the buffers after it, which keeps the compare channel
for the compare logic.

Top placement
-------------

The return path first placed its south and landing registers where the
placer liked, and a trial global route overflowed by 14,743 tracks
(1.97 m of wire). Laying the two registers bit by bit under their chain pins
cut the overflow to 1,269, all on edges with free tracks, mostly in the
horizontal layers of the south strip and channels. M7 was about 46% used.

==========================  =======================================
Figure                      Placed, SS
==========================  =======================================
WNS / TNS                   -23.5 ps / -23.5 ps, one endpoint
worst path                  ``u_return.south_return_q`` to
                            ``u_scoreboard.passes_q[0]``
1,088-bit select            +71 ps
south to landing register   +78 to +110 ps, wire only
hold (ideal clocks)         +25.7 ps
cells                       15,419 synthesized, 36,418 placed
==========================  =======================================

The worst path is about 605 ps of repeated wire across the unit followed by
twelve levels of logic. It is within the 47 ps allowed at placement, and
decoding the returning pass per table in the south cycle would remove it.
Both levels met the placement target of -47 ps.

The placed layouts of this run were drawn in ``doc/images/emlu_stage_place.png``
and ``doc/images/emlu_top_place.png``, which now show later runs.

Not run here: clock trees, routing, extraction and hold at FF with real
clocks. Their records follow in the back-end runs.
