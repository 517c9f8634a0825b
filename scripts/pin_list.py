#!/usr/bin/env python3
import argparse
import csv
import io
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinplan  # noqa: E402

COLUMNS = ["ball", "port", "bank", "vccio", "io_standard", "diff_pair", "polarity", "direction",
           "pull", "drive", "function", "note"]
STANDARD_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
BASE_DIRECTION = {"input": "INPUT", "output": "OUTPUT", "tri-state output": "OUTPUT",
                  "bidirectional": "BIDIR"}
RTL_DIRECTION = {"input": ["input"], "output": ["output", "tri-state output"], "inout": ["bidirectional"]}
LPF_ATTRIBUTES = {"IO_TYPE", "PULLMODE", "DIFFRESISTOR", "DRIVE"}

# Pad attributes that a netlist can carry. Only PULLMODE is taken from it.
NETLIST_ATTRIBUTES = {"IO_TYPE", "PULLMODE", "DRIVE", "DIFFRESISTOR", "SLEWRATE", "TERMINATION",
                      "HYSTERESIS", "OPENDRAIN", "CLAMP", "LOC"}
UNMAPPED_IO_CELLS = {"IB", "IBPU", "IBPD", "OB", "OBZ", "OBZPU", "OBZPD", "OBCO", "BB", "BBPU", "BBPD",
                     "ILVDS", "OLVDS"}


def ball_key(ball):
    letters, number = re.match(r"([A-Z]+)([0-9]+)$", ball).groups()
    return (len(letters), letters, int(number))


# TOP LEVEL
def package_constants(path):
    with open(path) as handle:
        text = handle.read()
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([0-9]+)\s*;", text)}


def evaluate(expression, constants, where):
    words = re.findall(r"[A-Za-z_]\w*", expression)
    unknown = [word for word in words if word not in constants]
    if unknown or not re.fullmatch(r"[\w\s+\-*()]+", expression):
        sys.exit("pin_list: cannot evaluate [%s] of %s" % (expression, where))
    return eval(re.sub(r"[A-Za-z_]\w*", lambda m: str(constants[m.group(0)]), expression))


# Port bits of the top level with their RTL direction, and the outputs that
# the top level assigns high impedance.
def top_ports(top_path, package_path):
    constants = package_constants(package_path)
    with open(top_path) as handle:
        text = handle.read()
    start = text.index("module ddos_top")
    body = text.index(");", start)
    header = text[start:body]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*,?\s*$",
                              header, re.M)
    keywords = re.findall(r"^\s*(?:input|output|inout)\b", header, re.M)
    if not declarations or len(declarations) != len(keywords):
        sys.exit("pin_list: read %d of the %d port declarations of %s"
                 % (len(declarations), len(keywords), top_path))
    bits = {}
    for direction, high, low, name in declarations:
        if not high:
            bits[name] = direction
            continue
        first = evaluate(high, constants, name)
        last = evaluate(low, constants, name)
        for index in range(min(first, last), max(first, last) + 1):
            bits["%s[%d]" % (name, index)] = direction
    tristate = set(re.findall(r"^\s*assign\s+(\w+)\s*=[^;]*'bz", text[body:], re.M))
    return bits, tristate


# GENERATION
def direction_of(port, directions, tristate):
    direction = directions[port.split("[")[0]]
    if direction == "inout":
        return "bidirectional"
    if direction == "output" and port.split("[")[0] in tristate:
        return "tri-state output"
    return direction


# The LPF's PULLMODE wins over the netlist's, and either over the base type's.
def expected_pull(port, standard, direction, attributes, settings):
    base_type = "%s_%s" % (BASE_DIRECTION[direction], standard)
    pull = (attributes.get("PULLMODE") or pinplan.netlist_pullmode(port)
            or pinplan.pad_default(settings, "PULLMODE", base_type))
    if pull is None:
        sys.exit("pin_list: base type %s has no PULLMODE code" % base_type)
    if "DIFFRESISTOR" in attributes:
        pull += " DIFFRESISTOR=%s" % attributes["DIFFRESISTOR"]
    return pull


def expected_drive(standard, direction, attributes, settings):
    if direction == "input":
        return "none"
    if standard == "LVDS":
        return "LVDS"
    if "DRIVE" in attributes:
        return attributes["DRIVE"]
    base_type = "%s_%s" % (BASE_DIRECTION[direction], standard)
    return pinplan.pad_default(settings, "DRIVE", base_type) or "default"


def reserved_reason(pin):
    uses = [pinplan.CONFIG_USE[name] for name in pinplan.functions(pin) if name in pinplan.CONFIG_USE]
    if uses:
        return "%s: %s" % (pinplan.CONFIG_MODE, " and ".join(uses))
    return "kept free for slave configuration"


def build_rows(plan_rows, pins, directions, tristate, settings):
    rows = []
    for port, ball, bank, vccio, standard, _ in plan_rows:
        direction = direction_of(port, directions, tristate)
        attributes = pinplan.iobuf_attributes(port, standard)
        common = {
            "port": port, "bank": str(bank), "vccio": vccio, "io_standard": standard,
            "direction": direction,
            "pull": expected_pull(port, standard, direction, attributes, settings),
            "drive": expected_drive(standard, direction, attributes, settings),
            "note": "",
        }
        # nextpnr takes the B pad with the A pad's buffer and sets no pull on either.
        if standard == "LVDS":
            complement = pinplan.pair_ball(pins, ball)
            rows.append(dict(common, ball=ball, diff_pair=complement, polarity="true"))
            rows.append(dict(common, ball=complement, diff_pair=ball, polarity="complement"))
        else:
            rows.append(dict(common, ball=ball, diff_pair="", polarity=""))
    for ball in pinplan.BANK8_RESERVED:
        pin = pins[ball]
        rows.append({
            "ball": ball, "port": "", "bank": str(pin["bank"]), "vccio": pinplan.BANK_VCCIO[pin["bank"]],
            "io_standard": "", "diff_pair": "", "polarity": "", "direction": "reserved",
            "pull": "", "drive": "", "note": reserved_reason(pin),
        })
    for row in rows:
        row["function"] = pins[row["ball"]].get("function", "")
    rows.sort(key=lambda row: (int(row["bank"]), ball_key(row["ball"])))
    return rows


def list_text(rows):
    buffer = io.StringIO()
    writer = csv.DictWriter(buffer, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    return buffer.getvalue()


# CHECKS
def read_list(path, errors):
    if not os.path.exists(path):
        errors.append("no pin list at %s" % path)
        return []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            errors.append("%s: header is %s, expected %s" % (path, header, ",".join(COLUMNS)))
            return []
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                errors.append("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(COLUMNS)))
                continue
            rows.append(dict(zip(COLUMNS, fields)))
    if not rows:
        errors.append("%s has no rows" % path)
    return rows


LOCATE_LINE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"\s*;')
IOBUF_LINE = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*;')


def read_lpf(path, errors):
    locates = {}
    iobufs = {}
    if not os.path.exists(path):
        errors.append("no LPF at %s" % path)
        return locates, iobufs
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            locate = LOCATE_LINE.fullmatch(line)
            iobuf = IOBUF_LINE.fullmatch(line)
            if locate:
                port, ball = locate.groups()
                if port in locates:
                    errors.append("%s: second LOCATE for %s" % (where, port))
                locates[port] = ball
            elif iobuf:
                port = iobuf.group(1)
                attributes = {}
                for pair in iobuf.group(2).split():
                    key, value = pair.split("=", 1)
                    if key not in LPF_ATTRIBUTES:
                        errors.append("%s: IOBUF attribute %s on %s is not one the list covers" % (where, key, port))
                    if key in attributes:
                        errors.append("%s: %s given twice on %s" % (where, key, port))
                    attributes[key] = value
                if port in iobufs:
                    errors.append("%s: second IOBUF for %s" % (where, port))
                if "IO_TYPE" not in attributes:
                    errors.append("%s: IOBUF for %s has no IO_TYPE" % (where, port))
                iobufs[port] = attributes
            else:
                errors.append("%s: cannot parse: %s" % (where, line))
    if not locates:
        errors.append("%s has no LOCATE line" % path)
    return locates, iobufs


def check_balls(rows, pins, errors):
    seen = set()
    for row in rows:
        ball = row["ball"]
        if ball in seen:
            errors.append("ball %s appears twice" % ball)
        seen.add(ball)
        if ball not in pins:
            errors.append("ball %s is not a user ball of %s" % (ball, pinplan.PACKAGE))
            continue
        bank = pins[ball]["bank"]
        if row["bank"] != str(bank):
            errors.append("%s is in bank %d, but the list gives bank %s" % (ball, bank, row["bank"]))
        if row["vccio"] != pinplan.BANK_VCCIO.get(bank):
            errors.append("%s gives bank %d at %s V, but the bank table has %s V"
                          % (ball, bank, row["vccio"], pinplan.BANK_VCCIO.get(bank)))
        standard = row["io_standard"]
        if standard and STANDARD_VCCIO.get(standard) != row["vccio"]:
            errors.append("%s carries %s in a %s V bank" % (ball, standard, row["vccio"]))
        if row["function"] != pins[ball].get("function", ""):
            errors.append("%s gives function %s, but the database has %s"
                          % (ball, row["function"] or "none", pins[ball].get("function", "none")))
    return seen


def check_pairs(rows, pins, errors):
    by_ball = {row["ball"]: row for row in rows}
    for row in rows:
        if row["io_standard"] != "LVDS":
            if row["diff_pair"] or row["polarity"]:
                errors.append("%s is single-ended but has a pair or polarity" % row["ball"])
            continue
        ball = row["ball"]
        if ball not in pins:
            continue
        true_ball = ball if pins[ball]["pio"] == "A" else row["diff_pair"]
        polarity = "true" if pins[ball]["pio"] == "A" else "complement"
        if row["polarity"] != polarity:
            errors.append("%s is the %s ball of its pair, but the list says %s" % (ball, polarity, row["polarity"]))
        if true_ball not in pins or pins[true_ball]["pio"] != "A":
            errors.append("%s gives %s as its pair, which is no true ball" % (ball, row["diff_pair"]))
            continue
        complement = pinplan.pair_ball(pins, true_ball)
        other = complement if ball == true_ball else true_ball
        if row["diff_pair"] != other:
            errors.append("%s pairs with %s in the database, but the list gives %s" % (ball, other, row["diff_pair"]))
        partner = by_ball.get(other)
        if partner is None:
            errors.append("%s ball %s of %s has no row"
                          % ("complement" if other == complement else "true", other, row["port"]))
        elif partner["port"] != row["port"]:
            errors.append("%s and %s are one pair but carry %s and %s" % (ball, other, row["port"], partner["port"]))


def check_top(rows, bits, tristate, errors):
    ports = {}
    for row in rows:
        if row["port"]:
            ports.setdefault(row["port"], []).append(row)
    for bit in sorted(bits):
        if bit not in ports:
            errors.append("port bit %s of ddos_top has no row" % bit)
    for port, port_rows in sorted(ports.items()):
        if port not in bits:
            errors.append("the list places %s, which is no port bit of ddos_top" % port)
            continue
        allowed = RTL_DIRECTION[bits[port]]
        if port.split("[")[0] not in tristate:
            allowed = [direction for direction in allowed if direction != "tri-state output"]
        elif "tri-state output" in allowed:
            allowed = ["tri-state output"]
        for row in port_rows:
            if row["direction"] not in allowed:
                errors.append("%s on %s is %s, but ddos_top makes it %s"
                              % (port, row["ball"], row["direction"], " or ".join(allowed)))
    for row in rows:
        if not row["port"] and row["direction"] != "reserved":
            errors.append("%s has no port and is not reserved" % row["ball"])
    return ports


def check_lpf(ports, locates, iobufs, settings, errors):
    for port, ball in sorted(locates.items()):
        port_rows = ports.get(port)
        if not port_rows:
            errors.append("LOCATE %s on %s, but the list has no row for %s" % (port, ball, port))
            continue
        named = [row for row in port_rows if row["polarity"] in ("", "true")]
        listed = " and ".join(row["ball"] for row in named) or "no true ball"
        if len(named) != 1 or named[0]["ball"] != ball:
            errors.append("LOCATE %s on %s, but the list has it on %s" % (port, ball, listed))
    for port, port_rows in sorted(ports.items()):
        if port not in locates:
            errors.append("%s has no LOCATE" % port)
        attributes = iobufs.get(port)
        if attributes is None:
            errors.append("%s has no IOBUF" % port)
            continue
        standard = attributes.get("IO_TYPE", "")
        for row in port_rows:
            where = "%s on %s" % (port, row["ball"])
            if row["io_standard"] != standard:
                errors.append("IOBUF %s is %s, but the list has %s for %s" % (port, standard, row["io_standard"], where))
                continue
            if standard not in STANDARD_VCCIO:
                errors.append("IOBUF %s has I/O standard %s, which the list does not cover" % (port, standard))
                continue
            if row["direction"] not in BASE_DIRECTION:
                continue
            pull = expected_pull(port, standard, row["direction"], attributes, settings)
            if row["pull"] != pull:
                errors.append("the LPF gives %s pull %s, but the list has %s" % (where, pull, row["pull"]))
            drive = expected_drive(standard, row["direction"], attributes, settings)
            if row["drive"] != drive:
                errors.append("the LPF gives %s drive %s, but the list has %s" % (where, drive, row["drive"]))
    for port in sorted(set(iobufs) - set(ports)):
        errors.append("IOBUF %s, but the list has no row for it" % port)


# Every pad cell's PULLMODE must be the one that the plan takes from the netlist.
def check_netlist(path, errors):
    if not os.path.exists(path):
        errors.append("no netlist at %s" % path)
        return
    with open(path) as handle:
        module = json.load(handle)["modules"].get("ddos_top")
    if module is None or not module.get("ports"):
        errors.append("%s has no ports of ddos_top" % path)
        return
    bit_names = {}
    for port, info in module["ports"].items():
        offset = module.get("netnames", {}).get(port, {}).get("offset", 0)
        for index, bit in enumerate(info["bits"]):
            bit_names[bit] = port if len(info["bits"]) == 1 else "%s[%d]" % (port, index + offset)
        attributes = module.get("netnames", {}).get(port, {}).get("attributes", {})
        for key in sorted(NETLIST_ATTRIBUTES & set(attributes)):
            errors.append("the netlist sets %s on port %s" % (key, port))
    pulls = {}
    for name, cell in sorted(module.get("cells", {}).items()):
        if cell["type"] in UNMAPPED_IO_CELLS:
            errors.append("I/O cell %s is still a %s, which the check does not read" % (name, cell["type"]))
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = cell["connections"].get("B", [])
        port = bit_names.get(pad[0]) if len(pad) == 1 else None
        if port is None:
            errors.append("I/O cell %s has no top-level port on its pad" % name)
            continue
        attributes = cell.get("attributes", {})
        for key in sorted(NETLIST_ATTRIBUTES & set(attributes) - {"PULLMODE"}):
            errors.append("the netlist sets %s on %s (cell %s)" % (key, port, name))
        pulls[port] = attributes.get("PULLMODE")
    for port in sorted(set(bit_names.values())):
        planned = pinplan.netlist_pullmode(port)
        found = pulls.get(port)
        if port not in pulls and planned:
            errors.append("the plan takes PULLMODE=%s for %s from the netlist, which has no I/O cell on it"
                          % (planned, port))
        elif found != planned:
            errors.append("the netlist gives %s PULLMODE=%s, but the plan takes %s from it"
                          % (port, found or "unset", planned or "none"))
    print("pin_list: %d pad cells read from the netlist" % len(pulls))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--out", help="folder for the generated list (default: the repository)")
    parser.add_argument("--list", help="pin list to check (default: doc/pin_list.csv)")
    parser.add_argument("--lpf", help="pin constraints to check (default: constraints/pins.lpf)")
    parser.add_argument("--top", help="top level (default: rtl/ddos_top.sv)")
    parser.add_argument("--package", help="package with the port widths (default: rtl/ddos_pkg.sv)")
    parser.add_argument("--netlist", help="synthesized netlist to check for pad attributes")
    args = parser.parse_args()

    database = pinplan.find_database()
    pins = pinplan.load_pins(database)
    settings, _ = pinplan.pad_settings(database)
    plan_rows, _ = pinplan.plan(pins, pinplan.BANK8_PORTS)
    top = args.top or os.path.join(args.root, "rtl", "ddos_top.sv")
    package = args.package or os.path.join(args.root, "rtl", "ddos_pkg.sv")
    bits, tristate = top_ports(top, package)
    directions = {port.split("[")[0]: direction for port, direction in bits.items()}
    text = list_text(build_rows(plan_rows, pins, directions, tristate, settings))

    if args.check and not args.out:
        sys.exit("pin_list: --check needs --out, so that the committed list is not overwritten")
    out = os.path.join(args.out or args.root, "doc", "pin_list.csv")
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w", newline="") as handle:
        handle.write(text)
    if not args.check:
        print("pin_list: wrote %s" % out)
        return

    errors = []
    committed = args.list or os.path.join(args.root, "doc", "pin_list.csv")
    if os.path.exists(committed):
        with open(committed, newline="") as handle:
            if handle.read() != text:
                errors.append("%s differs from a fresh run of the generator" % committed)
    rows = read_list(committed, errors)
    check_balls(rows, pins, errors)
    check_pairs(rows, pins, errors)
    ports = check_top(rows, bits, tristate, errors)
    locates, iobufs = read_lpf(args.lpf or os.path.join(args.root, "constraints", "pins.lpf"), errors)
    check_lpf(ports, locates, iobufs, settings, errors)
    if args.netlist:
        check_netlist(args.netlist, errors)
    for error in errors:
        print("pin_list: " + error)
    if errors:
        sys.exit("pin_list: FAIL, %d problem%s" % (len(errors), "" if len(errors) == 1 else "s"))
    reserved = sum(1 for row in rows if row["direction"] == "reserved")
    sources = "the plan, the LPF, ddos_top and the netlist" if args.netlist else "the plan, the LPF and ddos_top"
    print("pin_list: %d rows (%d port bits, %d reserved balls) agree with %s"
          % (len(rows), len(ports), reserved, sources))


if __name__ == "__main__":
    main()
