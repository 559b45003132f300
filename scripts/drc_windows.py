#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy

WINDOW_UM = 10.0
NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")
BOUNDARY_LAYER = 235


class Failure(Exception):
    pass


def die_area(folder):
    """Die box in um from the layout that the run exported."""
    path = folder / "layout" / "final.def"
    if not path.is_file():
        raise Failure(f"{path} missing")
    units = die = None
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                if len(numbers) != 4:
                    raise Failure(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            if units and die:
                return [value / units for value in die]
    raise Failure(f"{path}: no UNITS or DIEAREA")


def shape_boxes(path):
    """Bounding boxes (um) of every shape in a window's GDS, the die boundary left out."""
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells")
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        for shape in tops[0].begin_shapes_rec(index).each():
            box = shape.shape().bbox().transformed(shape.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
    return numpy.array(boxes, dtype=float).reshape(-1, 4) * layout.dbu


def place_window(path, boxes, grid):
    """The grid cell that a window's GDS was cut around. The GDS holds whole shapes and cells that
    touch the window, so every shape lies within a cell's width of its own grid cell and about a
    window's width from any other. Returns (column, row, farthest shape from the cell in um)."""
    x0, y0, columns, rows, pitch_x, pitch_y = grid
    if len(boxes) == 0:
        raise Failure(f"{path}: no shapes to place the window by")
    centre_x = numpy.median((boxes[:, 0] + boxes[:, 2]) / 2)
    centre_y = numpy.median((boxes[:, 1] + boxes[:, 3]) / 2)
    guess_column = int((centre_x - x0) // pitch_x)
    guess_row = int((centre_y - y0) // pitch_y)
    fits = []
    for column in range(max(0, guess_column - 3), min(columns, guess_column + 4)):
        for row in range(max(0, guess_row - 3), min(rows, guess_row + 4)):
            left, bottom = x0 + column * pitch_x, y0 + row * pitch_y
            right, top = left + pitch_x, bottom + pitch_y
            gap_x = numpy.maximum(numpy.maximum(left - boxes[:, 2], boxes[:, 0] - right), 0)
            gap_y = numpy.maximum(numpy.maximum(bottom - boxes[:, 3], boxes[:, 1] - top), 0)
            fits.append((float(numpy.maximum(gap_x, gap_y).max()), column, row))
    fits.sort()
    best = fits[0]
    runner_up = fits[1][0] if len(fits) > 1 else math.inf
    # On release 1.4's 120 windows the farthest shape lay up to 5.9 um from its own cell (a wide cell
    # that touches the window) and at least 9.9 um from any other cell.
    pitch = min(pitch_x, pitch_y)
    if best[0] > 0.75 * pitch or runner_up - best[0] < 0.3 * pitch:
        raise Failure(f"{path}: window not placed; best cell {best[1:]} at {best[0]:.2f} um, next at "
                      f"{runner_up:.2f} um")
    return best[1], best[2], best[0]


def read_draw(folder):
    """Result and windows of one drc run's output folder."""
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Failure(f"{report_path} missing")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict) or "status" not in check:
        raise Failure(f"{report_path}: no drc check")
    notes = check.get("notes", [])
    sampled = [NOTE.search(note) for note in notes]
    sampled = [match for match in sampled if match]
    if len(sampled) != 1:
        raise Failure(f"{report_path}: no note of the windows checked ({notes})")
    checked, total = int(sampled[0].group(1)), int(sampled[0].group(2))

    die = die_area(folder)
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = math.ceil(width / WINDOW_UM - 1e-9), math.ceil(height / WINDOW_UM - 1e-9)
    if columns * rows != total:
        raise Failure(f"{folder}: a grid of {columns} x {rows} windows on the die does not give the "
                      f"report's {total}")
    grid = (die[0], die[1], columns, rows, width / columns, height / rows)

    files = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
    if len(files) != checked:
        raise Failure(f"{folder}/drc: {len(files)} window files, the report names {checked}")
    windows = {}
    for path in files:
        column, row, halo = place_window(path, shape_boxes(path), grid)
        if (column, row) in windows:
            raise Failure(f"{path}: same cell ({column}, {row}) as {windows[(column, row)][0].name}")
        windows[(column, row)] = (path, halo)

    violations = check.get("figures", {}).get("drc_violations", {}).get("value")
    items = [f"{item['name']} {item['status']}" for item in check.get("items", [])]
    return {"status": check["status"], "violations": violations, "items": items, "grid": grid,
            "windows": windows, "total": total, "seconds": check.get("seconds")}


def read_boxes(path):
    boxes = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        try:
            values = [float(w) for w in words[:4]]
        except ValueError:
            values = []
        # A straight wire's box has no width in one direction
        if len(words) not in (4, 5) or len(values) != 4 or values[0] > values[2] or values[1] > values[3]:
            raise Failure(f"{path}:{number}: not 'x0 y0 x1 y1 [name]' in um: {line.strip()}")
        boxes.append((values, words[4] if len(words) == 5 else f"box{len(boxes) + 1}"))
    if not boxes:
        raise Failure(f"{path}: no boxes")
    return boxes


def net_boxes(def_path, names):
    """Box (um) of each named net's routed wiring in a DEF: the points of its wire paths and vias."""
    wanted = set(names)
    boxes = {}
    units = None
    in_nets = False
    current = None
    routed = False
    points = []
    with open(def_path) as definition:
        for line in definition:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                break
            elif in_nets and words[:1] == ["-"]:
                current = words[1].replace("\\", "") if len(words) > 1 else None
                current = current if current in wanted else None
                points = []
                routed = False
            if in_nets and current:
                # The pins come first, then '+ ROUTED' and 'NEW' paths of points ( x y [ext] ), with '*'
                # for the coordinate of the point before
                text = line
                if not routed:
                    start = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", line)
                    if not start:
                        text = ""
                    else:
                        routed = True
                        text = line[start.end():]
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", text):
                    last = points[-1] if points else (None, None)
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if x is None or y is None:
                        raise Failure(f"{def_path}: net {current}: '*' with no point before: {line.strip()}")
                    points.append((x, y))
                if line.rstrip().endswith(";"):
                    wired = points
                    if wired:
                        xs, ys = zip(*wired)
                        boxes[current] = (min(xs), min(ys), max(xs), max(ys))
                    current = None
    if not units:
        raise Failure(f"{def_path}: no UNITS")
    missing = sorted(wanted - set(boxes))
    if missing:
        raise Failure(f"{def_path}: no wiring found for {', '.join(missing)}")
    return [([value / units for value in boxes[name]], name) for name in names]


def main():
    parser = argparse.ArgumentParser(description="Windows that sampled drc runs checked, and whether "
                                     "they cover given boxes.")
    parser.add_argument("folders", nargs="+", type=Path, help="output folders of signoff run --only drc")
    parser.add_argument("--boxes", type=Path, help="file of boxes, one 'x0 y0 x1 y1 [name]' in um a line")
    parser.add_argument("--def", dest="def_path", type=Path,
                        help="routed DEF: the boxes of the nets named by --nets are taken from its wiring")
    parser.add_argument("--nets", type=Path, help="file of net names, one a line, with --def")
    parser.add_argument("--require-cover", action="store_true", help="fail unless every box is covered")
    args = parser.parse_args()

    try:
        boxes = read_boxes(args.boxes) if args.boxes else []
        if args.nets or args.def_path:
            if not (args.nets and args.def_path):
                raise Failure("--nets and --def go together")
            names = [line.split()[0] for line in open(args.nets) if line.split()]
            if not names:
                raise Failure(f"{args.nets}: no net names")
            boxes += net_boxes(args.def_path, names)
        draws = [(folder, read_draw(folder)) for folder in args.folders]
        grids = {draw["grid"] for _, draw in draws}
        if len(grids) != 1:
            raise Failure("the runs are of different dies")
    except (Failure, OSError, ValueError) as error:
        sys.exit(f"FAIL drc windows: {error}")

    # DRAWS
    x0, y0, columns, rows, pitch_x, pitch_y = grids.pop()
    checked = set()
    failed = 0
    for folder, draw in draws:
        failed += draw["status"] != "pass"
        fresh = len(set(draw["windows"]) - checked)
        print(f"draw {folder}: drc {draw['status']}, {draw['violations']} violations, "
              f"{len(draw['windows'])} of {draw['total']} windows ({fresh} not in the draws above), "
              f"{draw['seconds']} s; {'; '.join(draw['items'])}")
        for (column, row), (path, halo) in sorted(draw["windows"].items()):
            left, bottom = x0 + column * pitch_x, y0 + row * pitch_y
            print(f"  {path.name:14} cell {column:2},{row:2}  {left:8.3f} {bottom:8.3f} "
                  f"{left + pitch_x:8.3f} {bottom + pitch_y:8.3f}  halo {halo:.2f} um")
        checked |= set(draw["windows"])
    print(f"distinct windows over {len(draws)} draws: {len(checked)} of {columns * rows} "
          f"(grid {columns} x {rows}, {pitch_x:.3f} x {pitch_y:.3f} um)")

    # MAP
    # Draws that checked each window, north row first; '.' for none
    for row in reversed(range(rows)):
        marks = [sum((column, row) in draw["windows"] for _, draw in draws) for column in range(columns)]
        print(f"  {row:3} " + "".join(str(min(mark, 9)) if mark else "." for mark in marks))

    # BOXES
    uncovered = 0
    for (bx0, by0, bx1, by1), name in boxes:
        cells = [(c, r) for c in range(columns) for r in range(rows)
                 if x0 + c * pitch_x < bx1 and x0 + (c + 1) * pitch_x > bx0
                 and y0 + r * pitch_y < by1 and y0 + (r + 1) * pitch_y > by0]
        area = sum((min(bx1, x0 + (c + 1) * pitch_x) - max(bx0, x0 + c * pitch_x))
                   * (min(by1, y0 + (r + 1) * pitch_y) - max(by0, y0 + r * pitch_y))
                   for c, r in cells if (c, r) in checked)
        if (bx1 - bx0) * (by1 - by0) > 0:
            share = 100.0 * area / ((bx1 - bx0) * (by1 - by0))
        else:
            share = 100.0 * sum(cell in checked for cell in cells) / max(len(cells), 1)
        inside = [cell for cell in cells if cell in checked]
        verdict = "covered" if len(inside) == len(cells) and cells else "NOT covered"
        uncovered += verdict != "covered"
        print(f"box {name}: {bx0} {by0} {bx1} {by1} um, {verdict}: {len(inside)} of {len(cells)} windows "
              f"checked, {share:.1f}% of its area")
    if boxes:
        print(f"boxes covered: {len(boxes) - uncovered} of {len(boxes)}")
    if failed:
        sys.exit(f"FAIL drc windows: drc failed in {failed} of {len(draws)} draws")
    if args.require_cover and uncovered:
        sys.exit(f"FAIL drc windows: {uncovered} boxes not covered")


if __name__ == "__main__":
    main()
