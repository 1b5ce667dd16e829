#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, command_words, finish, main_guard, need_file, run

NAME = "scan shift"
CHAINS = 8
HERE = os.path.dirname(os.path.abspath(__file__))


def read_chains(path):
    """Chain lengths and members as the stitch step wrote them."""
    chains = {}
    current = None
    with open(need_file(path, "chain file")) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = re.match(r"chain (\d+)\s+(\S+)\s+(\d+) flops", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"clock": header.group(2), "count": int(header.group(3)), "flops": []}
            elif line.startswith("  ") and current is not None and line.strip():
                chains[current]["flops"].append(line.strip())
            elif line.strip():
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain file of the stitch step")
    parser.add_argument("--odb", help="placed or routed database")
    parser.add_argument("--netlist", help="netlist to simulate, in place of --odb")
    parser.add_argument("--router", help="router command template ({script})")
    parser.add_argument("--simulator", required=True, help="simulator command template")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--extra", type=int, default=64, help="bits compared per chain")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []

    # Expected lengths
    chains = read_chains(args.chains)
    for chain in range(CHAINS):
        if chain not in chains:
            failures.append(f"chain {chain} is missing from {args.chains}")
            continue
        entry = chains[chain]
        if entry["count"] == 0:
            failures.append(f"chain {chain} has no flops")
        if len(entry["flops"]) != entry["count"]:
            failures.append(f"chain {chain} lists {len(entry['flops'])} flops under a count of {entry['count']}")
    extra_chains = sorted(set(chains) - set(range(CHAINS)))
    if extra_chains:
        failures.append(f"chains {extra_chains} are not scan ports")

    # Netlist of the layout
    if args.odb and os.path.isfile(args.odb) and os.path.getmtime(args.chains) > os.path.getmtime(args.odb):
        raise CheckError(f"{args.chains} is newer than {args.odb}, so the two come from different runs")
    if args.netlist:
        netlist = need_file(args.netlist, "netlist")
    else:
        need_file(args.odb, "database")
        netlist = os.path.join(args.out, "scan_netlist.v")
        if os.path.exists(netlist):
            os.remove(netlist)
        words = command_words(args.router, script=os.path.join(HERE, "scan_netlist.tcl"))
        status, _ = run(words, os.path.join(args.out, "scan_netlist.log"), args.timeout,
                        env={"CHECK_ODB": os.path.abspath(args.odb), "CHECK_NETLIST": os.path.abspath(netlist)})
        if status != 0:
            raise CheckError(f"the router could not write the netlist (exit {status}), log in {args.out}")
        need_file(netlist, "netlist")

    # The chain file must name flops of this netlist
    with open(netlist, errors="replace") as handle:
        text = handle.read()
    for chain, entry in sorted(chains.items()):
        for flop in entry["flops"][:1] + entry["flops"][-1:]:
            name = flop.replace("\\", "")
            if f"\\{name} " not in text and not re.search(rf"\b{re.escape(name)}\b", text):
                raise CheckError(f"chain {chain}: {name} of {args.chains} is not in the netlist")

    # Shift simulation, all chains at once
    lengths = {chain: chains.get(chain, {"count": 0})["count"] for chain in range(CHAINS)}
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)] + [f"+extra={args.extra}"]
    words = command_words(args.simulator, top="scan_shift_tb",
                          files=[os.path.join(HERE, "scan_shift_tb.sv"), netlist] + args.models,
                          plusargs=plusargs)
    status, log = run(words, os.path.join(args.out, "scan_shift.log"), args.timeout)
    if "scan harness done" not in log:
        raise CheckError(f"the simulation ended early (exit {status}), log in {args.out}/scan_shift.log")
    if status != 0:
        failures.append(f"the simulator exited with {status}")

    results = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$", log, re.M):
        chain, length, compared, mismatches, first = map(int, match.groups())
        results[chain] = (length, compared, mismatches, first)

    print(f"{'chain':>5}  {'clock':10}  {'flops':>6}  {'compared':>8}  {'mismatches':>10}  result")
    for chain in range(CHAINS):
        clock = chains.get(chain, {}).get("clock", "-")
        if chain not in results:
            failures.append(f"chain {chain} has no result in the simulation log")
            continue
        length, compared, mismatches, first = results[chain]
        verdict = "ok" if length > 0 and compared == args.extra and mismatches == 0 else "FAIL"
        print(f"{chain:>5}  {clock:10}  {length:>6}  {compared:>8}  {mismatches:>10}  {verdict}")
        if length > 0 and compared != args.extra:
            failures.append(f"chain {chain} compared {compared} of {args.extra} bits")
        if mismatches:
            failures.append(f"chain {chain} of {length} flops: {mismatches} of {compared} bits differ at "
                            f"scan_out[{chain}], first in shift cycle {first}")
    return finish(NAME, failures)


if __name__ == "__main__":
    main_guard(NAME, main)
