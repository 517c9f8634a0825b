#!/usr/bin/env python3
# Times a routed design again on another speed grade or at another clock
# target, with its placement and routing held. nextpnr reads the routed design
# with packing and placement skipped, routes no arc and runs its timing
# analysis. The run fails unless every net keeps exactly its routing and the
# configuration equals the routed run's.
import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

CONSTRAINED = re.compile(r"^Info: constraining clock net '([^']+)' to ([0-9.]+) MHz")
DERIVED = re.compile(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")
ROUTED = re.compile(r"^Info: Routing 0 arcs\.")
GLOBAL = re.compile(r"routing clock net (\S+) using global (\d+)")
PART = re.compile(r"^\.comment Part: ")
TIE = re.compile(r"^enum: CIB\.J\w+MUX [01]$")

# The PLL derives 66.67 and 133.33 MHz from the 25 MHz oscillator, and the log
# prints them to one decimal, so derived figures are taken from these ratios.
EXACT = {"66.7": 200.0 / 3.0, "133.3": 400.0 / 3.0}


def fail(message):
    sys.exit("fixed_timing: " + message)


def read_clocks(log_path, overrides):
    clocks = {}
    with open(log_path) as log:
        for line in log:
            match = CONSTRAINED.search(line)
            if match:
                clocks[match.group(1)] = float(match.group(2))
                continue
            match = DERIVED.search(line)
            if match and match.group(2) not in clocks:
                clocks[match.group(2)] = EXACT.get(match.group(1), float(match.group(1)))
    if not clocks:
        fail("no clock constraint in %s" % log_path)
    for name, frequency in overrides.items():
        if name not in clocks:
            fail("clock %s is not constrained in the routed run" % name)
        clocks[name] = frequency
    return clocks


def global_order(log_path):
    order = []
    with open(log_path) as log:
        for line in log:
            match = GLOBAL.search(line)
            if match:
                order.append((int(match.group(2)), match.group(1)))
    return [name for _, name in sorted(order)]


def routing(module):
    held = {}
    for name, net in module["netnames"].items():
        fields = net["attributes"].get("ROUTING", "").split(";")
        held[name] = frozenset(zip(fields[0::3], fields[1::3], fields[2::3]))
    return held


def config_lines(path):
    tiles = defaultdict(Counter)
    tile = None
    with open(path) as config:
        for line in config:
            line = line.rstrip("\n")
            if PART.match(line) or not line.strip():
                continue
            if line.startswith("."):
                tile = line
                tiles[tile]
                continue
            tiles[tile][line] += 1
    return tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the routed run (routed.json, nextpnr.log, ddos_top.config)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--speed", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[], help="NET=MHZ, a target other than the routed run's")
    parser.add_argument("--lpf", action="append", default=[])
    args = parser.parse_args()

    overrides = {}
    for item in args.clock:
        name, _, frequency = item.partition("=")
        overrides[name] = float(frequency)
    for name in ("routed.json", "nextpnr.log", "ddos_top.config"):
        if not os.path.isfile(os.path.join(args.run, name)):
            fail("%s has no %s" % (args.run, name))
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.run, "routed.json")) as handle:
        design = json.load(handle)
    if list(design["modules"]) != ["top"]:
        fail("the routed design must hold one module, top")
    module = design["modules"]["top"]
    before = routing(module)
    module_before_cells = {name: cell["attributes"].get("NEXTPNR_BEL") for name, cell in module["cells"].items()}

    # DESIGN
    module["settings"]["arch.speed"] = str(args.speed)
    order = global_order(os.path.join(args.run, "nextpnr.log"))
    buffers = {cell["connections"]["CLKO"][0]: name for name, cell in module["cells"].items() if cell["type"] == "DCCA"}
    net_bits = {net["bits"][0]: name for name, net in module["netnames"].items() if len(net["bits"]) == 1}
    by_net = {net_bits[bit]: name for bit, name in buffers.items()}
    if sorted(by_net) != sorted(order):
        fail("the clock buffers %s differ from the global clocks of the log %s" % (sorted(by_net), sorted(order)))
    # The global router numbers clock nets in reverse name order of their
    # buffers when it reads a design, so the buffers are renamed to keep the
    # routed run's global numbers. Cell names do not reach the bitstream.
    renamed = {by_net[net]: "$gbuf$g%02d$%s" % (len(order) - 1 - index, net) for index, net in enumerate(order)}
    module["cells"] = {renamed.get(name, name): cell for name, cell in module["cells"].items()}
    with open(os.path.join(args.out, "held.json"), "w") as handle:
        json.dump(design, handle)

    # CONSTRAINTS
    clocks = read_clocks(os.path.join(args.run, "nextpnr.log"), overrides)
    lpf_path = os.path.join(args.out, "clocks.lpf")
    with open(lpf_path, "w") as lpf:
        for name, frequency in sorted(clocks.items()):
            # A clock promoted to a global keeps its constraint on the global net.
            candidates = ["$glbnet$" + name, "$glbnet$" + name + "$TRELLIS_IO_IN", name]
            routed_name = next((net for net in candidates if net in module["netnames"]), None)
            if routed_name is None:
                fail("clock net %s is not in the routed design" % name)
            lpf.write('FREQUENCY NET "%s" %.6f MHZ;\n' % (routed_name, frequency))

    # TIMING
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", str(args.speed),
               "--json", os.path.join(args.out, "held.json"), "--no-pack", "--no-place"]
    for path in args.lpf + [lpf_path]:
        command += ["--lpf", path]
    command += ["--report", os.path.join(args.out, "report.json"), "--detailed-timing-report",
                "--sdf", os.path.join(args.out, "ddos_top.sdf"), "--textcfg", os.path.join(args.out, "ddos_top.config"),
                "--write", os.path.join(args.out, "routed.json"), "--log", os.path.join(args.out, "nextpnr.log")]
    status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode

    # HELD CHECKS
    problems = []
    log_path = os.path.join(args.out, "nextpnr.log")
    with open(log_path) as log:
        log_text = log.read().splitlines()
    if not any(ROUTED.match(line) for line in log_text):
        problems.append("the router did not report 0 arcs to route")
    if global_order(log_path) != order:
        problems.append("the global clocks were numbered %s, not %s" % (global_order(log_path), order))
    if status != 0:
        problems.append("nextpnr exited with status %d" % status)
    if not problems:
        with open(os.path.join(args.out, "routed.json")) as handle:
            held_module = json.load(handle)["modules"]["top"]
        after = routing(held_module)
        changed = [name for name in sorted(set(before) | set(after)) if before.get(name, frozenset()) != after.get(name, frozenset())]
        if changed:
            problems.append("%d nets changed their routing, first %s" % (len(changed), changed[:3]))
        names = {new: old for old, new in renamed.items()}
        placed = {names.get(name, name): cell["attributes"].get("NEXTPNR_BEL") for name, cell in held_module["cells"].items()}
        moved = [name for name, cell in module_before_cells.items() if placed.get(names.get(name, name)) != cell]
        if moved or len(placed) != len(module_before_cells):
            problems.append("%d cells moved or are missing, first %s" % (len(moved), moved[:3]))

        # Constant input ties and some dedicated arcs are written from the
        # packer's state, which a design read from a file does not have.
        held = config_lines(os.path.join(args.out, "ddos_top.config"))
        routed = config_lines(os.path.join(args.run, "ddos_top.config"))
        ties, arcs = 0, []
        for tile in sorted(set(held) | set(routed)):
            for line in (held.get(tile, Counter()) - routed.get(tile, Counter())).elements():
                problems.append("%s has %s only in the held design" % (tile, line))
            for line in (routed.get(tile, Counter()) - held.get(tile, Counter())).elements():
                if TIE.match(line):
                    ties += 1
                elif line.startswith("arc: "):
                    arcs.append("%s %s" % (tile, line))
                else:
                    problems.append("%s has %s only in the routed run" % (tile, line))
    if problems:
        for problem in problems:
            print("fixed_timing: FAIL " + problem)
        return 1
    for arc in arcs:
        print("fixed_timing: arc written by the routed run only: " + arc)
    print("fixed_timing: grade %d timing of %s with every cell on its bel and every net on its pips, configuration "
          "equal apart from %d constant input ties and %d arcs of the routed run" % (args.speed, args.run, ties, len(arcs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
