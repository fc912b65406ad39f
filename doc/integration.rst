Tanager-DCMP integration notes
==============================

Tanager-DCMP is delivered as one hard block, ``dcmp_top``, built in ASAP7.
It holds eight placed copies of the hardened slice ``dcmp_slice`` in two
rows of four, with the shared logic on a north-south spine at the centre.
The SoC connects it through an AXI4 read master and an AXI4 write master
on the core clock, an APB slave with a level interrupt, an IEEE 1149.1
test access port and 38 scan chains. Every port and register is given in
the Tanager-DCMP interface, and the design in the Tanager-DCMP
specification. The figures below come from run 18, the build of commit
a311d8f, whose layout and sign-off runs the hand-off files are collected
from (151 files).

.. image:: images/run_18/top_overview.png
   :width: 600
   :alt: routed top without its power grid, eight slices around the spine, the buses crossing the inner slices

The picture shows the routed top of run 18 without its M8 and M9 grid and
fill (``make top-overview``). The spine's wiring runs north to south at the
centre, and the outer slices' buses cross the inner slices at the heights
of the reserved bands.

Instantiating the engine
------------------------

The engine is placed as the hard macro ``dcmp_top`` (``CLASS BLOCK``,
599.67 x 404.19 um) from its LEF abstract, timed by its Liberty model at
each corner and streamed in from its GDS, in which the eight slices are
already merged. Its 1,134 signal pins lie on M3 to M7 at the die edges,
and the M9 straps are the pins of VDD and VSS. The block's own grid on M8
and M9 covers its whole area, so the chip routes no signal across it. Its
netlist instantiates the slices as ``u_slice0`` to ``u_slice7`` of module
``dcmp_slice``, which comes with its own abstract, models and GDS for
flat analysis.

Each SRAM (``fakeram_256x64``, 64 in all) is an empty cell of that name in
both GDS files, because the PDK has no layout for it. The chip's
stream-out must put the memory's layout into each such cell.

The Liberty models are written from the routed top, with the slices by
their own models, in one session a corner, so that each corner has its own
clock-to-output. They are written without a driving cell on the inputs, so
the chip's own driver counts once. The timing model leaves out path
exceptions that name ``-through`` or ``-to`` points, so it can be tighter
than the block's sign-off. The ten bits of ``axi_rd_arburst``,
``axi_rd_arsize``, ``axi_wr_awburst`` and ``axi_wr_awsize`` are constant
and carry no arc, as are ``axi_rd_arlen[7:2]``, ``axi_wr_awlen[7:1]``,
``axi_rd_araddr[4:0]`` and ``axi_wr_awaddr[6:0]``, which are tied to 0.

============ ==================== ========= ===================================
model        library              supply    ``clk`` to ``axi_rd_arvalid`` rise
============ ==================== ========= ===================================
slow (SS)    ``dcmp_top_slow``    0.63 V    715 ps
typical (TT) ``dcmp_top_typical`` 0.70 V    505 ps
fast (FF)    ``dcmp_top_fast``    0.77 V    385 ps
============ ==================== ========= ===================================

The figures are the first rising arc of each model at an ideal clock edge
and 10 fF (run 18). The arcs hold the block's own clock insertion, a mean
arrival of 536 ps at the top's port registers at SS (run 18).

Clocks and resets
-----------------

========== ========================================== ===========
clock      period                                     reset
========== ========================================== ===========
``clk``    1.176 ns (850 MHz)                         ``rst_n``
``pclk``   10 ns (100 MHz), asynchronous to ``clk``   ``presetn``
``tck``    20 ns or longer (at most 50 MHz),          ``trst_n``
           asynchronous
========== ========================================== ===========

Paths between the three clocks stay inside the block and are bounded
there, so the SoC's constraints need no relation between them. Functional
flops use synchronous resets, so ``clk`` and ``pclk`` must run while their
resets are asserted.

Every reset is active low. ``rst_n`` is the AXI ARESETn and must be shared
with the fabric on the other side of both AXI ports. ``rst_n`` and
``presetn`` are asserted asynchronously and released through synchronizers
in the top. At power-up both must be asserted together for at least four
``pclk`` cycles, so that both queues start empty. Either one alone empties
both queues. ``rst_n`` also ends the streams in progress without a
completion entry, and while ``presetn`` holds the completion queue the
entries of streams that end are dropped. ``PUSH`` and ``POP`` answer
PSLVERR until about 110 ns after the later reset ends, and ``STATUS`` bit
17 is low from then on. What each reset alone does is given in the
Tanager-DCMP specification, section Clocks, modes and resets.

``trst_n`` resets the TAP and the MBIST request directly, without a
release synchronizer and without a ``tck`` edge. TMS must be high while
``trst_n`` rises, and the first ``tck`` edge after that is acted on.
``scan_en`` must be held at 0 in functional operation.

Port budgets
------------

The budgets below are the delays outside the block, counted from the mean
arrival of the clock at the block's registers, with a minimum of 0 for
every port. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output sees 10 fF. Setup is timed with 35 ps uncertainty and hold with
8 ps, with 5% OCV. The constraints read the sign-off command's SDC helper
(``sdc.tcl``), which defines ``at_mean_arrival``.

====================================== ========== ========== =======
ports                                  clock      functional shift
====================================== ========== ========== =======
``axi_*`` inputs                       ``clk``    530 ps     2.0 ns
``axi_*`` outputs                      ``clk``    590 ps     2.0 ns
``apb_*`` inputs and outputs, ``irq``  ``pclk``   4.0 ns     2.0 ns
``tms``, ``tdi``, ``tdo``              ``tck``    5.0 ns     2.0 ns
scan chains 0 to 35                    ``clk``    294 ps     2.5 ns
scan chain 36                          ``pclk``   2.5 ns     2.5 ns
scan chain 37                          ``tck``    5.0 ns     2.5 ns
``scan_en``                            ``clk``    294 ps     2.5 ns
====================================== ========== ========== =======

In shift every clock runs at 10 ns from the tester. The scan ports take a
quarter of their clock's period in both modes. The resets are bounded
inside the block by a maximum delay of 1,176 ps from the port (10 ns in
shift) and have no hold relation to any clock.

Every AXI output that is not tied comes from a register and every AXI
input goes into one, so no path runs through the block from an input to
an output.

Floorplan and pins
------------------

The AXI ports are on the south edge, APB and ``irq`` on the west edge, and
the TAP and scan ports on the north edge. ``clk`` and ``rst_n`` enter at the
south end of the spine. The die follows from the slice outline, as given in
the Tanager-DCMP specification, section Floorplan. Top signals route up to
M7, and M8 and M9 carry only power.

Bump pattern and feed points
----------------------------

Supply enters from the package's bump array at 50 um pitch over the whole
block, VDD and VSS alternating in both directions, into straps on M8
(horizontal) and M9 (vertical). The array has 12 columns and 8 rows,
centred on the die with every 16 um pad inside it, so the bump centres lie
at x = 24.835 + 50 *i* um and y = 27.095 + 50 *j* um from the block's
origin. A bump is VDD where *i* + *j* is even and VSS where it is odd,
48 bumps on each rail.

Under each bump column run four M9 straps, 1.6 um wide at a pitch of 4 um,
two of each rail. The M8 straps are 1.6 um wide, VDD and VSS in turn
every 5 um, except from the south edge to just past the first bump row
(up to 30.98 um from the block's origin), where they are 1.8 um wide
every 3 um. The sign-off feed points are the M9 strap points under
each pad, eight a bump (two straps, four points 4 um apart on each), 384
a rail. They are listed in ``bumps_VDD.csv`` and ``bumps_VSS.csv``, one
point a line (x and y in um, size in um and supply voltage), in the form
that the power grid analysis reads as voltage sources. The chip's bumps must land on these
straps, since a feed over the whole strap length reads a smaller drop than
the block was signed off with.

The static IR limit is 3% per rail at 1.25 times the power-virus power, of
which the top takes 1.8% and each slice 0.6%. The sign-off command judges
each level at the virus power itself, where the shares are 1.44% and
0.48%.

=================================== ============ ============ ========
figure (run 18, TT, 0.70 V)         VDD          VSS          limit
=================================== ============ ============ ========
slice's own grid, virus power       0.15%        0.15%        0.48%
top, slices as macros, virus power  1.33%        1.32%        1.44%
flat, slice grids in place, 1.25 x  0.711%       0.833%       3.0%
=================================== ============ ============ ========

Every SRAM counts 1.2 mW in every cycle. The virus power is 195.2 mW for
the block (run 18), over the window in which all eight slices decode, and
the flat analysis runs at 244.0 mW.

Reserved tracks
---------------

Each slice leaves one third of its M6 tracks to the top, as two horizontal
bands of 501 tracks (32.064 um) in the frozen outline, one over each macro
row, at the same heights in every slice: from 7.616 to 39.680 um and from
152.560 to 184.624 um above the slice's south edge. No slice shape lies
on M6 inside a band, and the slice's abstract has no M6 obstruction there.
Over an inner slice the top routes the outer slice's buses to the spine
in these bands: the ``in_``, ``cmd_``, ``sts_``, ``mbist_``, scan and
``rst_n`` pins (243 signals) in the north band and the ``line_`` pins
(268) in the south band. The bands lie inside the block, so they are
given here for flat analysis only, and leave no track to the chip.

Software sequence
-----------------

#. Write the staging registers ``SRC_LO`` to ``TAG`` (0x010 to 0x028). The
   source and destination must be 128-byte aligned and the input length a
   multiple of 16, or the stream ends with code 13 and no AXI transfer.
   The staging registers keep their values after a push.
#. Write any value to ``PUSH`` (0x02C). A push to a full queue (``STATUS``
   bits 3:0 at 8) answers PSLVERR and changes nothing.
#. Set ``CTRL`` bit 0 to enable ``irq``, which is high while the bit is set
   and the completion queue holds an entry. It falls by the third ``pclk``
   edge after a reset is asserted.
#. On ``irq``, read ``POP`` (0x030) for the tag (bits 15:0), the code (bits
   19:16) and valid (bit 31), then ``POP_BYTES`` (0x034) for the bytes
   written. Repeat while ``STATUS`` bits 7:4 (completion queue level) are
   not 0. ``POP`` on an empty queue returns 0, answers PSLVERR and leaves
   ``POP_BYTES`` unchanged.

``PUSH`` and ``POP`` also answer PSLVERR while either reset is in progress
and until the queues are live again. The APB side sees ``rst_n`` two
``pclk`` edges after it falls, so a ``PUSH`` or ``POP`` that acts before
then completes normally, and a descriptor pushed then is lost with the
queue. An access that starts in the two ``pclk`` cycles after ``presetn``
rises waits with ``apb_pready`` low and then completes. When entries post,
their order and the end codes are given in the Tanager-DCMP interface,
section Descriptor and completion.

Memory test
-----------

MBIST runs March C- on all 64 SRAMs at once, at speed on ``clk``, and is
controlled through the TAP. The engine must be idle, with no busy slice,
no waiting descriptor and no transfer still draining, or the request is
refused. ``STATUS`` bit 16 (MBIST active) can also be read over APB.

#. Load instruction MBIST_CTRL (0x8) and update its data register with 1.
#. Load MBIST_STAT (0x9) and shift it until bit 0 (done) is set. Bit 2
   shows a refused request. A run takes 2,560 ``clk`` cycles.
#. Read bit 1 (any fail) and bits 10:3 (fail per slice).
#. Update MBIST_CTRL with 0 to withdraw the request, which clears the
   status and lets dispatch resume.

The test leaves zeros in every SRAM, and the next stream builds its tables
again. Test-Logic-Reset, entered by ``trst_n`` or by TMS, also withdraws
the request. The IDCODE is 0x0DC0_0001.

Scan
----

The block has 38 chains behind ``scan_in[37:0]`` and ``scan_out[37:0]``,
with ``scan_en`` held at 1 in shift. Each chain stays within one clock, so
no lockup latch is needed.

``scan_en`` may change only while every clock is low and stopped, and at
least 9.408 ns (eight core periods) must pass before the next rising edge
of any clock. The functional constraints give the paths from ``scan_en``
those eight periods and keep their hold check at the launch edge, so a
tester that switches ``scan_en`` closer to a clock edge is outside what the
timing covers. The scan shift simulations assert this protocol on their own
stimulus, with one capture cycle between two such changes ahead of the
flush; with the wait cut to 4 ns the assertion fails the run.

========== ========== =======================================
chains     clock      flops
========== ========== =======================================
0 to 31    ``clk``    slice *s* owns chains 4\ *s* to 4\ *s*\ +3
32 to 35   ``clk``    the top's core flops
36         ``pclk``   the top's APB flops
37         ``tck``    the top's TAP flops
========== ========== =======================================

The TAP's state and instruction registers, the MBIST request register and
the four reset synchronizers have asynchronous resets and stay out of the
chains. So does the TAP's ``tdo`` register, which is clocked on the falling
edge of ``tck``. The top's flops are stitched by their place after a first
global placement, and the chains of one clock differ by one flop at most:
2,784 or 2,785 flops in chains 32 to 35, 1,430 in chain 36 and 40 in chain
37. No chain ends on a synchronizer stage.

Hand-off files
--------------

``make handoff`` collects the files below into ``build/handoff`` from the
build and the sign-off runs that ``make signoff`` leaves, one folder a
level (``dcmp_slice/`` and ``dcmp_top/``). It checks that every file
exists before it copies any, and fails on a missing one. A file that the
sign-off run read (GDS, abstracts, models) must also be the one that it
signed off, by its SHA-256. ``manifest.tsv`` gives each file's SHA-256,
size and source with the commit and both verdicts, and ``SHA256SUMS``
checks the copies with ``sha256sum -c``. ``SIGNOFF_DIR`` names another
sign-off folder than ``build/signoff``.

=========================================== ============================== ==========================================
file in a level's folder                    source                         content
=========================================== ============================== ==========================================
``gds/LEVEL.gds``                           ``build/LEVEL/final.gds``      layout; the top with the slices merged
``lef/LEVEL.lef``                           ``make slice-views``,          abstract; the slice's keeps its reserved
                                            ``make top-views``             bands free of M6
``lib/LEVEL.slow.lib``, ``.typical.lib``,   ``make slice-views``,          timing model per corner
``.fast.lib``                               ``make top-views``
``netlist/LEVEL.v``                         routed netlist                 without fill and taps
``spef/LEVEL.SS.spef``, ``.TT``, ``.FF``    sign-off ``parasitics/``       parasitics as the sign-off extracted them
``sdc/LEVEL.MODE.CORNER.sdc``               sign-off ``timing/``           constraints as the sign-off read them,
                                                                           for ``func`` and ``shift`` at each corner
``timing/MODE/CORNER/*.rpt``                sign-off ``timing/``           setup, hold, period, pulse width, skew,
                                                                           slew, capacitance and fanout
``ir/VDD.log``, ``ir/VSS.log``              sign-off ``ir/``               static IR report at the virus power
``ir/VDD.voltage.csv``, ``VSS``             sign-off ``ir/``               voltage at every supply pin (the map)
``power/instances.tsv``                     sign-off ``power/``            power of every instance on the virus run
``activity/activity.tcl``                   sign-off ``activity/``         toggle rate and duty of every pin
``activity/run.log``                        sign-off ``activity/``         the virus run with its window
``signoff/report.json``                     sign-off report                verdict, power and IR figures, slacks
``flat_ir/`` (top only)                     ``make top-flat-ir``           flat IR at 1.25 times: report, log, map,
                                                                           voltages and feed points per rail
``bumps/bumps_VDD.csv``, ``VSS`` (top)      ``make top-pdn``               sign-off feed points
=========================================== ============================== ==========================================

The SDC sources are ``constraints/dcmp_top.func.sdc`` and
``dcmp_top.shift.sdc``, which both read ``dcmp_top.scan.sdc``, and the
slice's ``dcmp_slice.func.sdc`` and ``dcmp_slice.shift.sdc``. They read
the sign-off command's SDC helper, which places each port delay at the
mean clock arrival of the registers by a reference pin. The collected SDC
files are those constraints as written out at each corner, with the
reference pins resolved, so they need no helper. ASAP7 has one set of
extraction rules, so the three SPEF files of a level are the same.

The virus run's window is 2,019.4 to 15,731.6 ns (11,660 cycles, run 18),
in which every slice is past its table build and none has finished, and
the activity and power of both levels cover exactly that window. The sign-off run
keeps the activity as a toggle rate and duty for every pin of the routed
netlist, which the power analysis reads, and writes no VCD or SAIF file.

Estimates
---------

The SRAM has a typical Liberty view only. Sign-off times it at SS and FF
from that view with a 10% derate, so every figure that rests on an SRAM
arc is an estimate: the slack of paths into and out of the SRAMs at every
corner, the slice's slow and fast models where their arcs pass an SRAM,
and the top's models, which hold the slices' models. The top's own
sign-off times the slices by their models, which are abstracts, so its
slacks are estimates too, and flat timing with every slice's wires checks
them (run 18: setup +37.7 ps at SS, hold +37.8 ps at SS and +12.4 ps at
FF, skew through the hierarchy 73.4 ps). Flat timing takes the mean clock
arrival over every register, the slices' included, which at FF lies
after the mean of the top's own registers that the top's sign-off uses,
so the top's hold repair allows 25 ps more at the AXI outputs.

The SRAMs carry no power, and each counts 1.2 mW in every cycle. The
power on the virus run (slice 23.0 mW, block 195.2 mW, run 18) and every
IR figure above rest on that count and are estimates.

Open items
----------

From one ``make signoff`` of a clean checkout of commit a311d8f (run 18)
both levels give SIGNOFF PASS. ``signoff run --release`` was not run on
this build (release 1.1, run 16, passed it). ``signoff/pending`` holds no
row. Each slice grid's via pads onto the SRAMs' M4 supply strips lie
inside their strips at 72 nm high, a legal M4 shape whether or not the
memory's metal is drawn under it, so the chip's DRC of the slice GDS
against SRAM abstracts sees legal pads. No 10 um square of the flat drop
map stands at twice the median of its rail and level (the highest at
1.86 times on VDD and 1.93 times on VSS, both the slices').

What stays open or weak:

- ``drc`` judges draws of each die's 10 um windows: four draws on run 18's
  build (the default and ``--seed`` 1 to 3) covered 131 of the slice's 260
  windows and 1,103 of the top's 2,460, with no marker beyond the kit's
  stock rules. The rest has not been through the deck.
- FF hold margins are thin: +12.1 ps in the slice, +14.3 ps at the top,
  +12.4 ps in the flat timing.
- SRAM timing and power rest on a typical-only model, so the slice's worst
  setup path (from an SRAM) and every power and IR figure are estimates.
