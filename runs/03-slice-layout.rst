Slice from placement to sign-off
================================

The slice was taken from its placed database through the clock tree,
routing, a scripted ECO stage, fill, streaming and views, three times as
the RTL changed, and signed off once in full on the last build (RTL of
commit 63d2c7b, flow of commit c4ce716).

The tree builder puts SRAMs on a tree of their own that can be clocked
early, so the flow takes the eight SRAM clock pins off before the tree is
built and gives each its own copy of the nearest leaf buffer afterwards
(an SRAM clock pin loads about as much as a whole leaf). Skew over all
sinks, SRAM clock pins included, then came to 35.6 ps at SS against the
80 ps target.

==================================== =========== ======== ======== =======================
stage                                setup SS    hold SS  hold FF  other
==================================== =========== ======== ======== =======================
clock tree (placement estimate)      +39.2 ps    +35.4    +15.0    skew 39.8 ps
global route, after repair           +42.2       +37.6    +14.5    0 overflow
detailed route, extracted            +51.0       +32.3    +9.6     0 router violations
sign-off, whole run                  +61.2       +34.4    +11.7    shift hold +11.7 ps
==================================== =========== ======== ======== =======================

Global routing derates M2 alone (0.1). Derating a vertical layer as well
overflowed M3 by one track beside the history banks, although the die
uses only about 30% of its tracks.

Sign-off
--------

The whole run ended SIGNOFF FAIL on two checks that are not layout ones.
Twenty-six checks passed, timing, layout, IR, DRC and LVS among them.

.. code-block:: text

   FAIL  mutants   with no mutant on, run test=mix of dcmp_tb does not pass
                   on the RTL as Yosys reads it
   FAIL  record    runs/signoff.csv has no row for dcmp_slice

============================= ============= ======================
figure                        result        limit
============================= ============= ======================
setup, SS                     +61.2 ps      at least 0
hold, SS, TT, FF              +34.4, +21.2, at least 0
                              +11.7 ps
port skew                     11.4 ps       58.8 ps
clock pin slew, TT            33.8 ps       60 ps
static IR drop                0.197%        0.6%
power on the virus run        20.6 mW       SRAMs 9.6 mW (8 x 1.2)
router violations             0             0
============================= ============= ======================

The SRAMs count exactly 1.2 mW each, because their Liberty view has no
power tables. DRC ran on 52 of the 260 windows; its markers all fall in
rule classes that stock ASAP7 blocks also break. LVS takes the SRAM as a
black box by its LEF pins, because the kit ships no GDS for it.

Fast-corner hold is the thinnest margin (+11.7 ps against the 15 ps that
the flow aims for). The ECO stage found nothing to repair on this build,
so its repair branch has run only on a trial database.
