#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

JUDGED = ["design", "bench", "coverage", "mutants"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--drop", action="append", default=[], help="a bench run's plusargs to leave out")
    parser.add_argument("--keep", action="append", default=[], help="keep only these runs (for the bad case)")
    parser.add_argument("--cores", type=int, default=4)
    arguments = parser.parse_args()

    # COPY OF THE SOURCES
    sources = arguments.folder / "sources"
    if sources.exists():
        shutil.rmtree(sources)
    shutil.copytree(".", sources, symlinks=True, ignore=shutil.ignore_patterns("build", ".git"))

    # BENCH RUNS
    design = json.loads((sources / "design.json").read_text())
    runs = design["bench"]["plusargs"]
    for run in arguments.drop + arguments.keep:
        if run not in runs:
            sys.exit(f"coverage stand-in: {run} is not a bench run of design.json")
    kept = [run for run in runs if run not in arguments.drop]
    if arguments.keep:
        kept = [run for run in kept if run in arguments.keep]
    design["bench"]["plusargs"] = kept
    (sources / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    # rows of the copy's pending list would hide what this run judges
    (sources / "tb" / "pending").write_text("")
    print(f"coverage stand-in: {len(kept)} of {len(runs)} bench runs, without {', '.join(arguments.drop + [r for r in runs if r not in kept and r not in arguments.drop]) or 'none'}")

    # SIGN-OFF
    out = (arguments.folder / "signoff").resolve()
    command = ["signoff", "run", "signoff/gfpm.toml", "--only", ",".join(JUDGED), "--out", str(out), "-j", str(arguments.cores)]
    result = subprocess.run(command, cwd=sources)
    report_path = out / "report.json"
    if not report_path.is_file():
        sys.exit(f"coverage stand-in FAIL: sign-off wrote no report (exit {result.returncode})")
    report = json.loads(report_path.read_text())
    failed = []
    for check in JUDGED:
        status = report["checks"].get(check, {}).get("status", "missing")
        print(f"coverage stand-in: {check} {status}")
        if status != "pass":
            failed.append(check)
    if failed:
        print(f"coverage stand-in FAIL: {', '.join(failed)}")
        return 1
    print("coverage stand-in PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
