# Routed clock wires by layer
# Run: openroad -python -exit scripts/clock_wires.py DATABASE [EDIT.py]
# Trunk nets run from a clock port down to the last buffer level before the registers, and must be
# routed on M6 and M7, apart from the short wires that reach each pin.
import sys

import odb

database_path = sys.argv[1]
trunk_layers = {"M6", "M7"}
pin_access_um = 1.0


def fail(message):
    print(f"CLOCKWIRES FAIL {message}")
    sys.exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
if block is None:
    fail(f"no block in {database_path}")
if len(sys.argv) > 2:
    exec(open(sys.argv[2]).read())
dbu = block.getDbUnitsPerMicron()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_register_clock(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return True
    return iterm.getMTerm().getName() == "CLK" and master.getName().startswith(("SDFH", "DFF"))


# Walk each clock tree from its port through buffers, inverters and clock gates
trunk = []
leaves = []
for port in ("clk", "reg_clk"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no net on port {port}")
    pending = [bterm.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        registers = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_register_clock(iterm):
                registers += 1
                continue
            name = iterm.getInst().getMaster().getName()
            if name.startswith(("BUF", "INV", "ICG")):
                output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    pending.append(output[0].getNet())
        (leaves if registers else trunk).append(net)

# Measure routed length per layer
def layer_lengths(net):
    lengths = {}
    wire = net.getWire()
    if wire is None:
        return None
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = shape.layer.getName()
            length = max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / dbu
            lengths[layer] = lengths.get(layer, 0.0) + length
    return lengths


totals = {"trunk": {}, "leaf": {}}
unrouted = []
offenders = []
for kind, nets in (("trunk", trunk), ("leaf", leaves)):
    for net in nets:
        lengths = layer_lengths(net)
        if lengths is None:
            unrouted.append(net.getName())
            continue
        for layer, length in lengths.items():
            totals[kind][layer] = totals[kind].get(layer, 0.0) + length
        if kind == "trunk":
            low = sum(length for layer, length in lengths.items() if layer not in trunk_layers)
            allowance = pin_access_um * (len(list(net.getITerms())) + len(list(net.getBTerms())))
            if low > allowance:
                offenders.append((net.getName(), low, allowance))

layers = sorted({layer for kind in totals for layer in totals[kind]}, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
print(f"clock_wires: {len(trunk)} trunk nets, {len(leaves)} leaf nets")
print("clock_wires: layer   trunk (um)   leaf (um)")
for layer in layers:
    print(f"clock_wires: {layer:5s} {totals['trunk'].get(layer, 0.0):12.1f} {totals['leaf'].get(layer, 0.0):11.1f}")
for name, low, allowance in sorted(offenders, key=lambda item: -item[1])[:20]:
    print(f"clock_wires: trunk {name}: {low:.1f} um below M6, pin access allows {allowance:.1f}")
if unrouted:
    fail(f"{len(unrouted)} clock nets have no routing, {unrouted[:5]}")
if not trunk:
    fail("no trunk nets found")
if offenders:
    fail(f"{len(offenders)} trunk nets below M6 beyond pin access")
print(f"CLOCKWIRES PASS {len(trunk)} trunk nets on M6 and M7 beyond pin access")
