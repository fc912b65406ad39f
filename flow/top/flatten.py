# python3 flow/top/flatten.py TOP.def SLICE.def FLAT.def CELLS.lef ...
# Writes the top's placed cells and supply wiring with every slice instance's
# own cells and supply wiring put in its place, for a static IR analysis of
# the whole engine. Signal nets, pins, fillers and taps are left out.
import re
import sys

top_path, slice_path, flat_path = sys.argv[1:4]
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
SKIPPED_CELLS = re.compile(r"^(FILLER|TAPCELL)")


def sections(path):
    """The header lines and each section's lines, by the section's keyword."""
    found = {}
    header = []
    current = None
    with open(path) as text:
        for line in text:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None and word in ("VIAS", "COMPONENTS", "SPECIALNETS", "NONDEFAULTRULES", "PINS", "NETS",
                                             "BLOCKAGES", "FILLS", "REGIONS", "GROUPS"):
                current = word
                found[current] = []
                continue
            if current and line.startswith(f"END {current}"):
                current = None
                continue
            if current:
                found[current].append(line)
            elif word not in ("ROW", "TRACKS", "GCELLGRID", "END"):
                header.append(line)
    return header, found


def statements(lines):
    """Lines joined into statements that end with a semicolon."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(text)
            text = []


top_header, top = sections(top_path)
slice_header, block = sections(slice_path)
width, height = map(int, re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", "".join(slice_header)).groups())

# cells of the top and slice instances
cells = []
slice_places = []
for statement in statements(top["COMPONENTS"]):
    name, master = statement.split()[1:3]
    if master == "dcmp_slice":
        x, y, orient = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement).groups()
        slice_places.append((name, int(x), int(y), orient))
    elif not SKIPPED_CELLS.match(master):
        cells.append(statement)
if len(slice_places) != 8:
    sys.exit(f"flatten: expected eight slice instances in {top_path}, found {len(slice_places)}")

# A mirrored cell is placed by its width, from the LEF files given after the
# three DEF files.
lef_sizes = {}
for lef in sys.argv[4:]:
    master = None
    with open(lef) as text:
        for line in text:
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                master = found[1]
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and master:
                lef_sizes[master] = round(float(found[1]) * 1000)

slice_cells = []
for statement in statements(block["COMPONENTS"]):
    name, master = statement.split()[1:3]
    if SKIPPED_CELLS.match(master):
        continue
    x, y, orient = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement).groups()
    slice_cells.append((name, master, int(x), int(y), orient))


def place(point, origin, mirrored):
    x, y = point
    return (origin[0] + width - x, origin[1] + y) if mirrored else (origin[0] + x, origin[1] + y)


for instance, origin_x, origin_y, orient in slice_places:
    mirrored = orient == "FN"
    for name, master, x, y, cell_orient in slice_cells:
        if mirrored:
            x = origin_x + width - x - lef_sizes[master]
            cell_orient = MIRROR[cell_orient]
        else:
            x = origin_x + x
        cells.append(f"    - {instance}_{name} {master} + FIXED ( {x} {origin_y + y} ) {cell_orient} ;\n")

# Supply wiring: each slice via is renamed after the slice, and each point of
# a slice wire is moved, and mirrored for the east slices.
vias = list(top.get("VIAS", []))
for line in block.get("VIAS", []):
    vias.append(re.sub(r"^(\s*- )(\S+)", r"\1slice_\2", line))
via_names = {line.split()[1] for line in block.get("VIAS", []) if line.strip().startswith("-")}


def moved_wiring(text, origin, mirrored):
    previous = [0, 0]

    def point(found):
        values = found[1].split()
        for axis in (0, 1):
            if values[axis] != "*":
                previous[axis] = int(values[axis])
        x, y = place(previous, origin, mirrored)
        extension = f" {values[2]}" if len(values) > 2 else ""
        return f"( {x} {y}{extension} )"

    text = re.sub(r"\(\s*([-\d*]+\s+[-\d*]+(?:\s+-?\d+)?)\s*\)", point, text)
    return re.sub(r"\b(\S+)(?=\s*(?:\n|$| NEW| ;))", lambda found: f"slice_{found[1]}" if found[1] in via_names else found[1], text)


nets = {}
for statement in statements(top["SPECIALNETS"]):
    name = statement.split()[1]
    nets[name] = statement.rstrip().rstrip(";").rstrip()
for statement in statements(block["SPECIALNETS"]):
    name = statement.split()[1]
    wiring = re.search(r"\+ ROUTED (.*)", statement.rstrip().rstrip(";"), re.S)
    if not wiring or name not in nets:
        continue
    for instance, origin_x, origin_y, orient in slice_places:
        moved = moved_wiring(wiring[1], (origin_x, origin_y), orient == "FN")
        nets[name] += f"\n      NEW {moved.strip()}"

with open(flat_path, "w") as flat:
    flat.writelines(line.replace(re.search(r"DESIGN (\S+)", line)[1], "dcmp_flat") if line.startswith("DESIGN") else line
                    for line in top_header)
    flat.write(f"VIAS {len([line for line in vias if line.strip().startswith('-')])} ;\n")
    flat.writelines(vias)
    flat.write("END VIAS\n")
    flat.write(f"COMPONENTS {len(cells)} ;\n")
    flat.writelines(cells)
    flat.write("END COMPONENTS\n")
    flat.write(f"SPECIALNETS {len(nets)} ;\n")
    for text in nets.values():
        flat.write(f"{text} ;\n")
    flat.write("END SPECIALNETS\nEND DESIGN\n")
print(f"flatten: {len(cells)} cells, {len(slice_places)} slices, {len(vias)} via lines in {flat_path}")
