Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the specification and the plan. Each finding below comes with
the case that fails, the fix now in the plan, and the test or run that covers
it. Findings from our own work are added at the end.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Table 5 goes from 1 to 3 segments while packet A is between passes.
       A's pass 1 takes table 5's final action data as a handle, misses and
       returns the default action. The count for table 5 then wraps from 0 to
       63 and the next write to it waits for ever, with first passes stopped.
     - serious
     - A configuration-register write waits until no lookup is in flight.
       The scoreboard counts by segment count, not by hit or miss.
     - Murphi message and pipeline models; bench run ``test=r1``
   * - R2
     - K drops from 4 to 2 while packet A is in flight. Packet B, behind it,
       takes two passes and leaves before A.
     - moderate
     - The same empty-loop hold for configuration-register writes, so K
       changes only with the loop empty.
     - bench run ``test=r2``
   * - R3
     - ``parser_valid`` and ``parser_ready`` are 1 when ``rst_n`` falls.
       ``parser_ready`` is still 1 at the next edge while the input register
       is being cleared, so the parser retires a packet that is lost.
     - serious
     - ``parser_ready`` enters reset one cycle before the input register,
       skid FIFO and decoder and leaves it one cycle after them.
     - bench runs ``test=r3`` and ``test=reset`` with an assertion that no
       handshake completes while the input logic is in reset
   * - R4
     - A clock spine fed from the north strip, one tap a channel, puts
       ``u_stage7``'s clock about 216 ps behind ``u_stage0``'s at SS.
     - serious
     - Clock pin at mid-height on the west edge and a balanced binary tree
       on M7 to the eight partition pins.
     - flat-timing skew script at SS and FF on the first top-level clock tree
       (not yet run)
   * - R5
     - Output register of ``u_stage(i)`` to input register of
       ``u_stage(i+1)`` across a 4 um channel misses hold at FF by 6.6 to
       17.6 ps on 7 x 1,150 bits.
     - serious
     - Balanced tree (R4) and a hold budget on ``in_*`` in the partition's
       constraints, so each partition pads its own inputs once.
     - flat timing of the whole unit at FF in both modes (not yet run)
   * - R6
     - The locked cell counts are twice the estimates, and the size check
       allows 1.5 times that.
     - serious (not changed)
     - Synthesis settings alone move a count by half. The locked value is a
       ceiling against a runaway netlist, and the README reports each level
       against its estimate.
     - first synthesis cell counts in the README's targets table
   * - R7
     - 1,089 result pins do not fit the 64 um of east edge beside a 64 um
       north strip on M4 alone.
     - moderate
     - North strip of 96 um, result pins on M4 and M6. Since S1 the outline
       is 355.97 x 741.69 um with a 129.6 um north strip.
     - top pin placement and the floorplan check in CI
   * - R8
     - M6 runs east-west, so north-south vector bits can cross the bank block
       only on M5, and the rotated banks' M4 supply stripes must be fed from
       M6.
     - moderate
     - Vector on M5 over the banks. Since S1 the banks stand upright, their
       M4 stripes run east-west and are fed from M5 straps over the banks.
     - partition routing and the sign-off grid and IR checks

Findings from our own work
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The kit's SRAM abstracts put their pins on M4 along one long edge and
       block M4 over the whole macro. Turned by 90 degrees, as the plan's
       72 um partition needs, a via onto any pin needs M4 over the
       obstruction: about 2,550 router markers at the SRAM pins.
     - serious
     - Closed by S1: the banks now stand upright and the kit's own views
       are used.
     - partition routing, drc and lvs in the sign-off run
   * - F2
     - ``in_valid`` enables the first clock gate straight from its port. The
       gate's enable is checked at its own clock pin, about 210 ps before the
       registers behind it, so the partition's even split of the boundary
       budget leaves the check 67 ps short.
     - moderate
     - The boundary budget for ``in_valid`` and ``out_valid`` is split
       unevenly in the partition's constraints, since ``out_valid`` comes
       straight from a register and needs far less than half.
     - partition sign-off ``slack``; flat timing of the unit
   * - F3
     - The trial partition is 15,900 cells after synthesis against the
       planned 26,000, and the segment width moves it by 1.3% at most.
     - minor
     - Segment width set to 88 bits, the nearest, and the planned size
       corrected in the plan. Nothing is padded.
     - trial synthesis record
   * - F4
     - The last flop of each scan chain is a vector flop with no reset, so
       ``scan_out`` is unknown for 76 cycles after reset in functional mode.
     - minor
     - ``scan_out`` is gated by ``scan_mode`` at the top.
     - four-state reset check (``make check-reset-x``)
   * - F5
     - Hold repair of the partition adds about 11,000 buffers against the
       plan's 1,150, mostly between the gated branches of the vector copy,
       whose clocks spread by about 108 ps inside the partition.
     - moderate
     - Open. The partition's gated branches are to be balanced, which also
       bounds the skew across the hierarchy.
     - partition clock report; flat-timing skew script
   * - F6
     - The plan ran each top-level chain through the top's own flops first
       and then into ``u_stage0``. The partition's ``scan_in`` pins then
       differ from the RTL, which ties them to the ports, and the equivalence
       and RTL checks fail on eight macro inputs.
     - moderate
     - The top's flops now come after ``u_stage7`` in each chain, ahead of the
       ``scan_out`` gate, so the partitions' scan pins keep the RTL's
       connections.
     - sign-off ``equiv`` and ``rtl`` at the top; scan shift check

Second review
-------------

A second reading of the plan against the specification found the cases
below. Each held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The plan turns the banks by 90 degrees to fit a 72 um partition. A
       finFET layout allows mirrors and turns by 180 degrees only, since all
       fins and gates run one way. The SRAM views hold no transistors, so
       the checks pass on a placement that cannot be built, and upright the
       84 um banks do not fit in 72 um.
     - serious
     - The partition is now 170.64 x 137.16 um with the five SRAMs upright
       (R0 or MY) in one row across its middle. The top holds two columns
       of four: ``u_stage0`` to ``u_stage3`` run south in R0, ``u_stage4``
       to ``u_stage7`` run north in MX, the chain turns in a south strip,
       and the return path ends next to the arbiter. The SRAMs' M4 stripes
       are fed from M5 straps.
     - floorplan check (SRAMs in R0 or MY, partitions in R0 or MX); both
       levels' sign-off runs
   * - S2
     - The reset synchronizer's output rises asynchronously and fed nine
       synchronous registers directly, among them the eight partition reset
       registers and the one that delays the input logic's reset. Asserted
       just before an edge, it can be taken in different cycles or leave a
       register metastable. Simulation shows nothing, and the reset's timing
       is excepted.
     - serious
     - Two plain flops follow the synchronizer and every reset is taken
       from the second. The ports are no longer gated by the synchronizer's
       output, so ``parser_ready`` and ``result_valid`` fall at a stated
       edge (see the interface's Reset section).
     - ``make check-reset-assertion`` on the synthesized top; bench run
       ``test=reset_edge``
   * - S3
     - With every table at one segment, a default-action write right behind
       a lookup on its last pass finds every count at zero. If only counts
       of passes still to come were kept, the write would overtake the
       lookup inside the partition and change the default that it returns.
     - serious
     - Already in the design: ``in_flight_q`` counts every lookup until it
       lands, and a configuration-register write waits until it is zero.
     - bench run ``test=order_register``
   * - S4
     - With returning passes in every slot, a lookup waits for its first
       pass while the next packet, a write that clears its entry, is decoded.
       Writes go before first passes, so the write could overtake the
       lookup, and the plan states no order between them.
     - moderate
     - The specification states link order, and the decoder takes a
       configuration packet only from the head of the one FIFO, so it sees
       a write only after every earlier lookup has had its first pass.
     - bench run ``test=order_link``

Review of the two-column floorplan
----------------------------------

The two-column floorplan and its first whole sign-off run were read again
against the specification and the plan. Findings L1, L2 and L3 were raised
as serious, L4 as serious and ruled, L5 as moderate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The partition's outline was chosen, not derived: core 22,927 um² for
       10,367 um² of cells, taps and SRAMs is 45.2%, against 48%. At the
       same width the core must be 21 to 30 rows shorter.
     - serious
     - The floorplan reads the SRAM sizes from their masters and takes 468
       core rows, derived in the plan's Partition area section from the
       routed area at 48%. The outline is 170.64 x 127.44 um (21,746 um²,
       48.4% routed), and the top shrinks to 355.97 x 702.81 um. No cell was
       added to reach it.
     - the partition's whole sign-off run (``die_area_um2`` goal); the
       floorplan check's utilization
   * - L2
     - The top's registers branched from the partitions' clock at the mux,
       so a top register and a partition register shared only the path to
       the mux. 5% derate on 650 to 880 ps of unshared clock path alone
       costs 60 to 85 ps, and the flat spread was 260.9 ps at SS.
     - serious
     - The top's register tree hangs on the trunk's row 0 through a tap of
       its own, and is grown from the north strip (the mux stands at the
       registers' centre while the builder works). The builder's buffers
       from the west edge and the eleven delay buffers ahead of the trunk
       are gone; the registers are balanced to the partitions' mean register
       arrival measured on the routed partition.
     - ``make check-flat-timing`` (skew between joined registers and spread,
       SS and FF, both modes)
   * - L3
     - The 51.3 um south strip is wider than a 12 um channel.
     - serious, ruled
     - The 12 um limit is for the gaps between neighbouring partitions (4.05
       and 8.64 um). The south strip lies between the partitions and the die
       edge and is a routing strip of the top. Its height is derived in the
       plan's Top section from the 1,108 tracks that the turn needs.
     - the plan's derivation; the top's global-route congestion
   * - L4
     - The interface said that every register sees the reset at the same
       edge. Read so, the input logic resets at edge 3 while
       ``parser_ready`` is still 1 until edge 4.
     - serious, ruled (the design holds)
     - The interface's Reset section now gives the edge at which each part
       enters and leaves reset. The input logic is in reset from edge 5,
       one edge after ``parser_ready`` falls.
     - the bench's assertions ``no_transfer_in_input_reset`` and
       ``no_result_in_input_reset`` in every run, reset runs included
   * - L5
     - Hold was repaired, not prevented: 4,265 hold buffers in the
       partition and 20,097 at the top, and the partition's hold margin at
       sign-off (+3.1 ps) is below the 4 to 6 ps that a block loses when
       timed flat. The floorplan typed the SRAM sizes.
     - moderate
     - Scan chains are ordered leaf by leaf after the tree (scan hops
       794 to 83 buffers), the partition's tree uses SLVT buffers, the chain
       inputs' budget counts the measured pin skew, and the routed repair
       keeps 10 ps of hold in the partition. The top's register tree moved
       onto the trunk. Port paths still hold most of the buffers (see
       the hold counts in Checks and results).
     - ``make check-hold-count``; the partition's whole sign-off run

Review of the 1.15 GHz clock change
-----------------------------------

The change to the top's register tree for the 1.15 GHz grade (plan,
Clocking and reset) was read against the specification and the changed plan
alone. C1 was raised as serious, C2 to C4 as moderate, C5 and C6 as minor.
The figures below come from the development runs of ``runs/grade_1150.rst``
and are checked again by the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The change was made because the top's registers came 21 ps late at
       FF, and the plan gave no routed FF figure for the new tree. A late
       capture at FF eats the hold budget of the return path from
       ``u_stage7`` into the south strip's registers and of the scan hop
       from ``u_stage7`` into the top's flops.
     - serious
     - Measured on the routed tap-grown tree: the top's registers' mean
       is 3.8 ps after the partitions' at FF and 11.9 ps at SS. Flat hold
       at FF is +74.5 ps out of ``u_stage7`` in both modes, and +8.1 ps
       (func) and +6.6 ps (shift) into ``u_stage0``, with the sign-off
       command's parasitics. The return path holds 5,571 hold
       buffers (4,662 at 1.06 GHz), since the partitions' registers now
       launch a little ahead of the top's.
     - ``make check-flat-timing`` (boundary hold at SS and FF, both
       modes), ``make check-hold-count``
   * - C2
     - The 33 ps routing allowance was measured on a tree grown from the
       registers' centre, and the new tree has another shape.
     - moderate
     - Measured on the routed new tree: the tree step put the registers
       8.3 ps after the partitions' and routing 11.9 ps after, so routing
       took 29 ps off the estimate. The allowance stays at 33 ps.
     - flat arrival means of both register sets at SS and FF (run record)
   * - C3
     - The plan's insertion figures did not reconcile, and it did not say
       where the delay steps go. At the partition taps they lie on the
       unshared path and scale with the corner.
     - moderate
     - The plan now gives the step cell, its place ahead of every
       partition tap, and the tree step's pin and register arrivals for
       each tree. The skew between joined registers stays under the limit
       with them (next row).
     - ``make check-flat-timing``; the sign-off clock checks
   * - C4
     - The 1.06 GHz grade keeps its tree only by a setting whose default
       the plan did not give.
     - moderate
     - The flow's default is the 1.06 GHz release's (centre). The rebuilt
       1.06 GHz routed DEFs have release 1.1's MD5 sums, so every clock
       cell stands where it stood.
     - ``make check-release-1-1``, in ``make signoff``
   * - C5
     - The balance works on means, and the limit is on skew.
     - minor
     - Flat skew between joined registers is 80.3 ps (hold, SS) and the
       arrival spread 76.2 ps (SS), against 100 ps.
     - ``make check-flat-timing``
   * - C6
     - The plan left out the tap's coordinates, whether the mux goes back,
       the RC set at FF, and the arrival at the port registers.
     - minor
     - The plan gives the tap's place, (180.0, 509.5) um, and says that
       the mux goes back before the trunk is built. ASAP7 has one set of
       extraction rules for both corners. The input and output registers'
       routed means are 512.1 ps and 501.8 ps at SS. The grade's ECO
       revision keeps the base's tree: none of its 375 clock cells differs.
     - ``make check-eco-clock`` at the grade
