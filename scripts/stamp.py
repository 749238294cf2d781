#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys


def section_text(path, name):
    """Settings of one section of a Tcl file, from its capitals label to the next, without comments."""
    lines = []
    inside = False
    for line in path.read_text().splitlines():
        label = re.fullmatch(r"#\s*([A-Z][A-Z0-9 ]*)", line.strip())
        if label:
            inside = label.group(1).strip() == name
            continue
        if inside and line.strip() and not line.strip().startswith("#"):
            lines.append(line)
    if not lines:
        sys.exit(f"stamp: section {name} not found in {path}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--setting", action="append", default=[],
                        help="NAME=VALUE that the stage reads besides files")
    parser.add_argument("--sections", action="append", default=[],
                        help="FILE:SECTION,SECTION for the parts of a settings file that the stage reads")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for setting in sorted(args.setting):
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for spec in args.sections:
        path, names = spec.split(":", 1)
        for name in names.split(","):
            digest.update(b"section\0" + name.encode() + b"\0")
            digest.update(section_text(pathlib.Path(path), name).encode())
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"

    # Rewritten only when the hash changes, so make follows content and not dates
    if args.stamp.is_file() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)


if __name__ == "__main__":
    main()
