#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py
# Hand-off SDC timed fresh against the final layout
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, command_words, finish, main_guard, need_file, run

NAME = "handoff sdc"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TOLERANCE_NS = 0.001

SLACK = re.compile(r"slack (\S+) (\S+) (setup|hold) (-?[\d.]+|none)$")
WARNING = re.compile(r"warning|error", re.I)
END = "# end of handoff sdc"


def read_slacks(path):
    slacks = {}
    ended = False
    with open(need_file(path, "slack table")) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("# handoff sdc:"):
                continue
            if line == END:
                ended = True
            elif SLACK.match(line):
                corner, group, check, value = SLACK.match(line).groups()
                slacks[(corner, group, check)] = None if value == "none" else float(value)
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        raise CheckError(f"{path}: the table is cut short")
    if not any(value is not None for value in slacks.values()):
        raise CheckError(f"{path}: no path group has a slack")
    return slacks


def session(args, mode, role, sdc):
    table = os.path.join(args.out, f"{mode}_{role}.txt")
    log = os.path.join(args.out, f"{mode}_{role}.log")
    if os.path.exists(table):
        os.remove(table)
    env = {"CHECK_ROLE": role, "CHECK_SDC": os.path.abspath(sdc), "CHECK_REPORT": os.path.abspath(table),
           "CHECK_HANDOFF": os.path.abspath(args.handoff), "CHECK_ODB": os.path.abspath(args.odb)}
    words = command_words(args.router, script=os.path.join(HERE, "handoff_sdc.tcl"))
    status, text = run(words, log, args.timeout, env=env)
    if status != 0:
        raise CheckError(f"the {mode} {role} session failed (exit {status}), log {log}")
    return read_slacks(table), text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="final layout database")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="hand-off SDC of a mode in place of the folder's own")
    parser.add_argument("--router", required=True, help="router command template ({script})")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    need_file(args.odb, "database")
    given = dict(item.split("=", 1) for item in args.sdc)
    failures = []

    print(f"{'mode':6} {'corner':6} {'group':13} {'check':5} {'layout':>9} {'hand-off':>9} {'difference':>10}")
    for mode in args.modes:
        original = need_file(os.path.join(ROOT, "constraints", f"{mode}.sdc"), "constraints")
        handoff_sdc = need_file(given.get(mode, os.path.join(args.handoff, f"inverell_rja_{mode}.sdc")),
                                "hand-off constraints")
        layout, _ = session(args, mode, "layout", original)
        handoff, text = session(args, mode, "handoff", handoff_sdc)

        # The log's own first line names the tool and is no warning
        warnings = [line for line in text.splitlines()[1:] if WARNING.search(line)]
        for line in warnings[:5]:
            failures.append(f"{mode}: the hand-off session warns: {line.strip()}")
        if len(warnings) > 5:
            failures.append(f"{mode}: {len(warnings) - 5} more warnings in the hand-off session")

        for key in sorted(set(layout) | set(handoff)):
            corner, group, check = key
            if key not in layout or key not in handoff:
                where = "layout" if key not in handoff else "hand-off"
                failures.append(f"{mode} {corner} {group} {check}: only the {where} session has this group")
                continue
            ours, theirs = layout[key], handoff[key]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                failures.append(f"{mode} {corner} {group} {check}: paths in only one session")
                continue
            difference = theirs - ours
            print(f"{mode:6} {corner:6} {group:13} {check:5} {ours:9.4f} {theirs:9.4f} {difference:10.4f}")
            if abs(difference) > TOLERANCE_NS + 1e-9:
                failures.append(f"{mode} {corner} {group} {check}: {theirs:.4f} ns in the hand-off, "
                                f"{ours:.4f} ns in the layout")
    return finish(NAME, failures)


if __name__ == "__main__":
    main_guard(NAME, main)
