Hot spot maps of run 18
=======================

Generated files, from run 17's flat analysis (commit 29d3c6a) and run
18's (commit a311d8f), each at 1.25 times the virus power:

- ``spot_H1.png`` to ``spot_H3.png``, ``flat_ir_VDD_before_after.png``,
  ``flat_ir_VSS_before_after.png`` and ``spots_before_after.tsv``: run
  17's three hot spots before (run 17) and after (run 18), each square
  with 20 um round it and both maps on one scale, drawn by
  ``flow/top/spot_maps.py`` (``make top-ir-spot-maps`` with run 17's
  analysis as ``IR_BEFORE_DIR``). The table gives each square's worst pin
  against the median of its rail and level at that time.
- ``run18_spots.tsv``: the hot spots of run 18's own map, written by
  ``flow/top/hot_spots.py`` in ``make top-flat-ir`` (squares at twice the
  median of their rail and level or more). It holds only its header.
- ``run18_near_spots.tsv`` and ``run17_near_spots.tsv``: the same script
  run by hand on run 18's and on run 17's map with ``--factor 1.8``, in a
  folder of their own, to list the squares nearest the bar.

The record is run 18's, "Denser M8 at the die's south edge, both levels
signed off from a clean checkout".
