#!/usr/bin/env python3
# Hold-buffer area by cause
import argparse
import collections
import csv
import re
import sys

BUDGET_SHARE = 0.10
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
FUNCTIONAL_CLOCKS = ("core_clk", "fab_clk", "mac_clk", "cpri_clk")
SCAN_PORTS = re.compile(r"^(scan_in|scan_en|scan_mode|scan_out)")
CLOCK_INPUTS = ("CLK", "A", "A1")
CONE_LIMIT = 4000
CAUSES = ["macro pins", "core-to-fabric paths", "scan shift", "other"]


class Failure(Exception):
    pass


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

    def is_register(self, instance):
        master = self.instances[instance]
        return "CLK" in self.masters[master]["pins"] and not master.startswith("ICG")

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

    def endpoints(self, sinks):
        """Register, macro and port pins behind the sinks, each marked direct
        when only buffers and inverters lie between."""
        found = {}
        queue = [(sink, True) for sink in sinks]
        seen = set()
        while queue and len(seen) < CONE_LIMIT:
            (owner, pin), direct = queue.pop()
            if (owner, pin, direct) in seen:
                continue
            seen.add((owner, pin, direct))
            if (owner == "PIN" or self.is_register(owner) or self.is_macro(owner) or
                    self.instances[owner].startswith("ICG")):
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


def macro_pin_kind(master, pin):
    kind = "regfile" if master.startswith("fakeregfile") else "SRAM"
    for key, name in (("mask", "mask"), ("addr", "address"), ("data", "data"), ("wd", "data"),
                      ("we", "enable"), ("en", "enable"), ("ce", "enable")):
        if key in pin:
            return f"{kind} {name}"
    return f"{kind} other input"


def classify(netlist, sinks, source):
    ends = netlist.endpoints(sinks)
    direct = sorted(end for end, is_direct in ends.items() if is_direct)
    macro_pins = [(owner, pin) for owner, pin in direct if owner != "PIN" and netlist.is_macro(owner)]
    if macro_pins:
        owner, pin = macro_pins[0]
        return "macro pins", macro_pin_kind(netlist.instances[owner], pin)
    source_driver, source_net = source if source else (None, None)
    if any(owner != "PIN" and pin == "SI" for owner, pin in direct):
        return "scan shift", "scan input of a flop"
    if any(owner != "PIN" and pin == "SE" for owner, pin in direct):
        return "scan shift", "scan enable"
    if (any(owner == "PIN" and SCAN_PORTS.match(pin) for owner, pin in direct) or
            (source_driver and source_driver[0] == "PIN" and SCAN_PORTS.match(source_driver[1]))):
        return "scan shift", "scan port"
    launch = netlist.launch_domains(source_net) if source_net else set()
    capture = {netlist.endpoint_domain(owner, pin) for owner, pin in ends}
    if (("core_clk" in launch and "fab_clk" in capture) or
            ("fab_clk" in launch and "core_clk" in capture)):
        return "core-to-fabric paths", "core and fab registers"
    if any(domain.startswith("port ") for domain in launch):
        return "other", "from an input port"
    if any(domain.startswith("port ") for domain in capture):
        return "other", "to an output port"
    domains = sorted(launch | capture)
    if len(domains) > 1:
        return "other", "between " + " and ".join(domains)
    if domains:
        return "other", "within " + domains[0]
    return "other", "undetermined"


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area by cause")
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    parser.add_argument("--pre-repair", required=True, help="layout before any hold repair")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cells", required=True, help="one line per hold cell (CSV)")
    args = parser.parse_args()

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
                                   for name in added - hold_cells)
    log(f"{len(added)} cells added since the pre-repair layout, {len(hold_cells)} of them by hold repair")

    # attribute each hold cell
    area = collections.Counter()
    count = collections.Counter()
    detail = collections.Counter()
    detail_area = collections.Counter()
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
        sink_text = " ".join(f"{owner}/{pin}" for owner, pin in sorted(sinks))[:200]
        rows.append([cell, master, f"{cell_size:.4f}", cause, reason, sink_text])
        if index and index % 1000 == 0:
            log(f"attributed {index} of {len(hold_cells)}")

    with open(args.cells, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cell", "master", "area_um2", "cause", "reason", "sinks"])
        writer.writerows(rows)

    budget = BUDGET_SHARE * cell_area
    total = sum(area.values())
    verdict = "PASS" if total < budget else "FAIL"
    others = ", ".join(f"{prefix} {cells}" for prefix, cells in prefixes.most_common(8)) or "none"
    lines = [
        "Hold buffers by cause",
        f"Layout {args.layout}, compared with {args.pre_repair} from before any hold repair",
        "",
        f"{'cause':<24}{'cells':>7}{'area (um2)':>13}{'of cell area':>15}{'of budget':>12}",
    ]
    for cause in CAUSES + ["total"]:
        cells = sum(count.values()) if cause == "total" else count[cause]
        size = total if cause == "total" else area[cause]
        if cause == "total":
            lines.append("-" * 71)
        lines.append(f"{cause:<24}{cells:>7}{size:>13.2f}{100 * size / cell_area:>14.2f}%"
                     f"{100 * size / budget:>11.1f}%")
    lines += [
        "",
        f"The budget is {100 * BUDGET_SHARE:.0f}% of the standard-cell area of {cell_area:.2f} um2 "
        f"(hold cells included, fill, decap and taps aside), {budget:.2f} um2.",
        f"Against the area without the hold cells ({cell_area - total:.2f} um2) they take "
        f"{100 * total / (cell_area - total):.2f}%.",
        "Hold cells are the buffers that the repair names hold<N>. Each serves every mode and corner "
        "at once, so it is counted once.",
        "A cell goes to the first cause that fits: a macro input behind it through buffers and "
        "inverters only, a scan input, enable or port, a path between core_clk and fab_clk registers, "
        "else other.",
        f"Other cells added since the pre-repair layout: {others}.",
        "",
        f"{'cause':<24}{'reason':<32}{'cells':>7}{'area (um2)':>13}",
    ]
    for (cause, reason), cells in sorted(detail.items(), key=lambda item: (CAUSES.index(item[0][0]), item[0][1])):
        lines.append(f"{cause:<24}{reason:<32}{cells:>7}{detail_area[(cause, reason)]:>13.2f}")
    lines += ["", f"hold-buffers: {verdict}, {total:.1f} um2 of {budget:.1f} um2 "
                  f"({100 * total / cell_area:.2f}% of standard-cell area)"]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"hold_report: {failure}")
        print("hold-buffers: FAIL, the report could not be made")
        sys.exit(1)
