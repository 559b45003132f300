#!/usr/bin/env python3
"""The speed grade's period in the design files.

constraints/grade.tcl holds core_clk's period (set core_period PS), the one setting of the grade.
The design files name each clock's period in ns for the sign-off's bench and timing checks, so
their core_clk entry is written from that setting: --write rewrites them, and --check (the
default) fails when a design file's core_clk period or target differs from it, or when either
file cannot be read.
"""
import argparse
import json
import re
import sys

SETTING = "constraints/grade.tcl"
DESIGN_FILES = ("designs/agg_slice.json", "designs/aqaba_agg.json")
CLOCK = "core_clk"


def read_period_ns(path):
    periods = []
    with open(path) as text:
        for line in text:
            match = re.fullmatch(r"\s*set\s+core_period\s+(\S+)\s*", line)
            if match:
                periods.append(match.group(1))
    if len(periods) != 1 or not re.fullmatch(r"[1-9][0-9]*", periods[0]):
        raise ValueError(f"{path}: expected one line 'set core_period PS' with a whole number of ps, found {periods}")
    return int(periods[0]) / 1000.0


def core_clock_entries(design):
    clocks = design.get("clocks")
    if not isinstance(clocks, list):
        raise ValueError("no clock list")
    entries = [clock for clock in clocks if isinstance(clock, dict) and clock.get("port") == CLOCK]
    if len(entries) != 1:
        raise ValueError(f"{len(entries)} clock entries for {CLOCK}")
    return entries[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", action="store_true", help="rewrite the design files from the setting")
    args = parser.parse_args()
    try:
        period_ns = read_period_ns(SETTING)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    failed = 0
    for path in DESIGN_FILES:
        try:
            with open(path) as text:
                source = text.read()
            entry = core_clock_entries(json.loads(source))
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        found = (entry.get("period_ns"), entry.get("target_ns"))
        if found == (period_ns, period_ns):
            print(f"ok   {path}: {CLOCK} period and target {period_ns} ns")
            continue
        if not args.write:
            print(f"FAIL {path}: {CLOCK} period and target {found[0]} and {found[1]} ns, the grade's {period_ns} ns")
            failed += 1
            continue
        # Only the two numbers of the core_clk entry change, so the file keeps its layout.
        pattern = re.compile(r'(\{\s*"port":\s*"%s",\s*"period_ns":\s*)[0-9.]+(,\s*"target_ns":\s*)[0-9.]+' % CLOCK)
        written, count = pattern.subn(lambda m: f"{m.group(1)}{period_ns:g}{m.group(2)}{period_ns:g}", source)
        if count != 1:
            print(f"FAIL {path}: the {CLOCK} entry is not in the form port, period_ns, target_ns")
            failed += 1
            continue
        with open(path, "w") as text:
            text.write(written)
        print(f"set  {path}: {CLOCK} period and target {period_ns} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
