#!/usr/bin/env python3
"""Scan chain report from a layout DEF."""

import argparse
import glob
import os
import re
import sys

TREES = ("core", "fab", "mac", "cpri")
CHAIN_COUNT = 16


def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    port_net = {}
    net_pins = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                masters[unescape(words[1])] = words[2]
            elif section == "PINS":
                if "+" in words and "NET" in words:
                    port_net[unescape(words[1])] = unescape(words[words.index("NET") + 1])
            elif section == "NETS":
                net = unescape(words[1])
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement_text(words))
                net_pins[net] = [(unescape(inst), pin) for inst, pin in pins]
    return masters, port_net, net_pins


def statement_text(words):
    text = " ".join(words)
    return text.split(" + ")[0]


class Design:
    def __init__(self, def_path, lef_files):
        self.outputs = read_directions(lef_files)
        self.masters, self.port_net, self.net_pins = read_def(def_path)
        self.pin_net = {}
        for net, pins in self.net_pins.items():
            for inst, pin in pins:
                if inst != "PIN":
                    self.pin_net[(inst, pin)] = net
        missing = {master for master in self.masters.values() if master not in self.outputs}
        if missing:
            sys.exit(f"scan_chains: no LEF for {', '.join(sorted(missing)[:5])}")

    def master(self, inst):
        return self.masters[inst]

    def is_output(self, inst, pin):
        return pin in self.outputs[self.masters[inst]]

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if inst == "PIN" or self.is_output(inst, pin):
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.net_pins.get(net, [])
                if inst != "PIN" and not self.is_output(inst, pin)]

    def clock_tree(self, net, seen=None):
        seen = seen or set()
        while net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return None
            inst = driver[0]
            match = re.search(r"u_(core|fab|mac|cpri)_clock_mux\.u_mux$", inst)
            if match:
                return match.group(1)
            master = self.master(inst)
            if master.startswith("ICG"):
                net = self.pin_net.get((inst, "CLK"))
            elif re.match(r"(BUF|HB|CKINV|INV)", master):
                net = self.pin_net.get((inst, "A"))
            else:
                return None
        return None

    def successors(self, net, parity=0, seen=None):
        """Scan inputs and scan_out gates reached from a net through buffers."""
        seen = seen if seen is not None else set()
        found = []
        if net in seen:
            return found
        seen.add(net)
        for inst, pin in self.loads(net):
            master = self.master(inst)
            if master.startswith("SDF") and pin == "SI":
                found.append((inst, parity))
            elif inst.startswith("scan_out_gate_") or (master.startswith("AND2") and self.scan_gate_port(inst)):
                found.append((inst, parity))
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                found += self.successors(self.pin_net.get((inst, "Y")), parity, seen)
            elif re.match(r"(INV|CKINV)", master) and pin == "A":
                found += self.successors(self.pin_net.get((inst, "Y")), parity ^ 1, seen)
        return found

    def scan_gate_port(self, inst):
        net = self.pin_net.get((inst, "Y"))
        seen = set()
        while net and net not in seen:
            seen.add(net)
            for load, pin in self.net_pins.get(net, []):
                if load == "PIN" and pin.startswith("scan_out["):
                    return pin
            loads = self.loads(net)
            if len(loads) != 1 or not re.match(r"(BUF|HB)", self.master(loads[0][0])):
                return None
            net = self.pin_net.get((loads[0][0], "Y"))
        return None

    def port_pins(self, net):
        return [pin for inst, pin in self.net_pins.get(net, []) if inst == "PIN"]


def trace(design, index, errors):
    port = f"scan_in[{index}]"
    net = design.port_net.get(port)
    if net is None:
        errors.append(f"{port} has no net")
        return None
    flops = []
    trees = set()
    parity = 0
    seen = set()
    while True:
        found = design.successors(net)
        if len(found) != 1:
            errors.append(f"chain {index}: {len(found)} scan loads after {flops[-1] if flops else port}")
            return None
        inst, inverted = found[0]
        parity ^= inverted
        if not design.master(inst).startswith("SDF"):
            break
        if inst in seen:
            errors.append(f"chain {index}: loop at {inst}")
            return None
        seen.add(inst)
        flops.append(inst)
        parity ^= 1
        trees.add(design.clock_tree(design.pin_net.get((inst, "CLK"))))
        net = design.pin_net.get((inst, "QN"))
    gate = inst
    out_port = design.scan_gate_port(gate)
    if out_port != f"scan_out[{index}]":
        errors.append(f"chain {index}: ends at {gate}, which drives {out_port}")
    other = design.pin_net.get((gate, "B"))
    if design.port_net.get("scan_mode") != other and "scan_mode" not in design.port_pins(other or ""):
        driver = design.driver(other) if other else None
        if not (driver and driver[0] != "PIN" and re.match(r"(BUF|HB)", design.master(driver[0]))
                and design.pin_net.get((driver[0], "A")) == design.port_net.get("scan_mode")):
            errors.append(f"chain {index}: {gate} is not gated by scan_mode")
    if None in trees or len(trees) != 1:
        errors.append(f"chain {index}: clock trees {sorted(str(tree) for tree in trees)}")
    if flops and re.search(r"(^|\.)stage\[0\]", flops[-1]):
        errors.append(f"chain {index}: ends on the synchronizer first stage {flops[-1]}")
    return {"index": index, "tree": min(trees, key=str) if trees else None,
            "length": len(flops), "parity": parity, "flops": flops}


def read_description(path):
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                current = {"index": int(words[1]), "tree": words[2], "length": int(words[3]),
                           "parity": int(words[4]), "flops": []}
                chains[current["index"]] = current
            else:
                current["flops"].append(words[0])
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--chains", help="chain description to compare against")
    args = parser.parse_args()

    lef_files = args.lef
    if not lef_files:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lef_files = sorted(glob.glob(os.path.join(platform, "*.lef")))
    print(f"scan_chains: reading {args.def_path}")
    design = Design(args.def_path, lef_files)

    errors = []
    chains = []
    for index in range(CHAIN_COUNT):
        chain = trace(design, index, errors)
        if chain:
            chains.append(chain)

    print(f"{'chain':>5} {'tree':<5} {'length':>6} {'parity':>6}  first flop / last flop")
    for chain in chains:
        print(f"{chain['index']:>5} {str(chain['tree']):<5} {chain['length']:>6} {chain['parity']:>6}  "
              f"{chain['flops'][0] if chain['flops'] else '-'} / {chain['flops'][-1] if chain['flops'] else '-'}")

    scan_flops = [inst for inst, master in design.masters.items() if master.startswith("SDF")]
    chained = sum(chain["length"] for chain in chains)
    print(f"scan_chains: {len(chains)} chains, {chained} of {len(scan_flops)} scan flops chained")
    for tree in TREES:
        members = [chain for chain in chains if chain["tree"] == tree]
        lengths = [chain["length"] for chain in members]
        print(f"scan_chains: {tree:<4} {len(members):>2} chains, {sum(lengths):>6} flops, "
              f"longest {max(lengths) if lengths else 0}")
        if not members:
            errors.append(f"the {tree} tree has no chain")
    if chained != len(scan_flops):
        errors.append(f"{len(scan_flops) - chained} scan flops are on no chain")

    if args.chains:
        described = read_description(args.chains)
        for chain in chains:
            expected = described.get(chain["index"])
            if expected is None:
                errors.append(f"chain {chain['index']} is not in {args.chains}")
                continue
            for key in ("tree", "length", "parity", "flops"):
                if expected[key] != chain[key]:
                    errors.append(f"chain {chain['index']}: {key} differs from {args.chains}")
        print(f"scan_chains: compared with {args.chains}")

    for error in errors:
        print(f"scan_chains: ERROR {error}")
    print("scan_chains: FAIL" if errors else "scan_chains: PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
