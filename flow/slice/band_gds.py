# $PYTHON_EXE flow/slice/band_gds.py SLICE.gds REPORT.txt [--fault]
# The reserved M6 bands in the slice's GDS: no M6 shape (drawing or pin,
# 60/0 and 60/251 in the platform's layer map) of the flattened layout may
# overlap a band. The bands are the report's m6_band_um lines, which the
# flow takes from the floorplan's obstructions. --fault adds one M6 shape
# inside the first band before the count, and must fail.
import sys

import klayout.db as db

args = [a for a in sys.argv[1:] if not a.startswith("--")]
fault = "--fault" in sys.argv
if len(args) != 2:
    sys.exit("usage: band_gds.py SLICE.gds REPORT.txt [--fault]")
gds, report = args
bands = []
with open(report) as text:
    for line in text:
        fields = line.split()
        if fields and fields[0] == "m6_band_um":
            bands.append((float(fields[1]), float(fields[2])))
if len(bands) != 2:
    sys.exit(f"FAIL band_gds: {report} gives {len(bands)} bands, expected 2")

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
region = db.Region()
for datatype in (0, 251):
    index = layout.find_layer(60, datatype)
    if index is not None:
        region += db.Region(top.begin_shapes_rec(index))
if fault:
    low, high = bands[0]
    box = top.bbox()
    region.insert(db.Box(box.left + int(10 / dbu), int((low + 1.0) / dbu), box.left + int(11 / dbu),
                         int((low + 1.2) / dbu)))
shapes = region.count()
if shapes == 0:
    sys.exit(f"FAIL band_gds: no M6 shape in {gds}, so the check proves nothing")
width = top.bbox().width()
inside = 0
for low, high in bands:
    band = db.Region(db.Box(top.bbox().left, int(round(low / dbu)), top.bbox().left + width, int(round(high / dbu))))
    inside += (region & band).count()
verdict = "PASS" if inside == 0 else "FAIL"
print(f"{verdict} band_gds: {shapes} M6 shapes in {gds}, {inside} inside the bands "
      + ", ".join(f"{low:.3f}-{high:.3f}" for low, high in bands) + " um")
sys.exit(0 if inside == 0 else 1)
