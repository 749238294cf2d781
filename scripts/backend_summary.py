import json
import pathlib
import sys

reports = pathlib.Path(sys.argv[1])
stage = sys.argv[2]
scenes = [("func", "SS"), ("func", "FF"), ("bist", "SS"), ("bist", "FF"), ("shift", "SS"), ("shift", "FF")]
setup_corner = "SS"
worst_listed = 10


def figures(path):
    values = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        values[name] = float(value)
    return values


# SUMMARY BY MODE AND CORNER
# Setup counts at the slow corner only, since the fast one has no setup target.
lines = [f"Timing at {stage} (ps)", "",
         f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'fails':>6} "
         f"{'hold WNS':>9} {'hold TNS':>10} {'fails':>6} {'slew':>5} {'cap':>5}"]
missing = []
for mode, corner in scenes:
    path = reports / f"{stage}_{mode}_{corner}.txt"
    if not path.is_file():
        missing.append(path.name)
        continue
    values = figures(path)
    setup = (f"{values['setup_wns']:>10.1f} {values['setup_tns']:>11.1f} {values['setup_violations']:>6.0f}"
             if corner == setup_corner else f"{'':>10} {'':>11} {'':>6}")
    lines.append(f"{mode:<6} {corner:<6} {setup} {values['hold_wns']:>9.1f} {values['hold_tns']:>10.1f} "
                 f"{values['hold_violations']:>6.0f} {values['max_slew_violations']:>5.0f} "
                 f"{values['max_capacitance_violations']:>5.0f}")

# WORST PATHS
for mode, corner, check in [("func", "SS", "setup"), ("bist", "SS", "setup"), ("func", "FF", "hold"),
                            ("shift", "FF", "hold")]:
    path = reports / f"{stage}_{mode}_{corner}_{check}.json"
    if not path.is_file():
        missing.append(path.name)
        continue
    checks = sorted(json.loads(path.read_text()).get("checks", []), key=lambda item: item["slack"])
    lines += ["", f"Worst {check} paths, {mode} at {corner}", ""]
    for item in checks[:worst_listed]:
        lines.append(f"{item['slack'] * 1e12:>8.1f}  {item['startpoint']} -> {item['endpoint']}")

# CLOCKS
for corner in ["SS", "FF", "TT"]:
    path = reports / f"{stage}_clocks_{corner}.txt"
    if not path.is_file():
        missing.append(path.name)
        continue
    lines += ["", f"Clock arrival at {corner} (ps; port is the widest port register from the mean)", ""]
    lines += path.read_text().splitlines()

print("\n".join(lines))
if missing:
    sys.exit(f"backend summary: missing {', '.join(missing)}")
