import collections
import os
import re

import pya

lef_files = lefs.split()
large_height = int(globals().get("height", 1800))
small_png = globals().get("small", "")
small_height = int(globals().get("small_height", 560))

# UNITS
# Cells are drawn as filled boxes by unit, because the routed metal hides any coloring. Synthesis flattened
# the netlist, so only the flops keep their hierarchy in their names. The rest take the unit of their
# neighbours over the signal nets further down.
UNITS = [
    ("slice0", "CORRELATOR SLICE 0", "SLICE 0", 0x1f4e9c),
    ("slice1", "CORRELATOR SLICE 1", "SLICE 1", 0x74a9e8),
    ("slice2", "CORRELATOR SLICE 2", "SLICE 2", 0x137a7f),
    ("slice3", "CORRELATOR SLICE 3", "SLICE 3", 0x6ccac2),
    ("slice4", "CORRELATOR SLICE 4", "SLICE 4", 0x5a55d6),
    ("sequencer", "SEQUENCER", "SEQUENCER", 0xff7f0e),
    ("detector", "DETECTOR", "DETECTOR", 0xd62728),
    ("cordic", "CORDIC", "CORDIC", 0xff9896),
    ("bearing", "BEARING", "BEARING", 0x9a4fc4),
    ("chain", "CHAIN", "CHAIN", 0x2ca02c),
    ("regs", "REGISTERS", "REGISTERS", 0xa6d96a),
    ("ingress", "SAMPLE INGRESS", "INGRESS", 0x8c564b),
    ("sram_port", "SRAM ADDRESS AND CAPTURE", "SRAM PORTS", 0xd2b07c),
    ("bist", "BIST AND RESET", "BIST, RESET", 0xe6c229),
    ("edge", "EDGE REGISTERS, PORT BUFFERS", "EDGE, PORT BUF", 0x101010),
    ("tree", "CLOCK TREE", "CLOCK TREE", 0x6e6e6e),
    ("other", "OTHER, UNASSIGNED", "OTHER", 0xa8a8a8),
    ("spare", "SPARE CELLS", "SPARES", 0x00c800),
    ("decap", "DECAP", "DECAP", 0x8fd3c8),
    ("fill", "FILL", "FILL", 0xe4e4e4),
]
LAST = ("edge", "spare")
DRAW_ORDER = ["fill", "decap", "other", "tree"] + [unit[0] for unit in UNITS if unit[0] not in ("fill", "decap", "other", "tree") + LAST] + list(LAST)
VOTING = {unit[0] for unit in UNITS} - {"edge", "tree", "other", "fill", "decap", "spare"}

NAME_RULES = [
    (re.compile(r"^spare_r\d+c\d+_"), "spare"),
    (re.compile(r"^(west|east)_delay_\d+_[a-z]$"), "edge"),
    (re.compile(r"^clk_trunk_\d+$"), "trunk"),
    (re.compile(r"^(clkbuf|clkload|delaybuf|clk_gate_buffer|clk_split)"), "tree"),
    (re.compile(r"^g_slice\[(\d+)\]\."), "slice"),
    (re.compile(r"^u_sequencer\."), "sequencer"),
    (re.compile(r"^u_detector\."), "detector"),
    (re.compile(r"^u_cordic\."), "cordic"),
    (re.compile(r"^u_bearing\."), "bearing"),
    (re.compile(r"^u_chain\."), "chain"),
    (re.compile(r"^u_regs\."), "regs"),
    (re.compile(r"^u_ingress\."), "ingress"),
    (re.compile(r"^(g_history\[\d+\]|u_replica)\."), "sram_port"),
    (re.compile(r"^u_(bist|reset)\."), "bist"),
    (re.compile(r"^u_edge\."), "edge"),
    (re.compile(r"^(input|output)\d+$"), "edge"),
    (re.compile(r"^scan_(in|out)_buffer_\d+$"), "edge"),
]
VOTE_FANOUT = 24  # nets with more pins are buffer trees or scan controls and carry no unit


def unit_of(name, master):
    if master.get("class") == "CORE SPACER":
        return "decap" if master.get("name", "").startswith("sg13g2_decap") else "fill"
    for pattern, unit in NAME_RULES:
        match = pattern.match(name)
        if match:
            return f"slice{match.group(1)}" if unit == "slice" else unit
    return None


# LEF
def read_lef(path, macros):
    macro = None
    pin = None
    use = "SIGNAL"
    for line in open(path):
        tokens = line.split()
        if not tokens:
            continue
        key = tokens[0]
        if key == "MACRO":
            macro = {"size": (0.0, 0.0), "class": "", "pins": set(), "pin_y": [], "name": tokens[1]}
            macros[tokens[1]] = macro
            name = tokens[1]
        elif macro is None:
            continue
        elif key == "CLASS" and pin is None:
            macro["class"] = " ".join(tokens[1:]).rstrip(" ;")
        elif key == "SIZE":
            macro["size"] = (float(tokens[1]), float(tokens[3]))
        elif key == "PIN":
            pin = tokens[1]
            use = "SIGNAL"
            macro["pins"].add(pin)
        elif key == "USE" and pin is not None:
            use = tokens[1]
        elif key == "RECT" and pin is not None and use not in ("POWER", "GROUND"):
            numbers = [float(token) for token in tokens[1:5]]
            macro["pin_y"].append((numbers[1] + numbers[3]) / 2)
        elif key == "END" and len(tokens) > 1:
            if pin is not None and tokens[1] == pin:
                pin = None
            elif tokens[1] == name:
                macro = None


macros = {}
for path in lef_files:
    read_lef(path, macros)

# DEF
points = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")
components = {}
pins = []
nets = {}
trunk_wires = []
die = None
dbu = 1000.0
design_name = ""
section = None
statement = ""
net = None
in_connections = False

with open(design) as stream:
    for line in stream:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("DESIGN "):
                design_name = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE"):
                dbu = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                corners = [(int(x), int(y)) for x, y in points.findall(stripped)]
                die = (min(c[0] for c in corners), min(c[1] for c in corners),
                       max(c[0] for c in corners), max(c[1] for c in corners))
            elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            net = None
            continue

        if section in ("COMPONENTS", "PINS"):
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            tokens = statement.split()
            statement = ""
            if section == "COMPONENTS":
                status = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")), None)
                if status is None:
                    continue
                halo = None
                if "HALO" in tokens:
                    index = tokens.index("HALO")
                    halo = [int(token) for token in tokens[index + 1:index + 5]]
                components[tokens[1].replace("\\", "")] = {
                    "master": tokens[2], "x": int(tokens[status + 2]), "y": int(tokens[status + 3]),
                    "orient": tokens[status + 5], "halo": halo}
            else:
                status = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")), None)
                if status is None or "SPECIAL" in tokens:
                    continue
                direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INOUT"
                layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else ""
                pins.append({"name": tokens[1], "direction": direction, "layer": layer,
                             "x": int(tokens[status + 2]), "y": int(tokens[status + 3])})
            continue

        # Nets, with wires kept for the clock trunk only
        if stripped.startswith("- "):
            tokens = stripped.split()
            name = tokens[1].replace("\\", "")
            net = {"cells": [], "clock": False, "trunk": name == "clk" or name.startswith("clk_trunk_net_")}
            nets[name] = net
            in_connections = True
            tokens = tokens[2:]
        elif net is None:
            continue
        elif stripped.startswith(("NEW ", "+ ROUTED ", "+ FIXED ", "+ COVER ")):
            in_connections = False
            if net["trunk"]:
                tokens = stripped.split()
                if "RECT" in tokens or "VIRTUAL" in tokens:
                    continue
                route = []
                for x, y in points.findall(stripped):
                    x = route[-1][0] if x == "*" else int(x)
                    y = route[-1][1] if y == "*" else int(y)
                    route.append((x, y))
                for start, end in zip(route, route[1:]):
                    trunk_wires.append((start, end))
            continue
        else:
            tokens = stripped.split()
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                in_connections = False
                if tokens[index + 1:index + 3] == ["USE", "CLOCK"]:
                    net["clock"] = True
            elif token == "(" and in_connections and index + 2 < len(tokens):
                cell = tokens[index + 1].replace("\\", "")
                if cell != "PIN":
                    net["cells"].append((cell, tokens[index + 2]))
                else:
                    net.setdefault("pins", []).append(tokens[index + 2])
                index += 3
            index += 1

if die is None:
    raise RuntimeError(f"{design}: no DIEAREA")
if not components:
    raise RuntimeError(f"{design}: no placed components")
missing = sorted({cell["master"] for cell in components.values() if cell["master"] not in macros})
if missing:
    raise RuntimeError(f"masters missing from the LEF files: {' '.join(missing[:10])}")

# UNIT OF EACH CELL
unit = {}
for name, cell in components.items():
    assigned = unit_of(name, macros[cell["master"]])
    if assigned is not None:
        unit[name] = assigned


def is_flop(name):
    master_pins = macros[components[name]["master"]]["pins"]
    return "CLK" in master_pins and "D" in master_pins


# The west registers and east registers sit behind the port buffers and keep the names of the unit that
# owns them, so they are found over the pin nets.
nets_of_cell = collections.defaultdict(list)
for name, net in nets.items():
    for cell, _ in net["cells"]:
        nets_of_cell[cell].append(name)
for name, net in nets.items():
    if not net.get("pins") or not re.match(r"(smp|chain)_(in|out)_", name):
        continue
    for buffer, _ in net["cells"]:
        if unit.get(buffer) != "edge":
            continue
        for behind in nets_of_cell[buffer]:
            if behind == name:
                continue
            for cell, pin in nets[behind]["cells"]:
                if cell in components and is_flop(cell) and pin == ("D" if "_in_" in name else "Q"):
                    unit[cell] = "edge"

pending = {name for name in components if name not in unit and macros[components[name]["master"]]["class"] != "BLOCK"}
vote_nets = [net["cells"] for net in nets.values() if not net["clock"] and 2 <= len(net["cells"]) <= VOTE_FANOUT]
neighbours = collections.defaultdict(list)
for cells in vote_nets:
    names = [cell for cell, _ in cells]
    for cell in names:
        if cell in pending:
            neighbours[cell].extend(other for other in names if other != cell)
while pending:
    updates = {}
    for cell in pending:
        votes = collections.Counter(unit[other] for other in neighbours[cell] if unit.get(other) in VOTING)
        if votes:
            updates[cell] = votes.most_common(1)[0][0]
    if not updates:
        break
    unit.update(updates)
    pending -= updates.keys()
for cell in pending:
    unit[cell] = "other"

counts = collections.Counter(unit[name] for name in components if name in unit)

# Spare groups, at the mean of their cells' centers
group_points = collections.defaultdict(list)
for name, cell in components.items():
    match = re.match(r"^(spare_r\d+c\d+)_", name)
    if match:
        width, height = macros[cell["master"]]["size"]
        group_points[match.group(1)].append((cell["x"] + width * dbu / 2, cell["y"] + height * dbu / 2))
spare_groups = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                for group, points in group_points.items()}
print(f"spare groups: {len(spare_groups)}")
print("cells by unit: " + ", ".join(f"{key} {counts[key]}" for key, *_ in UNITS) + f", trunk {counts['trunk']}")

# SRAMS
srams = []
for name, cell in components.items():
    master = macros[cell["master"]]
    if master["class"] != "BLOCK":
        continue
    match = re.match(r"g_history\[(\d+)\]", name)
    label = f"H{match.group(1)}" if match else ("R" if name.startswith("u_replica") else name.split(".")[0].upper())
    width, height = master["size"]
    pin_south = sum(master["pin_y"]) / max(1, len(master["pin_y"])) < height / 2
    if cell["orient"] in ("FS", "S"):
        pin_south = not pin_south
    srams.append({"label": label, "instance": name.split(".")[0], "master": cell["master"],
                  "orient": {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}.get(cell["orient"], cell["orient"]),
                  "box": (cell["x"], cell["y"], cell["x"] + width * dbu, cell["y"] + height * dbu),
                  "halo": cell["halo"], "pin_south": pin_south})
srams.sort(key=lambda sram: sram["label"])

# CLOCK TRUNK
trunk_cells = sorted((name for name in components if unit.get(name) == "trunk"), key=lambda name: int(name.rsplit("_", 1)[1]))
clock_pin = next((pin for pin in pins if pin["name"] == "clk"), None)

# PIN BANDS
die_x0, die_y0, die_x1, die_y1 = die
edges = collections.defaultdict(list)
for pin in pins:
    distances = {"WEST": pin["x"] - die_x0, "EAST": die_x1 - pin["x"], "SOUTH": pin["y"] - die_y0, "NORTH": die_y1 - pin["y"]}
    edge = min(distances, key=distances.get)
    base = re.sub(r"\[\d+\]$", "", pin["name"])
    parts = base.split("_")
    pin["family"] = "_".join(parts[:2]) if len(parts) > 2 else parts[0]
    edges[edge].append(pin)


# DRAWING
def color(value):
    return pya.QColor((value >> 16) & 0xff, (value >> 8) & 0xff, value & 0xff)


text_generator = pya.TextGenerator.default_generator()
cap_height = text_generator.text("H", 0.001, 1.0).bbox().height()


def text_width(text, size):
    return text_generator.text(text, 0.001, 1.0).bbox().width() * size / cap_height


def draw_text(painter, text, x, y, size, value=0x000000, anchor="left", vertical="bottom", backing=None):
    # Text is drawn with the stroke font of KLayout, because -zz starts Qt without a font database and
    # QPainter.drawText crashes there.
    region = text_generator.text(text, 0.001, 1.0)
    scale = size / cap_height
    width = region.bbox().width() * scale
    left = x - {"left": 0, "center": width / 2, "right": width}[anchor]
    base = y + {"bottom": 0, "middle": size / 2, "top": size}[vertical]
    if backing is not None:
        pad = size * 0.3
        painter.fillRect(pya.QRectF(left - pad, base - size - pad, width + 2 * pad, size + 2 * pad), color(backing))
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    painter.setBrush(pya.QBrush(color(value)))
    for polygon in region.each():
        outline = polygon.resolved_holes() if polygon.holes() else polygon
        painter.drawPolygon(pya.QPolygonF([pya.QPointF(left + point.x * scale, base - point.y * scale)
                                           for point in outline.each_point_hull()]))
    return width


def band_text(edge, edge_pins, compact):
    directions = {pin["direction"] for pin in edge_pins}
    kind = directions.pop() + " " if len(directions) == 1 and directions <= {"INPUT", "OUTPUT"} else ""
    layers = "/".join(sorted({pin["layer"] for pin in edge_pins})).upper()
    if edge in ("WEST", "EAST"):
        low = (min(pin["y"] for pin in edge_pins) - die[1]) / dbu
        high = (max(pin["y"] for pin in edge_pins) - die[1]) / dbu
        if compact:
            return [edge, kind.strip(), str(len(edge_pins))]
        return [f"{edge} {kind}BAND", f"{len(edge_pins)} PINS ON {layers}", f"Y {low:.0f} TO {high:.0f} UM"]
    low = (min(pin["x"] for pin in edge_pins) - die[0]) / dbu
    high = (max(pin["x"] for pin in edge_pins) - die[0]) / dbu
    if compact:
        return [f"{edge} BAND, {len(edge_pins)} PINS"]
    families = []
    for pin in sorted(edge_pins, key=lambda pin: pin["x"]):
        if pin["family"].upper() not in families:
            families.append(pin["family"].upper())
    return [f"{edge} {kind}BAND  {len(edge_pins)} PINS ON {layers}  X {low:.0f} TO {high:.0f} UM  {', '.join(families)}"]


def label_spots(boxes, keys, bin_size):
    # The densest 3 x 3 window of bins for each unit, best first, as label candidates.
    spots = {}
    for key in keys:
        area = collections.Counter()
        for x0, y0, x1, y1 in boxes[key]:
            area[(int((x0 + x1) / 2 // bin_size), int((y0 + y1) / 2 // bin_size))] += (x1 - x0) * (y1 - y0)
        window = collections.Counter()
        for (ix, iy), value in area.items():
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    window[(ix + dx, iy + dy)] += value
        spots[key] = [((ix + 0.5) * bin_size, (iy + 0.5) * bin_size) for (ix, iy), _ in window.most_common(40)]
    return spots


def render(path, height_px, compact):
    k = height_px / 1800.0
    title_size = max(13, round(30 * k))
    label_size = max(9, round(17 * k))
    small_size = max(8, round(13 * k))
    sram_size = max(14, round(44 * k))
    tick = max(5, round(14 * k))

    die_w = (die_x1 - die_x0) / dbu
    die_h = (die_y1 - die_y0) / dbu
    top = round(title_size * 2.6)
    bottom = round(label_size * (3.2 if compact else 5.5))
    side = 0
    for edge in ("WEST", "EAST"):
        texts = band_text(edge, edges[edge], compact) if edges[edge] else []
        if not compact:
            texts += [f"{family.upper()} {len(edges[edge])}" for family in {pin["family"] for pin in edges[edge]}]
        side = max([side] + [text_width(text, label_size) for text in texts])
    side = round(side + 3 * tick + label_size)
    scale = (height_px - top - bottom) / die_h
    origin_x = side
    origin_y = top
    legend_x = origin_x + die_w * scale + side
    legend_w = max(text_width(entry[2 if compact else 1] + ("" if compact else " 00,000"), label_size) for entry in UNITS) + 3 * label_size
    width_px = round(legend_x + legend_w + label_size)

    def px(x):
        return origin_x + (x - die_x0) / dbu * scale

    def py(y):
        return origin_y + (die_y1 - y) / dbu * scale

    image = pya.QImage(width_px, height_px, pya.QImage.Format_RGB32)
    image.fill(pya.QColor(255, 255, 255))
    painter = pya.QPainter(image)

    # Cells
    boxes = collections.defaultdict(list)
    for name, cell in components.items():
        kind = unit.get(name)
        if kind is None or kind == "trunk":
            continue
        width, height = macros[cell["master"]]["size"]
        if cell["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[kind].append((cell["x"], cell["y"], cell["x"] + width * dbu, cell["y"] + height * dbu))

    # A row is about one pixel high in the small picture, so the cells are drawn oversampled and scaled down.
    factor = 4 if compact else 2
    fine = scale * factor
    cells_image = pya.QImage(round(die_w * fine), round(die_h * fine), pya.QImage.Format_RGB32)
    cells_image.fill(pya.QColor(255, 255, 255))
    cells_painter = pya.QPainter(cells_image)
    for kind in DRAW_ORDER:
        fill = color(next(entry[3] for entry in UNITS if entry[0] == kind))
        for x0, y0, x1, y1 in boxes[kind]:
            cells_painter.fillRect(pya.QRectF((x0 - die_x0) / dbu * fine, (die_y1 - y1) / dbu * fine,
                                              (x1 - x0) / dbu * fine, (y1 - y0) / dbu * fine), fill)
    cells_painter.end()
    painter.drawImage(pya.QPointF(px(die_x0), py(die_y1)),
                      cells_image.scaled(round(die_w * scale), round(die_h * scale), pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation))

    # Spare groups: a ring around each group's cells
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    ring = max(4.0, 14 * k)
    for x, y in spare_groups.values():
        pen = pya.QPen(color(0x007000))
        pen.setWidthF(max(1.5, 3 * k))
        painter.setPen(pen)
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.drawEllipse(pya.QPointF(px(x), py(y)), ring, ring)

    # SRAMs, their halos and pin sides
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    for sram in srams:
        x0, y0, x1, y1 = sram["box"]
        if sram["halo"]:
            left, bottom_halo, right, top_halo = sram["halo"]
            pen = pya.QPen(color(0x505050))
            pen.setWidthF(max(1.0, 1.5 * k))
            pen.setStyle(pya.Qt.DashLine)
            painter.setPen(pen)
            painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            painter.drawRect(pya.QRectF(px(x0 - left), py(y1 + top_halo), (x1 - x0 + left + right) / dbu * scale,
                                        (y1 - y0 + bottom_halo + top_halo) / dbu * scale))
        rectangle = pya.QRectF(px(x0), py(y1), (x1 - x0) / dbu * scale, (y1 - y0) / dbu * scale)
        painter.fillRect(rectangle, color(0xfafafa))
        strip = max(3.0, 7 * k)
        strip_y = py(y0) - strip if sram["pin_south"] else py(y1)
        painter.fillRect(pya.QRectF(px(x0), strip_y, (x1 - x0) / dbu * scale, strip), color(0xb03060))
        pen = pya.QPen(color(0x000000))
        pen.setWidthF(max(1.5, 3 * k))
        painter.setPen(pen)
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.drawRect(rectangle)
        center_x = (px(x0) + px(x1)) / 2
        center_y = (py(y0) + py(y1)) / 2
        draw_text(painter, sram["label"], center_x, center_y - (0 if compact else sram_size * 0.2), sram_size,
                  anchor="center", vertical="middle")
        if not compact:
            details = f"{sram['instance'].upper()}  {sram['master'].split('_')[3].upper()}  {sram['orient']}"
            draw_text(painter, details, center_x, center_y + sram_size * 0.55, small_size, 0x303030,
                      anchor="center", vertical="top")

    # Clock trunk
    if trunk_cells:
        centers = []
        for name in trunk_cells:
            cell = components[name]
            width, height = macros[cell["master"]]["size"]
            centers.append((cell["x"] + width * dbu / 2, cell["y"] + height * dbu / 2))
        path_points = ([(clock_pin["x"], clock_pin["y"])] if clock_pin else []) + centers
        path_points.append(((die_x0 + die_x1) / 2, (die_y0 + die_y1) / 2))
        pen = pya.QPen(color(0x000000))
        pen.setWidthF(max(1.0, 2 * k))
        pen.setStyle(pya.Qt.DashLine)
        painter.setPen(pen)
        for start, end in zip(path_points, path_points[1:]):
            painter.drawLine(pya.QPointF(px(start[0]), py(start[1])), pya.QPointF(px(end[0]), py(end[1])))
        for casing, value in ((max(3.0, 8 * k), 0xffffff), (max(2.0, 5 * k), 0xe000e0)):
            pen = pya.QPen(color(value))
            pen.setWidthF(casing)
            pen.setCapStyle(pya.Qt.FlatCap)
            painter.setPen(pen)
            for start, end in trunk_wires:
                painter.drawLine(pya.QPointF(px(start[0]), py(start[1])), pya.QPointF(px(end[0]), py(end[1])))
        marker = max(5.0, 14 * k)
        pen = pya.QPen(color(0xffffff))
        pen.setWidthF(max(1.0, 2 * k))
        painter.setPen(pen)
        painter.setBrush(pya.QBrush(color(0x000000)))
        for x, y in centers:
            painter.drawRect(pya.QRectF(px(x) - marker / 2, py(y) - marker / 2, marker, marker))
        end_x, end_y = centers[-1]
        trunk_label = "CLOCK TRUNK" if not compact else "TRUNK"
        draw_text(painter, trunk_label, px(end_x) + marker, py(end_y) - marker, label_size, 0x000000, backing=0xffffff)
        trunk_box = (px(end_x) + marker - label_size * 0.3, py(end_y) - marker - label_size * 1.3,
                     px(end_x) + marker + text_width(trunk_label, label_size) + label_size * 0.3, py(end_y) - marker + label_size * 0.3)

    # Unit names
    # Each unit is named once, at its densest spot that keeps clear of the SRAMs and the names placed before.
    if not compact:
        taken = [(px(sram["box"][0]), py(sram["box"][3]), px(sram["box"][2]), py(sram["box"][1])) for sram in srams]
        if trunk_cells:
            taken.append(trunk_box)
        keys = sorted((key for key in VOTING if boxes[key]), key=lambda key: -counts[key])
        spots = label_spots(boxes, keys, 30 * dbu)
        for key in keys:
            long_label, short_label, value = next(entry[1:] for entry in UNITS if entry[0] == key)
            width = text_width(short_label, label_size)
            for x, y in spots[key]:
                box = (px(x) - width / 2 - label_size * 0.5, py(y) - label_size, px(x) + width / 2 + label_size * 0.5, py(y) + label_size)
                if all(box[2] < other[0] or box[0] > other[2] or box[3] < other[1] or box[1] > other[3] for other in taken):
                    break
            else:
                continue
            taken.append(box)
            frame = pya.QRectF(box[0], box[1], box[2] - box[0], box[3] - box[1])
            painter.fillRect(frame, color(0xffffff))
            pen = pya.QPen(color(value))
            pen.setWidthF(max(2.0, 3 * k))
            painter.setPen(pen)
            painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            painter.drawRect(frame)
            draw_text(painter, short_label, px(x), py(y), label_size, anchor="center", vertical="middle")

    # Die outline
    pen = pya.QPen(color(0x000000))
    pen.setWidthF(max(1.0, 2 * k))
    painter.setPen(pen)
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.drawRect(pya.QRectF(px(die_x0), py(die_y1), die_w * scale, die_h * scale))

    # Pin bands
    pin_colors = {"INPUT": 0x1f4e9c, "OUTPUT": 0xc0392b, "INOUT": 0x2ca02c}
    for edge, edge_pins in edges.items():
        pen = pya.QPen()
        pen.setWidthF(max(1.0, 1.2 * k))
        for pin in edge_pins:
            pen.setColor(color(0xe000e0 if pin["name"] == "clk" else pin_colors.get(pin["direction"], 0x000000)))
            painter.setPen(pen)
            x, y = px(pin["x"]), py(pin["y"])
            if edge == "WEST":
                painter.drawLine(pya.QPointF(x - tick, y), pya.QPointF(x, y))
            elif edge == "EAST":
                painter.drawLine(pya.QPointF(x, y), pya.QPointF(x + tick, y))
            elif edge == "SOUTH":
                painter.drawLine(pya.QPointF(x, y), pya.QPointF(x, y + tick))
            else:
                painter.drawLine(pya.QPointF(x, y - tick), pya.QPointF(x, y))

        families = collections.OrderedDict()
        for pin in sorted(edge_pins, key=lambda pin: (pin["y"], pin["x"])):
            families.setdefault(pin["family"], []).append(pin)
        bracket = pya.QPen(color(0x000000))
        bracket.setWidthF(max(1.0, 1.5 * k))
        gap = tick + max(2, 4 * k)

        if edge in ("WEST", "EAST"):
            low = min(pin["y"] for pin in edge_pins)
            high = max(pin["y"] for pin in edge_pins)
            sign = -1 if edge == "WEST" else 1
            edge_x = px(die_x0) if edge == "WEST" else px(die_x1)
            anchor = "right" if edge == "WEST" else "left"
            text_x = edge_x + sign * (gap + 2 * tick)
            for family, members in families.items():
                family_low = py(min(pin["y"] for pin in members))
                family_high = py(max(pin["y"] for pin in members))
                painter.setPen(bracket)
                bar_x = edge_x + sign * gap
                painter.drawLine(pya.QPointF(bar_x, family_low), pya.QPointF(bar_x, family_high))
                painter.drawLine(pya.QPointF(bar_x, family_low), pya.QPointF(bar_x - sign * tick * 0.5, family_low))
                painter.drawLine(pya.QPointF(bar_x, family_high), pya.QPointF(bar_x - sign * tick * 0.5, family_high))
                if not compact:
                    draw_text(painter, f"{family.upper()} {len(members)}", text_x, (family_low + family_high) / 2,
                              small_size, 0x303030, anchor=anchor, vertical="middle")
            line_y = py(low) + label_size * 1.6
            for line in band_text(edge, edge_pins, compact):
                draw_text(painter, line, edge_x + sign * (gap + tick), line_y, label_size, anchor=anchor, vertical="top")
                line_y += label_size * 1.5
        else:
            low = min(pin["x"] for pin in edge_pins)
            high = max(pin["x"] for pin in edge_pins)
            sign = 1 if edge == "SOUTH" else -1
            edge_y = py(die_y0) if edge == "SOUTH" else py(die_y1)
            bar_y = edge_y + sign * gap
            painter.setPen(bracket)
            painter.drawLine(pya.QPointF(px(low), bar_y), pya.QPointF(px(high), bar_y))
            draw_text(painter, band_text(edge, edge_pins, compact)[0], px(low), bar_y + sign * label_size * 0.6, label_size,
                      vertical="top" if edge == "SOUTH" else "bottom")
            if clock_pin is not None and clock_pin in edge_pins:
                draw_text(painter, "CLK", px(clock_pin["x"]), edge_y - label_size * 0.5, small_size, 0xe000e0,
                          anchor="left", backing=0xffffff)

    # Title
    title = f"{design_name.upper()}   DIE {die_w:.2f} X {die_h:.2f} UM   {os.path.splitext(os.path.basename(design))[0].upper()}"
    draw_text(painter, title, origin_x, title_size * 1.7, title_size)

    # Legend
    x = legend_x
    y = origin_y
    row = label_size * 1.7
    swatch = label_size * 1.2
    draw_text(painter, "UNITS" if compact else "UNITS (CELLS)", x, y, label_size, vertical="top")
    y += row * 1.3
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    for key, long_label, short_label, value in UNITS:
        if not counts[key]:
            continue
        painter.fillRect(pya.QRectF(x, y, swatch, swatch), color(value))
        label = short_label if compact else f"{long_label} {counts[key]:,}"
        draw_text(painter, label, x + swatch * 1.5, y + swatch / 2, label_size, vertical="middle")
        y += row
    y += row * 0.5

    extras = [("sram", "SRAM, PIN SIDE" if compact else "SRAM AND PIN SIDE"),
              ("group", "SPARE GROUP" if compact else f"SPARE GROUP, {len(spare_groups)}"),
              ("halo", "SRAM HALO"),
              ("input", "INPUT PIN"), ("output", "OUTPUT PIN")]
    if trunk_cells:
        extras.insert(2, ("trunk", "CLOCK TRUNK" if compact else f"CLOCK TRUNK, {len(trunk_cells)} CELLS"))
    for key, label in extras:
        box = pya.QRectF(x, y, swatch, swatch)
        if key == "sram":
            painter.fillRect(box, color(0xfafafa))
            painter.fillRect(pya.QRectF(x, y + swatch * 0.7, swatch, swatch * 0.3), color(0xb03060))
            pen = pya.QPen(color(0x000000))
            pen.setWidthF(max(1.5, 2 * k))
            painter.setPen(pen)
            painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            painter.drawRect(box)
        elif key == "group":
            pen = pya.QPen(color(0x007000))
            pen.setWidthF(max(1.5, 3 * k))
            painter.setPen(pen)
            painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            painter.drawEllipse(pya.QPointF(x + swatch / 2, y + swatch / 2), swatch / 2, swatch / 2)
        elif key == "halo":
            pen = pya.QPen(color(0x505050))
            pen.setWidthF(max(1.0, 1.5 * k))
            pen.setStyle(pya.Qt.DashLine)
            painter.setPen(pen)
            painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            painter.drawRect(box)
        elif key == "trunk":
            pen = pya.QPen(color(0xe000e0))
            pen.setWidthF(max(2.0, 5 * k))
            painter.setPen(pen)
            painter.drawLine(pya.QPointF(x, y + swatch / 2), pya.QPointF(x + swatch, y + swatch / 2))
            painter.fillRect(pya.QRectF(x + swatch * 0.3, y + swatch * 0.3, swatch * 0.4, swatch * 0.4), color(0x000000))
        else:
            pen = pya.QPen(color(pin_colors["INPUT" if key == "input" else "OUTPUT"]))
            pen.setWidthF(max(1.5, 3 * k))
            painter.setPen(pen)
            painter.drawLine(pya.QPointF(x, y + swatch / 2), pya.QPointF(x + swatch, y + swatch / 2))
        draw_text(painter, label, x + swatch * 1.5, y + swatch / 2, label_size, vertical="middle")
        y += row

    # Scale bar
    y += row
    bar = 200 if not compact else 500
    painter.fillRect(pya.QRectF(x, y, bar * scale, max(2.0, 4 * k)), color(0x000000))
    draw_text(painter, f"{bar} UM", x, y + label_size * 0.6, label_size, vertical="top")

    painter.end()
    if not image.save(path, "PNG"):
        raise RuntimeError(f"cannot write {path}")
    print(f"wrote {path} ({width_px} x {height_px})")


render(png, large_height, False)
if small_png:
    render(small_png, small_height, True)
