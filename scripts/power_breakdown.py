#!/usr/bin/env python3
# Power by part from a sign-off report
import argparse
import json
import sys
import tomllib

PARTS = ["internal", "switching", "leakage", "sequential", "clock", "combinational", "macro", "pad"]


def fail(message):
    print(f"power_breakdown: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of a sign-off run")
parser.add_argument("--config", required=True, help="sign-off configuration that holds the power goals")
parser.add_argument("--copies", type=int, default=4)
arguments = parser.parse_args()

# the bars are the configuration's goals
goals = {}
for goal in tomllib.load(open(arguments.config, "rb")).get("goal", []):
    goals[goal["figure"]] = goal.get("max")
for figure in ("power_mw", "registers_clock_power_mw"):
    if not isinstance(goals.get(figure), (int, float)):
        fail(f"{arguments.config} has no goal with a max for {figure}")
max_total = float(goals["power_mw"])
max_registers_clock = float(goals["registers_clock_power_mw"])

# read every part, and refuse a report without one
try:
    report = json.load(open(arguments.report))
except (OSError, ValueError) as error:
    fail(f"cannot read {arguments.report}: {error}")
figures = report.get("figures", {})
power = {}
for part in ["total"] + PARTS:
    key = "power_mw" if part == "total" else f"{part}_power_mw"
    value = figures.get(key)
    if not isinstance(value, (int, float)):
        fail(f"{key} is missing from {arguments.report}")
    power[part] = float(value)
check = report.get("checks", {}).get("power")
if not isinstance(check, dict) or check.get("status") != "pass":
    fail(f"the power check of {arguments.report} did not pass")

# the parts must add up to the total both ways
by_kind = power["internal"] + power["switching"] + power["leakage"]
by_group = power["sequential"] + power["clock"] + power["combinational"] + power["macro"] + power["pad"]
for name, value in (("internal, switching and leakage", by_kind), ("the groups", by_group)):
    print(f"power_breakdown: {name} add up to {value:.2f} mW")
if abs(by_group - power["total"]) > 0.01 * power["total"]:
    fail(f"the groups add up to {by_group:.2f} mW, the total is {power['total']:.2f} mW")
if by_kind > power["total"] + 0.01 * power["total"]:
    fail(f"internal, switching and leakage add up to {by_kind:.2f} mW, over the total of {power['total']:.2f} mW")

registers_clock = power["sequential"] + power["clock"]
for part in ["total", "sequential", "clock", "combinational", "macro", "leakage"]:
    print(f"power_breakdown: {part:14s} {power[part]:8.2f} mW")
print(f"power_breakdown: registers and clock network {registers_clock:.2f} mW")
print(f"power_breakdown: {arguments.copies} copies {arguments.copies * power['total']:.1f} mW")

failed = False
if power["total"] > max_total:
    print(f"power_breakdown: total {power['total']:.2f} mW over {max_total:.2f} mW")
    failed = True
if registers_clock > max_registers_clock:
    print(f"power_breakdown: registers and clock network {registers_clock:.2f} mW over {max_registers_clock:.2f} mW")
    failed = True
if failed:
    fail("over a power bar")
print(f"power_breakdown: PASS, {power['total']:.2f} mW at most {max_total:.2f}, "
      f"registers and clock network {registers_clock:.2f} mW at most {max_registers_clock:.2f}")
