Hot spot maps of run 13
=======================

Generated files. ``flow/top/spot_maps.py`` (``make top-ir-spot-maps``)
drew the maps and wrote ``spots_before_after.tsv`` from run 12's flat
analysis (commit 7315c27) and run 13's (commit 6758c95), each at 1.25
times the virus power; ``flow/top/hot_spots.py`` (``make top-flat-ir``)
wrote ``run13_spots.tsv``, the hot spots of run 13's own map. The record
is ``runs/13-release-1.0.rst``.
