"""A copy of a stitched netlist with one scan chain broken, for scan-sim-bad."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from prepare import build_nets, read_instances, trace_chain  # noqa: E402


def set_si(text, instance, net):
    start = text.index(f" {instance} ")
    end = text.index(");", start)
    block, count = re.subn(r"\.SI\([^()]*\)", f".SI({net})", text[start:end])
    if count != 1:
        sys.exit(f"no single SI pin on {instance}")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=4)
    parser.add_argument("--tie", action="store_true", help="tie one SI low instead of swapping two")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instances = read_instances(text)
    _, loads = build_nets(instances)
    flops, _, _ = trace_chain(instances, loads, args.chain)
    if len(flops) < 500:
        sys.exit(f"chain {args.chain} has only {len(flops)} flops")

    first, second = flops[300], flops[500]
    if args.tie:
        text = set_si(text, first, "1'b0")
        print(f"chain {args.chain}: SI of {first} tied low")
    else:
        first_si = instances[first][1]["SI"]
        second_si = instances[second][1]["SI"]
        text = set_si(set_si(text, first, second_si), second, first_si)
        print(f"chain {args.chain}: SI of {first} and {second} swapped")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
