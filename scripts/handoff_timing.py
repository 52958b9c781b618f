import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

STA = ["sta", "-no_init", "-no_splash", "-exit"]
TIMEOUT = 3600

# A macro slack above the flat one by more than this is optimistic. With
# port drivers the macro gives each pin as one capacitance, where flat the
# driver sees the pin's wire through its resistance. That leaves up to about
# 40 ps at the clock pins of rake_top, whose trunk wires hold 0.19 pF, so the
# drivers' pass allows more.
TOLERANCE = {"ideal": 0.005, "sdc": 0.050}

CHECK = re.compile(r"^(setup|hold)_(rising|falling)$")
CLOCKED = re.compile(r"^(rising|falling)_edge$")
CLOCK_TREE = ("min_clock_tree_path", "max_clock_tree_path")


class Refused(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


# setup, hold and clocked output arcs of a view, as (pin, clock pin, type, rise or fall)
def liberty_arcs(path, cell):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;|\w+\s*\([^()]*\)\s*;')
    stack, arcs, skipped = [], [], 0
    timing = None
    for match in token.finditer(text):
        if match.group(1):
            name = match.group(2).strip().strip('"')
            stack.append((match.group(1), name))
            if match.group(1) == "timing":
                timing = {"tables": set()}
            elif timing is not None:
                timing["tables"].add(match.group(1))
        elif match.group(0) == "}":
            if not stack:
                raise Refused(f"{path}: unbalanced braces")
            group, name = stack.pop()
            if group != "timing":
                continue
            pins = [name for group, name in stack if group == "pin"]
            cells = [name for group, name in stack if group == "cell"]
            if cells != [cell] or len(pins) != 1:
                raise Refused(f"{path}: a timing group outside a pin of cell {cell}")
            kind = timing.get("timing_type", "combinational")
            if kind in CLOCK_TREE:
                skipped += 1
            elif CHECK.match(kind) or CLOCKED.match(kind):
                prefix = "" if CHECK.match(kind) else "cell_"
                suffix = "_constraint" if CHECK.match(kind) else ""
                edges = [edge for edge in ("rise", "fall") if f"{prefix}{edge}{suffix}" in timing["tables"]]
                if "related_pin" not in timing or not edges:
                    raise Refused(f"{path}: the {kind} arc of {pins[0]} has no related_pin or no table")
                arcs += [(pins[0], timing["related_pin"], kind, edge) for edge in edges]
            else:
                raise Refused(f"{path}: {pins[0]} has a {kind} arc, which the timing comparison does not measure")
            timing = None
        elif match.group(3) and timing is not None and len(stack) and stack[-1][0] == "timing":
            timing[match.group(3)] = match.group(4).strip()
    if stack:
        raise Refused(f"{path}: unbalanced braces")
    return arcs, skipped


# a module of the level's ports around one instance of its view
def wrapper(netlist, level):
    if not netlist.is_file():
        raise Refused(f"{netlist} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read_text(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(level)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Refused(f"{netlist} has no module {level}")
    ports = [name.strip() for name in module.group(1).split(",") if name.strip()]
    declarations = re.findall(r"^\s*((?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*[^;]+);", module.group(2), re.M)
    if not ports or not declarations:
        raise Refused(f"{netlist}: no ports read for {level}")
    lines = [f"module {level}_macro ({', '.join(ports)});"]
    lines += [f"  {declaration.strip()};" for declaration in declarations]
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    lines += [f"  {level} block (\n    {connections});", "endmodule", ""]
    inputs = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                inputs += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                inputs.append(name)
    return "\n".join(lines), inputs


def session(model, drive, environment, work, label):
    log = work / f"{label}_{model}_{drive}.log"
    try:
        result = subprocess.run(
            STA + ["scripts/handoff_timing.tcl"],
            env=environment | {"MODEL": model, "DRIVE": drive},
            stdout=subprocess.PIPE,
            stderr=subprocess.STDOUT,
            text=True,
            timeout=TIMEOUT,
        )
    except FileNotFoundError:
        raise Refused(f"{STA[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Refused(f"the {model} session of {label} ({drive}) ran out of {TIMEOUT} s")
    log.write_text(result.stdout)
    if result.returncode:
        tail = " | ".join(result.stdout.strip().splitlines()[-3:])
        raise Refused(f"the {model} session of {label} ({drive}) stopped ({log}): {tail}")
    slacks = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:2] == ["slack", model] and len(words) == 7:
            value = words[6]
            slacks[tuple(words[2:6])] = None if value == "none" else value if value == "clock" else float(value)
    grade = re.search(r"^grade: role (\S+), cell delay late (\S+) early (\S+), net delay late (\S+) early (\S+)$",
                      result.stdout, re.M)
    if not grade:
        raise Refused(f"the {model} session of {label} printed no grade line ({log})")
    return slacks, grade.groups()


def compare(view, early_view, level, corner, sdc, netlists, spefs, work, environment=None):
    """Times the view, with its early view for early paths, as a macro and the netlists flat; returns the
    misses, a summary and the grade's derates."""
    work.mkdir(parents=True, exist_ok=True)
    label = Path(view).stem
    arcs, skipped = liberty_arcs(view, level)
    if not arcs:
        raise Refused(f"{view} has no setup, hold or clocked output arc")
    if liberty_arcs(early_view, level) != (arcs, skipped):
        raise Refused(f"{early_view} holds other arcs than {view}")
    for path in [sdc] + list(netlists) + [spef for spef, module in spefs]:
        if not Path(path).is_file():
            raise Refused(f"{path} is missing")
    text, inputs = wrapper(Path(netlists[0]), level)
    (work / f"{label}_macro.v").write_text(text)
    checked = {arc[0] for arc in arcs if CHECK.match(arc[2])}
    unchecked = [(pin, "-", "none", "-") for pin in inputs if pin not in checked]
    (work / f"{label}.arcs").write_text("".join(" ".join(arc) + "\n" for arc in arcs + unchecked))
    environment = dict(environment or os.environ) | {
        "LEVEL": level,
        "CORNER": corner,
        "SDC": str(sdc),
        "VIEW": str(view),
        "EARLY_VIEW": str(early_view),
        "WRAPPER": str(work / f"{label}_macro.v"),
        "NETLISTS": " ".join(map(str, netlists)),
        "SPEFS": " ".join(f"{spef} {module}" for spef, module in spefs),
        "ARCS": str(work / f"{label}.arcs"),
    }

    # Both at ideal transitions, where write_timing_model's values stand, and
    # with the SDC's port drivers, which give the pins their transitions.
    misses, rows, figures = [], [], []
    for drive, name in (("ideal", "ideal transitions"), ("sdc", "the SDC's drivers")):
        macro, derates = session("macro", drive, environment, work, label)
        flat, flat_derates = session("flat", drive, environment, work, label)
        if derates != flat_derates:
            raise Refused(f"{label}: the macro and flat sessions applied different derates")
        worst = {}
        for pin, related, kind, edge in arcs:
            side = "input" if CHECK.match(kind) else "output"
            for check in (kind.split("_")[0],) if side == "input" else ("setup", "hold"):
                key = (pin, kind, edge, check)
                if key not in macro or key not in flat or macro[key] is None or flat[key] is None:
                    misses.append(f"{corner}, {name}: {pin} {kind} {edge} {check} could not be measured "
                                  f"(macro {macro.get(key, 'not printed')}, flat {flat.get(key, 'not printed')})")
                    continue
                difference = macro[key] - flat[key]
                rows.append(f"{drive:5} {pin:28} {kind:14} {edge:5} {check:6} {macro[key]:10.4f} {flat[key]:10.4f} "
                            f"{difference:+8.4f}")
                if difference > TOLERANCE[drive]:
                    misses.append(f"{corner}, {name}: {pin} {kind} {edge} {check} slack {macro[key]:.4f} ns as a macro, "
                                  f"{flat[key]:.4f} ns flat ({difference * 1000:+.1f} ps)")
                group = (side, check)
                if group not in worst or difference > worst[group][0]:
                    worst[group] = (difference, f"{pin} {edge}")
        figures.append(f"{name}: " + ", ".join(
            f"{side} {check} {worst[(side, check)][0] * 1000:+.1f} ps ({worst[(side, check)][1]})"
            for side in ("input", "output") for check in ("setup", "hold") if (side, check) in worst))
        if drive == "ideal":
            plain = flat
    for pin, related, kind, edge in unchecked:
        key = (pin, kind, edge, "check")
        if key not in plain:
            misses.append(f"{corner}: {pin}, without a check arc, could not be measured flat")
        elif plain[key] not in (None, "clock"):
            misses.append(f"{corner}: {pin} reaches a check flat (slack {plain[key]:.4f} ns) but has no check arc in the view")
    header = f"{'drive':5} {'pin':28} {'arc':14} {'edge':5} {'check':6} {'macro':>10} {'flat':>10} {'diff':>8}"
    (work / f"{label}.txt").write_text("\n".join([header] + rows) + "\n")

    outputs = len({arc[0] for arc in arcs if CLOCKED.match(arc[2])})
    quiet = sum(plain.get((pin, "none", "-", "check"), "") is None for pin, related, kind, edge in unchecked)
    clocks = sum(plain.get((pin, "none", "-", "check")) == "clock" for pin, related, kind, edge in unchecked)
    summary = (f"{corner}: {count(len(checked), 'input')} with check arcs and {count(outputs, 'clocked output')} "
               f"timed as a macro and flat, {count(quiet, 'other input')} without a check flat and "
               f"{count(clocks, 'clock input')}, derates cell {derates[1]}/{derates[2]}, net {derates[3]}/{derates[4]}; "
               f"largest macro slack minus flat at {'; at '.join(figures)}")
    if skipped:
        summary += f"; {count(skipped, 'clock tree arc')} not timed"
    return misses, summary, derates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, type=Path)
    parser.add_argument("--early-view", required=True, type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True, type=Path, help="the clocks and port constants of the view's mode")
    parser.add_argument("--netlist", action="append", required=True, type=Path, help="the level's netlist first")
    parser.add_argument("--spef", action="append", default=[], help="PATH:MODULE, for the level or a partition")
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()
    spefs = [tuple(value.rsplit(":", 1)) for value in arguments.spef]
    label = f"{arguments.level}, {arguments.corner}"
    try:
        misses, summary, derates = compare(arguments.view, arguments.early_view, arguments.level, arguments.corner, arguments.sdc,
                                           arguments.netlist, spefs, arguments.work)
    except Refused as error:
        print(f"handoff timing FAIL ({label}): {error}")
        return 1
    for miss in misses:
        print(f"  {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"handoff timing {verdict} ({label}): {summary}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
