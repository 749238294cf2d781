import argparse
import json
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).with_name("gfpm_xcheck_tb.sv")
MODELS = sorted(Path("sim/macros").glob("*.v")) + sorted(Path("sim/cells").glob("*.v"))
TIME_LIMIT_S = 120

# Icarus warns once for each bit select inside an always_comb; the process then wakes on the
# whole vector, which changes no result.
SENSITIVITY_NOTE = "sorry: constant selects in always_* processes are not fully supported"


def fail(reason):
    print(f"xcheck FAIL: {reason}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the RTL through both resets")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="folder that stands in for rtl/")
    parser.add_argument("--out", type=Path, default=Path("build/checks/xcheck"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # SOURCES
    sources = [args.rtl / Path(name).relative_to("rtl") for name in json.loads(Path("design.json").read_text())["files"]]
    missing = [str(path) for path in sources + MODELS + [BENCH] if not path.exists()]
    if missing:
        return fail(f"missing {', '.join(missing)}")

    # COMPILE
    image = args.out / "xcheck.vvp"
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "gfpm_xcheck_tb"]
                                 + [str(path) for path in sources + MODELS + [BENCH]],
                                 capture_output=True, text=True)
    messages = (compile_run.stdout + compile_run.stderr).splitlines()
    notes = [line for line in messages if SENSITIVITY_NOTE in line]
    others = [line for line in messages if SENSITIVITY_NOTE not in line]
    (args.out / "compile.log").write_text("\n".join(messages) + "\n")
    if notes:
        print(f"Icarus: {len(notes)} always_comb processes made sensitive to whole vectors")
    for line in others:
        print(line)
    if compile_run.returncode != 0:
        return fail(f"Icarus cannot compile the RTL (exit {compile_run.returncode}), see the lines above")

    # SIMULATE
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return fail(f"the simulation ran past {TIME_LIMIT_S} s")
    (args.out / "sim.log").write_text(run.stdout + run.stderr)
    lines = (run.stdout + run.stderr).splitlines()
    for line in lines:
        if not line.startswith(("VCD", "WARNING")):
            print(line)
    verdicts = [line for line in lines if line.startswith("xcheck ")]
    if run.returncode != 0 or not verdicts:
        return fail(f"no verdict from the simulation (exit {run.returncode})")
    return 0 if verdicts[-1].startswith("xcheck PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
