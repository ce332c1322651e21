#!/usr/bin/env python3
"""The netlist of a patched layout, named as the layout names it: a synthesis netlist with a
gate-level patch of scripts/eco_patch.py applied.

The next patch of the same layout is generated from this netlist, so that the cells and nets
that it names are those of the layout. Only the modules of the instances that the next patch
edits are patched here; the other modules are taken from the synthesis of the patched
release, which has the function of the layout (its patch was proved by the sign-off's
equivalence check) but not its names."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import IDENT, SEQUENTIAL, Module, PatchError, clean, liberty_functions, read_text, split_modules  # noqa: E402


def tcl_words(text):
    """The words of one Tcl command whose words are bare or braced, as the patch writes them."""
    words, i = [], 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth, j = 1, i + 1
            while depth:
                if j >= len(text):
                    raise PatchError(f"unbalanced braces: {text[:80]}")
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            words.append(text[i:j])
            i = j
    return words


def patch_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(tcl_words(line))
    return commands


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


class Editor:
    """One module's text as statements, with instances that can be moved, added and removed."""

    def __init__(self, name, text, functions):
        self.name = name
        self.functions = functions
        self.module = Module(name, text)
        self.chunks = text.split(";")
        self.instances = {}
        for index, chunk in enumerate(self.chunks):
            bare = re.sub(r"\(\*.*?\*\)", "", chunk, flags=re.S).strip()
            match = re.match(r"^(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", bare, flags=re.S)
            if match and not bare.startswith(("module", "assign")):
                pins = {pin.group(1): pin.group(2) for pin in
                        re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), flags=re.S)}
                self.instances[clean(match.group(2))] = [clean(match.group(1)), pins, index]
        self.wires = []
        self.added = []
        self.read = set()
        for left, right in self.module.aliases:
            self.read |= set(self.module.bits(right))
        for kind, bits in self.module.ports.values():
            if kind != "input":
                self.read |= set(bits)

    def bit(self, expression):
        bits = self.module.bits(expression)
        if len(bits) != 1:
            raise PatchError(f"{self.name}: {expression} is not one bit")
        return bits[0]

    def source(self, prefix, source):
        words = tcl_words(source)
        kind = words[0]
        if kind == "net":
            return escaped(local(prefix, words[1]))
        if kind in ("pins", "nearest"):
            for pin in words[1:]:
                name, terminal = tcl_words(pin)
                entry = self.instances.get(local(prefix, name))
                if entry and entry[1].get(terminal):
                    return entry[1][terminal]
            raise PatchError(f"{self.name}: no pin of the netlist carries {source}")
        raise PatchError(f"{self.name}: source {kind} is not handled here")

    def is_output(self, kind, pin):
        if kind not in self.functions:
            return None
        return pin in self.functions[kind][1]

    def sweep(self, nets):
        """Cells whose output nothing reads, back from the nets that lost a load, as the patch stage does."""
        removed = []
        work = list(nets)
        while work:
            net = work.pop(0)
            if net.startswith("const:") or net in self.read:
                continue
            driver, loads = None, 0
            for name, (kind, pins, _) in self.instances.items():
                for pin, expression in pins.items():
                    if not expression or net not in self.module.bits(expression):
                        continue
                    if self.is_output(kind, pin):
                        driver = name
                    else:
                        loads += 1
            for kind, pins in self.added:
                for pin, expression in pins.items():
                    if expression and net in self.module.bits(expression) and not self.is_output(kind, pin):
                        loads += 1
            if loads or driver is None:
                continue
            kind, pins, index = self.instances[driver]
            if kind not in self.functions or SEQUENTIAL.match(kind):
                continue
            for pin, expression in pins.items():
                if expression and not self.is_output(kind, pin):
                    work.extend(self.module.bits(expression))
            self.chunks[index] = None
            del self.instances[driver]
            removed.append(driver)
        return removed

    def text(self):
        chunks = []
        for index, chunk in enumerate(self.chunks):
            if chunk is None:
                continue
            for name, (kind, pins, at) in self.instances.items():
                if at == index and getattr(self, "moved", set()) and name in self.moved:
                    body = ",\n".join(f"    .{pin}({expression})" for pin, expression in pins.items())
                    chunk = f"\n  {kind} {escaped(name)} (\n{body}\n  )"
            chunks.append(chunk)
        text = ";".join(chunks)
        extra = "".join(f"  wire {wire};\n" for wire in self.wires)
        for kind, pins in self.added:
            body = ",\n".join(f"    .{pin}({expression})" for pin, expression in pins.items() if pin != "_name")
            extra += f"  {kind} {pins['_name']} (\n{body}\n  );\n"
        return re.sub(r"\n?endmodule\s*$", lambda _: "\n" + extra + "endmodule\n", text)


def local(prefix, name):
    if not name.startswith(prefix + "/"):
        raise PatchError(f"{name} is not inside {prefix}")
    inner = name[len(prefix) + 1:]
    return inner.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="netlist of the synthesis that the layout was built from")
    parser.add_argument("patch", help="gate-level patch applied to that layout")
    parser.add_argument("after", help="synthesis of the patched release")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--instance", action="append", required=True,
                        help="INSTANCE=MODULE of an instance that the next patch edits")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    base = split_modules(read_text(args.base))
    after = split_modules(read_text(args.after))
    if not base or set(base) != set(after):
        raise PatchError("the two syntheses have different modules")
    named = dict(entry.split("=", 1) for entry in args.instance)
    editors = {prefix: Editor(module, base[module], functions) for prefix, module in named.items()}

    lost = {prefix: [] for prefix in named}
    added = {prefix: 0 for prefix in named}
    for words in patch_commands(args.patch):
        command, name = words[0], words[1]
        prefix = name.split("/", 1)[0]
        if prefix not in editors:
            continue
        editor = editors[prefix]
        if command in ("patch_cell", "patch_register"):
            master, output, net = words[2], words[3], words[4]
            pins = {"_name": escaped(local(prefix, name)), output: escaped(local(prefix, net))}
            for pin in words[5:]:
                terminal, source = tcl_words(pin)
                pins[terminal] = editor.source(prefix, source)
            editor.wires.append(escaped(local(prefix, net)))
            editor.added.append((master, pins))
            added[prefix] += 1
        elif command == "patch_connect":
            entry = editor.instances.get(local(prefix, name))
            if entry is None:
                raise PatchError(f"no instance {name} in the netlist")
            terminal = words[2]
            old = entry[1].get(terminal)
            entry[1][terminal] = editor.source(prefix, words[3])
            editor.moved = getattr(editor, "moved", set()) | {local(prefix, name)}
            if old:
                lost[prefix].append(editor.bit(old))
        elif command == "patch_unread":
            continue
        else:
            raise PatchError(f"{command} is not handled here ({name})")

    out = [f"// generated by scripts/patch_netlist.py from {Path(args.base).name}, {Path(args.patch).name}"
           f" and {Path(args.after).name}; do not edit"]
    for module, text in base.items():
        prefix = next((p for p, m in named.items() if m == module), None)
        if prefix is None:
            out.append(after[module])
            continue
        removed = editors[prefix].sweep(lost[prefix])
        print(f"patch netlist: {prefix}: {added[prefix]} cells added, {len(removed)} removed")
        out.append(editors[prefix].text())
    Path(args.output).write_text("\n\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print(f"patch netlist: {error}")
        sys.exit(1)
