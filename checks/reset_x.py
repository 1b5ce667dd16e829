#!/usr/bin/env python3
# ============================================================================
# reset_x.py
# Unknown control outputs after minimum-length resets
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, command_words, finish, main_guard, need_file, run

NAME = "reset X"
HERE = os.path.dirname(os.path.abspath(__file__))
READS = 4

# Signals that must be known while their marker is high
WINDOWS = {
    "check_control": ["res_valid", "res_last", "ahb_hreadyout", "ahb_hresp", "scan_out"],
    "check_rdata":   ["ahb_hrdata"],
}


UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_trace(path, scale):
    """Yield (time, values, names) after every time step of a VCD file."""
    names = {}
    values = {}
    time = None
    in_header = True
    timescale = None
    with open(need_file(path, "trace")) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if in_header:
                if timescale is not None:
                    timescale += " " + line.strip()
                if words[0] == "$timescale":
                    timescale = line.strip()
                if timescale is not None and "$end" in timescale:
                    unit = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", timescale)
                    if not unit:
                        raise CheckError(f"{path}:{number}: unparsed time scale: {timescale}")
                    scale.append(int(unit.group(1)) * UNITS_NS[unit.group(2)])
                    timescale = None
                if words[0] == "$var":
                    if len(words) < 6:
                        raise CheckError(f"{path}:{number}: unparsed variable: {line.strip()}")
                    names.setdefault(words[3], []).append(words[4])
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            token = words[0]
            if token.startswith("#"):
                if time is not None:
                    yield time, values, names
                try:
                    time = int(token[1:])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed time: {line.strip()}")
            elif token in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff", "$comment"):
                continue
            elif token[0] in "bBrR":
                if len(words) != 2:
                    raise CheckError(f"{path}:{number}: unparsed vector change: {line.strip()}")
                values[words[1]] = token[1:].lower()
            elif token[0] in "01xXzZ" and len(token) > 1:
                values[token[1:]] = token[0].lower()
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if in_header:
        raise CheckError(f"{path}: no end of definitions")
    if not scale:
        raise CheckError(f"{path}: no time scale")
    if time is not None:
        yield time, values, names


def judge_trace(path):
    failures = []
    seen = {marker: 0 for marker in WINDOWS}
    first_bad = {}
    last_time = None
    codes = None
    scale = []
    for time, values, names in read_trace(path, scale):
        if codes is None:
            codes = {}
            for code, signal_names in names.items():
                for signal in signal_names:
                    codes.setdefault(signal, code)
            wanted = set(WINDOWS) | {signal for group in WINDOWS.values() for signal in group}
            missing = sorted(wanted - set(codes))
            if missing:
                raise CheckError(f"{path}: the trace lacks {', '.join(missing)}")
        last_time = time
        for marker, signals in WINDOWS.items():
            if values.get(codes[marker]) != "1":
                continue
            seen[marker] += 1
            for signal in signals:
                value = values.get(codes[signal], "x")
                if re.search(r"[xz]", value) and signal not in first_bad:
                    first_bad[signal] = (time, value)
    if last_time is None:
        raise CheckError(f"{path}: the trace holds no time step")
    for marker, count in seen.items():
        if count == 0:
            raise CheckError(f"{path}: the window {marker} never opens")
    for signal, (time, value) in sorted(first_bad.items(), key=lambda item: item[1][0]):
        failures.append(f"{signal} is {value} at {time * scale[0]:.1f} ns, inside its window")
    return failures, seen, last_time * scale[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", help="judge this trace instead of simulating")
    parser.add_argument("--simulator", help="simulator command template")
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL files, packages first")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
    notes = []

    trace = args.trace
    if not trace:
        for path in args.rtl + args.models:
            need_file(path, "source")
        trace = os.path.join(args.out, "reset_x.vcd")
        if os.path.exists(trace):
            os.remove(trace)
        words = command_words(args.simulator, top="reset_x_tb",
                              files=args.rtl + args.models + [os.path.join(HERE, "reset_x_tb.sv")],
                              plusargs=[f"+trace={os.path.abspath(trace)}"])
        status, log = run(words, os.path.join(args.out, "reset_x.log"), args.timeout)
        done = re.search(r"reset harness done: (\d+) of (\d+) reads answered", log)
        if not done:
            raise CheckError(f"the simulation ended early (exit {status}), log in {args.out}/reset_x.log")
        if status != 0:
            failures.append(f"the simulator exited with {status} (log {args.out}/reset_x.log)")
        answered, made = int(done.group(1)), int(done.group(2))
        if answered != made or made != READS:
            failures.append(f"{answered} of {made} reads were answered with OKAY, so ahb_hrdata went unchecked")
        notes.append(f"{answered} reads answered (ID, FIFO_STAT, CTRL, OBS_DONE)")

    trace_failures, seen, last_time = judge_trace(trace)
    failures += trace_failures
    notes.append(f"trace to {last_time:.1f} ns; control window {seen['check_control']} steps, "
                 f"read data window {seen['check_rdata']} steps")
    return finish(NAME, failures, notes)


if __name__ == "__main__":
    main_guard(NAME, main)
