#!/usr/bin/env python3
# =============================================================================
# unit_picture.py : layout picture of a level coloured by unit
# =============================================================================

import argparse
import collections
import datetime
import fnmatch
import os
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("unit_picture: FAIL no klayout module in this Python, run it with $PYTHON_EXE")

# -----------------------------------------------------------------------------
# Units of each level
# -----------------------------------------------------------------------------
# Colours are from Kelly's list of contrasting colours.
LEVELS = {
    "bfe_tile": {
        "units": [
            ("register file",       ["u_regfile"],          0x0067A5),
            ("CORDIC 0",            ["u_cordic_0"],         0xBE0032),
            ("CORDIC 1",            ["u_cordic_1"],         0xF38400),
            ("operand select",      ["u_operand_*"],        0x875692),
            ("pair sequencer",      ["u_seq"],              0x008856),
            ("angle",               ["u_angle"],            0xE68FAC),
            ("off-diagonal test",   ["u_offdiag"],          0x882D17),
            ("writeback",           ["u_writeback"],        0xA1CAF1),
            ("load",                ["u_load"],             0xF3C300),
            ("drain",               ["u_drain"],            0x8DB600),
        ],
        "registers": ("tile registers", 0x222222),
        "trunk": None,
        "tick": 20.0,
        "marker": 0,
    },
    "bfe_top": {
        "units": [
            ("H input",             ["u_h_in"],             0x0067A5),
            ("load broadcast",      ["u_bcast"],            0xF3C300),
            ("tone scheduler",      ["u_sched"],            0x008856),
            ("drain",               ["u_drain"],            0xBE0032),
            ("quantizer",           ["u_quant"],            0xF38400),
            ("report",              ["u_report"],           0x875692),
            ("SRAM wrappers",       ["u_h_store", "u_v_store", "u_sv_store"], 0x654522),
            ("pass-through bus",    ["u_passthru"],         0xA1CAF1),
            ("APB registers",       ["u_apb_regs"],         0xE68FAC),
            ("crossings, resets",   ["u_cdc", "u_reset_ctrl"], 0x8DB600),
            ("sounding",            ["u_sounding"],         0x2B3D26),
        ],
        "registers": ("top registers", 0x222222),
        # Buffers that top_cts.tcl places along the trunk, the H bar, the row
        # nodes, the tile pins and the early branch's spine. Each name ends
        # in the tool's own instance number.
        "trunk": (r"clock_(root|trunk_\d+|centre_\d+|bar_(west|east)_\d+|(west|east)_row\d+_\d+"
                  r"|pin_g_tile_\d+_u_tile|early_\d+|spine_-?\d+)\d*$"),
        "clock_port": "clk",
        "tick": 100.0,
        "marker": 3,
        "detail": (410.0, 0.0, 490.0, 110.0),
    },
}

PHYSICAL = re.compile(r"^(DECAP|TAPCELL|FILLER)")
CLOCK = re.compile(r"^(clkbuf_|clkload|delaybuf_|clock_)")
REPAIR = re.compile(r"^(hold|wire|load_slew|max_length|output|input|port_buffer_|rebuffer|clone|split)\d+$")
SCAN = re.compile(r"^scan_lockup_")
UNNAMED = re.compile(r"^_\d+_$")
HIERARCHY = re.compile(r"^((?:[^./\\]|\\.)+)[./]")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")

REPAIR_COLOUR = 0xC8C8C8
CLOCK_COLOUR = 0xD000D0
TRUNK_COLOUR = 0x000000
OTHER_COLOUR = 0x848482
TILE_COLOUR = 0xE4E9F2
SRAM_COLOUR = 0xF1E4C8
FANOUT_LIMIT = 64


def fail(text):
    sys.stdout.flush()
    print(f"unit_picture: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# LEF sizes
# -----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} not found")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


# -----------------------------------------------------------------------------
# DEF components and nets
# -----------------------------------------------------------------------------
def statements(lines, end):
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    fail(f"DEF ends inside a section, no '{end}'")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"DEF {path} not found")
    design = None
    units = None
    die = None
    components = {}
    nets = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "COMPONENTS":
                for text in statements(lines, "END COMPONENTS"):
                    match = PLACEMENT.match(text)
                    if not match:
                        fail(f"unplaced or unparsed component: {text[:120]}")
                    name, master, _, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif words[0] == "NETS":
                for text in statements(lines, "END NETS"):
                    head, _, rest = text.partition("+")
                    name = head.split()[1]
                    use = re.search(r"\+\s*USE\s+(\w+)", text)
                    pins = CONNECTION.findall(head)
                    nets.append((name, use.group(1) if use else "SIGNAL", pins, rest))
    for what, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)):
        if value is None:
            fail(f"DEF {path} has no {what} line")
    if not components:
        fail(f"DEF {path} has no COMPONENTS")
    if not nets:
        fail(f"DEF {path} has no NETS")
    return design, units, die, components, nets


def wire_segments(routing):
    segments = []
    for chunk in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", routing):
        points = []
        x = y = None
        for px, py in POINT.findall(chunk):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        segments.extend(zip(points, points[1:]))
    return segments


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------
def unit_of_prefix(prefix, units):
    for index, (_, patterns, _) in enumerate(units):
        if any(fnmatch.fnmatchcase(prefix, pattern) for pattern in patterns):
            return index
    return None


def classify(components, sizes, classes, level):
    units = level["units"]
    trunk = re.compile(level["trunk"]) if level["trunk"] else None
    kinds = {}
    unknown = collections.Counter()
    missing = collections.Counter()
    physical = collections.Counter()
    for name, (master, *_) in components.items():
        if master not in sizes:
            missing[master] += 1
            continue
        if classes.get(master) == "BLOCK":
            kinds[name] = ("macro", None)
            continue
        if PHYSICAL.match(master):
            physical[master] += 1
            continue
        if trunk and trunk.match(name):
            kinds[name] = ("trunk", None)
        elif CLOCK.match(name):
            kinds[name] = ("clock", None)
        elif REPAIR.match(name):
            kinds[name] = ("repair", None)
        elif SCAN.match(name):
            kinds[name] = ("scan", None)
        elif UNNAMED.match(name):
            kinds[name] = ("unnamed", None)
        elif match := HIERARCHY.match(name):
            unit = unit_of_prefix(match.group(1), units)
            if unit is None:
                unknown[unescape(match.group(1))] += 1
            else:
                kinds[name] = ("unit", unit)
        else:
            kinds[name] = ("registers", None)
    if missing:
        fail("masters missing from the LEFs: " + ", ".join(f"{m} ({n})" for m, n in missing.most_common()))
    if unknown:
        fail("no unit matches these instance prefixes: "
             + ", ".join(f"{p} ({n} cells)" for p, n in unknown.most_common(10)))
    return kinds, physical


# Unnamed logic and repair buffers take the unit that most of their
# neighbours on signal nets belong to, pass by pass from the named cells
# outwards. High-fanout nets (scan enable, resets) are left out, since they
# join every unit.
def attribute(kinds, nets):
    label = {name: unit for name, (kind, unit) in kinds.items() if kind == "unit"}
    open_cells = {name for name, (kind, _) in kinds.items() if kind in ("unnamed", "repair")}
    members = []
    for _, use, pins, _ in nets:
        if use in ("CLOCK", "POWER", "GROUND"):
            continue
        cells = [cell for cell, _ in pins if cell != "PIN" and cell in kinds and kinds[cell][0] != "macro"]
        if 1 < len(cells) <= FANOUT_LIMIT:
            members.append(cells)
    passes = 0
    while True:
        votes = collections.defaultdict(collections.Counter)
        for cells in members:
            known = collections.Counter(label[cell] for cell in cells if cell in label)
            if not known:
                continue
            for cell in cells:
                if cell in open_cells and cell not in label:
                    votes[cell].update(known)
        if not votes:
            break
        for cell, counter in votes.items():
            label[cell] = min(counter, key=lambda unit: (-counter[unit], unit))
        passes += 1
    return label, passes


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
class Picture:
    def __init__(self, microns_per_pixel):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.pixel = microns_per_pixel
        self.layers = []

    def layer(self, colour, fill=True, frame=None, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, fill, colour if frame is None else frame, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def line(self, layer, points, width_pixels):
        path = db.DPath([db.DPoint(x, y) for x, y in points], width_pixels * self.pixel)
        self.cell.shapes(layer).insert(path)

    def text(self, layer, x, y, string, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = halign
        text.valign = valign
        self.cell.shapes(layer).insert(text)

    def save(self, path, area):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("text-visible", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("bitmap-oversampling", "1")
        cellview = view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, fill, frame, width in self.layers:
            properties = lay.LayerProperties()
            properties.source_layer_index = index
            properties.source_cellview = cellview
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = 0 if fill else 1
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        width = int(round(area.width() / self.pixel))
        height = int(round(area.height() / self.pixel))
        view.save_image_with_options(path, width, height, 1, 1, 1.0, area, False)
        return width, height


def clip_box(box, area):
    x0, y0, x1, y1 = box
    if area is None:
        return box
    ax0, ay0, ax1, ay1 = area
    if x1 < ax0 or x0 > ax1 or y1 < ay0 or y0 > ay1:
        return None
    return max(x0, ax0), max(y0, ay0), min(x1, ax1), min(y1, ay1)


def draw_scene(picture, scene, origin, magnification, area, marker):
    # Draws the die's content, or the part of it inside area, with each point
    # p placed at origin + magnification * p.
    def place(x, y):
        return origin[0] + magnification * x, origin[1] + magnification * y

    half = marker * picture.pixel / 2
    for layer, box in scene["boxes"]:
        x0, y0, x1, y1 = box
        if area is not None and not (area[0] <= (x0 + x1) / 2 <= area[2] and area[1] <= (y0 + y1) / 2 <= area[3]):
            continue
        (x0, y0), (x1, y1) = place(x0, y0), place(x1, y1)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        picture.box(layer, min(x0, x - half), min(y0, y - half), max(x1, x + half), max(y1, y + half))
    for layer, box, text in scene["macros"]:
        box = clip_box(box, area)
        if box is None:
            continue
        (x0, y0), (x1, y1) = place(box[0], box[1]), place(box[2], box[3])
        picture.box(layer, x0, y0, x1, y1)
        lines = text.split("\n")
        for index, line in enumerate(lines):
            offset = (len(lines) - 1 - 2 * index) * 9 * picture.pixel
            picture.text(scene["macro_text"], (x0 + x1) / 2, (y0 + y1) / 2 + offset, line, db.HAlign.HAlignCenter)
    for layer, start, end, width in scene["wires"]:
        box = clip_box((min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])), area)
        if box is None:
            continue
        horizontal = start[1] == end[1]
        points = [place(box[0], box[1]), place(box[2], box[1]) if horizontal else place(box[0], box[3])]
        picture.line(layer, points, width)
    for layer, (x, y) in scene["markers"]:
        if area is not None and not (area[0] <= x <= area[2] and area[1] <= y <= area[3]):
            continue
        x, y = place(x, y)
        picture.box(layer, x - 4 * picture.pixel, y - 4 * picture.pixel, x + 4 * picture.pixel, y + 4 * picture.pixel)


def draw(level_name, level, source, die, scale, components, sizes, kinds, label, nets, output, image_width):
    units = level["units"]
    die_x0, die_y0, die_x1, die_y1 = (value * scale for value in die)
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    character = 8
    left, right, bottom, top = 70, 360, 50, 40
    pixel = die_width / (image_width - left - right)
    picture = Picture(pixel)
    scene = {"boxes": [], "macros": [], "wires": [], "markers": []}

    def placed_box(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x * scale, y * scale, x * scale + width, y * scale + height

    # Die, macros
    die_layer = picture.layer(0xFFFFFF, frame=0x000000, width=2)
    picture.box(die_layer, die_x0, die_y0, die_x1, die_y1)
    macros = sorted((name for name, (kind, _) in kinds.items() if kind == "macro"),
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    tile_layer = picture.layer(TILE_COLOUR, frame=0x4A5A78, width=1)
    sram_layer = picture.layer(SRAM_COLOUR, frame=0x7A5A20, width=1)
    scene["macro_text"] = picture.layer(0x000000, width=0)
    sram_keys = []
    for name in macros:
        master = components[name][0]
        if master.startswith("fakeram"):
            key = f"S{len(sram_keys) + 1}"
            sram_keys.append((key, unescape(name), master))
            scene["macros"].append((sram_layer, placed_box(name), key))
        else:
            scene["macros"].append((tile_layer, placed_box(name), f"{unescape(name)}\n{master}"))

    # Cells by category, units on top
    clock_layer = picture.layer(CLOCK_COLOUR)
    groups = collections.OrderedDict()
    groups["repair"] = (picture.layer(REPAIR_COLOUR), [])
    groups["other"] = (picture.layer(OTHER_COLOUR), [])
    groups["registers"] = (picture.layer(level["registers"][1]), [])
    groups["clock"] = (picture.layer(CLOCK_COLOUR), [])
    unit_layers = [(picture.layer(colour), []) for _, _, colour in units]
    counts = {"named": collections.Counter(), "attributed": collections.Counter(), "kind": collections.Counter()}
    for name, (kind, unit) in kinds.items():
        if kind == "macro" or kind == "trunk":
            counts["kind"][kind] += 1
            continue
        if kind == "unit":
            unit_layers[unit][1].append(name)
            counts["named"][unit] += 1
        elif kind == "unnamed" and name in label:
            unit_layers[label[name]][1].append(name)
            counts["attributed"][label[name]] += 1
        elif kind == "repair":
            groups["repair"][1].append(name)
            counts["kind"]["repair"] += 1
        elif kind in ("unnamed", "scan"):
            groups["other"][1].append(name)
            counts["kind"]["other " + kind] += 1
        else:
            groups[kind][1].append(name)
            counts["kind"][kind] += 1
    for layer, names in list(groups.values()) + unit_layers:
        scene["boxes"].extend((layer, placed_box(name)) for name in sorted(names))

    # Clock nets and trunk buffers
    trunk_cells = {name for name, (kind, _) in kinds.items() if kind == "trunk"}
    clock_nets = trunk_nets = 0
    if level["trunk"]:
        trunk_layer = picture.layer(TRUNK_COLOUR)
        for name, use, pins, routing in nets:
            if use != "CLOCK":
                continue
            on_trunk = any((cell in trunk_cells and pin == "Y") or (cell == "PIN" and pin == level["clock_port"])
                           for cell, pin in pins)
            for (x0, y0), (x1, y1) in wire_segments(routing):
                scene["wires"].append((trunk_layer if on_trunk else clock_layer,
                                       (x0 * scale, y0 * scale), (x1 * scale, y1 * scale), 2.5 if on_trunk else 1))
            clock_nets += 1
            trunk_nets += on_trunk
        marker_layer = picture.layer(0xFFFFFF, frame=TRUNK_COLOUR, width=2)
        for name in sorted(trunk_cells):
            x0, y0, x1, y1 = placed_box(name)
            scene["markers"].append((marker_layer, ((x0 + x1) / 2, (y0 + y1) / 2)))

    # A top cell is about one pixel wide, so it is drawn as a square of
    # "marker" pixels at least, to keep small units visible.
    draw_scene(picture, scene, (0.0, 0.0), 1.0, None, level["marker"])

    # Axes
    axis_layer = picture.layer(0x000000, width=0)
    detail_layer = picture.layer(0x000000, fill=False, width=1)
    tick = level["tick"]
    position = 0.0
    while position <= die_width + 1e-6:
        picture.line(axis_layer, [(die_x0 + position, die_y0), (die_x0 + position, die_y0 - 6 * pixel)], 1)
        picture.text(axis_layer, die_x0 + position, die_y0 - 16 * pixel, f"{position:g}", db.HAlign.HAlignCenter)
        position += tick
    position = 0.0
    while position <= die_height + 1e-6:
        picture.line(axis_layer, [(die_x0, die_y0 + position), (die_x0 - 6 * pixel, die_y0 + position)], 1)
        picture.text(axis_layer, die_x0 - 10 * pixel, die_y0 + position, f"{position:g}", db.HAlign.HAlignRight)
        position += tick
    picture.text(axis_layer, die_x0 + die_width / 2, die_y0 - 36 * pixel, "x (um)", db.HAlign.HAlignCenter)
    picture.text(axis_layer, die_x0 - 10 * pixel, die_y1 + 8 * pixel, "y (um)", db.HAlign.HAlignRight)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
    title = (f"{level_name}   {source} (written {stamp:%Y-%m-%d %H:%M} UTC)   "
             f"die {die_width:g} x {die_height:g} um")
    picture.text(axis_layer, die_x0, die_y1 + 22 * pixel, title)

    # Legend
    legend_x = die_x1 + 30 * pixel
    row = [die_y1]

    def entry(layer, text, count=None, swatch=True, indent=0):
        y = row[0] - 9 * pixel
        if swatch:
            picture.box(layer, legend_x, y - 5 * pixel, legend_x + 16 * pixel, y + 5 * pixel)
        picture.text(axis_layer, legend_x + (24 + indent * character) * pixel, y, text)
        if count is not None:
            picture.text(axis_layer, legend_x + (24 + 36 * character) * pixel, y, f"{count:,}", db.HAlign.HAlignRight)
        row[0] -= 18 * pixel

    def heading(text):
        row[0] -= 6 * pixel
        entry(axis_layer, text, swatch=False)

    heading("cells by unit")
    totals = []
    for index, (text, patterns, _) in enumerate(units):
        total = counts["named"][index] + counts["attributed"][index]
        totals.append((text, patterns, counts["named"][index], counts["attributed"][index]))
        prefixes = ", ".join(patterns)
        if len(text) + len(prefixes) > 30:
            entry(unit_layers[index][0], text, total)
            entry(axis_layer, f"({prefixes})", swatch=False, indent=2)
        else:
            entry(unit_layers[index][0], f"{text} ({prefixes})", total)
    if counts["kind"]["registers"]:
        entry(groups["registers"][0], level["registers"][0], counts["kind"]["registers"])
    entry(groups["clock"][0], "clock tree buffers", counts["kind"]["clock"])
    entry(groups["repair"][0], "hold and repair buffers", counts["kind"]["repair"])
    other = counts["kind"]["other unnamed"] + counts["kind"]["other scan"]
    entry(groups["other"][0], "scan lockups, unattributed", other)
    if level["trunk"]:
        heading("clock")
        entry(marker_layer, "trunk, H, row and spine buffers", len(trunk_cells))
        entry(trunk_layer, "nets driven by them", trunk_nets)
        entry(clock_layer, "other clock nets", clock_nets - trunk_nets)
    if macros:
        heading("macros")
        tiles = [name for name in macros if not components[name][0].startswith("fakeram")]
        entry(tile_layer, f"{components[tiles[0]][0]} macros", len(tiles))
        for key, name, master in sram_keys:
            entry(sram_layer, f"{key}  {name}")
            entry(sram_layer, master, swatch=False, indent=4)
    row[0] -= 6 * pixel
    entry(axis_layer, "Unnamed logic takes the unit", swatch=False)
    entry(axis_layer, "of its neighbours on signal nets.", swatch=False)
    entry(axis_layer, "Fill, decap and tap cells not shown.", swatch=False)
    if level["marker"]:
        entry(axis_layer, f"Cells drawn {level['marker']} pixels square", swatch=False)
        entry(axis_layer, "at least, except in the detail.", swatch=False)

    # Detail at true cell size
    if level.get("detail"):
        area = level["detail"]
        picture.box(detail_layer, *area)
        picture.text(axis_layer, area[0], area[3] + 8 * pixel, "detail", db.HAlign.HAlignLeft)
        magnification = (right - 50) * pixel / (area[2] - area[0])
        heading(f"detail, x {area[0]:g}-{area[2]:g} um, y {area[1]:g}-{area[3]:g} um")
        row[0] -= 4 * pixel
        origin = (legend_x - magnification * area[0], row[0] - magnification * area[3])
        draw_scene(picture, scene, origin, magnification, area, 0)
        picture.box(detail_layer, legend_x, row[0] - magnification * (area[3] - area[1]),
                    legend_x + magnification * (area[2] - area[0]), row[0])
        row[0] -= magnification * (area[3] - area[1])

    view = db.DBox(die_x0 - left * pixel, min(die_y0 - bottom * pixel, row[0] - 10 * pixel),
                   die_x0 - left * pixel + image_width * pixel, die_y1 + top * pixel)
    size = picture.save(output, view)
    return totals, counts, clock_nets, trunk_nets, size


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="layout picture of a level coloured by unit")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--width", type=int, default=1500)
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    sizes, classes = read_lef_sizes(arguments.lef)
    design, units, die, components, nets = read_def(arguments.def_file)
    print(f"read {arguments.def_file}: design {design}, {len(components):,} components, {len(nets):,} nets")
    if design != arguments.level:
        fail(f"DEF holds design {design}, not {arguments.level}")

    kinds, physical = classify(components, sizes, classes, level)
    label, passes = attribute(kinds, nets)
    per_unit = collections.Counter(label[name] for name, (kind, _) in kinds.items() if name in label and kind != "repair")
    empty = [text for index, (text, _, _) in enumerate(level["units"]) if not per_unit[index]]
    if empty:
        fail("units with no cells: " + ", ".join(empty))
    totals, counts, clock_nets, trunk_nets, size = draw(
        arguments.level, level, arguments.def_file, die, 1.0 / units, components, sizes, kinds, label, nets,
        arguments.output, arguments.width)

    print(f"{'unit':<22} {'prefixes':<34} {'by name':>8} {'by nets':>8} {'total':>8}")
    for text, patterns, named, attributed in totals:
        print(f"{text:<22} {', '.join(patterns):<34} {named:>8,} {attributed:>8,} {named + attributed:>8,}")
    rows = [("registers", level["registers"][0]), ("clock", "clock tree buffers"), ("repair", "hold and repair buffers"),
            ("other scan", "scan lockups"), ("other unnamed", "unnamed, unattributed"), ("macro", "macros")]
    if level["trunk"]:
        rows.insert(2, ("trunk", "trunk, H, row and spine buffers"))
    for kind, text in rows:
        print(f"{text:<57} {counts['kind'][kind]:>8,}")
    print(f"{'fill, decap and tap cells, not drawn':<57} {sum(physical.values()):>8,}")
    print(f"attribution by nets took {passes} passes")
    if level["trunk"]:
        print(f"clock nets drawn {clock_nets:,}, of which {trunk_nets} are driven by trunk buffers "
              f"or the {level['clock_port']} port")
    print(f"wrote {arguments.output} ({size[0]} x {size[1]} pixels, {os.path.getsize(arguments.output):,} bytes)")


if __name__ == "__main__":
    main()
