#!/usr/bin/env python3
import argparse
import json
import sys

# The simulation builds shorten the tick, the aging sweep and the table clear
# through top-level parameters. Each of them sets the width of one register,
# so the count of flip-flops behind that register gives the value that was
# synthesized. The widths below follow from the specification: a tick of 2^20
# core cycles, a 10-bit time base, a sweep over all 2^19 buckets of a bank,
# and a clear of 2^20 word pairs counted by a 21-bit index.
REGISTERS = [
    ("front.tick_divider", 20),
    ("front.now", 10),
    ("front.sweep.g_bank[0].pointer", 19),
    ("front.sweep.g_bank[1].pointer", 19),
    ("engine0.clear_index", 21),
    ("engine1.clear_index", 21),
]

# ECP5 flip-flops after synth_ecp5, and the generic ones before techmap
FLIP_FLOPS = {"TRELLIS_FF", "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="Yosys JSON netlist of ddos_top")
parser.add_argument("--top", default="ddos_top")
args = parser.parse_args()

try:
    with open(args.netlist) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit("check_timebase: cannot read %s: %s" % (args.netlist, error))
module = design.get("modules", {}).get(args.top)
if module is None:
    sys.exit("check_timebase: no module %s in %s" % (args.top, args.netlist))

flop_bits = set()
for cell in module["cells"].values():
    if cell["type"] in FLIP_FLOPS:
        flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
if not flop_bits:
    sys.exit("check_timebase: no flip-flops in %s" % args.netlist)

failures = 0
for name, expected in REGISTERS:
    net = module["netnames"].get(name)
    if net is None:
        print("FAIL %s: register not found in the netlist" % name)
        failures += 1
        continue
    flops = sum(1 for bit in net["bits"] if bit in flop_bits)
    verdict = "ok" if flops == expected and len(net["bits"]) == expected else "FAIL"
    failures += verdict == "FAIL"
    print("%-4s %s: %d flip-flops of %d bits, specified %d" % (verdict, name, flops, len(net["bits"]), expected))

if failures:
    sys.exit("check_timebase: %d of %d registers differ from the specified time base, sweep or clear"
             % (failures, len(REGISTERS)))
print("check_timebase: time base, aging sweep and clear counter as specified")
