Runs
====

One row a run that decided something. Setup and hold are the worst slack
at SS (hold also at FF) with 5% OCV and the specified uncertainty; TNS is
the setup total. Overflow is the global router's, DRC the router
checker's markers. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS
     - TNS
     - hold SS / FF
     - overflow
     - DRC
     - area
   * - 01 trial synthesis
     - slice and top, 531b669
     - synthesis and slice placement
     - +58.5 ps (slice placed)
     - 0
     - +21.5 ps (placed)
     - not routed
     - not routed
     - slice 5,298 um2, top 5,491 um2
   * - 02 mix throughput
     - slice, 5f3d005
     - synthesis, bench
     - met by the synthesis estimate, 5 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 5,686 um2
   * - 03 slice layout
     - slice, c4ce716
     - sign-off, whole run
     - +61.2 ps
     - 0
     - +34.4 / +11.7 ps
     - 0
     - 0
     - 6,951 um2
   * - 04 top layout
     - top, 64d5da0
     - merged GDS, sign-off timing
     - +43.0 ps (flow), +144 ps (sign-off, functional)
     - 0
     - +22.3 / +14.8 ps; shift mode -429 ps
     - 0
     - 19
     - 8,288 um2
   * - 05 mutants
     - slice and top, 7b7f0a7
     - sign-off mutants (sources only)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
   * - 06 top scan
     - top, e915f8a
     - routed, sign-off timing, crossings and structure
     - +93.6 ps (sign-off, functional)
     - 0
     - +12.5 / +5.6 ps; shift +27.0 / +5.6 ps
     - 0
     - 12
     - not recorded
   * - 07 slice sign-off
     - slice, bc33380
     - GDS, views, whole sign-off run
     - +35.2 ps (flow)
     - 0
     - +17.0 / +10.3 ps
     - 0
     - 0
     - 6,907 um2
   * - 08 both levels
     - slice 2818e88, top 098a1d6
     - GDS at both levels, whole sign-off runs (slice PASS, top OPEN),
       flat checks
     - +90.6 ps top (sign-off); +39.9 ps flat
     - 0
     - +22.1 / +13.8 ps top; +26.7 / +11.3 ps flat
     - 0
     - 0 (router); 14,823 M4.W.3 at sign-off
     - slice 6,907 um2, top 9,984 um2
   * - 09 virus window
     - slice and top, 7f96f4a
     - power check on the layouts of run 08
     - n/a (layouts unchanged)
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
   * - 10 IR agreement and hot spots
     - slice and top, 501a424 (attempt), 712cef0 (taken back)
     - both levels to GDS with wider slice M5 straps, sign-off timing,
       flat IR
     - +59.6 ps slice, +113.9 ps top (attempt)
     - 0
     - +24.1 / +11.7 ps slice, +44.3 / +15.5 ps top (attempt)
     - 0
     - 0 (router)
     - not recorded
   * - 11 mutants
     - slice and top, 7c44880
     - sign-off mutants on the sources
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
   * - 12 one build
     - slice and top, 7315c27
     - make signoff from a clean checkout: both levels to GDS, whole
       sign-off runs (slice PASS, top OPEN), every own check
     - +47.1 ps slice, +90.6 ps top (sign-off); +39.9 ps flat
     - 0
     - +14.9 / +10.8 ps slice, +22.1 / +13.8 ps top; +26.7 / +11.3 ps flat
     - 0
     - 0 (router); 14,823 M4.W.3 at sign-off
     - slice 6,907 um2, top 9,984 um2
   * - 13 release 1.0, first build (replaced by 14)
     - slice and top, 6758c95
     - grid changes against the hot spots; make signoff from a clean
       checkout (slice PASS, top FAIL on routing and drc), ``--release`` at
       the slice (PASS); flat checks
     - +57.8 ps slice, +112.8 ps top (sign-off); +46.3 ps flat
     - 0
     - +26.6 / +10.8 ps slice, +37.9 / +10.5 ps top; +32.4 / +2.2 ps flat
     - 0
     - 0 (router); 7,664 end-of-line and M4.W.3 markers at sign-off
     - slice 6,873 um2, top 9,779 um2
   * - 14 release 1.0
     - slice and top, 1d6dbdc
     - branch clock buffers out of the bands, mirrored SRAM straps, the
       abstract's pin obstructions and the top's route mended; make signoff
       from a clean checkout (slice PASS, top OPEN on the pending M4.W.3
       row alone), ``--release`` at the slice (PASS; the top's was cut off
       by a machine shutdown); flat checks
     - +41.7 ps slice, +60.2 ps top (sign-off); +28.5 ps flat
     - 0
     - +16.6 / +12.1 ps slice, +37.2 / +14.4 ps top; +30.5 / +6.4 ps flat
     - 0
     - 0 (router, after the route stage's repair rounds); 1,096 M4.W.3 at sign-off
     - slice 6,924 um2, top 9,471 um2
   * - 15 release 1.0, built again
     - slice and top, e4b4aab (the design of 1d6dbdc)
     - make signoff from a clean checkout on a new machine and sign-off
       1.6d (slice PASS, top OPEN on the pending M4.W.3 row alone; the flat
       IR step drawn again once matplotlib was installed), ``--release``
       at both levels (slice PASS, top FAIL on that row); flat checks
     - +41.7 ps slice, +60.2 ps top (sign-off); +28.5 ps flat
     - 0
     - +16.6 / +12.1 ps slice, +37.2 / +14.4 ps top; +30.5 / +6.4 ps flat
     - 0
     - 0 (router, after the route stage's repair rounds); 1,096 M4.W.3 at sign-off
     - slice 6,924 um2, top 9,471 um2
   * - 16 release 1.1
     - slice and top, bbdba1a
     - via pads onto the SRAM strips 72 nm high, the M4.W.3 row removed;
       make signoff from a clean checkout (slice PASS, top PASS),
       ``--release`` at both levels (slice PASS, top PASS), two
       more DRC draws a level; flat checks (two hot spots at 2.00 and 2.08
       times the median); run 13's layout rebuilt for the slack trace
     - +43.5 ps slice, +75.6 ps top (sign-off); +37.7 ps flat
     - 0
     - +12.3 / +12.1 ps slice, +45.4 / +18.0 ps top; +36.4 / +6.4 ps flat
     - 0
     - 0 (router, after the route stage's two keep-out rounds); 0 at sign-off
     - slice 6,919 um2, top 9,872 um2
   * - 17 top RTL faults mended
     - slice and top, 29d3c6a
     - five top RTL mends with a bench test each; ECO stage clears markers
       at the slices' pin strips; AXI output hold repaired against the flat
       mean clock arrival (flat FF hold -3.3 ps before); make signoff of one
       build (slice PASS, top PASS), flat checks (three hot spots at 2.03 to
       2.10 times the median)
     - +43.5 ps slice, +84.3 ps top (sign-off); +37.7 ps flat
     - 0
     - +12.3 / +12.1 ps slice, +46.2 / +15.0 ps top; +37.8 / +5.2 ps flat
     - 0
     - 0 (router, after the route stage's keep-out rounds and the ECO
       stage's one round); 0 at sign-off
     - slice 6,919 um2, top 9,863 um2
   * - 18 denser M8 at the die's south edge
     - slice and top, a311d8f
     - the top's M8 straps 1.8 um at a 6 um pitch from the south edge to
       the first bump row; make signoff from a clean checkout (slice PASS,
       top PASS), more DRC draws a level; flat checks (no hot spot, 1.93
       times the median at most)
     - +43.5 ps slice, +114.9 ps top (sign-off); +37.7 ps flat
     - 0
     - +12.3 / +12.1 ps slice, +42.6 / +14.3 ps top; +37.8 / +12.4 ps flat
     - 0
     - 0 (router, after the route stage's keep-out rounds; the ECO
       stage's router left none); 0 at sign-off
     - slice 6,919 um2, top 9,640 um2
