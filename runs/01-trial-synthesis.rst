Trial synthesis and the lane count
==================================

The first synthesis of the full RTL, at the slow corner (SS, 0.63 V,
100 C) with RVT, LVT and SLVT cells and the 1.176 ns clock, counted cells
at both levels. The synthesis tool's own estimate of the layout met the
clock at both levels.

============================================== ======== ========== ====== ===========
level                                          cells    registers  SLVT   macros
============================================== ======== ========== ====== ===========
slice, first RTL                               34,831   8,779      3.4%   8
slice, after the literal buffer grew (run 02)  37,144   9,559      3.0%   8
top, its own cells                             31,442   12,644     1.3%   8 slices
engine                                         328,594                    64 SRAMs
============================================== ======== ========== ====== ===========

The plan's estimates were 26,000 cells a slice, 16,000 in the top and
224,000 in all. Storage sets the size rather than the lanes: the input
FIFO (2,048 flops), the 128-byte literal buffer, the two blocks of token
bytes, the 64-byte window and the line buffer in the slice, and the
per-slice interface and staging registers in the top. Every ASAP7 flop
with a Q output is barred from the flow, so each plain flop also costs an
inverter.

The lane count was set by synthesizing the slice with each allowed value.

======= ======== ====== ======================================
LANES   cells    macros reference mix, engine bytes a cycle
======= ======== ====== ======================================
1       34,684   6      14.8 (model estimate, no stalls)
2       37,144   8      25.37 (bench, ``mix``)
3       40,061   10     42.2 (model estimate by decode steps)
======= ======== ====== ======================================

One lane would come nearest the planned size, but it cannot meet the
specification's 24 bytes a cycle, because token symbols (about 35% of the
mix's symbols) take lane cycles as well as literals. Three lanes need a
wider outline and the copy engine then limits. ``LANES`` stays at 2, and
the planned sizes are corrected to about 37,000 cells a slice and 31,500
in the top, 328,000 in the engine. The locked cell limits (52,000 a slice,
32,000 in the top, with half again allowed in synthesis) still hold both
levels.

Outline
-------

The slice outline follows from the synthesized cell area. Cells of
5,298 um2, with 20% for scan, the clock tree and repair, and eight macros
of 702.2 um2, over 54% utilization and an aspect of 1.5, gave a core of
120.96 x 183.60 um (die 125.28 x 187.92 um) against the plan's 111.8 x
167.7 um. Placed, the slice reached 53.5% utilization, setup WNS +58.5 ps
and hold +21.5 ps at SS with 5% OCV and ideal clocks, four balanced
chains of 2,194 to 2,195 flops, and 980 of its 2,936 M6 tracks reserved in
two bands of 31.4 um (7.6 to 39.0 um and 148.9 to 180.3 um).
