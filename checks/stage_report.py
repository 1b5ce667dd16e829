#!/usr/bin/env python3
# ============================================================================
# stage_report.py
# Lane stage lengths against the period floor
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, command_words, finish, main_guard, need_file, run

NAME = "stage report"
HERE = os.path.dirname(os.path.abspath(__file__))
PERIOD_NS = 7.5
FLOOR_SHARE = 0.60

# The one stage that may be short: the crossing from a table macro's capture
# row into the operand records (Inverell-RJA Specification, section 9.4)
EXEMPT_STAGE = re.compile(r"lane[01]\.records\.capture$")

LINE = re.compile(r"stage (\S+) registers (\d+) start (\S+) end (\S+) delay (-?[\d.]+) share (-?[\d.]+) "
                  r"slack (-?[\d.]+) rule (floor|exempt)$")
NONE = re.compile(r"stage (\S+) none (.*)$")
HEADER = re.compile(r"# stage report: (.*)$")
OUTSIDE = re.compile(r"# outside the stages: (\d+) lane registers under (\S+)$")
END = re.compile(r"# end of stage report, (\d+) lines$")


def read_report(path):
    header = None
    count = None
    rows = []
    outside = []
    with open(need_file(path, "stage report")) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if HEADER.match(line):
                header = HEADER.match(line).group(1)
            elif END.match(line):
                count = int(END.match(line).group(1))
            elif OUTSIDE.match(line):
                outside.append(OUTSIDE.match(line).groups())
            elif LINE.match(line):
                stage, registers, start, end, delay, share, slack, rule = LINE.match(line).groups()
                rows.append({"stage": stage, "registers": int(registers), "start": start, "end": end,
                             "delay": float(delay),
                             "slack": float(slack), "rule": rule, "none": None})
            elif NONE.match(line):
                stage, reason = NONE.match(line).groups()
                rows.append({"stage": stage, "none": reason})
            elif line.startswith("#"):
                continue
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if header is None:
        raise CheckError(f"{path}: no header line")
    if count is None:
        raise CheckError(f"{path}: the report is cut short")
    if count != len(rows):
        raise CheckError(f"{path}: {len(rows)} stage lines under a count of {count}")
    if not rows:
        raise CheckError(f"{path}: the report holds no stage")
    return header, rows, outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="judge this report instead of timing a layout")
    parser.add_argument("--odb", help="placed or routed database")
    parser.add_argument("--spef", default="", help="extracted parasitics of the database")
    parser.add_argument("--multipliers", default="", help="multipliers per lane")
    parser.add_argument("--router", help="router command template ({script})")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = args.report
    if not report:
        need_file(args.odb, "database")
        if args.spef:
            need_file(args.spef, "parasitics")
        report = os.path.join(args.out, "stage_report.txt")
        if os.path.exists(report):
            os.remove(report)
        words = command_words(args.router, script=os.path.join(HERE, "stage_report.tcl"))
        status, _ = run(words, os.path.join(args.out, "stage_report.log"), args.timeout,
                        env={"CHECK_ODB": os.path.abspath(args.odb),
                             "CHECK_SPEF": os.path.abspath(args.spef) if args.spef else "",
                             "CHECK_MULTIPLIERS": args.multipliers,
                             "CHECK_REPORT": os.path.abspath(report)})
        if status != 0:
            raise CheckError(f"the timing session failed (exit {status}), log {args.out}/stage_report.log")

    header, rows, outside = read_report(report)
    floor = FLOOR_SHARE * PERIOD_NS
    failures = []
    counts = re.search(r"multipliers (\d+) of (\d+)", header)
    if counts and counts.group(1) != counts.group(2):
        failures.append(f"the layout has {counts.group(1)} multipliers per lane where {counts.group(2)} are expected")
    print(header)
    for registers, group in outside:
        print(f"not a stage: {registers} lane registers under {group}")
    print(f"{'stage':26} {'regs':>5} {'delay ns':>8} {'share':>6}  {'rule':7} start -> end")
    for row in rows:
        if row["none"] is not None:
            print(f"{row['stage']:26} {'-':>5} {'-':>8} {'-':>6}  {'-':7} {row['none']}")
            failures.append(f"{row['stage']}: {row['none']}")
            continue
        share = row["delay"] / PERIOD_NS
        if row["rule"] == "exempt" and not EXEMPT_STAGE.match(row["stage"]):
            failures.append(f"{row['stage']} is marked exempt, which the specification allows only for "
                            f"the capture-row crossing")
        short = row["rule"] == "floor" and row["delay"] < floor
        mark = " SHORT" if short else ""
        print(f"{row['stage']:26} {row['registers']:>5} {row['delay']:8.3f} {100 * share:5.1f}%  {row['rule']:7} "
              f"{row['start']} -> {row['end']}{mark}")
        if short:
            failures.append(f"{row['stage']} is {row['delay']:.3f} ns ({100 * share:.1f}% of {PERIOD_NS} ns), "
                            f"below the floor of {floor:.2f} ns")
    return finish(NAME, failures)


if __name__ == "__main__":
    main_guard(NAME, main)
