Bandicoot-EMLU interface
========================

Bandicoot-EMLU looks up a packet's key in eight exact-match tables, one per
stage partition, and returns one result slot per table. This page gives what
is seen at the ports and in the configuration registers, exactly enough to
build a model of the unit and to verify it. Sizes use ``SEG_W``, the segment
width, which is set in ``rtl/emlu_defs.vh`` and is 88 bits in this revision.

Ports of ``emlu_top``
---------------------

=====================  =====  ===========  ============================================
Port                   Dir    Width        Use
=====================  =====  ===========  ============================================
``clk``                in     1            core clock, 943 ps (869 ps at 1.15 GHz)
``rst_n``              in     1            reset, asserted low, asynchronous assert
``parser_valid``       in     1            parser link: a packet is offered
``parser_ready``       out    1            parser link: the unit takes the packet
``parser_key``         in     384          key vector
``parser_meta``        in     128          metadata; bit 127 marks a configuration packet
``result_valid``       out    1            one-cycle strobe for each finished lookup packet
``result_vector``      out    1088         key, metadata and eight result slots
``scan_clk``           in     1            shift clock, 10 ns, used when ``scan_mode`` is 1
``scan_mode``          in     1            0 in functional mode, 1 in test
``scan_en``            in     1            shift enable, 0 in functional mode
``scan_in``            in     8            chain inputs
``scan_out``           out    8            chain outputs
=====================  =====  ===========  ============================================

In functional mode ``scan_mode`` and ``scan_en`` are 0 and ``scan_clk`` is
ignored. ``clk`` may stop low between edges in functional mode. The unit
keeps its state and goes on at the next edge, and ``rst_n`` still asserts the
synchronizer while ``clk`` is stopped.

Parser link
~~~~~~~~~~~

A packet moves on a rising edge of ``clk`` at which ``parser_valid`` and
``parser_ready`` are both 1. The parser holds ``parser_valid``,
``parser_key`` and ``parser_meta`` until that edge. ``parser_ready`` comes
from a register, gated only by the reset, and does not depend on
``parser_valid`` in the same cycle, so it can fall while the parser waits.
``parser_ready`` is 1 after an edge when the skid FIFO then holds at most one
packet, or at most two when ``parser_ready`` was 0 at that edge. A packet
leaves the FIFO at the edge at which its first pass is granted or the decoder
takes it. Ready therefore stays high through a full-rate stream of one-pass
lookups or of one-slot configuration packets.

A packet with ``parser_meta[127]`` = 0 is a lookup packet. A packet with
``parser_meta[127]`` = 1 is a configuration packet (see below). It produces
no result.

Result bus
~~~~~~~~~~

``result_valid`` is high for one cycle for every lookup packet, in the order
in which the packets crossed the parser link. There is no back-pressure, so the
action engine must take a result in the cycle in which it appears.
``result_vector`` is only defined while ``result_valid`` is 1.

The vector
----------

==============  ==================  =========================================
Bits            Field               Content on the result bus
==============  ==================  =========================================
[383:0]         key                 ``parser_key`` as received
[511:384]       metadata            ``parser_meta`` as received
[512+72t+71 :   result slot ``t``   result of table ``t`` (t = 0 to 7)
512+72t]
==============  ==================  =========================================

A result slot is laid out as follows.

=========  ==============  ==========================================
Slot bits  Field           Meaning
=========  ==============  ==========================================
[71]       hit             1 when the key was found in the table
[70:64]    action ID       the entry's action, or the table's default
[63:0]     action data     the entry's action data, or the default's
=========  ==============  ==========================================

The unit writes every slot. A slot that the table did not look up (the table
is disabled) is all zeros.

Tables and lookup
-----------------

Table ``t`` lives in stage partition ``u_stage<t>``. It has four cuckoo banks
of 256 words of 128 bits, an action-data memory of 256 words of 64 bits, and a
configuration register.

Configuration register
~~~~~~~~~~~~~~~~~~~~~~

===========  =============  ===========  ==============================================
Word bits    Field          Reset value  Meaning
===========  =============  ===========  ==============================================
[1:0]        segments - 1   0            the table's key has 1 to 4 segments
[2]          enable         0            0: the table is not looked up
[7:3]        (ignored)
[8+6p+5 :    offset[p]      0            byte offset of the segment for pass ``p``,
8+6p]                                    p = 0 to 3
[38:32]      default ID     0            action ID of a miss
[63:39]      (ignored)
[127:64]     default data   0            action data of a miss
===========  =============  ===========  ==============================================

The segment for pass ``p`` is ``key[8*offset[p] + SEG_W - 1 : 8*offset[p]]``.
Bits above key bit 383 read as 0, so an offset above 48 - SEG_W/8 gives a
segment that is padded with zeros.

Entry word
~~~~~~~~~~

=====================  =================  ======================================
Word bits              Field              Meaning
=====================  =================  ======================================
[7:0]                  pointer            address in the action-data memory
[14:8]                 action ID          returned on a final hit
[24:15]                own handle         handle that the next pass hashes with
[34:25]                previous handle    handle that this entry continues
[36:35]                pass               pass on which the entry matches
[37]                   valid              1 for a live entry
[38+SEG_W-1 : 38]      segment            key segment that the entry matches
[127 : 38+SEG_W]       (ignored)
=====================  =================  ======================================

Handle 0 is the root. Every pass-0 entry has previous handle 0.

Hash
~~~~

Pass ``p`` of a lookup hashes the bit string ``X = {p[1:0], h[9:0],
segment[SEG_W-1:0]}`` of ``N = SEG_W + 12`` bits, where ``h`` is the handle
from the previous pass (0 on pass 0) and ``X[0]`` is segment bit 0. Bank
``b`` uses an 8-bit CRC with the polynomial ``P[b]``, shifted in from the most
significant bit with a zero start value::

    P = {0x07, 0x1D, 0x31, 0x9B}            // bank 0, 1, 2, 3
    s = 0
    for i = N-1 down to 0:
        f = s[7] xor X[i]
        s = (s << 1) & 0xFF
        if f: s = s xor P[b]
    index[b] = s

For example, with ``SEG_W`` = 88, an all-zero ``X`` gives index 0 in every
bank, and ``X`` with only bit 0 set gives ``P[b]``.

Lookup of one table
~~~~~~~~~~~~~~~~~~~

Let table ``t`` have ``S`` segments. A disabled table leaves its slot all
zeros. For an enabled table, with ``h = 0``, pass ``p`` from 0 to ``S - 1``
does the following.

1. Take the segment at ``offset[p]`` and compute the four bank indices.
2. An entry at ``index[b]`` of bank ``b`` matches when it is valid, its pass
   is ``p``, its segment equals the segment and its previous handle is ``h``.
   Of several matching banks the lowest one wins.
3. No match: the slot becomes hit 0 with the default ID and default data, and
   the table's lookup ends.
4. A match with ``p < S - 1``: ``h`` becomes the entry's own handle.
5. A match with ``p = S - 1``: the slot becomes hit 1, the entry's action ID,
   and the 64-bit word at the entry's pointer in the action-data memory.

Between passes the slot holds hit 1 and the handle in action-data bits [9:0];
this state is internal and never reaches the result bus.

Passes
~~~~~~

A lookup packet takes ``K`` passes, where ``K`` is the largest segment count
of the enabled tables (1 when no table is enabled). A table with fewer
segments than ``K`` keeps its slot unchanged on the passes after its last.
Each pass uses one slot of the arbiter, which issues one slot every cycle, so
a stream of lookups reaches one packet every ``K`` cycles.

Configuration packets
---------------------

A configuration packet carries one operation in its key.

===========  ================  ===================================================
Key bits     Field             Meaning
===========  ================  ===================================================
[3:0]        opcode            1 entry write, 2 entry move, 3 action-data write,
                               4 configuration register write; any other is
                               dropped
[6:4]        table             0 to 7
[9:8]        bank              entry write: the bank; move: the new bank
[23:16]      index             entry write, action-data write: the address;
                               move: the new index
[25:24]      old bank          move: the bank of the old copy
[39:32]      old index         move: the index of the old copy
[255:128]    data              entry write, move: the entry word; action-data
                               write: bits [191:128]; configuration register
                               write: the register word
===========  ================  ===================================================

All other key bits are ignored. A move is carried out as two writes: the entry
word at the new place, then an all-zero word at the old place. If the two
places are equal the place ends cleared.

Each write takes one arbiter slot, so a move takes two.

Ordering
--------

Every lookup packet sees the tables and registers as left by all the
configuration packets that crossed the parser link before it, and none of those
that came after it. The unit keeps this as follows, and a model or bench can
rely on the outcome alone.

========================================  ===================================================
Requests that meet                        Outcome
========================================  ===================================================
entry or action-data write to table       The write waits until no lookup that has passes
``t`` and a folded lookup on ``t``        still to come on ``t`` is in flight, so a folded
                                          lookup sees only old or only new entries.
write and a one-pass lookup on the        Decided by arrival order: the lookup sees the
same entry                                new word only if the write arrived first.
the two halves of a move and a lookup     No lookup reads the table between the two
                                          halves, since new lookups stop while a write
                                          waits and no lookup in flight has passes to come
                                          on it. A lookup finds the entry at its old place
                                          or at its new one, so a move never hides a key.
two matching banks                        The lowest bank wins.
configuration register write and          The register write waits until no lookup is in
lookups in flight                         flight, so every packet sees one ``K`` and one
                                          set of registers from its first pass to its last.
a waiting write and new lookups           No new lookup starts while a write waits.
a waiting write and a returning pass      The returning pass takes the slot first.
results                                   In the order of arrival on the parser link.
========================================  ===================================================

Reset
-----

``rst_n`` is synchronized to ``clk`` in both directions. It must stay low
for at least 100 ps. A two-stage synchronizer catches every such pulse, also
one that no edge samples, and two plain flops (``reset_assert_q``, then
``reset_clean_q``) pass its output on, so that the assertion is synchronized
too. Every other reset of the unit is taken from ``reset_clean_q`` through
one or more further registers, so the parts of the unit enter and leave reset
at different edges. The unit has one functional
clock domain, so this is its only reset.

Edges are the rising edges of ``clk``. Edge 1 is the first edge at which
``rst_n`` is sampled low or, for a pulse that no edge samples, the first edge
after the pulse. ``rst_n`` is sampled low at edges 1 to L (L is 0 for such a
pulse) and high again from edge L + 1. Only the synchronizer sees the fall of
``rst_n`` at once. Its output rises with ``rst_n``'s fall and falls after edge
L + 2. A part is in reset at an edge when its registers take their reset
values at that edge.

=============================================  =====================  ================
Reset register                                 Taken from             High after edges
=============================================  =====================  ================
``reset_assert_q``                             synchronizer           1 to L + 2
``reset_clean_q``                              ``reset_assert_q``     2 to L + 3
``reset_core_q``                               ``reset_clean_q``      3 to L + 4
``stage0_reset_q`` to ``stage7_reset_q``       ``reset_clean_q``      3 to L + 4
``reset_front_q``                              ``reset_core_q``       4 to L + 5
``reset_ready_q``                              ``reset_front_q``      5 to L + 6
=============================================  =====================  ================

Each ``stage<n>_reset_q`` stands beside the ``rst`` pin of ``u_stage<n>`` and
drives it directly.

=================  ===============================================  ==========================  ==================
Part               Registers                                        Reset                       In reset at edges
=================  ===============================================  ==========================  ==================
core               arbiter, scoreboard, return landing register,    ``reset_core_q``            4 to L + 5
                   output register (``result_valid``)
partitions         every reset register of ``u_stage0`` to          ``rst``, from               4 to L + 5
                   ``u_stage7``, and the return path's south        ``stage<n>_reset_q``
                   register
``parser_ready``   the ready register                               ``reset_core_q`` or         4 to L + 7
                                                                    ``reset_ready_q``
input logic        pin register, skid FIFO, decoder                 ``reset_front_q``           5 to L + 6
=================  ===============================================  ==========================  ==================

The ready register's reset thus starts one edge before the input logic's and
ends one edge after it. For example, with ``rst_n`` sampled low at edges 1 to
3, the core and the partitions are in reset at edges 4 to 8 and the input
logic at edges 5 to 9. A pulse between two edges holds the input logic in
reset at edges 5 and 6.

At the ports the reset has these effects.

- ``parser_ready`` and ``result_valid`` may still be 1 at edges 1 to 4. Both
  are 0 from edge 5, ``parser_ready`` until edge L + 8 and ``result_valid``
  until a packet taken after the reset finishes. The first packet can cross
  the link at edge L + 9. No packet crosses and no result is shown at an edge
  where the input logic is in reset.
- A packet taken at edges 1 to 4 is dropped like any other in flight, and a
  result seen there is the correct result of a packet taken before the reset.
- Packets and writes in flight are dropped. A lookup packet taken before
  the reset gives no result unless it leaves by edge 4, and a write or the
  second half of a move may or may not have been done. Of the writes in
  flight, those done are, in each table's banks and in its action-data
  memory, the earliest in link order, so the clear of a move is never done
  without its new copy.
- Every configuration register returns to its reset value, so all tables are
  disabled and ``K`` is 1.
- The bank and action-data memories keep their contents. They are undefined
  after power-up, so software writes every entry of a table, the empty ones
  as all-zero words, before it enables the table.

The first packet offered after ``rst_n`` rises is taken as soon as
``parser_ready`` is 1 and is processed normally.

Latency
-------

===============================================  ==================================
Path                                             Cycles
===============================================  ==================================
parser link to ``result_valid``, one-pass        55 (each further pass adds 51)
lookup, idle unit
stage partition, ``in_*`` to ``out_*``           6
one pass round the loop                          51
return, ``u_stage7`` to the arbiter              2
===============================================  ==================================

Stage partition ports
---------------------

The stages form a chain from ``u_stage0`` to ``u_stage7``. Every output comes
from a register and every input goes to a register.

====================  =====  ======  ===========================================
Port                  Dir    Width   Use
====================  =====  ======  ===========================================
``clk``               in     1       ``clk`` in functional mode, ``scan_clk`` in shift
``rst``               in     1       reset, synchronous, active high
``stage_id``          in     3       the table number, tied at the top
``in_valid``          in     1       a slot is present
``in_write``          in     1       1: write op, 0: lookup pass
``in_pass``           in     2       pass number of a lookup
``in_passes``         in     2       ``K`` - 1 for the packet
``in_table``          in     3       write op: target table
``in_target``         in     3       write op: 0 to 3 bank, 4 action data,
                                     5 configuration register
``in_index``          in     8       write op: address
``in_vector``         in     1088    the vector; a write op carries its word
                                     in bits [127:0]
``out_*``             out            the same fields, six cycles later
``scan_en``           in     1       shift enable
``scan_in``           in     8       chain inputs
``scan_out``          out    8       chain outputs
====================  =====  ======  ===========================================

A stage reads its own table's slot from slot 0 of ``in_vector``, writes its
new slot into slot 7 of ``out_vector`` and moves slots 1 to 7 down by one, so
the slots are back in table order after the eighth stage. A write op passes
down the chain unchanged and acts only in the stage whose ``stage_id`` equals
``in_table``. It uses the memory port in its own slot, so a lookup in the next
slot reads the new word.
