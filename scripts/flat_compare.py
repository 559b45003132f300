#!/usr/bin/env python3
"""Sets the flat timing's worst paths beside the sign-off's level runs, as an RST table a run."""
import argparse
import os
import re
import sys

RUNS = (
    ("ss_func", "setup", "func", "SS", "max"),
    ("ss_shift", "setup", "shift", "SS", "max"),
    ("ff_func", "hold", "func", "FF", "min"),
    ("ff_shift", "hold", "shift", "FF", "min"),
)
SLICE = re.compile(r"^(u_slice[0-3])/(.+)$")


def read_flat(path):
    ends = {}
    with open(path) as reader:
        header = reader.readline().rstrip("\n").split("\t")
        for line in reader:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            row["slack"] = float(row["slack_ps"])
            row["crossings"] = [pin for pin in row.get("crossings", "").split(",") if pin]
            known = ends.get(row["endpoint"])
            if known is None or row["slack"] < known["slack"]:
                ends[row["endpoint"]] = row
    return list(ends.values())


def read_signoff(folder, mode, corner, delay):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"flat_compare: no sign-off timing report {path}")
    slacks = {}
    with open(path) as reader:
        for line in reader:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay or len(fields) < 6:
                continue
            slack = float(fields[4]) * 1000.0
            endpoint = fields[5]
            if endpoint not in slacks or slack < slacks[endpoint]:
                slacks[endpoint] = slack
    if not slacks:
        sys.exit(f"flat_compare: no {delay} slack in {path}")
    return slacks


def classify(row):
    end = SLICE.match(row["endpoint"])
    start = SLICE.match(row["startpoint"])
    if end is None:
        if row["crossings"] or start:
            source = start.group(1) if start else row["crossings"][0].split("/")[0]
            return "from_slice", row["endpoint"], f"from {source}"
        return "top", row["endpoint"], "top"
    slice_name = end.group(1)
    entries = [pin for pin in row["crossings"] if pin.startswith(slice_name + "/")]
    if entries:
        return "into_slice", entries[-1], f"into {entries[-1]}"
    return "inside_slice", end.group(2), f"in {slice_name}"


def note(kind, difference, same_rc, tolerance):
    if difference is None:
        return "not timed by the sign-off"
    if abs(difference) <= tolerance:
        return "agrees"
    if same_rc is not None and abs(same_rc) <= tolerance:
        return "extraction; agrees on the sign-off's parasitics"
    if kind == "from_slice":
        return "crosses the boundary; the top's sign-off takes the slice's clock-to-output from its Liberty view"
    if kind == "into_slice":
        return "crosses the boundary; the top's sign-off ends at the slice pin with its Liberty view's check"
    return "UNEXPLAINED"


def table(rows, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header = ("Endpoint", "Startpoint", "Path", "Flat (ps)", "Flat, sign-off's parasitics (ps)", "Sign-off (ps)",
              "Flat - sign-off (ps)", "Note")
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat timing (RUN_worst.tsv)")
    parser.add_argument("--flat-signoff-rc", help="folder of the flat timing run on the sign-off's parasitics")
    parser.add_argument("--top", required=True, help="output folder of the top's sign-off run")
    parser.add_argument("--slice", help="output folder of the slice's sign-off run")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    unexplained = []
    for run, check, mode, corner, delay in RUNS:
        path = os.path.join(args.flat, f"{run}_worst.tsv")
        if not os.path.exists(path):
            sys.exit(f"flat_compare: no worst endpoints of {run} in {path}")
        same_rc = {}
        if args.flat_signoff_rc:
            rc_path = os.path.join(args.flat_signoff_rc, f"{run}_worst.tsv")
            if not os.path.exists(rc_path):
                sys.exit(f"flat_compare: no worst endpoints of {run} in {rc_path}")
            same_rc = {row["endpoint"]: row["slack"] for row in read_flat(rc_path)}
        top = read_signoff(args.top, mode, corner, delay)
        inner = read_signoff(args.slice, mode, corner, delay) if args.slice else {}

        # The four slices are copies, so a path inside them is listed once, at its worst copy.
        chosen = []
        inside = set()
        for row in sorted(read_flat(path), key=lambda row: row["slack"]):
            kind, target, where = classify(row)
            if kind == "inside_slice":
                if target in inside:
                    continue
                inside.add(target)
            chosen.append((row, kind, target, where))
            if len(chosen) == args.count:
                break

        # The worst path each way across the slice boundary follows the table, whatever its rank.
        crossing = []
        for wanted in ("from_slice", "into_slice"):
            for row in sorted(read_flat(path), key=lambda row: row["slack"]):
                kind, target, where = classify(row)
                if kind == wanted:
                    crossing.append((row, kind, target, where))
                    break

        rows = []
        boundary = []
        for row, kind, target, where in chosen + crossing:
            figures = inner if kind == "inside_slice" else top
            signoff = figures.get(target)
            difference = None if signoff is None else row["slack"] - signoff
            rc = same_rc.get(row["endpoint"])
            verdict = note(kind, difference, None if rc is None or signoff is None else rc - signoff, args.tolerance)
            if kind == "inside_slice" and signoff is None and not args.slice:
                verdict = "inside the slice; the top's sign-off does not time it"
            if verdict == "UNEXPLAINED" or (signoff is None and (kind != "inside_slice" or args.slice)):
                unexplained.append(f"{run} {row['endpoint']}")
            cells = (
                f"``{row['endpoint']}``", f"``{row['startpoint']}``", where, f"{row['slack']:.1f}",
                "--" if rc is None else f"{rc:.1f}", "--" if signoff is None else f"{signoff:.1f}",
                "--" if difference is None else f"{difference:+.1f}", verdict)
            (rows if len(rows) < len(chosen) else boundary).append(cells)
        title = f"{check.capitalize()} at {corner} in {mode} mode, the {len(rows)} worst flat endpoints"
        lines.extend(table(rows, title))
        if boundary:
            lines.append("")
            lines.extend(table(boundary, f"{check.capitalize()} at {corner} in {mode} mode, the worst flat path each way"
                                         " across the slice boundary"))
        worst = min(top, key=top.get)
        there = [row["slack"] for row in read_flat(path) if row["endpoint"] == worst or worst in row["crossings"]]
        lines.append("")
        lines.append(f"The top's sign-off has its worst {check} slack in {mode} mode at {corner}, {top[worst]:.1f} ps,"
                     f" at ``{worst}``;" + (f" the worst flat path there reads {min(there):.1f} ps." if there
                                            else " no path there is among the flat run's worst."))
        lines.append("")

    with open(args.out, "w") as writer:
        writer.write("\n".join(lines) + "\n")
    print(f"flat_compare: {args.out}")
    if unexplained:
        print(f"flat_compare: {len(unexplained)} pairs differ by more than {args.tolerance} ps without a reason, "
              "or lack a sign-off figure:")
        for item in unexplained:
            print(f"  {item}")
        sys.exit(1)


if __name__ == "__main__":
    main()
