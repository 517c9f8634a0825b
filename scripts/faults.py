#!/usr/bin/env python3
# Planted faults. `draw` appends rows to the fault table, `run` plants each row
# in a copy of the checkout and runs the check named in the row, which must
# fail. Rows are never rewritten by this script.
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = os.path.join("tests", "cases", "faults.tsv")
COLUMNS = ["id", "kind", "file", "line", "operator", "original", "planted", "check"]

# OPERATORS
# Each operator maps one token of a line to its fault. The list is fixed.
OPERATORS = {
    "rtl": [
        ("equal-to-unequal", r"==", "!="),
        ("unequal-to-equal", r"!=", "=="),
        ("less-to-less-equal", r" < ", " <= "),
        ("greater-to-greater-equal", r" > ", " >= "),
        ("add-to-subtract", r" \+ ", " - "),
        ("and-to-or", r"&&", "||"),
        ("or-to-and", r"\|\|", "&&"),
        ("invert-drop", r"~(?=[A-Za-z_(])", ""),
        ("one-to-zero", r"1'b1", "1'b0"),
        ("zero-to-one", r"1'b0", "1'b1"),
    ],
    "model": [
        ("equal-to-unequal", r"==", "!="),
        ("less-to-less-equal", r" < ", " <= "),
        ("add-to-subtract", r" \+ ", " - "),
        ("and-to-or", r"&&", "||"),
        ("shift-left-to-right", r"<<", ">>"),
    ],
    "constraints": [
        ("drop-line", r"^.*$", ""),
        ("io-type-to-lvcmos33", r"IO_TYPE=[A-Z0-9]+", "IO_TYPE=LVCMOS33"),
        ("site-to-unknown-port", r'COMP "([^"]+)"', 'COMP "\\1_x"'),
    ],
}

# Each kind draws its lines from the files that its check exercises in full.
SOURCES = {
    "rtl": (["rtl/engine_decide.sv"], "engine-tb"),
    "model": (["model/ddos_table.cpp"], "model-test"),
    "constraints": (["constraints/pins.lpf", "constraints/clocks.lpf"], "constraint-check pack"),
    "port-counts": (["rtl/service_counters.sv"], "tb-port-counts"),
    "list": (["rtl/exempt_list.sv", "rtl/descriptor_front.sv"], "tb-list"),
    "source-ops": (["rtl/bucket_engine.sv", "rtl/engine_decide.sv"], "engine-tb"),
}

# The port count kind takes only synthesized lines that name a port signal, so
# its fault lands in the port count path and not in a simulation check.
LINE_FILTERS = {"port-counts": r"\bport|_port\b|port_", "list": r"exempt|cookie_stage|check_|lookup_",
                "source-ops": r"(?i)forget|probe|source_"}
OPERATORS["port-counts"] = OPERATORS["rtl"]
OPERATORS["list"] = OPERATORS["rtl"]
OPERATORS["source-ops"] = OPERATORS["rtl"]


def read_table(root):
    path = os.path.join(root, TABLE)
    if not os.path.exists(path):
        return []
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit("faults: table header does not match")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit("faults: table line %d has %d fields" % (number, len(fields)))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def candidate_lines(root, kind):
    files, _ = SOURCES[kind]
    line_filter = LINE_FILTERS.get(kind)
    candidates = []
    for relative in files:
        with open(os.path.join(root, relative)) as handle:
            built = []   # per open `ifdef, whether its current branch is synthesized
            for number, text in enumerate(handle, 1):
                stripped = text.strip()
                if line_filter:
                    if stripped.startswith(("`ifdef", "`ifndef")):
                        name = stripped.split()[1]
                        defined = not name.startswith("BREAK_")
                        built.append(defined if stripped.startswith("`ifdef") else not defined)
                    elif stripped.startswith("`else") and built:
                        built[-1] = not built[-1]
                    elif stripped.startswith("`endif") and built:
                        built.pop()
                    if not all(built) or not re.search(line_filter, text):
                        continue
                if not stripped or stripped.startswith(("//", "#", "`")):
                    continue
                for operator, pattern, replacement in OPERATORS[kind]:
                    if re.search(pattern, text.rstrip("\n")):
                        candidates.append((relative, number, text.rstrip("\n"), operator))
    return candidates


def plant(text, kind, operator):
    for name, pattern, replacement in OPERATORS[kind]:
        if name == operator:
            return re.sub(pattern, replacement, text, count=1)
    sys.exit("faults: unknown operator %s" % operator)


def draw(args):
    rows = read_table(args.root)
    generator = random.Random(args.seed)
    # A row that left the table keeps its number, so new rows count on from the highest.
    next_id = max((int(row["id"][1:]) for row in rows), default=0) + 1
    new_rows = []
    for kind in args.kinds:
        candidates = candidate_lines(args.root, kind)
        if not candidates:
            sys.exit("faults: no candidate lines for %s" % kind)
        relative, number, text, operator = generator.choice(candidates)
        planted = plant(text, kind, operator)
        new_rows.append({
            "id": "F%d" % next_id, "kind": kind, "file": relative, "line": str(number),
            "operator": operator, "original": text.replace("\t", " "),
            "planted": planted.replace("\t", " "), "check": SOURCES[kind][1],
        })
        next_id += 1
    path = os.path.join(args.root, TABLE)
    exists = os.path.exists(path)
    with open(path, "a") as handle:
        if not exists:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in new_rows:
            handle.write("\t".join(row[c] for c in COLUMNS) + "\n")
            print("faults: drew %s %s:%s %s" % (row["id"], row["file"], row["line"], row["operator"]))


def tracked_files(root):
    output = subprocess.run(["git", "ls-files"], cwd=root, capture_output=True, text=True, check=True)
    return output.stdout.split()


def run(args):
    rows = read_table(args.root)
    if len(rows) < 3:
        sys.exit("faults: the table holds %d rows, at least three are needed" % len(rows))
    kinds = {row["kind"] for row in rows}
    if "constraints" not in kinds:
        sys.exit("faults: no fault in the constraints")
    missed = []
    caught = []
    gone = []
    planted = []

    def make_copy(name):
        copy = os.path.join(os.path.abspath(args.build), name)
        shutil.rmtree(copy, ignore_errors=True)
        for relative in tracked_files(args.root):
            target = os.path.join(copy, relative)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(os.path.join(args.root, relative), target)
        return copy

    # Every check also runs once on an unchanged copy, because a check that
    # fails there would count each of its faults as caught.
    clean = []
    for number, check_name in enumerate(sorted({row["check"] for row in rows})):
        clean.append(({"id": "clean%d" % number, "check": check_name}, make_copy("clean%d" % number)))

    for row in rows:
        copy = make_copy(row["id"])
        path = os.path.join(copy, row["file"])
        with open(path) as handle:
            lines = handle.read().split("\n")
        # A line that has moved is found again by its text, if it is unique.
        number = int(row["line"])
        if number > len(lines) or lines[number - 1].replace("\t", " ") != row["original"]:
            matches = [i + 1 for i, text in enumerate(lines) if text.replace("\t", " ") == row["original"]]
            if len(matches) != 1:
                print("faults: %s line is gone from %s, so the row must leave the table"
                      % (row["id"], row["file"]))
                gone.append(row["id"])
                continue
            number = matches[0]
        lines[number - 1] = row["planted"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        planted.append((row, copy))

    # The checks run side by side, one process each.
    def check(row, copy):
        build = os.path.join(copy, "build")
        command = ["make", "-C", copy, "BUILD=" + build, "NETLIST=" + args.netlist] + row["check"].split()
        log_path = os.path.join(os.path.abspath(args.build), row["id"] + ".log")
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(planted) + len(clean)) as pool:
        codes = list(pool.map(lambda item: check(*item), planted + clean))

    broken = set()
    for (row, copy), code in zip(clean, codes[len(planted):]):
        if code != 0:
            print("faults: %s fails on the unchanged design (log %s.log)" % (row["check"], row["id"]))
            broken.add(row["check"])
            missed.append(row["id"])

    for (row, copy), code in zip(planted, codes):
        if row["check"] in broken:
            print("faults: %s not judged, its check fails without it" % row["id"])
            missed.append(row["id"])
            continue
        if code == 0:
            print("faults: %s NOT caught by %s (%s:%s %s)"
                  % (row["id"], row["check"], row["file"], row["line"], row["operator"]))
            missed.append(row["id"])
        else:
            print("faults: %s caught by %s (%s:%s %s)"
                  % (row["id"], row["check"], row["file"], row["line"], row["operator"]))
            caught.append(row)
    kinds_caught = {row["kind"] for row in caught}
    if len(caught) < 3 or "constraints" not in kinds_caught:
        print("faults: fewer than three faults planted and caught, or none in the constraints")
        missed.append("table")
    print("%d passed, %d failed" % (len(caught), len(missed) + len(gone)))
    if missed or gone:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("kinds", nargs="+", choices=sorted(OPERATORS))
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--build", required=True)
    run_parser.add_argument("--netlist", required=True, help="synthesized netlist of the unchanged design")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
