#!/usr/bin/env python3
"""Layout figures for the integration notes."""

import argparse
import collections
import hashlib
import json
import os
import re
import sys
import tomllib

from views_check import read_record

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
TREES = (("core", "core_clk"), ("fab", "fab_clk"), ("mac", "mac_clk"), ("cpri", "cpri_clk"))
IR_SHARE_PCT = 2.0
ARRIVAL_TOLERANCE_PS = 0.5
INTERFACES = (
    ("MAC AXI4-Stream", r"mac_t"),
    ("CPRI word bus", r"cpri_(data|valid|bf_strobe|hf_strobe)"),
    ("time of day", r"tod_"),
    ("AHB-Lite", r"ahb_"),
    ("clocks", r"\w+_clk$"),
    ("resets", r"\w+_rst_n$"),
    ("scan control", r"scan_(mode|en)$"),
    ("scan inputs", r"scan_in\["),
    ("scan outputs", r"scan_out\["),
)
PORT_GROUPS = (
    ("mac", "input", "MAC AXI4-Stream inputs"),
    ("tod", "input", "time-of-day inputs"),
    ("ahb", "input", "AHB-Lite inputs"),
    ("ahb", "output", "AHB-Lite outputs"),
    ("cpri", "output", "CPRI word bus outputs"),
    ("scan", "input", "scan inputs"),
    ("scan", "output", "scan outputs"),
)


def fail(message):
    print(f"integration_figures: ERROR {message}")
    sys.exit(1)


def say(message):
    print(f"integration_figures: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_abstract(path):
    size = None
    pins = {}
    obstructions = collections.defaultdict(list)
    pin = layer = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if in_obs:
                    obstructions[layer].append(rect)
                elif pin:
                    pins[pin]["shapes"].append((layer, rect))
    if size is None or not pins:
        fail(f"{path} has no SIZE or no pins")
    return size, pins, obstructions


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if x0 <= 0.001:
        return "west", (y0 + y1) / 2
    if x1 >= width - 0.001:
        return "east", (y0 + y1) / 2
    if y0 <= 0.001:
        return "south", (x0 + x1) / 2
    if y1 >= height - 0.001:
        return "north", (x0 + x1) / 2
    return None, None


def pin_table(size, pins):
    groups = collections.OrderedDict()
    for title, pattern in INTERFACES:
        groups[title] = []
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        for title, pattern in INTERFACES:
            if re.match(pattern, name):
                break
        else:
            fail(f"pin {name} belongs to no interface")
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes")
        layer, rect = pin["shapes"][0]
        edge, position = edge_of(rect, size)
        if edge is None:
            fail(f"pin {name} is not on the die edge")
        groups[title].append((edge, layer, position, pin["direction"]))
    rows = []
    for title, members in groups.items():
        if not members:
            fail(f"no pin of the {title}")
        for edge, layer in sorted({(edge, layer) for edge, layer, _, _ in members}):
            placed = [member for member in members if member[0] == edge and member[1] == layer]
            positions = sorted(member[2] for member in placed)
            directions = sorted({member[3].lower() for member in placed})
            rows.append([title, edge, layer, "/".join(directions), str(len(placed)),
                         f"{positions[0]:.1f} to {positions[-1]:.1f}"])
    return rows


def supply_table(pins):
    rows = []
    for name in ("VDD", "VSS"):
        pin = pins.get(name)
        if pin is None:
            fail(f"the abstract has no {name} pin")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        rects = sorted(rect for _, rect in pin["shapes"])
        widths = sorted({round(rect[2] - rect[0], 3) for rect in rects})
        centres = [(rect[0] + rect[2]) / 2 for rect in rects]
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append([name, ", ".join(layers), str(len(rects)), ", ".join(f"{width:g}" for width in widths),
                     ", ".join(f"{pitch:g}" for pitch in pitches),
                     f"{min(rect[0] for rect in rects):.2f} to {max(rect[2] for rect in rects):.2f}",
                     f"{min(rect[1] for rect in rects):.2f} to {max(rect[3] for rect in rects):.2f}"])
    return rows


def blockage_table(size, obstructions):
    coverage = collections.OrderedDict()
    for layer, rects in obstructions.items():
        whole = any(rect[0] <= 0.001 and rect[1] <= 0.001 and rect[2] >= size[0] - 0.001 and rect[3] >= size[1] - 0.001
                    for rect in rects)
        coverage.setdefault("whole block" if whole else "parts of the block", []).append(layer)
    if not coverage:
        fail("the abstract has no obstructions")
    return [[", ".join(layers), extent] for extent, layers in coverage.items()]


def read_pitches(path):
    pitches = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer:
                pitches.setdefault(layer, {})["direction"] = words[1]
            elif words[0] == "PITCH" and layer and layer in pitches:
                pitches[layer]["pitch"] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return pitches


# A channel between two copies must carry every wire of both facing edges
# along it, on the layers that run that way above the cells.
def channel_table(size, pins, pitches):
    counts = collections.Counter()
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL":
            counts[edge_of(pin["shapes"][0][1], size)[0]] += 1
    rows = []
    for arrangement, edges, direction in (("one copy above another", ("north", "south"), "HORIZONTAL"),
                                          ("side by side", ("east", "west"), "VERTICAL")):
        layers = [layer for layer in ("M4", "M5", "M6", "M7") if pitches.get(layer, {}).get("direction") == direction]
        if not layers or any("pitch" not in pitches[layer] for layer in layers):
            fail(f"the technology LEF gives no pitch for the {direction.lower()} layers")
        tracks = sum(1 / pitches[layer]["pitch"] for layer in layers)
        wires = counts[edges[0]] + counts[edges[1]]
        rows.append([arrangement, f"{edges[0]} and {edges[1]}", str(wires), ", ".join(layers),
                     f"{tracks:.1f}", f"{wires / tracks:.1f}"])
    return rows


def read_lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path, outputs):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    masters = {}
    loads = collections.defaultdict(list)
    drivers = {}
    pins = {}
    with open(path) as stream:
        text = stream.read()
    for statement in text.split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "assign",
                                                     "endmodule", "reg"):
            continue
        match = instance.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        name = name.lstrip("\\")
        masters[name] = master
        for pin, net in connection.findall(body):
            net = net.lstrip("\\").strip()
            if not net:
                continue
            pins[(name, pin)] = net
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not masters:
        fail(f"{path} holds no instances")
    return masters, loads, drivers, pins


def trace_chains(netlist):
    masters, loads, drivers, pins = netlist
    trees = {}

    def tree_of(net, depth=0):
        if net in trees:
            return trees[net]
        tree = None
        driver = drivers.get(net)
        if driver and depth < 64:
            name, _ = driver
            match = re.search(r"u_clock_reset\.u_(\w+)_clock_mux\.u_mux$", name)
            if match:
                tree = match.group(1)
            elif re.match(r"(BUF|HB|INV|CKINV|ICG)", masters[name]):
                for pin in ("A", "CLK"):
                    if (name, pin) in pins:
                        tree = tree_of(pins[(name, pin)], depth + 1)
        trees[net] = tree
        return tree

    def successors(net, parity=0, depth=0):
        found = []
        for name, pin in loads.get(net, []):
            master = masters[name]
            if master.startswith("SDF") and pin == "SI":
                found.append((name, parity))
            elif name.startswith("scan_out_gate_") and pin == "A":
                found.append((name, parity))
            elif depth < 16 and pin == "A" and re.match(r"(BUF|HB|INV)", master) and (name, "Y") in pins:
                inverted = parity ^ (1 if master.startswith("INV") else 0)
                found.extend(successors(pins[(name, "Y")], inverted, depth + 1))
        return found

    chains = []
    index = 0
    while f"scan_in[{index}]" in loads:
        net = f"scan_in[{index}]"
        flops = []
        parity = 0
        chain_trees = set()
        while True:
            found = successors(net)
            if len(found) != 1:
                fail(f"chain {index}: {len(found)} scan loads after {flops[-1] if flops else net}")
            name, inverted = found[0]
            parity ^= inverted
            if name.startswith("scan_out_gate_"):
                break
            if len(flops) > len(masters):
                fail(f"chain {index} does not end")
            flops.append(name)
            parity ^= 1
            chain_trees.add(tree_of(pins[(name, "CLK")]))
            net = pins[(name, "QN")]
        if name != f"scan_out_gate_{index}":
            fail(f"chain {index} ends at {name}")
        if None in chain_trees or len(chain_trees) != 1:
            fail(f"chain {index} is clocked by the trees {sorted(map(str, chain_trees))}")
        chains.append({"index": index, "tree": chain_trees.pop(), "length": len(flops), "parity": parity})
        index += 1
    scan_flops = sum(1 for master in masters.values() if master.startswith("SDF"))
    chained = sum(chain["length"] for chain in chains)
    if chained != scan_flops:
        fail(f"{chained} of {scan_flops} scan flops are on a chain")
    say(f"{len(chains)} chains traced, {chained} scan flops")
    return chains


def read_scan_log(path):
    results = {}
    if not path or not os.path.exists(path):
        return results
    pattern = re.compile(r"scan_shift: chain\s+(\d+) (\w+) length (\d+) parity (\d): (\w+)")
    with open(path) as stream:
        for line in stream:
            match = pattern.search(line)
            if match:
                chain, tree, length, parity, verdict = match.groups()
                results[int(chain)] = (tree, int(length), int(parity), verdict)
    return results


def read_ir(folder):
    rails = []
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, f"{net}.log")
        if not os.path.exists(path):
            fail(f"{path} is missing")
        fields = {}
        with open(path) as stream:
            for line in stream:
                if ":" in line:
                    key, value = line.split(":", 1)
                    fields[key.strip()] = value.split()[0] if value.split() else ""
        try:
            supply = float(fields["Supply voltage"])
            drop = float(fields["Worstcase IR drop"])
            share = float(fields["Percentage drop"])
        except (KeyError, ValueError):
            fail(f"{path} has no IR report")
        rails.append((net, supply, drop, share))
    return rails


def list_table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}")
    return lines


def part(name, lines):
    return [f".. part: {name}", ""] + lines + ["", ".. end of part", ""]


def scene_records(folder, kind):
    records = {}
    for mode in MODES:
        for corner, _ in CORNERS:
            path = os.path.join(folder, f"{mode}_{corner}.{kind}.txt")
            record = read_record(path)
            if record["session"] is None or not record["tree"] or not record["port"]:
                fail(f"{path} is missing or incomplete; run make views")
            records[(mode, corner)] = record
    return records


def slack(record, group, direction, check):
    value = record["port"].get((group, direction), {}).get(check, "none")
    return "not timed" if value == "none" else f"{float(value):.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="number of the run that built and signed the layout")
    parser.add_argument("--timing", required=True, help="folder of the views' timing records")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell abstracts")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology abstract")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the block")
    parser.add_argument("--limits", required=True, help="sign-off limits, which hold the macro power")
    parser.add_argument("--scan-log", help="scan shift simulation log of the same layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # layout identity and sign-off figures of the same layout
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as stream:
        report = json.load(stream)
    gds_hash = sha256(args.gds)
    signed = [value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")]
    if gds_hash not in signed:
        fail(f"{args.gds} is not the GDS that {report_path} judged; run the sign-off on this layout")
    figures = report["figures"]
    run = f"run {int(args.run):02d}" if args.run.isdigit() else args.run
    say(f"layout {args.gds} (sha256 {gds_hash[:12]}), sign-off verdict {report.get('verdict')}, {run}")

    size, pins, obstructions = read_abstract(args.abstract)
    driven = scene_records(args.timing, "driven")
    undriven = scene_records(args.timing, "undriven")
    netlist = read_netlist(args.netlist, read_lef_outputs(args.lef))
    say(f"{args.netlist}: {len(netlist[0])} instances")
    chains = trace_chains(netlist)
    simulated = read_scan_log(args.scan_log)
    rails = read_ir(os.path.join(args.signoff, "ir"))

    text = [".. Generated by scripts/integration_figures.py (make integration-doc) from the",
            f".. layout of {run}, GDS sha256 {gds_hash[:12]}, its hand-off views and its",
            ".. sign-off results. Edit the script, not this file.", ""]

    text += part("source", [
        f"The figures in the tables come from the routed layout of {run} (GDS sha256 "
        f"``{gds_hash[:12]}``, verdict {report.get('verdict')}). The timing figures come from the sessions of "
        f"``make views`` on its netlist and extracted parasitics, the IR drop and power from that sign-off."])

    # outline
    text += part("outline", list_table([
        ["die", f"{size[0]:.3f} x {size[1]:.3f} um", f"{size[0] * size[1]:,.0f} um2"],
        ["core (standard-cell rows)", f"{figures['core_width_um']:.3f} x {figures['core_height_um']:.3f} um",
         f"{figures['core_area_um2']:,.0f} um2"],
        ["signal pins", str(sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")), "on the die edge"],
        ["cells, macros", f"{figures['placed_cells']:,} placed cells, 22 SRAM macros",
         f"{figures['utilisation_pct']:.1f}% of the core"],
    ], ["item", "size", "note"]))

    text += part("pins", list_table(pin_table(size, pins),
                                    ["interface", "edge", "layer", "direction", "pins", "span along the edge (um)"]))
    text += part("channels", list_table(channel_table(size, pins, read_pitches(args.tech_lef)),
                                        ["arrangement", "facing edges", "pins", "layers along the channel",
                                         "tracks a um", "least channel (um)"]))
    text += part("blockages", list_table(blockage_table(size, obstructions), ["layers", "obstructed"]))
    text += part("supply", list_table(supply_table(pins),
                                      ["net", "layer", "straps", "width (um)", "pitch (um)", "x (um)", "y (um)"]))

    # clock trees in both modes
    rows = []
    for mode in MODES:
        for tree, clock in TREES:
            source = clock if mode == "func" else "scan_clk"
            means = []
            insertions = []
            for corner, _ in CORNERS:
                fields = driven[(mode, corner)]["tree"].get(tree)
                if fields is None:
                    fail(f"{mode} {corner}: no {tree} tree in the record")
                means.append(f"{float(fields['mean']):.1f}")
                insertions.append(f"{float(fields['insertion']):.1f}")
            rows.append([f"``{mode}``", f"``{source}``", tree, driven[(mode, "slow")]["tree"][tree]["registers"],
                         " / ".join(means), " / ".join(insertions)])
    text += part("clocks", list_table(rows, ["mode", "clock", "tree", "registers", "mean arrival SS / TT / FF (ps)",
                                             "insertion SS / TT / FF (ps)"]))

    # references that the port budgets count from, checked against sign-off's figures
    rows = []
    clocks = [(mode, clock) for mode in MODES for clock in sorted(driven[(mode, "slow")]["arrival"])]
    for mode, clock in clocks:
        means = []
        spans = []
        for corner, process in CORNERS:
            fields = driven[(mode, corner)]["arrival"].get(clock)
            if fields is None:
                fail(f"{mode} {corner}: no arrival of {clock}")
            mean = float(fields["mean"])
            key = f"clock_arrival_{clock}_{mode}_{process}_ns"
            if key not in figures:
                fail(f"{report_path} has no {key} to check the mean arrival against")
            if abs(mean - 1000 * figures[key]) > ARRIVAL_TOLERANCE_PS:
                fail(f"{mode} {process} {clock}: mean arrival {mean:.1f} ps, sign-off {1000 * figures[key]:.1f} ps")
            means.append(f"{mean:.1f}")
            spans.append(f"{float(fields['early']):.1f} to {float(fields['late']):.1f}")
        rows.append([f"``{mode}``", f"``{clock}``", " / ".join(means)] + spans)
    say(f"mean arrivals of {len(rows)} clocks agree with sign-off's within {ARRIVAL_TOLERANCE_PS} ps")
    text += part("references", list_table(rows, ["mode", "clock", "mean arrival SS / TT / FF (ps)",
                                                 "reference SS (ps)", "reference TT (ps)", "reference FF (ps)"]))

    # clock pin slew and what an ideal driver changes
    rows = []
    for mode, clock in clocks:
        slews = []
        changes = []
        for corner, _ in CORNERS:
            slew = driven[(mode, corner)]["clock_port"].get(clock)
            other = undriven[(mode, corner)]["arrival"].get(clock)
            if slew is None or other is None:
                fail(f"{mode} {corner}: no slew or undriven arrival of {clock}")
            slews.append(f"{slew:.1f}")
            changes.append(f"{float(other['mean']) - float(driven[(mode, corner)]['arrival'][clock]['mean']):+.1f}")
        rows.append([f"``{mode}``", f"``{clock}``", " / ".join(slews), " / ".join(changes)])
    text += part("drivers", list_table(rows, ["mode", "clock pin", "slew with BUFx4, SS / TT / FF (ps)",
                                              "mean arrival with an ideal driver, change SS / TT / FF (ps)"]))

    # skew that the two synchronous clocks allow between their pins
    rows = []
    limits = {}
    for launch, capture in (("core_clk", "fab_clk"), ("fab_clk", "core_clk")):
        setup = min(float(driven[("func", corner)]["crossing"][(launch, capture)]["setup"]) for corner, _ in CORNERS)
        hold = min(float(driven[("func", corner)]["crossing"][(launch, capture)]["hold"]) for corner, _ in CORNERS)
        limits[(launch, capture)] = (setup, hold)
        rows.append([f"``{launch}`` to ``{capture}``", f"{setup:.1f}", f"{hold:.1f}"])
    text += part("fabric", list_table(rows, ["paths", "worst setup, any corner (ps)", "worst hold, any corner (ps)"]))
    later = min(limits[("core_clk", "fab_clk")][1], limits[("fab_clk", "core_clk")][0])
    earlier = min(limits[("fab_clk", "core_clk")][1], limits[("core_clk", "fab_clk")][0])
    text += part("skew", list_table([
        ["``fab_clk`` reaches its pin after ``core_clk``", f"{later:.1f}"],
        ["``fab_clk`` reaches its pin before ``core_clk``", f"{earlier:.1f}"]], ["edge order", "by at most (ps)"]))

    # output slack that the written SDCs give up against the mode constraints
    handoff = scene_records(args.timing, "handoff")
    rows = []
    for mode in MODES:
        changes = []
        for corner, _ in CORNERS:
            for (group, direction), fields in driven[(mode, corner)]["port"].items():
                other = handoff[(mode, corner)]["port"].get((group, direction), {})
                for check in ("setup", "hold"):
                    if direction == "output" and fields[check] != "none" and other.get(check, "none") != "none":
                        changes.append(float(other[check]) - float(fields[check]))
        if not changes:
            fail(f"{mode}: no output slack to compare")
        rows.append([f"``{mode}``", f"{-max(changes):.1f} to {-min(changes):.1f}"])
    text += part("credit", list_table(rows, ["mode", "output slack given up, any corner (ps)"]))

    # margins beyond the port budgets
    rows = []
    for group, direction, title in PORT_GROUPS:
        cells = [title]
        for mode in MODES:
            cells.append(slack(driven[(mode, "slow")], group, direction, "setup"))
            cells.append(slack(driven[(mode, "fast")], group, direction, "hold"))
        rows.append(cells)
    text += part("margins", list_table(rows, ["ports", "``func`` setup SS (ps)", "``func`` hold FF (ps)",
                                              "``shift`` setup SS (ps)", "``shift`` hold FF (ps)"]))

    # hold at the input ports with and without the driving cell
    rows = []
    for mode in MODES:
        for group, direction, title in PORT_GROUPS:
            if direction != "input":
                continue
            with_driver = slack(driven[(mode, "fast")], group, direction, "hold")
            without = slack(undriven[(mode, "fast")], group, direction, "hold")
            if with_driver == "not timed" and without == "not timed":
                continue
            rows.append([f"``{mode}``", title, with_driver, without])
    text += part("hold", list_table(rows, ["mode", "ports", "hold at FF, BUFx4 driver (ps)",
                                           "hold at FF, ideal driver (ps)"]))

    # scan chains
    rows = []
    for chain in chains:
        tree, length, parity, verdict = simulated.get(chain["index"], (None, None, None, "not simulated"))
        if tree is not None and (tree, length, parity) != (chain["tree"], chain["length"], chain["parity"]):
            verdict = "simulated on another layout"
        positions = [edge_of(pins[f"scan_{side}[{chain['index']}]"]["shapes"][0][1], size)[1] for side in ("in", "out")]
        rows.append([str(chain["index"]), chain["tree"], f"{chain['length']:,}", str(chain["parity"]),
                     f"{positions[0]:.1f}", f"{positions[1]:.1f}", verdict.lower()])
    lengths = [chain["length"] for chain in chains]
    rows.append(["all", f"{len(chains)} chains", f"{sum(lengths):,}",
                 f"{sum(chain['parity'] for chain in chains)} invert", "", "",
                 f"longest {max(lengths):,}"])
    text += part("scan", list_table(rows, ["chain", "tree", "flops", "parity", "``scan_in`` x (um)",
                                           "``scan_out`` x (um)", "shift simulation"]))

    # static IR drop against the shared limit
    rows = []
    supply = max(rail[1] for rail in rails)
    limit = supply * IR_SHARE_PCT / 100
    for net, _, drop, share in rails:
        rows.append([net, f"{drop * 1000:.1f} ({share:.2f}%)", f"{limit * 1000:.1f} ({IR_SHARE_PCT:g}%)",
                     f"{(limit - drop) * 1000:.1f} ({IR_SHARE_PCT - share:.2f}%)"])
    text += part("ir", list_table(rows, ["net", "block's own worst drop (mV)", f"limit at {supply:.2f} V (mV)",
                                         "left for the chip grid (mV)"]))

    # power at the workload, with the SRAM power that sign-off adds for each macro
    with open(args.limits, "rb") as stream:
        macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    masters, _, _, _ = netlist
    added = sum(macro_mw.get(master, 0.0) for master in masters.values())
    cells = sum(figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    if not macro_mw or abs(figures["power_mw"] - cells - added) > 0.05:
        fail(f"the power parts do not add up with {added:.1f} mW of macro power from {args.limits}")
    parts = [("internal, cells and SRAM views", figures['internal_power_mw']),
             ("switching", figures['switching_power_mw']),
             ("leakage", figures['leakage_power_mw']),
             ("SRAM power at the specification's figure for each macro", added),
             ("total", figures['power_mw']),
             ("of the total: clock network", figures['clock_power_mw']),
             ("of the total: registers", figures['sequential_power_mw']),
             ("of the total: registers and clock network",
              figures['sequential_power_mw'] + figures['clock_power_mw']),
             ("of the total: logic", figures['combinational_power_mw']),
             ("of the total: SRAM macros (estimate)", figures['macro_power_mw'])]
    rows = [[name, f"{value:.1f}", f"{4 * value:.1f}"] for name, value in parts]
    text += part("power", list_table(rows, ["part", "one copy (mW)", "four copies (mW)"]) +
                 ["", f"Sign-off ran the workload for {figures['workload_ns']:,.0f} ns at {supply:.2f} V."])

    with open(args.output, "w") as stream:
        stream.write("\n".join(text))
    say(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
