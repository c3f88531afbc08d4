#!/usr/bin/env python3
# Clock gating estimate
import argparse
import collections
import csv
import gzip
import json
import re
import sys


def fail(message):
    sys.exit(f"gating_estimate: FAIL, {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off run folder of the layout that gives the activity")
parser.add_argument("--run", required=True, help="the run that made that sign-off, as the documents name it")
parser.add_argument("--liberty-dir", required=True, help="folder of the macro Liberty views")
parser.add_argument("--plan", required=True, help="decisions that the rule below does not give, with their reasons")
parser.add_argument("--netlist", help="synthesized netlist of the gated RTL, whose gates give the decisions")
parser.add_argument("--output", required=True, help="reStructuredText tables")
parser.add_argument("--summary", required=True, help="estimate figures as JSON")
arguments = parser.parse_args()

# clocks by their rate at the workload
CLOCKS = {1000: "core_clk", 250: "fab_clk", 322: "mac_clk", 246: "cpri_clk"}
MIN_BITS = 8
MAX_DUTY = 0.5
MIN_SAVING_UW = 20.0
GATE_COST_UW_PER_GHZ = 1.6
ERROR_FRACTION = 0.25

# read the activity of every pin
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
try:
    lines = open(f"{arguments.signoff}/activity/activity.tcl")
except OSError as error:
    fail(f"no activity: {error}")
for number, line in enumerate(lines, 1):
    match = pattern.match(line.rstrip("\n"))
    if not match:
        # the loop at the end applies the table
        if line.startswith("foreach {objects setter}"):
            break
        fail(f"activity line {number} not read: {line[:80]!r}")
    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
print(f"gating_estimate: {len(activity)} pins of activity")

# read the sign-off power and its parts
try:
    figures = json.load(open(f"{arguments.signoff}/report.json"))["figures"]
    power = {}
    for key in ("power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw"):
        power[key] = float(figures[key])
except (OSError, KeyError, ValueError) as error:
    fail(f"no sign-off power figures: {error}")

# read the power of every instance
instances = []
with open(f"{arguments.signoff}/power/instances.tsv") as stream:
    reader = csv.DictReader(stream, delimiter="\t")
    for row in reader:
        if None in row.values() or not row["instance"]:
            fail(f"instance line {reader.line_num} not read")
        instances.append(row)
print(f"gating_estimate: {len(instances)} instances with power")


def clock_of(rate):
    megahertz = rate / 2e6
    nominal = min(CLOCKS, key=lambda value: abs(megahertz - value))
    if abs(megahertz - nominal) < 0.01 * nominal:
        return CLOCKS[nominal], nominal
    return None, megahertz


# macro clock pin energy from the views
def pin_energy(macro, pin):
    name = f"{arguments.liberty_dir}/{macro}.lib"
    text = open(name).read()
    match = re.search(rf"pin\({pin}\)\s*\{{(.*?)\n    \}}", text, re.S)
    if not match:
        fail(f"pin {pin} not found in {name}")
    values = [float(value) for value in re.findall(r'values \("([0-9.]+), [0-9.]+"\)', match.group(1))]
    if len(values) != 2:
        fail(f"no rise and fall energy for pin {pin} in {name}")
    return values


plan = {}
for number, line in enumerate(open(arguments.plan), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    fields = line.split(None, 2)
    if len(fields) != 3 or fields[1] not in ("gate", "keep"):
        fail(f"plan line {number} not read: {line!r}")
    plan[fields[0]] = (fields[1], fields[2])

# macro clock pins
MACRO_PINS = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
macro_rows = []
for row in instances:
    if not row["cell"].startswith("fake"):
        continue
    for pin, enable in MACRO_PINS.items():
        if f"{row['instance']}.{pin}" not in activity:
            continue
        rate = activity[f"{row['instance']}.{pin}"][0]
        clock, megahertz = clock_of(rate)
        if clock is None:
            fail(f"{row['instance']}.{pin} runs at {megahertz:.0f} MHz, on no clock of the design")
        duty = activity[f"{row['instance']}.{enable}"][1]
        rise, fall = pin_energy(row["cell"], pin)
        pin_power = (rise + fall) * megahertz
        decision, reason = plan.get(f"{row['instance']}.{pin}", ("gate", "clocked only when enabled"))
        saving = pin_power * (1.0 - duty) - GATE_COST_UW_PER_GHZ * megahertz * 1e-3
        macro_rows.append(dict(name=f"{row['instance']}.{pin}", cell=row["cell"], clock=clock, duty=duty,
                               pin_power=pin_power, saving=saving if decision == "gate" else 0.0,
                               cost=GATE_COST_UW_PER_GHZ * megahertz * 1e-3 if decision == "gate" else 0.0,
                               decision=decision, reason=reason))
if len(macro_rows) != 34:
    fail(f"{len(macro_rows)} macro clock pins found, expected 34")

# registers by name, bit indexes taken off
registers = collections.OrderedDict()
for row in instances:
    if not row["cell"].startswith(("DFF", "SDF")):
        continue
    base = re.sub(r"\[\d+\]$", "", row["instance"].split("$")[0])
    group = re.sub(r"\[\d+\]", "[*]", base)
    clock_pin = activity.get(f"{row['instance']}.CLK")
    output = activity.get(f"{row['instance']}.QN", activity.get(f"{row['instance']}.Q"))
    if clock_pin is None or output is None:
        fail(f"no activity for the clock or output of {row['instance']}")
    entry = registers.setdefault(group, dict(bits=0, power=0.0, rates=set(), toggles={}, members=set()))
    entry["bits"] += 1
    entry["members"].add(base)
    entry["power"] += float(row["internal_w"]) * 1e6
    entry["rates"].add(round(clock_pin[0] / 2e6))
    cycles = clock_pin[0] / 2.0
    entry["toggles"][base] = max(entry["toggles"].get(base, 0.0), output[0] / cycles if cycles else 0.0)

# registers behind a clock gate in the gated netlist, by group
gated_bits = collections.Counter()
if arguments.netlist:
    text = open(arguments.netlist).read()
    cells = re.findall(r"^\s*(\w+)\s+\\?(\S+)\s+\((.*?)\);", text, re.M | re.S)
    gated_nets = {re.search(r"\.GCLK\(([^()]*)\)", pins).group(1) for cell, name, pins in cells if cell.startswith("ICG")}
    for cell, name, pins in cells:
        if not cell.startswith(("DFF", "SDF")):
            continue
        clock = re.search(r"\.CLK\(([^()]*)\)", pins)
        if clock is None:
            fail(f"no clock pin on {name} in {arguments.netlist}")
        if clock.group(1) in gated_nets:
            base = re.sub(r"\[\d+\]$", "", name.split("$")[0])
            gated_bits[re.sub(r"\[\d+\]", "[*]", base)] += 1
    if not gated_nets:
        fail(f"no clock gate in {arguments.netlist}")
    print(f"gating_estimate: {len(gated_nets)} gates and {sum(gated_bits.values())} gated register bits in {arguments.netlist}")

register_rows = []
for group, entry in registers.items():
    unit = group.split(".")[0]
    rate = max(entry["rates"])
    clock, megahertz = clock_of(rate * 2e6)
    # twice the busiest bit's toggles, since a load of new data flips half the bits
    duty = min(1.0, 2.0 * max(entry["toggles"].values()))
    gates = len(entry["members"])
    cost = GATE_COST_UW_PER_GHZ * megahertz * 1e-3 * gates
    saving = entry["power"] * (1.0 - duty) - cost
    if group in plan:
        decision, reason = plan[group]
    elif clock is None:
        decision, reason = "keep", "gated in release 1.2 already"
    elif entry["bits"] < MIN_BITS:
        continue
    elif duty > MAX_DUTY:
        decision, reason = "keep", f"changes in {duty:.0%} of cycles"
    elif saving < MIN_SAVING_UW:
        decision, reason = "keep", f"saves under {MIN_SAVING_UW:.0f} uW"
    else:
        decision, reason = "gate", "holds in most cycles"
    # the gated netlist has the last word
    if arguments.netlist:
        built = gated_bits.get(group, 0) >= entry["bits"] / 2
        if built and decision != "gate":
            if clock is None:
                continue
            decision, reason = "gate", f"shares a gate with its load condition ({reason})"
        elif not built and decision == "gate":
            decision, reason = "keep", plan.get(group, ("keep", "not gated in the RTL"))[1]
    register_rows.append(dict(name=group, unit=unit, clock=clock or f"gated, {megahertz:.0f} MHz", bits=entry["bits"],
                              duty=duty, power=entry["power"], saving=saving if decision == "gate" else 0.0,
                              cost=cost if decision == "gate" else 0.0, decision=decision, reason=reason))

# totals, in mW
macro_saving = sum(row["saving"] for row in macro_rows) * 1e-3
register_saving = sum(row["saving"] for row in register_rows) * 1e-3
gate_cost = sum(row["cost"] for row in macro_rows + register_rows) * 1e-3
before_total = power["power_mw"]
before_registers_clock = power["sequential_power_mw"] + power["clock_power_mw"]
estimate_total = before_total - macro_saving - register_saving
estimate_registers_clock = before_registers_clock - register_saving
error = ERROR_FRACTION * register_saving
summary = dict(before_total_mw=before_total, before_registers_clock_mw=before_registers_clock,
               macro_saving_mw=macro_saving, register_saving_mw=register_saving, gate_cost_mw=gate_cost,
               estimate_total_mw=estimate_total, estimate_registers_clock_mw=estimate_registers_clock,
               error_mw=error, goal_total_mw=min(96.9, estimate_total + error),
               goal_registers_clock_mw=min(25.4, estimate_registers_clock + error),
               macro_pins_gated=sum(row["decision"] == "gate" for row in macro_rows),
               register_groups_gated=sum(row["decision"] == "gate" for row in register_rows),
               register_bits_gated=sum(row["bits"] for row in register_rows if row["decision"] == "gate"))
json.dump(summary, open(arguments.summary, "w"), indent=2)
for key, value in summary.items():
    print(f"gating_estimate: {key} {value:.2f}" if isinstance(value, float) else f"gating_estimate: {key} {value}")


def table(rows, columns, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for index, cells in enumerate([header] + rows):
        for position, cell in enumerate(cells):
            lines.append(f"   {'* -' if position == 0 else '  -'} {cell}")
    return "\n".join(lines) + "\n"


# macro pins, grouped by cell and pin
macro_groups = collections.OrderedDict()
for row in macro_rows:
    key = (re.sub(r"\[\d+\]", "[*]", row["name"]), row["clock"], row["decision"], row["reason"])
    group = macro_groups.setdefault(key, dict(count=0, duty=0.0, pin_power=0.0, saving=0.0, cost=0.0))
    group["count"] += 1
    group["duty"] = max(group["duty"], row["duty"])
    group["pin_power"] += row["pin_power"]
    group["saving"] += row["saving"]
    group["cost"] += row["cost"]
macro_table = [[f"``{name}``", clock, str(group["count"]), f"{group['duty']:.1%}", f"{group['pin_power'] / 1e3:.2f}",
                f"{group['saving'] / 1e3:.2f}", f"{group['cost']:.1f}", decision if decision == "keep" else "gated", reason]
               for (name, clock, decision, reason), group in macro_groups.items()]

register_table = []
for row in sorted(register_rows, key=lambda item: (item["unit"], -item["power"])):
    duty = f"{row['duty']:.1%}"
    register_table.append([f"``{row['name']}``", row["clock"], str(row["bits"]), duty, f"{row['power']:.0f}",
                           f"{row['saving']:.0f}", f"{row['cost']:.1f}",
                           "gated" if row["decision"] == "gate" else "not gated", row["reason"]])

text = f"""..
   Generated by scripts/gating_estimate.py (make gating-estimate) from the
   workload run of the release 1.2 sign-off ({arguments.run}). Do not edit.

The activity, power and totals come from the release 1.2 sign-off at the
workload ({before_total:.1f} mW, of which registers
{power['sequential_power_mw']:.1f} mW and clock network
{power['clock_power_mw']:.1f} mW). A macro pin's duty is the share of its
clock edges at which its enable is high, and it saves its clock-pin energy
from the Liberty view (an estimate) on every other edge. A register group's
duty is twice the toggle rate of its busiest bit, since a load of new data
flips about half the bits. It saves its internal power in the cycles that it
holds. Each gate costs {GATE_COST_UW_PER_GHZ} uW at 1 GHz.

.. part: macro pins

{table(macro_table, 9, ["macro clock pins", "clock", "pins", "duty", "clock-pin power (mW)", "saving (mW)", "gate cost (uW)", "decision", "reason"])}
.. part: registers

{table(register_table, 9, ["register", "clock", "bits", "duty", "internal power (uW)", "saving (uW)", "gate cost (uW)", "decision", "reason"])}
.. part: totals

{table([["macro pins gated", str(summary['macro_pins_gated']), ""],
        ["register groups gated", str(summary['register_groups_gated']), f"{summary['register_bits_gated']} bits"],
        ["saving at the macro pins (estimate, on the SRAM views)", f"{macro_saving:.1f} mW", ""],
        ["saving at the registers", f"{register_saving:.1f} mW", f"+/- {error:.1f} mW"],
        ["cost of the gates", f"{gate_cost * 1e3:.0f} uW", "counted in the savings"],
        ["block at the workload (estimate)", f"{estimate_total:.1f} mW", f"from {before_total:.1f} mW"],
        ["registers and clock network", f"{estimate_registers_clock:.1f} mW", f"from {before_registers_clock:.1f} mW"]],
       3, ["figure", "estimate", "note"])}"""
open(arguments.output, "w").write(text)
print(f"gating_estimate: PASS, {arguments.output} written")
