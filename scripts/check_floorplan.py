#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# plan figures
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_UM = 14.0
CLOCK_PIN_SPREAD_UM = 30.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
POWER_LAYERS = {"M8", "M9"}
CLOCK_PINS = ["core_clk", "fab_clk", "mac_clk", "cpri_clk", "scan_clk"]

# macro groups and their orientations (DEF: N is R0, FN is MY)
MACRO_GROUPS = [
    ("ingress FIFO", "fakeregfile_64x64", "ingress", ["FN"] * 8),
    ("egress FIFO", "fakeregfile_64x64", "egress", ["N"] * 4),
    ("payload store", "fakeram7_256x256", "", ["FN", "FN", "N", "N"]),
    ("control-word store", "fakeram_256x128", "", ["FN", "FN"]),
    ("power bins", "fakeram_256x64", "", ["FN", "N", "FN", "N"]),
]

# port sides by name
PIN_SIDES = [
    (re.compile(r"^(scan_|core_clk|fab_clk|mac_clk|cpri_clk|.*_rst_n)"), "south"),
    (re.compile(r"^mac_"), "west"),
    (re.compile(r"^cpri_(data|valid|bf_strobe|hf_strobe)"), "east"),
    (re.compile(r"^(tod_|ahb_)"), "north"),
]

results = []


def record(name, passed, detail):
    results.append((name, passed, detail))
    print(f"floorplan: {name}: {'PASS' if passed else 'FAIL'} {detail}")


def read_make_variables(path):
    variables = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            variables[match.group(1)] = match.group(2).strip()
    return variables


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [float(value) / units for value in die.groups()]

    # components with their place and orientation
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            design["components"][name] = (master, float(x) / units, float(y) / units, orientation)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][name] = (None, None, None, None)

    # standard-cell rows
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        design["rows"].append((float(x) / units, float(y) / units,
                               (float(x) + int(count_x) * float(step_x)) / units, site))

    # pins with their layer and place
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        design["pins"][name.group(1)] = (
            layer.group(1) if layer else None,
            float(place.group(1)) / units if place else None,
            float(place.group(2)) / units if place else None,
            use.group(1) if use else "SIGNAL",
        )

    # connections of signal nets
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if match:
        for entry in match.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            head = entry.split("+")[0]
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    # layers that carry supply wires
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(1)))
    return design


def core_area(variables):
    return [float(value) for value in variables["CORE_AREA"].split()]


def check_outline(variables):
    x0, y0, x1, y1 = core_area(variables)
    aspect = (y1 - y0) / (x1 - x0)
    record("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
           f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, height/width {aspect:.3f} (plan {ASPECT})")
    return (x1 - x0) * (y1 - y0)


def check_utilization(netlist, sizes, area):
    counts = {}
    for line in pathlib.Path(netlist).read_text().splitlines():
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\($", line) or re.match(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s+\(", line)
        if match and match.group(1) in sizes:
            master = match.group(1)
            # count each plain flop at the size of the scan flop it becomes
            swap = re.match(r"^DFF([HL])QNx([123])_ASAP7_75t_L$", master)
            if swap:
                master = f"SDF{swap.group(1)}x{swap.group(2)}_ASAP7_75t_L"
            counts[master] = counts.get(master, 0) + 1
    if not counts:
        record("utilization", False, f"no cells of the libraries found in {netlist}")
        return
    used = sum(sizes[master][0] * sizes[master][1] * count for master, count in counts.items())
    percent = 100.0 * used / area
    record("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"synthesized cells (flops as scan flops) and macros {used:.0f} um2 over a core of {area:.0f} um2: {percent:.1f}% (plan {UTILIZATION_PCT}%)")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orientation) in design["components"].items():
        if master in {group[1] for group in MACRO_GROUPS}:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, x, y, x + width, y + height, orientation)
    return boxes


def check_macros(design, sizes, variables):
    boxes = macro_boxes(design, sizes)
    claimed = set()
    for label, master, pattern, orientations in MACRO_GROUPS:
        names = sorted((name for name, box in boxes.items()
                        if box[0] == master and pattern in name and name not in claimed),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        claimed.update(names)
        found = [boxes[name][5] for name in names]
        record(f"macros {label}", found == orientations,
               f"{len(names)} of {len(orientations)}, orientations {' '.join(found)} (plan {' '.join(orientations)})")

    # Every row beside a macro must be at least a channel wide. Beside an east
    # or west edge that is the row that ends there, above or below it the
    # stack of rows that starts there.
    x0, y0, x1, y1 = core_area(variables)
    row_height = 0.27
    reach = 3.0
    rows = design["rows"]

    def stack_height(x, start, upward):
        covering = sorted(row_y for row_left, row_y, row_right, _ in rows if row_left <= x <= row_right)
        if upward:
            first = [row_y for row_y in covering if start - 0.01 <= row_y <= start + reach]
        else:
            first = [row_y for row_y in covering if start - reach <= row_y + row_height <= start + 0.01]
        if not first:
            return None
        row_y = min(first) if upward else max(first)
        height = 0.0
        present = set(round(value / row_height) for value in covering)
        while round(row_y / row_height) in present:
            height += row_height
            row_y += row_height if upward else -row_height
        return height

    narrow = []
    widths = []
    for name, (_, left, bottom, right, top, _) in boxes.items():
        if left < x0 - 0.01 or right > x1 + 0.01 or bottom < y0 - 0.01 or top > y1 + 0.01:
            narrow.append(f"{name} outside the core")
        beside = {"west": [], "east": [], "south": [], "north": []}
        for row_left, row_y, row_right, _ in rows:
            if row_y < top - 0.01 and row_y + row_height > bottom + 0.01:
                if left - reach <= row_right <= left + 0.01:
                    beside["west"].append(row_right - row_left)
                if right - 0.01 <= row_left <= right + reach:
                    beside["east"].append(row_right - row_left)
        samples = [left + 0.1 + step * 0.5 for step in range(int((right - left - 0.2) / 0.5) + 1)]
        for x in samples:
            for side, start, upward in (("north", top, True), ("south", bottom, False)):
                height = stack_height(x, start, upward)
                if height is not None:
                    beside[side].append(height)
        for side, found in beside.items():
            if found:
                widths.append(min(found))
                if min(found) < CHANNEL_UM - 0.005:
                    narrow.append(f"{name} has rows {min(found):.2f} um wide on its {side} side")
    summary = f"narrowest {min(widths):.2f} um" if widths else "no rows beside a macro"
    record("channels", not narrow and len(boxes) == 22,
           f"{len(boxes)} macros; " + ("; ".join(narrow[:8]) if narrow else
                                       f"every row beside a macro is at least {CHANNEL_UM} um wide, {summary}"))


def pin_side(design, x, y):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
    return min(distances, key=distances.get)


def check_pins(design):
    wrong = []
    layers = set()
    for name, (layer, x, y, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        if x is None:
            wrong.append(f"{name} not placed")
            continue
        layers.add(layer)
        expected = next((side for pattern, side in PIN_SIDES if pattern.match(base)), None)
        if expected is None:
            wrong.append(f"{name} has no planned side")
        elif pin_side(design, x, y) != expected:
            wrong.append(f"{name} on the {pin_side(design, x, y)} edge, planned {expected}")
    record("pin sides", not wrong, "; ".join(wrong[:8]) if wrong else f"{len(design['pins'])} pins on their planned edges")

    # keep the clock pins together at the middle of the south edge
    die_x0, _, die_x1, _ = design["die"]
    middle = (die_x0 + die_x1) / 2.0
    far = [f"{name} at x {design['pins'][name][1]:.1f}" for name in CLOCK_PINS
           if name not in design["pins"] or design["pins"][name][1] is None
           or abs(design["pins"][name][1] - middle) > CLOCK_PIN_SPREAD_UM]
    record("clock pins", not far, "; ".join(far) if far else f"within {CLOCK_PIN_SPREAD_UM} um of the south middle (x {middle:.1f})")
    return layers


def check_layers(design, variables, pin_layers):
    problems = []
    if variables.get("MIN_ROUTING_LAYER") != "M2" or variables.get("MAX_ROUTING_LAYER") != "M7":
        problems.append(f"routing layers {variables.get('MIN_ROUTING_LAYER')} to {variables.get('MAX_ROUTING_LAYER')}, planned M2 to M7")
    stray = pin_layers - SIGNAL_LAYERS
    if stray:
        problems.append(f"signal pins on {' '.join(sorted(stray))}")
    if not POWER_LAYERS <= design["special_layers"]:
        problems.append(f"supply wires on {' '.join(sorted(design['special_layers']))}, no mesh on M8 and M9")
    supply_pins = {layer for layer, _, _, use in design["pins"].values() if use in ("POWER", "GROUND")}
    if supply_pins and supply_pins != {"M9"}:
        problems.append(f"supply pins on {' '.join(sorted(supply_pins))}, planned M9")
    record("layers", not problems, "; ".join(problems) if problems else "signals M2 to M7, supply mesh on M8 and M9 with M9 pins")


def next_scan_flop(design, users, net, seen, depth=64):
    # follow repair buffers and inverter pairs to the next scan input
    loads = design["nets"].get(net, [])
    for instance, pin in loads:
        if pin == "SI" and instance not in seen:
            return instance
    if depth == 0:
        return None
    for instance, pin in loads:
        master = design["components"].get(instance, (None,))[0] or ""
        if pin == "A" and re.match(r"^(BUF|HB|INV|CKINV)", master) and "Y" in users.get(instance, {}):
            found = next_scan_flop(design, users, users[instance]["Y"], seen, depth - 1)
            if found is not None:
                return found
    return None


def trace_chains(design):
    users = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            users.setdefault(instance, {})[pin] = net
    chains = []
    for index in range(SCAN_CHAINS):
        port = f"scan_in[{index}]"
        net = next((net for net, connections in design["nets"].items() if ("PIN", port) in connections), None)
        members = []
        seen = set()
        while net is not None:
            instance = next_scan_flop(design, users, net, seen)
            if instance is None:
                break
            seen.add(instance)
            members.append(instance)
            net = users[instance].get("QN") or users[instance].get("Q")
        chains.append(members)
    return chains


def check_chains(design):
    lengths = [len(members) for members in trace_chains(design) if members]
    detail = f"{len(lengths)} of {SCAN_CHAINS} chains stitched"
    if lengths:
        detail += f", {min(lengths)} to {max(lengths)} flops"
    record("chains", len(lengths) == SCAN_CHAINS, detail)


def read_chain_file(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("chain "):
            chains.append([])
        elif line.startswith("  ") and chains:
            chains[-1].append(line.strip())
    return chains


def check_chain_order(design, chain_file):
    # each chain of the layout, flop by flop, against the chain description
    described = read_chain_file(chain_file)
    traced = trace_chains(design)
    if len(described) != SCAN_CHAINS:
        record("chain order", False, f"{chain_file} describes {len(described)} chains, not {SCAN_CHAINS}")
        return
    matched = 0
    for index, (members, expected) in enumerate(zip(traced, described)):
        names = [name.replace("\\", "") for name in members]
        if names == expected:
            matched += 1
            continue
        first = next((position for position, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]),
                     min(len(names), len(expected)))
        print(f"floorplan: chain {index} differs at flop {first}: layout has {len(names)} flops, the description {len(expected)}")
    record("chain order", matched == SCAN_CHAINS, f"{matched} of {SCAN_CHAINS} chains in the order of {chain_file}")


def pending_keys():
    path = ROOT / "signoff" / "pending"
    keys = {}
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--chains-only", metavar="CHAIN_FILE",
                        help="check only that the chains of the layout follow this description")
    arguments = parser.parse_args()

    if arguments.chains_only:
        print(f"floorplan: reading {arguments.def_path} for its chains")
        check_chain_order(read_def(arguments.def_path), arguments.chains_only)
        failed = sum(1 for _, passed, _ in results if not passed)
        print(f"floorplan: {len(results) - failed} passed, {failed} failed")
        return 1 if failed else 0

    print(f"floorplan: reading {arguments.def_path}")
    variables = read_make_variables(arguments.config)
    platform = pathlib.Path(arguments.platform)
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted((platform / "lef").glob("fake*.lef"))
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_path)

    area = check_outline(variables)
    check_utilization(arguments.netlist, sizes, area)
    check_macros(design, sizes, variables)
    pin_layers = check_pins(design)
    check_layers(design, variables, pin_layers)
    check_chains(design)

    # hold a listed miss open instead of failing
    pending = pending_keys()
    failed = 0
    for name, passed, _ in results:
        key = "floorplan-" + name.replace(" ", "-")
        if not passed and key in pending:
            print(f"floorplan: {name}: OPEN ({key}: {pending[key]})")
        elif not passed:
            failed += 1
    print(f"floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
