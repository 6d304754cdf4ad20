"""Judge the scan shift simulation against the stitched chains."""

import argparse
import json
import re
import sys
from collections import Counter

CHAIN_LINE = re.compile(
    r"scan-sim: chain (\d+) length (\d+) first_known (-?\d+) compared (\d+) "
    r"mismatches (\d+) found (-?\d+)$")
SHIFT_LINE = re.compile(r"scan-sim: shifted (\d+) cycles$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("log")
    args = parser.parse_args()

    summary = json.load(open(args.chains))
    chains = {chain["chain"]: chain for chain in summary["chains"]}
    results = {}
    shifted = None
    problems = []

    for line in open(args.log):
        line = line.rstrip("\n")
        if not line.startswith("scan-sim:"):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = dict(zip(
                ("length", "first_known", "compared", "mismatches", "found"), values[1:]))
            continue
        match = SHIFT_LINE.match(line)
        if match:
            shifted = int(match.group(1))
            continue
        problems.append(f"unparsed line: {line}")

    if shifted != summary["cycles"]:
        problems.append(f"the simulation did not finish its {summary['cycles']} shift cycles")

    print("chain  domain    length  output    first known  compared  mismatches  result")
    for index, chain in sorted(chains.items()):
        result = results.get(index)
        misses = []
        if result is None:
            misses.append("no result")
            result = {"first_known": -1, "compared": 0, "mismatches": -1, "found": -1}
        else:
            if result["length"] != chain["length"]:
                misses.append("length differs from the stitch report")
            if result["first_known"] != chain["length"]:
                misses.append(f"first known after {result['first_known']} edges")
            if result["mismatches"] != 0:
                found = result["found"]
                misses.append(f"{result['mismatches']} mismatches"
                              + (f", the pattern matches a length of {found}" if found > 0 else ""))
            if result["compared"] < summary["minimum_compared"]:
                misses.append(f"only {result['compared']} bits compared")
        if chain["traced_domains"] != [chain["domain"]]:
            misses.append(f"flops of {', '.join(chain['traced_domains']) or 'no domain'}")
        output = "inverted" if chain["length"] % 2 else "true"
        print(f"{index:5}  {chain['domain']:8}  {chain['length']:6}  {output:8}  "
              f"{result['first_known']:11}  {result['compared']:8}  {result['mismatches']:10}  "
              f"{'pass' if not misses else 'FAIL'}")
        problems.extend(f"chain {index}: {miss}" for miss in misses)

    lengths = Counter()
    for chain in chains.values():
        lengths[chain["domain"]] += chain["length"]
    for domain, flops in sorted(summary["scan_flops_by_domain"].items()):
        print(f"{domain}: {flops} scan flops, {lengths[domain]} in chains")
        if lengths[domain] != flops:
            problems.append(f"{domain} has {flops} scan flops and {lengths[domain]} in its chains")
    for domain in lengths:
        if domain not in summary["scan_flops_by_domain"]:
            problems.append(f"chains of {domain}, which clocks no scan flop")

    for problem in problems:
        print(f"scan-sim: {problem}")
    if problems:
        print(f"scan-sim: FAIL, {len(problems)} problems")
        sys.exit(1)
    print(f"scan-sim: PASS, {len(chains)} chains, {summary['scan_flops']} scan flops, "
          f"{shifted} shift cycles")


if __name__ == "__main__":
    main()
