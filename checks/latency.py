#!/usr/bin/env python3
# ============================================================================
# latency.py
# FIFO-read-to-first-beat latency against the bound of 72
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, command_words, finish, main_guard, need_file, run

NAME = "latency"
HERE = os.path.dirname(os.path.abspath(__file__))
LIMIT = 72
LEAST_FREE = 200

RESULT = re.compile(r"^observation (\d+) lane (\d) read (\d+) beat (\d+) latency (-?\d+) "
                    r"banks (free|waited) advance (held|dropped)$", re.M)
DONE = re.compile(r"^latency harness done: (\d+) observations, (\d+) results$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulator command template")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, packages first")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--multipliers", type=int, default=4, help="LANE_MULTIPLIERS")
    parser.add_argument("--vectors", default="tests/cases/workload", help="case folder of the observations")
    parser.add_argument("--observations", type=int, default=320)
    parser.add_argument("--stimulus", help="file of extra plusargs, one a line")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.rtl + args.models:
        need_file(path, "source")
    for name in ("cameras.hex", "poses.hex", "landmarks.hex", "obs.hex"):
        need_file(os.path.join(args.vectors, name), "case file")

    # Compile-time settings as a package, which every simulator reads alike
    config = os.path.join(args.out, "latency_config.sv")
    with open(config, "w") as handle:
        handle.write("`timescale 1ns/1ps\n"
                     "package latency_config;\n"
                     f"  localparam int LANE_MULTIPLIERS = {args.multipliers};\n"
                     "endpackage\n")

    plusargs = [f"+case_dir={os.path.abspath(args.vectors)}", f"+observations={args.observations}"]
    if args.stimulus:
        with open(need_file(args.stimulus, "stimulus")) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                if not re.fullmatch(r"\+\w+=\w+", line):
                    raise CheckError(f"{args.stimulus}:{number}: unparsed line: {line}")
                plusargs.append(line)

    words = command_words(args.simulator, top="latency_tb",
                          files=[config] + args.rtl + args.models + [os.path.join(HERE, "latency_tb.sv")],
                          plusargs=plusargs)
    status, log = run(words, os.path.join(args.out, "latency.log"), args.timeout)
    done = DONE.search(log)
    if not done:
        raise CheckError(f"the simulation ended early (exit {status}), log {args.out}/latency.log")

    failures = []
    if status != 0:
        errors = [line for line in log.splitlines() if line.startswith("ERROR")]
        bound = [line for line in errors if f"above {LIMIT} without a bank conflict" in line]
        failures.append(f"the simulation failed (exit {status}) with {len(errors)} errors, "
                        f"{len(bound)} of them from the bound's assertion")

    rows = [match.groups() for match in RESULT.finditer(log)]
    fed, results = int(done.group(1)), int(done.group(2))
    if results != fed or len(rows) != fed:
        failures.append(f"{len(rows)} measured results for {fed} observations")
    free = [row for row in rows if row[5] == "free"]
    waited = [row for row in rows if row[5] == "waited"]
    if len(free) < min(LEAST_FREE, fed):
        failures.append(f"only {len(free)} conflict-free observations, fewer than {min(LEAST_FREE, fed)}")
    if not free:
        return finish(NAME, failures)

    latencies = sorted(int(row[4]) for row in free)
    worst = max(free, key=lambda row: int(row[4]))
    dropped = sum(1 for row in free if row[6] == "dropped")
    print(f"{len(rows)} observations at LANE_MULTIPLIERS = {args.multipliers}: {len(free)} conflict-free, "
          f"{len(waited)} with a bank wait")
    print(f"conflict-free latency: min {latencies[0]}, median {latencies[len(latencies) // 2]}, "
          f"max {latencies[-1]} compute cycles (limit {LIMIT})")
    print(f"worst: observation {worst[0]} on lane {worst[1]}, read in cycle {worst[2]}, first beat in cycle {worst[3]}")
    if waited:
        print(f"with a bank wait: max {max(int(row[4]) for row in waited)} cycles")
    if dropped:
        print(f"{dropped} conflict-free observations saw the advance enable drop")
    if latencies[-1] > LIMIT:
        over = sum(1 for value in latencies if value > LIMIT)
        failures.append(f"{over} conflict-free observations above {LIMIT} cycles, the worst {latencies[-1]}")
    return finish(NAME, failures)


if __name__ == "__main__":
    main_guard(NAME, main)
