"""A copy of a layout DEF with one scan chain cut behind a repair cell, for the floorplan check."""

import argparse
import re
import sys

REPAIR_CELL = re.compile(r"(BUFx|INVx|HB[1-4]xp67)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def net_statements(path):
    """Yields each line with the name of the net whose pin list it holds, if any."""
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:1] == ["END"]:
                section = None
            elif section is None and words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            if section == "NETS" and words[:1] == ["-"]:
                net = words[1]
            elif section != "NETS" or words[:1] != ["("]:
                net = None
            yield section, net, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("out")
    args = parser.parse_args()

    # connectivity
    masters = {}
    pins = {}
    inputs = {}
    for section, net, line in net_statements(args.layout):
        words = line.split()
        if section == "COMPONENTS" and words[:1] == ["-"]:
            masters[words[1]] = words[2]
        elif net:
            for inst, pin in PIN.findall(line):
                pins.setdefault(net, []).append((inst, pin))
                if pin == "A":
                    inputs[inst] = net

    def kind(inst):
        master = masters.get(inst, "")
        if master.startswith("SDFH"):
            return "flop"
        return "repair" if REPAIR_CELL.match(master) else ""

    # The cut goes on the first net where a repair cell between two flops
    # drives a scan input, so that the chain breaks within its length.
    cut = None
    for net, connected in pins.items():
        driver = next((inst for inst, pin in connected
                       if pin == "Y" and kind(inst) == "repair"), None)
        flop = next((inst for inst, pin in connected if pin == "SI" and kind(inst) == "flop"), None)
        behind = pins.get(inputs.get(driver), [])
        if driver and flop and any(pin == "QN" and kind(inst) == "flop" for inst, pin in behind):
            cut = (net, flop, driver)
            break
    if cut is None:
        sys.exit(f"no scan input behind a repair cell between two flops in {args.layout}")
    net, flop, driver = cut

    # copy
    pair = f" ( {flop} SI )"
    with open(args.out, "w") as out:
        for _, line_net, line in net_statements(args.layout):
            if line_net == net and pair in line:
                line = line.replace(pair, "", 1)
            out.write(line)
    print(f"SI of {flop} cut from net {net}, driven by {driver} ({masters[driver]})")


if __name__ == "__main__":
    main()
