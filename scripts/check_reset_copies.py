#!/usr/bin/env python3
import argparse
import json
import sys

# Every reset_copy instance must keep a flip-flop of its own. Its instances
# are named *_reset, and Yosys keeps the net <instance>.copy of each even
# after opt_merge has joined the flops, so two such nets on one bit mean that
# copies were merged and one reset net spans the die again.
FLIP_FLOPS = {"TRELLIS_FF", "$dff", "$adff", "$dffe", "$adffe"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="Yosys JSON netlist")
parser.add_argument("--top", default="ddos_top")
parser.add_argument("--minimum", type=int, default=1, help="fewest reset_copy instances expected")
args = parser.parse_args()

try:
    with open(args.netlist) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit("check_reset_copies: cannot read %s: %s" % (args.netlist, error))
module = design.get("modules", {}).get(args.top)
if module is None:
    sys.exit("check_reset_copies: no module %s in %s" % (args.top, args.netlist))

flop_outputs = set()
for cell in module["cells"].values():
    if cell["type"] in FLIP_FLOPS:
        flop_outputs.update(bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int))

copies = {}
for name, net in module["netnames"].items():
    parts = name.split(".")
    if len(parts) >= 2 and parts[-1] == "copy" and parts[-2].endswith("reset"):
        copies[name] = net["bits"]

failures = []
if len(copies) < args.minimum:
    failures.append("%d reset_copy instances found, expected at least %d" % (len(copies), args.minimum))
owners = {}
for name, bits in sorted(copies.items()):
    if len(bits) != 1 or not isinstance(bits[0], int):
        failures.append("%s is not a single driven bit" % name)
        continue
    if bits[0] not in flop_outputs:
        failures.append("%s is not driven by a flip-flop" % name)
    owners.setdefault(bits[0], []).append(name)
for names in owners.values():
    if len(names) > 1:
        failures.append("%d copies share one flip-flop: %s" % (len(names), ", ".join(names)))

for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(1)
print("check_reset_copies: %d core reset copies, each with its own flip-flop" % len(copies))
