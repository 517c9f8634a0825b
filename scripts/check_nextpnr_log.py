#!/usr/bin/env python3
# Reads a nextpnr-ecp5 log and fails on errors, ignored constraints, a clock
# that misses its target or a hold violation. A log without its closing lines
# or without the final timing report is a failed run.
import argparse
import re
import sys

IGNORED = [
    re.compile(r"does not exist in design, ignoring"),
    re.compile(r"ignoring unsupported LPF command", re.I),
    re.compile(r"is unconstrained", re.I),
    re.compile(r"no clock constraint", re.I),
]
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD = re.compile(r"Hold/min time violation", re.I)
ROUTED = re.compile(r"^Info: (Router1 time|Routing complete)")
PATH_REPORT = re.compile(r"^Info: Critical path report for ")
RELATED = re.compile(r"Clock to clock delay")
UTIL = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL|MULT18X18D):\s+(\d+)/\s*(\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pack-only", action="store_true")
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit("check_nextpnr_log: cannot read log: %s" % error)

    problems = []
    for line in lines:
        if line.startswith("ERROR"):
            problems.append(line)
        for pattern in IGNORED:
            if pattern.search(line):
                problems.append(line)

    utilization = {}
    for line in lines:
        match = UTIL.match(line)
        if match:
            utilization[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not utilization:
        problems.append("no utilisation section in the log")
    for cell, (used, total) in sorted(utilization.items()):
        print("check_nextpnr_log: %-12s %6d / %6d" % (cell, used, total))

    if not args.pack_only:
        clocks = {}
        for line in lines:
            match = FMAX.search(line)
            if match:
                clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        if not clocks:
            problems.append("no clock frequency report in the log")
        for name, (achieved, verdict, target) in sorted(clocks.items()):
            print("check_nextpnr_log: clock %-40s %7.2f MHz against %7.2f MHz %s"
                  % (name, achieved, target, verdict))
            if verdict != "PASS":
                problems.append("clock %s misses its target" % name)
        if not any("Program finished normally" in line for line in lines[-5:]):
            problems.append("log does not end normally")

        # Hold is reported only by the timing analysis after routing, and only
        # when it fails, so that analysis must be seen to have run.
        routed = [index for index, line in enumerate(lines) if ROUTED.match(line)]
        if not routed:
            problems.append("no routing completion line in the log")
        elif not any(PATH_REPORT.match(line) for line in lines[routed[-1]:]):
            problems.append("no critical path report after routing, so hold was not analysed")
        for line in lines:
            if HOLD.search(line):
                problems.append("hold: " + line.strip())

        # nextpnr applies the offset between related clocks with the wrong
        # sign, so neither setup nor hold of such a pair can be trusted.
        for line in lines:
            if RELATED.search(line):
                problems.append("related clocks: " + line.strip())

    for problem in problems:
        print("check_nextpnr_log: " + problem)
    if problems:
        print("check_nextpnr_log: FAIL")
        sys.exit(1)
    print("check_nextpnr_log: pass")


if __name__ == "__main__":
    main()
