Verification
============

The testbench (``tb/emlu_tb.sv``) drives ``emlu_top`` at its ports and
looks inside it only for the optional check described below. The table
software in ``tb/emlu_model.sv`` keeps a shadow of every table, places keys
by cuckoo moves and turns each change into configuration packets. The
reference model in the same file applies every packet in the order in which
it crosses the parser link, as section Ordering of Bandicoot-EMLU interface
requires, and predicts the whole result vector of each lookup. The bench compares ``result_vector`` with the prediction bit
for bit whenever ``result_valid`` is 1, and a result with no lookup in
flight is an error.

A lookup that reads a bank or action word that was never written is a fault
of the bench, not of the unit, so the run stops with a message. The bench
also checks the reset window as section Reset of the interface gives it. A
packet taken at edges 1 to 4 is counted as dropped, and a result seen there
must match the model like any other. From edge 5 on, ``parser_ready`` and
``result_valid`` must be 0 until ``parser_ready`` is back, and no handshake
may complete. Apart from that window, the bench works out from the history of
``rst_n`` alone the edges at which the input logic is in reset (edges 5 to
L + 6 of the interface's timeline) and fails the run when a packet crosses the
link or ``result_valid`` is 1 at one of them (``no_transfer_in_input_reset``,
``no_result_in_input_reset``), in every run and every reset.
While a reset acts the bench offers only lookups, so the first
packet after it is always one. The bench further checks the latency of a
lone lookup against ``K``, and that every lookup taken gets a result or was
dropped by a reset. Its watchdogs stop a run after 3,000 cycles without a
result or an accepted packet, and after 60,000 cycles in all.

With the macro ``EMLU_BENCH_INTERNAL`` defined, the bench also checks that
the ``rst`` pins of ``u_stage0`` to ``u_stage7`` are equal at every edge of
``clk``. The sign-off build leaves this check out, because there the bench
may use only the ports of ``emlu_top`` and must run on netlists as well.

Runs
----

Each run starts with a power-up reset and one lookup with every table
disabled, which sets the one-pass latency that later checks use. It ends
with ``BENCH PASS`` or stops at the first fault with ``BENCH FAIL``. The
twelve runs together take about 2.5 s of simulation in Verilator.

========================  ==========================================================  ======================
Run                       Covers                                                      Figures it prints
========================  ==========================================================  ======================
``test=workload,seed=1``  All eight tables enabled with 4, 1, 2, 3, 2, 1, 3 and 4     ``workload_start_ns``,
                          segments, back-to-back lookups, 85% of them hits. Final     ``workload_end_ns``,
                          entries carry a nonzero own handle.                         ``passes_per_cycle``
``test=writes,seed=2``    All eight tables enabled (table 7 alone at four segments)   common figures
                          while keys are added and removed, entries moved, action
                          words rewritten, a copy put in a second bank (the lowest
                          bank must win) and an entry moved onto its own place.
                          Final entries carry a nonzero own handle.
``test=misses,seed=3``    Segments that reach past key bit 383, a disabled table      common figures
                          with its other fields set, dropped opcodes, and changes
                          of defaults and enables under traffic.
``test=reset,seed=4``     Three resets under traffic with table writes in flight.     common figures
                          The first lookup after each must take one pass.
``test=r1,seed=5``        Segment-count writes to a table with folded lookups in      common figures
                          flight (review finding R1).
``test=r2,seed=6``        ``K`` falling and rising with lookups in flight (R2).       common figures
``test=r3,seed=7``        Six resets with ``parser_valid`` and ``parser_ready`` at 1  common figures
                          (R3), then three ``rst_n`` pulses of 0.4 cycle that no
                          edge samples, each in a cycle that carries a result.
``test=protocol,seed=8``  The cases of the protocol models, each named in the log:    common figures
                          writes between passes, writes behind a lookup, moves,
                          write look-ahead and ``K`` changes.
``test=passes,seed=9``    Each table in turn alone at four segments, so it sets       common figures
                          ``K``, then disabled with its four segments kept while
                          another table's register is written. A lone lookup
                          checks ``K`` each time.
``test=order_register``,  A lookup that misses table 2, then a write of table 2's     common figures, and
``seed=10``               default ID and data 1 to 70 cycles behind it, with the      for each round the
                          link idle or filled with lookups. The lookup must get the   cycles from the
                          old default and the one behind the write the new. Runs at   lookup's last pass to
                          ``K`` = 1, at ``K`` = 2, and with the default taken on the  the write's grant
                          last pass.
``test=order_link``,      Table 6 at four segments and a loop full of returning       common figures, and
``seed=11``               passes, then a lookup of a key in one-segment table 1 and   for each round the
                          an entry write to its place, in either order, as a clear    slots that returning
                          and as a restore. Repeated with a free slot in every        passes took while the
                          fourth and every second cycle.                              lookup waited
``test=reset_edge``,      25 resets under traffic and table writes, ``rst_n``         common figures, and
``seed=12``               falling and rising 1%, 5%, 50%, 95% and 99% of a cycle      for each reset the
                          before an edge. A pulse whose phases would leave ``rst_n``  packets and results
                          low for less than 100 ps is held for one more edge. From    at edges 1 to 4
                          edge 4 neither output may rise, even between edges, and
                          ``parser_ready`` must stay high once it is back while the
                          first lookup is in flight.
========================  ==========================================================  ======================

The common figures are printed by every run at its end: the lookups taken,
the results seen and those dropped by a reset, the hit and miss slots, the
configuration packets, moves and keys that could not be placed, the cycles,
and for each table the final hits on an entry whose own handle is not zero.
In the runs that give final entries an own handle, the bench fails when a
table has no such hit.

Partition testbench
-------------------

The top's bench cannot see a fault that every stage carries, because each
pass goes through all eight instances. So ``emlu_stage`` also has a bench of
its own (``tb/emlu_stage_tb.sv``), which drives one stage as ``dut`` at its
ports, with ``stage_id`` set by the run's ``+stage`` plusarg, ``scan_en`` low
and ``scan_in`` at 0. It keeps a copy of the stage's table, applies each write
op to it in the slot in which the op enters, and predicts every output six
cycles later from sections Lookup of one table, Passes and Stage partition
ports of Bandicoot-EMLU interface. The key, the metadata and slots 1 to 7 of
a lookup are random, and so are the fields that a lookup does not use. Slot 0
holds what the earlier passes of the same key leave there.

At every falling edge the bench checks the following.

* ``out_valid`` in every cycle. It must be 0 from the first edge that samples
  ``rst`` high until a slot taken after the reset has crossed the six stages.
* For a valid slot, the sideband fields as they went in. A write op must come
  out with its whole vector unchanged. A lookup must give bits [511:0]
  unchanged, slots 1 to 7 moved down by one and its new slot in slot 7.
  Between passes only the hit bit and the handle in bits [9:0] are compared,
  because the interface defines no other bit of that slot.
* ``out_vector`` holds while ``out_valid`` is 0, since the vector registers
  load only on a valid slot. The edge that starts a reset is exempt, because
  the data registers have no reset.

The bench keeps two rules of the unit's ordering. A register write enters
only when no lookup is in the stage, and no write to the own table is in the
stage when a reset comes.

===============================  ============================================================
Run                              Covers
===============================  ============================================================
``test=traffic,seed=1,stage=0``  Every bank and action word written, 40 keys placed, then
                                 random lookup passes, writes to the own and to other tables
                                 and idle slots. New defaults, new segment counts and
                                 offsets with new keys, and the table disabled and enabled.
``test=writes,seed=2,stage=5``   A write op between two final-pass lookups of the key whose
                                 place it changes: a clear, a new action ID, a new action
                                 word, a copy in another bank (the lowest bank must win) and
                                 a write to another table at the same place. Defaults and
                                 enable changed with lookups right behind.
``test=reset,seed=3,stage=7``    Eight resets of 1 to 5 cycles, each with six lookups in
                                 flight and slots offered while ``rst`` is high. After each
                                 the table must not be looked up until its register is
                                 written again, and then its keys must hit as before.
===============================  ============================================================

Every run fails with fewer than 50 final hits, 50 misses or 10 kept slots,
and the reset run also with fewer than nine resets or 40 dropped slots. A run
takes about 0.1 s in Verilator.

The three runs also go through the partition's netlists with ``make
gatesim-stage-bench``, on the synthesized and the routed netlist
(``GATESIM_STAGE_SYNTH`` and ``GATESIM_STAGE_ROUTE``, by default
``build/emlu_stage/1_synth.v`` and ``build/emlu_stage/5_route.v``). They run
in the simulator in four states from an unknown start, with the kit's cell
models, no cell delays and the SRAM models of ``tb/models``. The bench already
holds the scan inputs that only the netlists have (``scan_en`` low,
``scan_in`` at 0). On the netlists built from the sources of commit
``9348047`` all six runs end with ``BENCH PASS`` and print the same figures
as on the RTL, in 1.3 to 2.9 s each. A copy of the routed netlist with the
buffer that drives ``out_vector[473]`` made an inverter fails every routed
run at cycle 11, as the mutant below does on the RTL.

Mutant results
--------------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic. A mutant is caught when one run fails or hangs, and one that a proof
shows to change no output, or that the rules set aside, is replaced by another
draw. The partition's configuration runs the same bench, so its mutants sit
in all eight stage instances at once, and the partition testbench as well.

==============  ===============  =========  ===========  ==================  =========
Configuration   Draw             Counted    Caught       Replaced            Survived
==============  ===============  =========  ===========  ==================  =========
``emlu_top``    all modules      30         30           0                   0
``emlu_top``    control logic    20         19           1 (proved equal)    1
``emlu_stage``  all modules      30         30           1 (set aside)       0
``emlu_stage``  control logic    20         20           0                   0
==============  ===============  =========  ===========  ==================  =========

Line and branch coverage of the RTL is 100% (269 lines, 78 branches).

Mutants answered by tests
~~~~~~~~~~~~~~~~~~~~~~~~~

Six mutants of the top's draw survive the eight runs that the bench had
before, and five of them now fail a run.

- ``u_stage7.u_result``, ``~final_pass`` stuck at 0 in ``take_handle``. A
  final hit then ORs the entry's own handle into action-data bits [9:0]. The
  table software wrote an own handle of 0 into every final entry, so this
  showed only where a segment count dropped under existing entries (tables 0
  and 2 in ``r1``, ``r2`` and ``protocol``), never on table 7. In
  ``workload`` and ``writes`` final entries now carry a random nonzero own
  handle, which the last pass never returns (Bandicoot-EMLU interface,
  section Lookup of one table), and ``passes`` ends lookups on intermediate
  entries of every table. Caught by ``workload``.
- ``u_reset_sync_result.u_first``, ``SETN`` stuck at 1. The synchronizer that
  gates ``result_valid`` then releases one edge after ``rst_n`` rises instead
  of two. After a reset that spans an edge, ``result_valid_q`` is already
  clear by then. A pulse that no edge samples leaves it holding the result
  that lands at the next edge, and the mutant shows that result for a packet
  taken before the reset. Caught by the pulses in ``r3``. The port copies
  of the synchronizer were removed later (design review S2), and this
  mutant went with them.
- ``u_scoreboard``, ``shadow_enable_q`` of table 3 stuck at 1 in
  ``enable_loaded``. A register write to any other table then marks table 3
  enabled, so a disabled table 3 with four segments raises ``K`` (a lone
  lookup took 208 cycles instead of 106). Caught by ``passes``.
- ``u_scoreboard``, the select of ``segments_loaded`` for table 3 stuck at 0.
  Table 3's segment count in the scoreboard never leaves 0, so ``K`` ignores
  it and writes to it do not wait for its folded lookups. Caught by
  ``passes`` while table 3 alone has four segments.
- ``u_scoreboard``, the next value of table 0's ``shadow_enable_q`` stuck
  at 1. Table 0 then always counts as enabled, which shows when it is
  disabled with segments set. Caught by ``passes``.

In the partition's draw, mutant 29 (``vector_q5[473]`` inverted) survived
the top's bench and now fails every run of the partition testbench.
Bit 473 is metadata bit 89, which a stage copies from ``in_vector`` to
``out_vector`` and never reads. The mutant is in every partition, so each
pass inverts the bit eight times, and every lookup leaves ``u_stage7`` with
its metadata restored. No test through ``emlu_top`` can see it. The
partition testbench fails on the first slot that leaves the stage::

    writes: seed 2, stage 5, period 0.943 ns
    out_vector[473] is 1, expected 0
    ERROR at cycle 11 (10000): out_vector of a write op differs on 1 bits
    BENCH FAIL

Note that a release counts the design's own bench alone, which still leaves
this mutant alive (29 of 30, against the bar of 26).

Survivors
~~~~~~~~~

One mutant survives. It changes no port of ``emlu_top`` under any input
sequence after reset, so no test is added for it.

``emlu_top`` mutant 95, ``u_stage1.stage_id_q[0]`` stuck at 1.
``stage_id_q`` has no reset and loads ``stage_id`` on every edge of the core
clock. ``u_stage1`` has ``stage_id`` tied to 1, so bit 0 is 1 in both
designs from the first edge on. Before that edge only ``own_write`` reads
it, and what it feeds (``bank_write_q2``, the action-write pipe and the
configuration register) is either cleared by ``rst`` at the following edges
or written into memories whose power-up contents are undefined and which the
software writes in full before a table is enabled. The scan chains that
could load this flop with another value exist only in the layout, and the
RTL ties ``scan_out`` low.

Weaknesses
~~~~~~~~~~

The input logic's reset can be moved one edge earlier without any change at
the ports, because ``parser_ready`` already falls one cycle before it. No
run of the bench sees this change, and the offset rests on the RTL and the
design review alone.

The check that the eight partitions' ``rst`` pins are equal at every edge
reads inside the design, which the sign-off bench does not allow, so it is
compiled only with ``EMLU_BENCH_INTERNAL`` and does not run in sign-off or
CI. The assertion synchronizer itself is held by ``make
check-reset-assertion`` on the synthesized netlist.
