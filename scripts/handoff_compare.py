#!/usr/bin/env python3
"""Sets the handed-off SDC's timing of one level, mode and corner beside the sign-off's, and fails on a miss."""
import argparse
import json
import os
import sys

CHECKS = (("setup", "max"), ("hold", "min"))


def read_ends(path):
    """Worst slack (ps) and startpoint of each endpoint, by side."""
    if not os.path.exists(path):
        sys.exit(f"handoff_compare: no endpoint list {path}")
    ends = {"max": {}, "min": {}}
    with open(path) as reader:
        header = reader.readline().rstrip("\n").split("\t")
        if header != ["side", "slack_ps", "endpoint", "startpoint"]:
            sys.exit(f"handoff_compare: unexpected header in {path}")
        for number, line in enumerate(reader, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ends:
                sys.exit(f"handoff_compare: {path} line {number} unread: {line.strip()}")
            side, slack, endpoint, startpoint = fields[0], float(fields[1]), fields[2], fields[3]
            known = ends[side].get(endpoint)
            if known is None or slack < known[0]:
                ends[side][endpoint] = (slack, startpoint)
    for side, found in ends.items():
        if not found:
            sys.exit(f"handoff_compare: no {side} endpoint in {path}")
    return ends


def read_signoff(folder, mode, corner):
    """The sign-off's figures of the mode and corner (ps), and its slack at each endpoint."""
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        sys.exit(f"handoff_compare: no sign-off report {report}")
    with open(report) as reader:
        figures = json.load(reader).get("figures", {})
    worst = {}
    for check, side in CHECKS:
        key = f"{check}_slack_{mode}_{corner.upper()}_ns"
        if not isinstance(figures.get(key), (int, float)):
            sys.exit(f"handoff_compare: no figure {key} in {report}")
        worst[side] = (figures[key] * 1000.0, key)

    path = os.path.join(folder, "timing", mode, corner.upper(), "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"handoff_compare: no sign-off timing report {path}")
    slacks = {"max": {}, "min": {}}
    with open(path) as reader:
        for line in reader:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[1] not in slacks:
                continue
            slack = float(fields[4]) * 1000.0
            endpoint = fields[5]
            if endpoint not in slacks[fields[1]] or slack < slacks[fields[1]][endpoint]:
                slacks[fields[1]][endpoint] = slack
    for side, found in slacks.items():
        if not found:
            sys.exit(f"handoff_compare: no {side} slack in {path}")
    return worst, slacks


def is_port(name):
    # Top-level ports are the only names without a hierarchy divider in these netlists.
    return "/" not in name


def read_explained(path, level, mode, corner):
    """Differences measured and explained in the records: endpoint and side to (difference, reason)."""
    explained = {}
    if not path:
        return explained
    with open(path) as reader:
        for number, line in enumerate(reader, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(None, 6)
            if len(words) < 7 or words[3] not in ("max", "min"):
                sys.exit(f"handoff_compare: {path}:{number}: cannot read '{line.strip()}'")
            if (words[0], words[1], words[2]) == (level, mode, corner):
                explained[(words[4], words[3])] = (float(words[5]), words[6].strip())
    return explained


def explain(timer, runs, signoff, side, count, tolerance, explained=None):
    """Rows for this timer's worst endpoints and the sign-off's worst, each with its reason."""
    ends, same_rc = runs[timer]
    ranked = sorted(ends[side].items(), key=lambda item: item[1][0])
    names = [name for name, _ in ranked[:count]]
    signoff_worst = min(signoff[side], key=signoff[side].get)
    if signoff_worst not in names:
        names.append(signoff_worst)
    rows = []
    for name in names:
        here, start = ends[side].get(name, (None, "--"))
        theirs = signoff[side].get(name)
        other = same_rc[side].get(name, (None, ""))[0] if same_rc else None
        bridges = [label for label, (_, rc) in runs.items() if label != timer and rc
                   and name in rc[side] and theirs is not None and abs(rc[side][name][0] - theirs) <= tolerance]
        if here is None:
            note = "not explained: not timed from the hand-off"
        elif theirs is None:
            note = "not explained: not timed by the sign-off"
        elif abs(here - theirs) <= tolerance:
            note = "agrees"
        elif other is not None and abs(other - theirs) <= tolerance:
            note = "extraction; agrees on the sign-off's parasitics"
        elif bridges and not is_port(name) and not is_port(start):
            # No budget enters a path between two registers, so there a timer's own delay calculation
            # may explain what extraction leaves, once another timer on the same parasitics agrees.
            note = f"extraction and this timer's delay calculation; {bridges[0]} agrees on the sign-off's parasitics"
        elif explained and (name, side) in explained and abs(here - theirs - explained[(name, side)][0]) <= 1.0:
            # A difference that the records measured and explained, held to within 1 ps of it
            recorded, reason = explained[(name, side)]
            note = f"explained in the records ({recorded:+.1f} ps): {reason}"
        else:
            note = "not explained"
        rows.append((name, start, here, theirs, other, note))
    return rows


def ports_on_same_rc(same_rc, signoff, side, tolerance):
    """How the paths that start or end at a port, where the budgets enter, compare on the same parasitics."""
    differences = [(slack - signoff[side][name], name) for name, (slack, start) in same_rc[side].items()
                   if name in signoff[side] and (is_port(name) or is_port(start))]
    if not differences:
        return "no port path on the sign-off's parasitics"
    within = sum(1 for difference, _ in differences if abs(difference) <= tolerance)
    largest, name = max(differences, key=lambda item: abs(item[0]))
    return (f"on the sign-off's parasitics {within} of {len(differences)} paths at ports within {tolerance:g} ps"
            f" of the sign-off, the largest difference {largest:+.1f} at {name}")


def kinder_ports(same_rc, signoff, side, tolerance, explained, unbudgeted):
    """Paths at ports that read kinder than the sign-off on its own parasitics, beyond the tolerance.

    On the same parasitics a port path differs from the sign-off by how its budget is read and by
    the timer's own delay calculation, so one that reads kinder than that allows would hide a miss
    from an integrator wherever it stands in the ranking. Ports without a budget (the asynchronous
    inputs, bounded by set_max_delay) are left out."""
    found = []
    for name, (slack, start) in same_rc[side].items():
        if name not in signoff[side] or not (is_port(name) or is_port(start)):
            continue
        if name in unbudgeted or start in unbudgeted:
            continue
        difference = slack - signoff[side][name]
        if difference > tolerance and not (explained and (name, side) in explained
                                           and abs(difference - explained[(name, side)][0]) <= 1.0):
            found.append((difference, name))
    return sorted(found, reverse=True)


def number(value):
    return "--" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--signoff", required=True, help="output folder of the level's sign-off run")
    parser.add_argument("--run", action="append", required=True, metavar="TIMER=PREFIX",
                        help="outputs of a timer's session on the handed-off files")
    parser.add_argument("--same-rc", action="append", default=[], metavar="TIMER=PREFIX",
                        help="outputs of the same timer's session on the sign-off's parasitics")
    parser.add_argument("--judge", action="append", default=[], metavar="TIMER",
                        help="a timer whose miss fails the check; the others are shown only")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--explained", help="differences explained in the records, one line each")
    parser.add_argument("--kinder", type=float, default=5.0,
                        help="ps that a port path may read kinder than the sign-off on its parasitics")
    parser.add_argument("--unbudgeted", nargs="*", default=[], help="ports without a budget")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    explained = read_explained(args.explained, args.level, args.mode, args.corner)

    prefixes = dict(item.split("=", 1) for item in args.run)
    if set(args.judge) - set(prefixes):
        sys.exit(f"handoff_compare: no run of {', '.join(sorted(set(args.judge) - set(prefixes)))}")
    same_rc = dict(item.split("=", 1) for item in args.same_rc)
    worst, signoff = read_signoff(args.signoff, args.mode, args.corner)
    runs = {timer: (read_ends(prefix + ".ends.tsv"), read_ends(same_rc[timer] + ".ends.tsv") if timer in same_rc else None)
            for timer, prefix in prefixes.items()}

    # The sessions' own summaries, once where every timer gave the same
    facts = {}
    for timer, prefix in prefixes.items():
        if not os.path.exists(prefix + ".facts"):
            sys.exit(f"handoff_compare: no session summary {prefix}.facts")
        with open(prefix + ".facts") as reader:
            facts[timer] = [line.rstrip("\n") for line in reader if line.strip()]
        if not facts[timer]:
            sys.exit(f"handoff_compare: {prefix}.facts is empty")
    lines = []
    if len({tuple(found) for found in facts.values()}) == 1:
        lines.extend(next(iter(facts.values())))
    else:
        for timer, found in facts.items():
            lines.append(f"{timer}: {found[0]}")
            lines.extend(found[1:])

    misses = []
    for timer, (ends, other) in runs.items():
        for check, side in CHECKS:
            reference, key = worst[side]
            here = min(slack for slack, _ in ends[side].values())
            difference = here - reference
            text = f"{check} {timer}: {here:+.1f} ps against the sign-off's {reference:+.1f} ({key}), {difference:+.1f}"
            if other:
                text += f"; {min(slack for slack, _ in other[side].values()):+.1f} on the sign-off's parasitics"
            rows = explain(timer, runs, signoff, side, args.count, args.tolerance, explained)
            unexplained = [row for row in rows if row[5].startswith("not explained")]
            if here < 0:
                verdict = "FAIL, negative"
            elif abs(difference) <= args.tolerance:
                verdict = "pass"
            elif not unexplained:
                verdict = "pass, each difference explained below"
            else:
                verdict = f"FAIL, {len(unexplained)} difference(s) not explained"
            if timer not in args.judge:
                verdict = f"shown only ({verdict})"
            elif verdict.startswith("FAIL"):
                misses.append(f"{args.level} {args.mode} {args.corner} {check} {timer}: {verdict}")
            if other:
                kinder = kinder_ports(other, signoff, side, args.kinder, explained, set(args.unbudgeted))
                if kinder and timer in args.judge:
                    verdict = (f"FAIL, {len(kinder)} port path(s) more than {args.kinder:g} ps kinder than the sign-off"
                               " on its parasitics")
                    misses.append(f"{args.level} {args.mode} {args.corner} {check} {timer}: {verdict}")
                    text += "; kinder: " + ", ".join(f"{name} {difference:+.1f}" for difference, name in kinder[:5])
            lines.append(f"  {text}: {verdict}")
            if other:
                lines.append(f"    {ports_on_same_rc(other, signoff, side, args.tolerance)}")
            lines.append(f"    {len(rows)} endpoints (ps): here, sign-off, difference, on the sign-off's parasitics,"
                         " endpoint, startpoint, note")
            for name, start, here_at, theirs, rc, note in rows:
                difference_at = None if here_at is None or theirs is None else here_at - theirs
                lines.append(f"    {number(here_at)} {number(theirs)} {number(difference_at)} {number(rc)}"
                             f"  {name}  from {start}  {note}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if misses:
        with open(args.out + ".failed", "w") as writer:
            writer.write(text)
        for miss in misses:
            print(f"handoff_compare: {miss}")
        sys.exit(1)
    with open(args.out, "w") as writer:
        writer.write(text)
    if os.path.exists(args.out + ".failed"):
        os.remove(args.out + ".failed")


if __name__ == "__main__":
    main()
