#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
import textwrap

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# BANK USE
BANK_VCCIO = {0: "2.5", 1: "2.5", 2: "2.5", 3: "2.5", 4: "2.5", 6: "2.5", 7: "2.5", 8: "3.3"}
SRAM_BANK_SPLIT = {
    0: [(7, 32), (0, 32), (1, 17), (6, 26)],
    1: [(1, 23), (2, 32), (3, 38), (4, 14)],
}
RX_BANK = 6
TX_BANK = 3
RX_CLOCK_BALL = "H3"    # PCLKT6_1, true A/B pair
TX_PAIR_ROWS = [71, 74, 77, 80, 83]
BANK8_PORTS = [
    ("osc_clk_pin", "AD1"),
    ("reset_n_pin", "AE1"),
    ("spi_sclk_pin", "AA1"),
    ("spi_cs_n_pin", "AB1"),
    ("spi_mosi_pin", "AC1"),
    ("spi_miso_pin", "AF2"),
    ("irq_n_pin", "AD3"),
]
# Left free for the configuration flash and slave configuration.
BANK8_RESERVED = ["AA2", "AB2", "AB3", "AC2", "AD2", "AE2"]
PULL_UP_PORTS = ["spi_miso_pin"]    # released while CS_n is high
# The SRAM pads are instantiated as OB and BB, which Yosys maps with
# PULLMODE=NONE. nextpnr keeps it, so these pins have no pull.
NETLIST_PULLMODE = {"sram0_": "NONE", "sram1_": "NONE"}

# CONFIGURATION
# Master SPI from a flash on bank 8, reading x1 or dual. No port may sit on a
# ball with one of these functions, and every one must exist in the database.
CONFIG_MODE = "Master SPI"
CONFIG_FUNCTIONS = ["CSSPIN", "MOSI", "MISO", "CSON"]
CONFIG_USE = {
    "CSSPIN": "flash chip select",
    "MOSI": "command and address to the flash, data in dual reads",
    "MISO": "data from the flash",
    "CSON": "chip select of a following device, kept free",
}
# Dedicated pins, which the database must not list among the user balls.
CONFIG_DEDICATED = ["MCLK", "CCLK", "PROGRAMN", "INITN", "DONE", "CFG_0", "CFG_1", "CFG_2",
                    "TCK", "TMS", "TDI", "TDO"]
# ecppack read modes that use only D0 and D1. Quad reads need D2 and D3, which
# carry spi_miso_pin and reset_n_pin.
SPI_MODES = ["fast-read", "dual-spi"]


def find_database():
    root = os.environ.get("TRELLIS_DB")
    if not root:
        tool = shutil.which("ecppack")
        if tool is None:
            sys.exit("pinplan: ecppack not found and TRELLIS_DB not set")
        root = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(tool))),
                            "share", "trellis", "database")
    path = os.path.join(root, "ECP5", DEVICE, "iodb.json")
    if not os.path.exists(path):
        sys.exit("pinplan: no I/O database at %s" % path)
    return path


def load_pins(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for ball, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        entry = dict(metadata[key])
        entry["ball"] = ball
        pins[ball] = entry
    return pins


def port_directions(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("module ddos_top")
    header = text[start:text.index(");", start)]
    found = re.findall(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", header, re.M)
    if not found:
        sys.exit("pinplan: no ports read from %s" % path)
    return {name: direction for direction, name in found}


# The LVDS banks must lie on the left or right edge of the die.
def side(pins, bank):
    last_column = max(p["col"] for p in pins.values())
    columns = {p["col"] for p in pins.values() if p["bank"] == bank}
    if columns == {0}:
        return "left"
    if columns == {last_column}:
        return "right"
    sys.exit("pinplan: bank %d is not on the left or right side" % bank)


def ball_order(pin):
    return (pin["row"], pin["col"], pin["pio"])


def sram_signals(bank):
    prefix = "sram%d_" % bank
    names = ["%sclk[%d]" % (prefix, i) for i in range(2)]
    names += ["%saddr[%d]" % (prefix, i) for i in range(21)]
    names += [prefix + "ce_n", prefix + "we_n", prefix + "adv_ld", prefix + "oe_n"]
    names += ["%sbw_n[%d]" % (prefix, i) for i in range(8)]
    names += ["%sdq[%d]" % (prefix, i) for i in range(72)]
    return names


def pair_ball(pins, ball):
    pin = pins[ball]
    if pin["pio"] != "A":
        sys.exit("pinplan: %s is not the true side of a pair" % ball)
    for other in pins.values():
        if (other["row"], other["col"], other["pio"]) == (pin["row"], pin["col"], "B"):
            return other["ball"]
    sys.exit("pinplan: %s has no complement ball" % ball)


def plan(pins, bank8_ports):
    by_bank = {}
    for pin in pins.values():
        by_bank.setdefault(pin["bank"], []).append(pin)
    for bank in by_bank:
        by_bank[bank].sort(key=ball_order)
    location = {(p["row"], p["col"], p["pio"]): p for p in pins.values()}
    used = set()
    rows = []

    def take(port, ball, standard, note=""):
        if ball in used:
            sys.exit("pinplan: ball %s assigned twice" % ball)
        used.add(ball)
        pin = pins[ball]
        rows.append((port, ball, pin["bank"], BANK_VCCIO[pin["bank"]], standard, note))

    def complement(ball):
        return pair_ball(pins, ball)

    # DESCRIPTOR LINK
    rx_pairs = [p for p in by_bank[RX_BANK] if p["pio"] == "A"
                and (p["row"], p["col"], "B") in location]
    rx_pairs = [p for p in rx_pairs if p["ball"] != RX_CLOCK_BALL]
    take("rx_clk_pin", RX_CLOCK_BALL, "LVDS", "pair with %s, clock input %s"
         % (complement(RX_CLOCK_BALL), pins[RX_CLOCK_BALL]["function"]))
    used.add(complement(RX_CLOCK_BALL))
    for lane in range(10):
        ball = rx_pairs[lane]["ball"]
        take("rx_data_pin[%d]" % lane, ball, "LVDS", "pair with %s" % complement(ball))
        used.add(complement(ball))

    # VERDICT LINK
    tx_pairs = [p for p in by_bank[TX_BANK] if p["pio"] == "A" and p["row"] in TX_PAIR_ROWS]
    tx_pairs.sort(key=ball_order)
    if len(tx_pairs) != 5:
        sys.exit("pinplan: expected five verdict link pairs")
    take("tx_clk_pin", tx_pairs[0]["ball"], "LVDS", "pair with %s" % complement(tx_pairs[0]["ball"]))
    used.add(complement(tx_pairs[0]["ball"]))
    for lane in range(4):
        ball = tx_pairs[lane + 1]["ball"]
        take("tx_data_pin[%d]" % lane, ball, "LVDS", "pair with %s" % complement(ball))
        used.add(complement(ball))

    # CONTROL AND CPU
    for port, ball in bank8_ports:
        if ball not in pins or pins[ball]["bank"] != 8:
            sys.exit("pinplan: %s is not a ball of bank 8" % ball)
        note = "configuration function %s" % pins[ball]["function"]
        if port in PULL_UP_PORTS:
            note += ", pull-up"
        take(port, ball, "LVCMOS33", note)
    for ball in BANK8_RESERVED:
        used.add(ball)

    # SRAM BANKS
    for sram, split in SRAM_BANK_SPLIT.items():
        signals = sram_signals(sram)
        for bank, count in split:
            free = [p for p in by_bank[bank] if p["ball"] not in used]
            if len(free) < count:
                sys.exit("pinplan: bank %d has %d free pins, needs %d" % (bank, len(free), count))
            for pin in free[:count]:
                take(signals.pop(0), pin["ball"], "LVCMOS25")
        if signals:
            sys.exit("pinplan: %d SRAM %d signals without a pin" % (len(signals), sram))
    return rows, used


def read_bank8(path):
    ports = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit("pinplan: %s:%d: expected a port and a ball" % (path, number))
            ports.append((fields[0], fields[1]))
    if not ports:
        sys.exit("pinplan: no bank 8 ports in %s" % path)
    return ports


def port_balls(rows, pins):
    owners = {}
    for port, ball, _, _, standard, _ in rows:
        owners[ball] = port
        if standard == "LVDS":
            owners[pair_ball(pins, ball)] = port
    return owners


def functions(pin):
    return pin.get("function", "").split("/")


# Every ball whose function the configuration mode uses must be free, and every
# name the check looks for must be found, so that a renamed function fails.
def config_errors(rows, pins):
    owners = port_balls(rows, pins)
    errors = []
    found = set()
    for ball, pin in sorted(pins.items()):
        for name in functions(pin):
            if name in CONFIG_DEDICATED:
                errors.append("the I/O database lists dedicated pin %s as ball %s" % (name, ball))
            if name in CONFIG_FUNCTIONS:
                found.add(name)
                if ball in owners:
                    errors.append("%s on %s has configuration function %s, which %s uses"
                                  % (owners[ball], ball, name, CONFIG_MODE))
    for name in CONFIG_FUNCTIONS:
        if name not in found:
            errors.append("no ball of %s has configuration function %s" % (PACKAGE, name))
    return errors


# The bitstream must ask for a read mode that stays on D0 and D1.
def spimode_errors(path):
    if not os.path.exists(path):
        return ["no makefile at %s" % path]
    with open(path) as handle:
        packs = [line for line in handle if re.match(r"\s+ecppack\b", line)]
    if not packs:
        return ["%s has no ecppack command" % path]
    errors = []
    for line in packs:
        found = re.search(r"--spimode\s+(\S+)", line)
        if not found:
            errors.append("ecppack without --spimode in %s" % path)
        elif found.group(1) not in SPI_MODES:
            errors.append("ecppack --spimode %s in %s, but %s here allows only %s"
                          % (found.group(1), path, CONFIG_MODE, " or ".join(SPI_MODES)))
    return errors


# PAD SETTINGS
# nextpnr writes a pad's base type and only those settings that the LPF or the
# netlist names, so an unset PULLMODE or DRIVE is whatever the base type's bits
# decode to.
def read_enums(path):
    enums = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                current = None
            elif fields[0] == ".config_enum":
                current = enums.setdefault(fields[1], {})
            elif fields[0].startswith("."):
                current = None
            elif current is not None:
                current[fields[0]] = [bit for bit in fields[1:] if bit != "-"]
    return enums


def decode(bits, codes):
    return [value for value, pattern in codes.items()
            if all((bit[1:] not in bits) if bit.startswith("!") else (bit in bits) for bit in pattern)]


def pad_settings(database_path):
    family = os.path.dirname(os.path.dirname(database_path))
    with open(os.path.join(os.path.dirname(database_path), "tilegrid.json")) as handle:
        tile_types = sorted({name.split(":")[1] for name in json.load(handle)})
    found = {}
    drive_codes = set()
    for tile_type in tile_types:
        path = os.path.join(family, "tiledata", tile_type, "bits.db")
        if not os.path.exists(path):
            continue
        enums = read_enums(path)
        for pio in "ABCD":
            base_types = enums.get("PIO%s.BASE_TYPE" % pio)
            if not base_types:
                continue
            for setting in ("PULLMODE", "DRIVE"):
                codes = enums.get("PIO%s.%s" % (pio, setting))
                if not codes:
                    continue
                if setting == "DRIVE":
                    drive_codes.update(codes)
                for base_type, bits in base_types.items():
                    values = decode(set(bits), codes)
                    if len(values) > 1:
                        sys.exit("pinplan: %s %s decodes to %s in %s"
                                 % (base_type, setting, " and ".join(values), tile_type))
                    found.setdefault((setting, base_type), set()).add(values[0] if values else None)
    if not drive_codes:
        sys.exit("pinplan: no DRIVE codes in the database")
    return found, sorted(drive_codes, key=int)


# Every PIO tile type of the device must agree, so one value holds for every
# ball. None means that the base type's bits match no code of the setting.
def pad_default(settings, setting, base_type):
    values = settings.get((setting, base_type))
    if values is None:
        sys.exit("pinplan: no PIO tile type has base type %s with a %s setting" % (base_type, setting))
    if len(values) != 1:
        sys.exit("pinplan: %s of %s differs between PIO tile types" % (setting, base_type))
    return next(iter(values))


def netlist_pullmode(port):
    for prefix, pull in NETLIST_PULLMODE.items():
        if port.startswith(prefix):
            return pull
    return None


# IOBUF attributes of one port, in the order the LPF gives them.
def iobuf_attributes(port, standard):
    attributes = {"IO_TYPE": standard}
    if standard == "LVDS" and port.startswith("rx_"):
        attributes["DIFFRESISTOR"] = "100"
    if port in PULL_UP_PORTS:
        attributes["PULLMODE"] = "UP"
    return attributes


def write_lpf(rows, path):
    lines = ["# Generated by scripts/pinplan.py from the Trellis I/O database. Do not edit.", ""]
    for port, ball, bank, vccio, standard, _ in rows:
        lines.append('LOCATE COMP "%s" SITE "%s";' % (port, ball))
        attributes = " ".join("%s=%s" % item for item in iobuf_attributes(port, standard).items())
        lines.append('IOBUF PORT "%s" %s;' % (port, attributes))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


BASE_TYPE_DIRECTION = {"input": "INPUT", "output": "OUTPUT", "inout": "BIDIR"}


def paragraph(text):
    return textwrap.wrap(text, 79)


def words(names):
    names = list(names)
    return names[0] if len(names) == 1 else "%s and %s" % (", ".join(names[:-1]), names[-1])


def board_list_section(rows, pins, directions, settings, drive_codes):
    base_types = {}
    for port, ball, bank, vccio, standard, _ in rows:
        base_type = "%s_%s" % (BASE_TYPE_DIRECTION[directions[port.split("[")[0]]], standard)
        base_types.setdefault(base_type, []).append(port)
    balls = sum(2 if row[4] == "LVDS" else 1 for row in rows) + len(BANK8_RESERVED)
    out = []
    out.append("Board pin list")
    out.append("--------------")
    out.append("")
    out.append("The board pin list (doc/pin_list.csv) has one row for every ball that the")
    out.append("design uses or reserves, %d in all, sorted by bank and then by ball." % balls)
    out.append("scripts/pin_list.py writes it from this plan and the Trellis I/O database, and")
    out.append("it must not be edited. The file holds only the header line and the rows,")
    out.append("because board tools read a CSV comment line as data, so this note stands here.")
    out.append("")
    out.append("Both balls of an LVDS pair have a row, with the same port. The LPF and nextpnr")
    out.append("name only the true (A) ball, and the complement (B) ball is taken from the")
    out.append("database as the pad beside it. The %d reserved balls of bank 8 have direction"
               % len(BANK8_RESERVED))
    out.append("reserved and their reason in the note column.")
    out.append("")
    out.append(".. list-table:: Pin list columns")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Column")
    out.append("     - Contents")
    for column, contents in [
            ("ball", "package ball"),
            ("port", "port of ddos_top with its bit index, empty for a reserved ball"),
            ("bank", "I/O bank"),
            ("vccio", "bank supply in volts, from the bank table above"),
            ("io_standard", "IO_TYPE of the port in the LPF"),
            ("diff_pair", "the other ball of an LVDS pair, empty for a single-ended port"),
            ("polarity", "true or complement for an LVDS ball, empty otherwise"),
            ("direction", "input, output, bidirectional, tri-state output (%s) or reserved"
             % words(port for port, direction in directions.items()
                     if direction == "output" and port in PULL_UP_PORTS)),
            ("pull", "PULLMODE of the pad (UP, DOWN or NONE), followed by DIFFRESISTOR=100 where"
             " the LPF terminates an LVDS input"),
            ("drive", "output drive in mA, LVDS for the LVDS driver, none for an input, default"
             " where the database gives no current"),
            ("function", "the ball's dual-purpose names in the database (e.g. %s), empty if it has none"
             % pins[RX_CLOCK_BALL]["function"]),
            ("note", "reason for a reserved ball")]:
        out.append("   * - %s" % column)
        out.append("     - %s" % contents)
    out.append("")
    out.append("A pad's pull mode is taken from the first of these that sets it:")
    out.append("")
    out.append("- the LPF, which sets PULLMODE=UP on %s" % words(PULL_UP_PORTS))
    out.append("- the netlist, where Yosys maps the OB and BB cells of the SRAM pads with")
    out.append("  PULLMODE=NONE")
    out.append("- the pad's base type. nextpnr writes only the base type for a pad whose pull")
    out.append("  is not set, and sets NONE on both pads of an LVDS pair.")
    out.append("")
    out.append("The base types that the plan uses decode in the database as below. Their bits")
    out.append("are read against the PULLMODE and DRIVE codes of every PIO tile type of the")
    out.append("device, and the generator fails if two tile types disagree.")
    out.append("")
    out.append(".. list-table:: Pad settings of the base types")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Base type")
    out.append("     - PULLMODE")
    out.append("     - DRIVE")
    out.append("     - Ports")
    for base_type in sorted(base_types):
        drive = pad_default(settings, "DRIVE", base_type)
        ports = sorted({port.split("[")[0] for port in base_types[base_type]})
        out.append("   * - %s" % base_type)
        out.append("     - %s" % pad_default(settings, "PULLMODE", base_type))
        if base_type.startswith("INPUT"):
            drive = "none, input"
        elif base_type.endswith("_LVDS"):
            drive = "LVDS driver"
        else:
            drive = "%s mA" % drive if drive else "no code"
        out.append("     - %s" % drive)
        out.append("     - %s" % ", ".join(ports))
    out.append("")
    out += paragraph("On the SRAM pads the netlist's PULLMODE=NONE replaces the value of the base type.")
    out.append("")
    pulled_down = sorted(port for port, ball, bank, vccio, standard, _ in rows
                         if directions[port.split("[")[0]] == "input" and standard != "LVDS"
                         and port not in PULL_UP_PORTS and netlist_pullmode(port) is None
                         and pad_default(settings, "PULLMODE", "INPUT_" + standard) == "DOWN")
    out += paragraph("Note that %s keep the pull-down of their base type, so an undriven chip "
                     "select reads as selected and an undriven reset as asserted." % words(pulled_down))
    out.append("")
    unknown = sorted(base_type for base_type in base_types
                     if not base_type.startswith("INPUT") and not base_type.endswith("_LVDS")
                     and pad_default(settings, "DRIVE", base_type) is None)
    out += paragraph("The LPF sets no DRIVE, and nextpnr accepts DRIVE only on 3.3 V pads, so every "
                     "output keeps the drive of its base type (table above). The bits of %s match "
                     "none of the database's DRIVE codes (%s mA), so the pins of %s are listed with "
                     "drive default. Their current must be taken from the device data sheet before "
                     "the board's signal integrity is simulated."
                     % (words(unknown), words(drive_codes), "these base types" if len(unknown) > 1
                        else "this base type"))
    out.append("")
    out += paragraph("``make pin-list`` writes the list afresh and compares it byte for byte with the "
                     "committed file. It then reads constraints/pins.lpf on its own and fails on a "
                     "line that it cannot parse, on a LOCATE or IOBUF that disagrees with the list "
                     "(ball, I/O standard, pull, drive or DIFFRESISTOR), on a port bit of ddos_top "
                     "without a row, on a bank voltage that differs from the bank table and on a "
                     "ball listed twice. ``make pin-list-netlist`` holds the pull modes that the plan "
                     "takes from the netlist to the synthesized netlist, and fails on any other pad "
                     "attribute there. Both run in CI.")
    return out


def write_doc(rows, used, pins, directions, settings, drive_codes, path):
    out = []
    out.append("Pin and bank plan")
    out.append("=================")
    out.append("")
    out.append(".. This file is generated by scripts/pinplan.py. Do not edit.")
    out.append("")
    out.append("Every port of the engine has its ball, direction and I/O standard below. The")
    out.append("plan is frozen, because one board serves both speed grades. LVDS ports name the")
    out.append("true ball of the pair, and the complement ball is taken by the same buffer.")
    out.append("")
    out.append("The descriptor link uses bank %d on the %s side and the verdict link bank %d on"
               % (RX_BANK, side(pins, RX_BANK), TX_BANK))
    out.append("the %s side. Every bank but bank 8 runs at 2.5 V and carries SRAM pins, those"
               % side(pins, TX_BANK))
    out.append("of the links too. Bank 8 runs at 3.3 V and carries the oscillator, the reset,")
    out.append("the SPI port and the interrupt.")
    out.append("")
    counts = {}
    for port, ball, bank, vccio, standard, note in rows:
        pins_taken = 2 if standard == "LVDS" else 1
        counts[bank] = counts.get(bank, 0) + pins_taken
    total_pins = {}
    for pin in pins.values():
        total_pins[pin["bank"]] = total_pins.get(pin["bank"], 0) + 1
    out.append(".. list-table:: Pins per bank")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Bank")
    out.append("     - VCCIO")
    out.append("     - Pins")
    out.append("     - Used")
    for bank in sorted(total_pins):
        out.append("   * - %d" % bank)
        out.append("     - %s V" % BANK_VCCIO[bank])
        out.append("     - %d" % total_pins[bank])
        out.append("     - %d" % counts.get(bank, 0))
    out.append("")
    used_total = sum(counts.values())
    out.append("The plan uses %d of the package's %d user I/O pins. Bank 8 keeps %d balls free,"
               % (used_total, len(pins), len(BANK8_RESERVED)))
    out.append("among them those of the configuration flash (Configuration below).")
    out.append("")
    out.append("%s has the weak pull-up of its pad (PULLMODE=UP), so a released"
               % " and ".join(PULL_UP_PORTS))
    out.append("line reads as one. Without the attribute its output pad would have no pull,")
    out.append("and a released MISO would float. The pull-up takes effect when configuration")
    out.append("completes. The LPF sets no other pull mode, and the pull of every pad is given")
    out.append("in the board pin list (Board pin list below).")
    out.append("")
    out.append(".. list-table:: Ports")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Port")
    out.append("     - Ball")
    out.append("     - Bank")
    out.append("     - VCCIO")
    out.append("     - Direction")
    out.append("     - I/O standard")
    out.append("     - Note")
    for port, ball, bank, vccio, standard, note in rows:
        name = port.split("[")[0]
        if name not in directions:
            sys.exit("pinplan: %s is not a port of ddos_top" % name)
        out.append("   * - %s" % port)
        out.append("     - %s" % ball)
        out.append("     - %d" % bank)
        out.append("     - %s V" % vccio)
        out.append("     - %s" % directions[name])
        out.append("     - %s" % standard)
        out.append("     - %s" % note)
    out.append("")

    owners = port_balls(rows, pins)
    out.append("Configuration")
    out.append("-------------")
    out.append("")
    out.append("The device loads its bitstream in %s mode from a SPI flash on bank 8," % CONFIG_MODE)
    out.append("with x1 or dual reads, and the board straps CFG_0 to CFG_2 for that mode. The")
    out.append("flash clock (MCLK/CCLK), the configuration control pins (PROGRAMN, INITN, DONE,")
    out.append("CFG_0 to CFG_2) and the JTAG pins are dedicated. The I/O database does not list")
    out.append("them among the package's user balls, so no port can be placed there. The")
    out.append("dual-purpose balls of bank 8 are below. No port sits on a ball that %s"
               % CONFIG_MODE)
    out.append("uses, and scripts/pinplan.py fails if one does.")
    out.append("")
    out.append(".. list-table:: Bank 8 balls")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Ball")
    out.append("     - Configuration functions")
    out.append("     - %s use" % CONFIG_MODE)
    out.append("     - Port")
    for ball, pin in sorted(pins.items()):
        if pin["bank"] != 8:
            continue
        uses = [CONFIG_USE[name] for name in functions(pin) if name in CONFIG_FUNCTIONS]
        out.append("   * - %s" % ball)
        out.append("     - %s" % pin.get("function", ""))
        out.append("     - %s" % ", ".join(uses))
        out.append("     - %s" % owners.get(ball, "free"))
    out.append("")
    out.append("Quad reads would need D2/IO2 and D3/IO3, which carry spi_miso_pin and")
    out.append("reset_n_pin. Slave parallel configuration would need D2 to D7 and WRITEN.")
    out.append("Neither is possible with this pinout. JTAG stays available on its own pins.")
    out.append("")
    out.append("The bitstream target packs with ``--spimode fast-read --freq 2.4``. Fast read")
    out.append("keeps every read at x1 on D0 and D1, and SPI NOR flashes commonly support it.")
    out.append("``--spimode dual-spi`` uses the same balls and can be chosen once the board's")
    out.append("flash is known to support dual reads. The pin plan check fails if the")
    out.append("bitstream target asks for another read mode. At 2.4 MHz, the slowest MCLK that")
    out.append("ecppack offers, the 2,205,885-byte bitstream of the grade 8 release run (seed")
    out.append("1) loads in about 7.4 s. Compression and background reconfiguration are not")
    out.append("set. The CFG straps, the flash part and a faster MCLK (``--freq``) are left to")
    out.append("the board.")
    out.append("")
    out.append("The functions that %s uses are taken from the ball names in the Trellis"
               % CONFIG_MODE)
    out.append("I/O database. CSON, the chip select of a following device, is counted as used")
    out.append("to be safe. The ECP5 and ECP5-5G sysCONFIG Usage Guide was not at hand when")
    out.append("this was written, so the list and the CFG strap value must be checked against")
    out.append("it before the board is laid out.")
    out.append("")
    out += board_list_section(rows, pins, directions, settings, drive_codes)
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--out", help="folder for the generated files (default: the repository)")
    parser.add_argument("--top", help="top-level source that gives the port directions (default: rtl/ddos_top.sv)")
    parser.add_argument("--bank8", help="port and ball list for bank 8 (default: the committed plan)")
    parser.add_argument("--makefile", help="makefile with the ecppack command (default: Makefile)")
    args = parser.parse_args()
    database = find_database()
    pins = load_pins(database)
    rows, used = plan(pins, read_bank8(args.bank8) if args.bank8 else BANK8_PORTS)
    errors = config_errors(rows, pins)
    errors += spimode_errors(args.makefile or os.path.join(args.root, "Makefile"))
    for error in errors:
        print("pinplan: " + error)
    if errors:
        sys.exit("pinplan: FAIL, %d configuration problems" % len(errors))
    out_root = args.out or args.root
    lpf = os.path.join(out_root, "constraints", "pins.lpf")
    doc = os.path.join(out_root, "doc", "spec_pins.rst")
    os.makedirs(os.path.dirname(lpf), exist_ok=True)
    os.makedirs(os.path.dirname(doc), exist_ok=True)
    write_lpf(rows, lpf)
    directions = port_directions(args.top or os.path.join(args.root, "rtl", "ddos_top.sv"))
    placed = {port.split("[")[0] for port, *_ in rows}
    missing = sorted(set(directions) - placed)
    if missing:
        sys.exit("pinplan: ports of ddos_top without a pin: %s" % ", ".join(missing))
    settings, drive_codes = pad_settings(database)
    write_doc(rows, used, pins, directions, settings, drive_codes, doc)
    if args.check:
        failed = False
        for relative in ("constraints/pins.lpf", "doc/spec_pins.rst"):
            with open(os.path.join(args.root, relative)) as committed, \
                    open(os.path.join(out_root, relative)) as fresh:
                if committed.read() != fresh.read():
                    print("pinplan: %s differs from a fresh run" % relative)
                    failed = True
        if failed:
            sys.exit(1)
        print("pinplan: committed pin plan matches the I/O database")
    print("pinplan: %d ports placed" % len(rows))


if __name__ == "__main__":
    main()
