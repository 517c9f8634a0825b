#!/usr/bin/env python3
# Every top-level port must have a site and an I/O standard, and every
# constraint must match something in the netlist. nextpnr ignores a LOCATE on
# an unknown port and any BLOCK command without a word, so both are caught here.
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinplan  # noqa: E402

COMMAND = re.compile(r'^(LOCATE|IOBUF|FREQUENCY|SYSCONFIG)\b(.*);$')
LOCATE = re.compile(r'^\s*COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"\s*$')
IOBUF = re.compile(r'^\s*PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*$')
FREQUENCY = re.compile(r'^\s*(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*$')
IO_TYPES = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}

# IOBUF attributes with the values that the Trellis database gives them.
# nextpnr copies any attribute to the cell, so a misspelt one would do nothing.
ATTRIBUTES = {
    "IO_TYPE": set(IO_TYPES),
    "DIFFRESISTOR": {"100", "OFF"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
}

# The CPU must read a released MISO as one, and its output pad has no pull
# unless the LPF sets one.
REQUIRED_ATTRIBUTES = {"spi_miso_pin": ("PULLMODE", "UP")}


def port_bits(netlist, top):
    module = netlist["modules"].get(top)
    if module is None:
        sys.exit("check_constraints: top module %s not in the netlist" % top)
    bits = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1:
            bits[name] = port["direction"]
        else:
            for index in range(width):
                bits["%s[%d]" % (name, index)] = port["direction"]
    nets = set(module.get("netnames", {}).keys())
    return module, bits, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ddos_top")
    parser.add_argument("--clock", action="append", default=[],
                        help="port that must carry a FREQUENCY constraint")
    parser.add_argument("lpf", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    module, bits, nets = port_bits(netlist, args.top)

    errors = []
    clocked = set()
    sites = {}
    standards = {}
    attributes = {}
    for path in args.lpf:
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.split("#", 1)[0].strip()
                if not line:
                    continue
                where = "%s:%d" % (path, number)
                match = COMMAND.match(line)
                if not match:
                    errors.append("%s: unsupported or malformed constraint: %s" % (where, line))
                    continue
                kind, body = match.groups()
                if kind == "LOCATE":
                    found = LOCATE.match(body)
                    if not found:
                        errors.append("%s: malformed LOCATE" % where)
                        continue
                    port, site = found.groups()
                    if port not in bits:
                        errors.append("%s: LOCATE matches no port: %s" % (where, port))
                    if site in sites.values():
                        errors.append("%s: site %s used twice" % (where, site))
                    sites[port] = site
                elif kind == "IOBUF":
                    found = IOBUF.match(body)
                    if not found:
                        errors.append("%s: malformed IOBUF" % where)
                        continue
                    port, settings = found.groups()
                    if port not in bits:
                        errors.append("%s: IOBUF matches no port: %s" % (where, port))
                    values = dict(item.split("=") for item in settings.split())
                    if values.get("IO_TYPE") not in IO_TYPES:
                        errors.append("%s: IOBUF without a known IO_TYPE: %s" % (where, port))
                    for key, value in sorted(values.items()):
                        if key not in ATTRIBUTES:
                            errors.append("%s: unknown IOBUF attribute %s on %s" % (where, key, port))
                        elif value not in ATTRIBUTES[key]:
                            errors.append("%s: %s=%s on %s is not a value of the device"
                                          % (where, key, value, port))
                    standards[port] = values.get("IO_TYPE")
                    attributes.setdefault(port, {}).update(values)
                elif kind == "FREQUENCY":
                    found = FREQUENCY.match(body)
                    if not found:
                        errors.append("%s: malformed FREQUENCY" % where)
                        continue
                    scope, name, _ = found.groups()
                    clocked.add(name)
                    if scope == "PORT" and name not in bits:
                        errors.append("%s: FREQUENCY matches no port: %s" % (where, name))
                    if scope == "NET" and name not in nets:
                        errors.append("%s: FREQUENCY matches no net: %s" % (where, name))
                else:
                    errors.append("%s: %s is not checked, so it is refused" % (where, kind))

    for port in sorted(bits):
        if port not in sites:
            errors.append("port without a site: %s" % port)
        if port not in standards:
            errors.append("port without an I/O standard: %s" % port)

    for port, (key, value) in sorted(REQUIRED_ATTRIBUTES.items()):
        if attributes.get(port, {}).get(key) != value:
            errors.append("%s has no %s=%s" % (port, key, value))

    pins = pinplan.load_pins(pinplan.find_database())
    for port, site in sorted(sites.items()):
        if site not in pins:
            errors.append("site %s of %s is not a ball of the package" % (site, port))
            continue
        bank = pins[site]["bank"]
        vccio = IO_TYPES.get(standards.get(port))
        if vccio and vccio != pinplan.BANK_VCCIO[bank]:
            errors.append("%s is %s in bank %d, which runs at %s V"
                          % (port, standards.get(port), bank, pinplan.BANK_VCCIO[bank]))

    for clock in args.clock:
        if clock not in clocked:
            errors.append("clock port without a frequency: %s" % clock)

    for error in errors:
        print("check_constraints: " + error)
    if errors:
        print("check_constraints: FAIL, %d problems" % len(errors))
        sys.exit(1)
    print("check_constraints: %d ports, each with a site and an I/O standard, "
          "and every constraint matched" % len(bits))


if __name__ == "__main__":
    main()
