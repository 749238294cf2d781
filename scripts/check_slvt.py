import argparse
import collections
import sys
from pathlib import Path

import odb

LIMIT_PCT = 28.0
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Taps (CORE WELLTAP), fill and decap (CORE SPACER) and macros (BLOCK) are left out, so the
# share is taken over the cells that carry logic, ties included.
COUNTED = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a database")
    parser.add_argument("odb", type=Path)
    args = parser.parse_args()

    if not args.odb.exists():
        print(f"slvt FAIL: {args.odb} is missing")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()

    # COUNT BY FLAVOR
    counts = collections.Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in COUNTED:
            continue
        flavor = master.getName().rpartition("_ASAP7_75t_")[2]
        if flavor in FLAVORS:
            counts[flavor] += 1
        else:
            unknown.append(master.getName())

    if unknown:
        print(f"slvt FAIL: {len(unknown)} cells of no known flavor, such as {unknown[0]}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt FAIL: no standard cell in {args.odb}")
        return 1

    for flavor, name in FLAVORS.items():
        print(f"{name:5} {counts[flavor]:7d} {100 * counts[flavor] / total:6.2f}%")
    share = 100 * counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt {verdict}: {counts['SL']} of {total} standard cells are SLVT, {share:.2f}% "
          f"(at most {LIMIT_PCT:g}%) in {args.odb}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
