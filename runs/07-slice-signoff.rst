Slice sign-off on the frozen RTL
================================

After the byte-select fix of run 05 the slice was rebuilt from synthesis
to GDS and views with ``make slice`` (4 minutes 37 seconds with four
threads) and signed off in a whole run with ``--record`` (RTL frozen at
commit bc33380).

.. list-table::
   :header-rows: 1

   * - stage or figure
     - result
   * - setup, SS (flow)
     - +35.2 ps, TNS 0
   * - hold, SS and FF (flow)
     - +17.0 ps, +10.3 ps
   * - skew over all sinks, SRAM clock pins included
     - 26.1 ps
   * - cells, fill excluded
     - 42,281 (6,907 um2)
   * - utilization
     - 53.5% (target 54% within 2 points)
   * - reserved M6 tracks
     - 1,002 of 3,003, no slice shape inside
   * - scan chains
     - four, of 2,389 or 2,390 flops

The first attempt at the whole run was killed by the kernel for lack of
memory while the CI check of a clean clone and the top's sign-off groups
ran beside it. It was started again with three parallel jobs.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        12 of 12 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  power        3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  ir           2 of 2 items passed

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcmp_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The slice signs off (1 hour 11 minutes with three jobs). The recorded
figures include setup slack +47.1 ps and hold slack +10.8 ps over every
mode and corner, 20.5 mW on the virus run and 37,189 cells in synthesis.
The top's whole run, whose ``levels`` check reads this one, is the next
work.
