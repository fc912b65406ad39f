Reference model
===============

The reference model encodes and decodes the compressed stream defined in
the Tanager-DCMP specification (Stream format). It is written in Python 3
with the standard library only and lives in ``model/``. The package
``dcmp`` holds the LZ parser and block cutter (``lz.py``), the rANS stream
encoder (``stream.py``), the decoder (``decoder.py``) and the builders of
test streams (``cases.py``). The decoder shares no code with the encoder.
It follows the slice step by step: the lanes advance in lockstep, words are
requested by the level rule, block headers are taken at their place in
lane 0, and every end code from 1 to 10 is checked. It also asserts that
each lane holds 32 to 48 bytes at the start of every step. The testbench
scoreboard is built from its output, and every stream that the generator
writes is decoded by it before the files are written.

.. code-block:: sh

   python3 -m unittest discover -s model    # unit tests, a few seconds
   python3 model/gen_cases.py               # writes tests/cases, about 10 s

The generator is deterministic, so a second run reproduces every file byte
for byte. It prints one line per case set and exits with an error when a
stream does not decode to its expected code or the mix misses one of its
properties. ``--lanes`` selects the lane count the streams are encoded for
(2, as built).

Encoding
--------

``encode(data, lanes)`` parses the data greedily with a hash chain over
the 8 KiB window (matches of 4 to 64 bytes), cuts the sequences into
blocks and codes them. ``encode_blocks(blocks, length, lanes)`` codes an
explicit list of blocks, so a test stream can force its shape, such as an
overlapping match, a given offset, a block at the token cap or a single
fault. A block takes whole sequences and closes when the next sequence
would not fit into 64 token bytes. A literal run longer than 4096 bytes
(16079 for the incompressible stream) is cut into literal-only sequences,
each closing its block. Frequencies are scaled to 512 with at least 1 for
every symbol that occurs.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading
below. The RTL must take the same one.

- An initial state is stored little-endian, like every other multi-byte
  field. Only renormalization bytes come most significant first.
- The header of block 0 counts as consumed in step 0 when the level bound
  is checked. Lane 0 holds 28 bytes before step 0 otherwise.
- A symbol takes at most two renormalization bytes. The streams never hold
  an initial state below 2\ :sup:`23`, where more would be needed.
- Bits 7:1 of a block header's byte 3 are not checked.
- An output length of 0 in the stream header ends the stream with code 1.
- Errors are taken in decode order: stream header, tables, the initial
  requests, then per step the block header, the symbols and the token
  parse (structure and offset of each sequence in sequence order, then
  the literal sum), and the requests. A fault of the back end, such as
  code 10 for a last block short of the output length, comes before the
  end checks 6 and 8.

Case files
----------

Each case set ``NAME`` has four files in ``tests/cases/``. ``NAME.in.hex``
and ``NAME.out.hex`` are the input and expected output regions, one
16-byte word a line with byte 0 rightmost, every stream and output area
starting on a 128-byte boundary with zeros between them. An output area is
at least the stream's output limit long. ``NAME.txt`` lists the streams
for the reader. ``NAME.desc.hex`` holds one 256-bit descriptor a line, in
push order:

======= ==========================================================
bits    field
======= ==========================================================
39:0    source offset in the input region
79:40   destination offset in the output region
111:80  input length in bytes
143:112 output limit in bytes
159:144 tag
163:160 expected end code
195:164 expected output bytes (see below)
196     give an AXI read error on the beat that holds word 227:200
197     give an AXI write error on the first write burst
227:200 index of the failing word, counted from the stream's start
======= ==========================================================

For a stream that ends with code 0 the expected output bytes are its
length. For any other code they are the longest prefix of the correct
output that the stream still determines. The model finds it by decoding
past every fault that leaves the rest decodable and stopping where it
cannot. A bad block header stops decoding at that block. A literal sum
error stops at the end of its block. A bad offset or a cut sequence stops
after that sequence's literals, and lost input stops at the first symbol
that needs it. Codes 1, 2, 9 and 13 allow no output. The output of a
read error assumes that no word of the failing beat or after it reaches a
lane. The RTL may write less than this prefix, never more.

Case sets
---------

====== ======= ==============================================================
set    streams contents
====== ======= ==============================================================
mix    16      asset-like data of 16 to 20 KiB each: records copied from
               across the window with small edits, new records, names from a
               vocabulary, short pattern fills and noise
virus  8       about 48 KiB each, literal runs of 3 to 5 bytes (0x55 and 0xaa,
               two to one) and matches of 9 to 11 bytes, at offsets of 1 to 7
               and 65 to 8192 in turn, about 4 output bytes a decode step
errors 32      one fault a stream for codes 1 to 13, two each for codes 1, 3
               and 5, in two groups of eight failing streams that are each
               followed by eight good ones (the bad magic stream has 241 words
               of input, so its reads are outstanding when it fails)
short  8       eight blocks of exactly 64 token symbols, 16 blocks whose symbol
               counts take every value mod 8 (12 with odd token counts), 500
               matches of 4 to 8 bytes at offsets 56 to 128, an input of 157
               words, a stream of 1 byte, matches at offsets 8191 and 8192,
               64 KiB of random bytes without a repeat in literal-only
               blocks, and 241 blocks of 16 or 17 symbols that each end in a
               literal-only sequence without literals (token byte 0)
smoke  8       asset-like data of 1 to 4 KiB
====== ======= ==============================================================

Every fault is made in a good stream. The header faults change a magic
byte, the lane count, a table entry or the output length. The block faults
give a block 65 token symbols, token bytes that end inside an offset, or
one literal more than its runs hold, and the offset faults set a match
offset to 0 or to one byte before the stream start. For code 6 one
renormalization byte is moved by one, so that the symbols stay the same
but a final state does not return to 2\ :sup:`23`. The input length is cut
by a word for code 7 and two words are added for code 8, and for code 9
the output limit is one byte below the output length.

Mix figures
-----------

The generator measures the mix and writes the figures to
``tests/cases/mix.txt``. The cycle estimate of a stream is its decode
steps plus 256 cycles of table building and one for the header, and the
engine runs the 16 streams on eight slices in queue order.

================================= =========================
figure                            LANES = 2
================================= =========================
literal share                     0.342 (0.314 to 0.382)
matches, overlapping              12512, 0.133
offsets by quarter of the window  0.555 0.217 0.140 0.087
decode steps per stream           3819 to 5320, mean 4507
cycles per stream                 4076 to 5577, mean 4764
engine estimate                   28.8 bytes/cycle
================================= =========================

With 40 cycles of read latency and 20 of write response added per stream
the estimate is 28.5 bytes/cycle. The same data coded for one lane gives
about 14.8 bytes/cycle, below the target of 24. The estimates count
neither copy engine stalls nor input gaps. The mix run of the testbench
gives the measured value.
