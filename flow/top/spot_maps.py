# python3 flow/top/spot_maps.py BEFORE_DIR AFTER_DIR OUT_DIR --title-before T --title-after T
# Draws each hot spot of an earlier flat analysis (BEFORE_DIR/flat_ir_spots.tsv)
# before and after a change, side by side on one scale: the spot's square
# with 20 um around it, from zero to the worst drop of the two maps there.
# Also draws the whole die before and after for each rail, on one scale,
# and writes spots_before_after.tsv: each spot's worst pin before and after,
# each against the median of its rail and level at that time.
# Each folder holds the flat analysis's voltage files flat_ir_VDD.csv and
# flat_ir_VSS.csv. The maps are drawn by flow/top/ir_map.py.
import argparse
import csv
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("out")
parser.add_argument("--title-before", default="before")
parser.add_argument("--title-after", default="after")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--margin", type=float, default=20.0)
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
os.makedirs(args.out, exist_ok=True)


def drops(path, net):
    """Each pin's drop in mV, with its place and whether it is a slice's cell."""
    rows_out = []
    with open(path) as text:
        rows = csv.reader(text)
        next(rows)
        for row in rows:
            volts = float(row[5])
            drop = (volts if net == "VSS" else args.supply - volts) * 1e3
            rows_out.append((float(row[3]), float(row[4]), drop, row[0].startswith("u_slice")))
    return rows_out


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def worst_in(path, net, window):
    x0, y0, x1, y1 = window
    worst = 0.0
    with open(path) as text:
        rows = csv.reader(text)
        next(rows)
        for row in rows:
            x, y = float(row[3]), float(row[4])
            if x0 <= x < x1 and y0 <= y < y1:
                volts = float(row[5])
                worst = max(worst, volts if net == "VSS" else args.supply - volts)
    return worst * 1e3


def draw(output, net, window, title):
    files = [os.path.join(folder, f"flat_ir_{net}.csv") for folder in (args.before, args.after)]
    for path in files:
        if not os.path.exists(path):
            sys.exit(f"spot_maps: {path} is missing")
    scale = max(worst_in(path, net, window) for path in files)
    command = [sys.executable, os.path.join(here, "ir_map.py"), output,
               "--panel", f"{net} {args.title_before}", net, files[0],
               "--panel", f"{net} {args.title_after}", net, files[1],
               "--supply", str(args.supply), "--limit-pct", str(args.limit_pct),
               "--scale-mv", f"{scale:.3f}", "--spots", os.path.join(args.before, "flat_ir_spots.tsv"),
               "--title", title]
    if window != whole:
        command += ["--window", *(f"{value:.1f}" for value in window), "--step", "1.0"]
    subprocess.run(command, check=True)
    return scale


spots_path = os.path.join(args.before, "flat_ir_spots.tsv")
with open(spots_path) as text:
    spots = list(csv.DictReader(text, delimiter="\t"))
if not spots:
    sys.exit(f"spot_maps: {spots_path} lists no hot spot")
whole = (0.0, 0.0, 1.0e6, 1.0e6)
for net in ("VDD", "VSS"):
    draw(os.path.join(args.out, f"flat_ir_{net}_before_after.png"), net, whole,
         f"flat static drop of {net} before and after; one scale")
# The worst pin of each spot's squares after the change, against the median
# of its rail and level after it.
after = {net: drops(os.path.join(args.after, f"flat_ir_{net}.csv"), net) for net in ("VDD", "VSS")}
medians = {(net, level): median([d for _, _, d, in_slice in after[net] if in_slice == (level == "slice")])
           for net in ("VDD", "VSS") for level in ("slice", "top")}
table = open(os.path.join(args.out, "spots_before_after.tsv"), "w")
table.write("name\trail\tlevel\tbefore_mv\tbefore_times_median\tafter_mv\tafter_times_median\tafter_median_mv\tmap\n")
for spot in spots:
    left, bottom, right, top = (float(spot[key]) for key in ("x0", "y0", "x1", "y1"))
    window = (max(0.0, left - args.margin), max(0.0, bottom - args.margin), right + args.margin, top + args.margin)
    picture = f"spot_{spot['name']}.png"
    draw(os.path.join(args.out, picture), spot["rail"], window,
         f"hot spot {spot['name']} ({spot['rail']}, {spot['level']}); one scale")
    in_slice = spot["level"] == "slice"
    inside = [d for x, y, d, s in after[spot["rail"]] if left <= x < right and bottom <= y < top and s == in_slice]
    if not inside:
        sys.exit(f"spot_maps: no pin of level {spot['level']} in the squares of {spot['name']} after the change")
    worst = max(inside)
    middle = medians[(spot["rail"], spot["level"])]
    table.write(f"{spot['name']}\t{spot['rail']}\t{spot['level']}\t{float(spot['drop_mv']):.2f}\t"
                f"{float(spot['times_median']):.2f}\t{worst:.2f}\t{worst / middle:.2f}\t{middle:.3f}\t{picture}\n")
table.close()
with open(os.path.join(args.out, "spots_before_after.tsv")) as text:
    sys.stdout.write(text.read())
