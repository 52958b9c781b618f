import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

import handoff_timing

DIRECTIONS = ("input", "output", "inout")
ANTENNA_ROUNDING = 0.0002


class Refused(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    return path.read_text()


# abstract
def lef_view(path, level):
    text = read(path)
    macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}$", text, re.S | re.M)
    if not macro:
        raise Refused(f"{path} has no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Refused(f"{path} gives no SIZE for {level}")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    signals, supplies = {}, {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        if not direction or not re.search(r"LAYER\s+\S+\s*;\s*\n\s*(RECT|POLYGON)", pin):
            raise Refused(f"{path}: pin {name} has no direction or no shape on a layer")
        kind = use.group(1).lower() if use else "signal"
        if kind in ("power", "ground"):
            supplies[name] = (direction.group(1).lower(), kind)
        else:
            signals[name] = direction.group(1).lower()
    pins = len(re.findall(r"^  PIN ", body, re.M))
    if pins != len(signals) + len(supplies):
        raise Refused(f"{path}: {pins} PIN statements, {len(signals) + len(supplies)} read")
    antenna = len(re.findall(r"^\s*ANTENNA\w+", body, re.M))
    return {
        "pins": dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M)),
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "signals": signals,
        "supplies": supplies,
        "antenna": antenna,
    }


# gate area of each input pin of the cells, the largest of its statements
def cell_gate_areas(paths):
    cells = {}
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M):
            pins = {}
            for pin, statements in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", statements)
                if not direction:
                    raise Refused(f"{path}: pin {pin} of {name} has no direction")
                areas = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", statements)]
                pins[pin] = (direction.group(1).lower(), max(areas, default=0.0))
            cells[name] = pins
    return cells


# gate area on each port's net, summed over the cell inputs of the netlist
def netlist_gate_areas(path, level, cells):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(level)}\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Refused(f"{path} has no module {level}")
    body = module.group(1)
    net = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    joined = {}

    def root(name):
        while joined.get(name, name) != name:
            name = joined[name]
        return name

    for left, right in re.findall(rf"^\s*assign\s+{net}\s*=\s*{net}\s*;", body, re.M):
        joined[root(left.lstrip("\\"))] = root(right.lstrip("\\"))
    areas = {}
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.S | re.M)
    for master, instance, connections in instances:
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        if master not in cells:
            raise Refused(f"{path}: {instance} is a {master}, which no cell LEF describes")
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s(){}]+)?\s*\)", connections):
            if not value:
                continue
            if value.startswith("{"):
                names = [name.strip() for name in value[1:-1].split(",")]
                bits = [f"{pin}[{bit}]" for bit in range(len(names) - 1, -1, -1)]
            else:
                names, bits = [value], [pin]
            for bit, name in zip(bits, names):
                if not re.fullmatch(net, name):
                    raise Refused(f"{path}: {instance} has {name} on {bit}, which is not a net")
                if bit not in cells[master]:
                    raise Refused(f"{path}: {master} has no pin {bit} in its LEF")
                direction, area = cells[master][bit]
                if direction == "input":
                    key = root(name.lstrip("\\"))
                    areas[key] = areas.get(key, 0.0) + area
    if not instances:
        raise Refused(f"{path}: no instances read in {level}")
    return lambda port: areas.get(root(port), 0.0)


# antenna statements of the abstract against the netlist
def antenna_misses(lef, gate_area):
    misses = []
    for name, direction in lef["signals"].items():
        statements = lef["pins"][name]
        gates = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", statements)]
        diffusions = re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", statements)
        if direction == "input" and not gates:
            misses.append(f"{name}: input without ANTENNAGATEAREA")
        elif direction == "output" and not diffusions:
            misses.append(f"{name}: output without ANTENNADIFFAREA")
        expected = gate_area(name)
        stated = max(gates, default=0.0)
        if abs(stated - expected) > ANTENNA_ROUNDING:
            misses.append(f"{name}: ANTENNAGATEAREA {stated:.4f} in the LEF, {expected:.4f} from the netlist")
    return misses


# timing view
def liberty_view(path, level):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;')
    stack, pins, buses, types, supplies = [], {}, {}, {}, {}
    cells = []
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip()))
            if match.group(1) == "cell":
                cells.append(match.group(2).strip())
        elif match.group(0) == "}":
            if not stack:
                raise Refused(f"{path}: unbalanced braces")
            stack.pop()
        elif stack:
            group, name = stack[-1]
            attribute, value = match.group(3), match.group(4).strip()
            if group == "type" and attribute in ("bit_from", "bit_to"):
                types.setdefault(name, {})[attribute] = int(value)
            elif group == "pg_pin" and attribute == "pg_type":
                supplies[name] = {"primary_power": "power", "primary_ground": "ground"}.get(value, value)
            elif group == "bus" and attribute == "bus_type":
                buses.setdefault(name, {})["type"] = value
            elif attribute == "direction" and group in ("pin", "bus"):
                if value not in DIRECTIONS:
                    raise Refused(f"{path}: {group} {name} has direction {value}")
                if group == "pin":
                    pins[name] = value
                else:
                    buses.setdefault(name, {})["direction"] = value
    if stack:
        raise Refused(f"{path}: unbalanced braces")
    if cells != [level]:
        raise Refused(f"{path} holds cells {cells}, not {level} alone")
    # a bus without pin groups stands for every bit of its type
    for name, bus in buses.items():
        if any(pin.startswith(name + "[") for pin in pins):
            continue
        bits = types.get(bus.get("type"), {})
        if "bit_from" not in bits or "direction" not in bus:
            raise Refused(f"{path}: bus {name} has no bits or no direction")
        low, high = sorted((bits["bit_from"], bits["bit_to"]))
        for bit in range(low, high + 1):
            pins[f"{name}[{bit}]"] = bus["direction"]
    return pins, supplies


# netlist
def verilog_view(path, level):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(level)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Refused(f"{path} has no module {level}")
    listed = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M
    ):
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if set(listed) != declared:
        raise Refused(f"{path}: port list and declarations of {level} differ: {sorted(set(listed) ^ declared)}")
    return ports


# layout outline
def gds_outline(path, layer_map, level):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    outline = None
    for line in read(layer_map).splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "DIEAREA":
            outline = (int(words[2]), int(words[3]))
    if outline is None:
        raise Refused(f"{layer_map} maps no DIEAREA layer")
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise Refused(f"{path} has top cells {tops}, not {level} alone")
    top = layout.cell(level)
    layer = layout.find_layer(*outline)
    if layer is None:
        raise Refused(f"{path} has no outline layer {outline[0]}/{outline[1]}")
    boxes = [shape.dbbox() for shape in top.shapes(layer).each()]
    if len(boxes) != 1:
        raise Refused(f"{path}: {len(boxes)} shapes on the outline layer of {level}, not one")
    return boxes[0], top.dbbox(), layout.dbu


# derates that a view's header prescribes, as the grade line prints them
def header_derates(path):
    header = re.match(r"\s*/\*(.*?)\*/", read(path), re.S)
    numbers = header and re.search(
        r"cell late (\d+\.\d+), cell early (\d+\.\d+), net late (\d+\.\d+), net early (\d+\.\d+)", " ".join(header.group(1).split()))
    if not numbers:
        raise Refused(f"{path} names no derates in its header")
    return numbers.groups()


# each corner's view timed as a macro against the flat netlists, corners side by side
def timing_misses(directory, level, netlist_path, corners, lib_paths, partitions, work):
    sdc = directory / f"{level}_func.sdc"
    netlists = [netlist_path] + [Path(folder) / f"{Path(folder).name}.v" for folder in partitions]
    spefs = [(directory / f"{level}.spef", level)]
    spefs += [(Path(folder) / f"{Path(folder).name}.spef", Path(folder).name) for folder in partitions]

    def corner_result(corner):
        try:
            misses, summary, derates = handoff_timing.compare(
                lib_paths[corner], lib_paths[f"{corner} early"], level, corner, sdc, netlists, spefs, Path(work))
            for view in (corner, f"{corner} early"):
                stated = header_derates(lib_paths[view])
                if tuple(stated) != tuple(derates[1:]):
                    misses.append(f"{view}: the Liberty header names derates {', '.join(stated)}, "
                                  f"the grade {', '.join(derates[1:])}")
            return misses, summary
        except (Refused, handoff_timing.Refused) as error:
            return [f"{corner}: timing comparison refused: {error}"], None

    with ThreadPoolExecutor(max_workers=len(corners)) as pool:
        results = list(pool.map(corner_result, corners))
    misses = [miss for corner_misses, summary in results for miss in corner_misses]
    summaries = [summary for corner_misses, summary in results if summary]
    return misses, summaries


def compare(views):
    misses = []
    names = sorted(set().union(*(view.keys() for view in views.values())))
    for port in names:
        seen = {label: view.get(port) for label, view in views.items()}
        if len(set(seen.values())) > 1:
            where = ", ".join(f"{label} {value or 'missing'}" for label, value in seen.items())
            misses.append(f"{port}: {where}")
    return misses


def check(arguments):
    directory = Path(arguments.directory)
    level = arguments.level
    corners = arguments.corners.split()
    names = [f"{level}.lef", f"{level}.gds", f"{level}.v", f"{level}_power.v"]
    names += [f"{level}_{corner}{early}.lib" for corner in corners for early in ("", "_early")]
    paths = {name: directory / name for name in names}
    for replacement in map(Path, arguments.replace):
        if replacement.name not in paths:
            raise Refused(f"{replacement} stands for none of {', '.join(names)}")
        paths[replacement.name] = replacement
    lef_path, gds_path, netlist_path, power_path = (paths[name] for name in names[:4])
    lib_paths = {f"{corner}{early}": paths[f"{level}_{corner}{early.replace(' ', '_')}.lib"]
                 for corner in corners for early in ("", " early")}

    lef = lef_view(lef_path, level)
    views = {"LEF": lef["signals"], "netlist": verilog_view(netlist_path, level)}
    kinds = {"LEF": {name: kind for name, (direction, kind) in lef["supplies"].items()}}
    for corner, path in lib_paths.items():
        views[f"Liberty {corner}"], kinds[f"Liberty {corner}"] = liberty_view(path, level)
    misses = compare(views)
    misses += [f"supply {miss}" for miss in compare(kinds)]

    power = verilog_view(power_path, level)
    supplies = {port: direction for port, direction in power.items() if port not in views["netlist"]}
    power_signals = {port: direction for port, direction in power.items() if port in views["netlist"]}
    misses += [f"power netlist: {miss}" for miss in compare({"netlist": views["netlist"], "power netlist": power_signals})]
    lef_supplies = {name: direction for name, (direction, kind) in lef["supplies"].items()}
    misses += [f"supply {miss}" for miss in compare({"LEF": lef_supplies, "power netlist": supplies})]
    if not lef["supplies"]:
        misses.append(f"{lef_path} has no POWER or GROUND pin")

    outline, extent, dbu = gds_outline(gds_path, Path(arguments.layer_map), level)
    width, height = lef["size"]
    left, bottom = (-value for value in lef["origin"])
    expected = db.DBox(left, bottom, left + width, bottom + height)
    for label, box in (("outline", outline), ("extent", extent)):
        offsets = (box.left - expected.left, box.bottom - expected.bottom, box.right - expected.right, box.top - expected.top)
        if max(abs(value) for value in offsets) > dbu / 2:
            misses.append(f"GDS {label} {box} differs from the LEF's {expected}")

    cells = cell_gate_areas(map(Path, arguments.cell_lef))
    misses += antenna_misses(lef, netlist_gate_areas(netlist_path, level, cells))

    timing, timing_summaries = timing_misses(directory, level, netlist_path, corners, lib_paths, arguments.partition,
                                             arguments.work)
    misses += [f"timing {miss}" for miss in timing]

    signals = len(views["LEF"])
    inputs = sum(direction == "input" for direction in views["LEF"].values())
    summary = (
        f"{signals} signal ports ({inputs} in, {signals - inputs} out) in LEF, netlist and Liberty "
        f"{', '.join(corners)} with their early views, supplies {', '.join(sorted(lef['supplies']))}, "
        f"SIZE {width:g} x {height:g} um as the GDS outline; {lef['antenna']} antenna statements in the LEF, "
        f"on every signal pin, gate areas as the netlist's"
    )
    return misses, [summary] + [f"timing {line}" for line in timing_summaries]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("level")
    parser.add_argument("--corners", required=True, help="corner names, separated by spaces")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--cell-lef", action="append", required=True, help="a LEF of the cells, SRAMs or partitions that the netlist places")
    parser.add_argument("--replace", action="append", default=[], help="a view that stands for the folder's view of its name")
    parser.add_argument("--partition", action="append", default=[], help="a partition's hand-off folder, read into the flat timing")
    parser.add_argument("--work", required=True, help="a folder for the timing sessions")
    arguments = parser.parse_args()
    try:
        misses, summaries = check(arguments)
    except Refused as error:
        print(f"handoff views FAIL ({arguments.level}): {error}")
        return 1
    for miss in misses:
        print(f"  {miss}")
    if misses:
        print(f"handoff views FAIL ({arguments.level}): {len(misses)} disagreement{'s' if len(misses) > 1 else ''} between LEF, netlists, Liberty, GDS and flat timing")
    else:
        print(f"handoff views PASS ({arguments.level}): {summaries[0]}")
    for line in summaries[1:]:
        print(f"  {line}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
