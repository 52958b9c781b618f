import argparse
import heapq
import math
import re
import sys
from collections import defaultdict

import odb


class Underived(Exception):
    pass


# pin, wire and via shapes of one net
class Shape:
    def __init__(self, kind, contacts, owner=None, cuts=()):
        self.kind = kind
        self.contacts = contacts
        self.owner = owner
        self.cuts = cuts
        self.level = max(level for level, _ in contacts)


def rect_tuple(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def net_shapes(net, bterm):
    shapes = []
    for pin in bterm.getBPins():
        contacts = [(box.getTechLayer().getRoutingLevel(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    for box in pin.getBoxes()]
        shapes.append(Shape("port", contacts))

    for iterm in net.getITerms():
        contacts = [(layer.getRoutingLevel(), rect_tuple(rect)) for layer, rect in iterm.getGeometries()
                    if layer.getRoutingLevel() > 0]
        if not contacts:
            raise Underived(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no pin shape on a routing layer")
        shapes.append(Shape("iterm", contacts, iterm))

    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                layer = shape.getTechLayer()
                shapes.append(Shape("wire", [(layer.getRoutingLevel(), rect_tuple(shape.getBox()))]))
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            contacts, cuts = [], []
            for box in via.getBoxes():
                rect = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                layer = box.getTechLayer()
                if layer == bottom or layer == top:
                    contacts.append((layer.getRoutingLevel(), rect))
                else:
                    cuts.append((layer, rect))
            shapes.append(Shape("via", contacts, cuts=cuts))
    return shapes


def neighbours(shapes):
    bins = defaultdict(list)
    size = 20000
    for index, shape in enumerate(shapes):
        for level, rect in shape.contacts:
            for column in range(rect[0] // size, rect[2] // size + 1):
                for row in range(rect[1] // size, rect[3] // size + 1):
                    bins[level, column, row].append((index, rect))
    links = defaultdict(set)
    for members in bins.values():
        for first in range(len(members)):
            for second in range(first + 1, len(members)):
                (one, one_rect), (other, other_rect) = members[first], members[second]
                if one != other and touches(one_rect, other_rect):
                    links[one].add((other, one_rect, other_rect))
                    links[other].add((one, other_rect, one_rect))
    return links


# Each shape gets the lowest layer through which it is joined to the port,
# the highest layer on the best path from the port's own shapes.
def join_levels(shapes, links):
    joined = [math.inf] * len(shapes)
    queue = []
    for index, shape in enumerate(shapes):
        if shape.kind == "port":
            joined[index] = shape.level
            heapq.heappush(queue, (shape.level, index))
    while queue:
        level, index = heapq.heappop(queue)
        if level > joined[index]:
            continue
        for other, _, _ in links[index]:
            reached = max(level, shapes[other].level)
            if reached < joined[other]:
                joined[other] = reached
                heapq.heappush(queue, (reached, other))
    return joined


def layered(entries):
    values = []
    for value, layer in entries:
        values.append((layer.getRoutingLevel() if layer is not None else 0, value))
    values.sort()
    steps, before = [], 0.0
    for level, value in values:
        steps.append((level, value - before))
        before = value
    return steps


def port_figures(block, tech, bterm):
    net = bterm.getNet()
    name = bterm.getName()
    if net is None:
        raise Underived(f"port {name} has no net")
    shapes = net_shapes(net, bterm)
    links = neighbours(shapes)
    joined = join_levels(shapes, links)
    pin_level = min(shape.level for shape in shapes if shape.kind == "port")

    gate = defaultdict(float)
    diffusion = defaultdict(float)
    for index, shape in enumerate(shapes):
        if shape.kind != "iterm":
            continue
        iterm = shape.owner
        mterm = iterm.getMTerm()
        where = f"{iterm.getInst().getName()}/{mterm.getName()}"
        if joined[index] == math.inf:
            raise Underived(f"{where} on the net of port {name} is not reached by the port's wire")
        gates = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
        diffusions = mterm.getDiffArea()
        if not gates and not diffusions:
            raise Underived(f"{where} on the net of port {name} has no antenna data in its master's LEF")
        for level, value in layered(gates):
            gate[max(level, joined[index])] += value
        for level, value in layered(diffusions):
            diffusion[max(level, joined[index])] += value

    # Metal and cuts count on a layer only where they are joined to the port
    # through that layer or below, as on the wafer when the layer is made.
    metal = defaultdict(list)
    cut = defaultdict(float)
    for index, shape in enumerate(shapes):
        if shape.kind == "wire" and joined[index] == shape.level:
            metal[shape.level].append(shape.contacts[0][1])
        elif shape.kind == "via" and joined[index] < math.inf:
            bottom = min(level for level, _ in shape.contacts)
            below = [joined[other] for other, own, _ in links[index]
                     if any(level == bottom and rect == own for level, rect in shape.contacts)]
            if below and min(below) <= bottom:
                for level, rect in shape.contacts:
                    if level == bottom:
                        metal[level].append(rect)
                for layer, rect in shape.cuts:
                    cut[layer.getName()] += (rect[2] - rect[0]) * (rect[3] - rect[1])
            if joined[index] == shape.level:
                metal[shape.level].extend(rect for level, rect in shape.contacts if level == shape.level)

    # An input states only the diodes that join it on the pin's own layer.
    # OpenROAD takes the largest diffusion figure of a pin whatever its
    # layer, so a diode joined higher up would be counted for a wire into
    # the pin on its own layer, which it does not protect on the wafer.
    direction = bterm.getIoType()
    if direction == "INPUT":
        diffusion = {level: area for level, area in diffusion.items() if level == pin_level}
    if direction == "INPUT" and not gate:
        raise Underived(f"input {name} reaches no gate")
    if direction == "OUTPUT" and not diffusion:
        raise Underived(f"output {name} reaches no driver")
    if direction not in ("INPUT", "OUTPUT"):
        raise Underived(f"port {name} has direction {direction}")

    units = block.getDbUnitsPerMicron() ** 2
    routing = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    levels = sorted(set(metal) | {pin_level})
    return {
        "metal": [(routing[level], union_area(metal[level]) / units) for level in levels],
        "cut": [(layer, area / units) for layer, area in sorted(cut.items())],
        "diffusion": cumulative(diffusion, routing),
        "gate": cumulative(gate, routing),
        "pin": routing[pin_level],
    }


def cumulative(areas, routing):
    total, steps = 0.0, []
    for level in sorted(areas):
        total += areas[level]
        steps.append((routing[max(level, 1)], total))
    return steps


def statements(figures):
    lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;" for layer, area in figures["metal"]]
    lines += [f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer} ;" for layer, area in figures["cut"]]
    lines += [f"    ANTENNADIFFAREA {area:.4f} LAYER {layer} ;" for layer, area in figures["diffusion"]]
    if figures["gate"]:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines += [f"      ANTENNAGATEAREA {area:.4f} LAYER {layer} ;" for layer, area in figures["gate"]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--report", help="one line a signal pin with its figures")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    tech = database.getTech()
    design = block.getName()

    with open(arguments.lef) as source:
        text = source.read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n.*?^END {re.escape(design)}$", text, re.S | re.M)
    if not macro:
        print(f"lef_antenna: {arguments.lef} has no MACRO {design}")
        return 1
    if re.search(r"^\s*ANTENNA", macro.group(0), re.M):
        print(f"lef_antenna: {arguments.lef} already carries antenna statements")
        return 1

    failures, report, count = [], [], 0

    def annotate(match):
        nonlocal count
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            return match.group(0)
        bterm = block.findBTerm(name)
        if bterm is None:
            failures.append(f"pin {name} is not a port of {design}")
            return match.group(0)
        try:
            figures = port_figures(block, tech, bterm)
        except Underived as error:
            failures.append(str(error))
            return match.group(0)
        lines = statements(figures)
        count += len(lines)
        report.append(" ".join([name, bterm.getIoType().lower(), figures["pin"]]
                               + [f"gate {area:.4f}@{layer}" for layer, area in figures["gate"]]
                               + [f"diff {area:.4f}@{layer}" for layer, area in figures["diffusion"]]
                               + [f"metal {area:.4f}@{layer}" for layer, area in figures["metal"]]
                               + [f"cut {area:.4f}@{layer}" for layer, area in figures["cut"]]))
        port = re.search(r"^    PORT\b", body, re.M)
        if not port:
            failures.append(f"pin {name} has no PORT")
            return match.group(0)
        body = body[:port.start()] + "\n".join(lines) + "\n" + body[port.start():]
        return f"  PIN {name}\n{body}  END {name}\n"

    annotated = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", annotate, macro.group(0), flags=re.S | re.M)
    for failure in failures:
        print(f"lef_antenna: {failure}")
    if failures:
        print(f"lef_antenna FAIL ({design}): {len(failures)} pins without antenna figures")
        return 1

    header = f"# antenna statements written by scripts/lef_antenna.py from {arguments.database}\n"
    with open(arguments.output, "w") as target:
        target.write(header + text[:macro.start()] + annotated + text[macro.end():])
    if arguments.report:
        with open(arguments.report, "w") as target:
            target.write("\n".join(report) + "\n")
    print(f"lef_antenna ({design}): {len(report)} signal pins, {count} antenna statements into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
