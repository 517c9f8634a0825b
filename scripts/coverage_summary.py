#!/usr/bin/env python3
# Line coverage of the RTL from the files that verilator_coverage --annotate
# writes. A line with a coverage point starts with its count, and with '%'
# when the count is below the annotation minimum.
import argparse
import os
import re
import sys

POINT = re.compile(r"^([ %])(\d{6,}) ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--minimum", type=float, required=True, help="percent of lines that must be hit")
    parser.add_argument("annotated", help="folder written by verilator_coverage --annotate")
    parser.add_argument("rtl", help="folder of the RTL sources")
    args = parser.parse_args()

    sources = sorted(name for name in os.listdir(args.rtl) if name.endswith(".sv"))
    if not sources:
        sys.exit("coverage_summary: no RTL sources in %s" % args.rtl)
    total_points = total_hit = 0
    missing = []
    for name in sources:
        path = os.path.join(args.annotated, name)
        if not os.path.exists(path):
            missing.append(name)
            continue
        points = hit = 0
        with open(path) as handle:
            for line in handle:
                match = POINT.match(line)
                if match:
                    points += 1
                    hit += match.group(1) == " "
        if points:
            print("coverage_summary: %-26s %5d of %5d lines %6.1f%%" % (name, hit, points, 100.0 * hit / points))
        total_points += points
        total_hit += hit
    for name in missing:
        print("coverage_summary: %-26s no annotated file (package or no coverage point)" % name)
    if total_points == 0:
        sys.exit("coverage_summary: no coverage points found")
    percent = 100.0 * total_hit / total_points
    print("coverage_summary: RTL %d of %d lines, %.1f%% against %.1f%%"
          % (total_hit, total_points, percent, args.minimum))
    if percent < args.minimum:
        print("coverage_summary: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
