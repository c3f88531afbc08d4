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

# More inputs than this, moved to one new leaf, get a buffer of their own.
BRANCH_LOADS = 8
BRANCH_BUFFER = "BUFx4f_ASAP7_75t_R"

# what each cell of a leaf substitution is for, for the report
CELL_NOTES = {}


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
                    pin, pin_direction, pin_function, pin_load = name, None, None, 0.0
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
                        cell.setdefault("max_load", {})[pin] = pin_load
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
                    elif key == "max_capacitance":
                        pin_load = float(value)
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

    def __init__(self, netlist, library, held, seed, originals=None):
        self.netlist = netlist
        self.library = library
        self.held = held
        self.seed = seed
        self.originals = originals or {}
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
            return self.boundary_value(f"output:{self.originals.get(name, name)}/{pin}[{index}]")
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


def gate_copies(frozen, changed, library):
    """Clock gates that the layout copied to share a gate's registers.

    The clock tree stage gives a gate with many registers copies named
    GATE_copyN, which read the gate's own inputs. Returns {copy: gate}.
    """
    copies = {}
    for name, (master, _) in frozen.cells.items():
        match = re.fullmatch(r"(.*)_copy\d+", name)
        if match and library[master].get("clock_gate") and match.group(1) in frozen.cells \
                and match.group(1) in changed.cells and name not in changed.cells:
            copies[name] = match.group(1)
    return copies


def substitute(old, new, differing, old_sinks, new_sinks, by_signature, cone, library, prefix):
    """Pin moves that turn the layout's cones into the changed ones, or None.

    A changed sink qualifies when its old cone reads exactly one register
    output or port that its new cone does not. That leaf is replaced by one
    of the new cone's leaves at every gate input of the old cones that reads
    it, or its complement, directly or through buffers. The moves are kept
    only if every changed sink then equals the changed netlist and every
    other sink that the moved gates reach keeps its value.
    """
    def leaves(simulation, net):
        return {bit for bit in cone(simulation, net) if not simulation.inputs_of(bit) and not bit.startswith("1'b")}

    def gate_of(net):
        source = old.driver.get(net)
        if source is None or source[0] == "=" or not old.inputs_of(net):
            return None
        return source

    # the cones of the layout that the moves may touch
    region = set()
    for key in differing:
        region |= cone(old, old_sinks[key][1])

    # gate inputs of the region that read a replaced leaf, but not the
    # buffers and inverters of the leaf itself
    def moves_for(mapping):
        moves = {}
        for net in region:
            source = gate_of(net)
            if source is None or old.value(net) in mapping:
                continue
            master, pins = old.netlist.cells[source[0]]
            cell = library[master]
            for input_pin, bits in pins.items():
                if input_pin in cell["inputs"] and old.value(bits[0]) in mapping:
                    moves[(source[0], input_pin)] = bits[0]
        return moves

    # evaluate a net of the layout with the moved inputs on their new leaves
    def evaluate(net, domain, moves, mapping, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = old.driver.get(current)
            if current not in domain or not old.inputs_of(current):
                memo[current] = old.value(current)
                stack.pop()
                continue
            if source[0] == "=":
                if source[1] not in memo:
                    stack.append(source[1])
                    continue
                memo[current] = memo[source[1]]
                stack.pop()
                continue
            name, pin, _ = source
            master, pins = old.netlist.cells[name]
            cell = library[master]
            values = {}
            pending = []
            for input_pin, bits in pins.items():
                if input_pin not in cell["inputs"]:
                    continue
                if (name, input_pin) in moves:
                    values[input_pin] = mapping[old.value(bits[0])]
                elif bits[0] in memo:
                    values[input_pin] = memo[bits[0]]
                else:
                    pending.append(bits[0])
            if pending:
                stack.extend(pending)
                continue
            memo[current] = eval(old.compiled(master, pin), {"MASK": MASK}, {"v": values})
            stack.pop()
        return memo[net]

    # pair each removed leaf with one that the changed cones read
    groups = {}
    for key in differing:
        old_leaves = {old.value(bit): bit for bit in leaves(old, old_sinks[key][1])}
        new_leaves = {new.value(bit): bit for bit in leaves(new, new_sinks[key][1])}
        removed = [signature for signature in old_leaves if signature not in new_leaves]
        if len(removed) != 1:
            note(f"no leaf substitution: {key[0]}/{key[1]} reads {len(removed)} leaves that its new cone does not")
            return None
        added = [signature for signature in new_leaves if signature not in old_leaves]
        candidates = added or sorted(new_leaves, key=lambda signature: new_leaves[signature])
        groups.setdefault(removed[0], []).append((key, candidates))
    mapping = {}
    for removed, members in groups.items():
        choices = [signature for signature in members[0][1] if all(signature in candidates for _, candidates in members)]
        for choice in choices:
            trial = {removed: choice, ~removed & MASK: ~choice & MASK}
            moves = moves_for(trial)
            memo = {}
            if all(evaluate(old_sinks[key][1], region, moves, trial, memo) == new.value(new_sinks[key][1])
                   for key, _ in members):
                mapping.update(trial)
                note(f"leaf substitution: {len(members)} sinks read another leaf in place of one")
                break
        else:
            note(f"no leaf substitution: no leaf stands in for the one that {len(members)} sinks no longer read")
            return None

    # Where buffers or inverters of the old leaf feed only moved inputs, move
    # the input of the first of them instead, so that the moved loads keep
    # their buffering.
    moves = moves_for(mapping)
    while True:
        loads_moved = {}
        for gate_pin, net in moves.items():
            loads_moved.setdefault(net, set()).add(gate_pin)
        hoisted = False
        for net, gate_pins in loads_moved.items():
            source = gate_of(net)
            if source is None:
                continue
            name, _, _ = source
            master, pins = old.netlist.cells[name]
            inputs = [(pin, bits[0]) for pin, bits in pins.items() if pin in library[master]["inputs"]]
            if len(inputs) != 1 or len(library[master]["outputs"]) != 1 or old.value(inputs[0][1]) not in mapping:
                continue
            loads = old.loads.get(net, [])
            if any((load, pin) not in gate_pins for load, pin, _ in loads):
                continue
            for gate_pin in gate_pins:
                del moves[gate_pin]
            moves[(name, inputs[0][0])] = inputs[0][1]
            hoisted = True
            break
        if not hoisted:
            break

    # the nets of the old cones whose value changes
    memo = {}
    changed = {net for net in region if gate_of(net) and evaluate(net, region, moves, mapping, memo) != old.value(net)}
    for net in changed:
        name = gate_of(net)[0]
        master, _ = old.netlist.cells[name]
        if len(library[master]["outputs"]) != 1:
            note(f"no leaf substitution: {name} ({master}) has more than one output")
            return None

    # the sinks that each changed net reaches
    def reached_sinks(net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin, index in old.loads.get(current, []):
                if name == "=":
                    stack.append(pin)
                    continue
                if name == "port":
                    found.add(("port", pin, 0))
                    continue
                master, pins = old.netlist.cells[name]
                cell = library[master]
                if cell["sequential"] or any(function is None for function in cell["outputs"].values()):
                    owner = register_name(name) if cell["sequential"] else name
                    found.add((owner, pin, index))
                    continue
                stack.extend(bits[0] for output_pin, bits in pins.items() if output_pin in cell["outputs"])
        return found

    # Change a gate in place where only changed sinks read it, and clone it
    # where other sinks read it too, so that they keep the old gate.
    differing_set = set(differing)
    cloned = {}
    for net in sorted(changed):
        if not reached_sinks(net) <= differing_set:
            cloned[net] = None
    new_cells = []
    reconnections = []

    def version(net):
        if net in cloned:
            return ("new", cloned[net])
        return ("layout", net)

    # The branch buffer can sit far from the leaf's nets, so it takes the net
    # whose driver allows the largest load.
    def strongest(candidates):
        def allowed(net):
            name, pin, _ = old.driver[net]
            return library[old.netlist.cells[name][0]].get("max_load", {}).get(pin, 0.0) if name != "=" else 0.0
        return max(candidates, key=lambda net: (allowed(net), net))

    def leaf_reference(net):
        candidates = by_signature.get(mapping[old.value(net)], [])
        if not candidates:
            return None
        return ("nearest", sorted(candidates))

    for index, net in enumerate(sorted(cloned)):
        cloned[net] = f"{prefix}net_{index + 1}"
    for index, net in enumerate(sorted(cloned)):
        name, pin, _ = gate_of(net)
        master, pins = old.netlist.cells[name]
        connections = {}
        for input_pin, bits in pins.items():
            if input_pin not in library[master]["inputs"]:
                continue
            if (name, input_pin) in moves:
                connections[input_pin] = leaf_reference(bits[0])
            elif bits[0] in changed:
                connections[input_pin] = version(bits[0])
            else:
                connections[input_pin] = ("layout", bits[0])
        if None in connections.values():
            note(f"no leaf substitution: the layout has no net for a clone of {name}")
            return None
        connections[pin] = ("new", cloned[net])
        new_cells.append((f"{prefix}cell_{index + 1}", master, connections, name))
        CELL_NOTES[f"{prefix}cell_{index + 1}"] = f"a clone of {name}"
    leaf_moves = {}
    for net in sorted(changed - set(cloned)):
        name, _, _ = gate_of(net)
        master, pins = old.netlist.cells[name]
        for input_pin, bits in sorted(pins.items()):
            if input_pin not in library[master]["inputs"]:
                continue
            if (name, input_pin) in moves:
                reference = leaf_reference(bits[0])
                leaf_moves.setdefault(mapping[old.value(bits[0])], []).append(len(reconnections))
            elif bits[0] in cloned:
                reference = version(bits[0])
            else:
                continue
            if reference is None:
                note(f"no leaf substitution: the layout has no net for {name}/{input_pin} to move to")
                return None
            reconnections.append((name, input_pin, 0, bits[0], reference))

    # Give a large group of moved inputs a buffer of its own, so that the
    # leaf's nearest net does not take them all.
    for signature, indices in sorted(leaf_moves.items(), key=lambda item: item[1]):
        if len(indices) <= BRANCH_LOADS:
            continue
        output = f"{prefix}net_{len(new_cells) + 1}"
        first = reconnections[indices[0]]
        name = f"{prefix}cell_{len(new_cells) + 1}"
        new_cells.append((name, BRANCH_BUFFER, {"A": ("layout", strongest(first[4][1])), "Y": ("new", output)}, first[0]))
        CELL_NOTES[name] = f"a buffer for {len(indices)} moved inputs, measured from {first[0]}"
        for index in indices:
            name, pin, bit, net, _ = reconnections[index]
            reconnections[index] = (name, pin, bit, net, ("new", output))
        note(f"leaf substitution: {len(indices)} moved inputs take a new {BRANCH_BUFFER}")
    for key in differing:
        instance, net = old_sinks[key]
        if net not in changed:
            note(f"no leaf substitution: sink {key[0]}/{key[1]} differs, but its net does not change")
            return None
        if net in cloned:
            reconnections.append((instance, key[1], key[2], net, version(net)))
    note(f"leaf substitution: {len(reconnections)} pins move, {len(cloned)} shared gates cloned")
    return new_cells, reconnections


def patched_netlist(frozen, new_cells, reconnections, removed):
    """The layout's netlist with a patch applied, for simulation."""
    def net_of(reference):
        kind, net = reference
        return net[0] if kind == "nearest" else net

    patched = Netlist.__new__(Netlist)
    patched.inputs, patched.outputs, patched.buses = frozen.inputs, frozen.outputs, frozen.buses
    patched.aliases = frozen.aliases
    patched.cells = dict(frozen.cells)
    for instance, pin, index, old_net, reference in reconnections:
        master, pins = patched.cells[instance]
        pins = dict(pins)
        bits = list(pins[pin])
        bits[len(bits) - 1 - index] = net_of(reference)
        pins[pin] = bits
        patched.cells[instance] = (master, pins)
    for name, master, connections, *_ in new_cells:
        patched.cells[name] = (master, {pin: [net_of(reference)] for pin, reference in connections.items()})
    for name in removed:
        del patched.cells[name]
    return patched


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
    parser.add_argument("--check-seeds", type=int, default=7,
                        help="further seeds whose patterns every match and the patched netlist must agree on")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--drop-last-move", action="store_true",
                        help="leave the last pin move out, to see the check of the patched netlist fail")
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
    copies = gate_copies(frozen, changed_netlist, library)
    old = Simulation(frozen, library, held, arguments.seed, copies)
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

    # A copy of a clock gate stands for its gate when each of its inputs
    # takes the value of the gate's own input in the layout. Its output
    # then takes the gate's value, so the registers behind it compare as
    # behind the gate.
    copy_sinks = [key for key in extra if key[0] in copies]
    for key in copy_sinks:
        original = (copies[key[0]],) + key[1:]
        if original not in old_sinks or old.value(old_sinks[key][1]) != old.value(old_sinks[original][1]):
            fail(f"clock gate copy {key[0]} differs from {copies[key[0]]} at {key[1]}")
    extra = [key for key in extra if key[0] not in copies]
    if copies:
        note(f"{len(copies)} copies of clock gates read as their gates, {len(copy_sinks)} of their inputs equal the gates'")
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

    # A net of the layout that agrees on these patterns may still differ in
    # rare cases, and a search among many nets finds such ones, so every
    # match must agree once more over the patterns of further seeds.
    checks = [(Simulation(frozen, library, held, arguments.seed + step, copies),
               Simulation(changed_netlist, library, held, arguments.seed + step))
              for step in range(1, arguments.check_seeds + 1)]
    agreement = {}

    def agrees(layout, net, complement):
        key = (layout, net, complement)
        if key not in agreement:
            agreement[key] = True
            for old_check, new_check in checks:
                value = new_check.value(net)
                if complement:
                    value = ~value & MASK
                if old_check.value(layout) != value:
                    agreement[key] = False
                    break
        return agreement[key]

    def layout_net(net, preferred, complement=False):
        signature = new.value(net)
        if complement:
            signature = ~signature & MASK
        candidates = by_signature.get(signature)
        if not candidates:
            return None
        ordered = [candidate for candidate in candidates if candidate in preferred]
        ordered += [candidate for candidate in candidates if candidate not in preferred]
        for candidate in ordered:
            if agrees(candidate, net, complement):
                return candidate
        rejected.add(net)
        return None

    rejected = set()

    cost_memo = {}

    def cost(net):
        if net in cost_memo:
            return cost_memo[net]
        cost_memo[net] = float("inf")
        if layout_net(net, ()) is not None:
            result = 0
        else:
            result = float("inf")
            if layout_net(net, (), complement=True) is not None:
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
        match = layout_net(net, preferred)
        if match is not None:
            realized[net] = ("layout", match)
            return realized[net]
        source = new.driver.get(net)
        if source and source[0] == "=":
            realized[net] = realize(source[1], preferred)
            return realized[net]
        inputs = new.inputs_of(net)
        copy_cost = 1 + sum(cost(bit) for bit in inputs) if inputs else float("inf")
        complement = layout_net(net, preferred, complement=True)
        if complement is not None and copy_cost > 1:
            output = fresh("net")
            new_nets[output] = net
            new_cells.append((fresh("cell"), "INVx1_ASAP7_75t_R", {"A": ("layout", complement), "Y": ("new", output)}, None))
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
        new_cells.append((fresh("cell"), master, connections, None))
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
        if key[0] == "port":
            fail(f"output port {key[1]} differs; the patch covers registers and macros only")

    # Where each changed sink only takes one register output in place of
    # another, move the pins of the old cone to the new register's nets, and
    # copy no gates.
    substituted = substitute(old, new, differing, old_sinks, new_sinks, by_signature, cone, library, arguments.prefix)
    if substituted:
        new_cells.extend(substituted[0])
        reconnections.extend(substituted[1])
    for key in differing:
        if substituted:
            break
        owner, pin, index = key
        old_instance, old_net = old_sinks[key]
        new_instance, new_net = new_sinks[key]
        net = realize(new_net, cone(old, old_net))
        reconnections.append((old_instance, pin, index, old_net, net))
        note(f"sink {old_instance}/{pin} differs: {old_net} in the layout, {new_net} in the changed netlist")

    # The bad input leaves the last move out before the sweep, so that the
    # old cone of its sink stays and only the simulation can refuse it.
    if arguments.drop_last_move:
        note(f"leaving out the move of {reconnections[-1][0]}/{reconnections[-1][1]}")
        reconnections = reconnections[:-1]

    # sweep the layout's gates left without a load
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for _, _, connections, _ in new_cells:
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

    # simulate the patched layout netlist against the changed one
    patched = Simulation(patched_netlist(frozen, new_cells, reconnections, removed), library, held, arguments.seed, copies)
    patched_sinks = sinks(patched.netlist, library)
    mismatches = [key for key, (instance, net) in sorted(new_sinks.items())
                  if not skipped(key) and (key not in patched_sinks or patched.value(patched_sinks[key][1]) != new.value(net))]
    for step, (_, new_check) in enumerate(checks, start=1):
        if mismatches:
            break
        patched_check = Simulation(patched.netlist, library, held, arguments.seed + step, copies)
        mismatches = [key for key, (instance, net) in sorted(new_sinks.items())
                      if not skipped(key) and patched_check.value(patched_sinks[key][1]) != new_check.value(net)]
    for key in mismatches[:20]:
        note(f"patched sink {key[0]}/{key[1]}[{key[2]}] differs from the changed netlist")
    if mismatches:
        fail(f"the patched layout netlist differs from the changed netlist at {len(mismatches)} sinks")
    note(f"{len(rejected)} nets of the changed netlist had a layout net of equal signature that further seeds refused")
    note(f"the patched layout netlist equals the changed netlist at all {len(new_sinks)} sinks in simulation, "
         f"over {WIDTH * (1 + len(checks))} patterns of {1 + len(checks)} seeds")

    # nets whose pins change, and so are routed again
    rerouted = set()
    for _, _, connections, _ in new_cells:
        for kind, net in connections.values():
            if kind == "nearest":
                rerouted.update(net)
            else:
                rerouted.add(net)
    for _, _, _, old_net, (kind, net) in reconnections:
        rerouted.add(old_net)
        if kind == "nearest":
            rerouted.update(net)
        else:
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
        if kind == "nearest":
            return "{nearest {" + " ".join(reference(("layout", candidate)) for candidate in net) + "}}"
        if net in frozen.inputs:
            return f"{{port {{{net}}}}}"
        name, pin, index = old.driver[net]
        if name == "=":
            fail(f"layout net {net} is an alias")
        return f"{{pin {{{name}}} {pin}}}"

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Written by scripts/eco_patch.py from {arguments.frozen} and {arguments.synth}\n")
        handle.write("set eco_new_cells {\n")
        for name, master, connections, near in new_cells:
            pins = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(connections.items()))
            place = f" {{{near}}}" if near else ""
            handle.write(f"  {{{name} {master} {{{pins}}}{place}}}\n")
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
        f"pins reconnected   {len(reconnections)}",
        f"cells added        {len(new_cells)}",
        f"cells removed      {len(removed)}",
        f"nets on changed pins {len(rerouted)}",
        f"nets routed again  at most {len(rerouted) + allowance}, with {allowance} for neighbours",
    ]
    for key in differing:
        lines.append(f"changed sink       {key[0]}/{key[1]}")
    for instance, pin, index, old_net, (kind, net) in reconnections:
        choices = " or ".join(net) if kind == "nearest" else net
        lines.append(f"reconnected        {instance}/{pin} from {old_net} to {choices}")
    for name, master, connections, near in new_cells:
        lines.append(f"added              {name} {master}" + (f", {CELL_NOTES[name]}" if name in CELL_NOTES else ""))
    for name in removed:
        lines.append(f"removed            {name} {frozen.cells[name][0]}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        note(line)


if __name__ == "__main__":
    main()
