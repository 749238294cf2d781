import json
import os
import pathlib
import re

from flow_settings import BUILD_DIR, setting

# The core edge is held to 2.16 um steps, a common multiple of the row height (0.27), the
# site (0.054) and the M4 and M5 pitches (0.048), so that macros flush with the north edge
# keep their pins on track. The die adds a 2.16 um margin for the pins on every side.
STEP = 2.16
MARGIN = 2.16
ASPECT = 1.6


def lef_area(master):
    lef = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef" / f"{master}.lef"
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text()).groups()
    return float(width) * float(height)


def main():
    stat = json.loads((BUILD_DIR / "reports" / "1_synth_stat.json").read_text())
    design = stat["design"]
    cells = design["num_cells_by_type"]
    macros = setting("macro_masters").split()
    utilization = float(setting("utilization_target"))

    # Macros count with their layout size, not their Liberty area
    layout_macro_area = 0.0
    macro_count = 0
    cell_area = design["area"]
    for master in macros:
        count = cells.get(master, 0)
        macro_count += count
        layout_macro_area += count * lef_area(master)
        cell_area -= count * liberty_area(master)
    cell_count = design["num_cells"] - macro_count
    target = (cell_area + layout_macro_area) / utilization

    best = None
    for rows in range(10, 200):
        core_height = rows * STEP
        die_height = core_height + 2 * MARGIN
        core_width = round((ASPECT * die_height - 2 * MARGIN) / 0.432) * 0.432
        area = core_width * core_height
        if best is None or abs(area - target) < abs(best[2] - target):
            best = (core_width, core_height, area)
    core_width, core_height, area = best
    die = (0, 0, core_width + 2 * MARGIN, core_height + 2 * MARGIN)
    core = (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height)

    print(f"cells {cell_count}, cell area {cell_area:.1f} um2, {macro_count} macros {layout_macro_area:.1f} um2")
    print(f"core area for {100 * utilization:.0f}% utilization {target:.1f} um2, "
          f"chosen {area:.1f} um2 ({100 * (cell_area + layout_macro_area) / area:.1f}%)")
    print(f"die {die[2]:.2f} x {die[3]:.2f} um, aspect {die[2] / die[3]:.3f}")
    print(f"set die_area {{{' '.join(number(v) for v in die)}}}")
    print(f"set core_area {{{' '.join(number(v) for v in core)}}}")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def liberty_area(master):
    text = (BUILD_DIR / "lib" / f"{master}.lib").read_text()
    return float(re.search(r"area\s*:\s*([\d.]+)", text).group(1))


if __name__ == "__main__":
    main()
