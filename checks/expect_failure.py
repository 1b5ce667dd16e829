#!/usr/bin/env python3
# ============================================================================
# expect_failure.py
# A check run on its bad input, expected to fail
# ============================================================================

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expected", required=True,
                        help="the FAIL lines in order, where <n> stands for any number")
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    with open(args.log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(args.log) as log:
        found = [line.rstrip("\n") for line in log if line.startswith("FAIL")]
    with open(args.expected) as handle:
        patterns = [line.rstrip("\n") for line in handle if line.strip()]

    problems = []
    if status == 0:
        problems.append("the check passed on its bad input")
    if len(found) != len(patterns):
        problems.append(f"{len(found)} FAIL lines where {len(patterns)} are expected")
    for pattern, line in zip(patterns, found):
        expression = re.escape(pattern).replace("<n>", r"-?\d+(?:\.\d+)?")
        if not re.fullmatch(expression, line):
            problems.append(f"'{line}' does not match '{pattern}'")

    name = args.expected.split("/")[-2] if "/" in args.expected else args.expected
    if problems:
        for problem in problems:
            print(f"{name}: {problem} (log {args.log})")
        return 1
    print(f"{name}: fails on its bad input as expected")
    for line in found:
        print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
