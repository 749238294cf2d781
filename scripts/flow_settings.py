import os
import pathlib
import re

BUILD_DIR = pathlib.Path(os.environ.get("BUILD_DIR", "build/gfpm"))
DESIGN_DIR = pathlib.Path(os.environ.get("DESIGN_DIR", "flow/gfpm"))


def setting(name):
    """Value of a plain 'set NAME VALUE' line of the block's setup file."""
    text = (DESIGN_DIR / "setup.tcl").read_text()
    match = re.search(rf"^set {name} (.+?)\s*$", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"setting {name} is not in {DESIGN_DIR / 'setup.tcl'}")
    return match.group(1).strip("{}")


def cell(base):
    vts = setting("vts").split()
    return f"{base}_ASAP7_75t_{vts[0]}"
