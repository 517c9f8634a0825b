#!/usr/bin/env python3
"""Per-unit resource table from a Yosys JSON netlist that keeps the hierarchy."""

import argparse
import collections
import json
import sys

# Instance paths below the top level, most specific first. Every instance of
# the design must fall under one of them.
UNITS = [
    ("receiver", "Descriptor link receiver"),
    ("transmitter", "Verdict link transmitter"),
    ("front.hash", "Key hashing, bank steering"),
    ("front.policies", "Policy table, shadowed, ECC"),
    ("front.sweep", "Aging, overload control"),
    ("front.admit", "Aging, overload control"),
    ("front", "Key hashing, bank steering"),
    ("engine0", "Bucket engine 0"),
    ("engine1", "Bucket engine 1"),
    ("sram0", "SRAM controller 0"),
    ("sram1", "SRAM controller 1"),
    ("merge.counters", "Per-service counters"),
    ("merge", "Verdict merge"),
    ("spi", "SPI port, event log"),
    ("registers", "SPI port, event log"),
    ("log", "SPI port, event log"),
    ("clocks", "Clocks, resets, top level"),
    ("", "Clocks, resets, top level"),
]

# Estimates of the requirements' unit table: LUTs and block RAMs per unit. The
# counters carry the later change's tenth and two RAMs for the port counts.
ESTIMATES = {
    "Descriptor link receiver": (2800, 4),
    "Verdict link transmitter": (1400, 2),
    "Key hashing, bank steering": (3500, 0),
    "Bucket engine 0": (10500, 8),
    "Bucket engine 1": (10500, 8),
    "SRAM controller 0": (1600, 0),
    "SRAM controller 1": (1600, 0),
    "Policy table, shadowed, ECC": (3500, 64),
    "Per-service counters": (4620, 34),
    "Aging, overload control": (2200, 2),
    "SPI port, event log": (1900, 4),
}

ORDER = list(ESTIMATES) + ["Verdict merge", "Clocks, resets, top level"]

COLUMNS = [("LUT4", "LUT4"), ("CCU2C", "CCU2C"), ("TRELLIS_DPR16X4", "DPR16X4"),
           ("TRELLIS_FF", "FF"), ("DP16KD", "EBR")]

# Cells outside the five counted kinds: I/O, clocking and the one tristate buffer.
OTHER_CELLS = {"TRELLIS_IO", "IDDRX1F", "ODDRX1F", "IDDRX2F", "ODDRX2F", "DELAYG", "EHXPLLL",
               "CLKDIVF", "ECLKSYNCB", "$_TBUF_", "$scopeinfo"}


def unit_of(path):
    for prefix, unit in UNITS:
        if path == prefix or path.startswith(prefix + ".") or prefix == "":
            return unit
    raise AssertionError(path)


def walk(modules, module_name, path, counts, instances):
    """Adds the leaf cells of one module instance, and of all below it, to counts."""
    for cell_name, cell in modules[module_name]["cells"].items():
        kind = cell["type"]
        child = modules.get(kind)
        if child is not None and not child.get("attributes", {}).get("blackbox"):
            child_path = f"{path}.{cell_name}" if path else cell_name
            instances.append(child_path)
            walk(modules, kind, child_path, counts, instances)
            continue
        if kind in OTHER_CELLS:
            counts[unit_of(path)]["other"] += 1
            continue
        if kind not in dict(COLUMNS):
            sys.exit(f"unit_utilization: cell {path}.{cell_name} has the uncounted type {kind}")
        counts[unit_of(path)][kind] += 1


def totals(modules, top):
    """Leaf cell counts of a flattened netlist."""
    result = collections.Counter()
    for cell in modules[top]["cells"].values():
        result[cell["type"]] += 1
    return result


def logic_luts(row):
    return row["LUT4"] + 2 * row["CCU2C"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist of synth_ecp5 -noflatten")
    parser.add_argument("--flat", help="JSON netlist of the flattened synthesis, for the totals")
    parser.add_argument("--top", default="ddos_top")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"unit_utilization: no module {args.top} in {args.netlist}")

    counts = collections.defaultdict(collections.Counter)
    instances = []
    walk(modules, args.top, "", counts, instances)
    if not instances:
        sys.exit(f"unit_utilization: {args.netlist} has no submodule instances, so it was flattened")
    missing = [unit for unit in ESTIMATES if unit not in counts]
    if missing:
        sys.exit(f"unit_utilization: no instance found for {', '.join(missing)}")

    # UNIT TABLE
    header = ["Unit"] + [title for _, title in COLUMNS] + ["LUTs", "Estimate LUTs", "Estimate RAMs"]
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    grand = collections.Counter()
    for unit in ORDER:
        row = counts[unit]
        grand.update(row)
        estimate = ESTIMATES.get(unit)
        cells = [unit] + [f"{row[kind]:,}" for kind, _ in COLUMNS] + [f"{logic_luts(row):,}"]
        cells += [f"{estimate[0]:,}", str(estimate[1])] if estimate else ["", ""]
        print("| " + " | ".join(cells) + " |")
    estimate_luts = sum(luts for luts, _ in ESTIMATES.values())
    estimate_rams = sum(rams for _, rams in ESTIMATES.values())
    cells = ["Total"] + [f"{grand[kind]:,}" for kind, _ in COLUMNS] + [f"{logic_luts(grand):,}"]
    cells += [f"{estimate_luts:,}", str(estimate_rams)]
    print("| " + " | ".join(cells) + " |")
    print()
    print("LUTs counts each CCU2C as two LUT4. Each DPR16X4 takes further LUT sites as LUT RAM.")

    # FLATTENED TOTALS
    if args.flat:
        with open(args.flat) as handle:
            flat_modules = json.load(handle)["modules"]
        flat = totals(flat_modules, args.top)
        print()
        print("| Cell | Hierarchy kept | Flattened | Difference |")
        print("|---|---|---|---|")
        for kind, title in COLUMNS:
            print(f"| {title} | {grand[kind]:,} | {flat[kind]:,} | {grand[kind] - flat[kind]:+,} |")


if __name__ == "__main__":
    main()
