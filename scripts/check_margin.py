#!/usr/bin/env python3
# Checks the routed Fmax of each clock in nextpnr-ecp5 logs against a margin
# bar above its real frequency.
import argparse
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bar", action="append", required=True, help="CLOCK=MHZ, the last part of the clock's name")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    bars = {}
    for item in args.bar:
        name, _, frequency = item.partition("=")
        try:
            bars[name] = float(frequency)
        except ValueError:
            sys.exit("check_margin: bad bar %s" % item)

    problems = []
    for path in args.logs:
        try:
            with open(path) as log:
                lines = log.read().splitlines()
        except OSError as error:
            problems.append("cannot read %s: %s" % (path, error))
            continue
        # The final timing report follows routing, so the last figure of each clock counts.
        achieved = {}
        for line in lines:
            match = FMAX.search(line)
            if match:
                achieved[match.group(1).split(".")[-1].replace("$glbnet$", "")] = float(match.group(2))
        for name, bar in sorted(bars.items()):
            if name not in achieved:
                problems.append("%s has no Fmax for %s" % (path, name))
                continue
            margin = 100.0 * (achieved[name] / bar - 1.0)
            verdict = "meets" if achieved[name] >= bar else "MISSES"
            print("check_margin: %s %-8s %7.2f MHz %s the bar of %.2f MHz (%+.1f%%)"
                  % (path, name, achieved[name], verdict, bar, margin))
            if achieved[name] < bar:
                problems.append("%s %s below its bar" % (path, name))

    for problem in problems:
        print("check_margin: " + problem)
    if problems:
        print("check_margin: FAIL")
        return 1
    print("check_margin: every clock meets its bar in %d logs" % len(args.logs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
