#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC runs checked, run by run."""

import argparse
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

SMALL_SHAPE_UM = 3.0


class InputError(Exception):
    pass


def die_area(path):
    """Die of a DEF in microns, and the design's name."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read(200000)
    except OSError as error:
        raise InputError(f"DEF {path} not readable: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not design:
        raise InputError(f"{path} is not a DEF with one rectangular die")
    scale = float(units.group(1))
    return tuple(int(value) / scale for value in die.groups()), design.group(1)


# Sign-off DRC windows

def window_files(folder, design):
    pattern = re.compile(r"window(\d+)\.gds$")
    for candidate in (folder, os.path.join(folder, "drc"), os.path.join(folder, design, "drc")):
        if os.path.isdir(candidate):
            found = sorted((int(match.group(1)), os.path.join(candidate, name))
                           for name in os.listdir(candidate) for match in [pattern.match(name)] if match)
            if found:
                return candidate, [path for _, path in found]
    if not os.path.isdir(folder):
        raise InputError(f"DRC run folder {folder} not found")
    raise InputError(f"DRC run folder {folder} holds no window*.gds files (nor do drc or {design}/drc below it)")


def name_window(path, die_um, columns, rows, halo, min_share, min_margin):
    """Window of one DRC window GDS, or None and the reason."""
    import klayout.db as db
    import numpy as np

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return path, None, f"not readable: {error}"
    if len(layout.top_cells()) != 1:
        return path, None, f"{len(layout.top_cells())} top cells"
    top = layout.top_cell()
    if layout.cells() > 1:
        top.flatten(True)

    limit = SMALL_SHAPE_UM / layout.dbu
    boxes = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            box = shape.bbox()
            if box.width() < limit and box.height() < limit:
                boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        return path, None, "no shapes smaller than 3 um"

    # A window file holds whole shapes that reach the window or a halo of
    # about 0.7 um around it, and now and then a stray cell several um out.
    # The centre of the small shapes' extent can land in a neighbour where
    # one side of a window is empty, so the file is named after the window
    # whose halo box touches the largest share of its small shapes instead,
    # and only when that share is high and clearly ahead of the next.
    shapes = np.array(boxes, dtype=float) * layout.dbu
    x0, y0, x1, y1 = die_um
    width, height = (x1 - x0) / columns, (y1 - y0) / rows
    centre_columns = np.floor(((shapes[:, 0] + shapes[:, 2]) / 2 - x0) / width).astype(int)
    centre_rows = np.floor(((shapes[:, 1] + shapes[:, 3]) / 2 - y0) / height).astype(int)
    candidates = {(column, row) for column, row in zip(centre_columns.tolist(), centre_rows.tolist())
                  if 0 <= column < columns and 0 <= row < rows}
    shares = []
    for column, row in candidates:
        left, bottom = x0 + column * width - halo, y0 + row * height - halo
        right, top_edge = x0 + (column + 1) * width + halo, y0 + (row + 1) * height + halo
        touching = ((shapes[:, 0] <= right) & (shapes[:, 2] >= left)
                    & (shapes[:, 1] <= top_edge) & (shapes[:, 3] >= bottom))
        shares.append((float(touching.mean()), (column, row)))
    if not shares:
        return path, None, "no small shape on the die"
    shares.sort(reverse=True)
    best, window = shares[0]
    runner_up = shares[1][0] if len(shares) > 1 else 0.0
    detail = (best, runner_up, len(shapes))
    if best < min_share:
        return path, None, f"best window {label(window)} touches only {best:.1%} of {len(shapes)} small shapes"
    if best - runner_up < min_margin:
        return path, None, (f"windows {label(window)} and {label(shares[1][1])} touch {best:.1%} and "
                            f"{runner_up:.1%} of {len(shapes)} small shapes")
    return path, window, detail


def label(window):
    return f"{window[0]},{window[1]}"


def shown(path):
    """A path inside the checkout relative to it; one outside by its own name only."""
    text = os.path.abspath(path)
    here = os.getcwd() + os.sep
    return text[len(here):] if text.startswith(here) else f"{os.path.basename(text)} (outside the checkout)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its die")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off DRC folders or sign-off output folders")
    parser.add_argument("--columns", type=int, default=33)
    parser.add_argument("--rows", type=int, default=21)
    parser.add_argument("--halo", type=float, default=1.0, help="um around a window when naming its file")
    parser.add_argument("--min-share", type=float, default=0.9)
    parser.add_argument("--min-margin", type=float, default=0.02)
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    def finish(status, message):
        say(message)
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        sys.exit(status)

    try:
        die_um, design = die_area(args.def_file)
        runs = [(folder, *window_files(folder, design)) for folder in args.runs]
    except InputError as error:
        finish(1, f"FAIL drc_windows: {error}")
    total = args.columns * args.rows
    say(f"die {die_um[2] - die_um[0]:.3f} x {die_um[3] - die_um[1]:.3f} um in {args.columns} x {args.rows} "
        f"= {total} windows")
    say()
    say(f"{'run':40} {'files':>5} {'named':>5} {'new':>5} {'so far':>6}")

    seen = set()
    failures = []
    for folder, drc_dir, files in runs:
        with ProcessPoolExecutor(max_workers=max(1, args.threads)) as pool:
            named = list(pool.map(name_window, files, [die_um] * len(files), [args.columns] * len(files),
                                  [args.rows] * len(files), [args.halo] * len(files),
                                  [args.min_share] * len(files), [args.min_margin] * len(files)))
        windows = {}
        for path, window, detail in named:
            if window is None:
                failures.append(f"{shown(path)} can't be named: {detail}")
                continue
            if window in windows:
                failures.append(f"{shown(path)} and {shown(windows[window])} both name window {label(window)}")
            windows[window] = path
        new = set(windows) - seen
        seen |= new
        say(f"{shown(folder):40} {len(files):5} {len(windows):5} {len(new):5} {len(seen):6}")

    if failures:
        for failure in failures:
            say(f"error: {failure}")
        finish(1, f"FAIL drc_windows: {len(failures)} window files can't be named or name a window twice")
    say()
    finish(0, f"drc_windows: {len(runs)} runs checked {len(seen)} of {total} windows "
              f"({100.0 * len(seen) / total:.0f}%)")


if __name__ == "__main__":
    main()
