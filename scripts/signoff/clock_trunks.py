# ==============================================================================
# clock_trunks.py : root clock trunk width and spacing at the top
# ==============================================================================

import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import techlef

PARTITIONS = ["u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3"]
RATIO = 2.0
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")

failures = 0


def fail(message):
    print(f"FAIL clock_trunks: {message}")
    sys.exit(1)


def miss(message):
    global failures
    print(f"FAIL clock_trunks: {message}")
    failures += 1


def driver_of(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def wire_shapes(wire):
    """Every shape of a routed wire, as (layer name, is via, box)."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            found.append((item.layer.getName(), shape.isVia(),
                          (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return found


def pieces_of(wire):
    """Routed shapes as (layers joined, box); a via joins its two metals."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            via = shape.getTechVia() if shape.isVia() else None
            if shape.isVia() and via is None and shape.getVia() is not None:
                via = shape.getVia()
            if via is not None:
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {item.layer.getName()}
            found.append((layers, box))
    return found


def unjoined_pins(net):
    """Pins of the net that its routed shapes do not join to the driver."""
    pieces = pieces_of(net.getWire())
    owner = list(range(len(pieces)))
    pins = []
    for pin in net.getITerms():
        first = len(pieces)
        for layer, box in pin.getGeometries():
            pieces.append(({layer.getName()}, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            owner.append(first)
        if len(pieces) > first:
            pins.append((pin, first))

    def root(index):
        while owner[index] != index:
            owner[index] = owner[owner[index]]
            index = owner[index]
        return index

    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            if pieces[first][0] & pieces[second][0] and gap(pieces[first][1], pieces[second][1]) == 0:
                owner[root(first)] = root(second)
    driver = next((index for pin, index in pins if pin.isOutputSignal()), None)
    if driver is None:
        return [pin for pin, _ in pins]
    return [pin for pin, index in pins if root(index) != root(driver)]


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return math.hypot(dx, dy)


def overlaps(box, area):
    return box[0] <= area[2] and area[0] <= box[2] and box[1] <= area[3] and area[1] <= box[3]


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

database_path = os.environ.get("TOP_ODB") or "build/flow/vsc_top/results/ihp-sg13g2/vsc_top/base/6_final.odb"
tech_lef = os.environ.get("TECH_LEF", techlef.default_path())
if not os.path.isfile(database_path):
    fail(f"database {database_path} is missing")
try:
    rules = techlef.read_layers(tech_lef)
except (OSError, ValueError) as error:
    fail(f"technology LEF: {error}")
print(f"clock_trunks: layout {database_path}, rules from {tech_lef}")

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
if block.getName() != "vsc_top":
    fail(f"{database_path} holds {block.getName()}, not vsc_top")
units = block.getDbUnitsPerMicron()

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------
# Each partition clock pin is traced back through repeaters to the clock gate
# that drives it, which must be one of the root gates in u_clkrst.

trunks = {}
for name in PARTITIONS:
    inst = block.findInst(name)
    if inst is None or inst.findITerm("clk") is None:
        fail(f"partition {name} or its clk pin is missing")
    net = inst.findITerm("clk").getNet()
    nets = []
    gate = None
    while net is not None and len(nets) < 64:
        nets.append(net)
        driver = driver_of(net)
        if driver is None:
            break
        master = driver.getInst().getMaster().getName()
        if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            gate = driver.getInst()
            break
        if not master.startswith(REPEATERS):
            break
        inputs = [pin for pin in driver.getInst().getITerms() if pin.isInputSignal() and pin.getNet()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    if gate is None or not gate.getName().startswith("u_clkrst"):
        fail(f"{name}/clk is not driven through repeaters by a root clock gate of u_clkrst")
    trunks[name] = (gate, nets)
    print(f"clock_trunks: {name} from {gate.getName()} over {len(nets)} nets")

gates = {gate.getName() for gate, _ in trunks.values()}
if len(gates) != len(PARTITIONS):
    miss(f"the partitions share root gates: {sorted(gates)}")

# ------------------------------------------------------------------------------
# Neighbours
# ------------------------------------------------------------------------------
# Other nets' wires, supply wires and macro pins within reach of a trunk count.
# Cell and macro obstructions do not.

trunk_nets = {net.getName() for _, nets in trunks.values() for net in nets}
trunk_shapes = {}
for name, (gate, nets) in trunks.items():
    for net in nets:
        wire = net.getWire()
        if wire is None:
            miss(f"{name}: trunk net {net.getName()} is not routed")
            continue
        trunk_shapes[net.getName()] = (name, wire_shapes(wire))
if not trunk_shapes:
    fail("no trunk net is routed")

# Each trunk net must join its driver to every load by the shapes drawn.
for name, (gate, nets) in trunks.items():
    for net in nets:
        if net.getWire() is None:
            continue
        loose = unjoined_pins(net)
        if loose:
            names = ", ".join(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin in loose)
            miss(f"{name}: trunk net {net.getName()} is open, its shapes do not join the driver to {names}")

reach = int(max(RATIO * layer.get("spacing", 0) for layer in rules.values()) * units) + 1
area = None
for _, shapes in trunk_shapes.values():
    for _, _, box in shapes:
        area = box if area is None else (min(area[0], box[0]), min(area[1], box[1]), max(area[2], box[2]), max(area[3], box[3]))
area = (area[0] - reach, area[1] - reach, area[2] + reach, area[3] + reach)

# A routed net is decoded only where its pins, widened by a generous detour,
# come near the trunks.
detour = 100 * units
neighbours = {}
for net in block.getNets():
    if net.getName() in trunk_nets:
        continue
    wire = net.getWire()
    if wire is not None:
        bounds = net.getTermBBox()
        bounds = (bounds.xMin() - detour, bounds.yMin() - detour, bounds.xMax() + detour, bounds.yMax() + detour)
        if overlaps(bounds, area):
            for layer, _, box in wire_shapes(wire):
                if overlaps(box, area):
                    neighbours.setdefault(layer, []).append((net.getName(), box))
    for special in net.getSWires():
        for box in special.getWires():
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if not box.isVia() and overlaps(corners, area):
                neighbours.setdefault(box.getTechLayer().getName(), []).append((net.getName(), corners))
    for pin in net.getITerms():
        if pin.getInst().getMaster().isBlock():
            for layer, box in pin.getGeometries():
                corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if overlaps(corners, area):
                    neighbours.setdefault(layer.getName(), []).append((net.getName(), corners))

# ------------------------------------------------------------------------------
# Width and spacing
# ------------------------------------------------------------------------------
# Metal1 holds only the pin access at the gate and is reported, not judged.

for net_name, (partition, shapes) in sorted(trunk_shapes.items()):
    segments = [(layer, box) for layer, is_via, box in shapes if not is_via and layer != "Metal1"]
    access = sum(1 for layer, is_via, _ in shapes if not is_via and layer == "Metal1")
    if not segments:
        miss(f"{partition}: trunk net {net_name} has no routed segment above Metal1")
        continue
    narrow, close = [], []
    least_width, least_gap = None, None
    for layer, box in segments:
        if layer not in rules or "width" not in rules[layer] or "spacing" not in rules[layer]:
            fail(f"the technology LEF gives {layer} no width or spacing")
        width = min(box[2] - box[0], box[3] - box[1]) / units
        ratio = width / rules[layer]["width"]
        least_width = ratio if least_width is None else min(least_width, ratio)
        if ratio < RATIO - 1e-6:
            narrow.append(f"{layer} {width:.3f} um at ({box[0] / units:.2f}, {box[1] / units:.2f})")
        for other, neighbour in neighbours.get(layer, []):
            distance = gap(box, neighbour) / units
            ratio = distance / rules[layer]["spacing"]
            if ratio > 2 * RATIO:
                continue
            least_gap = ratio if least_gap is None else min(least_gap, ratio)
            if ratio < RATIO - 1e-6:
                close.append(f"{layer} {distance:.3f} um to {other} at ({box[0] / units:.2f}, {box[1] / units:.2f})")
    layers = sorted({layer for layer, _ in segments})
    line = (f"{partition} {net_name}: {len(segments)} segments on {', '.join(layers)}, "
            f"width at least {least_width:.2f} x minimum, "
            + (f"no neighbour within {RATIO:g} x spacing" if least_gap is None else f"spacing at least {least_gap:.2f} x minimum")
            + f", {access} Metal1 access shapes")
    if narrow:
        miss(f"{line}; {len(narrow)} segments narrower than {RATIO:g} x minimum, such as {narrow[0]}")
    if close:
        miss(f"{line}; {len(close)} spacings under {RATIO:g} x minimum, such as {close[0]}")
    if not narrow and not close:
        print(f"pass clock_trunks: {line}")

if failures:
    sys.exit(1)
print("clock_trunks: every trunk is joined from its root gate to its pin, with double width and double spacing")
