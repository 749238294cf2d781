import json
import pathlib
import re
import sys
from collections import defaultdict

reports = pathlib.Path(sys.argv[1])
stage = sys.argv[2]
modes = ["func", "bist"]
corners = ["SS", "FF"]
worst_listed = 25


def figures(path):
    values = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        values[name] = float(value)
    return values


def register(pin):
    """Register name of a path end, with bit indices, cell suffix and pin removed."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = name.split("$")[0]
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def depth(check):
    """Cells on the data path between the launching and the capturing register."""
    instances = []
    for point in check["source_path"]:
        if point["instance"] and point["instance"] not in instances:
            instances.append(point["instance"])
    count = len(instances)
    if "/" in check["startpoint"]:
        count -= 1
    if "/" in check["endpoint"]:
        count -= 1
    return max(count, 0)


def ps(seconds):
    return seconds * 1e12


# SUMMARY BY MODE AND CORNER
lines = [f"Timing at {stage}", "",
         f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'fails':>6} "
         f"{'hold WNS':>9} {'hold TNS':>10} {'fails':>6} {'slew':>5} {'cap':>5}"]
for mode in modes:
    for corner in corners:
        path = reports / f"{stage}_{mode}_{corner}.txt"
        if not path.is_file():
            sys.exit(f"timing summary: {path} is missing")
        values = figures(path)
        setup = (f"{values['setup_wns']:>10.1f} {values['setup_tns']:>11.1f} {values['setup_violations']:>6.0f}"
                 if "setup_wns" in values else f"{'':>10} {'':>11} {'':>6}")
        lines.append(f"{mode:<6} {corner:<6} {setup} {values['hold_wns']:>9.1f} {values['hold_tns']:>10.1f} "
                     f"{values['hold_violations']:>6.0f} {values['max_slew_violations']:>5.0f} "
                     f"{values['max_capacitance_violations']:>5.0f}")

# WORST SETUP PATHS
# The trial global route, where it was run, gives the same lists with routed-wire parasitics.
sources = [(f"{mode} at SS", reports / f"{stage}_{mode}_SS_setup.json") for mode in modes]
trial = reports / f"{stage}_global_route.json"
if trial.is_file():
    sources.append(("func at SS with global-route parasitics", trial))
for title, path in sources:
    checks = sorted(json.loads(path.read_text()).get("checks", []), key=lambda check: check["slack"])
    lines += ["", f"Worst setup paths, {title} (ps; depth counts cells on the data path)", "",
              f"{'slack':>7} {'arrival':>8} {'depth':>5}  startpoint -> endpoint"]
    for check in checks[:worst_listed]:
        lines.append(f"{ps(check['slack']):>7.1f} {ps(check['data_arrival_time']):>8.1f} {depth(check):>5}  "
                     f"{check['startpoint']} -> {check['endpoint']}")

    # Paths grouped by the registers at their ends, so a fix in the RTL covers a group.
    groups = defaultdict(list)
    for check in checks:
        if check["slack"] < 0:
            groups[(register(check["startpoint"]), register(check["endpoint"]))].append(check)
    lines += ["", f"Failing endpoints by register pair, {title} (of the {len(checks)} worst endpoints)", "",
              f"{'count':>5} {'worst':>7} {'depth':>5}  from -> to"]
    ranked = sorted(groups.items(), key=lambda item: min(c["slack"] for c in item[1]))
    for (start, end), members in ranked[:40]:
        worst = min(members, key=lambda c: c["slack"])
        lines.append(f"{len(members):>5} {ps(worst['slack']):>7.1f} {depth(worst):>5}  {start} -> {end}")

# MACRO PATHS
# The specification asks for 50 ps of setup slack on functional paths into and out of
# every macro, so the worst of each is listed per macro in func.
margin = 50.0
inputs = json.loads((reports / f"{stage}_func_SS_macro_in.json").read_text()).get("checks", [])
outputs = json.loads((reports / f"{stage}_func_SS_macro_out.json").read_text()).get("checks", [])
worst = defaultdict(lambda: [None, None])
for check in inputs:
    macro = check["endpoint"].rsplit("/", 1)[0]
    if worst[macro][0] is None or check["slack"] < worst[macro][0]["slack"]:
        worst[macro][0] = check
for check in outputs:
    macro = check["source_path"][0]["instance"] if "/" not in check["startpoint"] else check["startpoint"].rsplit("/", 1)[0]
    if worst[macro][1] is None or check["slack"] < worst[macro][1]["slack"]:
        worst[macro][1] = check
lines += ["", f"Macro paths, func at SS: worst setup slack in and out of each macro (ps, {margin:.0f} required)", "",
          f"{'in':>7} {'out':>7}  macro and worst output endpoint"]
short = 0
for macro in sorted(worst):
    into, out = worst[macro]
    values = [ps(check["slack"]) if check else float("nan") for check in (into, out)]
    short += sum(1 for value in values if value < margin)
    flag = " below margin" if min(values) < margin else ""
    lines.append(f"{values[0]:>7.1f} {values[1]:>7.1f}  {macro} -> {out['endpoint'] if out else '-'}{flag}")
lines.append(f"macro path figures below {margin:.0f} ps: {short} of {2 * len(worst)}")

print("\n".join(lines))
