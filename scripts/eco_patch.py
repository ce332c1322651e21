#!/usr/bin/env python3
"""Gate-level patch of a functional ECO: the logic of a new synthesis that the old one lacks."""

import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
DATA_PINS = {"D", "ENA", "SE", "SI"}
LIBERTY_GLOB = "asap7sc7p5t_*_TT_nldm_*.lib*"
LOADS_PER_BUFFER = 12
BUFFER = "BUFx4_ASAP7_75t_SL"
WORDS = 512
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


# cell functions

def liberty_functions(folder):
    """Output functions and input pins of every cell in the kit's typical Liberty files."""
    cells = {}
    files = sorted(Path(folder).glob(LIBERTY_GLOB))
    if not files:
        raise PatchError(f"no Liberty files {LIBERTY_GLOB} in {folder}")
    for path in files:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            inputs, outputs = [], {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end(): pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head.split("timing", 1)[0])
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = (inputs, outputs)
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile("0" if text.strip() == "0" else "-1", text, "eval")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        raise PatchError(f"unparsed cell function {text}")
    return compile(expression, text, "eval")


# netlist

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.instances = {}
        self.aliases = []
        self.parse(text)

    def parse(self, text):
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("module") or statement == "endmodule":
                continue
            declared = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(" + IDENT + r")\s*$", statement)
            if declared:
                kind, _, high, low, name = declared.groups()
                name = clean(name)
                bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
                self.widths[name] = (int(high), int(low)) if high else None
                if kind in ("input", "output", "inout"):
                    self.ports[name] = (kind, bits)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases.append((left.strip(), right.strip()))
                continue
            instance = re.match(r"^(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, flags=re.S)
            if not instance:
                raise PatchError(f"{self.name}: unparsed statement: {statement[:120]}")
            kind, name, body = clean(instance.group(1)), clean(instance.group(2)), instance.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, flags=re.S):
                pins[pin.group(1)] = pin.group(2)
            self.instances[name] = (kind, pins)

    def bits(self, expression):
        """The single bits of a connection or assignment, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts, depth, current = [], 0, ""
            for char in expression[1:-1]:
                if char == "," and depth == 0:
                    parts.append(current)
                    current = ""
                    continue
                depth += char == "{"
                depth -= char == "}"
                current += char
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        constant = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-FxzXZ_]+)", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            value = int(digits, {"h": 16, "b": 2, "d": 10}[base])
            return [f"const:{(value >> i) & 1}" for i in reversed(range(width))]
        ranged = re.fullmatch(r"(" + IDENT + r")\s*\[(\d+)(?::(\d+))?\]", expression)
        if ranged:
            name, high = clean(ranged.group(1)), int(ranged.group(2))
            low = int(ranged.group(3)) if ranged.group(3) is not None else high
            if self.widths.get(name) is None and ranged.group(3) is None and f"{name}[{high}]" not in self.widths:
                return [f"{name}[{high}]"]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        name = clean(expression)
        width = self.widths.get(name)
        if width:
            high, low = width
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        return [name]


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(" + IDENT + r")\s*\(.*?^endmodule", text, flags=re.M | re.S):
        modules[clean(match.group(1))] = match.group(0)
    return modules


class Netlist:
    """One module, flattened one level into its cells, with its submodules as boxes."""

    def __init__(self, texts, name, functions):
        self.module = Module(name, texts[name])
        self.functions = functions
        self.submodules = {}
        self.drivers = {}
        self.loads = {}
        self.sinks = {}
        self.leaves = set()
        self.cells = {}
        self.alias = {}
        self.build(texts)

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def build(self, texts):
        module = self.module
        for left, right in module.aliases:
            lbits, rbits = module.bits(left), module.bits(right)
            if len(lbits) != len(rbits):
                raise PatchError(f"{module.name}: assign of unequal widths: {left} = {right}")
            for lbit, rbit in zip(lbits, rbits):
                if lbit != rbit:
                    self.alias[lbit] = rbit

        for name, (kind, bits) in module.ports.items():
            for bit in bits:
                if kind == "input":
                    self.drivers[self.find(bit)] = ("port", bit)
                else:
                    self.sinks[f"output {bit}"] = self.find(bit)

        for name, (kind, pins) in module.instances.items():
            if kind in texts:
                self.box(name, kind, pins, texts)
                continue
            if kind not in self.functions:
                raise PatchError(f"{module.name}: no Liberty function for {kind} ({name})")
            inputs, outputs = self.functions[kind]
            connections = {pin: self.find(module.bits(net)[0]) if module.bits(net) else None
                           for pin, net in pins.items()}
            self.cells[name] = (kind, connections)
            for pin, net in connections.items():
                if net is None:
                    continue
                if pin in outputs:
                    self.drivers[net] = ("cell", name, pin)
                    if SEQUENTIAL.match(kind) or outputs[pin] is None:
                        self.leaves.add(net)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
                    if SEQUENTIAL.match(kind) and pin in DATA_PINS:
                        self.sinks[f"{name}/{pin}"] = net

    def box(self, name, kind, pins, texts):
        inner = self.submodules.setdefault(kind, Module(kind, texts[kind]))
        for port, net in pins.items():
            direction, port_bits = inner.ports[port]
            outer_bits = self.module.bits(net)
            if len(outer_bits) != len(port_bits):
                raise PatchError(f"{name}.{port}: {len(outer_bits)} bits for a port of {len(port_bits)}")
            for port_bit, outer in zip(reversed(port_bits), reversed(outer_bits)):
                outer = self.find(outer)
                if direction == "output":
                    self.drivers[outer] = ("box", name, port_bit)
                    self.leaves.add(outer)
                else:
                    self.loads.setdefault(outer, []).append((name, port_bit))
                    self.sinks[f"{name}.{port_bit}"] = outer
                    self.box_pins(name, kind, port_bit)

    def box_pins(self, name, kind, port_bit):
        """The cell pins inside a box that a box input reaches, named as the layout names them."""
        inner = self.submodules[kind]
        pins = []
        for cell, (_, connections) in inner.instances.items():
            for pin, net in connections.items():
                if port_bit in inner.bits(net):
                    pins.append((f"{name}/{cell}", pin))
        self.box_inputs = getattr(self, "box_inputs", {})
        self.box_inputs[f"{name}.{port_bit}"] = pins


# simulation

def leaf_value(name, seed):
    """Random words for a leaf, some of them biased towards 0 or 1 so that rare values occur.

    A counter's carry into its high bits needs many low bits at 1 at once, so a few thousand
    vectors missed next states that differ only there (release 1.2: the changed registers and
    the old nets reused came out differently with seeds 1, 2 and 3); the words are many, and
    some are biased to 1 in 63 of 64 bits."""
    value = 0
    for word in range(WORDS):
        digest = hashlib.blake2b(f"{seed}:{name}:{word}".encode(), digest_size=48).digest()
        parts = [int.from_bytes(digest[i:i + 8], "little") for i in range(0, 48, 8)]
        kind = word % 8
        if kind == 0 or kind == 1:
            bits = parts[0]
        elif kind == 2:
            bits = parts[0] & parts[1] & parts[2]
        elif kind == 3:
            bits = parts[0] | parts[1] | parts[2]
        elif kind == 4:
            bits = parts[0] & parts[1] & parts[2] & parts[3]
        elif kind == 5:
            bits = parts[0] | parts[1] | parts[2] | parts[3]
        elif kind == 6:
            bits = parts[0] & parts[1] & parts[2] & parts[3] & parts[4] & parts[5]
        else:
            bits = parts[0] | parts[1] | parts[2] | parts[3] | parts[4] | parts[5]
        value |= bits << (64 * word)
    return value


class Simulation:
    def __init__(self, netlist, compiled, seed, leaf_names):
        self.netlist = netlist
        self.compiled = compiled
        self.seed = seed
        self.leaf_names = leaf_names
        self.values = {}

    def leaf_key(self, net):
        driver = self.netlist.drivers.get(net)
        if net.startswith("const:"):
            return net
        if driver is None:
            return f"undriven {net}"
        return self.leaf_names(driver)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(top)
            if top.startswith("const:"):
                self.values[top] = MASK if top.endswith("1") else 0
                stack.pop()
                continue
            if driver is None or driver[0] != "cell" or top in self.netlist.leaves:
                self.values[top] = leaf_value(self.leaf_key(top), self.seed)
                stack.pop()
                continue
            _, cell, pin = driver
            kind, connections = self.netlist.cells[cell]
            inputs = self.netlist.functions[kind][0]
            missing = [connections[name] for name in inputs
                       if connections.get(name) is not None and connections[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[connections[name]] if connections.get(name) is not None else 0
                     for name in inputs}
            self.values[top] = eval(self.compiled[(kind, pin)], {}, scope) & MASK
            stack.pop()
        return self.values[net]


class Structure:
    """A key of each net's logic cone: its cells' functions and pin order down to the leaves.
    Two nets with equal keys have the same function; nets of one function may differ."""

    def __init__(self, netlist, leaf_names):
        self.netlist = netlist
        self.leaf_names = leaf_names
        self.keys = {}

    def key(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(top)
            if top.startswith("const:"):
                self.keys[top] = top
                stack.pop()
                continue
            if driver is None or driver[0] != "cell" or top in self.netlist.leaves:
                self.keys[top] = "leaf " + (self.leaf_names(driver) if driver else f"undriven {top}")
                stack.pop()
                continue
            _, cell, pin = driver
            kind, connections = self.netlist.cells[cell]
            inputs = [connections.get(name) for name in self.netlist.functions[kind][0]]
            missing = [net for net in inputs if net is not None and net not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            function = re.sub(r"x[0-9p]+_ASAP7_75t_[A-Z]+$", "", kind)
            text = f"{function}/{pin}(" + ",".join(self.keys[net] if net is not None else "-" for net in inputs) + ")"
            self.keys[top] = hashlib.blake2b(text.encode(), digest_size=16).hexdigest()
            stack.pop()
        return self.keys[net]


def leaf_namer(netlist):
    def name(driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[0] == "box":
            return f"box {driver[1]}.{driver[2]}"
        cell = driver[1].split("$", 1)[0]
        return f"cell {cell}/{driver[2]}"
    return name


# patch

def layout_reference(netlist, prefix, net):
    """Pins of the layout that carry an old net: its driver first, then its loads."""
    pins = []
    driver = netlist.drivers.get(net)
    if driver and driver[0] == "cell":
        pins.append((f"{prefix}/{driver[1]}", driver[2]))
    for cell, pin in netlist.loads.get(net, []):
        if cell in netlist.cells:
            pins.append((f"{prefix}/{cell}", pin))
    # A net with no driving cell (a port) may reach the layout only through buffers, which the
    # flow removes: the pins of the buffers' outputs carry the same function.
    if not (driver and driver[0] == "cell"):
        for cell, pin in netlist.loads.get(net, []):
            kind, connections = netlist.cells.get(cell, ("", {}))
            if re.match(r"^(BUF|HB)", kind) and connections.get("Y") is not None:
                for load, load_pin in netlist.loads.get(connections["Y"], []):
                    if load in netlist.cells:
                        pins.append((f"{prefix}/{load}", load_pin))
    if not pins:
        raise PatchError(f"no cell pin carries {net} in the old netlist")
    return pins


def tcl_name(text):
    """A name as one Tcl word, braced where it holds brackets or a dollar sign."""
    return tcl_word(text) if re.search(r"[\[\]$\\ ]", text) else text


def tcl_word(text):
    return "{" + text + "}"


def make_patch(old, new, prefix, functions, compiled, seed, stem="eco", reuse="value"):
    old_sim = Simulation(old, compiled, seed, leaf_namer(old))
    new_sim = Simulation(new, compiled, seed, leaf_namer(new))
    old_structure = Structure(old, leaf_namer(old))
    new_structure = Structure(new, leaf_namer(new))

    # With reuse = structure, an old net is reused only where its cone has the new net's cells
    # and pin order, and a register whose input cone changed in structure is patched even if
    # the random vectors show no change: equal values on random vectors missed differences
    # that only rare states show (release 1.2's counters).
    def signature(sim, structure, net):
        if reuse == "structure":
            return (sim.value(net), structure.key(net))
        return sim.value(net)

    def sink_key(name):
        return re.sub(r"\$[^/.]*", "", name)

    old_sinks = {sink_key(name): (name, net) for name, net in old.sinks.items()}
    new_sinks = {sink_key(name): (name, net) for name, net in new.sinks.items()}
    only_new = sorted(set(new_sinks) - set(old_sinks))
    only_old = sorted(set(old_sinks) - set(new_sinks))
    if only_old:
        raise PatchError(f"{prefix}: registers {only_old[:5]} are gone, which this patch does not handle")

    # New flip-flops are made with their synthesis names, so that the equivalence check
    # pairs them, and become scan flip-flops in the layout.
    registers = set()
    for key in only_new:
        name = new_sinks[key][0]
        cell, _, pin = name.partition("/")
        if pin != "D" or cell not in new.cells or not re.match(r"^DFF", new.cells[cell][0]):
            raise PatchError(f"{prefix}: new input {name} is not the data input of a flip-flop")
        registers.add(cell)

    changed = []
    for key in sorted(set(new_sinks) & set(old_sinks)):
        if key.startswith("output ") and old_sim.value(old_sinks[key][1]) != new_sim.value(new_sinks[key][1]):
            raise PatchError(f"{prefix}: output {key} changes, which this patch does not make")
        old_name, old_net = old_sinks[key]
        new_name, new_net = new_sinks[key]
        if key.startswith("output "):
            continue
        if old_sim.value(old_net) != new_sim.value(new_net):
            changed.append((old_name, old_net, new_net))
    if not changed:
        return [], [], {}

    # old nets by value, driven nets before leaves, in a fixed order
    by_value = {}
    for net in sorted(set(old.drivers) | set(old.loads)):
        if net.startswith("const:") or net not in old.loads and net not in old.drivers:
            continue
        value = signature(old_sim, old_structure, net)
        rank = (0 if old.drivers.get(net, ("",))[0] == "cell" else 1, net)
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    cells, made = [], {}

    def build(net):
        if net in made:
            return ("new", made[net])
        driver = new.drivers.get(net)
        if driver and driver[0] == "cell" and driver[1] in registers:
            return build_register(net, driver)
        value = signature(new_sim, new_structure, net)
        if value in by_value:
            return ("old", by_value[value][1])
        if driver is None or driver[0] != "cell" or net in new.leaves:
            raise PatchError(f"{prefix}: new leaf {net} has no equal in the old netlist")
        kind, connections = new.cells[driver[1]]
        inputs = functions[kind][0]
        pins = [(pin, build(connections[pin])) for pin in inputs if connections.get(pin) is not None]
        name = f"{stem}_{len(cells)}"
        made[net] = f"{name}_{driver[2]}"
        cells.append((name, kind, driver[1], pins, driver[2], made[net]))
        return ("new", made[net])

    # a register's output is named before its inputs are built, since its data can read it
    def build_register(net, driver):
        kind, connections = new.cells[driver[1]]
        name = clean(driver[1])
        made[net] = f"{name}_{driver[2]}"
        entry = [name, kind, driver[1], None, driver[2], made[net]]
        cells.append(entry)
        entry[3] = [(pin, build(connections[pin])) for pin in functions[kind][0] if connections.get(pin) is not None]
        return ("new", made[net])

    rewires = []
    for old_name, old_net, new_net in changed:
        rewires.append((old_name, old_net, build(new_net)))
    missing = registers - {entry[2] for entry in cells}
    if missing:
        raise PatchError(f"{prefix}: new registers {sorted(missing)[:5]} are read by no changed input")

    # old cells that only the rewired sinks read
    def reached(stack):
        found = set()
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            driver = old.drivers.get(net)
            if driver and driver[0] == "cell" and net not in old.leaves:
                kind, connections = old.cells[driver[1]]
                stack += [connections[pin] for pin in functions[kind][0] if connections.get(pin) is not None]
        return found

    rewired = {name for name, _, _ in rewires}
    stack = [net for name, net in old.sinks.items() if name not in rewired]
    stack += [source[1] for _, _, source in rewires if source[0] == "old"]
    for _, _, _, pins, _, _ in cells:
        stack += [source[1] for _, source in pins if source[0] == "old"]
    live = reached(stack)
    before = reached(list(old.sinks.values()))
    dead = sorted({old.drivers[net][1] for net in before - live
                   if old.drivers.get(net, ("",))[0] == "cell" and net not in old.leaves})
    return changed, (cells, rewires), dead


def buffer_loads(cells, stem):
    """Buffers in front of the new loads of an old net that takes more than LOADS_PER_BUFFER of
    them: the old net's driver was sized for its old loads (release 1.2: an OR3x1 that took 46
    new inputs broke the slew limit). Each buffer takes at most LOADS_PER_BUFFER loads."""
    loads = {}
    for index, (_, _, _, pins, _, _) in enumerate(cells):
        for slot, (pin, reference) in enumerate(pins):
            if reference[0] == "old" and pin != "CLK":
                loads.setdefault(reference[1], []).append((index, slot))
    buffers, count = [], 0
    cells = [list(cell) for cell in cells]
    for net in sorted(loads):
        if len(loads[net]) <= LOADS_PER_BUFFER:
            continue
        for start in range(0, len(loads[net]), LOADS_PER_BUFFER):
            name = f"{stem}_buf_{count}"
            count += 1
            buffers.append((name, BUFFER, None, [("A", ("old", net))], "Y", f"{name}_Y"))
            for index, slot in loads[net][start:start + LOADS_PER_BUFFER]:
                pins = list(cells[index][3])
                pins[slot] = (pins[slot][0], ("new", f"{name}_Y"))
                cells[index][3] = pins
    return buffers + [tuple(cell) for cell in cells]


def write_patch(out, prefix, old, new, changed, patch, dead, stem="eco"):
    cells, rewires = patch
    cells = buffer_loads(cells, stem)
    lines = [f"# {prefix}: {len(changed)} changed inputs of registers and clock gates, "
             f"{len(cells)} new cells, {len(dead)} old cells no longer read"]
    for old_name, _, _ in changed:
        lines.append(f"#   {prefix}/{old_name}")

    # A clock is given by all the flip-flops that it drives in the old netlist, since the
    # layout feeds them from many tree nets; the patch takes the net of the nearest one.
    def source(reference, clock=False):
        kind, net = reference
        if kind == "new":
            return "{net " + tcl_name(f"{prefix}/{net}") + "}"
        pins = layout_reference(old, prefix, net)
        if clock:
            sinks = [(cell, pin) for cell, pin in pins if pin == "CLK"]
            if not sinks:
                raise PatchError(f"{prefix}: the clock {net} of a new register drives no flip-flop in the old netlist")
            return "{nearest " + " ".join("{" + f"{cell} {pin}" + "}" for cell, pin in sinks) + "}"
        return "{pins " + " ".join("{" + f"{cell} {pin}" + "}" for cell, pin in pins[:6]) + "}"

    for name, kind, new_name, pins, output, net in cells:
        command = "patch_register" if SEQUENTIAL.match(kind) else "patch_cell"
        lines.append(f"{command} {tcl_name(prefix + '/' + name)} {kind} {output} {tcl_name(prefix + '/' + net)} \\")
        lines.append("  " + " ".join("{" + f"{pin} {source(reference, pin == 'CLK')}" + "}" for pin, reference in pins))
    for old_name, _, reference in rewires:
        if "." in old_name.split("/")[0]:
            targets = old.box_inputs[old_name]
        else:
            cell, pin = old_name.split("/")
            targets = [(cell, pin)]
        for cell, pin in targets:
            lines.append(f"patch_connect {tcl_word(prefix + '/' + cell)} {pin} {source(reference)}")
    for cell in dead:
        lines.append(f"patch_unread {tcl_word(prefix + '/' + cell)}")
    out.extend(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist of the layout's synthesis (.v or .v.gz)")
    parser.add_argument("new", help="netlist of the changed RTL's synthesis")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--instance", action="append", required=True,
                        help="INSTANCE=MODULE of an instance to compare, as the layout and the netlist name them")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--reuse", choices=("value", "structure"), default="value",
                        help="old nets reused for equal values on random vectors, or only for equal cones as well")
    parser.add_argument("--stem", default="eco", help="name stem of new cells, one for each patch of a layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    functions_text = liberty_functions(args.liberty)
    functions, compiled = {}, {}
    for kind, (inputs, outputs) in functions_text.items():
        functions[kind] = (inputs, outputs)
        for pin, text in outputs.items():
            if text is not None:
                compiled[(kind, pin)] = compile_function(text)

    old_texts = split_modules(read_text(args.old))
    new_texts = split_modules(read_text(args.new))
    for text in (old_texts, new_texts):
        if not text:
            raise PatchError("no module found")

    out = [f"# generated by scripts/eco_patch.py from {Path(args.old).name} and {Path(args.new).name}; do not edit",
           "# patch_cell NAME MASTER OUTPUT NET {PIN SOURCE}...  a new cell driving a new net",
           "# patch_register NAME MASTER OUTPUT NET {PIN SOURCE}...  a new flip-flop, a scan flip-flop in the layout",
           "# patch_connect INSTANCE PIN SOURCE  an input moved onto SOURCE",
           "# patch_unread INSTANCE  an old cell whose output nothing reads after the patch",
           "# SOURCE is {net NAME} of the patch, {pins {INSTANCE PIN}...}, the net on the first pin that the layout has,",
           "# or {nearest {INSTANCE PIN}...}, the net on the pin of the nearest of them"]
    total = 0
    for entry in args.instance:
        prefix, module = entry.split("=", 1)
        if module not in old_texts or module not in new_texts:
            raise PatchError(f"module {module} is missing from a netlist")
        old = Netlist(old_texts, module, functions)
        new = Netlist(new_texts, module, functions)
        changed, patch, dead = make_patch(old, new, prefix, functions, compiled, args.seed, args.stem, args.reuse)
        if changed:
            write_patch(out, prefix, old, new, changed, patch, dead, args.stem)
            total += len(changed)
        else:
            out.append(f"# {prefix}: unchanged")
    if set(old_texts) != set(new_texts):
        raise PatchError("the two netlists have different modules")

    # other modules may come out of synthesis in another shape, but must keep their function
    # attributes name the source files, which differ between the copies
    def bare(text):
        return re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    compared = {entry.split("=", 1)[1] for entry in args.instance}
    for module in sorted(name for name in old_texts
                         if bare(old_texts[name]) != bare(new_texts[name]) and name not in compared):
        old = Netlist(old_texts, module, functions)
        new = Netlist(new_texts, module, functions)
        changed, _, _ = make_patch(old, new, module, functions, compiled, args.seed)
        if changed:
            raise PatchError(f"{module} changes function but is not patched: {changed[0][0]} and more")
        out.append(f"# {module}: same function in another shape")
    Path(args.output).write_text("\n".join(out) + "\n")
    print(f"eco patch: {total} changed register inputs, written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print(f"eco patch: {error}")
        sys.exit(1)
