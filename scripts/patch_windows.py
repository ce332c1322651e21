#!/usr/bin/env python3
"""Windows of 10 um that a patch touched, and which of them DRC runs have judged."""

import argparse
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0


class WindowError(Exception):
    pass


def def_sections(path):
    # the two writers escape hierarchy dividers differently, so names are compared without escapes
    text = Path(path).read_text().replace("\\", "")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise WindowError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))

    components = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not block:
        raise WindowError(f"{path}: no COMPONENTS section")
    for entry in block.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry, flags=re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

    nets = {}
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.M | re.S)
    if not block:
        raise WindowError(f"{path}: no NETS section")
    for entry in re.split(r"\n\s*- ", "\n" + block.group(1)):
        entry = entry.strip()
        if entry:
            nets[entry.split()[0]] = entry
    return scale, [int(value) for value in die.groups()], components, nets


def segments(entry):
    """Boxes of the wires of a DEF net, in database units, point to point."""
    boxes = []
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return boxes
    for statement in re.split(r"\bNEW\b", routing[1]):
        previous = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            point = (x, y)
            if previous is not None:
                boxes.append((min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
            else:
                boxes.append((x, y, x, y))
            previous = point
    return boxes


def grid(scale, die):
    """Columns, rows and their pitches: the die cut into windows of at most 10 um."""
    width, height = die[2] - die[0], die[3] - die[1]
    columns = int(-(-width // (WINDOW_UM * scale)))
    rows = int(-(-height // (WINDOW_UM * scale)))
    return columns, rows, width / columns, height / rows


def windows_of(box, scale, die):
    columns, rows, pitch_x, pitch_y = grid(scale, die)
    first_column = max(0, int((box[0] - die[0]) // pitch_x))
    last_column = min(columns - 1, int((box[2] - die[0]) // pitch_x))
    first_row = max(0, int((box[1] - die[1]) // pitch_y))
    last_row = min(rows - 1, int((box[3] - die[1]) // pitch_y))
    return {(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


def judged_windows(folders, scale, die):
    """Windows cut by DRC runs, each found from the centre of the shapes of its clip.

    A clip holds the wires that cross its edges whole, so the centre is taken on the
    layer with the most shapes among those that stay within two windows."""
    import klayout.db as kdb

    columns, rows, pitch_x, pitch_y = grid(scale, die)
    judged = {}
    for folder in folders:
        clips = sorted(Path(folder).glob("window*.gds"))
        if not clips:
            raise WindowError(f"{folder}: no window*.gds")
        for clip in clips:
            layout = kdb.Layout()
            layout.read(str(clip))
            top = layout.top_cell()
            best = None
            for layer in layout.layer_indexes():
                box = kdb.Box()
                count = 0
                for shape in top.shapes(layer).each():
                    box += shape.bbox()
                    count += 1
                size = box.to_dtype(layout.dbu)
                if count and size.width() < 2 * pitch_x / scale and size.height() < 2 * pitch_y / scale:
                    if best is None or count > best[0]:
                        best = (count, size.center())
            if best is None:
                raise WindowError(f"{clip}: no layer that stays within its window")
            centre = best[1]
            window = (int((centre.x * scale - die[0]) // pitch_x), int((centre.y * scale - die[1]) // pitch_y))
            judged.setdefault(window, set()).add(str(folder))
    return judged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the database that the patch was applied to")
    parser.add_argument("final", help="DEF of the patched database")
    parser.add_argument("--drc", nargs="*", default=[], help="drc folders of sign-off runs")
    args = parser.parse_args()

    scale, die, start_cells, start_nets = def_sections(args.start)
    _, _, final_cells, final_nets = def_sections(args.final)
    touched = set()
    added = [name for name, (master, _, _) in final_cells.items()
             if name not in start_cells and not master.startswith(("FILLER", "TAPCELL", "DECAP"))]
    for name in added:
        _, x, y = final_cells[name]
        touched |= windows_of((x, y, x, y), scale, die)
    changed = [name for name, entry in final_nets.items() if start_nets.get(name) != entry]
    for name in changed:
        for box in segments(final_nets[name]):
            touched |= windows_of(box, scale, die)
    for name in start_nets:
        if name not in final_nets:
            changed.append(name)
            for box in segments(start_nets[name]):
                touched |= windows_of(box, scale, die)

    columns, rows, pitch_x, pitch_y = grid(scale, die)
    print(f"die: {columns} x {rows} windows of {pitch_x / scale:.3f} x {pitch_y / scale:.3f} um")
    print(f"patch: {len(added)} cells added, {len(changed)} nets changed, {len(touched)} windows touched")
    print("touched: " + " ".join(f"({column},{row})" for column, row in sorted(touched)))
    if not args.drc:
        return 0
    judged = judged_windows(args.drc, scale, die)
    covered = [window for window in sorted(touched) if window in judged]
    missing = [window for window in sorted(touched) if window not in judged]
    print(f"drc: {len(judged)} of {columns * rows} windows judged by {len(args.drc)} runs")
    for folder in args.drc:
        mine = [window for window in covered if str(folder) in judged[window]]
        print(f"  {folder}: {len(mine)} touched windows")
    print(f"touched windows judged: {len(covered)} of {len(touched)}")
    if missing:
        print("not judged: " + " ".join(f"({column},{row})" for column, row in missing))
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except WindowError as error:
        print(f"patch windows: {error}")
        sys.exit(2)
