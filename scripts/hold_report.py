#!/usr/bin/env python3
# Hold-buffer area by cause
import argparse
import collections
import csv
import hashlib
import re
import statistics
import sys

BUDGET_SHARE = 0.10
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
FUNCTIONAL_CLOCKS = ("core_clk", "fab_clk", "mac_clk", "cpri_clk")
SCAN_PORTS = re.compile(r"^(scan_in|scan_en|scan_mode|scan_out)")
CLOCK_INPUTS = ("CLK", "A", "A1")
CONE_LIMIT = 4000
SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")
SCENE_TITLES = {"func_slow": "func SS", "func_fast": "func FF", "shift_slow": "shift SS", "shift_fast": "shift FF"}
INTERFACES = (("mac_t", "MAC stream"), ("tod_", "time of day"), ("ahb_", "AHB-Lite"), ("cpri_", "CPRI word bus"))

# Causes in report order. The first three always show, the rest when they
# hold a cell.
CAUSES = [
    "macro pins",
    "core-to-fabric paths",
    "scan shift",
    "gated groups",
    "input ports",
    "output ports",
    "crossings between trees in shift",
    "reset synchronizers",
    "clock-gate enables",
    "register to register in one tree",
    "other",
]
ALWAYS_SHOWN = CAUSES[:4]

RULES = {
    "macro pins":
        "A cell counts here when a macro input lies behind it through buffers and inverters only, or when it "
        "follows a macro output through buffers and inverters only. The macro inputs have long hold times, and "
        "the macro clock pins are tapped early on their trees to cover them. Where a clock pin leads its "
        "read-data registers by more than the read delay, the read data needs padding as well. The macro views "
        "are typical only and keep that delay the same at every corner, so these paths are tightest at SS.",
    "core-to-fabric paths":
        "A cell counts here when its path starts at a register of one of core_clk and fab_clk and ends at a "
        "register of the other. The two clocks enter at separate ports, so these single-cycle paths get no "
        "common-path credit and the derates apply to the whole of both trees.",
    "scan shift":
        "A cell counts here when a scan input (SI), a scan enable or a scan port lies behind it through buffers "
        "and inverters only, or when its path starts or ends at a scan port. Each SI is wired straight to the "
        "output of its chain neighbour, often on another leaf, so the clock-to-output alone has to cover the "
        "hold time, the uncertainty and the skew.",
    "gated groups":
        "A cell counts here when a register behind a clock gate lies behind it, or ahead of it, through buffers "
        "and inverters only, scan links into and out of such a register included. A gated group whose clock "
        "arrives later than the free registers of its domain turns each short path into it into a hold repair.",
    "input ports":
        "A cell counts here when its path starts at an input port other than a scan port. The port budgets "
        "launch every input 0 ps after the mean clock arrival, taken early at a reference register, while the "
        "capturing register is timed late with no common-path credit, so each input path needs more delay than "
        "its input buffer gives.",
    "output ports":
        "A cell counts here when its path ends at an output port other than a scan port. The port budgets "
        "require outputs to hold 0 ps past the mean clock arrival, which the timing takes late at a reference "
        "register, while the launching register is timed early with no common-path credit.",
    "crossings between trees in shift":
        "A cell counts here when its path starts on one functional tree and ends on another, other than core "
        "and fab. These crossings have no hold check in func, but in shift scan_clk drives all four trees, "
        "whose insertion delays differ.",
    "reset synchronizers":
        "A cell counts here when its path ends at a register inside a reset synchronizer, whose stages are wired "
        "flop to flop with at most an inverter between.",
    "clock-gate enables":
        "A cell counts here when its path ends at the enable of a clock gate.",
    "register to register in one tree":
        "A cell counts here when its path starts and ends at registers of one tree. These are short paths "
        "between leaves whose skew, hold time and uncertainty exceed the delay of the path.",
    "other":
        "No rule above fits these cells.",
}


class Failure(Exception):
    pass


def eco_margin():
    try:
        text = open("flow/config.mk").read()
    except OSError as error:
        raise Failure(f"cannot read flow/config.mk: {error}")
    match = re.search(r"^export ECO_HOLD_MARGIN\s*=\s*(\S+)", text, re.M)
    if not match:
        raise Failure("flow/config.mk sets no ECO_HOLD_MARGIN")
    return f"{match.group(1)} ps"


def log(message):
    print(f"hold_report: {message}", flush=True)


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        master = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "area": 0.0, "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise Failure("no cell found in the LEF files")
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Failure(f"no complete {section} section")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    design = {"instances": {}, "ports": {}, "nets": {}}
    for words in statements(text, "COMPONENTS"):
        design["instances"][words[0]] = words[1]
    for words in statements(text, "PINS"):
        if "DIRECTION" in words:
            design["ports"][words[0]] = words[words.index("DIRECTION") + 1]
    for words in statements(text, "NETS"):
        name = words[0]
        pins = []
        index = 1
        # Connections come before the first option; routing follows it.
        while index + 3 < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = pins
    if not design["instances"] or not design["nets"]:
        raise Failure(f"{path} has no components or nets")
    return design


def plain_name(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, design, masters):
        self.masters = masters
        self.instances = design["instances"]
        self.ports = design["ports"]
        self.pin_net = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        unknown = sorted({master for master in self.instances.values() if master not in masters})
        if unknown:
            raise Failure(f"{len(unknown)} masters are missing from the LEF files, such as {unknown[0]}")
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                if owner == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(owner, pin)] = net
                direction = masters[self.instances[owner]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.drivers[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))
        self.domains = {}

    def master(self, instance):
        return self.masters[self.instances[instance]]

    def is_macro(self, instance):
        return self.master(instance)["class"].startswith("BLOCK")

    def is_clock_gate(self, instance):
        return self.instances[instance].startswith("ICG")

    def is_register(self, instance):
        master = self.instances[instance]
        return "CLK" in self.masters[master]["pins"] and not self.is_clock_gate(instance)

    def is_gated(self, instance):
        """A register whose clock comes through a clock gate, through buffers
        and inverters only."""
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            owner, pin = self.drivers.get(net, (None, None))
            if owner is None or owner == "PIN":
                return False
            if self.is_clock_gate(owner):
                return True
            inputs = self.inputs(owner)
            if len(inputs) != 1 or self.is_register(owner) or self.is_macro(owner):
                return False
            net = inputs[0][1]
        return False

    def inputs(self, instance):
        pins = self.master(instance)["pins"]
        return [(pin, self.pin_net.get((instance, pin))) for pin, direction in pins.items()
                if direction == "INPUT" and (instance, pin) in self.pin_net]

    def clock_domain(self, net):
        visited = []
        domain = "unknown"
        for _ in range(64):
            if net in self.domains:
                domain = self.domains[net]
                break
            visited.append(net)
            owner, pin = self.drivers.get(net, (None, None))
            if owner is None:
                break
            if owner == "PIN":
                domain = pin
                break
            inputs = dict(self.inputs(owner))
            roots = [self.drivers.get(input_net, (None, None))[1] for input_net in inputs.values()
                     if self.drivers.get(input_net, (None, None))[0] == "PIN"]
            functional = [port for port in roots if port in FUNCTIONAL_CLOCKS]
            if functional:
                domain = functional[0]
                break
            net = next((inputs[name] for name in CLOCK_INPUTS if name in inputs), None)
            if net is None:
                break
        for name in visited:
            self.domains[name] = domain
        return domain

    def register_domain(self, instance, data_pin=None):
        pins = self.master(instance)["pins"]
        clocks = [pin for pin in ("CLK", "clk", "rclk", "wclk") if pin in pins]
        # A register file has a read and a write clock, each for its own pins.
        if data_pin and "rclk" in clocks and "wclk" in clocks:
            clocks = ["wclk"] if data_pin.startswith("w") else ["rclk"]
        elif data_pin is None and "rclk" in clocks:
            clocks = ["rclk"]
        for pin in clocks:
            if (instance, pin) in self.pin_net:
                return self.clock_domain(self.pin_net[(instance, pin)])
        return "unknown"

    def launch_domains(self, net):
        found = set()
        queue = [net]
        seen = set(queue)
        while queue and len(seen) < CONE_LIMIT:
            net = queue.pop()
            owner, pin = self.drivers.get(net, (None, None))
            if owner is None:
                continue
            if owner == "PIN":
                found.add("port " + pin)
                continue
            if self.is_register(owner) or self.is_macro(owner):
                found.add(self.register_domain(owner))
                continue
            for _, input_net in self.inputs(owner):
                if input_net and input_net not in seen:
                    seen.add(input_net)
                    queue.append(input_net)
        return found

    def direct_source(self, net):
        """The first driver ahead of the net that is no buffer or inverter."""
        for _ in range(64):
            owner, pin = self.drivers.get(net, (None, None))
            if owner is None or owner == "PIN":
                return owner, pin
            inputs = self.inputs(owner)
            if len(inputs) != 1 or self.is_register(owner) or self.is_macro(owner):
                return owner, pin
            net = inputs[0][1]
        return None, None

    def endpoints(self, sinks):
        """Register, macro, clock-gate and port pins behind the sinks, each
        marked direct when only buffers and inverters lie between."""
        found = {}
        queue = [(sink, True) for sink in sorted(sinks)]
        seen = set()
        while queue and len(seen) < CONE_LIMIT:
            (owner, pin), direct = queue.pop()
            if (owner, pin, direct) in seen:
                continue
            seen.add((owner, pin, direct))
            if (owner == "PIN" or self.is_register(owner) or self.is_macro(owner) or
                    self.is_clock_gate(owner)):
                found[(owner, pin)] = found.get((owner, pin), False) or direct
                continue
            single = len(self.inputs(owner)) == 1
            for output, direction in self.master(owner)["pins"].items():
                if direction == "OUTPUT" and (owner, output) in self.pin_net:
                    for load in self.loads[self.pin_net[(owner, output)]]:
                        queue.append((load, direct and single))
        return found

    def endpoint_domain(self, owner, pin):
        if owner == "PIN":
            return "port " + pin
        return self.register_domain(owner, pin)


def chain_ends(netlist, cell, hold_cells):
    sinks = set()
    queue = [cell]
    seen = {cell}
    while queue:
        current = queue.pop()
        for pin, direction in netlist.master(current)["pins"].items():
            if direction != "OUTPUT" or (current, pin) not in netlist.pin_net:
                continue
            for load in netlist.loads[netlist.pin_net[(current, pin)]]:
                if load[0] in hold_cells and load[0] not in seen:
                    seen.add(load[0])
                    queue.append(load[0])
                elif load[0] not in hold_cells:
                    sinks.add(load)
    source = None
    current = cell
    for _ in range(len(hold_cells) + 1):
        inputs = netlist.inputs(current)
        if not inputs:
            break
        driver = netlist.drivers.get(inputs[0][1])
        if driver is None or driver[0] not in hold_cells:
            source = (driver, inputs[0][1])
            break
        current = driver[0]
    return sinks, source


def macro_pin_kind(instance, pin):
    unit = plain_name(instance).split(".")[0]
    for key, name in (("mask", "write mask"), ("raddr", "read address"), ("waddr", "write address"),
                      ("addr", "address"), ("rd_out", "read data"), ("rdata", "read data"), ("wdata", "write data"),
                      ("wd_in", "write data"), ("ren", "read enable"), ("wen", "write enable"), ("we", "write enable"),
                      ("ce", "enable")):
        if key in pin:
            return f"{unit} {name}"
    return f"{unit} {pin}"


def interface_of(port):
    for prefix, name in INTERFACES:
        if port.startswith(prefix):
            return f"{name} ({prefix}*)"
    return "port " + re.sub(r"\[\d+\]$", "", port)


def classify(netlist, sinks, source):
    ends = netlist.endpoints(sinks)
    direct = sorted(end for end, is_direct in ends.items() if is_direct)
    source_driver, source_net = source if source else (None, None)
    origin = netlist.direct_source(source_net) if source_net else (None, None)

    # macro inputs ahead, macro outputs behind
    macro_pins = [(owner, pin) for owner, pin in direct if owner != "PIN" and netlist.is_macro(owner)]
    if macro_pins:
        owner, pin = macro_pins[0]
        return "macro pins", macro_pin_kind(owner, pin)
    if origin[0] not in (None, "PIN") and netlist.is_macro(origin[0]):
        return "macro pins", macro_pin_kind(origin[0], origin[1])

    # registers behind clock gates, at either end
    gated = [owner for owner, pin in direct if owner != "PIN" and netlist.is_register(owner) and netlist.is_gated(owner)]
    if gated or (origin[0] not in (None, "PIN") and netlist.is_register(origin[0]) and netlist.is_gated(origin[0])):
        return "gated groups", "scan link" if any(pin == "SI" for _, pin in direct) else "data path"

    # scan chains, enables and ports
    from_scan_port = origin[0] == "PIN" and SCAN_PORTS.match(origin[1])
    if any(owner != "PIN" and pin == "SI" for owner, pin in direct):
        return "scan shift", "scan_in port to a chain" if from_scan_port else "flop to flop in a chain"
    if any(owner != "PIN" and pin == "SE" for owner, pin in direct):
        return "scan shift", "scan enable"
    if any(owner == "PIN" and SCAN_PORTS.match(pin) for owner, pin in direct) or from_scan_port:
        return "scan shift", "scan port"

    launch = netlist.launch_domains(source_net) if source_net else set()
    capture = {netlist.endpoint_domain(owner, pin) for owner, pin in ends}
    if (("core_clk" in launch and "fab_clk" in capture) or
            ("fab_clk" in launch and "core_clk" in capture)):
        return "core-to-fabric paths", "core and fab registers"
    for cause, domains in (("input ports", launch), ("output ports", capture)):
        ports = sorted(domain[5:] for domain in domains if domain.startswith("port "))
        functional = [port for port in ports if not SCAN_PORTS.match(port)]
        if functional:
            return cause, interface_of(functional[0])
        if ports:
            return "scan shift", "scan port"
    if any(owner != "PIN" and "reset_sync." in plain_name(owner) for owner, _ in ends):
        return "reset synchronizers", "synchronizer stages"
    if any(owner != "PIN" and netlist.is_clock_gate(owner) for owner, _ in ends):
        return "clock-gate enables", "clock-gate enable"
    domains = sorted(launch | capture)
    if len(domains) > 1:
        return "crossings between trees in shift", " and ".join(domains) + " trees"
    if domains and domains[0] != "unknown":
        return "register to register in one tree", domains[0] + " tree"
    return "other", "undetermined"


def read_timing(paths, hold_cells):
    """One file a mode and corner, from the timing sessions."""
    scenes = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        scene = {"worst": None, "mean": {}, "cells": {}, "parasitics": None}
        name = None
        header = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if line.startswith("#"):
                if len(words) == 3 and words[1] == "scene":
                    name = words[2]
                elif len(words) == 3 and words[1] == "worst_hold":
                    scene["worst"] = float(words[2])
                elif len(words) == 3 and words[1] == "parasitics":
                    scene["parasitics"] = words[2]
                elif len(words) == 4 and words[1] == "mean_arrival":
                    scene["mean"][words[2]] = float(words[3])
                else:
                    raise Failure(f"{path} line {number}: cannot parse '{line}'")
                continue
            fields = next(csv.reader([line]))
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise Failure(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            try:
                if row["slack"]:
                    for key in ("slack", "hold_delay", "start_arrival", "end_arrival", "required"):
                        row[key] = float(row[key])
                    row["capture_clock_arrival"] = (float(row["capture_clock_arrival"])
                                                    if row["capture_clock_arrival"] else None)
                else:
                    row["slack"] = None
            except (KeyError, ValueError) as error:
                raise Failure(f"{path} line {number}: cannot parse {error}")
            scene["cells"][row["cell"]] = row
        if name not in SCENES:
            raise Failure(f"{path} names no known mode and corner")
        if name in scenes:
            raise Failure(f"{path} repeats the session {name}")
        if scene["worst"] is None or not scene["mean"] or not scene["parasitics"] or header is None:
            raise Failure(f"{path} lacks its worst slack, mean arrivals, parasitics or table")
        missing = sorted(hold_cells - set(scene["cells"]))
        extra = sorted(set(scene["cells"]) - hold_cells)
        if missing or extra:
            example = (missing or extra)[0]
            raise Failure(f"{path} covers another layout: {len(missing)} hold cells missing, "
                          f"{len(extra)} unknown, such as {example}")
        log(f"read {path}: {name}, worst hold slack {scene['worst']:.2f} ps")
        scenes[name] = scene
    return scenes


def served_scenes(cell, scenes, margin):
    """Modes and corners whose worst path through the cell would miss the
    repair margin with the hold cells on that path taken out."""
    served = []
    for name, scene in scenes.items():
        row = scene["cells"][cell]
        if row["slack"] is not None and row["slack"] - row["hold_delay"] < margin:
            served.append(name)
    return served


def port_figures(cells, scenes):
    """Median figures of the input-port paths, by interface and session."""
    figures = []
    for name in SCENES:
        if name not in scenes:
            continue
        paths = collections.defaultdict(dict)
        for cell, reason in cells:
            row = scenes[name]["cells"][cell]
            if row["slack"] is None or row["capture_clock_arrival"] is None:
                continue
            paths[reason][(row["start"], row["end"])] = row
        for reason in sorted(paths):
            rows = list(paths[reason].values())
            median = statistics.median
            figures.append({
                "interface": reason,
                "scene": name,
                "paths": len(rows),
                "start_clock": collections.Counter(row["start_clock"] for row in rows).most_common(1)[0][0],
                "reference": median(row["start_arrival"] for row in rows),
                "capture": median(row["capture_clock_arrival"] - row["start_arrival"] for row in rows),
                "need": median(row["required"] - row["start_arrival"] for row in rows),
                "own": median(row["end_arrival"] - row["start_arrival"] - row["hold_delay"] for row in rows),
                "padding": median(row["hold_delay"] for row in rows),
                "slack": median(row["slack"] for row in rows),
            })
    return figures


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return lines


def join_words(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def serve_sentence(cause, summary):
    total = summary["count"][cause]
    served = summary["served"]
    major = [SCENE_TITLES[name] for name in summary["scenes"] if 2 * served[(cause, name)] >= total]
    none = served[(cause, "none")]
    if len(major) == len(SCENES):
        text = "On this layout most of them serve every mode and corner"
    elif major:
        text = f"On this layout most of them serve {join_words(major)}"
    else:
        text = "On this layout no session needs most of them"
    if none:
        text += (f", and {none:,} of the {total:,} cells meet the margin without their hold cells in every "
                 "session")
    return text + "."


def write_document(path, summary):
    """The committed page on hold buffers, written from one layout."""
    margin = f"{summary['margin']:g} ps"
    lines = [
        ".. Generated by scripts/hold_report.py (make hold-doc) from "
        f"{summary['layout']}, sha256 {summary['digest']}. Edit the script, not this page.",
        "",
        "Hold buffers by cause",
        "=====================",
        "",
        "Hold repair runs after clock tree synthesis and again after global routing. Each time it sees func "
        f"and shift at the SS and FF corners together and pads every hold path to a margin of {margin}. "
        f"The hold ECO on the extracted routed design then pads the paths still under its own margin of {eco_margin()}. "
        f"The cells that it adds must stay under {100 * BUDGET_SHARE:.0f}% of the standard-cell area across "
        "all modes and corners. This page counts them by the cause of the paths they sit on, so that you can "
        "see where the budget goes.",
        "",
        f"The figures come from {summary['run']}, on the layout {summary['layout']} (sha256 "
        f"{summary['digest']}), compared with {summary['pre_repair']}, the layout before any hold repair. "
        "To regenerate the page from another layout, run ``make hold-doc HOLD_RUN=\"run NN\"``.",
        "",
        "Hold cells by cause",
        "-------------------",
        "",
    ]
    rows = []
    for cause in summary["shown"]:
        cells, area = summary["count"][cause], summary["area"][cause]
        rows.append([cause, f"{cells:,}", f"{area:.1f}", f"{100 * area / summary['cell_area']:.2f}%",
                     f"{100 * area / summary['budget']:.1f}%"])
    rows.append(["total", f"{summary['cells']:,}", f"{summary['total']:.1f}",
                 f"{100 * summary['total'] / summary['cell_area']:.2f}%",
                 f"{100 * summary['total'] / summary['budget']:.1f}%"])
    lines += rst_table(["cause", "cells", "area (um2)", "of cell area", "of budget"], rows)
    lines += [
        "",
        f"The standard-cell area is {summary['cell_area']:,.1f} um2, with the hold cells and without fill, "
        f"decap and taps, so the budget is {summary['budget']:,.1f} um2. The hold cells take "
        f"{summary['total']:,.1f} um2, {100 * summary['total'] / summary['cell_area']:.2f}% of the "
        f"standard-cell area, and the check gives {summary['verdict']}.",
        "",
        "Causes",
        "------",
        "",
        "A hold cell is a buffer that the repair names hold<N> and that the layout before repair lacks. The "
        "report walks the layout's nets from the chain of hold cells that a cell belongs to, and gives the "
        "cell to the first cause below that fits, in the order of the table. The same layout always gives "
        "the same split.",
        "",
    ]
    for cause in summary["shown"]:
        title = cause[0].upper() + cause[1:]
        lines += [title, "~" * len(title), "", RULES[cause]]
        if cause == "input ports" and summary["ports_text"]:
            lines += ["", summary["ports_text"]]
        if summary["scene_rows"] and summary["count"][cause]:
            lines += ["", serve_sentence(cause, summary)]
        details = [(reason, cells, area) for (row_cause, reason), (cells, area) in summary["details"].items()
                   if row_cause == cause]
        if details:
            lines += [""] + rst_table(["paths", "cells", "area (um2)"],
                                      [[reason, f"{cells:,}", f"{area:.1f}"] for reason, cells, area in details])
        lines.append("")
    if summary["scene_rows"]:
        lines += [
            "Modes and corners",
            "-----------------",
            "",
            "Every cell sits in all modes and corners at once, so the table of causes counts it once. To show "
            "which session needs it, the worst hold path through each cell was timed by "
            "scripts/hold_timing.tcl in func and shift at SS and FF, with the parasitics of "
            f"{summary['parasitics']}. A cell serves a session when that path, less the delay of the hold "
            f"cells on it, would have less slack than the {margin} margin. A cell can serve several sessions.",
            "",
        ]
        lines += rst_table(["cause"] + [SCENE_TITLES[name] for name in summary["scenes"]] + ["none"],
                           summary["scene_rows"])
        lines += [
            "",
            "A cell that serves none meets the margin without its hold cells on these parasitics. The repair "
            "chose it on parasitics estimated from placement and global routing. The worst hold slack of the "
            "sessions was "
            + join_words(f"{summary['worst'][name]:.1f} ps in {SCENE_TITLES[name]}" for name in summary["scenes"])
            + ".",
            "",
        ]
    lines += [
        "Limits of this count",
        "--------------------",
        "",
        "A cell whose chain pads paths of two causes is counted once, under the earlier cause. Taking a "
        "cell's hold cells out of its path is an estimate, which leaves out the change of wire and load "
        "that removing them would bring. The macro views are typical only, so the figures of paths into and "
        "out of the macros are estimates. Gates that the repair resized for hold are not counted. The "
        "sessions time the inputs of a gate one at a time, as sign-off does. The repair's timer lets two "
        "inputs that carry one signal switch together, which shortens some early paths, so part of the "
        "cells that serve no session may have been placed for such a reading.",
        "",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def ports_paragraph(figures, scenes, margin):
    """Typical figures of the widest input bus at FF, in both modes."""
    fast = [figure for figure in figures if figure["scene"].endswith("_fast")]
    if not fast:
        return ""
    widest = max({figure["interface"] for figure in fast},
                 key=lambda name: sum(figure["paths"] for figure in fast if figure["interface"] == name))
    sentences = []
    shortfall = {}
    padding = 0.0
    for figure in fast:
        if figure["interface"] != widest:
            continue
        mode = figure["scene"].split("_")[0]
        clock = figure["start_clock"]
        mean = scenes[figure["scene"]]["mean"].get(clock, float("nan"))
        shortfall[mode] = figure["need"] - figure["own"]
        padding = figure["padding"]
        sentences.append(
            f"In {mode} at FF the mean arrival of {clock} is {mean:.1f} ps. A typical {widest} path is launched "
            f"at {figure['reference']:.1f} ps, the mean with the early derate, and its register's clock arrives "
            f"{figure['capture']:.1f} ps later with the late derate. With the hold time and the uncertainty the "
            f"path needs {figure['need']:.1f} ps after the launch, and its input buffer and wires give "
            f"{figure['own']:.1f} ps, so it is {shortfall[mode]:.1f} ps short, "
            f"{shortfall[mode] + margin:.1f} ps with the repair margin.")
    if len(shortfall) > 1:
        worst = max(shortfall, key=shortfall.get)
        sentences.append(f"The larger shortfall, in {worst}, sets the padding, and the hold cells on a "
                         f"typical path add {padding:.1f} ps.")
    return (" ".join(sentences) + " These are medians over the input paths with hold cells.")


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area by cause")
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    parser.add_argument("--pre-repair", required=True, help="layout before any hold repair")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cells", required=True, help="one line per hold cell (CSV)")
    parser.add_argument("--timing", nargs="+", default=[], help="hold paths of one mode and corner each")
    parser.add_argument("--margin", type=float, help="hold margin of the repair (ps)")
    parser.add_argument("--document", help="page to write (reStructuredText)")
    parser.add_argument("--run", help="run label for the page, such as 'run 09'")
    args = parser.parse_args()
    if args.timing and args.margin is None:
        raise Failure("--timing needs --margin")
    if args.document and not (args.run and args.timing):
        raise Failure("--document needs --run and --timing")

    log(f"reading {len(args.lef)} LEF files")
    masters = read_lef(args.lef)
    log(f"reading {args.layout}")
    final = read_def(args.layout)
    log(f"reading {args.pre_repair}")
    before = read_def(args.pre_repair)["instances"]
    netlist = Netlist(final, masters)

    # standard-cell area, fill, decap and taps aside
    cell_area = 0.0
    for instance, master in final["instances"].items():
        kind = masters[master]["class"]
        if kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
            cell_area += masters[master]["area"]
    if cell_area <= 0:
        raise Failure("no standard-cell area")

    # find the cells that hold repair added
    added = {name for name in final["instances"] if name not in before}
    hold_cells = {name for name in added
                  if HOLD_NAME.match(name) and HOLD_MASTER.match(final["instances"][name])}
    stale = sorted(name for name in before if HOLD_NAME.match(name))
    if stale:
        raise Failure(f"the pre-repair layout already holds {len(stale)} hold cells, such as {stale[0]}")
    named_elsewhere = sorted(name for name in added
                             if HOLD_NAME.match(name) and name not in hold_cells)
    if named_elsewhere:
        raise Failure(f"{len(named_elsewhere)} added cells carry hold names but are no buffer "
                      f"or delay cell, such as {named_elsewhere[0]}")
    prefixes = collections.Counter(re.sub(r"[\d_]+.*$", "", name) or name
                                   for name in sorted(added - hold_cells))
    log(f"{len(added)} cells added since the pre-repair layout, {len(hold_cells)} of them by hold repair")

    scenes = read_timing(args.timing, hold_cells)
    scene_names = [name for name in SCENES if name in scenes]

    # attribute each hold cell
    area = collections.Counter()
    count = collections.Counter()
    detail = collections.Counter()
    detail_area = collections.Counter()
    served = collections.Counter()
    port_cells = []
    rows = []
    for index, cell in enumerate(sorted(hold_cells)):
        sinks, source = chain_ends(netlist, cell, hold_cells)
        cause, reason = classify(netlist, sinks, source)
        master = final["instances"][cell]
        cell_size = masters[master]["area"]
        area[cause] += cell_size
        count[cause] += 1
        detail[(cause, reason)] += 1
        detail_area[(cause, reason)] += cell_size
        sessions = served_scenes(cell, scenes, args.margin) if scenes else []
        for name in sessions or ["none"]:
            served[(cause, name)] += 1
        if cause == "input ports":
            port_cells.append((cell, reason))
        sink_text = " ".join(f"{owner}/{pin}" for owner, pin in sorted(sinks))[:200]
        rows.append([cell, master, f"{cell_size:.4f}", cause, reason, " ".join(sessions), sink_text])
        if index and index % 1000 == 0:
            log(f"attributed {index} of {len(hold_cells)}")

    with open(args.cells, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cell", "master", "area_um2", "cause", "reason", "serves", "sinks"])
        writer.writerows(rows)

    budget = BUDGET_SHARE * cell_area
    total = sum(area.values())
    verdict = "PASS" if total < budget else "FAIL"
    shown = [cause for cause in CAUSES if cause in ALWAYS_SHOWN or count[cause]]
    others = ", ".join(f"{prefix} {cells}" for prefix, cells in prefixes.most_common(8)) or "none"

    # table by cause against the budget
    lines = [
        "Hold buffers by cause",
        f"Layout {args.layout}, compared with {args.pre_repair} from before any hold repair",
        "",
        f"{'cause':<34}{'cells':>7}{'area (um2)':>13}{'of cell area':>15}{'of budget':>12}",
    ]
    for cause in shown + ["total"]:
        cells = sum(count.values()) if cause == "total" else count[cause]
        size = total if cause == "total" else area[cause]
        if cause == "total":
            lines.append("-" * 81)
        lines.append(f"{cause:<34}{cells:>7}{size:>13.2f}{100 * size / cell_area:>14.2f}%"
                     f"{100 * size / budget:>11.1f}%")
    lines += [
        "",
        f"The budget is {100 * BUDGET_SHARE:.0f}% of the standard-cell area of {cell_area:.2f} um2 "
        f"(hold cells included, fill, decap and taps aside), {budget:.2f} um2.",
        f"Against the area without the hold cells ({cell_area - total:.2f} um2) they take "
        f"{100 * total / (cell_area - total):.2f}%.",
        "Hold cells are the buffers that the repair names hold<N>. Each serves every mode and corner "
        "at once, so it is counted once.",
        "A cell goes to the first cause in the table that fits.",
        f"Other cells added since the pre-repair layout: {others}.",
        "",
        f"{'cause':<34}{'paths':<36}{'cells':>7}{'area (um2)':>13}",
    ]
    details = {}
    for (cause, reason), cells in sorted(detail.items(), key=lambda item: (CAUSES.index(item[0][0]), item[0][1])):
        lines.append(f"{cause:<34}{reason:<36}{cells:>7}{detail_area[(cause, reason)]:>13.2f}")
        details[(cause, reason)] = (cells, detail_area[(cause, reason)])

    # modes and corners that each cause serves
    scene_rows = []
    ports_text = ""
    if scenes:
        lines += [
            "",
            f"Cells whose worst hold path, less its hold cells, misses the {args.margin:g} ps margin, by session",
            f"{'cause':<34}" + "".join(f"{SCENE_TITLES[name]:>10}" for name in scene_names) + f"{'none':>8}",
        ]
        for cause in shown:
            values = [served[(cause, name)] for name in scene_names] + [served[(cause, "none")]]
            lines.append(f"{cause:<34}" + "".join(f"{value:>10}" for value in values[:-1]) + f"{values[-1]:>8}")
            scene_rows.append([cause] + [f"{value:,}" for value in values])
        lines.append("worst hold slack: " + ", ".join(f"{SCENE_TITLES[name]} {scenes[name]['worst']:.2f} ps"
                                                      for name in scene_names))
        lines.append("mean clock arrival: " + "; ".join(
            f"{SCENE_TITLES[name]} " + ", ".join(f"{clock} {value:.1f} ps"
                                                 for clock, value in scenes[name]["mean"].items())
            for name in scene_names))

        # input-port paths, medians by interface
        figures = port_figures(port_cells, scenes)
        if figures:
            lines += [
                "",
                "Input-port paths with hold cells, medians (ps): reference is the launch at the port, "
                "capture the late clock at the register less the reference,",
                "need the required time less the reference, own the path delay without its hold cells",
                f"{'interface':<26}{'session':<10}{'paths':>6}{'reference':>10}{'capture':>9}{'need':>7}"
                f"{'own':>7}{'hold cells':>11}{'slack':>7}",
            ]
            for figure in figures:
                lines.append(f"{figure['interface']:<26}{SCENE_TITLES[figure['scene']]:<10}{figure['paths']:>6}"
                             f"{figure['reference']:>10.1f}{figure['capture']:>9.1f}{figure['need']:>7.1f}"
                             f"{figure['own']:>7.1f}{figure['padding']:>11.1f}{figure['slack']:>7.1f}")
            ports_text = ports_paragraph(figures, scenes, args.margin)

    lines += ["", f"hold-buffers: {verdict}, {total:.1f} um2 of {budget:.1f} um2 "
                  f"({100 * total / cell_area:.2f}% of standard-cell area)"]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)

    if args.document:
        write_document(args.document, {
            "run": args.run, "layout": args.layout, "digest": file_digest(args.layout),
            "pre_repair": args.pre_repair, "margin": args.margin, "shown": shown, "count": count,
            "area": area, "cells": sum(count.values()), "total": total, "cell_area": cell_area,
            "budget": budget, "verdict": verdict, "details": details, "scene_rows": scene_rows,
            "scenes": scene_names, "worst": {name: scenes[name]["worst"] for name in scene_names},
            "ports_text": ports_text, "served": served,
            "parasitics": join_words(sorted({scenes[name]["parasitics"] for name in scene_names})),
        })
        log(f"wrote {args.document}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"hold_report: {failure}")
        print("hold-buffers: FAIL, the report could not be made")
        sys.exit(1)
