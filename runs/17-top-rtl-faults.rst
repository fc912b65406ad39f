Five faults of the top's RTL mended, the top laid out again and both levels signed off
======================================================================================

Simulation of the RTL of release 1.1 against the interface and the
specification showed five faults in the top's own logic, two of them
serious. This run mended them, added a test for each to the bench, laid
out the top again (the slice's inputs are unchanged, and its layout is
run 16's) and signed off both levels with one ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` from one build at commit 29d3c6a.

========= =====================================================================
commit    change
========= =====================================================================
6c927c9   top RTL: the five mends below; the sign-off configuration lists the
          25 tied bits as constant outputs, puts ``u_tap.tdo`` under the
          ``trst_n`` crossing, and gives the queue entries' crossings reasons
          that hold through either reset
a04f926   documents and the reference model (no design input): reset edges as
          the APB side sees them, when and in which order entries post, the
          slice port rules, and a back-end fault ahead of the end checks 6
          and 8 in the model
e225d50   top ECO stage: markers inside a slice's outline handled as in the
          route stage
2179e5d   bench: a test for each fault, each failing on the RTL before its
          mend
29d3c6a   top flow: AXI output hold repaired against the flat mean clock
          arrival
========= =====================================================================

The faults and their mends
--------------------------

================================ ========================================== ==========================================
fault                            cause                                      mend
================================ ========================================== ==========================================
queue entries rewritten while    each entry's clock gate ORed the writer's  the entries' gates take no reset term
their writer is in reset         reset into its enable, so all eight
                                 entries loaded the write data at the
                                 reset's first edge, while the reader,
                                 which sees that reset two of its own
                                 edges later, could still pop them
an input length of 0 after an    the read master's eligibility, registered  a start pulse clears the slice's
early end reads 8 words and      a cycle ahead of the grant, still came     eligibility for that cycle; a stop or an
loses the slice                  from the old stream's ``words_left`` in    error that arrives between eligibility
                                 the start cycle, so the grant sized a      and grant takes the slice out of the
                                 burst from 0 words (``arlen`` 3)           grant
MBIST request refused after      ``engine_busy`` reset to 1 and the         it resets to 0, the value it takes one
``rst_n`` alone                  controller judges a set request in its     cycle later
                                 first cycle out of reset
``tdo`` not cleared by           the falling-edge ``tdo`` register had no   ``trst_n`` clears it asynchronously
``trst_n``                       reset
tied AXI bits not tied           the zero bits were loaded into the AR and  they are driven as constants
                                 AW registers, which have no reset
================================ ========================================== ==========================================

The write master picks a slice from eligibility one cycle old too. Its
terms change between the two cycles only by the pick itself (the burst
in progress, the hold-off after a burst, outstanding bursts, lines that
only grow until popped), so it was left as it was.

Each fault has a test that failed on the RTL before the mend (4371764)
and passes after it. The sign-off bench allows twelve runs, so one run is
new and the other tests extend the runs they belong to:

============== ================================================ ================================================
run            test                                             on the RTL before the mend
============== ================================================ ================================================
queue_reset    ``presetn`` alone swept in 0.1 ns steps across   read at 0xFE_0000_0000, the source of a
(new)          a ``pclk`` edge at ten edges of the dispatch     descriptor staged and never pushed (10 of the
               burst (60 points), and ``rst_n`` alone swept     60 points, ``presetn`` 0.1 to 0.4 ns before
               0 to 20.5 ns into a POP in 0.5 ns steps (42      the edge); POPs that returned tag 0 or a stale
               points)                                          tag with code 0
errors         an input length of 0 on every slice after an     a 4-beat read at the new source, and the eight
               early end, then eight good streams               good streams never dispatched
mbist          a request still set through ``rst_n`` alone, in  MBIST_STAT 0x004 (refused) in all three
               three cases                                      cases
jtag           ``tdo`` after ``trst_n`` at power-up and with    ``tdo`` at 1 after ``trst_n``
               ``tck`` stopped in Shift-DR; random register
               values at the start
every run      the tied bits from the first ``clk`` edge of     tied bits at random values (in ``jtag``)
               the power-up reset
============== ================================================ ================================================

On the mended RTL the twelve runs pass in 21.4 s together, and the sign-off
command's ``lock``, ``design``, ``bench`` and ``coverage`` groups pass on
their own. The tests were also run in the four-state simulator as five
separate runs before they were folded into the bench's runs: each printed
BENCH FAIL on the old RTL and BENCH PASS on the mended one, while the
simulator itself exited with 1 in each, as in the existing runs, from the
slices' assertions at the first edges while their reset registers are
unknown. The folded runs were not run there again.

The layouts
-----------

The slice was built first (16:08, ``make THREADS=8 slice``); its inputs
are those of run 16, and it came out the same (42,651 cells, 6,919.1 um2,
the same figures at sign-off). The top was then laid out at commit
6c927c9. Its ECO stage stopped: the hold repair's new wires left one
short on M3 at ``u_slice1``'s east pin strip (269.820, 164.956 um), which
the router did not clear, and extraction refused the layout (RCX-0577).
The route stage's handling of markers inside a slice's outline (another
router call, then keep-outs of 60 nm round each marker with its nets
routed again) moved into ``flow/top/slice_keepouts.tcl`` and now runs
after the ECO stage's route too (e225d50); it cleared the short in one
round.

A first ``make signoff`` of that layout (from 17:12) was stopped. At 17:42
a ``make top-overview`` without ``THREADS=8`` was started in the same
build folder; the thread count is part of every stage's inputs, so it
rebuilt the top from synthesis with four threads while the top's sign-off
run was reading the build. Its results are not used. Before it was
stopped, its flat timing had run on the intact layout and failed:

.. code-block:: text

   flat func fast: hold worst slack -3.3 ps
   flat func fast: FAIL hold misses by 3.3 ps at 136 endpoints
   flat shift fast: FAIL hold misses by 3.3 ps at 136 endpoints

All 136 endpoints were AXI outputs (113 ``axi_wr_wdata``, 9
``axi_wr_wstrb``, 13 ``axi_rd_araddr``, one ``axi_rd_arlen``). Flat timing
takes the mean clock arrival over every register of the block, the
slices' included, and at FF that reference (``u_slice5``'s line register,
310.2 ps) lay 21.3 ps after the reference of the top's own registers
(``u_axi_read.word_address[204]``, 288.9 ps), which is all that the top's
stages and its sign-off see. The top's hold repairs now treat the AXI
outputs as if their minimum output delay were 25 ps lower (29d3c6a); the
committed constraints are unchanged. The top was then built again from
synthesis with eight threads, up to its clock tree, and ``make THREADS=8
signoff SIGNOFF_FLAGS=--record`` ran from 18:30 on that build folder: the
slice and the top's stages up to the clock tree were current and were not
redone, and the top's route, ECO, final, GDS and views stages ran in it.

======================================= =================== ===================
top (flow's extraction, ps)             first layout        this run
======================================= =================== ===================
ECO stage, end: setup SS                +59.0               +79.5
ECO stage, end: hold SS / FF            +39.4 / +16.0       +40.1 / +15.4
hold buffers inserted by the ECO stage  not counted here    4,554
flat timing, hold FF                    -3.3 (136 outputs)  +5.2
flat timing, setup SS                   +32.3               +37.7
======================================= =================== ===================

The route stage left five markers inside the slices' outlines, each
against one of its own keep-outs, which leave before the database is
saved; the ECO stage's router cleared its own marker in one round, and
sign-off's ``routing`` finds none. The top has 72,252 cells and 9,863 um2
of cells (71,956 and 9,872 um2 in run 16).

Result
------

.. code-block:: text

   18:30:19 slice layout
   18:30:20 slice sign-off run, beside the top's layout
   19:02:13 slice: SIGNOFF PASS dcmp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   19:02:13 top sign-off run, beside the own checks
   19:02:14 slice-floorplan-check pass
   19:02:17 slice-band-gds pass
   19:03:58 flat-timing pass
   19:04:00 vt-share pass
   19:04:14 sim-checks pass
   19:04:18 top-scan-sim pass
   19:04:20 mbist-netlist-sim pass
   19:40:06 top: SIGNOFF PASS dcmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   19:52:02 top-flat-ir pass
   19:52:02 make signoff: every step passed

================================== ============================ ============================
figure                             run 16 (release 1.1)         run 17
================================== ============================ ============================
top setup SS / TT / FF             +75.6 / +225.0 / +304.2 ps   +84.3 / +227.2 / +305.0 ps
top hold SS / TT / FF              +45.4 / +28.5 / +18.0 ps     +46.2 / +27.7 / +15.0 ps
top shift setup SS                 +2.76 ns                     +2.83 ns
top skew                           42.4 ps                      43.7 ps
flat setup SS; hold SS / FF        +37.7; +36.4 / +6.4 ps       +37.7; +37.8 / +5.2 ps
flat skew SS / FF                  69.3 / 46.9 ps               83.3 / 58.1 ps
top IR, virus power, VDD / VSS     1.36% / 1.34%                1.36% / 1.34%
flat IR, 1.25 x, VDD / VSS         0.773% / 0.840%              0.784% / 0.841%
hot spots (2 x the median)         2                            3
SLVT share, top                    5.2%                         5.8%
================================== ============================ ============================

The slice's figures are run 16's (setup +43.5 ps SS, hold +12.1 ps FF,
IR 0.146% and 0.152%). The sign-off runs wrote ``runs/signoff.csv``
(``--record``). ``make handoff`` then collected 151 files; its manifest
names commit 29d3c6a "with local changes", which is that file.

Hot spots
---------

Not met. Run 17's flat map (``doc/images/run_17/flat_ir.png``, the
squares in ``doc/images/run_17/flat_ir_spots.tsv``) has three squares at
twice the median or more, all on VDD where the spine's south end meets
``u_slice1``'s east edge, midway between the south row's VDD bumps: H1,
the slice's output buffers under the south band (``output340``), 5.49
mV, 2.03 times; H2 and H3, the top's clock leaves and write-master cells,
5.36 mV at 2.10 times and 5.17 mV at 2.03 times. Run 16 had H1 and H2
there at 2.00 and 2.08 times. No map before and after on one scale was
drawn: run 16's drop tables are not on this machine.

What was not run
----------------

- ``signoff run --release`` and further ``--seed`` DRC draws on this
  build; ``drc`` judged 52 of the slice's 260 windows and 492 of the
  top's 2,460, with no marker.
- The folded bench runs in the four-state simulator (see above).

The CI run (``.ci/run``) passed 10 of 10 steps on clean clones of
2179e5d (873 s) and of the record's commit 58a4ef4 (890 s).
