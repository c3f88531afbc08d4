#!/usr/bin/env python3
# Floorplan picture of the layout
import argparse
import math
import os
import pathlib
import re
import sys

PICTURE_LONG_SIDE = 1000
TILE_UM = 2.16
LABEL_HEIGHT_UM = 4.0
LINE_PITCH = 1.25
PIN_TICK_UM = 2.0
RUN_GAP_UM = 15.0

# port groups by name, first match wins
INTERFACES = [
    (re.compile(r"(_clk|_rst_n)$"), "clocks, resets", "#c00000"),
    (re.compile(r"^scan_"), "scan", "#7a3fb0"),
    (re.compile(r"^mac_"), "MAC", "#1f6fc0"),
    (re.compile(r"^cpri_"), "CPRI", "#1a8a3a"),
    (re.compile(r"^tod_"), "ToD", "#c07000"),
    (re.compile(r"^ahb_"), "AHB", "#008a8a"),
]
OTHER_COLOR = "#505050"

# colors, density steps by upper bound
DENSITY_STEPS = [(0.25, "#dfe6ee"), (0.5, "#b9c7d6"), (0.75, "#8ea3ba"), (math.inf, "#627d99")]
MACRO_FILL = "#f3d9a4"
MACRO_FRAME = "#8a5a00"
DIE_FRAME = "#303030"
TEXT_COLOR = "#000000"

ACRONYMS = {"fifo", "ahb", "cpri", "mac", "tod", "sram"}
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP")
EDGES = ("west", "north", "east", "south")


def fail(message):
    print(f"layout_picture: FAIL, {message}")
    sys.exit(1)


def read_masters(folder):
    paths = sorted(folder.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(folder.glob("fake*.lef"))
    if not paths:
        fail(f"no cell or macro LEF in {folder}")
    masters = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", path.read_text(), re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            if size and name not in masters:
                masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    print(f"layout_picture: {len(masters)} masters from {len(paths)} LEF files in {folder}")
    return masters


def placement(words):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def read_layout(path):
    design = None
    units = None
    die = None
    components = []
    pins = []
    declared = {}
    section = None
    statement = []
    done = set()
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue

            # Stop after PINS, because the wires that follow are most of the file.
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    declared[section] = int(words[1])
                if done == {"COMPONENTS", "PINS"}:
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    fail(f"{path} line {number}: unfinished statement in {section}")
                done.add(section)
                section = None
                continue

            # gather one statement
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                fail(f"{path} line {number}: cannot read {section} statement {' '.join(statement[:4])}")
            try:
                place = placement(statement)
            except (IndexError, ValueError):
                fail(f"{path} line {number}: cannot read the placement of {statement[1]}")
            if section == "COMPONENTS":
                components.append((statement[1], statement[2], place))
            else:
                use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                pins.append((statement[1], use, place))
            statement = []

    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    for section, items in (("COMPONENTS", components), ("PINS", pins)):
        if section not in done:
            fail(f"{path} has no complete {section} section")
        if len(items) != declared[section]:
            fail(f"{path} declares {declared[section]} {section} and lists {len(items)}")
    return design or pathlib.Path(path).stem, units, die, components, pins


def macro_name(instance):
    # Name a macro by its top hierarchy level and the generate indices below it.
    path = instance.replace("\\", "")
    top = re.split(r"[./]", path)[0]
    words = [word.upper() if word in ACRONYMS else word for word in re.sub(r"^u_", "", top).split("_")]
    return " ".join(words + re.findall(r"\[(\d+)\]", path))


def interface(port):
    for pattern, name, color in INTERFACES:
        if pattern.search(port):
            return name, color
    return port.split("_")[0], OTHER_COLOR


def die_edge(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def tile_density(cells, die):
    columns = math.ceil((die[2] - die[0]) / TILE_UM)
    rows = math.ceil((die[3] - die[1]) / TILE_UM)
    area = [[0.0] * columns for _ in range(rows)]
    for left, bottom, right, top in cells:
        for row in range(max(0, int((bottom - die[1]) / TILE_UM)), min(rows, int((top - die[1]) / TILE_UM) + 1)):
            height = min(top, die[1] + (row + 1) * TILE_UM) - max(bottom, die[1] + row * TILE_UM)
            for column in range(max(0, int((left - die[0]) / TILE_UM)), min(columns, int((right - die[0]) / TILE_UM) + 1)):
                width = min(right, die[0] + (column + 1) * TILE_UM) - max(left, die[0] + column * TILE_UM)
                if height > 0 and width > 0:
                    area[row][column] += height * width
    return area


class Picture:
    def __init__(self, db):
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.generator = db.TextGenerator.default_generator()
        self.text = self.layer(TEXT_COLOR, TEXT_COLOR, 0)

    def layer(self, fill, frame, width):
        number = len(self.layers) + 1
        self.layers.append((number, fill, frame, width))
        return self.top.shapes(self.layout.layer(number, 0))

    def box(self, shapes, left, bottom, right, top):
        shapes.insert(self.db.DBox(left, bottom, right, top))

    def line_region(self, line, height):
        return self.generator.text(line, self.layout.dbu, height / self.generator.dheight())

    def extent(self, lines, height):
        length = max(self.line_region(line, height).bbox().width() for line in lines) * self.layout.dbu
        return length, height * (LINE_PITCH * (len(lines) - 1) + 1)

    def write(self, lines, height, x, y, vertical=False, shapes=None):
        db = self.db
        dbu = self.layout.dbu
        region = db.Region()
        for number, line in enumerate(lines):
            part = self.line_region(line, height)
            center = part.bbox().center()
            offset = round((len(lines) / 2 - number - 0.5) * height * LINE_PITCH / dbu)
            region += part.transformed(db.Trans(-center.x, offset - center.y))
        rotation = db.Trans.R90 if vertical else db.Trans.R0
        (shapes or self.text).insert(region.transformed(db.Trans(rotation, round(x / dbu), round(y / dbu))))

    def bounds(self):
        bounds = self.db.DBox()
        for index in self.layout.layer_indexes():
            bounds += self.top.dbbox_per_layer(index)
        return bounds

    def save(self, lay, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()

        # A layer later in the list is drawn over the earlier ones, so the
        # list runs backwards and the text, made first, ends up on top.
        for number, fill, frame, width in reversed(self.layers):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.frame_color = int(frame[1:], 16)
            node.width = width
            if fill is None:
                node.dither_pattern = 1
            else:
                node.fill_color = int(fill[1:], 16)
                node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        area = self.bounds().enlarged(3, 3)
        pixels_per_um = PICTURE_LONG_SIDE / max(area.width(), area.height())
        width = round(area.width() * pixels_per_um)
        height = round(area.height() * pixels_per_um)
        pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
        view.save_image_with_options(str(path), width, height, 0, 2, 0, area, False)
        return width, height


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of the layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--lef-dir", default=f"{flow_home}/platforms/asap7/lef" if flow_home else None)
    args = parser.parse_args()

    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError:
        fail(f"{sys.executable} has no klayout module, run the script with $PYTHON_EXE")
    if not args.lef_dir:
        fail("no LEF folder, set FLOW_HOME or give --lef-dir")
    if not os.path.isfile(args.layout):
        fail(f"layout {args.layout} not found")

    # read the layout
    masters = read_masters(pathlib.Path(args.lef_dir))
    print(f"layout_picture: reading {args.layout}")
    design, units, die, components, pins = read_layout(args.layout)
    die = [value / units for value in die]

    # sort the components, without fill and taps
    macros = []
    cells = []
    for name, master, place in components:
        if master not in masters:
            fail(f"{master} of {name} is in no LEF file")
        width, height, kind = masters[master]
        if kind in SKIPPED_CLASSES:
            continue
        if place is None:
            fail(f"{name} is not placed")
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (place[0] / units, place[1] / units, place[0] / units + width, place[1] / units + height)
        if kind.startswith("BLOCK"):
            macros.append((macro_name(name), master, box))
        else:
            cells.append(box)
    if not macros:
        fail(f"{args.layout} holds no macros")
    if not cells:
        fail(f"{args.layout} holds no standard cells")

    # sort the signal pins by edge
    signal_pins = []
    for name, use, place in pins:
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            fail(f"pin {name} is not placed")
        x, y = place[0] / units, place[1] / units
        group, color = interface(name)
        signal_pins.append((die_edge(x, y, die), group, color, x, y))
    if not signal_pins:
        fail(f"{args.layout} holds no signal pins")
    print(f"layout_picture: {len(macros)} macros, {len(cells)} standard cells, {len(signal_pins)} signal pins")

    picture = Picture(db)

    # draw the pin ticks
    group_layers = {}
    for edge, group, color, x, y in signal_pins:
        if group not in group_layers:
            group_layers[group] = (picture.layer(color, color, 1), picture.layer(color, color, 0))
        ticks = group_layers[group][0]
        if edge == "west":
            picture.box(ticks, x - PIN_TICK_UM, y - 0.1, x, y + 0.1)
        elif edge == "east":
            picture.box(ticks, x, y - 0.1, x + PIN_TICK_UM, y + 0.1)
        elif edge == "south":
            picture.box(ticks, x - 0.1, y - PIN_TICK_UM, x + 0.1, y)
        else:
            picture.box(ticks, x - 0.1, y, x + 0.1, y + PIN_TICK_UM)

    # Mark each run of one interface along an edge with a bar and a label.
    # A label that would cover the one before it moves out to a further lane.
    for edge in EDGES:
        along = sorted((y if edge in ("west", "east") else x, group) for side, group, _, x, y in signal_pins if side == edge)
        runs = []
        for position, group in along:
            if runs and runs[-1][0] == group and position - runs[-1][2] <= RUN_GAP_UM:
                runs[-1][2] = position
                runs[-1][3] += 1
            else:
                runs.append([group, position, position, 1])
        lanes = []
        for group, start, end, count in runs:
            label = f"{group} ({count})"
            length, thickness = picture.extent([label], LABEL_HEIGHT_UM)
            center = (start + end) / 2
            lane = 0
            while lane < len(lanes) and lanes[lane] > center - length / 2 - 2:
                lane += 1
            if lane == len(lanes):
                lanes.append(None)
            lanes[lane] = center + length / 2
            bar = PIN_TICK_UM + 0.4
            offset = PIN_TICK_UM + 2 + thickness / 2 + lane * (thickness + 2)
            ticks, labels = group_layers[group]
            if edge == "west":
                picture.box(ticks, die[0] - bar - 0.4, start, die[0] - bar, end + 0.01)
                picture.write([label], LABEL_HEIGHT_UM, die[0] - offset, center, True, labels)
            elif edge == "east":
                picture.box(ticks, die[2] + bar, start, die[2] + bar + 0.4, end + 0.01)
                picture.write([label], LABEL_HEIGHT_UM, die[2] + offset, center, True, labels)
            elif edge == "south":
                picture.box(ticks, start, die[1] - bar - 0.4, end + 0.01, die[1] - bar)
                picture.write([label], LABEL_HEIGHT_UM, center, die[1] - offset, False, labels)
            else:
                picture.box(ticks, start, die[3] + bar, end + 0.01, die[3] + bar + 0.4)
                picture.write([label], LABEL_HEIGHT_UM, center, die[3] + offset, False, labels)

    # shade cell area per tile
    density_layers = [picture.layer(color, color, 0) for _, color in DENSITY_STEPS]
    for row, areas in enumerate(tile_density(cells, die)):
        for column, area in enumerate(areas):
            if area <= 0:
                continue
            step = next(index for index, (limit, _) in enumerate(DENSITY_STEPS) if area / TILE_UM ** 2 <= limit)
            left = die[0] + column * TILE_UM
            bottom = die[1] + row * TILE_UM
            picture.box(density_layers[step], left, bottom, min(left + TILE_UM, die[2]), min(bottom + TILE_UM, die[3]))

    # Draw the macros. Each name takes the largest text that fits, on one
    # line or two, across the box or along it.
    macro_shapes = picture.layer(MACRO_FILL, MACRO_FRAME, 1)
    for name, master, box in sorted(macros):
        picture.box(macro_shapes, *box)
        words = name.split()
        choices = [[name]] + [[" ".join(words[:cut]), " ".join(words[cut:])] for cut in range(1, len(words))]
        width, height = box[2] - box[0], box[3] - box[1]
        best = None
        for lines in choices:
            length, thickness = picture.extent(lines, 1.0)
            for vertical in (False, True):
                along, across = (height, width) if vertical else (width, height)
                size = min(LABEL_HEIGHT_UM, 0.9 * along / length, 0.85 * across / thickness)
                if best is None or size > best[0] + 0.05:
                    best = (size, lines, vertical)
        size, lines, vertical = best
        picture.write(lines, size, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, vertical)
        print(f"layout_picture: macro {name} ({master}) at {box[0]:.1f} {box[1]:.1f} um, text {size:.1f} um")

    # outline the die
    picture.box(picture.layer(None, DIE_FRAME, 2), *die)

    # add title and legend
    drawn = picture.bounds()
    title = (f"{design}  {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um  {len(macros)} macros  "
             f"{len(cells):,} cells  {len(signal_pins):,} signal pins")
    picture.write([title], LABEL_HEIGHT_UM, (die[0] + die[2]) / 2, drawn.top + 3 + LABEL_HEIGHT_UM)
    size = LABEL_HEIGHT_UM * 0.9
    y = drawn.bottom - 4 - size / 2
    x = die[0]
    keys = [(f"cell area per {TILE_UM:g} um tile", None)]
    low = 0
    for (limit, _), shapes in zip(DENSITY_STEPS, density_layers):
        keys.append((f"{low:.0%}-{limit:.0%}" if limit < math.inf else f"over {low:.0%}", shapes))
        low = limit
    keys.append(("macro", macro_shapes))
    for label, shapes in keys:
        if shapes is not None:
            picture.box(shapes, x, y - 2, x + 4, y + 2)
            x += 5
        length, _ = picture.extent([label], size)
        picture.write([label], size, x + length / 2, y)
        x += length + 4

    # render
    width, height = picture.save(lay, args.output)
    for edge in EDGES:
        groups = {}
        for side, group, _, _, _ in signal_pins:
            if side == edge:
                groups[group] = groups.get(group, 0) + 1
        detail = ", ".join(f"{group} {count}" for group, count in groups.items()) or "none"
        print(f"layout_picture: {edge} edge {sum(groups.values())} pins ({detail})")
    if not os.path.isfile(args.output) or os.path.getsize(args.output) == 0:
        fail(f"no picture written to {args.output}")
    print(f"layout_picture: wrote {args.output}, {width} x {height} pixels, {os.path.getsize(args.output)} bytes")


if __name__ == "__main__":
    main()
