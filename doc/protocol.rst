Bandicoot-EMLU protocol
=======================

The top issues one slot per cycle into ``u_stage0``. A slot is a returning
pass, a write op from the configuration decoder or the first pass of the
packet at the head of the skid FIFO, in that order of priority. The pass
scoreboard holds writes back until no lookup in flight could see a mix of old
and new state, and the arbiter stops first passes while a write waits, so
every lookup sees the configuration packets that arrived before it and none
of those that came after it.

Registers
---------

The registers below are in the top, next to the decoder's op register
(``op_valid``) and the return path's south and landing registers. Edges are
counted from the grant edge ``g`` at which the arbiter decides a slot.

=========================  ===========  ==================================================
Register                   Width        Holds
=========================  ===========  ==================================================
``grant_q``                2            what the arbiter mux takes this cycle: none,
                                        return or new
``new_q``                  control,     the first pass or write op granted at the last
                           512          edge (key and metadata, or the op word in [127:0])
``arb_q``                  control,     the slot driven on ``u_stage0`` ``in_*``
                           1088
``pending_q[t]``           8 x 6        lookups in flight with a pass still to come on
                                        table ``t``
``in_flight_q``            6            lookups in flight
``shadow_segments_q[t]``   8 x 2        segments - 1 of table ``t``
``shadow_enable_q[t]``     8 x 1        enable of table ``t``
``passes_q``               2            ``K`` - 1, the largest ``shadow_segments_q`` of
                                        the enabled tables, 0 when none is enabled
=========================  ===========  ==================================================

The control field of a slot is the partition's: valid, write, pass, passes,
table, target and index. The south register of the return path holds the slot
that leaves ``u_stage7``, with its pass number already raised by one, and
flags it as returning (a lookup with passes to come) or finished. The landing
register is one cycle behind it.

We put ``new_q`` between the sources and the mux so that a source is popped
at the grant edge. The 1,088-bit select is then two-way (landing register or
``new_q``), driven from ``grant_q``, and a packet or op can never be granted
twice. Without it, a first pass every cycle would need the FIFO's second entry
in the grant logic.

Timing of one slot
------------------

==========  ==================================================================
Edge        Event
==========  ==================================================================
g           ``grant_q``, ``new_q``, scoreboard and shadow registers loaded
g+1         ``arb_q`` loaded: the slot is issued
g+2         ``u_stage0`` input register
g+49        ``u_stage7`` output register
g+50        south register; its returning flag is the look-ahead valid
g+51        landing register; the return is granted at this same edge
g+52        ``arb_q`` loaded again with the next pass, 51 edges after g+1
==========  ==================================================================

A packet that crosses the link at edge c enters the skid FIFO at edge c + 1
and can be granted or decoded from edge c + 2. A finished packet goes from
the landing register to the output register at g+52 and ``result_valid`` is
high in the following cycle. A write op is dropped at the landing register.

Grant rule
----------

In every cycle the arbiter computes the next grant from registers only::

    look_ahead = south returning flag
    write_ok   = op_valid and (op is a register write ? in_flight_q == 0
                                                      : pending_q[op_table] == 0)
    first_ok   = head_valid and not head_config and not op_valid

    grant_d = look_ahead ? RETURN : write_ok ? NEW(op) : first_ok ? NEW(head) : NONE

``op_take`` is high in the cycle of a write grant and ``head_pop`` in the
cycle of a first-pass grant, so both sources move on at edge ``g``. The
decoder may load the next configuration packet at the same edge at which its
last op is taken, and for a move it reloads the clear of the old place at the
edge at which the new copy is taken. In the next cycle the mux takes the
landing register (with ``grant_q`` = return) or ``new_q`` into ``arb_q``.

The look-ahead valid counts only lookups with passes to come. Finished packets
and write ops are left out, so their slot is free for a write or a first pass
and they never go round twice.

Scoreboard and shadow updates
-----------------------------

All updates happen at a grant edge or at the landing edge, never at the issue
edge.

=============================  =================================================
At the edge of                 Update
=============================  =================================================
a first-pass grant             ``pending_q[t]`` + 1 for every enabled ``t`` with
                               ``shadow_segments_q[t]`` > 0, ``in_flight_q`` + 1,
                               and ``passes_q`` into the passes field of ``new_q``
a return grant with pass p     ``pending_q[t]`` - 1 for every enabled ``t`` with
(from the south register)      ``shadow_segments_q[t]`` = p > 0
a register-write grant         ``shadow_segments_q[t]`` and ``shadow_enable_q[t]``
                               from the op word, and ``passes_q`` from the new
                               shadow values, all at the same edge
a finished packet landing      ``in_flight_q`` - 1
=============================  =================================================

Note that ``passes_q`` must be loaded from the new shadow values at the grant
edge, not one edge later, because a first pass can be granted at the very next
edge. ``in_flight_q`` may count up and down at the same edge.

When a write counts as waiting
------------------------------

A configuration packet stops first passes from the cycle in which it reaches
the FIFO head, because nothing overtakes it in the FIFO, and then for as long
as ``op_valid`` is high, which covers both halves of a move. So no decoder
cycle is left uncovered. The decoder takes one cycle: a packet at the head in
the cycle before edge ``d`` is in the op register after ``d``, its first op
can be granted at ``d+1`` at the earliest, and a lookup behind a single write
at ``d+2``. First passes start again in the cycle after the edge that grants
the last op.

For example, take lookup A with table 0 folded, then an entry write to table 0,
then lookup B, back to back on the parser link. A's first pass is granted and
``pending_q[0]`` becomes 1. The write is decoded at the next edge and waits
with ``op_valid`` high, which stops B. When A's last pass on table 0 is
granted, ``pending_q[0]`` returns to 0, the write is granted at the next edge
that the look-ahead leaves free, and B follows it one edge later.

Counter widths and reset
------------------------

A lookup occupies exactly one slot of the loop or ``new_q`` from its first
grant until it lands, because a returning pass never waits. The counters
therefore stay at or below 52 with the planned loop and 62 with a seventh stage
cycle and a four-cycle return, so 6 bits are enough, and ``pending_q[t]`` never
exceeds ``in_flight_q``.

Reset clears ``grant_q`` to none, the valid bits of ``new_q``, ``arb_q`` and
the output register, the FIFO occupancy, ``pending_q`` and ``in_flight_q``.
It sets ``shadow_segments_q``, ``shadow_enable_q`` and ``passes_q`` to 0, which
matches the partitions' configuration registers after reset. Data fields are
not reset. The first grant after reset comes at least two edges after the top
leaves reset, because ``parser_ready`` rises a cycle later and the FIFO starts
empty, so the slot meets ``u_stage0`` after the partitions' own reset, which
ends one cycle after the top's.

Model checks
------------

Both models are run by ``make -C model`` (``make model`` at the top) with
rumur 2025.02.02, the generated C compiled with ``cc -O2 -mcx16 -pthread`` and
run with one thread and a five-minute limit.

The message model (``model/emlu_messages.m``) treats the loop as an in-order
queue. Each slot acts on every stage at the moment it is issued, which is exact
because no slot overtakes another, and a pass may come back at any time after
the one ahead of it, so every loop length is covered. A message that a
receiver does not expect (a write that returns without having acted, a result
out of turn, a counter going below zero) is an error.

The pipeline model (``model/emlu_pipeline.m``) takes one rule per clock edge
with the registers above, the decoder's op register, a two-entry FIFO with a
registered ready, and the south and landing registers. Its loop is cut to
five registers (``arb_q``, one per stage and the two return registers), the
shortest in which a returning pass still meets a write or a first pass for the
same slot. The counters are 3 bits there, with an error on any wrap.

Both use the smallest size at which requests collide: 2 tables, 2 banks of one
place each, 1 or 2 segments, and 4 packets on the parser link, each one of a
lookup, an entry write to either place of the folded table 0, a move between
banks or to the same place in table 1, or a register write (table 1 to two
segments, table 0 to one segment, table 1 disabled). Table 0 starts with a
two-segment chain and table 1 with a one-segment entry in bank 1. Every lookup
has the same key, so the handle chain decides the result.

Both check the following.

* Ownership: each write op acts exactly once, in its own table, and returns in
  decode order.
* Data: each result equals the result computed when the packet crossed the
  parser link, from a reference state that takes each configuration packet
  whole at its arrival, and a folded lookup sees the same number of writes to
  a table on all its passes on that table.
* Order: results leave in arrival order.
* Deadlock: from every reachable state, a state with every packet and write
  gone can be reached, and no counter wraps. The pipeline model also errs if a
  returning pass is not granted its slot.

======================  ===========  ============  =============
Model                   States       Rules fired   Run time
======================  ===========  ============  =============
emlu_messages           112,084      258,501       3 s
emlu_pipeline           487,197      836,709       25 to 36 s
======================  ===========  ============  =============

The whole ``make -C model`` takes 2 min 20 s to 2 min 50 s, most of it
compiling the generated C. It also turns each design choice listed below the
other way and requires the named check to fail, so a model that silently
stopped checking would be noticed.

The models leave out reset, the hash (one place per bank), the action-data
memory and its writes (held like entry writes), offsets and default actions,
unknown opcodes (dropped by the decoder), scan, more than two tables and
segments, and the six cycles inside a stage, which act as one register here.

Decisions and testbench cases
-----------------------------

Each case below must be in the testbench. The trace under it is what the model
found with the choice turned the other way.

``model_write_between_passes``
    An entry or action-data write to table ``t`` waits for
    ``pending_q[t]`` = 0. Without the hold, lookup A (table 0 folded) is
    issued, an entry write to table 0 arrives and is issued before A's pass 1,
    and A's two passes see different versions of table 0 (message model, 6
    rules). The bench sends a folded lookup, at once a write to the entry that
    its pass 0 matches, then a lookup. The first gets the old chain's result,
    the second the new one.

``model_segment_write_in_flight``
    A register write waits for ``in_flight_q`` = 0, not for its own table's
    count. With the table's count only, lookup A (``K`` = 2 from table 0, table
    1 one segment) is issued, a write raises table 1 to two segments and goes
    at once because ``pending_q[1]`` = 0, and A's pass 1 grant takes
    ``pending_q[1]`` below zero (message model, 6 rules). In the unit it wraps
    to 63, A reads its final action as a handle, and the next write to table 1
    waits for ever. The bench changes a segment count with folded lookups in
    flight, checks every result and checks that packets are still taken.

``model_lookup_behind_write``
    No first pass is granted while ``op_valid`` is high. Otherwise, after a
    register write lowering table 0 to one segment, lookup A, a register write
    raising table 1 to two segments and lookup B, the second write waits for A
    and B's first pass is granted at edge 6 while it waits, so B does not see
    the write (pipeline model, 12 edges). The bench puts a lookup right behind a
    write that is held, for an entry write and for a register write.

``model_move_same_place``
    First passes stay stopped between the two halves of a move. If a lookup
    could start after the new copy is written, then with a move whose old and
    new places are equal it finds the entry, although the place ends cleared
    and the lookup arrived after the move (message model, 8 rules). The bench
    sends such a move and a lookup right behind it, which must miss.

``model_move_between_passes``
    A move on a one-segment table is not held by folded lookups of other
    tables. The bench sends a folded lookup, a move on a one-segment table
    while the lookup is between its passes, and a lookup right behind the move.
    Both lookups must hit with the moved entry's action.

``model_lookahead_skips_writes``
    The look-ahead counts only returning lookups. When it counts every valid
    slot, an entry write followed by three lookups makes the write reach the
    south register, the arbiter grants it a return, and it acts a second time
    (pipeline model, 10 edges). In the unit it would go round every 51 cycles
    and undo later writes. The bench sends two writes to the same entry back
    to back and then lookups for 200 cycles, which must all see the second
    word, and checks that every lookup packet gives exactly one
    ``result_valid``.

``model_shadow_at_grant``
    The shadow registers and ``passes_q`` move at the grant edge of the
    register write. If they move at its issue edge, a write raising table 1 to
    two segments is granted at edge 3 and issued at edge 4, lookup A behind
    it is granted at edge 4 from the old shadow and not counted on table 1, and
    A's pass 1 grant takes ``pending_q[1]`` below zero (pipeline model, 9
    edges). The bench sends a segment-count write and a lookup back to back,
    then an entry write to that table and another lookup.

``model_k_drop_order``
    ``K`` changes only with no lookup in flight. The bench lowers ``K`` from 2
    to 1 with folded lookups in flight and lookups right behind the write, and
    checks the result order.

Two choices were checked both ways and passed both ways. Counting at the issue
edge instead of the grant edge also passes (480,751 states, 29 s), because the
decoder cycle keeps a write at least one edge behind the first pass before it.
We count at the grant edge anyway, so that the margin does not hang on the
decoder. Holding a register write until every ``pending_q`` is 0 instead of
``in_flight_q`` = 0 also passes (525,072 states, 29 s). We keep
``in_flight_q``, which is what "Bandicoot-EMLU interface", section
"Ordering", states, and it costs only a 6-bit counter. The command
``make -C model alternatives`` runs both.
