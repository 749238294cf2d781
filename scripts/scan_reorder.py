import json
import sys

import odb

from flow_settings import BUILD_DIR

db = odb.dbDatabase.create()
odb.read_db(db, str(BUILD_DIR / "4_1_tree.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
chains = json.loads((BUILD_DIR / "reports" / "3_scan_chains.json").read_text())


def instance(name):
    inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        sys.exit(f"scan reorder: the database has no instance {name}")
    return inst


def location(inst):
    x, y = inst.getLocation()
    return x / dbu, y / dbu


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest_tour(items, start, place):
    """Items in nearest-neighbour order from a start point."""
    left = list(items)
    order = []
    here = start
    while left:
        best = min(left, key=lambda item: (distance(here, place(item)), str(place(item))))
        left.remove(best)
        order.append(best)
        here = place(best)
    return order


# REORDER
# After the tree is built, the core_clk part of each chain visits its flops leaf net by
# leaf net, so that almost every shift path runs between flops on one clock leaf, where
# the skew is near zero and the path needs no hold buffer. The chain keeps its flops, its
# hclk part and its lockup latch, so the chains' lengths and ends are unchanged.
report = []
hops_before = 0
hops_after = 0
for entry in chains:
    flops = [instance(name) for name in entry["flops"]]
    hclk_count = entry["hclk_flops"]
    head = flops[:hclk_count]
    core = flops[hclk_count:]

    def leaf(inst):
        return inst.findITerm("CLK").getNet().getName()

    hops_before += sum(1 for a, b in zip(core, core[1:]) if leaf(a) != leaf(b))

    leaves = {}
    for flop in core:
        leaves.setdefault(leaf(flop), []).append(flop)

    def centroid(name):
        places = [location(flop) for flop in leaves[name]]
        return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    start = location(core[0])
    order = []
    here = start
    for name in nearest_tour(sorted(leaves), start, centroid):
        group = nearest_tour(sorted(leaves[name], key=lambda f: f.getName()), here, location)
        order.extend(group)
        here = location(group[-1])

    # No chain may end on a synchronizer's first stage
    if "sync_stage1" in order[-1].getName():
        for index in range(len(order) - 2, -1, -1):
            if "sync_stage1" not in order[index].getName():
                order.append(order.pop(index))
                break
    hops_after += sum(1 for a, b in zip(order, order[1:]) if leaf(a) != leaf(b))

    # REWIRE
    # The core part starts from the lockup latch's output, or from scan_in without one
    first_si = core[0].findITerm("SI")
    previous = first_si.getNet()
    last_net = core[-1].findITerm("QN").getNet()
    for flop in core:
        flop.findITerm("SI").disconnect()
    for flop in order:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()

    # scan_out hangs on the last flop's output directly or through buffers
    scan_out_name = entry["scan_out"]
    scan_out = block.findBTerm(scan_out_name) or \
        block.findBTerm(scan_out_name.replace("[", "\\[").replace("]", "\\]"))
    tail = scan_out
    net = scan_out.getNet()
    while net.getName() != last_net.getName():
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            sys.exit(f"scan reorder: {scan_out_name} is not on the last flop of its chain")
        tail = drivers[0].getInst().findITerm("A")
        net = tail.getNet()
    if previous.getName() != last_net.getName():
        tail.disconnect()
        tail.connect(previous)

    entry = dict(entry)
    entry["flops"] = [f.getName().replace("\\", "") for f in head + order]
    report.append(entry)

odb.write_db(db, str(BUILD_DIR / "4_1_scan.odb"))

# REPORT
(BUILD_DIR / "reports" / "4_scan_chains.json").write_text(json.dumps(report, indent=1))
lines = [f"{'chain':>5} {'length':>6} {'hclk':>5} {'lockup':>6}  scan-in        scan-out       first flop -> last flop"]
for entry in report:
    lines.append(f"{entry['chain']:>5} {entry['length']:>6} {entry['hclk_flops']:>5} {len(entry['lockups']):>6}  "
                 f"{entry['scan_in']:<14} {entry['scan_out']:<14} {entry['flops'][0]} -> {entry['flops'][-1]}")
lines.append(f"core_clk shift paths between clock leaves: {hops_before} before, {hops_after} after")
text = "\n".join(lines) + "\n"
(BUILD_DIR / "reports" / "4_scan_chains.txt").write_text(text)
print(text)
