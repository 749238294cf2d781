import argparse
import re
import sys
from pathlib import Path

import odb

# Units by the name prefix of their cells; the floorplan fences none, so a unit's region is
# where its own cells were placed.
UNITS = [("AHB registers", "u_regs."), ("AHB interface", "u_ahb."), ("scheduler", "u_scheduler."),
         ("header unit", "u_header."), ("packer", "u_packer."), ("prefetch", "u_prefetch.")] + \
        [(f"client {n}", f"g_client[{n}].") for n in range(8)]
ROW_STEP = 4        # every fourth row
SAMPLE_UM = 2.16    # along a row


def fail(message):
    print(f"spares FAIL: {message}")
    sys.exit(1)


def kind_of(name):
    match = re.fullmatch(r"spare_(g\d+)_([a-z]+(?:\d+(?=_))?)(?:_?\d+)?", name)
    if not match:
        fail(f"{name} does not follow the spare naming")
    return match.group(1), match.group(2)


def centre(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distances(points, spares):
    """Manhattan distance from each point to the nearest spare."""
    return [min(abs(x - sx) + abs(y - sy) for sx, sy in spares) for x, y in points]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path)
    parser.add_argument("--laid", type=Path, required=True, help="the spare list of the laying stage")
    parser.add_argument("--used", default="", help="spares that a metal-only change has connected, by comma")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--marks", type=Path, help="writes each spare's centre and kind, for a picture")
    args = parser.parse_args()

    for path in (args.odb, args.laid):
        if not path.exists():
            fail(f"{path} does not exist")
    laid = [line.split() for line in args.laid.read_text().splitlines() if line.strip()]
    if not laid or any(len(fields) != 5 for fields in laid):
        fail(f"{args.laid} is empty or has a line without name, master, site and clock")
    used = set(filter(None, args.used.split(",")))

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # EVERY SPARE IN PLACE
    problems = []
    by_kind = {}
    for name, master, _, _, clock in laid:
        group, kind = kind_of(name)
        inst = block.findInst(name)
        if inst is None:
            problems.append(f"{name} ({master}) is missing")
            continue
        if inst.getMaster().getName() != master:
            problems.append(f"{name} is {inst.getMaster().getName()}, laid as {master}")
        if not inst.isPlaced():
            problems.append(f"{name} is not placed")
        by_kind.setdefault(kind, []).append(centre(inst, dbu))
        if name in used:
            continue
        flop = kind == "flop"
        if flop and inst.isDoNotTouch():
            problems.append(f"{name} is dont_touch, which stops the tree builder")
        if not flop and not inst.isDoNotTouch():
            problems.append(f"{name} is not dont_touch")
        low = f"spare_{group}_low"
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                if iterm.getNet() is None:
                    problems.append(f"{name}/{mterm.getName()} has no supply")
                continue
            net = iterm.getNet()
            net_name = net.getName() if net else None
            if kind == "tie":
                if net_name != low:
                    problems.append(f"{name}/{mterm.getName()} drives {net_name}, not {low}")
            elif flop and mterm.getName() in ("CLK", "SI", "SE"):
                # The flops are on the clock and on a scan chain like any other flop
                drivers = [i for i in net.getITerms() if i.isOutputSignal()] if net else []
                if net_name == low or (not drivers and not (net and net.getBTerms())):
                    problems.append(f"{name}/{mterm.getName()} is on no driven net ({net_name})")
            elif flop and mterm.getName() == "QN":
                if net is None:
                    problems.append(f"{name}/QN is on no scan chain")
            elif mterm.getIoType() == "INPUT":
                if net_name != low:
                    problems.append(f"{name}/{mterm.getName()} is on {net_name}, not {low}")
            elif net is not None:
                problems.append(f"{name}/{mterm.getName()} drives {net_name}")

    if args.marks:
        args.marks.write_text("".join(f"{x:.3f} {y:.3f} {kind}\n" for kind, points in sorted(by_kind.items())
                                      if kind != "tie" for x, y in points))
    counts = {}
    for _, master, *_ in laid:
        counts[master] = counts.get(master, 0) + 1
    lines = [f"{args.odb.name}: {len(laid)} spares laid in {len({kind_of(f[0])[0] for f in laid})} groups"]
    lines += [f"  {count:4d} {master}" for master, count in sorted(counts.items())]

    # DISTANCE TO THE NEAREST SPARE
    points = []
    rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
    for row in rows[::ROW_STEP]:
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) / 2 / dbu
        x = box.xMin() / dbu + SAMPLE_UM / 2
        while x < box.xMax() / dbu:
            points.append((x, y))
            x += SAMPLE_UM
    if not points:
        fail("the database has no rows")
    kinds = sorted(kind for kind in by_kind if kind != "tie")
    lines += ["", f"Manhattan distance (um) from {len(points)} row positions of the core, every {ROW_STEP}th row"
              f" and every {SAMPLE_UM} um, to the nearest spare of each kind", "",
              f"{'kind':8s} {'spares':>6s} {'mean':>6s} {'max':>6s}"]
    for kind in kinds:
        found = distances(points, by_kind[kind])
        lines.append(f"{kind:8s} {len(by_kind[kind]):6d} {sum(found) / len(found):6.1f} {max(found):6.1f}")

    lines += ["", "The same from the cells of each unit, worst and mean over the kinds", "",
              f"{'unit':14s} {'cells':>6s} {'mean':>6s} {'max':>6s}  kind at max"]
    for label, prefix in UNITS:
        cells = [centre(inst, dbu) for inst in block.getInsts()
                 if inst.getName().replace("\\", "").startswith(prefix)]
        if not cells:
            fail(f"no cell of the {label} ({prefix}) in the database")
        means, worst = [], (0.0, "")
        for kind in kinds:
            found = distances(cells, by_kind[kind])
            means.append(sum(found) / len(found))
            worst = max(worst, (max(found), kind))
        lines.append(f"{label:14s} {len(cells):6d} {sum(means) / len(means):6.1f} {worst[0]:6.1f}  {worst[1]}")

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        for problem in problems[:20]:
            print(f"spares: {problem}")
        fail(f"{len(problems)} problems with the {len(laid)} spares of {args.laid.name}, first: {problems[0]}")
    print(f"spares PASS: {len(laid)} of {len(laid)} in place, tied and unconnected but for the flops' clock and scan"
          + (f", {len(used)} used" if used else ""))


if __name__ == "__main__":
    main()
