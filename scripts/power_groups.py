#!/usr/bin/env python3
"""Power of a sign-off run by group, with the workload's macro activity.

Reads what the sign-off run left in its folder (report.json, power/instances.tsv, the macro
Liberty copies in power/ and activity/activity.tcl) and the per-macro allowance of the limits
file. It prints sign-off's groups (clock network, registers, combinational logic, macros),
splits the macros into their clock pins, their other pins, their leakage and the fixed
allowance that sign-off adds for each macro, and gives each macro class's accesses per cycle
from the workload's activity. It fails if a file or figure is missing, if a line is not
understood, or if the parts do not add up to sign-off's total within 0.01 mW.

usage: power_groups.py SIGNOFF_DIR LIMITS_TOML
"""
import collections
import json
import re
import sys
import tomllib

CLOCK_PINS = ("rclk", "wclk")
TOLERANCE_MW = 0.01


def fail(text):
    print(f"power groups FAIL: {text}")
    sys.exit(1)


def clock_pin_energies(path):
    """Energy per rise and per fall of each clock pin, in pJ, from a macro's Liberty."""
    text = open(path).read()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail(f"no cell in {path}")
    energies = {}
    for pin in CLOCK_PINS:
        group = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{(.*?)\n    \}", text, re.S)
        if not group:
            fail(f"no pin {pin} in {path}")
        values = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", group.group(1), re.S)
            if not table:
                fail(f"no {edge} on {pin} in {path}")
            numbers = {float(v) for v in table.group(1).split(",")}
            if len(numbers) != 1:
                fail(f"{edge} of {pin} in {path} depends on slew; this script reads constant tables only")
            values.append(numbers.pop())
        energies[pin] = values
    return cell.group(1), energies


def main():
    if len(sys.argv) != 3:
        fail("usage: power_groups.py SIGNOFF_DIR LIMITS_TOML")
    folder, limits_path = sys.argv[1], sys.argv[2]
    try:
        report = json.load(open(f"{folder}/report.json"))
        figures = report["checks"]["power"]["figures"]
        group = {name: figures[f"{name}_power_mw"]["value"]
                 for name in ("clock", "sequential", "combinational", "macro", "pad")}
        total = figures["power_mw"]["value"]
        allowance = tomllib.load(open(limits_path, "rb"))["power"]["macro_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the run's power figures or the limits: {error}")

    energies = {}
    for index in range(2):
        name, table = clock_pin_energies(f"{folder}/power/macro{index}.lib")
        energies[name] = table

    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    # The file sets one activity a line, then applies them in one loop at its end.
    lines = open(f"{folder}/activity/activity.tcl").read().splitlines()
    loop = next((i for i, line in enumerate(lines) if line.startswith("foreach {objects setter}")), None)
    if loop is None or len(lines) - loop != 6:
        fail("the activity file does not end in the loop that applies its activities")
    for line in lines[:loop]:
        match = pattern.match(line)
        if not match:
            fail(f"activity line not understood: {line[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))

    frequency = None
    for key, (density, duty) in activity.items():
        if key == "core_clk":
            frequency = density / 2.0
    if not frequency:
        fail("no activity on core_clk")

    macros = collections.defaultdict(lambda: collections.Counter())
    spares = collections.Counter()
    instance_total = 0.0
    for row in open(f"{folder}/power/instances.tsv").read().splitlines()[1:]:
        fields = row.split("\t")
        if len(fields) != 6:
            fail(f"instance line not understood: {row[:80]}")
        name, cell = fields[0], fields[1]
        internal, switching, leakage, power = (float(v) * 1e3 for v in fields[2:])
        instance_total += power
        if name.startswith("spare_"):
            spares["count"] += 1
            spares["power_mw"] += power
            spares["leakage_mw"] += leakage
        if cell not in energies:
            continue
        entry = macros[cell]
        entry["count"] += 1
        clock = 0.0
        for pin in CLOCK_PINS:
            density = activity.get(f"{name}.{pin}")
            if density is None:
                fail(f"no activity on {name}/{pin}")
            rise, fall = energies[cell][pin]
            # One rise and one fall in each two transitions; pJ times 1/s gives pW, so 1e-9 for mW
            clock += density[0] / 2.0 * (rise + fall) * 1e-9
            entry[f"{pin}_edges"] += density[0] / 2.0 / frequency
        entry["clock_mw"] += clock
        entry["other_mw"] += internal + switching - clock
        entry["leakage_mw"] += leakage
        for pin, label in (("ren_in", "reads"), ("wen_in", "writes")):
            value = activity.get(f"{name}.{pin}")
            if value is None:
                fail(f"no activity on {name}/{pin}")
            entry[label] += value[1]

    if not macros:
        fail("no macro in the instance table")
    allowance_mw = sum(allowance.get(cell, 0.0) * entry["count"] for cell, entry in macros.items())
    if abs(instance_total + allowance_mw - total) > TOLERANCE_MW:
        fail(f"instances {instance_total:.3f} mW and allowance {allowance_mw:.3f} mW do not add up to {total:.3f} mW")
    macro_parts = sum(e["clock_mw"] + e["other_mw"] + e["leakage_mw"] for e in macros.values()) + allowance_mw
    if abs(macro_parts - group["macro"]) > TOLERANCE_MW:
        fail(f"macro parts {macro_parts:.3f} mW do not add up to the macro group {group['macro']:.3f} mW")

    print(f"Power at the workload: {total:.1f} mW (sign-off power check, TT)")
    print(f"{'group':46s} {'mW':>8s}")
    for label, value in (("clock network (buffers and gates)", group["clock"]),
                         ("registers", group["sequential"]),
                         ("combinational logic", group["combinational"])):
        print(f"{label:46s} {value:8.2f}")
    clock_mw = sum(e["clock_mw"] for e in macros.values())
    other_mw = sum(e["other_mw"] for e in macros.values())
    leak_mw = sum(e["leakage_mw"] for e in macros.values())
    print(f"{'macros: clock pins rclk and wclk':46s} {clock_mw:8.2f}")
    print(f"{'macros: other pins':46s} {other_mw:8.2f}")
    print(f"{'macros: leakage':46s} {leak_mw:8.2f}")
    print(f"{'macros: fixed allowance per macro (limits)':46s} {allowance_mw:8.2f}")
    print(f"{'total':46s} {total:8.2f}")
    print(f"{'of which spare cells (' + str(spares['count']) + ')':46s} {spares['power_mw']:8.2f}")
    print(f"{'of which spare cells, leakage':46s} {spares['leakage_mw']:8.2f}")
    print()
    print(f"{'macro class':20s} {'count':>5s} {'reads/cycle':>12s} {'writes/cycle':>13s} "
          f"{'rclk edges/cycle':>17s} {'wclk edges/cycle':>17s} {'clock pins mW':>14s}")
    for cell in sorted(macros):
        e = macros[cell]
        n = e["count"]
        print(f"{cell:20s} {n:5d} {e['reads'] / n:12.4f} {e['writes'] / n:13.4f} "
              f"{e['rclk_edges'] / n:17.4f} {e['wclk_edges'] / n:17.4f} {e['clock_mw']:14.2f}")
    print("power groups PASS")


main()
