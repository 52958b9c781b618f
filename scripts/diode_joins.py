import os
import re
import sys
import traceback

import odb

level = os.environ["LEVEL"]
database_path = os.environ["DATABASE"]


# openroad -python prints a traceback for sys.exit
def finish(status):
    sys.stdout.flush()
    os._exit(status)


def fail(message):
    print(f"diode joins FAIL ({level}): {message}")
    finish(1)


def stopped(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    fail(f"stopped on {kind.__name__}: {error}")


sys.excepthook = stopped

if not os.path.isfile(database_path):
    fail(f"no database {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock() if database.getChip() else None
if block is None or block.getName() != level:
    fail(f"{database_path} does not hold {level}")
tech = database.getTech()
top_level = max(layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING")


def layer_name(routing_level):
    return tech.findRoutingLayer(routing_level).getName()


def diode_name(prefix, text):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9_]", "_", text)


# Metal pieces of a net: (routing level, box, via group). The pieces of one
# via share a group and join each other only where both layers are allowed.
def wire_pieces(net):
    wire = net.getWire()
    if wire is None:
        return None
    pieces = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                if via is None:
                    raise ValueError(f"via without a definition at {shape.point.x()}, {shape.point.y()}")
                x, y = shape.point.x(), shape.point.y()
                group = len(pieces)
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "ROUTING":
                        pieces.append((layer.getRoutingLevel(),
                                       (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), group))
            elif item.getTechLayer() is not None:
                pieces.append((item.getTechLayer().getRoutingLevel(),
                               (item.xMin(), item.yMin(), item.xMax(), item.yMax()), None))
            else:
                raise ValueError("shape without a layer")
    return pieces


def pin_pieces(iterm):
    return [(layer.getRoutingLevel(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), None)
            for layer, rect in iterm.getGeometries() if layer.getType() == "ROUTING"]


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# Pieces on the allowed layers reached from the start pieces, through metal
# that touches on one layer and through vias whose layers are both allowed.
def reached(pieces, start, target, limit):
    allowed = [index for index, piece in enumerate(pieces) if piece[0] <= limit]
    by_level = {}
    for index in allowed:
        by_level.setdefault(pieces[index][0], []).append(index)
    groups = {}
    for index in allowed:
        if pieces[index][2] is not None:
            groups.setdefault(pieces[index][2], []).append(index)
    seen = set(index for index in start if pieces[index][0] <= limit)
    front = list(seen)
    while front:
        index = front.pop()
        if index in target:
            return True
        routing_level, box, group = pieces[index]
        neighbours = [other for other in by_level[routing_level] if touch(box, pieces[other][1])]
        if group is not None:
            neighbours += groups[group]
        for other in neighbours:
            if other not in seen:
                seen.add(other)
                front.append(other)
    return False


ports = 0
joined = 0
misses = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if bterm.getIoType() != "INPUT" or bterm.getSigType() in ("POWER", "GROUND"):
        continue
    ports += 1
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        misses.append(f"{name}: on no net")
        continue

    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        misses.append(f"{name}: no pin shape")
        continue
    pin_level = max(box.getTechLayer().getRoutingLevel() for box in boxes)

    diode = block.findInst(diode_name("port_diode", name))
    if diode is None:
        diode = block.findInst(diode_name("trunk_diode", net.getName()))
    if diode is None:
        misses.append(f"{name}: no diode of its own")
        continue
    diode_pin = diode.findITerm("A")
    if diode_pin is None or diode_pin.getNet() is None or diode_pin.getNet().getName() != net.getName():
        misses.append(f"{name}: diode {diode.getName()} is not on the port net {net.getName()}")
        continue

    try:
        pieces = wire_pieces(net)
    except Exception as error:
        misses.append(f"{name}: wire of {net.getName()} unreadable ({error})")
        continue
    if not pieces:
        misses.append(f"{name}: net {net.getName()} has no routed wire")
        continue
    start = set(range(len(pieces), len(pieces) + len(boxes)))
    pieces += [(box.getTechLayer().getRoutingLevel(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)
               for box in boxes]
    diode_shapes = pin_pieces(diode_pin)
    target = set(range(len(pieces), len(pieces) + len(diode_shapes)))
    pieces += diode_shapes
    if not target:
        misses.append(f"{name}: diode {diode.getName()} has no pin shape")
        continue
    # other pins of the net are metal too, and a wire may pass through one
    for iterm in net.getITerms():
        if iterm.getInst().getName() != diode.getName():
            pieces += pin_pieces(iterm)

    if reached(pieces, start, target, pin_level):
        joined += 1
        continue
    join_level = next((limit for limit in range(pin_level + 1, top_level + 1)
                       if reached(pieces, start, target, limit)), None)
    if join_level is None:
        misses.append(f"{name}: pin on {layer_name(pin_level)}, diode {diode.getName()} not reached on any layer")
    else:
        misses.append(f"{name}: pin on {layer_name(pin_level)}, diode {diode.getName()} joins on {layer_name(join_level)}")

for miss in misses:
    print(f"  {miss}")
verdict = "FAIL" if misses or not ports else "PASS"
print(f"diode joins {verdict} ({level}): {joined} of {ports} input ports have their diode joined on the pin's layer "
      f"or below, {len(misses)} not, from {database_path}")
finish(1 if verdict == "FAIL" else 0)
