#!/usr/bin/env python3
# Lists every failing endpoint of each clock in a nextpnr-ecp5 run, grouped
# into families by the units of their start and end registers.
#
# The report's detailed section gives the arrival time at every endpoint, but
# neither the register that starts the path nor the setup time, and when
# several launch clocks reach one endpoint it labels all of their arrivals
# with one of them. The SDF of the same run has every cell and route delay, so
# the paths are timed again from it, and the run fails unless those arrivals
# equal the report's at every clocked endpoint.
import argparse
import json
import re
import sys
from collections import defaultdict

TOLERANCE = 0.02  # ns, SDF delays are rounded to 1 ps per arc
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "ECLK", "SCLK", "WCK", "CLK0", "CLK1", "CLK2", "CLK3"}
ASYNC = "<async>"


def fail(message):
    sys.exit("timing_endpoints: " + message)


# REPORT

def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail("%s is not a number: %r" % (where, value))
    return float(value)


def text(entry, key, where):
    value = entry.get(key) if isinstance(entry, dict) else None
    if not isinstance(value, str):
        fail("%s has no %s" % (where, key))
    return value


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read report %s: %s" % (path, error))
    if not isinstance(report, dict):
        fail("report %s is not a JSON object" % path)
    for section in ("fmax", "critical_paths"):
        if section not in report:
            fail("report has no %s section" % section)
    if "detailed_net_timings" not in report:
        fail("report has no detailed_net_timings section (nextpnr needs --detailed-timing-report)")

    clocks = {}
    if not isinstance(report["fmax"], dict) or not report["fmax"]:
        fail("report has an empty fmax section")
    for name, entry in report["fmax"].items():
        where = "fmax entry %s" % name
        if not isinstance(entry, dict):
            fail("%s is not an object" % where)
        achieved = number(entry.get("achieved"), where + " achieved")
        target = number(entry.get("constraint"), where + " constraint")
        if target <= 0:
            fail("%s has no positive constraint" % where)
        clocks[name] = (achieved, target)

    critical = {}
    for index, entry in enumerate(report["critical_paths"]):
        where = "critical path %d" % index
        start = text(entry, "from", where)
        end = text(entry, "to", where)
        segments = entry.get("path")
        if not isinstance(segments, list) or not segments:
            fail("%s has no segments" % where)
        total = 0.0
        for position, segment in enumerate(segments):
            place = "%s segment %d" % (where, position)
            text(segment, "type", place)
            total += number(segment.get("delay"), place + " delay")
        sink = segments[-1].get("to")
        endpoint = (text(sink, "cell", where + " sink"), text(sink, "port", where + " sink"))
        critical[(start, end)] = (total, endpoint)

    arrivals = defaultdict(list)
    driven = {}
    if not isinstance(report["detailed_net_timings"], list) or not report["detailed_net_timings"]:
        fail("report has an empty detailed_net_timings section")
    for index, net in enumerate(report["detailed_net_timings"]):
        where = "detailed net entry %d" % index
        text(net, "net", where)
        driver = (text(net, "driver", where), text(net, "port", where))
        launch = text(net, "event", where)
        sinks = net.get("endpoints")
        if not isinstance(sinks, list) or not sinks:
            fail("%s has no endpoints" % where)
        # The net's event is the launch of its first entry only, so it names
        # the launch of every entry when each endpoint has one entry.
        single = len({(sink.get("cell"), sink.get("port")) for sink in sinks if isinstance(sink, dict)}) == len(sinks)
        if single:
            driven[driver] = launch
        for position, sink in enumerate(sinks):
            place = "%s endpoint %d" % (where, position)
            cell = text(sink, "cell", place)
            port = text(sink, "port", place)
            event = text(sink, "event", place)
            delay = sink.get("delay")
            if not isinstance(delay, list) or len(delay) != 2:
                fail("%s has no [min, max] delay" % place)
            arrivals[(cell, port, event)].append(number(delay[1], place + " delay"))
    return clocks, critical, arrivals, driven


# SDF

SDF_NAME = r"((?:\\.|[^\s\\/()])+)"
SDF_TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
SDF_HEADER = re.compile(r"^\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|DELAY|ABSOLUTE|TIMINGCHECK|CELL)\b")
SDF_TIMESCALE = re.compile(r"^\(TIMESCALE (\S+)\)$")
SDF_CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]*)"\)$')
SDF_INSTANCE = re.compile(r"^\(INSTANCE ?((?:\\.|[^\s\\()])*)\)$")
SDF_IOPATH = re.compile(r"^\(IOPATH %s %s %s %s\)$" % (SDF_NAME, SDF_NAME, SDF_TRIPLE, SDF_TRIPLE))
SDF_INTERCONNECT = re.compile(r"^\(INTERCONNECT %s/%s %s/%s %s %s\)$"
                              % (SDF_NAME, SDF_NAME, SDF_NAME, SDF_NAME, SDF_TRIPLE, SDF_TRIPLE))
SDF_SETUPHOLD = re.compile(r"^\(SETUPHOLD \((?:posedge|negedge) %s\) \((?:posedge|negedge) %s\) %s %s\)$"
                           % (SDF_NAME, SDF_NAME, SDF_TRIPLE, SDF_TRIPLE))
ESCAPE = re.compile(r"\\(.)")


def unescape(name):
    return ESCAPE.sub(r"\1", name)


class Timing:
    def __init__(self):
        self.cell_type = {}
        self.clock_to_out = {}            # (cell, port) -> (clock port, ns)
        self.successors = defaultdict(list)  # node -> [(node, ns, is logic)]
        self.setup = {}                   # (cell, port) -> (clock port, ns)
        self.driver = {}                  # sink node -> driver node


def read_sdf(path):
    timing = Timing()
    scale = None
    cell = cell_type = None
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read SDF %s: %s" % (path, error))
    with handle:
        for number_of_line, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line == ")":
                continue
            match = SDF_INTERCONNECT.match(line)
            if match and scale:
                values = match.groups()
                source = (unescape(values[0]), values[1])
                sink = (unescape(values[2]), values[3])
                delay = max(float(values[6]), float(values[9])) * scale
                timing.successors[source].append((sink, delay, False))
                timing.driver[sink] = source
                continue
            match = SDF_IOPATH.match(line)
            if match and scale:
                values = match.groups()
                delay = max(float(values[4]), float(values[7])) * scale
                if values[0] in CLOCK_PORTS:
                    timing.clock_to_out[(cell, values[1])] = (values[0], delay)
                else:
                    timing.successors[(cell, values[0])].append(((cell, values[1]), delay, True))
                continue
            match = SDF_SETUPHOLD.match(line)
            if match and scale:
                values = match.groups()
                setup = float(values[4]) * scale
                previous = timing.setup.get((cell, values[0]))
                if previous is None or setup > previous[1]:
                    timing.setup[(cell, values[0])] = (values[1], setup)
                continue
            match = SDF_CELLTYPE.match(line)
            if match:
                cell_type = match.group(1)
                continue
            match = SDF_INSTANCE.match(line)
            if match:
                cell = unescape(match.group(1))
                timing.cell_type[cell] = cell_type
                continue
            match = SDF_TIMESCALE.match(line)
            if match:
                units = {"1ps": 0.001, "1ns": 1.0}
                if match.group(1) not in units:
                    fail("SDF line %d: unknown time scale %s" % (number_of_line, match.group(1)))
                scale = units[match.group(1)]
                continue
            if SDF_HEADER.match(line):
                continue
            fail("SDF line %d cannot be parsed: %s" % (number_of_line, line[:120]))
    if scale is None or not timing.successors:
        fail("SDF %s has no time scale or no delays" % path)
    return timing


# STATIC TIMING
# Arrival times follow nextpnr's own analysis: a register output starts at its
# clock-to-output delay, an input pin at zero, and each route and cell arc
# adds its largest delay.

def launch_events(timing, arrivals, driven):
    capture = defaultdict(set)
    for cell, port, event in arrivals:
        capture[(cell, port)].add(event)

    clock_event = {}
    for (cell, port), (clock_port, _) in timing.setup.items():
        for event in capture.get((cell, port), ()):
            if event == ASYNC:
                continue
            known = clock_event.setdefault((cell, clock_port), event)
            if known != event:
                fail("cell %s clock %s captures on both %s and %s" % (cell, clock_port, known, event))

    # A register without a timed input takes the launch that the report gives
    # its output net, or else the event of the other registers on its clock
    # net when they all agree, or else the design's only clock event.
    by_driver = defaultdict(set)
    for (cell, clock_port), event in clock_event.items():
        source = timing.driver.get((cell, clock_port))
        if source:
            by_driver[source].add(event)

    only_event = set(clock_event.values())
    only_event = next(iter(only_event)) if len(only_event) == 1 else None

    starts = {}
    unknown = []
    for (cell, port), (clock_port, delay) in timing.clock_to_out.items():
        event = clock_event.get((cell, clock_port))
        if event is None and driven.get((cell, port), ASYNC) != ASYNC:
            event = driven[(cell, port)]
        if event is None:
            events = by_driver.get(timing.driver.get((cell, clock_port)), set())
            if len(events) == 1:
                event = next(iter(events))
        if event is None:
            event = only_event
        if event is None:
            unknown.append("%s.%s" % (cell, port))
            continue
        starts[(cell, port)] = (event, delay)
    for cell, cell_type in timing.cell_type.items():
        if cell_type == "TRELLIS_IO" and (cell, "O") in timing.successors:
            starts[(cell, "O")] = (ASYNC, 0.0)
    return starts, unknown


def propagate(timing, starts):
    indegree = defaultdict(int)
    for node, edges in timing.successors.items():
        for successor, _, _ in edges:
            indegree[successor] += 1
    nodes = set(timing.successors) | set(indegree)
    ready = [node for node in nodes if indegree[node] == 0]
    for node in starts:
        if indegree.get(node):
            fail("start point %s.%s has a driven input arc" % node)

    arrival = defaultdict(dict)  # node -> event -> (ns, previous node, is logic)
    for node, (event, delay) in starts.items():
        arrival[node][event] = (delay, None, True)

    visited = 0
    while ready:
        node = ready.pop()
        visited += 1
        times = arrival.get(node)
        for successor, delay, logic in timing.successors.get(node, ()):
            if times:
                target = arrival[successor]
                for event, (time, _, _) in times.items():
                    current = target.get(event)
                    if current is None or time + delay > current[0]:
                        target[event] = (time + delay, node, logic)
            indegree[successor] -= 1
            if indegree[successor] == 0:
                ready.append(successor)
    if visited != len(nodes):
        fail("the SDF timing graph has a combinational loop (%d of %d nodes ordered)" % (visited, len(nodes)))
    return arrival


def trace(arrival, starts, node, event):
    path = [node]
    logic = routing = 0.0
    cells = 0
    while True:
        time, previous, is_logic = arrival[node][event]
        if previous is None:
            logic += starts[node][1]
            break
        step = time - arrival[previous][event][0]
        if is_logic:
            logic += step
            cells += 1
        else:
            routing += step
        node = previous
        path.append(node)
    path.reverse()
    return path, logic, routing, cells


# NAMES
# Yosys names a register after its output net, and when that net has no name
# of its own it makes one from the cells that the net feeds, which can lie in
# another unit. With the routed design such a register is put in the unit
# whose plainly named registers come from the same source file.

MAPPED = re.compile(r"_(?:LUT4|TRELLIS_[A-Z]+|CCU2C|DPR16X4|PFUMX|L6MUX21)(?:_|$)|\$")
NAMED_AFTER_CELLS = re.compile(r"_(?:LUT4|CCU2C|DPR16X4|PFUMX|L6MUX21)_")


def derived(cell):
    return cell.startswith(("$", "_")) or bool(NAMED_AFTER_CELLS.search(cell))


def short_clock(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def unit_of(cell, depth):
    parts = re.sub(r"\[\d+\]", "", cell).split(".")
    if len(parts) < 2 or parts[0].startswith(("$", "_")):
        return "top"
    return ".".join(parts[:-1][:depth])


def register_name(cell):
    if cell.startswith(("$", "_")):
        return cell
    return MAPPED.split(cell)[0] or cell


def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read design %s: %s" % (path, error))
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict) or not modules:
        fail("design %s has no modules" % path)
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    top = tops[0] if len(tops) == 1 else next(iter(modules.values()))
    sources = {}
    for name, cell in top.get("cells", {}).items():
        source = cell.get("attributes", {}).get("src", "")
        if source:
            sources[name] = source.split("|")[0].rsplit(":", 1)
    return sources


class Namer:
    def __init__(self, sources, depth):
        self.sources = sources
        self.depth = depth
        self.plain = defaultdict(set)
        for cell, (source_file, _) in sources.items():
            if not derived(cell):
                self.plain[source_file].add(unit_of(cell, depth))

    def unit(self, cell):
        own = unit_of(cell, self.depth)
        if not derived(cell) or cell not in self.sources:
            return own
        source_file = self.sources[cell][0]
        choices = self.plain.get(source_file, set())
        if own in choices:
            return own
        nearby = {choice for choice in choices if choice.split(".")[0] == own.split(".")[0]}
        if len(nearby) == 1:
            return next(iter(nearby))
        if len(choices) == 1 and not nearby:
            return next(iter(choices))
        module = "[%s]" % source_file.rsplit("/", 1)[-1].rsplit(".", 1)[0]
        return own.split(".")[0] + "." + module if nearby else module

    def register(self, cell):
        if not derived(cell) or cell not in self.sources:
            return register_name(cell)
        source_file, line = self.sources[cell]
        unit = self.unit(cell)
        where = "%s:%s register" % (source_file.rsplit("/", 1)[-1], line.split(".")[0])
        return where if "[" in unit else "%s %s" % (unit, where)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report file written with --detailed-timing-report")
    parser.add_argument("--sdf", required=True, help="nextpnr --sdf file of the same run")
    parser.add_argument("--design", help="routed design of the same run, for the units of registers that Yosys named")
    parser.add_argument("--clock", action="append", default=[],
                        help="a clock that the report must time (name without $glbnet$ or its last part)")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--require-met", action="store_true", help="fail when any endpoint fails")
    parser.add_argument("--margin", type=float, default=0.0, help="also list endpoints with less slack than this, ns")
    args = parser.parse_args()

    clocks, critical, arrivals, driven = read_report(args.report)
    timing = read_sdf(args.sdf)
    namer = Namer(read_design(args.design) if args.design else {}, args.depth)
    starts, unknown = launch_events(timing, arrivals, driven)
    if unknown:
        fail("%d register outputs have no known clock, first %s" % (len(unknown), ", ".join(sorted(unknown)[:3])))
    arrival = propagate(timing, starts)

    # CHECK AGAINST THE REPORT
    mismatches = []
    clocked = defaultdict(set)
    for (cell, port, event), report_times in arrivals.items():
        if event == ASYNC:
            continue
        clocked[(cell, port)].add(event)
        own = sorted(time for time, _, _ in arrival.get((cell, port), {}).values())
        if len(own) != len(report_times) or any(abs(a - b) > TOLERANCE for a, b in zip(own, sorted(report_times))):
            mismatches.append("%s.%s: report %s, SDF %s" % (cell, port, sorted(report_times), own))
    for node in timing.setup:
        if arrival.get(node) and node not in clocked:
            mismatches.append("%s.%s: timed from the SDF but not in the report" % node)
    if mismatches:
        fail("%d endpoints disagree with the report, first: %s" % (len(mismatches), "; ".join(mismatches[:3])))

    for wanted in args.clock:
        if not any(short_clock(name) == wanted or short_clock(name).endswith("." + wanted) for name in clocks):
            fail("report has no section for clock %s" % wanted)

    # SLACK PER ENDPOINT
    failing = defaultdict(list)
    worst = {}
    endpoint_count = defaultdict(int)
    for (cell, port), events in clocked.items():
        if len(events) != 1:
            fail("endpoint %s.%s is captured on %s" % (cell, port, ", ".join(sorted(events))))
        capture = next(iter(events))
        capture_edge, capture_clock = capture.split(" ", 1)
        if capture_clock not in clocks:
            fail("endpoint %s.%s is captured by %s, which has no fmax entry" % (cell, port, capture))
        if (cell, port) not in timing.setup:
            fail("endpoint %s.%s has no setup check in the SDF" % (cell, port))
        setup = timing.setup[(cell, port)][1]
        period = 1000.0 / clocks[capture_clock][1]
        judged = None
        for launch, (time, _, _) in arrival[(cell, port)].items():
            if launch == ASYNC or launch.split(" ", 1)[1] != capture_clock:
                continue
            required = period if launch.split(" ", 1)[0] == capture_edge else period / 2
            slack = required - time - setup
            if judged is None or slack < judged[0]:
                judged = (slack, launch, required)
        if judged is None:
            continue
        endpoint_count[capture_clock] += 1
        slack, launch, required = judged
        achieved = 1000.0 * required / period / (required - slack)
        if capture_clock not in worst or achieved < worst[capture_clock]:
            worst[capture_clock] = achieved
        if slack < args.margin:
            failing[capture_clock].append((slack, (cell, port), launch, setup))

    for name, (achieved, target) in clocks.items():
        if name not in endpoint_count:
            fail("clock %s has an fmax entry but no endpoint in the detailed section" % name)
        if abs(worst[name] - achieved) > 0.005 * achieved:
            fail("clock %s: the endpoints give %.2f MHz, the report %.2f MHz" % (name, worst[name], achieved))
        path = critical.get(("posedge " + name, "posedge " + name))
        if path:
            total, endpoint = path
            times = [time for event, (time, _, _) in arrival.get(endpoint, {}).items() if event == "posedge " + name]
            if not times or abs(times[0] + timing.setup[endpoint][1] - total) > TOLERANCE:
                fail("clock %s: the critical path to %s.%s is %.3f ns in the report" % (name, endpoint[0], endpoint[1], total))

    # FAMILIES
    failing_count = 0
    for name in sorted(clocks, key=short_clock):
        achieved, target = clocks[name]
        entries = sorted(failing[name])
        failing_count += sum(1 for entry in entries if entry[0] < 0)
        print("timing_endpoints: %s %.2f MHz against %.2f MHz, %d of %d endpoints %s%s"
              % (short_clock(name), achieved, target, len(entries), endpoint_count[name],
                 "fail" if args.margin == 0 else "have less than %.3f ns of slack" % args.margin,
                 ", worst slack %.3f ns" % entries[0][0] if entries else ""))
        families = defaultdict(list)
        for slack, endpoint, launch, setup in entries:
            path, logic, routing, cells = trace(arrival, starts, endpoint, launch)
            key = (namer.unit(path[0][0]), namer.unit(endpoint[0]))
            families[key].append((slack, path, logic + setup, routing, cells))
        for key, members in sorted(families.items(), key=lambda item: item[1][0][0]):
            slack, path, logic, routing, cells = members[0]
            print("  %8.3f ns %6d  %s -> %s" % (slack, len(members), key[0], key[1]))
            print("  %18s  %s -> %s.%s, %.2f ns logic and %.2f ns routing, %d cell%s"
                  % ("", namer.register(path[0][0]), namer.register(path[-1][0]), path[-1][1], logic, routing,
                     cells, "" if cells == 1 else "s"))

    if args.require_met and failing_count:
        fail("%d endpoints fail their clock" % failing_count)


if __name__ == "__main__":
    main()
