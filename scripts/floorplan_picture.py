import argparse
import fnmatch
import hashlib
import os
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("floorplan_picture: the odb module is missing, run this script with openroad -python")

TILE_MASTER = "tca_tile"
SRAM_MASTER = "fakeram_256x64"
TILE_COUNT = 8
SRAM_COUNT = 4
GROUP_GATE = re.compile(r"^u_column_([0-9]+)\.u_group_gate\.u_icg$")
TILE_CLOCK_PIN = "clk"

# LEGEND
# Interfaces by port name, first match wins. Their order is the order of the
# lanes outside each edge and of the legend.
INTERFACES = [
    ("read streams", ("rd[0-9]*",), "#2b6cb0"),
    ("request", ("req_*",), "#7b3fa0"),
    ("command and result", ("cmd_*", "res_*"), "#2f855a"),
    ("scan and test", ("scan_*", "test_mode"), "#c05621"),
    ("clock", ("clk",), "#c53030"),
    ("reset", ("rst_n",), "#4a5568"),
]
OTHER_PORTS = ("other ports", (), "#a0a0a0")
TILE_FILL, TILE_LINE = "#dbe8f6", "#4a6f99"
SRAM_FILL, SRAM_LINE = "#f8d5a8", "#9c5b1a"
SPINE_FILL, SPINE_LINE = "#f1f1ec", "#8a8a80"
KEEP_OUT_LINE = "#c53030"
MACRO_PINS = "#1a202c"
FONT = "Helvetica, Arial, sans-serif"

WIDTH = 900
LANE = 7  # px, one lane of pin ticks per interface
LANE_GAP = 3
CLUSTER_GAP_UM = 5.0
CHAR_WIDTH = 0.58  # of the font size, for label spacing


def fail(message):
    sys.exit(f"floorplan_picture: FAIL {message}")


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def text_width(text, size):
    return len(text) * size * CHAR_WIDTH


def spread(positions, spacing):
    """Push sorted label positions apart by at least spacing, keeping their mean."""
    order = sorted(range(len(positions)), key=lambda i: positions[i])
    placed = [positions[i] for i in order]
    for k in range(1, len(placed)):
        placed[k] = max(placed[k], placed[k - 1] + spacing)
    shift = (sum(positions) - sum(placed)) / len(placed) if placed else 0
    result = [0.0] * len(positions)
    for k, i in enumerate(order):
        result[i] = placed[k] + shift
    return result


def escape(text):
    return text.replace("&", "&amp;").replace("<", "&lt;").replace(">", "&gt;")


def layer_span(names, tech):
    levels = sorted({tech.findLayer(name).getRoutingLevel(): name for name in names}.items())
    if len(levels) > 1 and levels[-1][0] - levels[0][0] == len(levels) - 1:
        return f"{levels[0][1]} to {levels[-1][1]}"
    return ", ".join(name for _, name in levels)


def port_base(name):
    return name.split("[")[0]


def port_label(names):
    groups = {}
    for base in sorted({port_base(name) for name in names}):
        prefix = base.split("_")[0]
        groups.setdefault(prefix, []).append(base)
    labels = []
    for prefix, bases in groups.items():
        single = len(bases) == 1 and not any("[" in name for name in names if port_base(name) == bases[0])
        labels.append(bases[0] if single else prefix + "_*")
    return " + ".join(labels)


parser = argparse.ArgumentParser()
parser.add_argument("database", help="routed or placed tca_cluster database (.odb)")
parser.add_argument("svg", help="picture to write")
arguments = parser.parse_args()

# DATABASE
if not os.path.isfile(arguments.database):
    fail(f"database {arguments.database} not found")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"database {arguments.database} holds no block")
block = chip.getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = box_of(block.getDieArea())
die_width = (die[2] - die[0]) / dbu
die_height = (die[3] - die[1]) / dbu
if die_width <= 0 or die_height <= 0:
    fail("the die area is empty")

with open(arguments.database, "rb") as stream:
    digest = hashlib.sha256()
    for chunk in iter(lambda: stream.read(1 << 20), b""):
        digest.update(chunk)
database_hash = digest.hexdigest()[:16]

# MACROS
tiles = []
srams = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master not in (TILE_MASTER, SRAM_MASTER):
        continue
    if not inst.isPlaced():
        fail(f"{master} instance {inst.getName()} is not placed")
    pins = [box_of(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    entry = {"name": inst.getName(), "box": box_of(inst.getBBox()), "orient": inst.getOrient(),
             "pins": union(pins) if pins else None, "inst": inst}
    (tiles if master == TILE_MASTER else srams).append(entry)

if len(tiles) != TILE_COUNT:
    fail(f"found {len(tiles)} instances of {TILE_MASTER}, expected {TILE_COUNT}")
if len(srams) != SRAM_COUNT:
    fail(f"found {len(srams)} instances of {SRAM_MASTER}, expected {SRAM_COUNT}")

# SHIFT GROUPS
# A tile's group is the column whose group clock gate drives its clock pin,
# traced back through the clock tree's buffers and inverters.
for tile in tiles:
    iterm = tile["inst"].findITerm(TILE_CLOCK_PIN)
    net = iterm.getNet() if iterm is not None else None
    tile["group"] = None
    for _ in range(64):
        if net is None:
            break
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            break
        driver = drivers[0].getInst()
        match = GROUP_GATE.match(driver.getName())
        if match:
            tile["group"] = int(match.group(1))
            break
        inputs = [other for other in driver.getITerms() if other.isInputSignal() and other.getNet() is not None]
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    if tile["group"] is None:
        fail(f"the clock pin of {tile['name']} traces back to no group clock gate")

for sram in srams:
    match = re.search(r"u_column_([0-9]+)", sram["name"])
    sram["label"] = f"SRAM {match.group(1)}" if match else sram["name"].split(".")[0]

# KEEP-OUT
# The keep-out is every hard placement blockage in the die, with the routing
# layers that the obstructions over the same area block.
keep_outs = []
for blockage in block.getBlockages():
    if blockage.isSoft() or blockage.getInstance() is not None:
        continue
    box = box_of(blockage.getBBox())
    if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3] or box[0] >= box[2] or box[1] >= box[3]:
        continue
    layers = [obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getInstance() is None and box_of(obstruction.getBBox()) == box]
    keep_outs.append({"box": box, "layers": layers})
if not keep_outs:
    fail("no keep-out, the database holds no hard placement blockage in the die")

# SPINE
rows = [box_of(row.getBBox()) for row in block.getRows()]
if not rows:
    fail("no standard-cell rows, so the spine cannot be found")
spine = union(rows)

# PORTS
ports = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    base = port_base(bterm.getName())
    interface = next((entry for entry in INTERFACES if any(fnmatch.fnmatchcase(base, pattern) for pattern in entry[1])), OTHER_PORTS)
    for bpin in bterm.getBPins():
        for rect in bpin.getBoxes():
            box = box_of(rect)
            distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
            edge = min(distances, key=distances.get)
            ports.append({"name": bterm.getName(), "interface": interface, "edge": edge, "box": box,
                          "layer": rect.getTechLayer().getName()})
if not ports:
    fail("the block has no placed signal ports")

interfaces = [entry for entry in INTERFACES + [OTHER_PORTS] if any(port["interface"] is entry for port in ports)]
lanes = {}
for edge in ("north", "south", "west", "east"):
    on_edge = [entry for entry in interfaces if any(port["interface"] is entry and port["edge"] == edge for port in ports)]
    for index, entry in enumerate(on_edge):
        lanes[(edge, entry[0])] = index
lane_count = {edge: sum(1 for side, _ in lanes if side == edge) for edge in ("north", "south", "west", "east")}

# PORT CLUSTERS
# Ports of one interface on one edge split where they leave a gap and the
# port names on either side differ, so that each read stream pair is labelled
# under its own column.
clusters = []
for (edge, name), lane in lanes.items():
    along = 0 if edge in ("north", "south") else 1
    members = sorted((port for port in ports if port["edge"] == edge and port["interface"][0] == name),
                     key=lambda port: port["box"][along])
    groups = [[members[0]]]
    for port in members[1:]:
        gap = (port["box"][along] - max(other["box"][along + 2] for other in groups[-1])) / dbu
        previous = {port_base(other["name"]).split("_")[0] for other in groups[-1]}
        if gap > CLUSTER_GAP_UM and port_base(port["name"]).split("_")[0] not in previous:
            groups.append([])
        groups[-1].append(port)
    for group in groups:
        low = min(port["box"][along] for port in group)
        high = max(port["box"][along + 2] for port in group)
        clusters.append({"edge": edge, "lane": lane, "interface": group[0]["interface"], "low": low, "high": high,
                         "label": port_label([port["name"] for port in group]), "ports": group})

# LAYOUT
label_size = 11
label_room = {edge: 0.0 for edge in lane_count}
for cluster in clusters:
    if cluster["edge"] in ("west", "east"):
        label_room[cluster["edge"]] = max(label_room[cluster["edge"]], text_width(cluster["label"], label_size) + 22)
    else:
        label_room[cluster["edge"]] = max(label_room[cluster["edge"]], label_size + 8)


def margin(edge, minimum):
    if lane_count[edge] == 0:
        return minimum
    return max(minimum, 6 + lane_count[edge] * (LANE + LANE_GAP) + label_room[edge])


left = margin("west", 24)
right = margin("east", 46)
top = margin("north", 0) + 56
bottom_pins = margin("south", 0)
scale = (WIDTH - left - right) / die_width
die_px_height = die_height * scale


def x_of(value):
    return left + (value - die[0]) / dbu * scale


def y_of(value):
    return top + (die[3] - value) / dbu * scale


def rect(box, fill, stroke, width=1.0, extra=""):
    x0, y0, x1, y1 = x_of(box[0]), y_of(box[3]), x_of(box[2]), y_of(box[1])
    return (f'<rect x="{x0:.2f}" y="{y0:.2f}" width="{x1 - x0:.2f}" height="{y1 - y0:.2f}" '
            f'fill="{fill}" stroke="{stroke}" stroke-width="{width}"{extra}/>')


def line(path, width, colour="#1a202c"):
    return f'<path d="{path}" fill="none" stroke="{colour}" stroke-width="{width}"/>'


def text(x, y, content, size=label_size, anchor="middle", weight="normal", fill="#1a202c", extra=""):
    return (f'<text x="{x:.2f}" y="{y:.2f}" font-size="{size}" text-anchor="{anchor}" '
            f'font-weight="{weight}" fill="{fill}"{extra}>{escape(content)}</text>')


svg = []

# DIE AND SPINE
svg.append(rect(die, "#ffffff", "#1a202c", 1.5))
svg.append(rect(spine, SPINE_FILL, SPINE_LINE, 0.8, ' stroke-dasharray="4 3"'))

# MACROS
for tile in sorted(tiles, key=lambda entry: entry["name"]):
    box = tile["box"]
    svg.append(rect(box, TILE_FILL, TILE_LINE, 1.2))
    centre_x = x_of((box[0] + box[2]) / 2)
    centre_y = y_of((box[1] + box[3]) / 2)
    svg.append(text(centre_x, centre_y - 6, tile["name"], 14, weight="bold"))
    svg.append(text(centre_x, centre_y + 12, f"shift group {tile['group']}", 12))
    svg.append(text(centre_x, centre_y + 28, tile["orient"], 10, fill="#4a5568"))

for sram in sorted(srams, key=lambda entry: entry["name"]):
    box = sram["box"]
    svg.append(rect(box, SRAM_FILL, SRAM_LINE, 1.0))
    centre_x = x_of((box[0] + box[2]) / 2)
    centre_y = y_of((box[1] + box[3]) / 2)
    svg.append(text(centre_x, centre_y, sram["label"], 11,
                    extra=f' dominant-baseline="central" transform="rotate(-90 {centre_x:.2f} {centre_y:.2f})"'))

# Macro pin edges are a fraction of a micrometre deep, so they are drawn
# at least 3 px wide toward the macro's inside.
for macro in tiles + srams:
    if macro["pins"] is None:
        continue
    pins, box = macro["pins"], macro["box"]
    x0, y0, x1, y1 = x_of(pins[0]), y_of(pins[3]), x_of(pins[2]), y_of(pins[1])
    if x1 - x0 < 3:
        if (pins[0] + pins[2]) / 2 > (box[0] + box[2]) / 2:
            x0 = x1 - 3
        else:
            x1 = x0 + 3
    if y1 - y0 < 3:
        if (pins[1] + pins[3]) / 2 > (box[1] + box[3]) / 2:
            y1 = y0 + 3
        else:
            y0 = y1 - 3
    svg.append(f'<rect x="{x0:.2f}" y="{y0:.2f}" width="{x1 - x0:.2f}" height="{y1 - y0:.2f}" fill="{MACRO_PINS}"/>')

# KEEP-OUT
for keep_out in keep_outs:
    box = keep_out["box"]
    svg.append(rect(box, "url(#keep_out)", KEEP_OUT_LINE, 1.5))
    width_um = (box[2] - box[0]) / dbu
    height_um = (box[3] - box[1]) / dbu
    svg.append(text(x_of((box[0] + box[2]) / 2), y_of(box[3]) - 4, f"keep-out {width_um:g} x {height_um:g} um", 10,
                    fill=KEEP_OUT_LINE, weight="bold"))

# SPINE LABEL
# The label goes in the widest stretch of the spine that no macro or
# keep-out covers.
covers = sorted([(macro["box"][0], macro["box"][2]) for macro in srams if macro["box"][1] < spine[3] and macro["box"][3] > spine[1]]
                + [(keep_out["box"][0], keep_out["box"][2]) for keep_out in keep_outs])
gaps, start = [], spine[0]
for low, high in covers:
    if low > start:
        gaps.append((start, low))
    start = max(start, high)
gaps.append((start, spine[2]))
free = max(gaps, key=lambda gap: gap[1] - gap[0])
spine_height = (spine[3] - spine[1]) / dbu
spine_x = x_of((free[0] + free[1]) / 2)
spine_y = y_of((spine[1] + spine[3]) / 2)
svg.append(text(spine_x, spine_y - 4, "spine: top logic", 12, weight="bold", fill="#4a5568"))
svg.append(text(spine_x, spine_y + 12, f"rows {spine_height:.2f} um high", 10, fill="#4a5568"))

# PORT TICKS
# Ticks closer than a pixel merge into one bar, which keeps the file small.
for (edge, name), lane in lanes.items():
    entry = next(item for item in interfaces if item[0] == name)
    horizontal = edge in ("north", "south")
    spans = sorted(((x_of(port["box"][0]), x_of(port["box"][2])) if horizontal else (y_of(port["box"][3]), y_of(port["box"][1])))
                   for port in ports if port["edge"] == edge and port["interface"] is entry)
    bars = []
    for low, high in spans:
        low, high = min(low, (low + high) / 2 - 0.75), max(high, (low + high) / 2 + 0.75)
        if bars and low <= bars[-1][1] + 1.0:
            bars[-1][1] = max(bars[-1][1], high)
        else:
            bars.append([low, high])
    offset = 4 + lane * (LANE + LANE_GAP)
    for low, high in bars:
        if edge == "south":
            x, y, w, h = low, top + die_px_height + offset, high - low, LANE
        elif edge == "north":
            x, y, w, h = low, top - offset - LANE, high - low, LANE
        elif edge == "west":
            x, y, w, h = left - offset - LANE, low, LANE, high - low
        else:
            x, y, w, h = left + die_width * scale + offset, low, LANE, high - low
        svg.append(f'<rect x="{x:.2f}" y="{y:.2f}" width="{w:.2f}" height="{h:.2f}" fill="{entry[2]}"/>')

# PORT LABELS
for edge in ("north", "south", "west", "east"):
    on_edge = [cluster for cluster in clusters if cluster["edge"] == edge]
    if not on_edge:
        continue
    reach = 6 + lane_count[edge] * (LANE + LANE_GAP)
    if edge in ("north", "south"):
        wanted = [x_of((cluster["low"] + cluster["high"]) / 2) for cluster in on_edge]
        widest = max(text_width(cluster["label"], label_size) for cluster in on_edge)
        placed = spread(wanted, widest + 8)
        base = top + die_px_height + reach + label_size if edge == "south" else top - reach - 4
        for cluster, at in zip(on_edge, placed):
            svg.append(text(at, base, cluster["label"], label_size, fill=cluster["interface"][2]))
    else:
        # A label sits level with its ports where it can, and its leader meets
        # the lane within the span of the ports that it names.
        wanted = [y_of((cluster["low"] + cluster["high"]) / 2) for cluster in on_edge]
        placed = spread(wanted, label_size + 3)
        die_side = left if edge == "west" else left + die_width * scale
        direction = -1 if edge == "west" else 1
        for cluster, at in zip(on_edge, placed):
            lane_x = die_side + direction * (4 + cluster["lane"] * (LANE + LANE_GAP) + LANE)
            span_top, span_bottom = y_of(cluster["high"]), y_of(cluster["low"])
            anchor_y = min(max(at, span_top), span_bottom)
            bend_x = die_side + direction * (reach + 4)
            label_x = die_side + direction * (reach + 14)
            colour = cluster["interface"][2]
            svg.append(line(f"M{lane_x:.2f},{span_top:.2f} V{span_bottom:.2f}", 1.0, colour))
            svg.append(line(f"M{lane_x:.2f},{anchor_y:.2f} H{bend_x:.2f} L{label_x - direction * 2:.2f},{at:.2f}", 0.7, colour))
            svg.append(text(label_x, at, cluster["label"], label_size, anchor="end" if edge == "west" else "start",
                            fill=colour, extra=' dominant-baseline="central"'))

# DIMENSIONS
die_right = left + die_width * scale
die_bottom = top + die_px_height
dimension_y = top - 14 - (lane_count["north"] * (LANE + LANE_GAP) + label_room["north"] if lane_count["north"] else 0)
svg.append(line(f"M{left:.2f},{dimension_y:.2f} H{die_right:.2f} M{left:.2f},{dimension_y - 4:.2f} v8 "
                f"M{die_right:.2f},{dimension_y - 4:.2f} v8", 0.8))
svg.append(text((left + die_right) / 2, dimension_y - 4, f"{die_width:.2f} um", 11))
dimension_x = die_right + 14 + (lane_count["east"] * (LANE + LANE_GAP) + label_room["east"] if lane_count["east"] else 0)
svg.append(line(f"M{dimension_x:.2f},{top:.2f} V{die_bottom:.2f} M{dimension_x - 4:.2f},{top:.2f} h8 "
                f"M{dimension_x - 4:.2f},{die_bottom:.2f} h8", 0.8))
svg.append(text(dimension_x + 12, (top + die_bottom) / 2, f"{die_height:.2f} um", 11,
                extra=f' transform="rotate(90 {dimension_x + 12:.2f} {(top + die_bottom) / 2:.2f})"'))
svg.append(text(left, 20, f"{block.getName()} floorplan, die {die_width:.2f} x {die_height:.2f} um", 15, anchor="start", weight="bold"))

# SCALE BAR
bar_um = 50
bar_y = die_bottom + bottom_pins + 22
svg.append(line(f"M{left:.2f},{bar_y:.2f} h{bar_um * scale:.2f} M{left:.2f},{bar_y - 4:.2f} v8 "
                f"M{left + bar_um * scale:.2f},{bar_y - 4:.2f} v8", 1.2))
svg.append(text(left + bar_um * scale + 8, bar_y, f"{bar_um} um", 11, anchor="start", extra=' dominant-baseline="central"'))

# LEGEND
tile_box = tiles[0]["box"]
sram_box = srams[0]["box"]
keep_out = keep_outs[0]
legend_blocks = [
    (f'<rect width="14" height="10" fill="{TILE_FILL}" stroke="{TILE_LINE}"/>',
     f"{TILE_MASTER}, {(tile_box[2] - tile_box[0]) / dbu:.2f} x {(tile_box[3] - tile_box[1]) / dbu:.2f} um, shift group and orientation"),
    (f'<rect width="14" height="10" fill="{SRAM_FILL}" stroke="{SRAM_LINE}"/>',
     f"{SRAM_MASTER}, {(sram_box[2] - sram_box[0]) / dbu:.2f} x {(sram_box[3] - sram_box[1]) / dbu:.2f} um, numbered by column"),
    (f'<rect y="6" width="14" height="4" fill="{MACRO_PINS}"/>', "macro pin edge"),
    (f'<rect width="14" height="10" fill="{SPINE_FILL}" stroke="{SPINE_LINE}" stroke-dasharray="4 3"/>',
     "spine, the extent of the standard-cell rows"),
    (f'<rect width="14" height="10" fill="url(#keep_out)" stroke="{KEEP_OUT_LINE}"/>',
     "keep-out, no cells" + (f", routing blocked on {layer_span(keep_out['layers'], tech)}" if keep_out["layers"] else "")),
]
legend_ports = []
for entry in interfaces:
    members = [port for port in ports if port["interface"] is entry]
    edges = sorted({port["edge"] for port in members}, key=("north", "south", "west", "east").index)
    layers = layer_span({port["layer"] for port in members}, tech)
    count = len({port["name"] for port in members})
    legend_ports.append((f'<rect width="14" height="10" fill="{entry[2]}"/>',
                         f"{entry[0]}, {count:,} {'pin' if count == 1 else 'pins'}, {' and '.join(edges)} edge, {layers}"))

legend_top = bar_y + 22
row_height = 17
svg.append(text(left, legend_top, "Blocks", 12, anchor="start", weight="bold"))
svg.append(text(left + 400, legend_top, "Ports", 12, anchor="start", weight="bold"))
for column, entries in ((left, legend_blocks), (left + 400, legend_ports)):
    for index, (swatch, label) in enumerate(entries):
        y = legend_top + 10 + index * row_height
        svg.append(f'<g transform="translate({column:.2f},{y:.2f})">{swatch}</g>')
        svg.append(text(column + 20, y + 9, label, 11, anchor="start"))
legend_rows = max(len(legend_blocks), len(legend_ports))
note_y = legend_top + 10 + legend_rows * row_height + 14
notes = [
    "A tile's shift group is the column of the group clock gate that drives its clk pin.",
    "Signal and supply wires are not drawn. The supply enters from the bump array through M8 and M9.",
]
for index, note in enumerate(notes):
    svg.append(text(left, note_y + index * 15, note, 11, anchor="start", fill="#4a5568"))
height = note_y + len(notes) * 15

# WRITE
# The picture goes to a temporary file first, so that a failed run leaves
# no partial picture behind.
header = (f"<!-- Generated by scripts/floorplan_picture.py from {arguments.database} "
          f"(sha256 {database_hash}...), do not edit -->")
document = "\n".join([
    header,
    f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{height:.0f}" viewBox="0 0 {WIDTH} {height:.0f}" '
    f'font-family="{FONT}">',
    "<defs>",
    f'<pattern id="keep_out" width="6" height="6" patternUnits="userSpaceOnUse" patternTransform="rotate(45)">'
    f'<rect width="6" height="6" fill="#fde8e8"/>'
    f'<line x1="0" y1="0" x2="0" y2="6" stroke="{KEEP_OUT_LINE}" stroke-width="1.2"/></pattern>',
    "</defs>",
    f'<rect width="{WIDTH}" height="{height:.0f}" fill="#ffffff"/>',
    *svg,
    "</svg>",
    "",
])
temporary = arguments.svg + ".partial"
with open(temporary, "w") as stream:
    stream.write(document)
os.replace(temporary, arguments.svg)
print(f"floorplan_picture: {arguments.svg}, {len(tiles)} tiles, {len(srams)} SRAMs, {len(keep_outs)} keep-out, "
      f"{len({port['name'] for port in ports})} signal ports, die {die_width:.2f} x {die_height:.2f} um")
