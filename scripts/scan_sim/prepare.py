"""Netlist copy and expected chains for the scan shift simulation.

The kit has Verilog models for its R cells only, so the copy names every L
and SL cell by its R twin, which has the same function.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CHAINS = 16
DOMAINS = ("clk_core", "clk_cfg", "clk_cap")
MINIMUM_COMPARED = 256

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FLAVOUR = re.compile(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(\s)", re.M)


def fail(message):
    print(f"scan-sim: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(text):
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name] = (cell, dict(PIN.findall(body)))
    return instances


def read_report(path):
    chains = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "domain", "length", "first", "last"]:
        fail(f"{path} has no chain table header")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed line in {path}: {line}")
        chains.append({"chain": int(fields[0]), "domain": fields[1], "length": int(fields[2])})
    if [chain["chain"] for chain in chains] != list(range(CHAINS)):
        fail(f"{path} does not list chains 0 to {CHAINS - 1} in order")
    return chains


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def build_nets(instances):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def clock_domain(instances, drivers, net):
    for _ in range(64):
        if net in DOMAINS:
            return net
        if net not in drivers:
            return "none"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if pin == "GCLK":
            net = pins.get("CLK")
        elif pin == "Y" and is_buffer(cell):
            net = pins.get("A")
        else:
            return "logic"
    return "none"


def next_stage(instances, loads, net, index, depth=0):
    """The SI pin or scan_out gate that a net reaches through buffers."""
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if pin == "SI":
            return name, 0
        if pin == "A" and name == f"scan_out_gate_{index}":
            return "scan_out", 0
    if depth < 8:
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin == "A" and is_buffer(cell) and "Y" in pins:
                found, inversions = next_stage(instances, loads, pins["Y"], index, depth + 1)
                if found:
                    return found, inversions + cell.startswith("INV")
    return None, 0


def trace_chain(instances, loads, index):
    net = f"scan_in[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        found, buffer_inversions = next_stage(instances, loads, net, index)
        inversions += buffer_inversions
        if found == "scan_out":
            return flops, inversions, True
        if found is None or found in seen:
            return flops, inversions, False
        seen.add(found)
        flops.append(found)
        inversions += 1
        net = instances[found][1]["QN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("out")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    if not re.search(r"^module acq\b", text, re.M):
        fail(f"{args.netlist} holds no module acq")

    # names mapped to the R flavour
    mapped, count = FLAVOUR.subn(r"\1R\2", text)
    (out / "netlist.v").write_text(mapped)

    instances = read_instances(text)
    drivers, loads = build_nets(instances)
    scan_flops = [name for name, (cell, _) in instances.items() if cell.startswith("SDFH")]
    if not scan_flops:
        fail("the netlist has no SDFH scan flops")

    flops_by_domain = Counter(
        clock_domain(instances, drivers, instances[name][1].get("CLK")) for name in scan_flops)

    report = read_report(args.report)
    for chain in report:
        flops, inversions, complete = trace_chain(instances, loads, chain["chain"])
        domains = sorted({clock_domain(instances, drivers, instances[name][1].get("CLK"))
                          for name in flops})
        chain["traced_length"] = len(flops)
        chain["traced_inversions"] = inversions
        chain["traced_complete"] = complete
        chain["traced_domains"] = domains

    longest = max(chain["length"] for chain in report)
    cycles = longest + MINIMUM_COMPARED + 32
    summary = {
        "netlist": args.netlist,
        "cells_renamed": count,
        "scan_flops": len(scan_flops),
        "scan_flops_by_domain": dict(flops_by_domain),
        "cycles": cycles,
        "minimum_compared": MINIMUM_COMPARED,
        "chains": report,
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")

    lengths = ", ".join(str(chain["length"]) for chain in report)
    (out / "chains.svh").write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int CYCLES = {cycles};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
    print(f"scan-sim: {count} cells renamed, {len(scan_flops)} scan flops, "
          f"{cycles} shift cycles")


if __name__ == "__main__":
    main()
