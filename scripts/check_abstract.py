#!/usr/bin/env python3
"""Abstract views of altona_dsr against the routed block: Liberty port arcs against flat timing, LEF against the layout."""

import argparse
import re
import sys
import traceback

# A model arc may differ from the flat figure by this much, in ps. Both sides come from the
# same netlist, SPEF and constraints at one corner, without derates, so only the rounding of
# the Liberty writer remains. A model of another corner misses by tens of ps.
TOLERANCE_PS = 1.0
# LEF coordinates agree to the database unit, 1 nm
LENGTH_TOLERANCE = 0.0005
# the largest gap that an access window may leave in a layer's cover around a pin, in um
WINDOW_CLEARANCE = 0.1

TIME_UNITS = {"ps": 1e-12, "ns": 1e-9}
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12}
COMPARED_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge",
                  "min_clock_tree_path", "max_clock_tree_path"}
OTHER_TYPES = {"combinational"}


class CheckError(Exception):
    pass


class Checker:
    def __init__(self):
        self.misses = 0

    def miss(self, what):
        print("MISS  " + what)
        self.misses += 1


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed text")
        token = match.group(0)
        position = match.end()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token[1:-1] if token.startswith('"') else token, token.startswith('"'), line))
        line += token.count("\n")
    return tokens


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def fail(message, line=None):
        if line is None:
            line = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise CheckError(f"{path}:{line}: {message}")

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end of file")
        token = tokens[index]
        if expected is not None and (token[1] or token[0] != expected):
            fail(f"expected '{expected}', found '{token[0]}'")
        index += 1
        return token

    def statements(group):
        while index < len(tokens) and not (tokens[index][0] == "}" and not tokens[index][1]):
            name, quoted, line = take()
            if quoted or not re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name):
                fail(f"unparsed statement '{name}'", line)
            separator = take()[0]
            if separator == ":":
                value = take()
                if value[0] in ";{}" and not value[1]:
                    fail(f"attribute {name} has no value")
                # the semicolon of a simple attribute may be left out at the end of its line
                if index < len(tokens) and tokens[index][0] == ";" and not tokens[index][1]:
                    take(";")
                elif index < len(tokens) and tokens[index][2] == value[2]:
                    fail(f"attribute {name} is not closed")
                group.attributes[name] = value[0]
            elif separator == "(":
                arguments = []
                while True:
                    token = take()
                    if token[0] == ")" and not token[1]:
                        break
                    if token[0] == "," and not token[1]:
                        continue
                    arguments.append(token[0])
                after = take()[0]
                if after == "{":
                    child = Group(name, arguments)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                elif after == ";":
                    group.attributes[name] = arguments
                else:
                    fail(f"unparsed statement '{name}'", line)
            else:
                fail(f"unparsed statement '{name}'", line)

    top = Group("file", [])
    statements(top)
    if index != len(tokens):
        fail("unbalanced braces")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} libraries, expected one")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"{where}: unparsed numbers '{text}'")


def read_model(path):
    """Compared arcs of the one cell: {(pin, clock pin, edge, kind, transition): (values, loads)}."""
    library = parse_liberty(path)
    unit = re.fullmatch(r"([0-9.]+)\s*(ps|ns)", library.attributes.get("time_unit", ""))
    load_unit = library.attributes.get("capacitive_load_unit")
    if not unit or not isinstance(load_unit, list) or len(load_unit) != 2 \
            or load_unit[1].lower() not in CAPACITANCE_UNITS:
        raise CheckError(f"{path}: no time_unit or capacitive_load_unit that the check knows")
    time_scale = float(unit.group(1)) * TIME_UNITS[unit.group(2)]
    load_scale = float(load_unit[0]) * CAPACITANCE_UNITS[load_unit[1].lower()]
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")

    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")
    arcs = {}
    other = 0
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind in OTHER_TYPES:
                other += 1
                continue
            latency = kind in ("min_clock_tree_path", "max_clock_tree_path")
            if latency:
                related = name
            if kind not in COMPARED_TYPES or related is None:
                raise CheckError(f"{path}: pin {name}: timing type {kind} that the check does not know")
            edge = "rise" if kind.endswith(("rising", "rising_edge")) else "fall"
            check = kind.split("_")[0] if kind.startswith(("setup", "hold")) else "delay"
            if latency:
                check = kind.split("_")[0] + "_latency"
            tables = ("rise_constraint", "fall_constraint") if check in ("setup", "hold") else ("cell_rise", "cell_fall")
            for table_name, transition in zip(tables, ("rise", "fall")):
                if latency:
                    edge = transition
                for table in timing.find(table_name):
                    where = f"{path}: pin {name} {kind} {table_name}"
                    values = [value * time_scale for value in numbers(" ".join(table.attributes.get("values", [])), where)]
                    loads = []
                    if "index_1" in table.attributes:
                        loads = [load * load_scale for load in numbers(" ".join(table.attributes["index_1"]), where)]
                    if not values or (loads and len(loads) != len(values)) or (not loads and len(values) != 1):
                        raise CheckError(f"{where}: a table that the check cannot read")
                    key = (name, related, edge, check, transition)
                    if key in arcs:
                        raise CheckError(f"{where}: arc given twice")
                    arcs[key] = (values, loads)
    return library.arguments[0], arcs, other


def at_load(values, loads, load):
    if not loads:
        return values[0]
    if load <= loads[0]:
        low = 0
    elif load >= loads[-1]:
        low = len(loads) - 2
    else:
        low = max(index for index in range(len(loads) - 1) if loads[index] <= load)
    share = (load - loads[low]) / (loads[low + 1] - loads[low])
    return values[low] + share * (values[low + 1] - values[low])


def read_flat(path):
    """Port timing from abstract_ports.tcl: {(port, clock pin, edge, kind, transition): (seconds, farads)},
    and the earliest clock to output under the same keys."""
    figures = {}
    earliest = {}
    corner = None
    ended = False
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if ended:
                raise CheckError(f"{where}: text after the end line")
            try:
                if words[0] == "corner" and len(words) == 2:
                    corner = words[1]
                elif words[0] == "input" and len(words) == 7:
                    port, clock, edge, check, transition, value = words[1:]
                    figures[(port, clock, edge, check, transition)] = (float(value), None)
                elif words[0] == "output" and len(words) == 7:
                    port, clock, edge, transition, value, load = words[1:]
                    figures[(port, clock, edge, "delay", transition)] = (float(value), float(load))
                elif words[0] == "output_min" and len(words) == 7:
                    port, clock, edge, transition, value, load = words[1:]
                    earliest[(port, clock, edge, "delay", transition)] = (float(value), float(load))
                elif words[0] == "latency" and len(words) == 5 and words[3] in ("min", "max") \
                        and words[2] in ("rise", "fall"):
                    clock, transition, min_max, value = words[1:]
                    figures[(clock, clock, transition, f"{min_max}_latency", transition)] = (float(value), None)
                elif words == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if not ended or corner is None:
        raise CheckError(f"{path}: cut short, no corner or end line")
    if set(earliest) != {key for key in figures if key[3] == "delay"}:
        raise CheckError(f"{path}: the earliest and latest clock to output name different arcs")
    if not any(key[3].endswith("_latency") for key in figures):
        raise CheckError(f"{path}: no clock latency")
    return corner, figures, earliest


def check_timing(checker, liberty, flat):
    name, arcs, other = read_model(liberty)
    corner, figures, earliest = read_flat(flat)
    if not figures:
        raise CheckError(f"{flat}: no port timing")
    print(f"{liberty} ({name}) against flat timing at {corner} from {flat}")

    worst = 0.0
    misses_before = checker.misses
    for key in sorted(set(arcs) | set(figures)):
        port, clock, edge, check, transition = key
        label = f"{port} {check} {transition}, {clock} {edge}"
        if key not in arcs:
            checker.miss(f"{label}: {figures[key][0] * 1e12:.1f} ps flat, no arc in the Liberty")
            continue
        if key not in figures:
            checker.miss(f"{label}: arc in the Liberty, no such path in the flat timing")
            continue
        values, loads = arcs[key]
        flat_value, load = figures[key]
        model_value = at_load(values, loads, load) if load is not None else values[0]
        difference = (model_value - flat_value) * 1e12
        worst = max(worst, abs(difference))
        if abs(difference) > TOLERANCE_PS:
            checker.miss(f"{label}: Liberty {model_value * 1e12:.1f} ps, flat {flat_value * 1e12:.1f} ps, "
                         f"{difference:+.1f} ps")
    inputs = sum(1 for key in figures if key[3] in ("setup", "hold"))
    outputs = sum(1 for key in figures if key[3] == "delay")
    print(f"{len(figures)} arcs compared ({inputs} input checks, {outputs} clock to output, "
          f"{len(figures) - inputs - outputs} clock latency), {other} combinational arcs not compared, "
          f"largest difference {worst:.2f} ps, {checker.misses - misses_before} misses against {TOLERANCE_PS:g} ps")

    # The model gives one clock-to-output delay an arc, the latest, which a top level also
    # reads for hold. How much earlier the flat block can be is printed for the notes.
    spread = max(((figures[key][0] - earliest[key][0]) * 1e12, key) for key in earliest)
    port, clock, edge, _, transition = spread[1]
    print(f"earliest clock to output against the latest, not compared: up to {spread[0]:.2f} ps "
          f"({port} {transition}, {clock} {edge})")


# LEF

def rounded(values):
    return tuple(round(value / (2 * LENGTH_TOLERANCE)) for value in values)


def read_lef(path):
    lef = {"pins": {}, "obstructions": {}, "size": None}
    pin = None
    section = None
    layer = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.replace(";", " ; ").split()
            where = f"{path}:{number}"
            if not words:
                continue
            head = words[0]
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "DATABASE") \
                    or words in (["UNITS"], ["END", "UNITS"], ["END", "LIBRARY"]):
                continue
            if head == "MACRO" and len(words) == 2:
                lef["macro"] = words[1]
            elif head == "SIZE" and len(words) == 5 and words[2] == "BY":
                lef["size"] = (float(words[1]), float(words[3]))
            elif head == "PIN" and len(words) == 2:
                pin = lef["pins"].setdefault(words[1], {"direction": None, "use": None, "rects": []})
                section = "pin"
            elif head == "DIRECTION" and pin is not None and len(words) == 3:
                pin["direction"] = words[1]
            elif head == "USE" and pin is not None and len(words) == 3:
                pin["use"] = words[1]
            elif words == ["PORT"] and section == "pin":
                section = "port"
            elif words == ["OBS"]:
                section = "obs"
                pin = None
            elif head == "LAYER" and len(words) == 3 and section in ("port", "obs"):
                layer = words[1]
            elif head == "RECT" and len(words) == 6 and section in ("port", "obs") and layer:
                try:
                    rect = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise CheckError(f"{where}: unparsed line: {line.strip()}")
                if section == "port":
                    pin["rects"].append((layer, rect))
                else:
                    lef["obstructions"].setdefault(layer, []).append(rect)
            elif words == ["END"] and section == "port":
                section = "pin"
                layer = None
            elif head == "END" and len(words) == 2 and section == "pin" and words[1] in lef["pins"]:
                section = None
                pin = None
            elif words == ["END"] and section == "obs":
                section = None
                layer = None
            elif head == "END" and len(words) == 2 and words[1] == lef.get("macro"):
                section = None
            else:
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if lef["size"] is None or "macro" not in lef:
        raise CheckError(f"{path}: no macro with a size")
    return lef


def read_layout(path):
    layout = {"pins": {}, "supplies": {}, "layers": None}
    ended = False
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            try:
                if words[0] in ("die", "bbox") and len(words) == 5:
                    layout[words[0]] = tuple(float(value) for value in words[1:])
                elif words[0] == "pin" and len(words) == 8:
                    pin = layout["pins"].setdefault(words[1], {"direction": words[2], "rects": []})
                    pin["rects"].append((words[3], tuple(float(value) for value in words[4:])))
                elif words[0] == "supply" and len(words) == 8:
                    supply = layout["supplies"].setdefault(words[1], {"use": words[2], "rects": []})
                    supply["rects"].append((words[3], tuple(float(value) for value in words[4:])))
                elif words[0] == "layers":
                    layout["layers"] = words[1:]
                elif words == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if not ended or "die" not in layout or "bbox" not in layout or not layout["layers"]:
        raise CheckError(f"{path}: cut short, no die, box, layers or end line")
    return layout


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > LENGTH_TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > LENGTH_TOLERANCE


def check_lef(checker, lef_path, layout_path):
    lef = read_lef(lef_path)
    layout = read_layout(layout_path)
    print(f"{lef_path} against the layout listed in {layout_path}")

    die = layout["die"]
    if abs(die[0]) > LENGTH_TOLERANCE or abs(die[1]) > LENGTH_TOLERANCE:
        checker.miss(f"die starts at {die[0]} {die[1]}, not at the origin that the abstract assumes")
    size = (die[2] - die[0], die[3] - die[1])
    if rounded(lef["size"]) != rounded(size):
        checker.miss(f"size {lef['size'][0]} by {lef['size'][1]}, layout {size[0]:.3f} by {size[1]:.3f}")

    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) | set(layout["pins"])):
        if name not in signal:
            checker.miss(f"pin {name}: in the layout, not in the LEF")
            continue
        if name not in layout["pins"]:
            checker.miss(f"pin {name}: in the LEF, not in the layout")
            continue
        ours, theirs = signal[name], layout["pins"][name]
        if ours["direction"] != theirs["direction"]:
            checker.miss(f"pin {name}: direction {ours['direction']}, layout {theirs['direction']}")
        shapes = sorted((layer, rounded(rect)) for layer, rect in ours["rects"])
        expected = sorted((layer, rounded(rect)) for layer, rect in theirs["rects"])
        if shapes != expected:
            checker.miss(f"pin {name}: {' '.join(f'{l} {r}' for l, r in ours['rects'])}, "
                         f"layout {' '.join(f'{l} {r}' for l, r in theirs['rects'])}")

    for name, supply in sorted(layout["supplies"].items()):
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != supply["use"]:
            checker.miss(f"supply {name}: no LEF pin of use {supply['use']}")
            continue
        shapes = sorted((layer, rounded(rect)) for layer, rect in pin["rects"])
        expected = sorted((layer, rounded(rect)) for layer, rect in supply["rects"])
        if shapes != expected:
            checker.miss(f"supply {name}: {len(pin['rects'])} shapes in the LEF, the layout has "
                         f"{len(supply['rects'])} M7 straps, or they differ")
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and name not in layout["supplies"]:
            checker.miss(f"supply {name}: in the LEF, no M7 strap in the layout")

    box = layout["bbox"]
    box_area = (box[2] - box[0]) * (box[3] - box[1])
    for layer in layout["layers"]:
        cover = lef["obstructions"].get(layer)
        if not cover:
            checker.miss(f"layer {layer}: holds metal of the block, no obstruction in the LEF")
            continue
        pins = [rect for pin in signal.values() for pin_layer, rect in pin["rects"] if pin_layer == layer]
        blocked = [rect for rect in pins if any(overlap(rect, part) for part in cover)]
        if blocked:
            checker.miss(f"layer {layer}: {len(blocked)} pins lie under the obstruction")
        windows = [(max(r[0] - WINDOW_CLEARANCE, box[0]), max(r[1] - WINDOW_CLEARANCE, box[1]),
                    min(r[2] + WINDOW_CLEARANCE, box[2]), min(r[3] + WINDOW_CLEARANCE, box[3])) for r in pins]
        open_area = box_area - union_area([part for part in cover if not (
            part[0] < box[0] - LENGTH_TOLERANCE or part[1] < box[1] - LENGTH_TOLERANCE
            or part[2] > box[2] + LENGTH_TOLERANCE or part[3] > box[3] + LENGTH_TOLERANCE)])
        allowed = union_area(windows) if windows else 0.0
        if open_area > allowed + LENGTH_TOLERANCE:
            checker.miss(f"layer {layer}: {open_area:.3f} um2 of the block's box left open, "
                         f"{allowed:.3f} um2 around its pins allowed")
    print(f"{len(signal)} signal pins, {len(layout['supplies'])} supplies, "
          f"{len(layout['layers'])} covered layers compared")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", nargs=2, action="append", default=[], metavar=("LIBERTY", "FLAT"),
                        help="a corner's Liberty and its flat port timing from abstract_ports.tcl")
    parser.add_argument("--lef", nargs=2, metavar=("LEF", "LAYOUT"),
                        help="the abstract and the layout list from abstract_ports.tcl")
    args = parser.parse_args()
    if not args.timing and not args.lef:
        print("abstract check cannot run: nothing to compare")
        return 2

    checker = Checker()
    try:
        for liberty, flat in args.timing:
            check_timing(checker, liberty, flat)
        if args.lef:
            check_lef(checker, *args.lef)
    except (CheckError, OSError) as error:
        print(f"abstract check cannot run: {error}")
        return 2
    print(f"abstract check: {checker.misses} misses")
    return 1 if checker.misses else 0


if __name__ == "__main__":
    # a fault of the script itself must not pass for a miss of the views
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("abstract check cannot run")
        sys.exit(2)
