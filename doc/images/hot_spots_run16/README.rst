Hot spot maps of run 16 (release 1.1)
=====================================

Generated files, from run 16's flat analysis (commit bbdba1a, 1.25 times
the virus power):

- ``run16_spots.tsv``: the hot spots of run 16's own map, written by
  ``flow/top/hot_spots.py`` in ``make top-flat-ir`` (squares at twice the
  median of their rail and level or more). It holds two.
- ``run16_near_spots.tsv`` and ``run15_near_spots.tsv``: the same script
  run by hand on run 16's and on run 15's map with ``--factor 1.85``, in a
  folder of their own, to list the squares nearest the bar. Run 15's map
  is run 14's (release 1.0).
- ``run15``: the squares of ``run15_near_spots.tsv`` before (run 15) and
  after (run 16), on one scale, drawn with ``flow/top/spot_maps.py``
  (``make top-ir-spot-maps IR_BEFORE_DIR=...``), with
  ``spots_before_after.tsv``. Its H2 and H7 are the squares that stand at
  twice the median in run 16.

The record is run 16's, "Release 1.1: the slice's via pads onto the SRAM
strips legal on their own, the top signed off".
