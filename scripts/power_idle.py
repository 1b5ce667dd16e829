#!/usr/bin/env python3
# ============================================================================
# power_idle.py
# Idle and workload power of the final layout
# ============================================================================

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "checks"))
from check_common import CheckError, command_words, finish, main_guard, need_file, run
from power_breakdown import format_table

NAME = "power-idle"
TIMER_SCRIPT = os.path.join(ROOT, "flow", "power_idle.tcl")
BREAKDOWN = os.path.join(HERE, "power_breakdown.py")

CORE_PERIOD_NS = 7.5
MIN_IDLE_CYCLES = 2000
MISSING_LIMIT = 0.05
UNKNOWN_SHARE = 0.01
SUM_TOLERANCE = 0.001
SIMULATION_TIMEOUT_S = 5400
TIMER_TIMEOUT_S = 1800

TESTS = {
    "idle": {"top": "rja_idle_tb", "scope": "rja_idle_tb.dut"},
    "workload": {"top": "inverell_rja_tb", "scope": "inverell_rja_tb.dut"},
}


class Failures(list):
    def add(self, message):
        self.append(message)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

WINDOW = re.compile(r"^IDLE window ([\d.]+) ns to ([\d.]+) ns, (\d+) clk_core cycles, (\d+) clk_fabric cycles$")


def simulate(args, out):
    test = TESTS[args.test]
    activity = os.path.join(out, "activity.saif")
    log = os.path.join(out, "simulation.log")
    if args.test == "idle":
        plusargs = ["+idle_from_ns=%g" % args.from_ns, "+idle_cycles=%d" % args.idle_cycles,
                    "+observations=%d" % args.observations]
        start_ps = int(round(args.from_ns * 1000))
    else:
        plusargs = ["+test=workload", "+period_ns=%g" % CORE_PERIOD_NS]
        start_ps = int(round(args.workload_from_ns * 1000)) if args.workload_from_ns else 0
    words = command_words(args.simulator, top=test["top"], files=args.models + [args.netlist] + args.bench,
                          plusargs=plusargs, activity=activity, scope=test["scope"], **{"from": str(start_ps)})
    if os.path.exists(activity):
        os.remove(activity)
    status, _ = run(words, log, SIMULATION_TIMEOUT_S)
    print("%s: simulation of %s ended with exit %d, log %s" % (NAME, args.test, status, log))
    return activity, log, status


def read_simulation(args, log, status, failures):
    """Window of the idle run, or the verdict of the bench's workload run."""
    if not log or not os.path.isfile(log):
        failures.add("no simulation log, so the run is not known to have reached its window")
        return None
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    for line in lines:
        if line.startswith("FAIL idle harness:"):
            failures.add("simulation: " + line[len("FAIL idle harness:"):].strip())
    if status not in (None, 0):
        failures.add("the simulator ended with exit %d (log %s)" % (status, log))
    if args.test == "workload":
        if "BENCH PASS" not in lines:
            failures.add("the workload run of the bench did not pass (log %s)" % log)
        return None
    window = [WINDOW.match(line) for line in lines if WINDOW.match(line)]
    if not window:
        failures.add("the simulation did not reach the idle window (no window line in %s)" % log)
        return None
    start, end, core, fabric = window[-1].groups()
    window = {"start_ns": float(start), "end_ns": float(end), "core_cycles": int(core), "fabric_cycles": int(fabric)}
    if window["core_cycles"] < MIN_IDLE_CYCLES:
        failures.add("the idle window holds %d clk_core cycles, fewer than %d" % (window["core_cycles"], MIN_IDLE_CYCLES))
    if "IDLE PASS" not in lines:
        failures.add("the idle harness did not pass (log %s)" % log)
    return window


# ----------------------------------------------------------------------------
# Activity file
# ----------------------------------------------------------------------------

SAIF_HEADER = re.compile(r'^\((SAIFILE|SAIFVERSION "[^"]*"\)|DIRECTION "[^"]*"\)|DESIGN [^)]*\)|PROGRAM_NAME "[^"]*"\)'
                         r'|VERSION "[^"]*"\)|DATE "[^"]*"\)|VENDOR "[^"]*"\)|DIVIDER \S ?\))$')
SAIF_TIMESCALE = re.compile(r"^\(TIMESCALE (1|10|100) (fs|ps|ns|us)\)$")
SAIF_DURATION = re.compile(r"^\(DURATION (\d+)\)$")
SAIF_INSTANCE = re.compile(r"^\(INSTANCE (\S+)$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$")
UNIT_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def read_saif(path, scope, failures):
    """Nets of the scope with density (per ns), duty and the share of time unknown."""
    nets = {}
    figures = {"duration_ns": None, "outside": 0}
    stack = []
    opened_net = False
    unparsed = []
    timescale = None
    duration = None
    want = scope.split(".")
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line == ")":
                if opened_net:
                    opened_net = False
                elif stack:
                    stack.pop()
                else:
                    unparsed.append((number, line))
                continue
            if SAIF_HEADER.match(line):
                if line == "(SAIFILE":
                    stack.append("SAIFILE")
                continue
            if SAIF_TIMESCALE.match(line):
                size, unit = SAIF_TIMESCALE.match(line).groups()
                timescale = int(size) * UNIT_NS[unit]
                continue
            if SAIF_DURATION.match(line):
                duration = int(SAIF_DURATION.match(line).group(1))
                continue
            if SAIF_INSTANCE.match(line):
                stack.append(re.sub(r"\\(.)", r"\1", SAIF_INSTANCE.match(line).group(1)))
                continue
            if line == "(NET":
                opened_net = True
                continue
            match = SAIF_NET.match(line)
            if match and opened_net:
                path_now = stack[1:]
                if path_now != want:
                    figures["outside"] += 1
                    continue
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                low, high, unknown, toggles = (int(value) for value in match.groups()[1:])
                nets[name] = (toggles, high, unknown)
                continue
            unparsed.append((number, line))

    if unparsed:
        number, line = unparsed[0]
        failures.add("activity file %s line %d is no SAIF entry that this script reads: '%s' (%d such lines)"
                     % (path, number, line[:60], len(unparsed)))
    depth = len(stack) + (1 if opened_net else 0)
    if depth:
        failures.add("activity file %s ends inside %d open parentheses, so it is cut short" % (path, depth))
    if timescale is None or duration is None or duration <= 0:
        failures.add("activity file %s gives no timescale or duration" % path)
        return {}, figures
    if not nets:
        failures.add("activity file %s holds no net of scope %s" % (path, scope))
    figures["duration_ns"] = duration * timescale
    activity = {}
    for name, (toggles, high, unknown) in nets.items():
        activity[name] = (toggles / figures["duration_ns"], high / duration, unknown / duration)
    return activity, figures


def write_activity(activity, ports, path, source):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/power_idle.py from %s\n" % source)
        for name in sorted(activity):
            density, duty, _ = activity[name]
            kind = "port" if name in ports else "net"
            handle.write("%s %s %.6g %.6g\n" % (kind, name, density, duty))


def def_ports(path):
    """Port names of the DEF, which the activity file marks for the timer."""
    ports = set()
    inside = False
    with open(need_file(path, "layout")) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.lstrip().startswith("- "):
                ports.add(re.sub(r"\\(.)", r"\1", line.split()[1]))
    return ports


# ----------------------------------------------------------------------------
# Timer session and its reports
# ----------------------------------------------------------------------------

def run_timer(args, out, activity_path):
    reports = os.path.join(out, "reports")
    os.makedirs(reports, exist_ok=True)
    for name in os.listdir(reports):
        os.remove(os.path.join(reports, name))
    env = {
        "POWER_LIBERTY": " ".join(args.liberty),
        "POWER_LEF": " ".join(args.lef),
        "POWER_DEF": args.def_file,
        "POWER_SPEF": args.spef,
        "POWER_SDC": args.sdc,
        "POWER_ACTIVITY": os.path.abspath(activity_path),
        "POWER_REPORTS": os.path.abspath(reports),
    }
    log = os.path.join(out, "timer.log")
    status, text = run(command_words(args.timer, script=TIMER_SCRIPT), log, TIMER_TIMEOUT_S, env=env)
    return reports, log, status, text


NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
POWER_HEAD = [re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
              re.compile(r"^Power\s+Power\s+Power\s+Power \(Watts\)$")]
POWER_RULE = re.compile(r"^-+$")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+%s\s+%s\s+%s\s+%s\s+[\d.]+%%$"
                       % (NUMBER, NUMBER, NUMBER, NUMBER))
POWER_SHARES = re.compile(r"^[\d.]+%\s+[\d.]+%\s+[\d.]+%$")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")


def strict_lines(path, what, failures):
    if not os.path.isfile(path):
        failures.add("the timer wrote no %s (%s)" % (what, path))
        return None
    with open(path, errors="replace") as handle:
        return [line.strip() for line in handle]


def read_power(path, failures):
    lines = strict_lines(path, "power report", failures)
    if lines is None:
        return None
    groups = {}
    unparsed = []
    for number, line in enumerate(lines, 1):
        if not line or POWER_RULE.match(line) or POWER_SHARES.match(line) or any(head.match(line) for head in POWER_HEAD):
            continue
        match = POWER_ROW.match(line)
        if match:
            groups[match.group(1)] = dict(zip(("internal", "switching", "leakage", "total"),
                                              (float(value) for value in match.groups()[1:])))
            continue
        unparsed.append((number, line))
    if unparsed:
        failures.add("power report %s line %d is not parsed: '%s'" % (path, unparsed[0][0], unparsed[0][1][:60]))
    lacking = [group for group in GROUPS + ("Total",) if group not in groups]
    if lacking:
        failures.add("power report %s lacks the rows %s" % (path, ", ".join(lacking)))
        return None
    summed = sum(groups[group]["total"] for group in GROUPS)
    if abs(summed - groups["Total"]["total"]) > SUM_TOLERANCE * abs(groups["Total"]["total"]) + 1e-12:
        failures.add("power report %s: the groups sum to %.6f mW, the total is %.6f mW"
                     % (path, summed * 1e3, groups["Total"]["total"] * 1e3))
    return groups


ANNOTATION_ROW = re.compile(r"^(\w+)\s+(\d+)$")


def read_annotation(path, failures):
    lines = strict_lines(path, "annotation report", failures)
    if lines is None:
        return None
    counts = {}
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        match = ANNOTATION_ROW.match(line)
        if not match:
            failures.add("annotation report %s line %d is not parsed: '%s'" % (path, number, line[:60]))
            return None
        counts[match.group(1)] = int(match.group(2))
    if not counts:
        failures.add("annotation report %s is empty" % path)
        return None
    return counts


NETS_ROW = {
    "activity": re.compile(r"^activity entries (\d+) absent_from_layout (\d+) first_absent \{(.*)\}$"),
    "layout": re.compile(r"^layout nets (\d+) without_activity (\d+) first_without \{(.*)\}$"),
}


def read_nets(path, failures):
    lines = strict_lines(path, "net count", failures)
    if lines is None:
        return None
    found = {}
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        for key, pattern in NETS_ROW.items():
            match = pattern.match(line)
            if match:
                found[key] = (int(match.group(1)), int(match.group(2)), match.group(3))
                break
        else:
            failures.add("net count %s line %d is not parsed: '%s'" % (path, number, line[:60]))
    if set(found) != set(NETS_ROW):
        failures.add("net count %s lacks a line" % path)
        return None
    return found


INSTANCE_HEAD = [re.compile(r"^Internal\s+Switching\s+Leakage\s+Total$"),
                 re.compile(r"^Power\s+Power\s+Power\s+Power \(Watts\)$")]
INSTANCE_ROW = re.compile(r"^%s\s+%s\s+%s\s+%s\s+(\S+)$" % (NUMBER, NUMBER, NUMBER, NUMBER))


def read_instances(reports, failures):
    lines = strict_lines(os.path.join(reports, "instances.txt"), "instance report", failures)
    cells = strict_lines(os.path.join(reports, "cells.txt"), "cell list", failures)
    if lines is None or cells is None:
        return None
    masters = {}
    for line in cells:
        if line:
            name, _, master = line.rpartition(" ")
            masters[re.sub(r"\\(.)", r"\1", name)] = master
    rows = {}
    for number, line in enumerate(lines, 1):
        if not line or POWER_RULE.match(line) or any(head.match(line) for head in INSTANCE_HEAD):
            continue
        match = INSTANCE_ROW.match(line)
        if not match:
            failures.add("instance report line %d is not parsed: '%s'" % (number, line[:60]))
            return None
        name = re.sub(r"\\(.)", r"\1", match.group(5))
        rows[name] = [float(value) for value in match.groups()[:4]]
    missing = [name for name in masters if name not in rows]
    if missing:
        failures.add("instance report lacks %d of %d cells, first %s" % (len(missing), len(masters), missing[0]))
        return None
    return {name: (masters[name], figures) for name, figures in rows.items()}


GATE_ROW = re.compile(r"^(\S+)/(\w+) %s %s (\w+)$" % (NUMBER, NUMBER))


def read_gates(path, failures):
    lines = strict_lines(path, "clock gate table", failures)
    if lines is None:
        return None
    gates = defaultdict(dict)
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        match = GATE_ROW.match(line)
        if not match:
            failures.add("clock gate table %s line %d is not parsed: '%s'" % (path, number, line[:60]))
            return None
        gate, pin, density, duty, origin = match.groups()
        gates[re.sub(r"\\(.)", r"\1", gate)][pin] = (float(density), float(duty), origin)
    if not gates:
        failures.add("clock gate table %s names no gate" % path)
    return gates


# ----------------------------------------------------------------------------
# Breakdown by unit
# ----------------------------------------------------------------------------

def write_breakdown_inputs(instances, gates, out):
    table = os.path.join(out, "instances.tsv")
    with open(table, "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name in sorted(instances):
            master, figures = instances[name]
            handle.write("\t".join([name, master] + ["%.6e" % value for value in figures]) + "\n")
    activity = os.path.join(out, "gate_activity.tcl")
    with open(activity, "w") as handle:
        handle.write("# Generated by scripts/power_idle.py: clock-gate pins in the form that power_breakdown.py reads\n")
        for gate in sorted(gates):
            for pin, (density, duty, _) in sorted(gates[gate].items()):
                handle.write('set "::so::activity(%s.%s)" {%.6g %.6g}\n' % (gate, pin, density, duty))
    return table, activity


def breakdown(args, table, activity, out, failures):
    text_path = os.path.join(out, "breakdown.txt")
    words = [sys.executable, BREAKDOWN, table, "--def", args.def_file, "--activity", activity, "--out", text_path]
    words += ["--liberty=" + path for path in args.unit_liberty] + ["--lef=" + path for path in args.lef]
    words += ["--group=" + group for group in args.group]
    result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))
    for line in result.stdout.splitlines():
        if line.startswith("FAIL"):
            failures.add("breakdown: " + line.split(":", 1)[-1].strip())
    if result.returncode != 0 and not any(line.startswith("FAIL") for line in result.stdout.splitlines()):
        failures.add("breakdown ended with exit %d" % result.returncode)
    return text_path if os.path.isfile(text_path) else None


def gate_table(gates):
    """Gates folded by name pattern, with their enable and pulse rates."""
    folded = defaultdict(list)
    for gate, pins in gates.items():
        if not all(pin in pins for pin in ("CLK", "GATE", "GCLK")):
            continue
        clock = pins["CLK"][0]
        pulses = pins["GCLK"][0] / clock if clock else 0.0
        folded[re.sub(r"\d+", "*", gate)].append((pins["GATE"][1], pulses))
    rows = []
    for pattern, values in sorted(folded.items(), key=lambda item: -sum(pulse for _, pulse in item[1])):
        rows.append((pattern, len(values), sum(pulse > 0.01 for _, pulse in values),
                     statistics.mean(duty for duty, _ in values), statistics.mean(pulse for _, pulse in values)))
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def measure(args):
    failures = Failures()
    notes = []
    out = args.out
    os.makedirs(out, exist_ok=True)
    for path, what in ((args.def_file, "layout"), (args.spef, "typical extraction"), (args.sdc, "constraints")):
        need_file(path, what)
    for path in args.liberty + args.lef:
        need_file(path, "library view")

    # Activity of the window
    if args.activity:
        activity_path, log, status = args.activity, args.simulation_log, None
    else:
        need_file(args.netlist, "final netlist")
        activity_path, log, status = simulate(args, out)
    window = read_simulation(args, log, status, failures)
    if not os.path.isfile(activity_path):
        failures.add("the simulator wrote no activity file %s" % activity_path)
        return failures, notes, None
    activity, saif = read_saif(activity_path, TESTS[args.test]["scope"], failures)
    if saif["outside"]:
        notes.append("%d nets outside scope %s are left out" % (saif["outside"], TESTS[args.test]["scope"]))
    if window and saif["duration_ns"] is not None:
        length = window["end_ns"] - window["start_ns"]
        if abs(saif["duration_ns"] - length) > 0.001:
            failures.add("the activity covers %.3f ns, the idle window %.3f ns" % (saif["duration_ns"], length))
    unknown = [name for name, (_, _, share) in activity.items() if share > UNKNOWN_SHARE]
    if activity and len(unknown) > MISSING_LIMIT * len(activity):
        failures.add("%d of %d nets are unknown for more than %.0f%% of the window, first %s"
                     % (len(unknown), len(activity), 100 * UNKNOWN_SHARE, unknown[0]))
    elif unknown:
        notes.append("%d nets unknown for more than %.0f%% of the window, first %s"
                     % (len(unknown), 100 * UNKNOWN_SHARE, unknown[0]))
    if not activity:
        return failures, notes, None
    table_path = os.path.join(out, "activity.txt")
    write_activity(activity, def_ports(args.def_file), table_path, activity_path)

    # Timer
    reports, timer_log, status, _ = run_timer(args, out, table_path)
    if status != 0:
        failures.add("the timer session ended with exit %d (log %s)" % (status, timer_log))
    power = read_power(os.path.join(reports, "power.txt"), failures)
    annotation = read_annotation(os.path.join(reports, "annotation.txt"), failures)
    nets = read_nets(os.path.join(reports, "nets.txt"), failures)
    instances = read_instances(reports, failures)
    gates = read_gates(os.path.join(reports, "gates.txt"), failures)

    complete = True
    if annotation:
        pins = sum(annotation.values())
        lacking = annotation.get("unannotated", 0)
        if pins == 0 or lacking > MISSING_LIMIT * pins:
            failures.add("activity missing for %.1f%% of pins (%d of %d), more than %.0f%%"
                         % (100.0 * lacking / max(pins, 1), lacking, pins, 100 * MISSING_LIMIT))
            complete = False
    else:
        complete = False
    if nets:
        layout_nets, without, first = nets["layout"]
        if layout_nets == 0 or without > MISSING_LIMIT * layout_nets:
            failures.add("activity missing for %.1f%% of the layout's nets (%d of %d), more than %.0f%%"
                         % (100.0 * without / max(layout_nets, 1), without, layout_nets, 100 * MISSING_LIMIT))
            complete = False
        if without:
            notes.append("first net without activity: %s" % first)
        entries, absent, first = nets["activity"]
        if absent:
            notes.append("%d of %d simulated nets are not in the layout, first %s" % (absent, entries, first))

    figures = {"test": args.test, "window": window, "activity_ns": saif["duration_ns"], "complete": complete}
    if power:
        figures["total_mw"] = power["Total"]["total"] * 1e3
        figures["groups_mw"] = {group: {part: value * 1e3 for part, value in row.items()} for group, row in power.items()}
    if instances and power:
        summed = sum(row[3] for _, row in instances.values())
        if abs(summed - power["Total"]["total"]) > SUM_TOLERANCE * power["Total"]["total"]:
            failures.add("the instance report sums to %.6f mW, the total is %.6f mW"
                         % (summed * 1e3, power["Total"]["total"] * 1e3))

    # Breakdown by kind, unit and gate, on complete activity alone
    figures["breakdown"] = None
    if complete and instances and gates:
        table, gate_activity = write_breakdown_inputs(instances, gates, out)
        figures["breakdown"] = breakdown(args, table, gate_activity, out, failures)
        figures["gates"] = gate_table(gates)
    elif not complete:
        notes.append("no breakdown: the activity is incomplete")

    # Judgement
    if power and complete:
        if args.test == "idle" and figures["total_mw"] > args.limit_mw:
            failures.add("idle power %.3f mW is above POWER_IDLE_MAX = %.1f mW" % (figures["total_mw"], args.limit_mw))
        if args.test == "workload" and args.signoff_report:
            with open(need_file(args.signoff_report, "sign-off report")) as handle:
                reference = json.load(handle)["figures"]["power_mw"]
            gap = 100.0 * (figures["total_mw"] - reference) / reference
            figures.update({"signoff_mw": reference, "gap_percent": gap})
            if abs(gap) > args.gap_percent:
                failures.add("workload power %.3f mW lies %+.2f%% from sign-off's %.3f mW, more than %.1f%%"
                             % (figures["total_mw"], gap, reference, args.gap_percent))
    return failures, notes, figures


def summary_text(figures, annotation_path):
    out = []
    if figures.get("window"):
        window = figures["window"]
        out.append("Window %.1f ns to %.1f ns, %d clk_core and %d clk_fabric cycles"
                   % (window["start_ns"], window["end_ns"], window["core_cycles"], window["fabric_cycles"]))
    out.append("Activity over %.1f ns" % figures["activity_ns"])
    if "total_mw" in figures:
        judged = "" if figures["complete"] else ", not judged because the activity is incomplete"
        out.append("Total %.3f mW at the typical corner%s" % (figures["total_mw"], judged))
        if "signoff_mw" in figures:
            out.append("Sign-off %.3f mW, gap %+.2f%%" % (figures["signoff_mw"], figures["gap_percent"]))
        rows = []
        for group in GROUPS + ("Total",):
            row = figures["groups_mw"][group]
            rows.append((group, "%.3f" % row["internal"], "%.3f" % row["switching"], "%.3f" % row["leakage"],
                         "%.3f" % row["total"]))
        out += ["", "Timer's groups (mW)", "", format_table(("Group", "Internal", "Switching", "Leakage", "Total"), rows)]
    if figures.get("gates"):
        rows = [(pattern, count, opened, "%.4f" % duty, "%.4f" % pulses) for pattern, count, opened, duty, pulses in figures["gates"]]
        out += ["", "Clock gates (enable high and gated pulses per clock cycle, means)", "",
                format_table(("Gates", "Count", "Passing", "Enable", "Pulses"), rows)]
    if os.path.isfile(annotation_path):
        with open(annotation_path) as handle:
            out += ["", "Pins by origin of their activity", ""] + ["  " + line.strip() for line in handle if line.strip()]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Idle and workload power of the final layout")
    parser.add_argument("--test", choices=sorted(TESTS), default="idle")
    parser.add_argument("--netlist")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--bench", nargs="+", default=[], help="harness or bench sources")
    parser.add_argument("--simulator", help="command template of tools/power_idle.mk")
    parser.add_argument("--timer", required=True, help="command template of tools/power_idle.mk")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty files")
    parser.add_argument("--unit-liberty", nargs="+", default=[], help="Liberty files of the unit map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--group", action="append", default=[])
    parser.add_argument("--from-ns", type=float, default=230000.0)
    parser.add_argument("--idle-cycles", type=int, default=2400)
    parser.add_argument("--workload-from-ns", type=float,
                        help="start of the workload's activity, for its compute phase alone")
    parser.add_argument("--observations", type=int, default=8)
    parser.add_argument("--activity", help="activity file of an earlier run, in place of the simulation")
    parser.add_argument("--simulation-log", help="log of that run")
    parser.add_argument("--limit-mw", type=float, default=15.0)
    parser.add_argument("--signoff-report")
    parser.add_argument("--gap-percent", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.activity and (not args.simulator or not args.netlist):
        raise CheckError("a simulation needs --simulator and --netlist")
    args.unit_liberty = args.unit_liberty or args.liberty

    global NAME
    NAME = "power-idle" if args.test == "idle" else "power-workload"
    failures, notes, figures = measure(args)
    if figures:
        text = summary_text(figures, os.path.join(args.out, "reports", "annotation.txt"))
        with open(os.path.join(args.out, "summary.txt"), "w") as handle:
            handle.write(text)
            if figures.get("breakdown"):
                with open(figures["breakdown"]) as breakdown_file:
                    handle.write("\n" + breakdown_file.read())
        with open(os.path.join(args.out, "figures.json"), "w") as handle:
            json.dump({key: value for key, value in figures.items() if key != "breakdown"}, handle, indent=1)
        sys.stdout.write(text)
        if "total_mw" in figures and figures["complete"]:
            print("%s: %.3f mW at the typical corner, summary %s" % (NAME, figures["total_mw"],
                                                                    os.path.join(args.out, "summary.txt")))
        else:
            print("%s: no figure, because the activity is incomplete" % NAME)
    return finish(NAME, failures, notes)


if __name__ == "__main__":
    main_guard(NAME, main)
