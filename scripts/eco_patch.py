#!/usr/bin/env python3
# Functional ECO patch
import argparse
import fnmatch
import gzip
import random
import re
import sys

WIDTH = 4096
BLOCK = 512
MASK = (1 << WIDTH) - 1

# Matches on a nearly constant signature are not trusted, since random
# patterns cannot tell such a net from another rare function.
MIN_ONES = 16

# nets of neighbours that the router may route again, for each cell placed
# or removed
NEIGHBOUR_NETS = 2


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


def note(message):
    print(f"eco_patch: {message}", flush=True)


# liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(paths):
    """Return {cell: {"outputs": {pin: function or None}, "inputs": set, "sequential": bool}}."""
    cells = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        pin_direction = None
        pin_function = None
        token = re.compile(r'(\w+)\s*\(([^(){}]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";{}\n]*)"?\s*;?')
        for match in token.finditer(text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"outputs": {}, "inputs": set(), "sequential": False}
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin, pin_direction, pin_function = name, None, None
                elif kind in ("ff", "latch") and cell is not None:
                    cell["sequential"] = True
                    cell["state"] = [part.strip() for part in name.split(",")] + [None]
                elif kind == "statetable" and cell is not None:
                    cell["sequential"] = True
            elif match.group(0) == "}":
                if not stack:
                    fail(f"{path}: unbalanced braces")
                kind, name = stack.pop()
                if kind in ("pin", "bus") and cell is not None and len(stack) == 2:
                    if pin_direction == "output":
                        cell["outputs"][pin] = pin_function
                    elif pin_direction == "input":
                        cell["inputs"].add(pin)
                    pin = None
                elif kind == "cell":
                    cell = None
            else:
                key, value = match.group(3), match.group(4).strip()
                if pin is not None and len(stack) == 3:
                    if key == "direction":
                        pin_direction = value
                    elif key == "function":
                        pin_function = value
                if cell is not None and key == "clock_gating_integrated_cell":
                    cell["sequential"] = True
                    cell["clock_gate"] = True
                if cell is not None and stack and stack[-1][0] in ("ff", "latch") and key in ("next_state", "data_in"):
                    cell["state"][2] = value
    return cells


def compile_function(text, inputs):
    """Translate a Liberty function into a Python expression over v[...]."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    unknown = names - inputs
    if unknown:
        raise ValueError(f"function {text!r} names {sorted(unknown)}")
    expression = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", expression)
    return compile(f"({expression}) & MASK", "<liberty>", "eval")


# netlist

def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def split_top(text):
    """Split a connection list at top-level commas."""
    parts, depth, current = [], 0, []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expand(expression, buses):
    """Bits of a connection expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, buses))
        return bits
    constant = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2)]
    name = normal(expression)
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"{path}: no module")
        body = module.group(3)
        self.inputs, self.outputs, self.buses = [], [], {}
        self.cells = {}
        self.aliases = []
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for raw in split_top(declaration.group(5)):
                    name = normal(raw)
                    if declaration.group(2):
                        self.buses[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    bits = expand(name, self.buses)
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                    elif kind == "inout":
                        fail(f"{path}: inout port {name}")
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                left = expand(assign.group(1), self.buses)
                right = expand(assign.group(2), self.buses)
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths: {statement[:80]}")
                self.aliases.extend(zip(left, right))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                fail(f"{path}: statement not understood: {statement[:80]}")
            master, name, connections = instance.group(1), normal(instance.group(2)), instance.group(3)
            pins = {}
            for part in split_top(connections):
                pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, re.S)
                if not pin:
                    fail(f"{path}: connection not understood in {name}: {part[:60]}")
                pins[pin.group(1)] = expand(pin.group(2), self.buses)
            self.cells[name] = (master, pins)
        note(f"{path}: {len(self.cells)} cells, {len(self.inputs)} input and {len(self.outputs)} output bits")


def register_name(instance):
    """The RTL register of a flip-flop instance, without the synthesis suffix."""
    return instance.split("$_")[0]


# simulation

class Simulation:
    """Evaluates every net of a netlist over random patterns of its boundary."""

    def __init__(self, netlist, library, held, seed):
        self.netlist = netlist
        self.library = library
        self.held = held
        self.seed = seed
        self.driver = {}
        self.loads = {}
        self.functions = {}
        self.values = {}
        self.boundary = {}
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                fail(f"no Liberty view of {master} ({name})")
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if pin in cell["outputs"]:
                        if bit in self.driver:
                            fail(f"net {bit} has two drivers")
                        self.driver[bit] = (name, pin, len(bits) - 1 - index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, len(bits) - 1 - index))
        for left, right in netlist.aliases:
            self.driver[left] = ("=", right, 0)
            self.loads.setdefault(right, []).append(("=", left, 0))
        for output in netlist.outputs:
            self.loads.setdefault(output, []).append(("port", output, 0))

    def random_word(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        word = 0
        for block, probability in enumerate((2, 2, 2, 2, 8, -8, 32, -32)):
            bits = generator.getrandbits(BLOCK)
            for _ in range(abs(probability).bit_length() - 2):
                bits &= generator.getrandbits(BLOCK)
            if probability < 0:
                bits = ~bits & ((1 << BLOCK) - 1)
            word |= bits << (block * BLOCK)
        return word

    def boundary_value(self, key):
        if key not in self.boundary:
            self.boundary[key] = self.random_word(key)
        return self.boundary[key]

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.library[master]
            self.functions[key] = compile_function(cell["outputs"][pin], cell["inputs"])
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            needed = self.inputs_of(current)
            missing = [bit for bit in needed if bit not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 1000000:
                    fail(f"combinational loop near {current}")
                continue
            self.values[current] = self.evaluate(current)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        if net.startswith("1'b") or net in self.held:
            return []
        source = self.driver.get(net)
        if source is None:
            return []
        name, pin, _ = source
        if name == "=":
            return [pin]
        master, pins = self.netlist.cells[name]
        cell = self.library[master]
        if cell["sequential"] or cell["outputs"][pin] is None:
            return []
        return [bits[0] for input_pin, bits in pins.items() if input_pin in cell["inputs"]]

    def evaluate(self, net):
        if net == "1'b0" or net == "1'bx" or net == "1'bz":
            return 0
        if net == "1'b1":
            return MASK
        if net in self.held:
            return MASK if self.held[net] else 0
        source = self.driver.get(net)
        if source is None:
            if net in self.netlist.inputs:
                return self.boundary_value(f"port:{net}")
            fail(f"net {net} has no driver")
        name, pin, index = source
        if name == "=":
            return self.values[pin]
        master, pins = self.netlist.cells[name]
        cell = self.library[master]
        function = cell["outputs"][pin]
        if cell["sequential"] or function is None:
            return self.sequential_output(name, master, pin, index, function)
        values = {input_pin: self.values[bits[0]] for input_pin, bits in pins.items() if input_pin in cell["inputs"]}
        return eval(self.compiled(master, pin), {"MASK": MASK}, {"v": values})

    def sequential_output(self, name, master, pin, index, function):
        """A register's outputs follow from the value that its data input took."""
        cell = self.library[master]
        state = cell.get("state")
        if cell.get("clock_gate") or not state or function is None:
            return self.boundary_value(f"output:{name}/{pin}[{index}]")
        first, second, next_state = state
        captured = self.boundary_value(f"register:{register_name(name)}")
        key = (master, "next_state")
        if key not in self.functions:
            self.functions[key] = compile_function(next_state, cell["inputs"])
        values = {input_pin: 0 for input_pin in cell["inputs"]}
        values["D"] = captured
        stored = eval(self.functions[key], {"MASK": MASK}, {"v": values})
        key = (master, pin, "output")
        if key not in self.functions:
            self.functions[key] = compile_function(function, {first, second})
        return eval(self.functions[key], {"MASK": MASK}, {"v": {first: stored, second: ~stored & MASK}})


# comparison

def sinks(netlist, library):
    """Every input of a register, clock gate or macro, and every output port."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if not cell["sequential"] and all(function is not None for function in cell["outputs"].values()):
            continue
        owner = register_name(name) if cell["sequential"] else name
        for pin, bits in pins.items():
            if pin not in cell["inputs"]:
                continue
            for index, bit in enumerate(bits):
                found[(owner, pin, len(bits) - 1 - index)] = (name, bit)
    for output in netlist.outputs:
        found[("port", output, 0)] = ("port", output)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the layout to patch")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE inputs held in both netlists")
    parser.add_argument("--skip-pin", nargs="*", default=["SI", "SE"], help="scan pins that only the layout has")
    parser.add_argument("--skip-port", nargs="*", default=[], help="output ports that only the layout drives")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = liberty_cells(arguments.liberty)
    note(f"{len(library)} Liberty cells read")
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)

    frozen = Netlist(arguments.frozen)
    changed_netlist = Netlist(arguments.synth)
    for port in held:
        if port not in frozen.inputs or port not in changed_netlist.inputs:
            fail(f"held input {port} is not an input of both netlists")
    old = Simulation(frozen, library, held, arguments.seed)
    new = Simulation(changed_netlist, library, held, arguments.seed)

    # compare every sink of the changed netlist with the layout's
    def skipped(key):
        if key[0] == "port":
            return any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.skip_port)
        return key[1] in arguments.skip_pin

    old_sinks = sinks(frozen, library)
    new_sinks = sinks(changed_netlist, library)
    differing = []
    missing = []
    for key, (instance, net) in sorted(new_sinks.items()):
        if skipped(key):
            continue
        if key not in old_sinks:
            missing.append(key)
            continue
        if old.value(old_sinks[key][1]) != new.value(net):
            differing.append(key)
    extra = [key for key in old_sinks if key not in new_sinks and not skipped(key)]
    note(f"{len(new_sinks)} sinks compared, {len(differing)} differ, {len(missing)} only in the changed netlist, "
         f"{len(extra)} only in the layout")
    for key in missing[:20] + extra[:20]:
        note(f"unpaired sink {key[0]}/{key[1]}[{key[2]}]")
    if missing or extra:
        fail("the two netlists do not have the same registers, macros and ports")
    if not differing:
        fail("no sink differs, so there is nothing to patch")

    # index the layout's nets by their signature
    by_signature = {}
    for net in list(old.driver) + frozen.inputs:
        signature = old.value(net)
        ones = bin(signature).count("1")
        if MIN_ONES <= ones <= WIDTH - MIN_ONES:
            by_signature.setdefault(signature, []).append(net)

    # Take each changed sink's cone from the changed netlist, stopping at
    # nets that the layout already has with the same signature.
    new_cells = []
    new_nets = {}
    counters = {}

    def fresh(kind):
        counters[kind] = counters.get(kind, 0) + 1
        return f"{arguments.prefix}{kind}_{counters[kind]}"

    def layout_net(signature, preferred):
        candidates = by_signature.get(signature)
        if not candidates:
            return None
        for candidate in candidates:
            if candidate in preferred:
                return candidate
        return candidates[0]

    cost_memo = {}

    def cost(net):
        if net in cost_memo:
            return cost_memo[net]
        cost_memo[net] = float("inf")
        signature = new.value(net)
        if layout_net(signature, ()) is not None:
            result = 0
        else:
            result = float("inf")
            if layout_net(~signature & MASK, ()) is not None:
                result = 1
            inputs = new.inputs_of(net)
            source = new.driver.get(net)
            if source and source[0] != "=" and inputs:
                result = min(result, 1 + sum(cost(bit) for bit in inputs))
            elif source and source[0] == "=":
                result = min(result, cost(source[1]))
        cost_memo[net] = result
        return result

    realized = {}

    def realize(net, preferred):
        if net in realized:
            return realized[net]
        signature = new.value(net)
        match = layout_net(signature, preferred)
        if match is not None:
            realized[net] = ("layout", match)
            return realized[net]
        source = new.driver.get(net)
        if source and source[0] == "=":
            realized[net] = realize(source[1], preferred)
            return realized[net]
        inputs = new.inputs_of(net)
        copy_cost = 1 + sum(cost(bit) for bit in inputs) if inputs else float("inf")
        complement = layout_net(~signature & MASK, preferred)
        if complement is not None and copy_cost > 1:
            output = fresh("net")
            new_nets[output] = net
            new_cells.append((fresh("cell"), "INVx1_ASAP7_75t_R", {"A": ("layout", complement), "Y": ("new", output)}))
            realized[net] = ("new", output)
            return realized[net]
        if not inputs:
            fail(f"no way to build {net} of the changed netlist from the layout")
        name, pin, _ = source
        master, pins = changed_netlist.cells[name]
        cell = library[master]
        connections = {}
        for input_pin, bits in pins.items():
            if input_pin in cell["inputs"]:
                connections[input_pin] = realize(bits[0], preferred)
        output = fresh("net")
        new_nets[output] = net
        connections[pin] = ("new", output)
        new_cells.append((fresh("cell"), master, connections))
        realized[net] = ("new", output)
        return realized[net]

    def cone(simulation, net, limit=100000):
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            stack.extend(simulation.inputs_of(current))
        return seen

    reconnections = []
    for key in differing:
        owner, pin, index = key
        old_instance, old_net = old_sinks[key]
        new_instance, new_net = new_sinks[key]
        if owner == "port":
            fail(f"output port {pin} differs; the patch covers registers and macros only")
        net = realize(new_net, cone(old, old_net))
        reconnections.append((old_instance, pin, index, old_net, net))
        note(f"sink {old_instance}/{pin} differs: {old_net} in the layout, {new_net} in the changed netlist")

    # sweep the layout's gates left without a load
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for _, _, connections in new_cells:
        for pin, (kind, net) in connections.items():
            if kind == "layout":
                load_count[net] = load_count.get(net, 0) + 1
    for _, _, _, old_net, _ in reconnections:
        load_count[old_net] -= 1
    removed = []
    pending = [old_net for _, _, _, old_net, _ in reconnections]
    while pending:
        net = pending.pop()
        if load_count.get(net, 0) > 0 or net in frozen.outputs:
            continue
        source = old.driver.get(net)
        if source is None or source[0] == "=":
            continue
        name = source[0]
        master, pins = frozen.cells[name]
        cell = library[master]
        if cell["sequential"] or any(function is None for function in cell["outputs"].values()):
            continue
        outputs = [bits[0] for output_pin, bits in pins.items() if output_pin in cell["outputs"]]
        if any(load_count.get(bit, 0) > 0 or bit in frozen.outputs for bit in outputs):
            continue
        if name in removed:
            continue
        removed.append(name)
        for input_pin, bits in pins.items():
            if input_pin in cell["inputs"]:
                load_count[bits[0]] -= 1
                pending.append(bits[0])

    # nets whose pins change, and so are routed again
    rerouted = set()
    for _, _, connections in new_cells:
        for kind, net in connections.values():
            rerouted.add(net)
    for _, _, _, old_net, (kind, net) in reconnections:
        rerouted.add(old_net)
        rerouted.add(net)
    for name in removed:
        for bits in frozen.cells[name][1].values():
            rerouted.update(bits)
    rerouted = {net for net in rerouted if not net.startswith("1'b")}

    # write the patch for the layout script
    def reference(kind_net):
        kind, net = kind_net
        if kind == "new":
            return f"{{new {net}}}"
        if net in frozen.inputs:
            return f"{{port {{{net}}}}}"
        name, pin, index = old.driver[net]
        if name == "=":
            fail(f"layout net {net} is an alias")
        return f"{{pin {{{name}}} {pin}}}"

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Written by scripts/eco_patch.py from {arguments.frozen} and {arguments.synth}\n")
        handle.write("set eco_new_cells {\n")
        for name, master, connections in new_cells:
            pins = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{name} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for instance, pin, index, old_net, net in reconnections:
            handle.write(f"  {{{{{instance}}} {pin} {reference(net)}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed_cells {\n")
        for name in removed:
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")

    # report
    # The router may also move the wires of neighbours to clear spacing, so
    # each placed or removed cell is allowed two more nets.
    allowance = NEIGHBOUR_NETS * (len(new_cells) + len(removed))
    lines = [
        f"changed sinks      {len(differing)}",
        f"cells added        {len(new_cells)}",
        f"cells removed      {len(removed)}",
        f"nets on changed pins {len(rerouted)}",
        f"nets routed again  at most {len(rerouted) + allowance}, with {allowance} for neighbours",
    ]
    for key in differing:
        lines.append(f"changed sink       {key[0]}/{key[1]}")
    for name, master, connections in new_cells:
        lines.append(f"added              {name} {master}")
    for name in removed:
        lines.append(f"removed            {name} {frozen.cells[name][0]}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        note(line)


if __name__ == "__main__":
    main()
