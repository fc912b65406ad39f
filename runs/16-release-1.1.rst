Release 1.1: the slice's via pads onto the SRAM strips legal on their own, the top signed off
=============================================================================================

Release 1.0 left the top SIGNOFF OPEN on one pending row, M4.W.3 at the
slice grid's via pads onto the SRAMs' M4 supply strips. This run made
those pads legal shapes by themselves, removed the row and its stand-in,
and built release 1.1 with one ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit bbdba1a with an
empty build folder and the locked limits beside it. It then ran
``signoff run --release`` on each level, two further DRC draws
(``--seed``) on each level, and ``make handoff``. The RTL is unchanged
since its freeze (bc33380).

========= =====================================================================
commit    change
========= =====================================================================
d1cd42f   slice grid: each M4 to M5 via onto an SRAM supply strip drawn again
          with its M4 pad 72 nm high inside the strip (96 nm before), the
          same cuts; the grid stage fails if a pad on a strip is not an odd
          multiple of 24 nm high inside its strip; ``make slice-pdn-fault``
bbdba1a   the ``tool:`` row for M4.W.3 and ``make top-drc-sram-pads`` removed
351d51a   ``make path-stages``: setup paths of a built level stage by stage
          (used below to trace the slack lost between runs 13 and 14; no
          design input)
========= =====================================================================

The via pads
------------

Each slice SRAM has 110 M4 supply strips (55 on each rail), 96 nm high at
a pitch of 0.768 um, and the SRAM grid's M5 straps (0.504 um) cross them.
The grid generator drew each crossing as one via with one row of 24 nm V4
cuts and an M4 pad as high as the strip. The kit's deck flags an M4
vertical edge of an even multiple of 24 nm (M4.W.3); merged with the
strip the pad adds no edge, but where the SRAM's metal is not drawn (the
top's GDS, where the SRAM is an empty cell inside the slice) the pad stood
alone, 96 nm high. The grid stage now finds the strips from the SRAM's
pins and draws each via on a strip again with the same cuts and a pad 72
nm high (three times the minimum width) centred in the strip:

============================ =============================== ===============================
                             before (run 14)                 after (this run)
============================ =============================== ===============================
vias onto SRAM strips        7,040 in a slice: 6,600 across  the same vias
                             a whole strap, 440 where a
                             strap meets a strip's end
M4 pad                       504 x 96 nm and 368 x 96 nm,    504 x 72 nm and 368 x 72 nm,
                             as high as the strip            12 nm inside each side of the
                                                             strip
V4 cuts a crossing           8 and 6, 24 x 24 nm, one row    the same cuts in the same places
via resistance (cuts only,   1.48 ohm (8 cuts), 1.97 ohm     the same
11.8 ohm a cut)              (6 cuts)
M4 enclosure of the cuts     36 nm above and below           24 nm above and below (V4.M4.EN.1
                                                             asks 11 nm); 37 nm and 27 nm at
                                                             the ends, as before
============================ =============================== ===============================

The strips are 96 nm high, so one row of cuts was all that the old via
held, and the cut area is unchanged. The pads' x extent is unchanged, so
their distance from the SRAM's pin side (at least 64 nm, checked by the
stage) stays. The stage's new check failed, as it must, on the grid drawn
with the pads as the generator makes them (``make slice-pdn-fault``:
"7040 of 7040 M4 via pads on SRAM supply strips are not an odd multiple
of 24 nm high inside their strip").

With the grid changed, the slice placed differently from run 14 (the
placed components of the final DEF differ), so the slice, its views and
the top are new layouts, not run 14's with other pads.

Result
------

.. code-block:: text

   slice, make signoff:  SIGNOFF PASS dcmp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slice, --release:     SIGNOFF PASS dcmp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top, make signoff:    SIGNOFF PASS dcmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 4806 s
           note: the deck ran on 492 of the die's 2460 windows; --seed draws others
           note: 1065762 markers lie in 17 rules that stock blocks break too, and are not judged
   top, --release:       SIGNOFF PASS dcmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off from one build, and both pass the release
bars, where ``record`` held each run's figures to those that ``make
signoff`` wrote into ``runs/signoff.csv`` (the top's ``--release`` run
took 2 h 15 min, its ``drc`` 8,097 s beside the two ``--seed`` draws). The
top's ``drc`` finds no
marker beyond the kit's stock rules in its 492 windows (1,096 M4.W.3
markers in run 14), and its ``routing`` passes with no marker. ``lock``
compared the locked limits in each whole run.

Progress lines of ``make signoff``:

.. code-block:: text

   17:43:23 slice layout
   17:56:25 slice sign-off run, beside the top's layout
   18:44:42 slice: SIGNOFF PASS dcmp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   18:44:42 top sign-off run, beside the own checks
   18:44:44 slice-floorplan-check pass
   18:44:52 slice-band-gds pass
   18:48:53 flat-timing pass
   18:48:59 vt-share pass
   18:50:23 sim-checks pass
   18:50:53 top-scan-sim pass
   18:51:12 mbist-netlist-sim pass
   20:05:01 top: SIGNOFF PASS dcmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   20:27:53 top-flat-ir pass
   20:27:53 make signoff: every step passed

``make signoff`` took 2 h 45 min (17:43 to 20:28) on this machine's 15
cores. Beside it ran, in other folders or with their own ``--out``: a
layout of run 13's commit for the slack trace below (to 18:01), the CI
run (``.ci/run`` on a clean clone of commit 351d51a, 10 of 10 steps
passed), the slice's two ``--seed`` draws and its ``--release`` run, and
from 20:07 the top's ``--release`` run. The top's two ``--seed`` draws
were started three times: beside the top's sign-off run at 18:43 and
stopped at 18:56, when memory ran down to 1 GB, before they had judged
anything; again at 19:20 and 19:55 with two jobs each, and stopped at
20:36, since at that pace they would have taken over five hours; and a
third time from 20:36 with eight jobs each (see DRC windows). None of
them changed a step of ``make signoff``.

DRC windows
-----------

Each level's ``drc`` checks a draw of its 10 um windows: 52 of the
slice's 260 and 492 of the top's 2,460, favouring windows with more
wires. Two more draws ran on each level of this build (``signoff run
signoff/NAME.toml --only drc --seed N --out
build/signoff_drc_seed_N/NAME``, N = 1 and 2). The windows covered were
counted from the window files of the three draws with
``flow/checks/drc_windows.py``, which keys each window by the centre of
its small shapes:

====== ============ ============ ============ ============================ =========
level  seed 0       seed 1       seed 2       distinct windows, three      markers
       (make                                  draws
       signoff)
====== ============ ============ ============ ============================ =========
slice  52, pass     52, pass     52, pass     118 of 260 (45%)             none
top    492, pass    492, pass    492, pass    927 of 2,460 (38%)           none
====== ============ ============ ============ ============================ =========

No draw found a marker beyond the kit's stock rules (the top's seed 1 and
2 runs: ``drc`` 3 of 3 items, 7,374 s and 7,413 s at eight jobs each,
beside the top's ``--release`` run). The ``--release`` runs draw seed 0
again, the same windows as ``make signoff``. In this build 45% of the
slice's windows and 38% of the top's have been through the deck; the
rest have not.

Layout
------

The slice: 42,651 cells, 6,919 um2 of cells, 54.7% of the core at
sign-off; its router report holds the six markers between the east-edge
pins and the route stage's temporary M4 blockages beside them, as in runs
13 and 14 (not metal; the sign-off's ``routing`` finds no marker). The
reserved bands hold no slice shape: ``make slice-floorplan-check``
(placed DEF: 1,002 of 3,003 M6 tracks, no M6 shape inside), the final
report (``m6_shapes_in_bands 0``), the abstract (1,231 M6 shapes in the
LEF, none inside the bands) and ``make slice-band-gds`` (18,043 M6 shapes
in the GDS, none inside). Seven of the 54 root and branch clock buffers
moved out of the bands, as the tree stage does.

The top: 71,956 cells, 9,872 um2 of cells, against 67,526 cells and
9,471 um2 in run 14; its repair stages inserted 18,472 hold buffers in
all, against 13,453. After its main route the
router left 14 markers inside the slices' outlines, M2 and M3 at the
``line_data`` pins at the inner slices' spine-side edges, where run 14
had two. The route stage handled them as it is written to:
another router call, then 60 nm keep-outs round 15 markers (12 nets
routed again) and round 19 (21 nets); its last report held 3 markers,
each against one of its own keep-outs, which leave before the database is
saved, and the ECO stage's router and the final report count none. The
stage took 32 minutes, 26 of them in the first round's router call.

Timing
------

Sign-off, worst slack in ps unless marked, 5% OCV and the specified
uncertainty; TNS is 0 at every level, mode and corner:

================ ========================== ======================== ========
level and mode   setup SS / TT / FF         hold SS / TT / FF        skew
================ ========================== ======================== ========
slice, func      +43.5 / +152.1 / +187.0    +12.3 / +14.4 / +12.1    24.5 ps
slice, shift     +2.72 / +2.80 / +2.83 ns   as in func
top, func        +75.6 / +225.0 / +304.2    +45.4 / +28.5 / +18.0    42.4 ps
top, shift       +2.76 / +2.84 / +2.88 ns   as in func
flat, func       +37.7 (SS)                 +36.4 (SS) / +6.4 (FF)   69.3 ps SS, 46.9 ps FF
flat, shift      +2.75 ns (SS)              +36.4 (SS) / +6.4 (FF)
================ ========================== ======================== ========

The slice's worst SS setup path now starts at an SRAM
(``g_lane[0].u_lane.u_table_token.u_ram`` to ``product_sum[7]``), whose
timing view is typical only, so that figure is an estimate; the top's is
again the write master's ``axi_wr_wready`` fan-out (to
``axi_wr_wstrb[25]``). Against run 14 the slice's SS setup rose by 1.8 ps
and its SS hold fell from +16.6 to +12.3 ps; the top's SS setup rose by
15.4 ps. The flat timing is ``make flat-timing`` with every slice's wires
(skew through the hierarchy against the 100 ps limit).

Power and IR
------------

IR at the typical corner as a share of 0.7 V, VDD first:

==================================== ========================================
figure                               run 16
==================================== ========================================
slice power on the virus window      22.97 mW
block power (top's run)              195.2 mW
slice IR, own grid, virus power      0.146% / 0.152% (limit 0.48%)
top IR, slices as macros             1.357% / 1.343% (limit 1.44%)
flat IR at 1.25 x, 243.99 mW         0.773% / 0.840% (5.41 / 5.88 mV)
==================================== ========================================

Hot spots
---------

``make top-flat-ir``:

.. code-block:: text

   flat_ir: 413228 instances draw 243.99 mW, 0 have no power in the reports
   PASS VDD worst drop 5.41 mV, 0.773% of 0.70 V at the typical corner, limit 3.0%
   PASS VSS worst drop 5.88 mV, 0.840% of 0.70 V at the typical corner, limit 3.0%

The map holds two hot spots, squares whose worst pin drops at least twice
the median of its rail and level (``doc/images/hot_spots_run16/run16_spots.tsv``):

====== ==== ====== ================ ============ ===================================================
spot   rail level  drop             median       place and worst pin
====== ==== ====== ================ ============ ===================================================
H1     VDD  slice  5.41 mV, 2.00 x  2.703 mV     ``u_slice1`` (125.0, 13.8), east edge under the
                                                 south band: ``output340`` (line buffer 58%, clock
                                                 buffers 13%)
H2     VDD  top    5.27 mV, 2.08 x  2.534 mV     spine (283.8, 25.1), south end:
                                                 ``clkbuf_leaf_43_clk`` (write master 30%, clock
                                                 buffers 22%)
====== ==== ====== ================ ============ ===================================================

The specification's target, no hot spot, is not met in this build. The
two squares touch across ``u_slice1``'s east edge at the spine's south
end, between the south row's VDD bumps (feed points at x = 218.8 to 226.8
and 318.8 to 326.8 um; the VSS bump at 272.8 to 280.8 um lies between).
Both were the nearest squares to the bar on run 14's map, and both came
up: the slice's square from 1.96 to 2.00 times (its median stayed at
2.70 mV, its worst pin rose from 5.29 to 5.41 mV), the top's from 1.97
to 2.08 times (4.96 to 5.27 mV, median 2.52 to 2.53 mV), with the new
placements of both levels. VSS stands at 1.95 times at most.

The squares nearest the bar on run 15's map (run 14's), found with
``flow/top/hot_spots.py --factor 1.85`` in a folder of their own, before
and after (``doc/images/hot_spots_run16/run15``, on one scale):

====== ==== ====== ================ ================ ===============================================
square rail level  run 15           run 16           place and worst pin in run 15
====== ==== ====== ================ ================ ===============================================
H1     VDD  slice  5.34 mV, 1.98 x  5.34 mV, 1.97 x  ``u_slice3`` history SRAM bank 0, die's east edge
H2     VDD  slice  5.29 mV, 1.96 x  5.41 mV, 2.00 x  ``u_slice1`` (125.0, 13.8), ``output383``
H3     VDD  slice  5.24 mV, 1.94 x  5.28 mV, 1.95 x  ``u_slice2`` history SRAM bank 3
H4     VDD  slice  5.16 mV, 1.91 x  5.15 mV, 1.91 x  ``u_slice3`` history SRAM bank 1
H5     VDD  slice  5.06 mV, 1.87 x  5.08 mV, 1.88 x  ``u_slice2`` history SRAM bank 2
H6     VDD  slice  5.02 mV, 1.86 x  5.01 mV, 1.85 x  ``u_slice3`` (121.0, 22.9), ``clkbuf_leaf_233_clk``
H7     VDD  top    4.96 mV, 1.97 x  5.26 mV, 2.08 x  spine (293.5, 1.4), ``clkbuf_0_clk``
H8     VSS  slice  5.89 mV, 1.91 x  5.88 mV, 1.90 x  ``u_slice0`` history SRAM bank 0, die's west edge
H9     VSS  slice  5.83 mV, 1.89 x  5.85 mV, 1.89 x  ``u_slice6`` (76.1, 184.7), ``clkbuf_sram_2``
H10    VSS  slice  5.76 mV, 1.87 x  5.86 mV, 1.90 x  ``u_slice2`` (112.7, 19.4), ``clkbuf_leaf_230_clk``
H11    VSS  slice  5.74 mV, 1.86 x  5.76 mV, 1.87 x  ``u_slice1`` history SRAM bank 3
H12    VSS  slice  5.73 mV, 1.85 x  5.74 mV, 1.86 x  ``u_slice2`` (76.1, 184.7), ``clkbuf_sram_2``
H13    VSS  top    5.66 mV, 1.91 x  5.77 mV, 1.95 x  spine, ``clkbuf_slice_trunk_0``
====== ==== ====== ================ ================ ===============================================

.. image:: ../doc/images/hot_spots_run16/run15/spot_H7.png
   :width: 600
   :alt: the spine's south end and u_slice1's east edge, VDD, run 15 and run 16, one scale

What would reach them was not tried in this build: the slice's M5 straps
within 4 um of its east edge keep 0.312 um under the bands (the pins'
wiring needs the room), and the spine's south end is fed over M5 at the
bands' height. A change there is a change of both grids, and a new build
of both levels.

.. image:: ../doc/images/release_1_1/flat_ir.png
   :width: 600
   :alt: flat drop map of run 16, both rails, 1.25 times the virus power

The slack lost between runs 13 and 14
-------------------------------------

Run 14's record gave the top's worst SS setup path as
``u_desc_queue.gen_entry[4].stored[65]`` to ``u_dispatch.pending_desc[65]``.
That is wrong: that path is bounded by a maximum delay between ``pclk`` and
``clk`` and has +866 ps in run 14's sign-off report. The sign-off's worst
top setup path in run 14 is ``axi_wr_wready`` to
``u_axi_write.axi_wr_wdata[287]`` (+60.2 ps), and in run 13 it ran from the
same port to another write data register. The slice's worst in run 14 is
the copy engine's ``offset_q[2]`` to ``data_overlap_index_q[20]``
(+41.7 ps), as the record said.

Run 13's build was made again from a clean clone of its commit 6758c95
(``make THREADS=8 top``, the layout steps of its ``make signoff``) and
compared with run 15's build of release 1.0, which is run 14's to the
figure. ``make path-stages`` (new, ``flow/checks/path_stages.tcl``) timed
each level of both builds at SS on the routed database and the flow's own
extracted wires, with the functional constraints as the sign-off reads
them, and printed each path with its clock expanded. Its slacks differ
from the sign-off's, whose extraction is its own, by about 10 ps; the
comparison is between the two builds on the same footing. Slacks and
delays in ps; the clock columns are the arrival at the launching and the
capturing register's clock pin (for a port, the mean arrival that its
budget is counted from), CRPR the reconvergence credit.

Slice, at SS:

.. list-table::
   :header-rows: 1

   * - path
     - build
     - slack
     - launch
     - capture
     - CRPR
     - data path
     - cells by Vt
   * - run 14's worst: ``offset_q[2]`` to ``data_overlap_index_q[20]``
     - 13
     - +149.0
     - 224.5
     - 192.9
     - 7.7
     - 952.5, 21 cells
     - 4 SLVT, 10 LVT, 7 RVT
   * - (same)
     - 14
     - +30.7
     - 259.2
     - 212.8
     - 22.7
     - 1070.3, 23 cells
     - 8 LVT, 15 RVT
   * - run 13's worst: ``cmd_in_words_q[0]`` to ``u_stream_control.lane_words[26]``
     - 13
     - +46.3
     - 230.7
     - 194.1
     - 26.8
     - 1058.3, 26 cells
     - 1 LVT, 25 RVT
   * - (same)
     - 14
     - +439.3
     - 248.9
     - 210.9
     - 28.3
     - 664.4, 16 cells
     - 10 SLVT, 5 LVT, 1 RVT

On run 14's worst path the clock took nothing: the deeper tree (433
buffers against 399) made the launch 34.7 ps later, the capture 19.9 ps
later and the shared part 15.0 ps longer, which nets +0.2 ps. The wires
changed by 1.7 ps. The data path's cells took 119.5 ps: in run 13's build
the timing repair had moved this path onto SLVT and LVT cells, in run
14's it left it on LVT and RVT, and spent its SLVT on the path that had
been run 13's worst, which gained 393 ps. Each build's repair raised its
own worst paths to the flow's setup target and no further: after the
repair at global route the flow's own worst slack was +21.9 ps in run 13
and +18.5 ps in run 14 (target 10 ps), and the detailed route added
+24.4 ps and +5.7 ps to reach +46.3 and +24.2 ps. What took the slice's
16 ps is that difference of the detailed route against the global route's
estimate on whichever paths the repair had left nearest its target. The
placements differ with the grid (run 14's mirrored SRAM straps), and
every stage after placement differs with them.

Top, at SS, the write master's ``axi_wr_wready`` input to two of the
write data registers it loads:

================================== ===== ====== ================ ========== ========
endpoint                           build slack  mean arrival     data after capture
                                                (port budget)    port       clock
================================== ===== ====== ================ ========== ========
``axi_wr_wdata[287]``, run 14's    13    +150.6 559.0            343.6      481.5
worst                              14    +50.2  563.9            443.5      487.1
``axi_wr_wdata[362]``, run 13's    13    +79.4  559.0            430.9      484.0
worst                              14    +147.2 563.9            344.3      485.1
================================== ===== ====== ================ ========== ========

The port's budget is counted from the clock's mean arrival, which moved
by 4.9 ps, and the capture clocks moved by 1.1 to 5.6 ps: the clock took
nothing here either. The data path did: ``axi_wr_wready`` fans out to the write
data and strobe registers, and the repair buffered that fan-out
differently in the two builds. In run 14 the path to ``axi_wr_wdata[287]``
passes six buffers (``rebuffer`` and ``load_slew`` cells) after the port's
two gates, in run 13 one buffer after four gates, and the worst leaf
moved from ``[362]`` to ``[287]`` and lost 29 ps against run 13's worst on
this footing. The sign-off's figures fell by 53 ps (+112.8 to +60.2 ps);
the other 23 ps lie in the difference between the sign-off's extraction
and the flow's, which this comparison does not split.
The top's netlists differ from synthesis on (it reads the slice's timing
model, which changed), and so do its placements. The flow's own worst
top slack was +24.3 ps (run 13) and +88.1 ps (run 14) after placement,
+58.0 and +40.7 ps after the clock tree, +45.1 and +19.9 ps after the
repair at global route (in run 14 that repair raised hold from +8.9 to
+20.3 ps while setup fell from +32.5 ps), and +77.2 and +49.4 ps after the detailed route. The route's
extra keep-out rounds of run 14 came after that stage's gain, which was
the same in both builds (+32.1 and +29.5 ps), so they took nothing.

Neither the moved branch clock buffers nor the top route's keep-out
rounds took the slack. At both levels it went on data paths whose
buffering and cell choice the timing repair made differently from a
different placement, and it stays above the target that the flow sets.
No flow change follows from it in this build. Raising the flow's setup
target would keep more of such slack, at the price of more SLVT cells and
area; that is not done here. In this build (run 16) the worst paths are
again of those two kinds (below).

Hand-off
--------

``make handoff`` collected 151 files from this build into
``build/handoff``, with a manifest naming commit bbdba1a with local
changes (the figures that ``--record`` wrote into ``runs/signoff.csv``)
and both ``make signoff`` verdicts, PASS for the slice and PASS for the
top.

The routed top without its M8 and M9 grid (``make top-overview``) is
``doc/images/release_1_1/top_overview.png``, the routed top with its grid
(``make top``) ``doc/images/release_1_1/top.png``, and this run's flat
drop map ``doc/images/release_1_1/flat_ir.png``.

.. image:: ../doc/images/release_1_1/top.png
   :width: 600
   :alt: routed top of run 16 with its grid

Not checked, and weak
---------------------

- Not met: the flat map holds two hot spots (above), so the
  specification's hot-spot target is missed in this release.
- The ``drc`` checks cover the windows counted above, 45% of the slice's
  and 38% of the top's, not the whole of either die.
- FF hold is thin: +12.1 ps in the slice, +18.0 ps at the top, +6.4 ps in
  the flat timing.
- The top's route stage needed both of its keep-out rounds here (14
  markers after the main route against run 14's two), and a change to the
  slice's wiring at its spine-side pins can leave markers that two rounds
  do not clear.
- The slice's worst setup path runs from an SRAM, and every SRAM figure
  (timing, power, IR) rests on a typical-only model, so those figures are
  estimates.
- The tree stage moves only root and branch buffers; leaf buffers may lie
  in the bands.
- The slack trace below compares the flow's own extraction of both
  builds, not the sign-off's; it explains the change of the worst paths,
  and does not say where the rest of the sign-off's difference (about 23
  ps at the top) lies.
