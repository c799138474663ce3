Reset pulse width and the interface pages
=========================================

The interface promised that the reset synchronizer catches any low pulse on
``rst_n``, even one that no edge samples. No synchronizer does that for a
pulse of any width. The two synchronizer flops are DFFASRHQNx1 cells with
``rst_n`` on ``SETN`` of the first and ``RESETN`` of the second, and the
kit's SS library asks for these minimum pulse widths at 5 to 40 ps of input
slew:

==========  =================
Pin         Minimum low time
==========  =================
``RESETN``  34.9 to 50.4 ps
``SETN``    39.6 to 62.9 ps
==========  =================

The port buffer and a wire that only a maximum delay bounds come on top, and
no timing check looks at the pulse width of ``rst_n``. A shorter glitch can
be filtered, reach only one of the two flops, or leave one metastable, and a
lost reset leaves the configuration registers, the scoreboard counts and the
arbiter's valid flags unknown after power-up.

Fix
---

The interface's Reset section and the integration notes now state that
``rst_n`` must stay low for at least 100 ps, which covers the cells' figures
with the buffer and wire. The top testbench's ``reset_near_edge`` holds
``rst_n`` low for one more edge wherever the fall and rise phases of a
``reset_edge`` round would give less than 100 ps. In ``reset_edge`` two of
the 25 rounds were such pulses, 6% of a cycle long.

The same change of the documents also states, with no change of the unit,
the latency from the parser link to ``result_valid`` (55 cycles for a
one-pass lookup into an idle unit, as every bench run prints), the edge from
which a packet that crossed the link can be granted, which writes a reset
leaves done, the exact rule of ``parser_ready``, and that ``clk`` may stop
low between edges. These rest on the RTL (``emlu_top_input``,
``emlu_top_decoder``, ``emlu_stage``) and were not run as new tests.

Runs
----

The sign-off command's lock, design and bench checks of the top, with the
testbench before (commit ``b9a121b``, run ``bench-reset-pulse-before``) and
after the change (runs ``bench-reset-pulse`` at 943 ps and
``bench-reset-pulse-1150`` at 869 ps). The two short rounds of
``reset_edge`` at 943 ps:

================================  ==========================  ==========================
Round (fall, rise before edge)    Before                      After
================================  ==========================  ==========================
1%, 95%                           1 edge low (57 ps), 3       2 edges low (1,000 ps), 2
                                  packets taken at edges 1    packets taken, 4 lookups
                                  to 4, 5 lookups dropped     dropped
5%, 99%                           1 edge low (57 ps), 1       2 edges low (1,000 ps), 1
                                  packet taken, 5 dropped     packet taken, 5 dropped
================================  ==========================  ==========================

::

    reset_edge: rst_n fell 1% and rose 95% of a cycle before an edge, 2 edges low, handshake due: 2 packets taken and 0 results checked at edges 1 to 4, 4 lookups dropped, parser_ready back 9 cycles after the release
    reset_edge: rst_n fell 5% and rose 99% of a cycle before an edge, 2 edges low, lookup offered: 1 packets taken and 0 results checked at edges 1 to 4, 5 lookups dropped, parser_ready back 9 cycles after the release
    reset_edge: 28 packets taken and 13 results checked at edges 1 to 4 of the resets
    PASS  bench        16 of 16 items passed, 50 s

All 16 bench runs pass before and after, at both grades. The run before
the change also shows that the sign-off command's lock check fails on the
old testbench, since the locked copy holds the new one. The release runs
(``release-1.1``, ``release-1.2``) were made with the old testbench and were
not repeated, so a fresh ``make signoff`` of their tags now fails lock.

Not checked
-----------

No check of the layout measures the low time that reaches the two flops, and
no simulation drives a pulse shorter than 100 ps, since the cells'
simulation models catch a pulse of any width. The 100 ps limit is a requirement on the chip's
reset logic, stated in the documents.
