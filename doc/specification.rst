Tanager-DCMP specification
==========================

Tanager-DCMP is the asset decompression engine of a console GPU. It
decodes up to eight compressed streams at once and writes the decoded
bytes to GPU memory. Software queues descriptors over APB, the engine
reads each compressed stream over a 256-bit AXI4 read master, decodes it
in one of eight slices, writes the output over a 512-bit AXI4 write master
and posts a completion entry.

The engine is built in ASAP7 as two levels: ``dcmp_slice``, a hardened
partition placed eight times (``u_slice0`` to ``u_slice7``), and
``dcmp_top``, which holds the shared logic on a spine between the slices.
Ports and registers are given in the interface document (Tanager-DCMP
interface).

Clocks, modes and resets
------------------------

===== ======== ============================== ==========================================
clock port     period                         domain
===== ======== ============================== ==========================================
core  ``clk``  1.176 ns (850 MHz)             slices, dispatch, AXI masters, MBIST
APB   ``pclk`` 10 ns, asynchronous to ``clk`` APB registers, descriptor write side,
                                              completion read side
TAP   ``tck``  20 ns, asynchronous            test access port
===== ======== ============================== ==========================================

The engine has two modes. In ``func`` the clocks run as above. In
``shift`` every clock runs at 10 ns from the tester and ``scan_en`` is
held at 1. Each scan chain stays within one clock, so no lockup latch is
needed.

Each domain has its own reset: ``rst_n`` for ``clk``, ``presetn`` for
``pclk`` and ``trst_n`` for ``tck``. Functional flops use synchronous
resets, because ASAP7 has no scan flop with an asynchronous reset. A reset
is asserted asynchronously and released through a synchronizer in the
top. Each cross-domain reset synchronizer is followed by two plain flops
in the destination clock, and only their output is used, so that a reset
coming from another domain is asserted synchronously wherever the
destination domain keeps running.

``rst_n`` and ``presetn`` are each synchronized into both ``clk`` and
``pclk``. Both sides of the descriptor and completion queues are held in
reset while either reset is asserted and are released together, so a
reset of either domain empties both queues.

============ =================================================================
reset alone  effect
============ =================================================================
``rst_n``    Every slice, the dispatcher and both AXI masters return to idle.
             Streams in progress are lost without a completion entry. Both
             queues are emptied. ``irq`` falls. APB registers keep their
             values, and ``PUSH`` and ``POP`` answer PSLVERR until the
             reset has been released into both domains. The AXI ports
             drive ``arvalid``, ``awvalid``, ``wvalid`` low and ``rready``,
             ``bready`` low during reset.
``presetn``  APB registers return to their reset values and both queues
             are emptied. Slices keep decoding the streams already
             dispatched, and their completion entries are dropped, because
             the completion queue is held in reset. Dispatch stops while
             the queue is held. ``irq`` is low.
``trst_n``   The TAP controller, instruction register and MBIST request
             return to their reset state without a ``tck`` edge. A running
             MBIST is withdrawn and the slices return to idle.
============ =================================================================

A stream that ends while the completion queue is held loses its entry,
and one that ends after the hold posts its entry with the tag that it
was dispatched with. A descriptor that the dispatcher has taken from the
queue but not yet given to a slice is dropped with the queue.

No port accepts a transfer while the logic behind it is in reset.

Queue hold
~~~~~~~~~~

Each side of a queue is held while its own domain sees either reset,
and for 64 ``clk`` cycles (75 ns) on the core side or 4 ``pclk`` cycles
on the APB side after both have gone. A held writing side accepts
nothing. A held reading side empties the queue by following the write
pointer, so no pointer ever steps back under a side that is running. A
write pointer returns to zero only while its domain sees both resets at
once, as at power-up. The core side's 64 cycles cover the four ``pclk``
periods that the APB side takes to see ``rst_n`` released, so the scheme
holds for a ``pclk`` period of up to 18 ns with ``clk`` at 1.176 ns.

A side is live again only once the other side's hold has ended too, as
seen through a synchronizer. Until then ``PUSH`` and ``POP`` answer
PSLVERR, ``irq`` stays low and the core side drops completion entries.
The queues are live again about 110 ns after the later reset ends. At
power-up ``rst_n`` and ``presetn`` must be asserted together for at
least four ``pclk`` cycles, so that both queues start empty.

The ``trst_n`` input resets the TAP's asynchronous-reset registers
directly, without a release synchronizer, so that the first ``tck`` edge
after ``trst_n`` rises is acted on. TMS must be high while ``trst_n``
rises, as IEEE 1149.1 requires. The MBIST request register is in the
``tck`` domain with the same asynchronous reset, and these registers stay
out of the scan chains.

Clock gates are ASAP7 ICGs behind a wrapper whose test enable is
``scan_en``. The wrapper ORs its domain's reset into the enable, so gated
registers see an edge during reset. The gates of the descriptor and
completion queues' entries take no reset term, so an entry changes only
when it is written. Its reader may still pop it in the cycles before it
sees the writer's reset.

Stream format
-------------

A compressed stream is a sequence of 16-byte words, little-endian. It
holds a stream header, the two frequency tables and then the lanes'
sub-streams interleaved word by word.

Stream header
~~~~~~~~~~~~~

Word 0 is the stream header.

======== ===== ==============================================================
bytes    field value
======== ===== ==============================================================
0 to 3   magic 0x504D_4344 (the ASCII characters ``DCMP``)
4        lanes lane count the stream was encoded for, which must equal
               ``LANES``
5 to 7         zero
8 to 11  size  output length in bytes, at least 1 (0 gives code 1)
12 to 15       zero
======== ===== ==============================================================

A wrong magic or lane count ends the stream with code 1. An output length
above the descriptor's output limit ends it with code 9 before any output
is written. Bytes shown as zero are not checked.

Frequency tables
~~~~~~~~~~~~~~~~

Words 1 to 64 hold the literal and token frequency tables, interleaved
entry by entry. Entry *i* (0 to 255) of both tables takes bytes
4(*i* mod 4) to 4(*i* mod 4)+3 of word 1 + *i* div 4: the literal frequency
of byte value *i* as a 16-bit number, then the token frequency of *i*.
Each table sums to exactly 512, so every entry is at most 512. A table
that does not sum to 512 ends the stream with code 2.

The slice expands each table into 512 slots. Slot *s* of an alphabet
belongs to the symbol whose cumulative range [cum, cum + freq) holds *s*,
where cum is the sum of the frequencies of all smaller byte values. A slot
is a 32-bit entry:

====== ==================================
bits   field
====== ==================================
7:0    symbol
17:8   frequency (1 to 512)
26:18  cumulative start (0 to 511)
31:27  zero
====== ==================================

A decode table holds slot 2\ *w* in bits 31:0 and slot 2\ *w*\ +1 in bits
63:32 of its word *w*. The same image is written into the table of that
alphabet in every lane. The builder writes one word of each alphabet per
cycle while the entries allow it, so all four tables are built in about
256 cycles.

Symbols, lanes and states
~~~~~~~~~~~~~~~~~~~~~~~~~

The payload is a sequence of blocks, and each block is a sequence of
symbols: first all its token symbols, then all its literal symbols. Token
symbols are decoded with the token table and literal symbols with the
literal table.

Symbols are numbered *n* = 0, 1, 2, ... over the whole stream, across
blocks. Symbol *n* is decoded by lane *n* mod ``LANES`` with its state
(*n* div ``LANES``) mod 4. The symbols *t* ``LANES`` to *t* ``LANES`` +
``LANES`` - 1 form decode step *t*. A lane with no symbol in the last step
idles in it.

rANS coding
~~~~~~~~~~~

Every state is 32 bits wide and lies in [2\ :sup:`23`, 2\ :sup:`31`)
between symbols (L = 2\ :sup:`23`). One symbol is decoded from state *x*
as follows:

#. slot = *x* mod 512, and the table gives symbol, freq and cum of that slot
#. *x* = freq (*x* div 512) + slot - cum
#. while *x* < 2\ :sup:`23`: *x* = 256 *x* + the next byte of the lane's
   sub-stream

Each symbol takes 0, 1 or 2 renormalization bytes. The encoder starts
every state at 2\ :sup:`23`, encodes the symbols in reverse order and
writes its final states as the decoder's initial states. After the last
symbol every state of every lane must equal 2\ :sup:`23`, or the stream
ends with code 6.

Blocks
~~~~~~

A block header is 4 raw bytes:

===== ================================================================
byte  field
===== ================================================================
0     token symbol count, 1 to 64
1, 2  literal symbol count, a 16-bit number
3     bit 0 last block, bits 7:1 zero
===== ================================================================

A token count of 0 or above 64 ends the stream with code 3. Every block
but the last holds at least 16 symbols, or the stream ends with code 3.

The token symbols of a block are the raw bytes of LZ4 sequences, and each
block holds whole sequences. A sequence is a token byte (literal count in
bits 7:4, match length code in bits 3:0), extension bytes for a literal
count of 15, a 16-bit offset, and extension bytes for a match length code
of 15. An extension adds each byte to the count and stops after the
first byte below 255. A match is the length code plus 4 bytes long. The
literals of a sequence are the next literal symbols of the block.

The last sequence of any block may be literal-only: when the token bytes
of a block end right after a literal count, that sequence has no offset,
and its match length code must be 0. Token bytes that end anywhere else
inside a sequence, or a literal-only sequence with a nonzero match code,
end the stream with code 3. The literal counts of a block must sum to its
literal symbol count, or the stream ends with code 4. So any data, also
data without a single repeat, has an encoding.

An offset counts back from the next output byte. Valid offsets are 1 to
8192 and reach no further back than the first output byte, otherwise the
stream ends with code 5. A match whose offset is shorter than its length
overlaps its own output and repeats it. The decoded length must equal the
header's output length (code 10 otherwise).

Lane sub-streams
~~~~~~~~~~~~~~~~

Each lane reads its own byte sub-stream, in this order:

#. its four initial states, 4 bytes each, little-endian, state 0 first
#. in lane 0 only, the header of block 0
#. for each step *t*: in lane 0 only, when step *t* holds the first
   symbol of a block *k* that is not the last, the header of block
   *k* + 1, and then the renormalization bytes of the lane's symbol in
   step *t*, if any, the more significant byte first

So the header of the next block is known several steps before that block
starts, and every table read knows its alphabet from counters.

The sub-streams are cut into 16-byte words, and the words follow the stream
header and tables in the order in which the decoder requests them. A
lane's level is 16 times the words it has requested minus the bytes it has
consumed. Before step 0 each lane in turn requests three words, lane 0
first. After every step but the last, each lane in turn, lane 0 first,
requests one word if its level is below 32. Each arriving word goes to the
oldest open request. The encoder applies the same rule and fills the
unused end of each lane's last word with zeros. With this rule a lane
holds at least 32 bytes at the start of every step (lane 0 counts the
header it takes in step 0 as already taken), and at most 48.

A request past the descriptor's input length ends the stream with code 7
(input ended early). Words left over after the last step end it with code
8 (input ended late).

Error ends
~~~~~~~~~~

A stream that ends with an error stops decoding when the error is
detected. The output bytes that reached the line buffer before then are
still written, up to the output limit, so the output of a failed stream is
a prefix of its correct output. Its completion entry gives the code and
the number of bytes written.

Slice
-----

=============== ===========================================================
unit            function
=============== ===========================================================
input buffer    16 x 128-bit FIFO behind the ``in_`` port, with a credit to
                the top for each word popped. It holds the header parser
                and the word router to the lanes and the table builder, and
                it drops every word that arrives after its stream has ended.
table builder   expands the two frequency tables into the four decode
                tables
rANS lanes      ``LANES`` lanes, each with four interleaved states in a
                four-stage loop (table read, multiply 1, multiply 2, add
                and renormalize)
token sequencer holds the raw token bytes of two blocks (2 x 64 bytes),
                parses them into literal runs and matches, and checks
                offsets and run sums
literal buffer  merges the lanes' literals in symbol order and feeds eight
                bytes a cycle
copy engine     writes literal runs and resolves matches at eight bytes a
                cycle into 32-byte lines
line buffer     four 256-bit lines behind the ``line_`` pull port
MBIST           March C- on all eight SRAMs in parallel, at speed on ``clk``
=============== ===========================================================

Decode loop
~~~~~~~~~~~

Each state recurs every four cycles and the four states of a lane fill
the four stages, so a lane decodes one symbol a cycle. The table read is
one SRAM access (218 ps typical clock to output, 240 ps with the 10%
derate for a typical-only view), so the lane's address register sits
beside its table macros. The lanes advance in lockstep.

============== ==============================================================
stage          work
============== ==============================================================
table read     the state register, whose bits 8:1 address both tables of the
               lane through a copy of the address register beside each
               macro. The table of the step's alphabet is read.
multiply 1     the slot select by state bit 0, and the ten partial products
               of frequency and state bits 31:9, reduced to two rows
multiply 2     the sum of the two rows and of slot minus cumulative start
renormalize    up to two bytes from the lane's buffer, and up to four more
               in lane 0 for a block header. The result returns to the first
               stage.
============== ==============================================================

The alphabet and the symbol flags of a step are registered with the state
as it enters the first stage. They come from the block counters, so no
decoded value reaches a table address or a select. A symbol goes to the
back end from the multiply 2 register.

The loop stops as a whole in two ways. While ``sym_room`` is low the ring
of every lane holds: no stage is loaded and no table is read, so the state
that waits for its step keeps its place, and the stop lasts as long as
``sym_room`` is low plus one cycle. A lane that lacks the bytes for its
renormalization, or a step that needs the next block's header before lane
0 has read it, stops the loop for a full cycle of all four stages. The
step is not started and each state passes once around the ring unchanged
(a state without a step is given frequency 512 and start 0), because only
the steps already in the ring can bring the missing bytes or header. A
step starts only when every lane holds at least 10 received bytes and lane
0 at least 14, which covers the four steps still in the ring, the new one
and one block header.

Stream start and word routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input buffer takes words in stream order. Word 0 is checked as the
stream header, words 1 to 64 go to the table builder, and every later word
goes to the lane at the head of the request queue. Each word popped from
the buffer gives one ``in_credit`` pulse. While no stream runs, and after a
stream has ended, every word is popped and dropped.

The request queue holds lane numbers in step order. Its first entries are
the start-up requests, three for each lane, lane 0 first (lane 0 three
times, then lane 1 three times). They are queued once both tables have
passed the sum check. A later request is queued two cycles after the
renormalization of its step. A request for a word at or past the input
length ends the stream with code 7 as it is queued.

A lane loads its four states from the first 16 bytes of its buffer (each
state little-endian) once the tables are built and every lane holds two
words. Lane 0 then reads the header of block 0, and decoding starts with
step 0.

Table builder
~~~~~~~~~~~~~

Each alphabet has its own expander, which holds a window of the next eight
entries. In a cycle an expander places up to two slots, taken from the
current entry and the next one, and passes over up to two entries, so an
entry of frequency 0 takes no slot. A table word is written when its two
slots are known, to the table of that alphabet in every lane, and the
lanes' address registers take the builder's address while the tables are
built. A word leaves the input buffer only when both windows have room for
its four entries, so a table whose slots crowd into a few entries holds
back the other. The build takes 256 cycles at best. The streams of the
reference mix take about 340 cycles, most test streams 350 to 470, and a
stream whose tables hold one symbol each about 640.

The sum of each table is taken a cycle after each word. A sum above 512
ends the stream with code 2 at once, and a sum other than 512 after word
64 ends it with code 2 before any start-up request is queued.

End codes of the slice
~~~~~~~~~~~~~~~~~~~~~~

The front end checks a stream in this order:

#. the stream header: code 1 for a wrong magic or lane count or an output
   length of 0, then code 9 for an output length above the limit, then
   code 7 for an input length below 65 words (an input length of 0 ends
   with code 7 at once, since no header arrives)
#. the tables: code 2
#. while decoding: code 3 for a block header that breaks the block rules,
   when lane 0 reads it, and code 7 for a request past the input length
#. after the last step, if the back end has ended without a fault: code 6
   if any state differs from 2\ :sup:`23`, else code 8 if the input holds
   words that were not requested

The first fault detected, of the front end or the back end, gives the
code. A fault of the front end sends ``stop`` to the back end, and a fault
that the back end reports also ends decoding, so the end checks are not
made after it. ``cmd_abort`` ends a running stream with code 11 and is
ignored while no stream runs. An abort after the back end has ended
normally still gives code 11, with the lines of a normal end. ``sts_done`` is asserted when the back end
has ended and, after a normal end, the end checks are made. ``sts_bytes``
is the back end's count of output bytes.

Port timing of the slice
~~~~~~~~~~~~~~~~~~~~~~~~

Every input goes into a register first, ``rst_n`` included. The registers
of ``in_valid``, ``cmd_start``, ``cmd_abort``, ``line_pop`` and
``mbist_req`` are cleared by ``rst_n`` itself, so a command in the first
cycle after reset is kept while the rest of the slice leaves reset a cycle
later. ``in_ready`` falls one cycle after ``rst_n`` falls and rises one
cycle after it rises. A word taken in that cycle reaches the input buffer
when the buffer has left reset.

``line_pop`` reaches the back end through its input register, and
``line_valid``, ``line_data``, ``line_bytes`` and ``line_last`` come from
the line buffer's output registers, so a popped line is at the port two
cycles after the pop. ``line_count`` has an output register of its own and
shows a pop three cycles after it. ``scan_out`` is driven low until the
scan chains are stitched in the flow.

Memory test
~~~~~~~~~~~

The MBIST controller runs March C- on the eight SRAMs at once through the
test port of each SRAM wrapper, which takes the macro while ``bist_en`` is
high: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, with
words of all zeros and all ones. Every operation takes one cycle, so a run
takes 2,560 cycles. The read data of all eight SRAMs is compared in the
cycle after each read, and ``mbist_fail`` holds any mismatch.
``mbist_ack`` rises three cycles after the last operation, and both fall
two cycles after ``mbist_req`` falls. A request is taken only while no
stream runs, and ``cmd_start`` is ignored while the test runs. The test
leaves zeros in every SRAM, and the next stream builds its tables again.

Token sequencer
~~~~~~~~~~~~~~~

The sequencer stores the token bytes of a stream in a 128-byte ring, which
holds the tokens of two full blocks, and keeps up to four block headers.
It parses one token byte a cycle into sequences, and a two-cycle check
stage adds up the output position and the block's literal runs before a
sequence goes to the copy engine as a command (literal run, then match
offset and length). The literal buffer holds 128 bytes in symbol order,
in eight byte columns, and gives the copy engine up to eight of them a
cycle.

The literal buffer and the header queue let the copy engine fall behind
the lanes. While a block's literals arrive, two a step, the copy engine
also spends cycles on matches, and it catches up while the next block's
token symbols are decoded, up to 32 steps without a literal. With a
32-byte buffer and one waiting header the lanes of the reference mix
waited for ``sym_room`` in 14 to 18% of their decode cycles, and with
128 bytes and two headers in 1 to 6%.

``sym_room`` is high while the token ring and the literal buffer each have
room for four more steps and at most two block headers wait besides the
block being parsed. It counts the symbols given up to the previous cycle,
so a step given in the same cycle, the steps still in the lane pipeline
and the step being started must together be four steps at most. A block
other than the last holds at least 16 symbols, so these steps bring at
most one more header, and the four-entry header queue never overflows.

Faults are reported in the order of the reference decoder, which parses a
whole block before it writes any of its bytes:

#. a parse fault of the block (code 3 or 5), in sequence order
#. literal runs that do not sum to the block's literal count (code 4)
#. output past the header's output length, or a last block that ends
   short of it (code 10)

Codes 4 and 10 are therefore reported at the block's end. A literal run
that takes the block's sum above its literal count, or a sequence that
would pass the output length, holds back every later command of the
block, so no literal of the next block is taken and no byte past the
output length is written. A reported fault ends the stream at once, like
``stop``, and the output is the prefix written until then.

History and copy
~~~~~~~~~~~~~~~~

The history is 8 KiB in four banks of 256 x 64, interleaved by 64-bit
word (bank = word address mod 4). A streaming copy reads one new word a
cycle, and one extra word at the start of a match, and keeps the previous
word in a register. A completed 32-byte line is written to the banks that
are not being read, and once it has waited one cycle it takes its
remaining banks while the copy engine's read stalls for that cycle. At
most 55 output bytes are then unwritten when a read is issued, so a
recent-output window of 64 bytes in registers holds every byte not yet in
the banks, and a match whose source lies there reads from the window. A
match with an offset under eight bytes builds each eight-byte word from
the previous output word in one cycle. The multiplexer that chooses
between the SRAM data, the window and the previous word sits right after
the 218 ps history read, so the copy engine is placed between the four
banks.

The copy engine keeps every output byte in lane *p* mod 8 of its word, in
the window as in the banks, so a match keeps one rotation, its offset mod
8, for all of its words. It chooses the source of a match by its offset:

============== ==============================================================
offset         source
============== ==============================================================
1 to 7         the last output byte of each lane, a fixed pattern per lane
8 to 64        two words of the window, read in the same cycle
65 to 8192     the banks
============== ==============================================================

Only a bank match whose source does not start on a word boundary takes
the extra read. An output word may complete a line only while no other
completed line is waiting, so at most one completed line is outside the
banks. That line has all its banks within two cycles, so a source 65 bytes
back or more is always in the banks when it is read, and every nearer
source is still in the window. The bank read data
meets the other sources in the last multiplexer before the window
registers, and every select is set in the cycle before.

A completed line goes to the line buffer once a byte past it has been
written or the stream has ended, so that a normal end on a line boundary
can mark that line as the last. After ``stop`` or a fault the waiting line
goes out unmarked and a final line of 0 to 31 bytes follows with
``last`` set. ``done`` is asserted in the cycle after the last line enters
the line buffer. The popped line leaves the line buffer from a register.

The lane count is the parameter ``LANES`` (1 to 3, 2 as built). Each lane
brings two decode tables, so a slice holds 4 + 2 ``LANES`` macros.

SRAM model
~~~~~~~~~~

The macro is ``fakeram_256x64``: one port, ``ce_in``, ``we_in``,
``addr_in[7:0]``, ``wd_in[63:0]`` and ``rd_out[63:0]``. The project's own
simulation model is named as the macro's model. A write replaces the
whole word. A read returns the addressed word on ``rd_out`` after the
clock edge, and a write cycle returns the old word. ``rd_out`` holds its
value while ``ce_in`` is low. The contents start unknown.

Top
---

================= ============================================================
unit              function
================= ============================================================
APB slave         registers, descriptor push, completion pop, interrupt
descriptor queue  8-entry asynchronous FIFO, ``pclk`` to ``clk``
dispatcher        gives each descriptor to an idle slice, round robin, and
                  holds the state of each slice's stream
AXI read master   ARID = slice index. Bursts of up to four beats are issued
                  only against the slice's free credits, the last one
                  shortened to the input length. A two-beat skid sits at the
                  input register, and a 256-bit staging register per slice
                  splits each beat into two words. ``axi_rd_rready`` falls
                  while the addressed slice's staging register is full.
AXI write master  AWID = slice index. Two-beat bursts of four lines are
                  pulled from one slice through a two-beat W skid, and no
                  write passes the descriptor's output limit.
completion queue  8-entry asynchronous FIFO, ``clk`` to ``pclk``. An entry is
                  posted once its stream has ended and drained.
TAP               IEEE 1149.1 controller with IDCODE, BYPASS, MBIST control
                  and MBIST status
================= ============================================================

A slice starts its next stream only when the top's credit count for it is
back at full (every word issued has reached the slice and been popped)
and every write of the previous stream has its response. An AXI error
response ends the stream with code 11 (read) or 12 (write) after the
outstanding transfers have drained. A slice under MBIST counts as busy.

Every AXI output comes from a register and every AXI input goes into one,
because the 530 ps and 590 ps port budgets leave no room for a path from
an input to an output. An input may pass a few gates on its way, such as
``axi_wr_wready`` into the load enable of the W register.

Dispatch
~~~~~~~~

The dispatcher takes one descriptor at a time from the queue and gives
it to the first idle slice after the one last started. The alignment of
the source, the destination and the input length is checked when the
descriptor is pushed. A misaligned descriptor takes no slice, and its
entry has code 13 and 0 bytes. When entries post and in which order is
given in the Tanager-DCMP interface, section Descriptor and completion.
While an MBIST request is being
judged or runs, the dispatcher takes nothing from the queue, so the
queue can hold eight descriptors then.

An AXI error response before the slice has ended gives code 11 (read)
or 12 (write). Otherwise the slice's own code stands, and a stream that
the slice ended with code 0 gets 12 or 11 if any of its transfers had an
error response. The byte count of an entry is the number of bytes that
the write master wrote with their strobes high.

AXI read master
~~~~~~~~~~~~~~~

A slice's next burst has min(8, words left) words and is issued once its
free credits cover them, so at most two full bursts per slice are in
flight. Only the last burst of a stream can end in a half beat, whose
upper word is dropped. Slices are served round robin through a two-entry
queue behind the AR register.

The R input register holds two beats. ``axi_rd_rready`` is registered
and falls when two beats are held. The oldest beat waits for its own
slice's staging register, which takes a beat every other cycle, so a
burst to one slice arrives at 16 bytes a cycle. After an error response
the top drops that beat and every later beat of the stream, returns their
credits itself and sends ``cmd_abort`` once. AR issue stops when the
stream has ended or was aborted.

AXI write master
~~~~~~~~~~~~~~~~

The write master pulls one burst at a time: four lines from a slice that
holds four, or after ``sts_done`` the 1 to 4 lines left. Every burst
starts on a 128-byte group of the output, so a last burst of one or two
lines is a single beat. A line with no bytes still takes its place in a
beat, with its strobes low. Strobes are low for every byte past the
output limit.

Lines are popped back to back and each beat reserves a place in the W
register or its two-beat skid, so W carries a beat every other cycle
(32 bytes a cycle) at most. A slice is not chosen again for five cycles
after its last pop, because ``line_count`` shows a pop only after three
cycles and the port registers add two. ``axi_wr_bready`` is high out of
reset, and a response for a slice with no burst outstanding is ignored.
After a write error the slice gets ``cmd_abort`` and its remaining lines
are still written.

MBIST and TAP
~~~~~~~~~~~~~

A request is judged once, when the core clock sees it. It is refused if
a slice is busy, a descriptor waits in the queue or the dispatcher, or a
slice's transfers have not drained. An accepted request holds every
slice's ``mbist_req`` high until it is withdrawn. ``done`` rises when
every slice acknowledges. A slice stops a March C- that is withdrawn
midway and returns to idle. After a withdrawal dispatch resumes once
every acknowledge has fallen and at least eight cycles have passed, which
covers the slices' port registers, so no stream start can reach a slice
that is still leaving the test. A request that is still set in the TAP
after ``rst_n`` alone is judged again and normally starts a new run.

Test-Logic-Reset, entered by ``trst_n`` or by TMS, withdraws the
request. Capture, shift and update act on the rising edge of ``tck`` in
their states. ``tdo`` is low outside Shift-DR and Shift-IR. The fail bits
of MBIST_STAT cross from the core clock without a synchronizer. They are
read only while the synchronized ``done`` is high, and they are steady
from before ``done`` rises.

Outputs that never change are tied: ``axi_rd_arsize``,
``axi_rd_arburst``, ``axi_wr_awsize``, ``axi_wr_awburst``,
the unused upper bits of the burst lengths, the aligned
low address bits and ``scan_out[37:32]``, which the flow connects to the
top's own chains.

Floorplan
---------

The slice is a rectangle 1.5 times taller than wide at 54% utilization,
counted as standard cells and macros over the core. Its core area is the
synthesized cell area plus 20% for scan, the clock tree and repair, plus
the eight macros of 16.72 x 42.0 um (702.2 um2 each), all over 0.54. The
floorplan script computes the outline from the netlist at every run. The
first full synthesis gave 5,298 um2 of cells and a core of 120.96 x
183.60 um, against the plan's 111.8 x 167.7 um.

The history banks stand in a row along the south edge and the decode
tables along the north edge. Every ``fakeram_256x64`` pin lies on one long
side on M4, so within a row two pairs of macros face each other across a
channel of about 10 um, one macro of a pair mirrored. The copy engine
sits next to the banks and each lane next to its two tables. The west pair
is flush with the west edge, and the east edge is left for the pins, which
would be cut off behind a macro flush with that edge.

The slice routes on M1 to M6 and leaves one third of its M6 tracks to the
top, as two horizontal bands of one sixth of the tracks each, one over each
macro row, at the same heights in every slice. With the M6 pitch of
0.064 um the frozen outline (192.24 um high) has 3,003 tracks, so each
band is 501 tracks or 32.064 um high, from 7.616 to 39.680 um and from
152.560 to 184.624 um above the slice's south edge. Each band starts at least one M6 strap pitch in from the
short edge, and the slice's M6 straps run on both sides of it, so the
cells and SRAMs under a band are fed over M5 from both sides. No slice
shape lies on M6 inside a band, and the abstract has no M6 obstruction
there. The bands lie symmetrically, so a slice mirrored north to south
keeps them.

The slice pins are on the east edge, on M4.

========================================================== ======= ===============================
pin group                                                  signals height
========================================================== ======= ===============================
``in_``, ``cmd_``, ``sts_``, ``mbist_``, scan, ``rst_n``   243     inside the north (table) band
``line_``                                                  268     inside the south (history) band
``clk``                                                    1       between the bands
========================================================== ======= ===============================

Over an inner slice, the bands carry the outer slice's buses to the spine:
at most 268 signals in a band of 501 tracks.

The top has two rows of four slices. West slices are placed in R0 and
east slices mirrored (MY), so that every slice's pins face the spine at the
centre. The channels between slices are at most 10 um. The spine is about
60 um wide, which the roughly 1,000 AXI pins at its south end need on M3,
M5 and M7. Its per-slice interface registers stand at the heights of each
slice's pin bands. The die follows from the slice outline: four slice
widths, the spine, two channels and the edge margins across, two slice
heights and a channel up. Top signals route up to M7, and M8 and M9 carry
only power. The AXI ports are on the south edge, APB and ``irq`` on the
west edge, the TAP and scan ports on the north edge, and ``clk`` and
``rst_n`` at the south end of the spine.

Port budgets
------------

============================ ======================= ===============================
interface                    outside the block       inside the block
============================ ======================= ===============================
AXI inputs                   530 ps                  646 ps less uncertainty and setup
AXI outputs                  590 ps                  586 ps less uncertainty
APB, ``irq``                 4.0 ns of 10 ns         6.0 ns
slice ports (slice view)     70%, 823 ps             30%, 353 ps
============================ ======================= ===============================

Every AXI output comes from a register and every AXI input goes into one.
Slice outputs are timed against 30 fF, the load of an outer slice's
170 um of M6 to the spine, and slice inputs against the top's BUFx4
driver. Every top port is timed against a BUFx4 driver and 10 fF.

Clock tree
----------

The ``clk`` pin is at the south end of the spine. The top's tree runs a
trunk up the spine and branches at each row to the slices' clock pins and
to the spine's flops. The slices are identical, so their insertion delays
match, and the top delays its own port registers by the same amount. Skew
is held to 80 ps within a slice over all sinks, SRAM clock pins included,
and to 100 ps across the engine, measured by flat timing. ``pclk`` and
``tck`` clock only the top's APB and TAP logic.

Power grid and IR drop
----------------------

Supply enters from the package's bump array at 50 um pitch over the whole
engine, VDD and VSS alternating, into M8 and M9. The sign-off feed points
are the M9 strap points under each 16 um bump pad, not the whole strap.

The power virus is the ``virus`` run of the bench. Each slice decodes a
stream of 48 KiB that alternates literal runs of 3 to 5 bytes with
matches of 9 to 11 bytes, at offsets of 1 to 7 (overlapping) and of 65 to
8,192 (read from the history banks) in turn. This gives about four output
bytes a decode step, so each slice takes its eighth of the write path's
32 bytes a cycle while its lanes decode in nearly every cycle. The
literals are 0x55 and 0xaa, two to one, whose frequencies (341 and 171)
differ in eight of the ten bits at the multiplier input.

Power is averaged over the window in which every slice is past its table
build and none has finished. The bench finds it from the write channel:
a stream's first output byte needs its tables, so the window runs from
the latest first write beat of the eight streams to the earliest last
one, and the bench prints its bounds (``virus_from_ns``, ``virus_to_ns``)
and its length in cycles. A stream's last line can wait a few cycles for
the write master, and those cycles fall inside the window. In run 09 the
window is 11,660 cycles (13,712 ns), 85% of the run from the first read
to the last write response, and the bench fails when it is under three
quarters.

Every SRAM counts 1.2 mW in every cycle, whatever its accesses. The SRAM
Liberty carries power tables of its own (1.345 pJ a clock edge), so the
flow and the sign-off use a copy without its power and leakage tables,
with timing unchanged, named as the macro's typical view only. That view
keeps the 10% derate for a typical-only view.

The activity in the window is measured on the RTL by a monitor in each
slice (``make virus-activity``). ``make mix-activity`` gives the same
figures for the reference mix over its throughput window, which holds
its start-up and table builds, and its engine output is the throughput
figure of run 02, which this run repeats. The table gives the mean of
the eight slices in run 09 and their range. Accesses and steps are
counted a cycle, toggles a bit and cycle, with the multiplier's inputs
taken as the 10-bit frequency and state bits 31:9.

================================= ====================== ======================
figure, each slice unless stated  virus                  mix
================================= ====================== ======================
engine output, bytes a cycle      31.90                  25.37
history bank accesses, each bank  0.227 (0.224 to 0.231) 0.181 (0.163 to 0.195)
literal table reads, each lane    0.571 (0.565 to 0.573) 0.586 (0.555 to 0.650)
token table reads, each lane      0.428 (0.423 to 0.430) 0.279 (0.258 to 0.297)
lane steps                        0.999 (0.989 to 1.000) 0.777 (0.729 to 0.858)
multiplier frequency toggles      0.330 (0.325 to 0.338) 0.165 (0.151 to 0.189)
multiplier state toggles          0.443 (0.439 to 0.446) 0.346 (0.323 to 0.384)
copy engine bytes a cycle         3.99 (3.97 to 4.00)    3.17 (2.88 to 3.42)
literal bytes a cycle             1.14 (1.13 to 1.14)    1.08 (1.02 to 1.21)
================================= ====================== ======================

Where the virus stays short of an access to every SRAM and a new product
in every multiplier in every cycle, the architecture sets the bound:

- The write master carries a beat every other cycle, 32 bytes a cycle
  for the eight slices, so a slice writes 4 bytes a cycle in the steady
  state. More output a step stalls the lanes instead, and the copy
  engine runs at half its eight bytes a cycle.
- The history banks are interleaved by word. A completed line writes
  one word to each bank, one line every eight cycles at 4 bytes a cycle,
  and a copy reads one word a cycle from the four banks in turn, with
  one extra read at the start of a match. Only matches at offsets above
  64 read the banks, because nearer sources are in the recent-output
  window or the previous word. With half of its matches there, the virus
  gives each bank 0.227 accesses a cycle. A copy at the full eight bytes
  a cycle from the banks alone would give each bank about half of the
  cycles.
- A lane reads only the table of the step's alphabet, so its two tables
  share one read a cycle, and the tables are written only while they are
  built. The split follows the symbol mix, three token symbols (the token
  byte and two offset bytes) against four literals a sequence.
- A multiplier takes a new state and frequency at every step, and the
  lanes step in 98.9% to 100% of the window. The toggles a bit are those
  of the data: random states give about one half, and the frequency
  input toggles only where consecutive symbols of a lane differ in
  frequency.

On the routed layouts of run 08 the power check gives 22.86 mW for a
slice over this window, against 20.51 mW over the whole run before, and
11.37 mW for the top's own logic. With each slice counted at its own
run's figure, the engine takes 194.2 mW (run 09).

Every IR percentage in this document is a share of the typical corner's
0.7 V supply, because the virus run's power is computed at that corner.
The limit is 3% per rail at 1.25 times the virus power. Static drop is
linear in current, so this is 2.4% at the virus power itself. It is shared
out between the levels, because their drops add. Each level's sign-off
check runs at the virus power and applies its share divided by 1.25.

======= ================= ================== ============================
level   share at 1.25 x   check at 1 x       grid
======= ================= ================== ============================
slice   0.6%              0.48%              M1 and M2 rails, M5 straps
                                             (0.312 um over the logic,
                                             0.6 um where they cross a
                                             band, 0.504 um over the
                                             SRAMs), M6 straps outside
                                             the bands, supply pins on M6
top     1.8%              1.44%              M7 straps on the slices' M6
                                             straps, M8 and M9 under the
                                             bumps (M8 denser from the
                                             south edge to the first
                                             bump row); in the spine, M1
                                             and M2 rails, 0.408 um M5
                                             straps and M6 straps, which
                                             stop at the slices
======= ================= ================== ============================

Run 08 meets both: the slice's check read 0.223% (1.56 mV on VDD) and the
top's 1.21% (8.47 mV on VDD), at the virus power, the typical corner and
0.7 V.

Analyses
~~~~~~~~

Three analyses judge the grid. The sign-off's check takes the slice alone,
fed over its M6 pins, and the top alone, with each slice as its abstract
and fed at the bumps. The flat analysis (``make top-flat-ir``) puts every
slice's cells and grid into the top's layout, feeds it at the bumps and
judges the whole 3% at 1.25 times the virus power. All three take the
power of each instance from the sign-off's power check of the virus run
at the typical corner, the supply of 0.7 V, the same feed points and the
same resistances: for each layer the platform's wire resistance times the
layer's width (in ohm a square, M1 1.268, M2 0.832, M3 0.654, M4 0.487, M5
0.463, M6 0.380, M7 0.401), M8 and M9 as M7, and the platform's via
resistance for each cut (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, 6.3 on V8). OpenROAD solves all three.

They differ in where a slice draws its current. The top's check counts
each slice at the 20.51 mW of the slice's own run and draws all of it at
the middle of each of the slice's 23 M6 supply pins of a rail. Each pin
takes about 1.3 mA there, from the M7 strap that crosses the slice's
centre line and along the pin from the straps beside it. In the flat
analysis each cell draws its own current where it stands, so the current
spreads over every M7 strap above the slice. The top's check therefore
reads more than the flat analysis, although the flat analysis adds the
slices' own grids.

The figures below are at the virus power, on run 08's layout and power
tables (run 10). The top alone, solved again with the flat analysis's
resistances and feed points, agrees with the top's check to 0.05 mV at
every pin of VSS, so the resistances, M8 and M9, the supply and the corner
are the same in both. On VDD it reads up to 0.46 mV less at the slices and
0.1 mV less in the median. The feed points are the same, and the cause of
this rest is not found.

================================================ ============== ==============
analysis, at 1 x the virus power                 VDD            VSS
================================================ ============== ==============
top's sign-off check, slices as abstracts        8.47 mV, 1.21% 8.37 mV, 1.20%
top alone, flat analysis's figures               8.27 mV, 1.18% 8.37 mV, 1.20%
flat, slices' cells and grids in place           4.63 mV, 0.66% 5.01 mV, 0.72%
================================================ ============== ==============

Run 08's flat analysis ran in the router's own solver. That solver draws
each SRAM's current at fewer points of its supply pins than OpenROAD does,
and read the SRAM pins up to 1.2 mV higher at the virus power, so its
flat figures (1.047% on VDD and 1.056% on VSS at 1.25 times) stood above
the sign-off's model. With the top alone it spreads each slice's current
along its pins and reads 4.09 mV on VDD. The flat analysis now runs in
OpenROAD, as the checks do, and on run 08's layout reads 0.826% on VDD
and 0.895% on VSS at 1.25 times the virus power (run 10).

On the virus window of run 09 the power rises to 22.86 mW a slice and
194.2 mW for the engine (run 12). The slice's check then reads 0.23% on
VDD and 0.22% on VSS, the top's 1.35% and 1.34%, both at the virus power,
and the flat analysis 0.996% and 1.071% at 1.25 times (242.8 mW). On
the current build (run 18, commit a311d8f) the slice draws 22.97 mW
and the engine 195.2 mW; the slice's check reads 0.146% on VDD and
0.152% on VSS, the top's 1.33% and 1.32%, and the flat analysis 0.711%
and 0.833% at 1.25 times (244.0 mW). Each run record gives its own
build's figures.

Drop maps
~~~~~~~~~

The flat analysis draws both rails (``build/top/flat_ir.png``), each 2 um
square at its worst instance pin. The colours run from zero to the worst
drop of the two rails, or to a given drop where maps before and after a
change must share one scale. The limit is marked on the colour bar, or
stated under it where it lies above the scale. The title names the power
tables that the map used.

Hot spots
~~~~~~~~~

A hot spot is a 10 um square, on a grid from the die's origin, whose worst
instance pin on a rail drops at least twice the median pin of the same
rail and level. The levels are the slices' cells and the top's own cells,
because their medians differ. Touching squares form one hot spot. Under the
regular bump array nine pins in ten lie below 1.5 times the median on every
rail and level, and about one in a thousand of the slices' pins above twice
it (run 10), so a square at twice the median has a local cause that added
straps, vias or spread cells can reach.
``make top-flat-ir`` lists them in ``build/top/flat_ir_spots.tsv``, with
the power of what lies under each, and outlines them on the map.

Each place where squares came near the bar has its own measure in the
flow scripts:

- Under a reserved band the slice's cells and SRAMs draw their current
  over M5 from the M6 straps on either side, up to 16 um away. In the
  slice, the SRAM grid's M5 straps are 0.504 um wide, and every core M5
  strap that crosses a band is 0.6 um wide over its whole length, except
  within 4 um of the core's sides, where the pins are (M5 allows only
  rectangles, so a strap cannot be wide in the band alone). The straps
  over the logic between the SRAM rows are 0.312 um wide.
- The spine keeps M6 free at the bands' heights too, so its cells there
  are fed over M5: the spine's M5 straps are 0.408 um wide, with the rail
  vias held to three columns.
- The outer slices' history SRAMs lie at the die's west and east edges,
  beyond the outer bump columns: two VDD and VSS pairs of M9 straps run
  along each of those edges and join M8 at every crossing.
- Below the first bump row the die's south edge is fed from the north
  alone, and where the spine's south end meets ``u_slice1`` it lies midway
  between two VDD bumps of that row. From the core's south edge to just
  past the first bump row the M8 straps are 1.8 um wide at a 6 um pitch,
  0.3 of the height for each rail against 0.16 above, within M8's maximum
  width of 2 um; the 10 um pattern above starts 2 um clear of them. M8
  carries no signal.
- The slice's clock root and branch buffers (those that drive other
  buffers) that land in a reserved band move just outside it, under the M6
  straps on the nearer side, and the tree stage fails if one lies in a
  band after legalization or repair. They drive a few buffers over long
  wires, so a few micrometres more wire costs them little; leaf buffers
  stay by their registers.

The grid is denser only where a square stood near the bar. Wider and
denser M8 and M9 over the whole die lower every pin, the medians with
them, so that more squares stand at twice the median.

Two rules of the deck shape the slice grid's via pads onto the SRAMs' M4
supply strips. A pad lies inside its strip at 72 nm high, an odd multiple
of M4's 24 nm minimum width, so that it is a legal
shape whether or not the memory's metal is drawn under it. Over the SRAMs
turned with their pins to the east the grid's straps are mirrored, so
that no pad reaches the end of a strip beside the pins. Beside the pins
on the slice's east edge its route stage keeps the slice's own M4 wires
0.3 um off the edge, and the abstract's M4 obstructions stop 0.3 um from
the edge there, so that the top's wires at the pins see no false
obstruction.

On run 18's map (the build of commit a311d8f) no square stands at twice
the median of its rail and level. The highest stand at 1.86 times on VDD
(the slices: ``u_slice3``'s history bank 0 at the die's south-east
corner) and 1.93 times on VSS (the slices: an SRAM clock buffer of
``u_slice6`` at the die's north edge); no square of the top's cells
reaches 1.8 times. Run 18's record
gives run 17's three hot spots before and after the M8 strip, on one
scale (``doc/images/hot_spots_run18``).

Testbench memory model
----------------------

The top-level testbench serves reads with a latency of 40 ``clk`` cycles
from the AR handshake to the first beat, one beat a cycle, bursts in the
order of their requests, and answers each write burst 20 cycles after its
last beat. Runs with random latency add 0 to 60 cycles and random gaps.
The throughput figure counts every cycle from the first AR handshake to
the last write response.
