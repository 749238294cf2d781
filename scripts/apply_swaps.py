"""Makes the threshold flavor swaps of a list on a routed database, keeping every wire.

Usage: apply_swaps.py INPUT.odb SWAPS.txt OUTPUT.odb

Each line of the list names a cell and its new master. A swap must keep the cell's outline and
its pins and obstructions on the routing and cut layers (the flavors differ only in their
threshold implant layers), and every net of a swapped cell must still have its wires afterwards;
otherwise the script stops with an error and writes nothing.
"""
import sys

import odb


def shapes(master):
    """Outline, and pin and obstruction boxes on routing and cut layers, of a master."""
    found = [("size", master.getWidth(), master.getHeight())]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                found.append((mterm.getName(), box.getTechLayer().getName(),
                              box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is None:
            found.append(("OBS", "via", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        elif layer.getType() in ("ROUTING", "CUT"):
            found.append(("OBS", layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def signal_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            nets.append(net)
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, listing, target = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    swaps = []
    with open(listing) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"apply swaps: line {number} of {listing} is not 'cell master': {line.rstrip()}")
            swaps.append(fields)
    for name, master_name in swaps:
        inst = block.findInst(name)
        master = db.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"apply swaps: no cell {name} or no master {master_name}")
        old = inst.getMaster()
        if shapes(old) != shapes(master):
            sys.exit(f"apply swaps: {name} from {old.getName()} to {master_name} changes its outline or pins")
        unrouted = [net.getName() for net in signal_nets(inst) if net.getWire() is None]
        if unrouted:
            sys.exit(f"apply swaps: {name} has nets without wires before the swap: {' '.join(unrouted)}")
        location = inst.getLocation()
        if not inst.swapMaster(master):
            sys.exit(f"apply swaps: {name} could not take {master_name}")
        unrouted = [net.getName() for net in signal_nets(inst) if net.getWire() is None]
        if inst.getLocation() != location or unrouted:
            sys.exit(f"apply swaps: {name} moved or lost wires on {' '.join(unrouted)}")
        print(f"apply swaps: {name} {old.getName()} to {master_name}")
    odb.write_db(db, target)
    print(f"apply swaps: {len(swaps)} cells swapped, every wire kept")


if __name__ == "__main__":
    main()
