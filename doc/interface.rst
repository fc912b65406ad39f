Tanager-DCMP interface
======================

Tanager-DCMP is seen by the SoC through five interfaces: an AXI4 read
master and an AXI4 write master on the core clock, an APB slave with its
interrupt on the APB clock, an IEEE 1149.1 test access port, and the scan
ports. This document gives every port and register of the top level
(``dcmp_top``) and of the hardened slice (``dcmp_slice``), and the outcome
wherever two requests can meet on one address or resource. The stream
format and the decode units are described in the specification.

Byte order is little-endian everywhere. A *word* is 16 bytes of the
compressed stream, a *beat* is one AXI data transfer and a *line* is 32
bytes of decoded output.

Top-level ports
---------------

All ports of ``dcmp_top`` are listed below. Inputs are sampled and outputs
are driven on the rising edge of the clock in the last column.

Core clock and reset
~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ======================================================
port            dir   width description
=============== ===== ===== ======================================================
``clk``         in    1     core clock, 850 MHz (1.176 ns)
``rst_n``       in    1     core reset, active low, asserted asynchronously. It is
                            the AXI ARESETn shared with the fabric.
=============== ===== ===== ======================================================

AXI4 read master (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ===== ==================================================
port                  dir   width description
===================== ===== ===== ==================================================
``axi_rd_arid``       out   3     slice index of the request
``axi_rd_araddr``     out   40    byte address, 32-byte aligned
``axi_rd_arlen``      out   8     beats minus one, 0 to 3
``axi_rd_arsize``     out   3     always 5 (32 bytes a beat)
``axi_rd_arburst``    out   2     always 1 (INCR)
``axi_rd_arvalid``    out   1
``axi_rd_arready``    in    1
``axi_rd_rid``        in    3     slice index
``axi_rd_rdata``      in    256   beat data, the earlier word in bytes 0 to 15
``axi_rd_rresp``      in    2     OKAY (0) or an error (2, 3), EXOKAY counted as an error
``axi_rd_rlast``      in    1
``axi_rd_rvalid``     in    1
``axi_rd_rready``     out   1
===================== ===== ===== ==================================================

AXI4 write master (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ===== ==================================================
port                  dir   width description
===================== ===== ===== ==================================================
``axi_wr_awid``       out   3     slice index
``axi_wr_awaddr``     out   40    byte address, 128-byte aligned
``axi_wr_awlen``      out   8     beats minus one, 0 or 1
``axi_wr_awsize``     out   3     always 6 (64 bytes a beat)
``axi_wr_awburst``    out   2     always 1 (INCR)
``axi_wr_awvalid``    out   1
``axi_wr_awready``    in    1
``axi_wr_wdata``      out   512   two lines, the earlier in bytes 0 to 31
``axi_wr_wstrb``      out   64    byte enables, low past the end of the output
``axi_wr_wlast``      out   1
``axi_wr_wvalid``     out   1
``axi_wr_wready``     in    1
``axi_wr_bid``        in    3
``axi_wr_bresp``      in    2     OKAY (0) or an error
``axi_wr_bvalid``     in    1
``axi_wr_bready``     out   1
===================== ===== ===== ==================================================

APB slave and interrupt (``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ===== ==================================================
port                  dir   width description
===================== ===== ===== ==================================================
``pclk``              in    1     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``           in    1     APB reset, active low, asserted asynchronously
``apb_psel``          in    1
``apb_penable``       in    1
``apb_pwrite``        in    1
``apb_paddr``         in    12    byte address, bits 1:0 ignored
``apb_pwdata``        in    32
``apb_prdata``        out   32
``apb_pready``        out   1     1 in every access phase, except while the APB side
                                  is still leaving reset
``apb_pslverr``       out   1
``irq``               out   1     level interrupt
===================== ===== ===== ==================================================

Test access port and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ===== ==================================================
port                  dir   width description
===================== ===== ===== ==================================================
``tck``               in    1     test clock, at most 50 MHz
``tms``               in    1
``tdi``               in    1
``tdo``               out   1     changes on the falling edge of ``tck``
``trst_n``            in    1     test reset, active low, asynchronous
``scan_en``           in    1     scan shift enable, 0 in functional mode
``scan_in``           in    38    chain inputs
``scan_out``          out   38    chain outputs
===================== ===== ===== ==================================================

Chains 0 to 31 are the slices' own (slice *s* owns chains 4\ *s* to
4\ *s*\ +3), chains 32 to 35 hold the top's ``clk`` flops, chain 36 its
``pclk`` flops and chain 37 its ``tck`` flops.

APB registers
-------------

Every register is 32 bits wide, and the RW registers and ``POP_BYTES``
reset to 0. Reads of undefined addresses return 0
with PSLVERR low, and writes to them are ignored. Fields not listed read
0.

======= ============== ==== ==========================================================
offset  name           kind description
======= ============== ==== ==========================================================
0x000   ``ID``         RO   0x4443_4D50
0x004   ``CTRL``       RW   bit 0: interrupt enable (reset 0)
0x008   ``STATUS``     RO   bits 3:0 descriptor queue level, bits 7:4 completion queue
                            level, bits 15:8 busy slices, bit 16 MBIST active,
                            bit 17 core side of the queues held
0x010   ``SRC_LO``     RW   source address bits 31:0
0x014   ``SRC_HI``     RW   source address bits 39:32 in bits 7:0
0x018   ``DST_LO``     RW   destination address bits 31:0
0x01C   ``DST_HI``     RW   destination address bits 39:32 in bits 7:0
0x020   ``IN_LEN``     RW   input length in bytes
0x024   ``OUT_LIMIT``  RW   output limit in bytes
0x028   ``TAG``        RW   bits 15:0, returned in the completion entry
0x02C   ``PUSH``       WO   any write pushes the staged descriptor
0x030   ``POP``        RO   a read pops the oldest completion entry: bit 31 valid,
                            bits 19:16 code, bits 15:0 tag
0x034   ``POP_BYTES``  RO   output bytes of the entry that the last ``POP`` returned
======= ============== ==== ==========================================================

The staging registers (0x010 to 0x028) keep their values after a push, so
descriptors that differ in one field need one write and a push.

Meeting requests
~~~~~~~~~~~~~~~~

- A push to a full descriptor queue answers PSLVERR and changes nothing.
- A read of ``POP`` with the completion queue empty returns 0 (valid low),
  answers PSLVERR, and leaves ``POP_BYTES`` unchanged.
- While either reset is in progress (``rst_n`` low, ``presetn`` low, or
  either not yet released into both clock domains), ``PUSH`` and ``POP``
  answer PSLVERR and change nothing. The APB side sees ``rst_n`` two
  ``pclk`` edges after it falls, so a ``PUSH`` or ``POP`` that acts before
  then completes normally, and a descriptor pushed then is lost with the
  queue. The APB side leaves reset two ``pclk`` cycles after ``presetn``
  rises. An access that starts before then waits in its access phase
  with ``apb_pready`` low and then completes normally, so an access in
  the first cycle after ``presetn`` rises is never lost. ``PUSH`` and ``POP`` in such an access still answer
  PSLVERR, as above.
- ``PUSH`` and ``POP`` work again about 110 ns after the later reset ends.
  ``STATUS`` bit 17 is low from then on.
- ``irq`` is high while ``CTRL`` bit 0 is set and the completion queue
  holds an entry. It falls by the third ``pclk`` edge after a reset is
  asserted.

Descriptor and completion
-------------------------

A descriptor holds the source and destination addresses, the input
length, the output limit and the tag. The source and destination must be
128-byte aligned and the input length a multiple of 16. This is checked
when the descriptor is pushed. A descriptor that fails the check takes no
slice, makes no AXI transfer and ends with code 13.

Each stream ends with one completion entry: the tag, a 4-bit code and the
number of output bytes written. An entry is posted once the slice has
ended its stream, every write of the stream has its response and every
read has returned. Entries follow the order in which streams reach that
point, which is free between slices. Streams that reach it in the same
cycle, or while the completion queue is full, post in order of slice
index, after a descriptor that fails the alignment check.

==== ===================================================================
code meaning
==== ===================================================================
0    decoded without error
1    bad stream header (magic, lane count, or an output length of 0)
2    a frequency table does not sum to 512
3    a block breaks the block rules: a token count above 64 or zero, a
     block that is not the last with fewer than 16 symbols, token bytes
     that end inside a sequence, or a literal-only sequence with a
     nonzero match code
4    the literal runs of a block do not sum to its literal count
5    a bad match offset (0, above 8192, or reaching before the stream start)
6    a final rANS state differs from its initial value
7    the input ended early (a word was needed past the input length, or
     the input is shorter than the 65 words of header and tables)
8    the input ended late (words were left after the last symbol)
9    the output would pass the descriptor's limit
10   the decoded length differs from the header's output length
11   AXI read error response
12   AXI write error response
13   misaligned descriptor or bad input length
==== ===================================================================

The number of output bytes written counts the bytes written with their
strobes high, which never exceeds the output limit.

When several errors meet in one stream, the first detected is reported.
An AXI error response is reported in place of a decode error seen at or
after it.

Test access port
----------------

The instruction register is 4 bits wide and loads IDCODE in
Test-Logic-Reset. Unknown instructions select BYPASS.

=========== ====== ===================================================================
instruction code   data register
=========== ====== ===================================================================
IDCODE      0x1    32 bits, 0x0DC0_0001
MBIST_CTRL  0x8    1 bit: Update-DR with 1 raises the MBIST request, with 0 withdraws it
MBIST_STAT  0x9    11 bits: bit 0 done, bit 1 any fail, bit 2 refused, bits 10:3 fail
                   per slice
BYPASS      0xF    1 bit
=========== ====== ===================================================================

``trst_n`` resets the TAP controller, its instruction register and the
MBIST request asynchronously, without a ``tck`` edge. TMS must be high
while ``trst_n`` rises. The first ``tck`` edge after that is acted on.

Test-Logic-Reset also withdraws the MBIST request. ``tdo`` is low outside
Shift-DR and Shift-IR.

MBIST against dispatch: a request while any slice is busy, or while a
descriptor is queued, is refused (``refused`` set, nothing runs). An
accepted request marks every slice busy and holds dispatch until the
request is withdrawn. ``done`` rises when all slices have finished March
C-, and ``refused``, ``done`` and the fail bits clear when the request is
withdrawn.

Slice ports
-----------

``dcmp_slice`` is placed eight times. Every slice input is registered on
entry and every output comes from a register.

================== ===== ===== =============================================================
port               dir   width description
================== ===== ===== =============================================================
``clk``            in    1     core clock
``rst_n``          in    1     synchronous reset from the top, active low, at least
                               two cycles long
``in_valid``       in    1     a compressed word is offered
``in_ready``       out   1     low during reset, else high while the FIFO has room
``in_data``        in    128   the word
``in_credit``      out   1     one cycle per word popped from the input FIFO
``line_count``     out   3     completed lines held, 0 to 4
``line_pop``       in    1     pops one line
``line_valid``     out   1     the popped line is on ``line_data``, two cycles after the pop
``line_data``      out   256   line data, byte 0 first
``line_bytes``     out   6     valid bytes of the line, 0 to 32
``line_last``      out   1     the last line of the stream
``cmd_start``      in    1     one cycle: start a stream
``cmd_in_words``   in    28    input length in words, taken with ``cmd_start``
``cmd_out_limit``  in    32    output limit in bytes, taken with ``cmd_start``
``cmd_abort``      in    1     one cycle: end the running stream, taken from the
                               second cycle after ``cmd_start``
``sts_done``       out   1     one cycle: the stream has ended
``sts_code``       out   4     end code, valid with ``sts_done``
``sts_bytes``      out   32    decoded bytes, valid with ``sts_done``
``mbist_req``      in    1     level request for March C-
``mbist_ack``      out   1     level acknowledge: the test has finished
``mbist_fail``     out   1     valid while ``mbist_ack`` is high
``scan_en``        in    1
``scan_in``        in    4
``scan_out``       out   4
================== ===== ===== =============================================================

``line_count`` at the port must show a pop no later than three cycles
after the pop is at the port.

The top issues input words only against credits (16 per slice), and
reuses a credit from the cycle after its ``in_credit`` pulse, so
``in_ready`` is high whenever a word arrives outside reset. A stream's
words may arrive from the cycle of its ``cmd_start`` on, and a word sent
earlier is dropped. The top pops a line only while ``line_count`` shows
one that it has not popped. Pops may come back to back.
