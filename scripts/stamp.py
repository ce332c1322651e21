#!/usr/bin/env python3
"""Content stamp of a flow stage, rewritten only when the hash of its inputs changes."""

import argparse
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

SETTING = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$")
ENVIRONMENT = re.compile(r"::env\(([A-Za-z_][A-Za-z0-9_]*)\)")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_settings(path):
    settings = {}
    with open(path) as f:
        for line in f:
            line = line.split("#", 1)[0]
            match = SETTING.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--files", nargs="*", default=[], help="inputs hashed by content")
    parser.add_argument("--scripts", nargs="*", default=[],
                        help="Tcl inputs, hashed by content, whose ::env names select settings")
    parser.add_argument("--settings", nargs="*", default=[],
                        help="make fragments that hold the settings, a later one overriding an earlier one")
    parser.add_argument("--names", nargs="*", default=[], help="setting names or patterns")
    parser.add_argument("--text", nargs="*", default=[], help="other values that the stage depends on")
    args = parser.parse_args()

    entries = []
    for path in args.files + args.scripts:
        if not Path(path).is_file():
            print(f"stamp {args.stamp}: input {path} is missing", file=sys.stderr)
            return 1
        entries.append(f"file {path} {file_digest(path)}")

    patterns = list(args.names)
    for path in args.scripts:
        patterns += ENVIRONMENT.findall(Path(path).read_text())
    if args.settings:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        for name in sorted(settings):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                entries.append(f"setting {name} = {settings[name]}")

    for text in args.text:
        entries.append(f"text {' '.join(text.split())}")

    entries = sorted(set(entries))
    digest = hashlib.sha256("\n".join(entries).encode()).hexdigest()
    content = digest + "\n" + "".join(entry + "\n" for entry in entries)

    old = args.stamp.read_text() if args.stamp.is_file() else ""
    if old == content:
        return 0

    # name what changed, for the log
    old_entries = set(old.splitlines()[1:])
    changed = [entry for entry in entries if entry not in old_entries]
    print(f"stamp {args.stamp}: {len(changed)} inputs changed")
    for entry in changed[:12]:
        print(f"  {entry[:120]}")
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.stamp.with_suffix(".new")
    temporary.write_text(content)
    temporary.replace(args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
