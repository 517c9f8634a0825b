#!/usr/bin/env python3
"""Run the CI set of the top-level testbench as shards side by side."""
import argparse
import pathlib
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--shards", type=int, required=True)
parser.add_argument("--log-dir", required=True)
parser.add_argument("--coverage", help="prefix of one coverage file per shard")
parser.add_argument("command", nargs="+")
args = parser.parse_args()

log_dir = pathlib.Path(args.log_dir)
log_dir.mkdir(parents=True, exist_ok=True)
start = time.monotonic()
processes = []
for shard in range(args.shards):
    command = args.command + [f"+shard={shard}/{args.shards}"]
    if args.coverage:
        command.append(f"+coverage_file={args.coverage}_{shard}.dat")
    log = open(log_dir / f"shard{shard}.log", "w")
    processes.append((shard, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log))

passed = failed = 0
for shard, process, log in processes:
    code = process.wait()
    log.close()
    text = (log_dir / f"shard{shard}.log").read_text(errors="replace")
    summary = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    quiet = code == 0 and summary and summary[-1][1] == "0"
    for line in text.splitlines():
        if line.startswith("TEST ") or (not quiet and ("ERROR" in line or "%Error" in line)):
            print(f"[{shard}] {line}")
    if not summary:
        print(f"[{shard}] no summary line, exit code {code}: counted as a failure")
        failed += 1
        continue
    shard_passed, shard_failed = map(int, summary[-1])
    if code != 0 and shard_failed == 0:
        print(f"[{shard}] exit code {code} with no failed test: counted as a failure")
        shard_failed = 1
    passed += shard_passed
    failed += shard_failed

print(f"{args.shards} shards in {time.monotonic() - start:.0f} s: {passed} passed, {failed} failed")
sys.exit(0 if failed == 0 and passed > 0 else 1)
