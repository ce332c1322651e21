#!/usr/bin/env python3
"""Listed misses of the testbench: cases on which the frozen RTL does not give the model's outputs."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = "platforms/asap7/verilog/stdcell"
MACRO_MODEL = "tb/fakeregfile_128x64.sv"
CASE_FILES = ("ctrl", "pix", "out", "res")
NAME = re.compile(r"^\w+$")
KIT_CELL = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL)\b")

STILL_FAILS = 1
CANNOT_RUN = 2
NOW_PASSES = 3


class CheckError(Exception):
    pass


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# list and cases

def read_list(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the list of misses: {error}")
    misses = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        words = line.split(None, 1)
        if len(words) != 2 or not NAME.match(words[0]):
            raise CheckError(f"{path}:{number}: unparsed line, a name and a reason are expected: {line.strip()}")
        if words[0] in misses:
            raise CheckError(f"{path}:{number}: {words[0]} is listed twice")
        misses[words[0]] = words[1].strip()
    return misses


def check_cases(names, cases):
    for name in names:
        for part in CASE_FILES:
            path = ROOT / cases / name / f"{part}.hex"
            if not path.is_file() or path.stat().st_size == 0:
                raise CheckError(f"{path.relative_to(ROOT)} is missing or empty (written by model/gen_cases.py {name})")


def read_design(path):
    try:
        return json.loads((ROOT / path).read_text())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


# build

def cell_models(sources, work):
    """Renamed copies of the kit's RVT models for the threshold flavours that the RTL uses."""
    used = set()
    for source in sources:
        used |= set(KIT_CELL.findall((ROOT / source).read_text()))
    if not used:
        return []
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit = Path(flow_home) / KIT_MODELS
    texts = {path: path.read_text() for path in sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))}
    if not texts:
        raise CheckError(f"no RVT cell models in {kit}")

    folder = work / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    models = []
    for flavour in sorted({flavour for _, flavour in used}):
        needed = set()
        for cell in sorted(cell for cell, each in used if each == flavour):
            found = [path for path, text in texts.items() if f"module {cell}_ASAP7_75t_R " in text]
            if not found:
                raise CheckError(f"the kit has no model of {cell}_ASAP7_75t_R for {cell}_ASAP7_75t_{flavour}")
            needed.add(found[0])
        for path in sorted(needed):
            model = folder / f"{path.stem}_{flavour}.v"
            model.write_text(texts[path].replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            models.append(model)
    return models


def build(work, jobs, design, bench_design):
    bench = bench_design["bench"]
    sources = design["files"] + [MACRO_MODEL] + bench["files"]
    for source in sources:
        if not (ROOT / source).is_file():
            raise CheckError(f"{source} not found")
    if not shutil.which("verilator"):
        raise CheckError("verilator not found")
    models = cell_models(design["files"], work)

    # the options of the sign-off's bench build: warnings stop nothing, and
    # registers start from the fill that +verilator+seed picks
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(jobs), "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench"]
    command += [f"-I{path}" for path in design.get("inc", []) + bench.get("inc", [])]
    command += [f"-D{define}" for define in design.get("defines", []) + bench.get("defines", [])]
    command += sources + [str(model) for model in models]
    log = work / "build.log"
    with open(log, "w") as f:
        f.write(" ".join(command) + "\n")
        f.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=f, stderr=subprocess.STDOUT)
    program = work / "obj" / "bench"
    if result.returncode or not program.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("%Error")]
        first = errors[0] if errors else f"exit status {result.returncode}"
        raise CheckError(f"the testbench does not build: {first[:200]}; see {shown(log)}")
    period = design["clocks"][0]["period_ns"]
    return program, f"{period:g}"


# runs

def judge(output, status):
    """True and a note when the run ends with BENCH PASS and nothing went wrong, else False and the trouble."""
    lines = output.splitlines()
    printed = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    mismatches = [line[len("MISMATCH "):] for line in lines if line.startswith("MISMATCH ")]
    errors = [line.strip() for line in lines if re.search(r"%Error|%Fatal|Assertion failed", line)]
    failed = any(line == "BENCH FAIL" for line in printed)
    if status == 0 and printed and printed[-1] == "BENCH PASS" and not failed and not errors:
        return True, "ends with BENCH PASS"

    if status < 0:
        trouble = f"killed by signal {-status}"
    elif failed:
        trouble = next((line for line in reversed(printed) if line.endswith(" mismatches")), "BENCH FAIL")
    elif errors:
        trouble = errors[0]
    elif status:
        trouble = f"exit status {status}"
    else:
        trouble = "no BENCH PASS at the end" + (f", last line: {printed[-1]}" if printed else ", nothing printed")
    if mismatches:
        trouble += f", first {mismatches[0]}"
    return False, trouble[:240]


def run(program, name, cases, period, folder, seconds):
    command = [str(program), "+verilator+seed+1", f"+test={name}", f"+cases={cases}", f"+period_ns={period}"]
    (folder / f"{name}.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    log = folder / f"{name}.log"
    with open(log, "w") as f:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=f, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return False, f"no verdict after {seconds} s"
        except OSError as error:
            raise CheckError(f"the testbench did not start: {error}")
    if result.returncode in (126, 127):
        raise CheckError(f"the testbench did not start, exit status {result.returncode}; see {shown(log)}")
    return judge(log.read_text(errors="replace"), result.returncode)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", default="tests/misses.txt", help="listed misses, a name and a reason a line")
    parser.add_argument("--work", default="build/bench_misses", help="build and log folder")
    parser.add_argument("--design", default="design.json", help="design description whose RTL is run")
    parser.add_argument("--bench-design", help="design description whose bench and cases are used, by default --design")
    parser.add_argument("--program", help="a testbench built before, in place of a new build")
    parser.add_argument("--period-ns", help="clock period given to the runs, by default the first clock's")
    parser.add_argument("--seconds", type=int, default=120, help="time allowed to each run")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="build threads")
    args = parser.parse_args()

    work = Path(args.work)
    if not work.is_absolute():
        work = ROOT / work
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        misses = read_list(ROOT / args.list)
        if not misses:
            print(f"bench misses: none listed in {args.list}")
            return 0
        design = read_design(args.design)
        bench_design = read_design(args.bench_design or args.design)
        cases = bench_design["bench"]["data"][0]
        check_cases(misses, cases)
        if args.program:
            program = Path(args.program).resolve()
            period = f"{design['clocks'][0]['period_ns']:g}"
        else:
            program, period = build(work, args.jobs, design, bench_design)
        period = args.period_ns or period
        built = time.time() - started

        folder = work / "runs"
        folder.mkdir(exist_ok=True)
        verdicts = {}
        for name, reason in misses.items():
            passed, note = run(program, name, cases, period, folder, args.seconds)
            verdicts[name] = passed
            if passed:
                print(f"NOW PASSES  {name}: {note}; listed as: {reason}")
            else:
                print(f"MISS        {name}: {note}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"bench misses cannot run: {error}")
        return CANNOT_RUN

    passing = [name for name, passed in verdicts.items() if passed]
    summary = (f"bench misses: {len(misses)} listed, {len(misses) - len(passing)} still fail, "
               f"{len(passing)} now pass (build {built:.0f} s, runs {time.time() - started - built:.1f} s, "
               f"logs in {shown(folder)})")
    print(summary)
    if passing:
        verb = "passes" if len(passing) == 1 else "pass"
        print(f"news: {', '.join(passing)} now {verb} on this RTL, to be moved into the bench runs and off {args.list}")
        return NOW_PASSES
    return STILL_FAILS


if __name__ == "__main__":
    # a fault of the script itself must not pass for a verdict
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("bench misses cannot run")
        sys.exit(CANNOT_RUN)
