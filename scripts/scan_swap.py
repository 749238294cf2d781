import re
import sys

import odb

from flow_settings import BUILD_DIR, cell, setting

SYNCHRONIZER = re.compile(r"sync_stage[12]")

db = odb.dbDatabase.create()
odb.read_db(db, str(BUILD_DIR / "2_1_floorplan.odb"))
block = db.getChip().getBlock()
scan_cell = setting("scan_cell")

scan_enable = block.findBTerm("scan_en")
if scan_enable is None:
    sys.exit("scan swap: the netlist has no scan_en port")
enable_net = scan_enable.getNet()
if enable_net is None:
    enable_net = odb.dbNet.create(block, "scan_en")
    scan_enable.connect(enable_net)

# SWAP
# Every DFFHQN but the synchronizer stages becomes an SDFH of the same drive, under the
# same name. The scan input stays open until the chains are stitched after placement.
swapped = 0
synchronizers = []
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    if not master.startswith("DFFHQN"):
        if re.match(r"(DFF|SDF|DHL|DLL)", master):
            sys.exit(f"scan swap: {inst.getName()} is a {master}, which has no scan twin")
        continue
    name = inst.getName()
    if SYNCHRONIZER.search(name):
        synchronizers.append(name)
        continue
    drive = re.match(r"DFFHQNx(\d)", master).group(1)
    scan_master = db.findMaster(cell(scan_cell.replace("x1", "x" + drive)))
    nets = {iterm.getMTerm().getName(): iterm.getNet()
            for iterm in inst.getITerms() if iterm.getNet() is not None}
    odb.dbInst.destroy(inst)
    scan_inst = odb.dbInst.create(block, scan_master, name)
    for pin, net in nets.items():
        scan_inst.findITerm(pin).connect(net)
    scan_inst.findITerm("SE").connect(enable_net)
    swapped += 1

block.globalConnect(False, False)
odb.write_db(db, str(BUILD_DIR / "2_floorplan.odb"))

report = BUILD_DIR / "reports" / "2_scan_swap.txt"
with report.open("w") as stream:
    stream.write(f"scan flops {swapped}\n")
    stream.write(f"synchronizer stages left plain {len(synchronizers)}\n")
    for name in sorted(synchronizers):
        stream.write(f"  {name}\n")
print(report.read_text())
