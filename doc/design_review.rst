Design review
=============

The plan was reviewed against the requirements before any design work,
and a second review of the plan followed. Each finding below is a case
that fails on the unreviewed plan, with the fix now in the specification
and the bench run or flow run that covers it. Bench runs are named by
their ``+test`` argument.

First review
------------

===== =========================================================== ======== ============================================================ =================================
id    failing case                                                severity fix                                                          covered by
===== =========================================================== ======== ============================================================ =================================
R1    ``presetn`` alone with both queue pointers at 5 resets one  serious  each of ``rst_n`` and ``presetn`` reaches both domains; both    ``rst_core``, ``rst_apb``
      side only, so the ``clk`` side sees 11 entries and replays           sides of both queues are held and released together; PUSH
      old descriptors; ``rst_n`` alone gives phantom completions           and POP answer PSLVERR until both sides are out of reset
R2    words left in the top's staging register or the slice FIFO  serious  a slice starts only when its credits are back at full and     ``errors``, ``short``
      after a stream ends are parsed as the next stream's header           every write has its response; late words are dropped; the
                                                                           last burst is shortened to the input length
R3    a 16 KiB stream in one block has 1,300 token symbols before serious  blocks hold at most 64 token symbols; the sequencer holds two  ``short``, ``errors``
      its first literal and no store bounds them, so the slice             blocks of token bytes; a token count above 64 or runs that
      hangs                                                                differ from the literal count end with an error code
R4    the lane interleave rule depended on arrival time, so a     serious  the rule is defined in decode order (level, request at the   ``latency``, ``mix``
      late word went to the wrong lane                                     step where the level falls below 32, lane 0 first)
R5    lane and state indices restarted at each block, breaking    serious  symbol *n* counts over the stream: lane *n* mod ``LANES``,    ``short``
      the four-cycle state loop at block boundaries                        state (*n* div ``LANES``) mod 4
R6    the kit's SRAM model ORs each write into the old word and   serious  the project's own model of ``fakeram_256x64`` replaces the    every run; ``mbist``
      starts at X, so table rebuilds and March C- fail on it               word and is named as the macro's model for sign-off
R7    back-to-back short matches can keep a completed line out of serious  a line that has waited one cycle takes its remaining banks    ``short``
      the banks, so an offset of about 90 reads 8 KiB-old data             and the copy read stalls, so 55 unwritten bytes at most lie
                                                                           in the 64-byte window
R8    a 56 um reserved band at the slice edge has no M6 on its    serious  two 28 um bands, one over each macro row, each at least one   slice IR in sign-off; flat IR
      outer side, about 3.6% drop against a 0.6% share                     strap pitch in from the edge, with M6 straps on both sides    script; band check
R9    the SRAM Liberty carries 1.345 pJ an edge, so each SRAM     serious  a build-time copy without power tables is the macro's          slice power report
      counts about 4 mW instead of 1.2 mW                                  typical view, and each SRAM counts exactly 1.2 mW
R10   a registered valid/ready line port moves a line every 3 to  serious  the line port is a pull port with a line count and back-to-   ``mix``
      4 cycles, about 10.7 B/cycle for the engine                          back pops; a two-beat W skid absorbs ``axi_wr_wready``
R11   two bursts of one slice return 8 beats while its port       moderate ``axi_rd_rready`` may fall; a two-beat R skid and a 256-bit    ``latency``, ``mix``
      drains one word a cycle                                              staging register per slice
R12   fixed 128-byte bursts with unaligned addresses cross 4 KB   moderate 128-byte aligned source and destination, else code 13; the   ``errors``; AXI assertion
                                                                           last read burst is shortened
R13   MBIST and dispatch were not exclusive; ``trst_n`` with      moderate MBIST counts as busy and holds dispatch; a request during a  ``mbist``, ``jtag``
      ``tck`` stopped reset nothing                                        stream is refused; the TAP registers reset on ``trst_n``
R14   a register behind a clock gate whose enable is low in reset moderate the clock gate wrapper ORs the reset into the enable          four-state reset simulation
      keeps its power-up value
R15   a flow constraint holding ``scan_en`` at 1 leaves registers moderate the flow leaves ``scan_en`` free; sign-off's shift mode sets   sign-off shift mode at SS and FF
      behind ICGs untimed in shift                                         it by case analysis
R16   the 24 B/cycle margin rested on unstated stream sizes,      moderate streams of at least 16 KiB, stated memory latencies, tables     ``mix``
      latencies and table build time                                       built in parallel in about 256 cycles, a full queue
R17   slice outputs timed against 10 fF, but an outer slice       moderate slice outputs loaded with 30 fF, inputs driven by the top's    slice sign-off (sdc, electrical)
      drives about 170 um of M6                                            driver
R18   minor: one lane misses the throughput; a completion needs a minor    stated in the specification; outline and spine derived again  trial synthesis record
      tag; ``rst_n`` is ARESETn; AXI pins need M3, M5 and M7;              from the first synthesis
      growth from scan and repair may exceed 20%
===== =========================================================== ======== ============================================================ =================================

Second review
-------------

===== =========================================================== ======== ============================================================ =================================
id    failing case                                                severity fix                                                          covered by
===== =========================================================== ======== ============================================================ =================================
S1    ``presetn`` alone falls just before a ``clk`` edge; its     serious  each cross-domain reset synchronizer is followed by two plain  ``rst_apb``, ``rst_core``
      asynchronously asserted ``clk`` copy clears the read                 flops in the destination clock, so the reset is asserted
      pointer but not the synchronized write pointer, and the              synchronously where that domain runs
      dispatcher takes a stale descriptor
S2    data without a four-byte repeat longer than about 15.5 KB   serious  sequences never cross blocks, and any block may end with a     ``short`` (64 KiB incompressible
      has no legal encoding, because only a final sequence could           literal-only sequence                                        stream)
      omit its match
S3    with ``tck`` tied low and ``trst_n`` low, the MBIST request moderate the MBIST request register resets asynchronously on ``trst_n``  ``jtag``, ``mbist``
      register can power up at 1 and start MBIST                           and stays out of the chains
S4    a release synchronizer on ``trst_n`` makes the TAP ignore   moderate ``trst_n`` resets the TAP registers directly; TMS is high      ``jtag``
      its first two ``tck`` edges                                          while it rises
===== =========================================================== ======== ============================================================ =================================
