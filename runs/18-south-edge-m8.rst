Denser M8 at the die's south edge, both levels signed off from a clean checkout
===============================================================================

Run 17's flat map held three hot spots, all on VDD where the spine's south
end meets ``u_slice1``'s east edge, midway between two VDD bumps of the
first row. This run found the cause, made the top's M8 straps denser
between the die's south edge and the first bump row (a311d8f), and signed
off both levels with one ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``
from a clean clone of that commit, with the locked limits beside it. Each
level then had more ``--seed`` draws of its DRC windows on the same build.
The RTL, the constraints and the slice's scripts are unchanged; the slice
came out as in run 17.

========= =====================================================================
commit    change
========= =====================================================================
a311d8f   top grid: from the core's south edge to just past the first bump
          row, M8 straps 1.8 um wide at a 6 um pitch; above, the 10 um
          pattern from its first strap 2 um clear of them
========= =====================================================================

Cause
-----

The three squares of run 17 (``doc/images/run_17/flat_ir_spots.tsv``):

====== ===== ====== ====== ==================== ===============================================
square level drop   times  worst pin            under it
                    (mV)   the
                           median
====== ===== ====== ====== ==================== ===============================================
H1     slice 5.49   2.03   ``output340``        line buffer 52%, unnamed gates 30%, clock 16%
                           (``u_slice1``)
H2     top   5.36   2.10   ``clkbuf_leaf_96``   unnamed gates 49%, ``u_axi_write`` 35%,
                                                clock 15%
H3     top   5.17   2.03   ``clkbuf_leaf_99``   unnamed gates 53%, ``u_axi_write`` 31%,
                                                clock 16%
====== ===== ====== ====== ==================== ===============================================

Drops in mV, at 1.25 times the virus power. The first bump row lies at
y = 27.1 um; below it the die's south edge is fed from the north alone.
The squares lie between x = 260 and 300 um, where that row has a VSS bump
(x = 274.8 um) and its VDD bumps stand 50 um to either side. The top's
cells in the spine's southmost 10 um draw 0.25 to 0.36 mW a 10 um square
(run 17's power tables, at 1.25 times), against at most 0.21 mW elsewhere
in the spine. Of that strip's 1.74 mW the write master's registers draw
33%, the output port buffers 20%, hold buffers 19% and clock buffers 14%.
Spreading the clock buffers alone would move a seventh of the local
current, and H1, which holds no cell of the top, stands beside H2 and H3,
so the grid there is their common cause.

The flat analysis was run again on run 17's layout with one layer's
resistance halved over the whole die at a time (VDD only, scratch runs
outside the build):

============ ============== ================ ==================
layer halved H2 (top)       median, top      worst slice square
============ ============== ================ ==================
none         5.36 mV, 2.10  2.55 mV          2.03
M5           4.72 mV, 2.10  2.25 mV          1.88
M7           4.66 mV, 2.18  2.14 mV          2.05
M8           4.45 mV, 2.01  2.21 mV          2.17
M9           4.55 mV, 2.29  1.99 mV          2.22
============ ============== ================ ==================

Every layer lowers the square, and the medians with it, so a change over
the whole die leaves the ratio near 2 (as the earlier trials of wider and
denser M8 and M9 over the whole die had found). A change confined to the
south strip leaves the medians: the same analysis with the M8 straps below
the first bump row widened to 3.4 um over the whole die width, drawn into
run 17's database (wider than the kit allows, as an estimate), gave 1.85
times at the top's worst square and 1.88 at the slice's; over the spine's width alone, 1.93 and 1.97; with M9 widened
there instead, 2.00. M8 carries the current sideways from the bumps, and
it carries no signal.

The kit allows M8 2 um wide at most, and at and above 1.805 um a via needs
two cuts. The grid generator drew a second M8 pattern in the same grid
only where its straps stood well clear of the first pattern's (a 0.4 um
strap passed, and no strap of 0.6 um or more between the 1.6 um straps);
within one pattern it keeps straps of 1.8 um 1.2 um apart. So the south
strip has a pattern of its own, 1.8 um straps at a 6 um pitch (0.3 of the
height for each rail, against 0.16), and the 10 um pattern starts above it
(``flow/top/pdn.tcl``). With run 17's routed top and its supply nets
replaced by this grid stage's, the flat analysis found no square at twice
the median (worst VDD 1.86, VSS 1.94 times) before the run began.

The layout
----------

The grid changed the top's global placement: the pins are placed as
before, but from the first placement on the cells stand elsewhere, so the
top is a new layout (69,536 cells and 9,639.5 um2 of cells, against
72,252 and 9,863.0 um2). The ECO stage inserted 4,073 hold buffers
(4,554 in run 17). The route stage left five markers inside the slices'
outlines, each against one of its own keep-outs, which leave before the
database is saved; the ECO stage's router left none, and sign-off's
``routing`` finds none.

Result
------

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` on a clean clone of
a311d8f, with an empty build folder:

.. code-block:: text

   23:06:48 slice layout
   23:11:38 slice sign-off run, beside the top's layout
   23:41:53 slice: SIGNOFF PASS dcmp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   23:41:53 top sign-off run, beside the own checks
   23:41:54 slice-floorplan-check pass
   23:41:57 slice-band-gds pass
   23:43:56 flat-timing pass
   23:43:57 vt-share pass
   23:44:21 sim-checks pass
   23:44:27 top-scan-sim pass
   23:44:30 mbist-netlist-sim pass
   00:21:20 top: SIGNOFF PASS dcmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   00:33:03 top-flat-ir pass
   00:33:03 make signoff: every step passed

It took 1 h 26 min on this machine's 15 cores. From 23:45 the slice's
``--seed`` draws ran beside it, each with its own ``--out``, and from
00:10 the top's first; none changed a step of ``make signoff``.

================================== ============================ ============================
figure                             run 17                       run 18
================================== ============================ ============================
top setup SS / TT / FF             +84.3 / +227.2 / +305.0 ps   +114.9 / +267.3 / +334.6 ps
top hold SS / TT / FF              +46.2 / +27.7 / +15.0 ps     +42.6 / +27.1 / +14.3 ps
top shift setup SS                 +2.83 ns                     +2.83 ns
top skew                           43.7 ps                      38.2 ps
flat setup SS; hold SS / FF        +37.7; +37.8 / +5.2 ps       +37.7; +37.8 / +12.4 ps
flat skew SS / FF                  83.3 / 58.1 ps               73.4 / 46.8 ps
top IR, virus power, VDD / VSS     1.36% / 1.34%                1.33% / 1.32%
flat IR, 1.25 x, VDD / VSS         0.784% / 0.841%              0.711% / 0.833%
flat worst drop, VDD / VSS         5.49 / 5.88 mV               4.98 / 5.83 mV
hot spots (2 x the median)         3                            0
SLVT share, top                    5.8%                         6.2%
top cells, cell area               72,252, 9,863.0 um2          69,536, 9,639.5 um2
engine power on the virus run      195.3 mW                     195.2 mW
================================== ============================ ============================

The slice's figures are run 17's (setup +43.5 ps SS, hold +12.1 ps FF, IR
0.146% and 0.152%, 22.97 mW). The sign-off runs wrote
``runs/signoff.csv`` (``--record``). ``make handoff`` then collected 151
files; its manifest names commit a311d8f "with local changes", which is
that file.

Hot spots
---------

Met: run 18's flat map (``doc/images/run_18/flat_ir.png``) has no square
at twice the median of its rail and level
(``doc/images/run_18/flat_ir_spots.tsv`` holds only its header). Run 17's
three squares, before and after, each against the median of its rail and
level at that time (``make top-ir-spot-maps`` with run 17's analysis as
the one before; ``doc/images/hot_spots_run18``):

====== ===== ===== ================ ================
square rail  level run 17           run 18
====== ===== ===== ================ ================
H1     VDD   slice 5.49 mV, 2.03    4.90 mV, 1.83
H2     VDD   top   5.36 mV, 2.10    4.52 mV, 1.78
H3     VDD   top   5.17 mV, 2.03    4.32 mV, 1.70
====== ===== ===== ================ ================

The squares at 1.8 times the median or more (``hot_spots.py --factor
1.8`` by hand, in a folder of its own): 18 on run 17's map, the highest
2.10 (VDD, top), 2.03 (VDD, slice) and 1.99 (VSS, top, the spine's
south edge); five on run 18's, the highest 1.86 (VDD, ``u_slice3``'s
history bank 0 at the die's south-east corner) and 1.93 (VSS,
``u_slice6``'s SRAM clock buffer at the die's north edge). No square of
the top's cells stands at 1.8 times or more on either rail.

DRC windows
-----------

Each level's ``drc`` checks a draw of its 10 um windows. More draws ran on
each level of this build (``signoff run signoff/NAME.toml --only drc
--seed N --out build/signoff_drc_seed_N/NAME``), and the windows covered
were counted with ``flow/checks/drc_windows.py``:

====== ========== ========== ========== ========== ================== ================== =======
level  seed 0     seed 1     seed 2     seed 3     distinct windows,  distinct windows,  markers
       (make                                       seeds 0 to 2       seeds 0 to 3
       signoff)
====== ========== ========== ========== ========== ================== ================== =======
slice  52, pass   52, pass   52, pass   52, pass   118 of 260 (45%)   131 of 260 (50%)   none
top    492, pass  492, pass  492, pass  492, pass  937 of 2,460 (38%) 1,103 of 2,460     none
                                                                      (45%)
====== ========== ========== ========== ========== ================== ================== =======

No draw found a marker beyond the kit's stock rules: the top's markers lie
in the same 17 rules as run 17's, the slice's in 12. The slice's draws 1
to 3 took 593, 624 and 695 s with three jobs each; the top's took 3,610 s
(four jobs, from 00:10, beside the top's sign-off run), 2,054 s (nine
jobs, from 00:35) and 3,141 s (five jobs, from 00:41). Seeds 0 to 2 are
the draws of release 1.1 and cover 118 and 937 windows here (118 and 927
on release 1.1's layouts); seed 3 adds 13 and 166. In this build 50% of
the slice's windows and 45% of the top's have been through the deck; the
rest have not.

What was not run
----------------

- ``signoff run --release`` on this build (release 1.1, run 16, passed it
  on its own build).
- The folded bench runs in the four-state simulator (as in run 17).


The CI run (``.ci/run`` on a clean clone) passed 10 of 10 steps on the
record's commit 01a8344 (777 s).
