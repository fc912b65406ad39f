Design review
=============

The plan was reviewed against the requirements before any design work,
and a second review of the plan followed. Each finding below is a case
that fails on the unreviewed plan, with the fix now in the specification
and the bench run or flow run that covers it. Bench runs are named by
their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 16 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - ``presetn`` alone with both queue pointers at 5 resets one side only,
       so the ``clk`` side sees 11 entries and replays old descriptors.
       ``rst_n`` alone gives phantom completions.
     - serious
     - Each of ``rst_n`` and ``presetn`` reaches both domains. Both sides of
       both queues are held and released together, and PUSH and POP answer
       PSLVERR until both sides are out of reset.
     - ``rst_core``, ``rst_apb``
     - passes, run 18
   * - R2
     - Words left in the top's staging register or the slice FIFO after a
       stream ends are parsed as the next stream's header.
     - serious
     - A slice starts only when its credits are back at full and every write
       has its response. Late words are dropped, and the last burst is
       shortened to the input length.
     - ``errors``, ``short``
     - passes, run 18
   * - R3
     - A 16 KiB stream in one block has 1,300 token symbols before its first
       literal and no store bounds them, so the slice hangs.
     - serious
     - Blocks hold at most 64 token symbols, and the sequencer holds two
       blocks of token bytes. A token count above 64, or runs that differ from
       the literal count, end the stream with an error code.
     - ``short``, ``errors``
     - passes, run 18
   * - R4
     - The lane interleave rule depended on arrival time, so a late word went
       to the wrong lane.
     - serious
     - The rule is defined in decode order (level, request at the step where
       the level falls below 32, lane 0 first).
     - ``latency``, ``mix``
     - passes, run 18
   * - R5
     - Lane and state indices restarted at each block, breaking the four-cycle
       state loop at block boundaries.
     - serious
     - Symbol *n* counts over the stream, with lane *n* mod ``LANES`` and
       state (*n* div ``LANES``) mod 4.
     - ``short``
     - passes, run 18
   * - R6
     - The kit's SRAM model ORs each write into the old word and starts at X,
       so table rebuilds and March C- fail on it.
     - serious
     - The project's own model of ``fakeram_256x64`` replaces the word and is
       named as the macro's model for sign-off.
     - every run, ``mbist``
     - passes, run 18 (bench and netlist runs, MBIST on the final netlists)
   * - R7
     - Back-to-back short matches can keep a completed line out of the banks,
       so an offset of about 90 reads 8 KiB-old data.
     - serious
     - A line that has waited one cycle takes its remaining banks while the
       copy read stalls, so at most 55 unwritten bytes lie in the 64-byte
       window.
     - ``short``
     - passes, run 18
   * - R8
     - A 56 um reserved band at the slice edge has no M6 on its outer side,
       which gives about 3.6% of the typical corner's 0.7 V against a 0.6%
       share.
     - serious
     - Two bands of one sixth of the M6 tracks each (28 um on the planned
       outline, 31.4 um on the first synthesized one), one over each macro
       row, each at least one strap pitch in from the edge, with M6 straps
       on both sides.
     - slice IR in sign-off, flat IR script, band check
     - passes, run 18: slice 0.152% at the virus power against 0.48%, flat 0.711% VDD and 0.833% VSS at 1.25 times, bands free in the slice's DEF, abstract and GDS
   * - R9
     - The SRAM Liberty carries 1.345 pJ an edge, so each SRAM counts about 4
       mW instead of 1.2 mW.
     - serious
     - A build-time copy without power tables is the macro's typical view, and
       each SRAM counts exactly 1.2 mW.
     - slice power report
     - passes, run 18: 9.77 mW for eight SRAMs, 9.6 mW of it the specified figure and the rest the switching of the nets they drive
   * - R10
     - A registered valid/ready line port moves a line every 3 to 4 cycles,
       about 10.7 B/cycle for the engine.
     - serious
     - The line port is a pull port with a line count and back-to-back pops. A
       two-beat W skid absorbs ``axi_wr_wready``.
     - ``mix``
     - passes, run 18: 25.37 B/cycle
   * - R11
     - Two bursts of one slice return 8 beats while its port drains one word a
       cycle.
     - moderate
     - ``axi_rd_rready`` may fall, behind a two-beat R skid and a 256-bit
       staging register per slice.
     - ``latency``, ``mix``
     - passes, run 18
   * - R12
     - Fixed 128-byte bursts with unaligned addresses cross 4 KB.
     - moderate
     - Source and destination are 128-byte aligned, else the stream ends with
       code 13. The last read burst is shortened.
     - ``errors``, AXI assertion
     - passes, run 18
   * - R13
     - MBIST and dispatch were not exclusive, and ``trst_n`` with ``tck``
       stopped reset nothing.
     - moderate
     - MBIST counts as busy and holds dispatch, and a request during a stream
       is refused. The TAP registers reset on ``trst_n``.
     - ``mbist``, ``jtag``
     - passes, run 18
   * - R14
     - A register behind a clock gate whose enable is low in reset keeps its
       power-up value.
     - moderate
     - The clock gate wrapper ORs the reset into the enable.
     - four-state reset simulation
     - passes, run 18
   * - R15
     - A flow constraint holding ``scan_en`` at 1 leaves registers behind ICGs
       untimed in shift.
     - moderate
     - The flow leaves ``scan_en`` free, and sign-off's shift mode sets it by
       case analysis.
     - sign-off shift mode at SS and FF
     - passes, run 18: shift setup +2.72 ns slice and +2.83 ns top, hold as in func
   * - R16
     - The 24 B/cycle margin rested on unstated stream sizes, latencies and
       table build time.
     - moderate
     - Streams of at least 16 KiB, stated memory latencies, tables built in
       parallel in about 256 cycles and a full queue.
     - ``mix``
     - passes, run 18: 25.37 B/cycle
   * - R17
     - Slice outputs were timed against 10 fF, but an outer slice drives about
       170 um of M6.
     - moderate
     - Slice outputs are loaded with 30 fF, and inputs are driven by the top's
       driver.
     - slice sign-off (sdc, electrical)
     - passes, run 18
   * - R18
     - Minor points. One lane misses the throughput, a completion needs a tag,
       ``rst_n`` is ARESETn, AXI pins need M3, M5 and M7, and growth from scan
       and repair may exceed 20%.
     - minor
     - Stated in the specification. The outline and spine are derived again
       from the first synthesis.
     - trial synthesis record
     - run 01

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 16 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - ``presetn`` alone falls just before a ``clk`` edge. Its asynchronously
       asserted ``clk`` copy clears the read pointer but not the synchronized
       write pointer, and the dispatcher takes a stale descriptor.
     - serious
     - Each cross-domain reset synchronizer is followed by two plain flops in
       the destination clock, so the reset is asserted synchronously where
       that domain runs.
     - ``rst_apb``, ``rst_core``
     - passes, run 18
   * - S2
     - Data without a four-byte repeat longer than about 15.5 KB has no legal
       encoding, because only a final sequence could omit its match.
     - serious
     - Sequences never cross blocks, and any block may end with a literal-only
       sequence.
     - ``short`` (64 KiB incompressible stream)
     - passes, run 18
   * - S3
     - With ``tck`` tied low and ``trst_n`` low, the MBIST request register
       can power up at 1 and start MBIST.
     - moderate
     - The MBIST request register resets asynchronously on ``trst_n`` and
       stays out of the chains.
     - ``jtag``, ``mbist``
     - passes, run 18
   * - S4
     - A release synchronizer on ``trst_n`` makes the TAP ignore its first two
       ``tck`` edges.
     - moderate
     - ``trst_n`` resets the TAP registers directly, and TMS is high while it
       rises.
     - ``jtag``
     - passes, run 18
