# Floorplan picture

import collections
import os
import re
import sys

import pya

environment = os.environ
def_path = environment["FLOORPLAN_DEF"]
png_path = environment["FLOORPLAN_PNG"]


def fail(message):
    print(f"floorplan picture: error: {message}")
    sys.exit(1)


# Cells that are left out, and cells drawn in the neutral colour
physical_master = re.compile(r"^(FILLER|TAPCELL|DECAP)")
neutral_name = re.compile(r"^(clkbuf|clock_macro_buffer|scan_enable_tree|hold|input|output|"
                          r"load_slew|rebuffer)")
spare_name = re.compile(r"^(spare_\d\d)_\w+$")

# Read the sizes of the sites and masters
sizes = {}
macro_masters = set()
for path in environment["CELL_LEFS"].split() + environment["MACRO_LEFS"].split():
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                macro_masters.add(name)
print(f"floorplan picture: {len(sizes)} masters and sites from the LEF views")

if not os.path.isfile(def_path):
    fail(f"{def_path} does not exist")

# Read the outline, rows, regions, pins, components and net connections
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
units_per_micron = 1000.0
die = None
core = None
regions = {}
pins = []
components = {}
net_members = []
section = None
statement = ""
complete = False
with open(def_path) as design:
    for line in design:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                corners = [(int(x), int(y)) for x, y in point.findall(stripped)]
                die = (min(c[0] for c in corners), min(c[1] for c in corners),
                       max(c[0] for c in corners), max(c[1] for c in corners))
            elif stripped.startswith("ROW "):
                words = stripped.split()
                x, y, count_x, count_y = int(words[3]), int(words[4]), int(words[7]), int(words[9])
                site_width, site_height = sizes[words[2]]
                step_x = int(words[11]) or round(site_width * units_per_micron)
                step_y = int(words[12]) or round(site_height * units_per_micron)
                row = (x, y, x + count_x * step_x, y + count_y * step_y)
                core = row if core is None else (min(core[0], row[0]), min(core[1], row[1]),
                                                 max(core[2], row[2]), max(core[3], row[3]))
            elif stripped.split(" ")[0] in ("REGIONS", "PINS", "COMPONENTS", "NETS"):
                section = stripped.split(" ")[0]
                statement = ""
            elif stripped == "END DESIGN":
                complete = True
            continue
        if stripped.startswith("END " + section):
            section = None
            continue

        # Join each statement up to its semicolon, but keep only the
        # connections of a routed net, which come before its first plus
        if section == "NETS":
            if stripped.startswith("- "):
                statement = stripped
            elif statement:
                statement += " " + stripped
            if statement and ("+" in statement or statement.endswith(";")):
                head = statement.split("+")[0].rstrip(" ;")
                net_members.append((head.split()[1], connection.findall(head)))
                statement = ""
            continue
        statement = (statement + " " + stripped).strip()
        if not statement.endswith(";"):
            continue
        words = statement.split()
        if section == "REGIONS":
            corners = [(int(x), int(y)) for x, y in point.findall(statement)]
            boxes = [corners[k] + corners[k + 1] for k in range(0, len(corners), 2)]
            regions[words[1]] = boxes
        elif section == "PINS":
            placed = re.search(r"\+ (PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if placed and "+ SPECIAL" not in statement:
                pins.append((int(placed.group(2)), int(placed.group(3))))
        elif section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if placed:
                components[words[1]] = (words[2], int(placed.group(2)), int(placed.group(3)),
                                        placed.group(4))
        statement = ""

if not complete:
    fail(f"{def_path} ends before END DESIGN")
if die is None or core is None:
    fail(f"no DIEAREA or no ROW in {def_path}")
if not components:
    fail(f"no placed components in {def_path}")
print(f"floorplan picture: read {def_path}: {len(components)} components, "
      f"{len(regions)} regions, {len(pins)} pins, {len(net_members)} nets")

# Sort the components into macros, spare cells, placed cells and physical
# cells. Spare cells stay out of the units, their counts and the neighbour
# votes, because a used spare joins whatever logic a metal change gave it.
macros = {}
spares = {}
spare_groups = collections.defaultdict(dict)
cells = {}
for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        fail(f"{name} is a {master}, which no LEF view describes")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (x, y, x + round(width * units_per_micron), y + round(height * units_per_micron))
    spare = spare_name.match(name)
    if master in macro_masters:
        macros[name] = box
    elif spare:
        spares[name] = spare.group(1)
        spare_groups[spare.group(1)][name] = box
    elif not physical_master.match(master):
        cells[name] = box
if not macros:
    fail(f"no macro is placed in {def_path}")
fence_name = "fill_fence"
if fence_name not in regions:
    fail(f"no region {fence_name} is defined in {def_path}")
print(f"floorplan picture: {len(macros)} macros, {len(cells)} cells, regions {' '.join(sorted(regions))}")

# Find the used spare cells
used_spares = {}
for net, members in net_members:
    for instance, pin in members:
        group = spares.get(instance)
        if group and net not in (group + "_high", group + "_low"):
            used_spares[instance] = group
print(f"floorplan picture: {len(spare_groups)} spare groups of {len(spares)} cells, "
      f"{len(used_spares)} used")
for name in sorted(used_spares):
    print(f"floorplan picture: used spare {name}")


# Name the unit of a cell by its first instance token. Generate scopes
# (g_bank[0]) are passed over. The eight macro wrappers share one name, and
# so do the reset synchronizers.
def unit_of(name):
    for token in re.findall(r"(?:\\.|[^./\\])+(?=[./])", name):
        token = token.replace("\\", "")
        if token.startswith("u_"):
            token = re.sub(r"^u_bank\d_(operand|retire)$", "u_bank*_*", token)
            return re.sub(r"^u_\w+_reset_sync$", "u_*_reset_sync", token)
    return None


unit = {}
for name in cells:
    found = unit_of(name)
    if found:
        unit[name] = found
named = len(unit)

# Give a cell without a hierarchical name the unit that most of its
# neighbours have, ring by ring out from the named cells. Large nets and the
# clock and scan pins are passed over, because they join every unit.
skipped_pins = {"CLK", "SE", "SI"}
largest_net = 32
neighbours = collections.defaultdict(set)
for net, members in net_members:
    instances = [instance for instance, pin in members
                 if instance in cells and pin not in skipped_pins]
    if 2 <= len(instances) <= largest_net:
        for instance in instances:
            neighbours[instance].update(instances)
frontier = list(unit)
rounds = 0
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in unit:
                votes[other][unit[name]] += 1
    for name, counter in votes.items():
        unit[name] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
    frontier = list(votes)
    rounds += 1
print(f"floorplan picture: {named} cells named by unit, {len(unit) - named} more by their "
      f"neighbours in {rounds} rounds, {len(cells) - len(unit)} without a unit")

# Count the cells of each colour class
neutral = "repair and clock buffers"
unassigned = "no unit found"
classes = {}
for name in cells:
    if neutral_name.match(name):
        classes[name] = neutral
    else:
        classes[name] = unit.get(name, unassigned)
counts = collections.Counter(classes.values())
for name, count in counts.most_common():
    print(f"floorplan picture: {count:6d} {name}")

# Pick colours, the strongest for the largest units
palette = ["#4e79a7", "#f28e2b", "#e15759", "#59a14f", "#b07aa1", "#edc948", "#76b7b2",
           "#ff9da7", "#9c755f", "#8cd17d", "#1f3b73", "#a0cbe8", "#bcbd22", "#17becf",
           "#000000", "#d37295"]
units = [name for name, count in counts.most_common() if name not in (neutral, unassigned)]
if len(units) > len(palette):
    fail(f"{len(units)} units but only {len(palette)} colours")
colours = {name: pya.QColor(palette[k]) for k, name in enumerate(units)}
colours[neutral] = pya.QColor("#8c8c8c")
colours[unassigned] = pya.QColor("#d9d9d9")
spare_colour = pya.QColor("#ff00ff")
used_colour = pya.QColor("#ffff00")

# Scale the die to the image width, with the legend below it
image_width = 900
margin = 14
scale = (image_width - 2 * margin) / (die[2] - die[0])
die_height = round((die[3] - die[1]) * scale)
legend_entries = (units + [name for name in (neutral, unassigned) if counts[name]]
                  + ["macro"] + ["spare group"] * bool(spare_groups)
                  + ["used spare cell"] * bool(used_spares)
                  + ["fence", "fill channel", "die and core outlines"])
legend_columns = 3
legend_row = 18
legend_rows = (len(legend_entries) + legend_columns - 1) // legend_columns
die_top = 26
image_height = die_top + die_height + 12 + legend_rows * legend_row + 22
image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)


def to_image(box):
    x0 = margin + (box[0] - die[0]) * scale
    y0 = die_top + (die[3] - box[3]) * scale
    return pya.QRectF(x0, y0, (box[2] - box[0]) * scale, (box[3] - box[1]) * scale)


def outline(box, colour, width, style):
    pen = pya.QPen(pya.QColor(colour))
    pen.setWidthF(width)
    pen.setStyle(style)
    painter.setPen(pen)
    painter.setBrush(pya.QBrush())
    painter.drawRect(to_image(box))


# Share the cell area out over square bins of a few pixels, so that each
# bin takes the colour of the class with the most area in it. Drawn one by
# one, the cells are smaller than a pixel and blur into noise.
bin_pixels = 3
bin_size = bin_pixels / scale
columns = int((die[2] - die[0]) / bin_size) + 1
rows = int((die[3] - die[1]) / bin_size) + 1
bins = collections.defaultdict(collections.Counter)
for name, box in cells.items():
    x0 = (box[0] - die[0]) / bin_size
    x1 = (box[2] - die[0]) / bin_size
    y0 = (die[3] - box[3]) / bin_size
    y1 = (die[3] - box[1]) / bin_size
    for column in range(int(x0), min(int(x1), columns - 1) + 1):
        width = min(x1, column + 1) - max(x0, column)
        for row in range(int(y0), min(int(y1), rows - 1) + 1):
            height = min(y1, row + 1) - max(y0, row)
            if width > 0 and height > 0:
                bins[column, row][classes[name]] += width * height

# Draw the bins that cells fill by a fifth or more
smallest_share = 0.2
for (column, row), areas in bins.items():
    if sum(areas.values()) >= smallest_share:
        dominant = min(areas.items(), key=lambda item: (-item[1], item[0]))[0]
        painter.fillRect(margin + column * bin_pixels, die_top + row * bin_pixels,
                         bin_pixels, bin_pixels, colours[dominant])

# Hatch the fill channel, which spans the fill fence in x over the core
fence_boxes = regions[fence_name]
channel = (min(box[0] for box in fence_boxes), core[1], max(box[2] for box in fence_boxes), core[3])
hatch = pya.QBrush(pya.QColor(0, 0, 0, 110), pya.Qt.BDiagPattern)
painter.fillRect(to_image(channel), hatch)
outline(channel, "#303030", 1.0, pya.Qt.DashLine)

# Outline every region and name it above its top box
painter.setFont(pya.QFont("DejaVu Sans", 8, pya.QFont.Bold))
for region, boxes in sorted(regions.items()):
    for box in boxes:
        outline(box, "#000000", 2.5, pya.Qt.SolidLine)
    top_box = to_image(max(boxes, key=lambda box: box[3]))
    label = pya.QRectF(top_box.left, top_box.top - 15, top_box.width, 13)
    painter.fillRect(label, pya.QColor("#ffffff"))
    painter.setPen(pya.QPen(pya.QColor("#000000")))
    painter.drawText(label, int(pya.Qt.AlignCenter), region)

# Draw the macros, each labelled with its wrapper's instance name
label_font = pya.QFont("DejaVu Sans", 9)
label_font.setPixelSize(max(8, min(13, round(0.5 * min(
    (box[2] - box[0]) * scale for box in macros.values())))))
for name, box in sorted(macros.items()):
    rectangle = to_image(box)
    painter.fillRect(rectangle, pya.QColor("#eef1f5"))
    outline(box, "#1a1a1a", 1.5, pya.Qt.SolidLine)
    painter.save()
    painter.translate(rectangle.center())
    painter.rotate(-90)
    painter.setFont(label_font)
    painter.setPen(pya.QPen(pya.QColor("#1a1a1a")))
    painter.drawText(pya.QRectF(-rectangle.height / 2, -rectangle.width / 2,
                                rectangle.height, rectangle.width),
                     int(pya.Qt.AlignCenter), re.split(r"(?<!\\)[./]", name)[0])
    painter.restore()

# Widen each mark to a few pixels around its cells, because a spare row
# is about one pixel tall at this scale.
def mark(box, colour, least_width, least_height):
    extent = to_image(box)
    centre = extent.center()
    width = max(extent.width, least_width)
    height = max(extent.height, least_height)
    rectangle = pya.QRect(round(centre.x - width / 2), round(centre.y - height / 2),
                          round(width), round(height))
    painter.fillRect(rectangle, colour)
    painter.setPen(pya.QPen(pya.QColor("#000000")))
    painter.setBrush(pya.QBrush())
    painter.drawRect(rectangle)


# Mark the spare groups and used spares
painter.setRenderHint(pya.QPainter.Antialiasing, False)
for group, members in sorted(spare_groups.items()):
    boxes = members.values()
    extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes))
    mark(extent, spare_colour, 8, 8)
for name, group in sorted(used_spares.items()):
    mark(spare_groups[group][name], used_colour, 6, 12)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

# Mark the signal pins on the die edge
painter.setPen(pya.QPen(pya.Qt.NoPen))
for x, y in pins:
    centre = to_image((x, y, x, y)).topLeft
    painter.fillRect(pya.QRectF(centre.x - 0.5, centre.y - 0.5, 1.5, 1.5),
                     pya.QColor("#000000"))

# Name the bands between the macro columns above the die. A column is an x
# position that holds more than one macro.
column_starts = collections.Counter(box[0] for box in macros.values())
columns_x = sorted((x, max(box[2] for box in macros.values() if box[0] == x))
                   for x, count in column_starts.items() if count > 1)
if columns_x:
    edges = [core[0]] + [x for column in columns_x for x in column] + [core[2]]
    names = ["west band"] + ["logic band"] * (len(columns_x) - 1) + ["east band"]
    painter.setFont(pya.QFont("DejaVu Sans", 8))
    for k, band in enumerate(names):
        span = to_image((edges[2 * k], die[3], edges[2 * k + 1], die[3]))
        painter.setPen(pya.QPen(pya.QColor("#000000")))
        painter.drawLine(pya.QLineF(span.left, die_top - 4, span.right, die_top - 4))
        painter.drawLine(pya.QLineF(span.left, die_top - 7, span.left, die_top - 1))
        painter.drawLine(pya.QLineF(span.right, die_top - 7, span.right, die_top - 1))
        label = pya.QRectF(span.left, die_top - 22, span.width, 14)
        painter.drawText(label, int(pya.Qt.AlignCenter), band)

# Outline the core and the die
outline(core, "#505050", 1.0, pya.Qt.DashLine)
outline(die, "#000000", 1.5, pya.Qt.SolidLine)

# Draw the legend
painter.setFont(pya.QFont("DejaVu Sans", 8))
column_width = (image_width - 2 * margin) / legend_columns
legend_top = die_top + die_height + 12
for k, entry in enumerate(legend_entries):
    x = margin + (k // legend_rows) * column_width
    y = legend_top + (k % legend_rows) * legend_row
    swatch = pya.QRectF(x, y + 2, 22, 11)
    if entry in colours:
        painter.fillRect(swatch, colours[entry])
        text = f"{entry} ({counts[entry]:,} {'cell' if counts[entry] == 1 else 'cells'})"
    elif entry == "macro":
        painter.fillRect(swatch, pya.QColor("#eef1f5"))
        text = f"register file macro ({len(macros)})"
    elif entry == "spare group":
        painter.fillRect(swatch, spare_colour)
        text = f"spare group ({len(spare_groups)})"
    elif entry == "used spare cell":
        painter.fillRect(swatch, used_colour)
        text = f"used spare cell ({len(used_spares)})"
    elif entry == "fence":
        painter.fillRect(swatch, pya.QColor("#ffffff"))
        text = f"fence ({', '.join(sorted(regions))})"
    elif entry == "fill channel":
        painter.fillRect(swatch, hatch)
        text = "fill bus channel"
    else:
        painter.fillRect(swatch, pya.QColor("#ffffff"))
        text = "die (solid) and core (dashed) outlines"
    pen = pya.QPen(pya.QColor("#000000"))
    pen.setWidthF({"macro": 1.5, "fence": 2.5}.get(entry, 0.8))
    if entry == "die and core outlines":
        pen.setStyle(pya.Qt.DashLine)
    painter.setPen(pen)
    painter.setBrush(pya.QBrush())
    painter.drawRect(swatch)
    painter.setPen(pya.QPen(pya.QColor("#000000")))
    painter.drawText(pya.QPointF(x + 30, y + 12), text)

# Name the source under the legend
painter.setPen(pya.QPen(pya.QColor("#505050")))
painter.drawText(pya.QPointF(margin, image_height - 8),
                 f"{os.path.basename(def_path)}, die {(die[2] - die[0]) / units_per_micron:.1f} x "
                 f"{(die[3] - die[1]) / units_per_micron:.1f} um, fillers and taps not drawn")
painter.end()

if not image.save(png_path):
    fail(f"cannot write {png_path}")
print(f"floorplan picture: wrote {png_path}, {image_width} x {image_height} px")
