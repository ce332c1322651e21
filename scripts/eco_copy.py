#!/usr/bin/env python3
"""Copy of the project's RTL, bench and model with the ECO patches applied in order."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests/misses.txt", "design.json"]


def fail(message):
    print(f"eco copy: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patches", nargs="+", type=Path, help="unified diffs for patch -p1, applied in this order")
    parser.add_argument("--out", required=True, type=Path, help="copy folder, relative to the project's root")
    args = parser.parse_args()

    if args.out.is_absolute():
        fail("the copy folder must be given relative to the project's root, since design.json names it")
    copy = ROOT / args.out
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)

    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, copy / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, copy / name)

    # a patch that does not apply exactly stops the copy
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-F", "0",
                                 "-d", str(copy), "-i", str(ROOT / patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode:
            fail(f"{patch} does not apply: {result.stderr.strip() or result.stdout.strip()}")
    rejects = sorted(copy.rglob("*.rej")) + sorted(copy.rglob("*.orig"))
    if rejects:
        fail(f"patch left {rejects[0].relative_to(copy)}")

    # cases are generated files, written by the copy's own generator
    result = subprocess.run([sys.executable, str(copy / "model" / "gen_cases.py")], cwd=copy,
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"the copy's case generator failed: {result.stderr.strip()[-400:]}")
    (copy / "gen_cases.log").write_text(result.stdout)

    # paths of the copy's design, counted from the project's root as the sign-off reads them
    design_path = copy / "design.json"
    design = json.loads(design_path.read_text())
    prefix = args.out.as_posix()
    cases = f"{prefix}/tests/cases"
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["model"] = f"{prefix}/{design['model']}"
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["data"] = [cases]
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    for name in design["files"] + bench["files"] + [design["model"]]:
        if not (ROOT / name).is_file():
            fail(f"{name}, named by the copy's design.json, is missing")
    print(f"eco copy: {prefix} from {len(args.patches)} patches, {len(list((copy / 'tests' / 'cases').iterdir()))} cases")


if __name__ == "__main__":
    main()
