import math
import os
import re
import sys
import traceback

import klayout.db  # the report values' shapes need it
import klayout.rdb as rdb
import odb

level = os.environ["LEVEL"]
report_path = os.environ["REPORT"]
database_path = os.environ["DATABASE"]
partition_path = os.environ.get("PARTITION_DATABASE", "")
partition = "rake_branch"

limit_ratio = 200.0
allowance = 220.0
diode_master = "sg13g2_antennanp"

metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
metal_ratio = dict(zip(metals, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
via_ratio = dict(zip(vias, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))

ratio_tag = {}
for metal in metals:
    ratio_tag[f"Ant.b_{metal}"] = (metal, metal_ratio[metal])
for via in vias:
    ratio_tag[f"Ant.d_{via}"] = (via, via_ratio[via])
expected = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + list(ratio_tag)
expected += [f"Ant.e_{metal}" for metal in metals] + [f"Ant.f_{via}" for via in vias]


# openroad -python prints a traceback for sys.exit
def finish(status):
    sys.stdout.flush()
    os._exit(status)


def fail(message):
    print(f"antenna strict FAIL ({level}): {message}")
    finish(1)


def stopped(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    fail(f"stopped on {kind.__name__}: {error}")


sys.excepthook = stopped

# report database
if not os.path.isfile(report_path):
    fail(f"no report {report_path}")
with open(report_path) as stream:
    raw_items = len(re.findall(r"<item>", stream.read()))
report = rdb.ReportDatabase("")
try:
    report.load(report_path)
except Exception as error:
    fail(f"{report_path} could not be read: {error}")
if report.top_cell_name != level:
    fail(f"{report_path} is a report on {report.top_cell_name!r}, not {level}")

categories = {}
for category in report.each_category():
    categories[category.rdb_id()] = category.name()
missing = [name for name in expected if name not in categories.values()]
if missing:
    fail(f"{report_path} lacks the categories {', '.join(missing)}")

cells = {cell.rdb_id(): cell for cell in report.each_cell()}


def value_box(item):
    for value in item.each_value():
        if value.is_polygon():
            return value.polygon().bbox()
        if value.is_box():
            return value.box()
    return None


def tagged(item, tag):
    for value in item.each_value():
        if value.tag_id and report.tag_name(value.tag_id) == tag and value.is_float():
            return value.float()
    return None


# Every item is a gate on one layer, so a gate over the limit comes once for
# each layer from the one where it first passes 200 up to TopMetal2.
gates = {}
others = []
read = 0
for item in report.each_item():
    read += 1
    name = categories.get(item.category_id())
    cell = cells.get(item.cell_id())
    box = value_box(item)
    if name is None or cell is None or box is None:
        fail(f"item {read} of {report_path} has no category, cell or shape")
    if name not in ratio_tag:
        others.append((name, cell.name(), box))
        continue
    layer, tag = ratio_tag[name]
    ratio = tagged(item, tag)
    if ratio is None:
        fail(f"item {read} of {report_path} ({name}) carries no {tag}")
    family = "via" if layer in vias else "metal"
    key = (family, cell.name(), box.left, box.bottom, box.right, box.top)
    gate = gates.setdefault(key, {"family": family, "cell": cell.name(), "box": box, "layers": {}})
    gate["layers"][layer] = ratio
if read != raw_items or read != report.num_items():
    fail(f"{read} items read of {raw_items} in {report_path}")


# gate to cell pin by location in the final databases
def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


class Index:
    bucket = 20000

    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.grid = {}
        for inst in block.getInsts():
            if not any(iterm.isInputSignal() for iterm in inst.getITerms()):
                continue
            box = inst.getBBox()
            for column in range(box.xMin() // self.bucket, box.xMax() // self.bucket + 1):
                for row in range(box.yMin() // self.bucket, box.yMax() // self.bucket + 1):
                    self.grid.setdefault((column, row), []).append(inst)

    def at(self, x, y):
        found = None
        for inst in self.grid.get((x // self.bucket, y // self.bucket), []):
            box = inst.getBBox()
            if box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax():
                if found is None or box.area() < found.getBBox().area():
                    found = inst
        return found


def distance(x, y, rect):
    dx = max(rect.xMin() - x, 0, x - rect.xMax())
    dy = max(rect.yMin() - y, 0, y - rect.yMax())
    return dx + dy


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def pin_boxes(iterm):
    return [(layer.getRoutingLevel(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            for layer, rect in iterm.getGeometries() if layer.getType() == "ROUTING"]


def gate_area(iterm):
    model = iterm.getMTerm().getDefaultAntennaModel()
    return sum(area for area, _ in model.getGateArea()) if model else 0.0


# Metal area and gate area that a pin reaches through the layers up to
# limit, and whether a driver or a diode is reached on the way, which the
# deck would count from that layer on.
def reach(iterm, limit):
    net = iterm.getNet()
    wire = net.getWire() if net else None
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
                x, y = shape.point.x(), shape.point.y()
                group = len(pieces)
                for box in via.getBoxes():
                    if box.getTechLayer().getType() == "ROUTING":
                        pieces.append((box.getTechLayer().getRoutingLevel(),
                                       (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), group, None))
            else:
                pieces.append((item.getTechLayer().getRoutingLevel(),
                               (item.xMin(), item.yMin(), item.xMax(), item.yMax()), None, "wire"))
    for other in net.getITerms():
        pieces += [(routing_level, box, None, other) for routing_level, box in pin_boxes(other)]

    allowed = [index for index, piece in enumerate(pieces) if piece[0] <= limit]
    seen = set(index for index in allowed if pieces[index][3] is not None and pieces[index][3] != "wire"
               and pieces[index][3].getId() == iterm.getId())
    front = list(seen)
    while front:
        index = front.pop()
        routing_level, box, group, _ = pieces[index]
        for other in allowed:
            if other in seen:
                continue
            if (pieces[other][0] == routing_level and touch(box, pieces[other][1])) or \
                    (group is not None and pieces[other][2] == group):
                seen.add(other)
                front.append(other)
    metal = 0.0
    pins = {}
    for index in seen:
        _, box, _, owner = pieces[index]
        if owner == "wire":
            metal += (box[2] - box[0]) * (box[3] - box[1])
        elif owner is not None:
            pins[owner.getId()] = owner
    protected = any(pin.isOutputSignal() or pin.getInst().getMaster().getName() == diode_master for pin in pins.values())
    gates = sum(gate_area(pin) for pin in pins.values() if pin.isInputSignal())
    return metal, gates, protected


# metal inside macros joined to their pins, from the LEF
partial_metal = {}
for lef in os.environ.get("LEFS", "").split():
    macro = pin = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["ANTENNAPARTIALMETALAREA"] and macro and pin:
                partial_metal.setdefault((macro, pin), []).append((float(words[1]), words[3]))


# The report names no net. A cell with one input pin is settled by location.
# Otherwise a pin whose wire reaches a driver or a diode up to the first
# layer over the limit is ruled out, and each other pin gets a ratio from
# its wire, the metal that the LEF gives inside the cell and the gate areas
# that it reaches. Of the pins within a fifth of the report's ratio, the one
# nearest to the gate is taken; a macro's gates can lie well inside it.
def choose_pin(inst, x, y, gate):
    pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if len(pins) <= 1:
        return (pins[0], "") if pins else (None, "")
    limit = metals.index(gate["first"]) + 1 if gate["first"] in metals else len(metals)
    allowed = metals[:limit]
    actual = gate["layers"][gate["first"]]
    dbu = inst.getBlock().getDbUnitsPerMicron()
    scored = []
    for iterm in pins:
        found = reach(iterm, limit)
        if found is None:
            continue
        metal, gates, protected = found
        if protected or gates <= 0:
            continue
        inside = sum(area for area, layer in partial_metal.get((inst.getMaster().getName(), iterm.getMTerm().getName()), [])
                     if layer in allowed)
        estimate = (metal / dbu / dbu + inside) / gates
        gap = min(distance(x, y, rect) for _, rect in iterm.getGeometries())
        scored.append((abs(math.log(estimate / actual)) if estimate > 0 else float("inf"), gap, estimate, iterm))
    close = sorted((entry for entry in scored if entry[0] < math.log(1.2)), key=lambda entry: entry[1])
    if close:
        return close[0][3], f", wire ratio {close[0][2]:.1f}"
    if scored:
        best = min(scored, key=lambda entry: entry[0])
        return best[3], f", pin uncertain (wire ratio {best[2]:.1f})"
    return min(pins, key=lambda iterm: min(distance(x, y, rect) for _, rect in iterm.getGeometries())), \
        ", pin by location only"


indexes = {}


def index(name):
    if name not in indexes:
        path = database_path if name == level else partition_path
        block = load(path)
        if block.getName() != name:
            fail(f"{path} holds {block.getName()}, not {name}")
        indexes[name] = Index(block)
    return indexes[name]


def describe(name, x, y, gate, prefix=""):
    where = index(name)
    point = (round(x * where.dbu), round(y * where.dbu))
    inst = where.at(*point)
    if inst is None:
        return f"{prefix}no cell under the gate", None
    master = inst.getMaster()
    if master.getName() == partition and name != partition:
        transform = inst.getTransform()
        transform.invert()
        inner = odb.Point(*point)
        transform.apply(inner)
        dbu = index(partition).dbu
        text, net = describe(partition, inner.x() / dbu, inner.y() / dbu, gate, f"{inst.getName()}/")
        if net is not None and net.getBTerms():
            port = net.getBTerms()[0].getName()
            outer = inst.findITerm(port).getNet()
            text += f", top net {outer.getName() if outer else 'none'}"
        return text, net
    iterm, note = choose_pin(inst, *point, gate)
    if iterm is None:
        return f"{prefix}{inst.getName()} ({master.getName()}) without an input pin", None
    net = iterm.getNet()
    net_name = net.getName() if net else "no net"
    return f"{prefix}{inst.getName()}/{iterm.getMTerm().getName()} on net {prefix}{net_name}{note}", net


findings = {}
for gate in gates.values():
    box = gate["box"]
    x, y = box.center().x, box.center().y
    layers = gate["layers"]
    first = min(layers, key=lambda layer: (metals + vias).index(layer))
    gate["first"] = first
    if gate["cell"] == level:
        text, _ = describe(level, x, y, gate)
    elif gate["cell"] == partition and partition_path:
        text, _ = describe(partition, x, y, gate, "u_branch*/")
        text += " (every copy)"
    else:
        text = f"inside {gate['cell']}"
    finding = findings.setdefault((gate["family"], text), {"ratio": 0.0, "first": first, "at": (x, y)})
    finding["ratio"] = max(finding["ratio"], max(layers.values()))
    if (metals + vias).index(first) < (metals + vias).index(finding["first"]):
        finding["first"] = first

# The allowance covers the cumulative metal ratio only: a via ratio or any
# other rule fails at its limit.
failed = []
for (family, text), finding in sorted(findings.items(), key=lambda entry: -entry[1]["ratio"]):
    x, y = finding["at"]
    print(f"  {family} ratio {finding['ratio']:.1f} from {finding['first']}, {text}, gate at ({x:.2f}, {y:.2f})")
    if family == "via" or finding["ratio"] > allowance:
        failed.append(text)
for name, cell, box in others:
    print(f"  {name} in {cell} at ({box.center().x:.2f}, {box.center().y:.2f})")
    failed.append(name)

metal = [finding["ratio"] for (family, _), finding in findings.items() if family == "metal"]
verdict = "FAIL" if failed else "PASS"
print(f"antenna strict {verdict} ({level}): {len(metal)} gates above the metal ratio of {limit_ratio:.0f}, "
      f"largest {max(metal, default=0.0):.1f}, {len(failed)} over the allowance of {allowance:.0f} or another rule's limit; "
      f"{read} items in {len(categories)} categories of {report_path}")
finish(1 if failed else 0)
