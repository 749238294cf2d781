import json
import sys

import odb

from flow_settings import BUILD_DIR, cell, setting

db = odb.dbDatabase.create()
odb.read_db(db, str(BUILD_DIR / "3_2_spares.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
chain_count = int(setting("scan_chains"))
lockup_master = db.findMaster(cell(setting("lockup_cell")))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def sweep(net):
    """Removes the tie cells and buffers that drove a scan_out port and now drive nothing."""
    while net is not None and not net.getBTerms() and all(i.isOutputSignal() for i in net.getITerms()):
        source = driver(net)
        if source is None:
            odb.dbNet.destroy(net)
            return
        inst = source.getInst()
        if not inst.getMaster().getName().startswith(("TIE", "BUF", "INV")):
            return
        inputs = [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
        odb.dbInst.destroy(inst)
        odb.dbNet.destroy(net)
        net = inputs[0] if inputs else None


def clock_root(flop):
    """Clock port that reaches a flop, through clock gates and buffers."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        net = inst.findITerm(pin).getNet()
    sys.exit(f"scan stitch: no clock port reaches {flop.getName()}")


def location(inst):
    x, y = inst.getLocation()
    return x / dbu, y / dbu


def output_net(flop):
    iterm = flop.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, flop.getName() + "_scan")
        iterm.connect(net)
    return net


def port(name):
    # Bus bits may be stored with escaped brackets
    bterm = block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))
    if bterm is None:
        sys.exit(f"scan stitch: the netlist has no port {name}")
    return bterm


# FLOPS BY CLOCK
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domains = {}
for flop in flops:
    domains.setdefault(clock_root(flop), []).append(flop)
unknown = set(domains) - {"core_clk", "hclk"}
if unknown:
    sys.exit(f"scan stitch: flops clocked from {sorted(unknown)}")

# STRIPES
# The flops are cut into as many vertical stripes as there are chains, with equal counts.
# A chain runs south along the west half of its stripe and back north along the east
# half, so that both of its ends lie near the scan pins on the north edge.
flops.sort(key=lambda inst: location(inst))
base, extra = divmod(len(flops), chain_count)
stripes = []
start = 0
for chain in range(chain_count):
    size = base + (1 if chain < extra else 0)
    stripes.append(flops[start:start + size])
    start += size


def route(stripe):
    half = len(stripe) // 2
    west = sorted(stripe[:half], key=lambda inst: -location(inst)[1])
    east = sorted(stripe[half:], key=lambda inst: location(inst)[1])
    return west + east


# STITCH
# Within a chain the hclk flops come first. A DLLx1 on their clock holds the last of
# them for half a cycle, so that the first core_clk flop cannot take the new value
# early when the two clocks are skewed in shift.
hclk_flops = set(inst.getName() for inst in domains.get("hclk", []))
report = []
for chain, stripe in enumerate(stripes):
    order = route(stripe)
    order = [f for f in order if f.getName() in hclk_flops] + \
            [f for f in order if f.getName() not in hclk_flops]

    scan_in = port(f"scan_in[{chain}]")
    previous = scan_in.getNet()
    if previous is None:
        previous = odb.dbNet.create(block, f"scan_in[{chain}]")
        scan_in.connect(previous)

    lockups = []
    for index, flop in enumerate(order):
        if index > 0 and order[index - 1].getName() in hclk_flops and flop.getName() not in hclk_flops:
            last = order[index - 1]
            lockup = odb.dbInst.create(block, lockup_master, f"scan_lockup_{chain}")
            lockup.findITerm("D").connect(previous)
            lockup.findITerm("CLK").connect(last.findITerm("CLK").getNet())
            previous = odb.dbNet.create(block, f"scan_lockup_{chain}_q")
            lockup.findITerm("Q").connect(previous)
            x, y = last.getLocation()
            lockup.setLocation(x, y)
            lockup.setPlacementStatus("PLACED")
            lockups.append(lockup.getName())
        flop.findITerm("SI").connect(previous)
        previous = output_net(flop)

    if "sync_stage1" in order[-1].getName():
        sys.exit(f"scan stitch: chain {chain} would end on the synchronizer stage {order[-1].getName()}")

    # The RTL ties scan_out low; the port moves to the last flop of its chain.
    scan_out = port(f"scan_out[{chain}]")
    old = scan_out.getNet()
    if old is not None:
        scan_out.disconnect()
        sweep(old)
    scan_out.connect(previous)

    report.append({
        "chain": chain,
        "length": len(order),
        "scan_in": f"scan_in[{chain}]",
        "scan_out": f"scan_out[{chain}]",
        "hclk_flops": sum(1 for f in order if f.getName() in hclk_flops),
        "lockups": lockups,
        "flops": [f.getName().replace("\\", "") for f in order],
    })

block.globalConnect(False, False)
odb.write_db(db, str(BUILD_DIR / "3_2_scan.odb"))

# REPORT
lengths = [entry["length"] for entry in report]
spread = (max(lengths) - min(lengths)) / max(lengths)
(BUILD_DIR / "reports" / "3_scan_chains.json").write_text(json.dumps(report, indent=1))
lines = [f"{'chain':>5} {'length':>6} {'hclk':>5} {'lockup':>6}  scan-in        scan-out       first flop -> last flop"]
for entry in report:
    lines.append(f"{entry['chain']:>5} {entry['length']:>6} {entry['hclk_flops']:>5} {len(entry['lockups']):>6}  "
                 f"{entry['scan_in']:<14} {entry['scan_out']:<14} {entry['flops'][0]} -> {entry['flops'][-1]}")
lines.append(f"flops on chains {sum(lengths)}, lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}%")
text = "\n".join(lines) + "\n"
(BUILD_DIR / "reports" / "3_scan_chains.txt").write_text(text)
print(text)
if spread > 0.05:
    sys.exit("scan stitch: chains differ by more than 5%")
