#!/usr/bin/env python3
"""Count the hold buffers of routed layouts from their DEF components.

The hold repair names each buffer it inserts holdN. A component of that name whose master is no
buffer or delay cell means the naming no longer identifies hold buffers, and the count fails.
"""

import argparse
import re
import sys
from collections import Counter

HOLD_NAME = re.compile(r"hold\d+")


def count(path, buffer_masters):
    masters = Counter()
    others = []
    components = 0
    declared = None
    inside = False
    with open(path) as sdef:
        for line in sdef:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] != "-" or len(words) < 3:
                continue
            components += 1
            name, master = words[1], words[2]
            if not HOLD_NAME.fullmatch(name):
                continue
            if buffer_masters.match(master):
                masters[master] += 1
            else:
                others.append(f"{name} ({master})")
    if declared is None:
        sys.exit(f"{path}: no COMPONENTS section")
    if components != declared:
        sys.exit(f"{path}: {components} components read, {declared} declared")
    if others:
        sys.exit(f"{path}: hold-named cells that are no buffers: {', '.join(others[:5])}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="DEF files")
    parser.add_argument("--buffers", default=r"(BUF|HB)",
                        help="regular expression of the buffer and delay masters (default: %(default)s)")
    parser.add_argument("--limit", type=int,
                        help="fail when a layout holds more hold buffers than this")
    args = parser.parse_args()

    buffer_masters = re.compile(args.buffers)
    over = []
    print(f"{'hold_buffers':>12}  {'masters':40}  def")
    for path in args.defs:
        masters = count(path, buffer_masters)
        total = sum(masters.values())
        split = " ".join(f"{master}:{number}" for master, number in sorted(masters.items()))
        print(f"{total:>12}  {split or '-':40}  {path}")
        if args.limit is not None and total > args.limit:
            over.append(f"{path}: {total} hold buffers, over the limit of {args.limit}")
    for line in over:
        print(f"FAIL  {line}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
