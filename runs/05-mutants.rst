Mutants on the RTL as Yosys reads it
====================================

The first sign-off run of the mutants check at the top stopped before
any mutant: with no mutant on, the ``mix`` run failed on the RTL as the
check reads it, every stream ending with code 5 (bad offset). The bench
passed on the same RTL in the simulator, also from a random start.

.. code-block:: text

   ERROR mutants  with no mutant on, run test=mix of dcmp_tb does not pass on
                  the RTL as Yosys reads it: BENCH FAIL mix: 17 errors, after:
                  job 0 (stream 0) ended with code 5, expected 0

Cause
-----

The check flattens the eight slices into the top through Yosys. Putting
Yosys's reading of one part at a time beside the original RTL narrowed the
fault to the token sequencer and the literal buffer. Both wrote a byte
with a variable part-select on the left of an assignment (for example
``store_q[8*(write_pointer + slot) +: 8] <= ...``). Yosys writes such a
select as a read with a negative base, and the simulator used by the check
ignores a negative base, so the second token or literal byte of a decode
step was lost and the parser read wrong offsets. A two-line test shows the
simulator's reading. The simulator also warned at each of these places
(48 ``SELRANGE`` warnings in the old build, none after the fix).

Fix
---

Each write now picks its byte position with a constant select inside a
loop. Yosys's equivalence check proves both modules equal to the old
ones, the bench's figures are unchanged (mix 25.37 bytes a cycle, 12,005
cycles), and all nine runs pass on Yosys's reading. The bench also gained
AXI read and write errors on every slice and a DR scan from Capture-DR
straight to Exit1-DR, which caught two survivors.

========== ===================== ===================== =====================
level      all drawn (bar 26/30) control (bar 14/20)   surviving
========== ===================== ===================== =====================
top        28 of 30              17 of 20              5
slice      29 of 30              18 of 20              3
========== ===================== ===================== =====================

These figures come from a copy of the tree with the fix applied (the
commit that carries it is 7b7f0a7). The survivors left are listed with
the reason no short test reaches them:

- ``literal_end_q[18]`` stuck at 0 in the token sequencer needs a stream
  of at least 256 KiB of output.
- ``&ack_q`` inverted where the MBIST controller captures the fail bits
  shows only with a failing SRAM, which the bench cannot make.
- the round-robin choice in the dispatcher only changes which idle slice
  is chosen.
- ``go`` stuck at 0 on the path to ``next_valid`` in the lane controller,
  and the constant 8 in the copy engine's ``literal_ready``, were not
  decided by the check's proof.
- in the slice's own run, a clock inverted into one input FIFO clock gate
  (a half-cycle shift that a zero-delay simulation cannot see), and
  ``!table_exact`` stuck at 0, which needs a frequency table that sums
  to less than 512 (the case set has one that sums to 513).
