#!/usr/bin/env python3
# ============================================================================
# fanout.py
# Lane register loads against the limit of 24
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, command_words, finish, main_guard, need_file, run

NAME = "fanout"
HERE = os.path.dirname(os.path.abspath(__file__))
LIMIT = 24
LISTED = 10

HEADER = re.compile(r"# fanout report: design (\S+), (\d+) lane registers, (\d+) outputs, (\d+) above (\d+)$")
LINE = re.compile(r"output (\S+) loads (\d+) scan (\d+) buffers (\d+)$")
END = re.compile(r"# end of fanout report, (\d+) lines$")


def read_report(path):
    header = None
    count = None
    rows = []
    with open(need_file(path, "fanout report")) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if HEADER.match(line):
                header = HEADER.match(line).groups()
            elif END.match(line):
                count = int(END.match(line).group(1))
            elif LINE.match(line):
                pin, loads, scan, buffers = LINE.match(line).groups()
                rows.append((pin, int(loads), int(scan), int(buffers)))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if header is None:
        raise CheckError(f"{path}: no header line")
    if count is None or count != len(rows):
        raise CheckError(f"{path}: the report is cut short")
    if int(header[1]) == 0 or not rows:
        raise CheckError(f"{path}: no lane register found")
    if int(header[4]) != LIMIT:
        raise CheckError(f"{path}: counted above {header[4]}, not {LIMIT}")
    return header, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="judge this report instead of reading a layout")
    parser.add_argument("--odb", help="routed database")
    parser.add_argument("--netlist", help="netlist, in place of --odb")
    parser.add_argument("--router", help="router command template ({script})")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = args.report
    if not report:
        env = {}
        if args.netlist:
            env["CHECK_NETLIST"] = os.path.abspath(need_file(args.netlist, "netlist"))
        else:
            env["CHECK_ODB"] = os.path.abspath(need_file(args.odb, "database"))
        report = os.path.join(args.out, "fanout_report.txt")
        if os.path.exists(report):
            os.remove(report)
        env["CHECK_REPORT"] = os.path.abspath(report)
        words = command_words(args.router, script=os.path.join(HERE, "fanout.tcl"))
        status, _ = run(words, os.path.join(args.out, "fanout.log"), args.timeout, env=env)
        if status != 0:
            raise CheckError(f"the layout session failed (exit {status}), log {args.out}/fanout.log")

    header, rows = read_report(report)
    source, registers, outputs, over, _ = header
    print(f"{registers} lane registers ({source}), {outputs} outputs, {over} above {LIMIT} loads")
    print(f"{'loads':>5} {'scan':>4} {'buffers':>7}  output")
    for pin, loads, scan, buffers in rows[:LISTED]:
        print(f"{loads:>5} {scan:>4} {buffers:>7}  {pin}{'  OVER' if loads > LIMIT else ''}")

    failures = []
    if int(over) > 0 or rows[0][1] > LIMIT:
        failures.append(f"{over} lane register outputs drive more than {LIMIT} loads, "
                        f"the worst {rows[0][1]} ({rows[0][0]})")
    return finish(NAME, failures)


if __name__ == "__main__":
    main_guard(NAME, main)
