#!/usr/bin/env python3
# ============================================================================
# clock_figures.py
# Utilization, skew and insertion delay at both corners
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, command_words, finish, main_guard, need_file, run

NAME = "clock figures"
HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ["slow", "fast"]
CLOCKS = ["clk_core", "clk_fabric"]

HEADER = re.compile(r"# clock figures: corner (\S+), parasitics (.*), tree (\S+), design (\S+), delays (\S+)$")

# Targets of the specification's section 8.1, Clock structure: the latest
# register's insertion delay and the spread of the registers' arrivals, in ns
TARGETS = {
    ("slow", "clk_core"): (2.5, 0.3),
    ("fast", "clk_core"): (1.2, 0.15),
    ("slow", "clk_fabric"): (1.5, 0.15),
    ("fast", "clk_fabric"): (0.8, 0.1),
}
UTILIZATION = re.compile(r"utilization core_um2 ([\d.]+) cells_um2 ([\d.]+) macros_um2 ([\d.]+) "
                         r"total_pct ([\d.]+) cells_pct ([\d.]+)$")
CLOCK = re.compile(r"clock (\S+) registers (\d+) insertion_min (-?[\d.]+) insertion_mean (-?[\d.]+) "
                   r"insertion_max (-?[\d.]+) skew_late (-?[\d.]+) skew_early (-?[\d.]+) "
                   r"earliest (\S+) latest (\S+)$")
NONE = re.compile(r"(utilization|clock (\S+)) none (.*)$")
END = "# end of clock figures"


def read_figures(path):
    figures = {"clocks": {}, "missing": []}
    ended = False
    with open(need_file(path, "clock figures")) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if HEADER.match(line):
                (figures["corner"], figures["parasitics"], figures["tree"], figures["design"],
                 figures["delays"]) = HEADER.match(line).groups()
            elif UTILIZATION.match(line):
                figures["utilization"] = [float(value) for value in UTILIZATION.match(line).groups()]
            elif CLOCK.match(line):
                groups = CLOCK.match(line).groups()
                figures["clocks"][groups[0]] = [int(groups[1])] + [float(value) for value in groups[2:7]] + list(groups[7:])
            elif NONE.match(line):
                what, clock, reason = NONE.match(line).groups()
                figures["missing"].append(f"{clock or what}: {reason}")
            elif line == END:
                ended = True
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if "corner" not in figures:
        raise CheckError(f"{path}: no header line")
    if not ended:
        raise CheckError(f"{path}: the figures are cut short")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", nargs="+", help="judge these figure files instead of timing a layout")
    parser.add_argument("--odb", help="layout database")
    parser.add_argument("--netlist", help="netlist, in place of --odb")
    parser.add_argument("--spef", nargs="*", default=[],
                        help="extracted parasitics of the database at each corner, as CORNER=PATH")
    parser.add_argument("--sdc", default="", help="constraints in place of the func mode")
    parser.add_argument("--router", help="router command template ({script})")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    paths = args.figures or []
    if not paths:
        spefs = {}
        for item in args.spef:
            corner, _, path = item.partition("=")
            if corner not in CORNERS or not path:
                raise CheckError(f"--spef {item}: give CORNER=PATH for a corner of {', '.join(CORNERS)}")
            spefs[corner] = os.path.abspath(need_file(path, f"{corner} parasitics"))
        if spefs and set(spefs) != set(CORNERS):
            raise CheckError(f"parasitics for {', '.join(sorted(spefs))} only, not for every corner")
        env = {"CHECK_SDC": os.path.abspath(need_file(args.sdc, "constraints")) if args.sdc else ""}
        if args.netlist:
            env["CHECK_NETLIST"] = os.path.abspath(need_file(args.netlist, "netlist"))
        else:
            env["CHECK_ODB"] = os.path.abspath(need_file(args.odb, "database"))
        for corner in CORNERS:
            path = os.path.join(args.out, f"clock_figures_{corner}.txt")
            if os.path.exists(path):
                os.remove(path)
            words = command_words(args.router, script=os.path.join(HERE, "clock_figures.tcl"))
            status, _ = run(words, os.path.join(args.out, f"clock_figures_{corner}.log"), args.timeout,
                            env=dict(env, CHECK_CORNER=corner, CHECK_REPORT=os.path.abspath(path),
                                     CHECK_SPEF=spefs.get(corner, "")))
            if status != 0:
                raise CheckError(f"the {corner} session failed (exit {status}), log {args.out}/clock_figures_{corner}.log")
            paths.append(path)

    failures = []
    corners = {}
    for path in paths:
        figures = read_figures(path)
        corners[figures["corner"]] = figures
        failures += [f"{figures['corner']} corner, cannot measure {item}" for item in figures["missing"]]
    for corner in CORNERS:
        if corner not in corners:
            failures.append(f"no figures for the {corner} corner")

    first = corners.get("slow") or next(iter(corners.values()))
    for corner in CORNERS:
        if corner in corners:
            print(f"{corner}: design {corners[corner]['design']}, parasitics {corners[corner]['parasitics']}, "
                  f"clock tree {corners[corner]['tree']}, delays {corners[corner]['delays']}")
            if corners[corner]["delays"] != "nominal":
                failures.append(f"{corner} corner, delays {corners[corner]['delays']}, not nominal")
    if "utilization" in first:
        core, cells, macros, total, standard = first["utilization"]
        print(f"utilization {total:.2f}% of the core ({core:.0f} um2): cells {cells:.0f} um2, macros {macros:.0f} um2; "
              f"cells over the core outside the macros {standard:.2f}%")
    print(f"{'corner':6} {'clock':10} {'registers':>9} {'insertion min':>13} {'mean':>6} {'max':>6} "
          f"{'skew':>6}  latest register")
    for corner in CORNERS:
        for clock in CLOCKS:
            values = corners.get(corner, {}).get("clocks", {}).get(clock)
            if values is None:
                reported = any(item.startswith(f"{clock}:") for item in corners.get(corner, {}).get("missing", []))
                if corner in corners and not reported:
                    failures.append(f"{corner} corner, no figures for {clock}")
                continue
            registers, low, mean, high, skew_late, _, _, latest = values
            print(f"{corner:6} {clock:10} {registers:>9} {low:13.3f} {mean:6.3f} {high:6.3f} {skew_late:6.3f}  {latest}")
            insertion, skew = TARGETS[(corner, clock)]
            if high > insertion:
                failures.append(f"{corner} corner, {clock} insertion {high:.3f} ns above the target of {insertion} ns "
                                f"(specification 8.1) at {latest}")
            if skew_late > skew:
                failures.append(f"{corner} corner, {clock} skew {skew_late:.3f} ns above the target of {skew} ns "
                                f"(specification 8.1)")
    return finish(NAME, sorted(set(failures)))


if __name__ == "__main__":
    main_guard(NAME, main)
