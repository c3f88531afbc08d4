#!/usr/bin/env python3
# Lock-step checker generation
import argparse
import json
import pathlib
import re
import subprocess
import sys

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
PATH = re.compile(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*(\.[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*)*")

# Arrays up to this size are compared whole in every check. Larger ones,
# the macros, are compared at the word that a write port addresses, because a
# whole SRAM in every cycle would slow the run by orders of magnitude.
WHOLE_ARRAY_BITS = 8192


def fail(message):
    print(f"lockstep: FAIL, {message}")
    sys.exit(1)


def module_names(files, keyword):
    names = []
    for path in files:
        names += re.findall(rf"^\s*{keyword}\s+(?:automatic\s+)?([A-Za-z_][A-Za-z0-9_]*)", path.read_text(), re.M)
    return names


# copy the reference sources with every module and package renamed
def copy_sources(arguments):
    source = pathlib.Path(arguments.source)
    target = pathlib.Path(arguments.target)
    files = [source / name for name in arguments.files]
    modules = module_names(files, "module")
    packages = module_names(files, "package")
    if not modules:
        fail(f"no module found in the sources under {source}")
    suffix = arguments.suffix
    gates = [pathlib.Path(cell).stem for cell in arguments.open_gates]
    opened = 0
    listed = []
    for path in files:
        text = path.read_text()
        for name in gates:
            text, count = re.subn(rf"^(\s*){name}(\s*(#|[A-Za-z_][A-Za-z0-9_]*\s*\())", rf"\g<1>{name}{suffix}\2",
                                  text, flags=re.M)
            opened += count
            if re.search(rf"\b{name}\b(?!{suffix})", re.sub(r"//.*", "", text)):
                fail(f"{path} names the clock gate cell {name} outside an instance that can be opened")
        for name in modules:
            text = re.sub(rf"^(\s*module\s+){name}\b", rf"\g<1>{name}{suffix}", text, flags=re.M)
            text = re.sub(rf"^(\s*){name}(\s*(#|[A-Za-z_][A-Za-z0-9_]*\s*\())", rf"\g<1>{name}{suffix}\2", text,
                          flags=re.M)
        for name in packages:
            text = re.sub(rf"^(\s*package\s+){name}\b", rf"\g<1>{name}{suffix}", text, flags=re.M)
            text = re.sub(rf"\b{name}::", f"{name}{suffix}::", text)
        out = target / path.relative_to(source)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
        listed.append(str(out))
    extra = "".join(open_gate(pathlib.Path(cell), suffix) for cell in arguments.open_gates)
    if gates and not opened:
        fail(f"no instance of the clock gate cells {' '.join(gates)} found in the sources under {source}")

    # keep the load gates closed when their enable is low
    wrappers = {}
    for entry in arguments.keep_gates:
        module, _, instance = entry.partition(".")
        path = next((out for out in map(pathlib.Path, listed)
                     if re.search(rf"^\s*module\s+{module}{suffix}\b", out.read_text(), re.M)), None)
        if path is None:
            fail(f"load gate {entry}: no module {module} in the reference")
        pattern = rf"^(\s*)([A-Za-z_][A-Za-z0-9_]*){suffix}(\s+{instance}\s*\()"
        match = re.search(pattern, path.read_text(), re.M)
        if not match:
            fail(f"load gate {entry}: no instance {instance} in module {module}")
        wrapper = match.group(2)
        path.write_text(re.sub(pattern, rf"\g<1>{wrapper}_kept{suffix}\3", path.read_text(), flags=re.M))
        wrappers[wrapper] = None
    for wrapper in wrappers:
        body = next((m.group(0) for f in files
                     for m in re.finditer(rf"^\s*module\s+{wrapper}\b.*?^\s*endmodule\b", f.read_text(), re.M | re.S)),
                    None)
        if body is None:
            fail(f"no module {wrapper} in the sources under {source}")
        extra += re.sub(rf"module\s+{wrapper}\b", f"module {wrapper}_kept{suffix}", body, count=1) + "\n\n"
    if extra:
        out = target / "reference_clock_gates.sv"
        out.write_text(extra)
        listed.append(str(out))
    (target / "files.f").write_text("\n".join(listed) + "\n")
    print(f"lockstep: {len(files)} reference files copied to {target}, {len(modules)} modules and "
          f"{len(packages)} packages renamed with {suffix}, gate cells held open, "
          f"{len(arguments.keep_gates)} load gates kept")


# A gate cell that passes every clock edge keeps the cell's ports, so that
# the reference elaborates the same instances with no enable in the path.
def open_gate(cell, suffix):
    text = cell.read_text()
    header = re.search(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module header in {cell}")
    ports = re.findall(r"\b(input|output)\s+(?:logic\s+)?([A-Za-z_][A-Za-z0-9_]*)", header.group(2))
    inputs = [name for direction, name in ports if direction == "input"]
    outputs = [name for direction, name in ports if direction == "output"]
    if "CLK" not in inputs or len(outputs) != 1:
        fail(f"{cell} is not a clock gate with input CLK and one output")
    lines = [f"module {header.group(1)}{suffix} ("]
    lines.append(",\n".join(f"  {direction} logic {name}" for direction, name in ports))
    lines += [");", "", f"  assign {outputs[0]} = CLK;", "", "endmodule", ""]
    return "\n".join(lines) + "\n"


# flops, arrays and ports of one design, as Yosys reads it
def read_design(top, files, cells, work, label):
    script = work / f"{label}.ys"
    netlist = work / f"{label}.json"
    script.write_text(
        f"read_slang --ignore-assertions --top {top} {' '.join(str(f) for f in files + cells)}\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "flatten\n"
        f"write_json {netlist}\n")
    log = work / f"{label}_yosys.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.exists():
        fail(f"Yosys could not read the {label} design, see {log}")
    module = json.loads(netlist.read_text())["modules"][top]

    # name each bit after the variable that its driver assigns
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))

    registers = {}
    unresolved = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        driver = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
        for bit in cell["connections"]["Q"]:
            candidates = names.get(bit, [])
            chosen = [c for c in candidates if c[0] == driver] or \
                sorted(candidates, key=lambda c: (-c[0].count("."), c[0]))
            if not chosen:
                unresolved.append(f"{cell_name} ({cell['type']})")
                continue
            name, index = chosen[0]
            registers.setdefault(name, {"width": len(module["netnames"][name]["bits"]), "bits": set()})
            registers[name]["bits"].add(index)

    # arrays and the address wires of their write ports
    arrays = {}
    for name, memory in module.get("memories", {}).items():
        arrays[name.lstrip("\\")] = {"width": memory["width"], "size": memory["size"], "addresses": set()}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in ("$memwr", "$memwr_v2"):
            continue
        memory = cell["parameters"]["MEMID"].lstrip("\\")
        address = cell["connections"]["ADDR"]
        wires = [n for n, net in module["netnames"].items() if not net["hide_name"] and net["bits"] == address]
        arrays[memory]["addresses"].add(sorted(wires)[0] if wires else None)

    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    for name in list(registers) + list(arrays):
        if not PATH.fullmatch(name):
            unresolved.append(name)
    return registers, arrays, ports, unresolved


# Kit cells keep their ports only, so that a clock gate's latch is not taken
# for a register of the design.
def cell_stubs(cells, work):
    stubs = []
    for path in cells:
        text = path.read_text()
        header = re.search(r"^\s*module\b.*?\);", text, re.M | re.S)
        if not header:
            fail(f"no module header in {path}")
        stub = work / f"stub_{path.name}"
        stub.write_text(f"(* blackbox *)\n{header.group(0).strip()}\nendmodule\n")
        stubs.append(stub)
    return stubs


# declared element width of an unpacked array, from its source text
def element_width(name, files):
    pattern = re.compile(rf"logic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*{re.escape(name)}\s*\[")
    for path in files:
        if path.suffix != ".sv":
            continue
        match = pattern.search(path.read_text())
        if match:
            return int(match.group(1)) + 1
    return None


# checker bound into the design under test
def generate(arguments):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = cell_stubs([pathlib.Path(p) for p in arguments.cells], work)
    design_files = [pathlib.Path(p) for p in pathlib.Path(arguments.design_files).read_text().split()]
    reference_files = [pathlib.Path(p) for p in pathlib.Path(arguments.reference_files).read_text().split()]
    reference_top = arguments.top + arguments.suffix

    print(f"lockstep: reading the design under test ({len(design_files)} files)")
    design = read_design(arguments.top, design_files, cells, work, "design")
    print(f"lockstep: reading the reference ({len(reference_files)} files)")
    reference = read_design(reference_top, reference_files, cells, work, "reference")

    # count the gates on both sides
    gates = [pathlib.Path(cell).stem for cell in arguments.open_gates]
    if gates:
        kept = {entry.partition(".")[2] for entry in arguments.keep_gates}
        found = {}
        for label, top in (("design", arguments.top), ("reference", reference_top)):
            cells = json.loads((work / f"{label}.json").read_text())["modules"][top]["cells"]
            found[label] = {name for name, cell in cells.items() if cell["type"] in gates and name.count(".") > 0}
        stray = [name for name in found["reference"] if name.split(".")[-2] not in kept or name not in found["design"]]
        if not found["design"] or stray:
            fail(f"{len(found['design'])} clock gates in the design under test, and {len(stray)} gates in the "
                 f"reference that are not load gates of the design, such as {sorted(stray)[:1]}")
        print(f"lockstep: {len(found['design'])} clock gates in the design under test, "
              f"{len(found['design']) - len(found['reference'])} held open and {len(found['reference'])} load gates "
              "kept in the reference")

    # An array of one design may be a packed vector of the same bits in the
    # other, where gated clocks write its elements. Such a pair is compared
    # as a bit stream, the unpacked side's elements reversed into the packed
    # order, in steps of its declared element width.
    sliced = {}
    for ours_side, theirs_side, unpacked_files in ((design, reference, design_files),
                                                   (reference, design, reference_files)):
        for name, array in list(ours_side[1].items()):
            if name in theirs_side[1] or name not in theirs_side[0]:
                continue
            register = theirs_side[0][name]
            if register["width"] != array["width"] * array["size"] or len(register["bits"]) != register["width"]:
                continue
            element = element_width(name.split(".")[-1], unpacked_files)
            if element is None or array["width"] % element:
                continue
            sliced[name] = {"element": element, "unpacked": "reference" if ours_side is reference else "design"}
            del ours_side[1][name]
            del theirs_side[0][name]

    # every register and array needs a partner of the same shape
    problems = []
    for label, (registers, arrays, ports, unresolved) in (("design", design), ("reference", reference)):
        problems += [f"{label} register {name} has no name that a simulator can resolve" for name in unresolved]
    for name in sorted(set(design[0]) | set(reference[0])):
        ours = design[0].get(name)
        theirs = reference[0].get(name)
        if ours is None or theirs is None:
            side = "design under test" if ours else "reference"
            problems.append(f"register {name} of the {side} has no partner")
        elif ours["bits"] != theirs["bits"] or ours["width"] != theirs["width"]:
            problems.append(f"register {name} has other flop bits in the two designs")
    for name in sorted(set(design[1]) | set(reference[1])):
        ours = design[1].get(name)
        theirs = reference[1].get(name)
        if ours is None or theirs is None:
            side = "design under test" if ours else "reference"
            problems.append(f"array {name} of the {side} has no partner")
        elif (ours["width"], ours["size"]) != (theirs["width"], theirs["size"]):
            problems.append(f"array {name} has another shape in the two designs")
        elif ours["width"] * ours["size"] > WHOLE_ARRAY_BITS and (None in ours["addresses"] or not ours["addresses"]):
            problems.append(f"array {name} is too large to compare whole and has a write address without a name")
    if design[2] != reference[2]:
        problems.append("the two tops have different ports")
    for problem in problems:
        print(f"lockstep: {problem}")
    if problems:
        fail(f"{len(problems)} registers, arrays or ports cannot be paired")

    registers, arrays, ports, _ = design
    outputs = sorted(name for name, (direction, _) in ports.items() if direction == "output")
    bits = sum(len(r["bits"]) for r in registers.values())
    (work / "registers.txt").write_text(
        "".join(f"register {name} {len(r['bits'])} of {r['width']} bits\n" for name, r in sorted(registers.items())) +
        "".join(f"array {name} {a['size']}x{a['width']}\n" for name, a in sorted(arrays.items())) +
        "".join(f"packed {name}, elements of {p['element']} bits\n" for name, p in sorted(sliced.items())) +
        "".join(f"output {name}\n" for name in outputs))
    print(f"lockstep: {len(registers)} registers ({bits} flop bits), {len(arrays)} arrays, "
          f"{len(sliced)} arrays packed in one design and {len(outputs)} outputs paired, list in {work / 'registers.txt'}")

    dut = arguments.dut_path
    lines = [
        "// Lock-step checker, generated",
        "`timescale 1ns/1ps",
        "",
        "module roe_lockstep #(",
        "  parameter int POWER_LANES = 3",
        ") (",
    ]
    port_lines = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        port_lines.append(f"  input logic {vector}{name}")
    lines.append(",\n".join(port_lines))
    lines += [");", ""]
    for name in outputs:
        width = ports[name][1]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}reference_{name};")
    lines += ["", f"  {reference_top} #(", "    .POWER_LANES (POWER_LANES)", "  ) reference ("]
    lines.append(",\n".join(f"    .{name} ({'reference_' + name if ports[name][0] == 'output' else name})"
                            for name in ports))
    lines += ["  );", ""]
    lines += [
        "  longint checks = 0;",
        "  int differences = 0;",
        "",
        "  function automatic void report(string name, string ours, string theirs);",
        "    differences++;",
        "    $display(\"LOCKSTEP FAIL at %0.3f ns: %s differs, design %s, reference %s\", $realtime, name, ours, theirs);",
        "  endfunction",
        "",
        "  function automatic void compare();",
        "    checks++;",
    ]
    for name in outputs:
        lines.append(f"    if ({dut}.{name} !== reference_{name})")
        lines.append(f"      report(\"output {name}\", $sformatf(\"'h%0h\", {dut}.{name}), "
                     f"$sformatf(\"'h%0h\", reference_{name}));")
    # A variable with some bits that no flop drives, such as an unpacked tree
    # whose first level is combinational, is compared whole.
    for name, register in sorted(registers.items()):
        ours = f"{dut}.{name}"
        theirs = f"reference.{name}"
        lines.append(f"    if ({ours} !== {theirs})")
        lines.append(f"      report(\"{dut}.{name}\", $sformatf(\"%p\", {ours}), $sformatf(\"%p\", {theirs}));")
    for name, pair in sorted(sliced.items()):
        unpacked, packed = (f"reference.{name}", f"{dut}.{name}") if pair["unpacked"] == "reference" \
            else (f"{dut}.{name}", f"reference.{name}")
        stream = f"{{<<{pair['element']}{{ {{>>{{{unpacked}}}}} }}}}"
        lines.append(f"    if ({stream} !== {packed})")
        lines.append(f"      report(\"{dut}.{name}\", $sformatf(\"'h%0h\", {dut}.{name}), $sformatf(\"%p\", reference.{name}));")
    for name, array in sorted(arrays.items()):
        ours = f"{dut}.{name}"
        theirs = f"reference.{name}"
        if array["width"] * array["size"] <= WHOLE_ARRAY_BITS:
            lines.append(f"    if ({ours} !== {theirs})")
            lines.append(f"      report(\"{dut}.{name}\", $sformatf(\"%p\", {ours}), $sformatf(\"%p\", {theirs}));")
            continue
        for address in sorted(array["addresses"]):
            for side in (dut, "reference"):
                word = f"{side}.{address}"
                lines.append(f"    if ({ours}[{word}] !== {theirs}[{word}])")
                lines.append(f"      report($sformatf(\"{dut}.{name}[%0d]\", {word}), "
                             f"$sformatf(\"'h%0h\", {ours}[{word}]), $sformatf(\"'h%0h\", {theirs}[{word}]));")
    lines += [
        "  endfunction",
        "",
        "  // Start once every reset input has been released after the first reset.",
        "  // Until then the reset synchronizers hold x, and a gate forced open by",
        "  // an enable that is still x gives an x edge that the open reference lacks.",
        "  bit armed = 1'b0;",
        "  always @(posedge core_rst_n or posedge fab_rst_n or posedge mac_rst_n or posedge cpri_rst_n)",
        "    if (core_rst_n === 1'b1 && fab_rst_n === 1'b1 && mac_rst_n === 1'b1 && cpri_rst_n === 1'b1)",
        "      armed = 1'b1;",
        "",
        "  // compare just after every edge, before the inputs move",
        "  always @(posedge core_clk or posedge fab_clk or posedge mac_clk or posedge cpri_clk or posedge scan_clk) begin",
        f"    #({arguments.settle_ns});",
        "    if (armed)",
        "      compare();",
        "    if (differences > 0) begin",
        "      $display(\"LOCKSTEP FAIL: stopped at the first difference, after %0d checks\", checks);",
        "      $finish;",
        "    end",
        "  end",
        "",
        "  final begin",
        "    if (differences == 0)",
        f"      $display(\"lockstep: {len(registers)} registers, {len(arrays)} arrays and {len(outputs)} outputs "
        "equal in %0d checks\", checks);",
        "  end",
        "",
        "endmodule",
        "",
        "bind roe_analyzer roe_lockstep #(.POWER_LANES(POWER_LANES)) u_lockstep (.*);",
    ]
    (work / "lockstep.sv").write_text("\n".join(lines) + "\n")
    print(f"lockstep: checker written to {work / 'lockstep.sv'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("copy")
    copy.add_argument("--source", required=True)
    copy.add_argument("--target", required=True)
    copy.add_argument("--suffix", default="_open")
    copy.add_argument("--open-gates", nargs="*", default=[])
    copy.add_argument("--keep-gates", nargs="*", default=[])
    copy.add_argument("files", nargs="+")
    check = commands.add_parser("checker")
    check.add_argument("--top", default="roe_analyzer")
    check.add_argument("--suffix", default="_open")
    check.add_argument("--design-files", required=True)
    check.add_argument("--reference-files", required=True)
    check.add_argument("--cells", nargs="*", default=[])
    check.add_argument("--open-gates", nargs="*", default=[])
    check.add_argument("--keep-gates", nargs="*", default=[])
    check.add_argument("--dut-path", default="roe_analyzer_tb.dut")
    check.add_argument("--settle-ns", default="0.02")
    check.add_argument("--work", required=True)
    arguments = parser.parse_args()
    if arguments.command == "copy":
        copy_sources(arguments)
    else:
        generate(arguments)


if __name__ == "__main__":
    main()
