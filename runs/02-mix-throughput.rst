Reference mix below 24 bytes a cycle
====================================

The first complete build of the RTL ran the bench's ``mix`` run at
22.63 bytes a cycle, against the specification's floor of 24. The run took
13,015 ``clk`` cycles in all for 294,392 output bytes. The figure counts
the cycles from the first AR handshake to the last write response, which
is shorter than the whole run.

Cause
-----

Passive monitors bound to the slices (outside the committed bench)
counted where the decode steps were lost. The read side was never the
limit. The lanes of every slice waited on the back end's ``sym_room`` in
14 to 18% of their decode cycles, and in about 88% of those waits the
32-byte literal ring was full while the copy engine was still busy with a
match. The token room accounted for the rest. The write master was busy
in 9,215 of the 13,015 cycles and ``axi_wr_wready`` never stalled it.

===================================== ========================== ==========
per slice, range over the eight       before                     after
===================================== ========================== ==========
decode cycles with ``sym_room`` low   1,375 to 1,851 (14 to 18%) 1 to 6%
of them with the literal buffer full  1,224 to 1,642
decode stalls for missing input bytes 0 to 6
===================================== ========================== ==========

Fix
---

The literal buffer grew from 32 to 128 bytes, stored as eight byte
columns so that a read takes one row a column and a rotation instead of a
128-way byte multiplexer. Its count has a register of its own, which keeps
a subtractor off the copy engine's path. This alone gave 24.19 bytes a
cycle. The token sequencer's room now allows two waiting block headers
instead of one. Its four-entry header queue still cannot overflow, because
a block other than the last holds at least 16 symbols. Together they gave
25.37.

An eight-line line buffer was also tried and gave 0.10 bytes a cycle for
about 1,000 registers a slice, so it was not kept.

=========================== ========== =========
figure                      before     after
=========================== ========== =========
mix bytes a cycle           22.63      25.37
mix cycles                  13,015     12,005
slice cells (synthesis)     34,839     37,144
slice estimate at 1,176 ps  met, 8 ps  met, 5 ps
=========================== ========== =========

What is left: slices start about 102 cycles apart at the APB push rate,
table building takes 466 to 493 cycles a stream, and the write master,
which pulls one line a cycle, is 80% busy. None of these was changed.
