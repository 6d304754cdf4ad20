"""Plan of a functional ECO on the routed database.

    eco_plan.py START_SYNTH NEW_SYNTH LAYOUT_V LAYOUT_DEF SCAN_REPORT OUT_DIR

START_SYNTH is the netlist that synthesis made of the released RTL,
NEW_SYNTH the one of the patched RTL, LAYOUT_V and LAYOUT_DEF the routed
design of the release. An endpoint (a register's data pin, a macro input,
an output port) has changed where the two synthesized netlists give it
another function of the registers, ports and macros: where random words
differ, or where its cone reads other leaves. Each changed endpoint gets
the whole cone that the new netlist gives it, down to registers, ports and
macros, as new cells. Registers keep their names in every netlist, gates
and nets do not. Old gates that then drive nothing are removed.

Writes OUT_DIR/edits.tcl (the edits, as calls of the stage's procs),
OUT_DIR/plan.rpt (changed endpoints, the estimate, cells added and
removed) and OUT_DIR/scan_chains.txt (the chain report after the new
flops have joined their chains).
"""

import collections
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (Netlist, Simulation, family, read_directions,  # noqa: E402
                         read_functions, register_name, write_cone_blif)

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "fakeram7_128x64", "fakeram7_256x32")
WIDTH = 4096
BUFFER = re.compile(r"^(BUF|HB\d)")
REPEATER = re.compile(r"^(BUF|HB\d|INV)")

# scan twin of each flop that synthesis may use
SCAN_TWIN = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
             "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
             "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L"}


def fail(message):
    sys.exit(f"eco_plan: {message}")


def libraries():
    lef = f"{PLATFORM}/lef"
    directions = read_directions([f"{lef}/asap7sc7p5t_28_L_1x_220121a.lef",
                                  f"{lef}/asap7sc7p5t_28_SL_1x_220121a.lef"]
                                 + [f"{lef}/{macro}.lef" for macro in MACROS])
    lib = f"{PLATFORM}/lib/NLDM"
    files = [path for group in ("SIMPLE", "AO", "OA", "INVBUF") for vt in ("LVT", "SLVT")
             for path in glob.glob(f"{lib}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")]
    return directions, read_functions(files)


def read_placement(def_path):
    """{instance: (x, y)} of the placed components of a DEF."""
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def leaves(netlist, net):
    """The leaves that a net's cone reads."""
    found = set()
    seen = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf(current)
        if leaf is not None:
            found.add(leaf)
            continue
        instance, _ = netlist.drivers[current]
        connections = netlist.cells[instance][1]
        todo.extend(connections[pin] for pin in netlist.input_pins(instance))
    return found


def same_function(start, new, functions, start_net, new_net, work):
    """Proof that two cones give the same function of their leaves."""
    inputs = leaves(start, start_net) | leaves(new, new_net)
    write_cone_blif(start, functions, start_net, inputs, f"{work}/cone_start.blif")
    write_cone_blif(new, functions, new_net, inputs, f"{work}/cone_new.blif")
    result = subprocess.run(["yosys-abc", "-c", f"cec -T 300 {work}/cone_start.blif {work}/cone_new.blif"],
                            capture_output=True, text=True, timeout=600)
    if "Networks are equivalent" in result.stdout:
        return True
    if "NOT EQUIVALENT" in result.stdout:
        return False
    fail(f"undecided proof of a cone:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def registers_by_name(netlist):
    found = {}
    for instance in netlist.cells:
        if netlist.is_sequential(instance) and not netlist.cells[instance][0].startswith("ICG"):
            name = register_name(instance)
            if name in found:
                fail(f"two flops named {name}")
            found[name] = instance
    return found


class Plan:
    def __init__(self, start, new, layout, places):
        self.start, self.new, self.layout, self.places = start, new, layout, places
        self.edits = []
        self.added = []          # (instance, master)
        self.new_nets = set()
        self.location = {}
        self.layout_registers = registers_by_name(layout)
        self.net_of = {}         # new netlist net -> layout net
        self.touched_nets = set()
        self.built = {}          # new netlist gate -> layout cell

    # layout nets for the leaves of the new netlist's cones
    def layout_net(self, net):
        if net in self.net_of:
            return self.net_of[net]
        leaf = self.new.leaf(net)
        if leaf is None:
            result = self.build(net)
        elif leaf.startswith("reg:"):
            _, name, pin = leaf.split(":")
            instance = self.layout_registers.get(name)
            if instance is None:
                fail(f"no flop {name} in the layout")
            result = self.layout.cells[instance][1].get(pin)
            if result is None:
                result = f"eco_q_{len(self.new_nets)}"
                self.add_net(result)
                self.connect(instance, pin, result)
        elif leaf.startswith("port:"):
            port = leaf.split(":", 1)[1]
            result = port
            loads = self.layout.loads.get(port, [])
            if len(loads) == 1 and loads[0][0] != "<port>":
                instance, pin = loads[0]
                cell, connections = self.layout.cells[instance]
                if BUFFER.match(family(cell)):
                    result = connections["Y"]
        elif leaf.startswith("macro:"):
            _, instance, pin = leaf.split(":", 2)
            if instance not in self.layout.cells:
                fail(f"no macro {instance} in the layout")
            result = self.layout.cells[instance][1].get(pin)
            if result is None:
                fail(f"macro pin {instance}/{pin} has no net in the layout")
        elif leaf.startswith("tie:"):
            result = self.build(net, tie=True)
        else:
            fail(f"cone of {net} reads {leaf}")
        self.net_of[net] = result
        return result

    def add_net(self, name):
        self.new_nets.add(name)
        self.edits.append(f"eco_net {{{name}}}")

    def connect(self, instance, pin, net):
        self.edits.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
        self.touched_nets.add(net)

    def disconnect(self, instance, pin):
        self.edits.append(f"eco_disconnect {{{instance}}} {pin}")

    def build(self, net, tie=False):
        """A new cell for the gate of the new netlist that drives net."""
        instance, pin = self.new.drivers[net]
        cell, connections = self.new.cells[instance]
        out = "eco_n" + net.strip("_").replace(".", "_").replace("[", "_").replace("]", "_")
        self.add_net(out)
        self.net_of[net] = out
        if instance in self.built:
            self.connect(self.built[instance], pin, out)
            return out
        name = "eco_" + instance.strip("_").replace(".", "_").replace("$", "_") \
            .replace("[", "_").replace("]", "_")
        if name in self.layout.cells or any(name == added for added, _ in self.added):
            fail(f"cell name {name} is taken")
        self.built[instance] = name
        self.edits.append(f"eco_cell {{{name}}} {cell}")
        self.added.append((name, cell))
        self.connect(name, pin, out)
        for other_pin, other_net in connections.items():
            if other_pin == pin:
                continue
            if self.new.directions[cell][other_pin] == "OUTPUT":
                continue
            self.connect(name, other_pin, self.layout_net(other_net))
        return out

    def new_register(self, instance):
        """A flop of the new netlist that the layout lacks, as its scan twin."""
        cell, connections = self.new.cells[instance]
        twin = SCAN_TWIN.get(cell)
        if twin is None:
            fail(f"new flop {instance} is a {cell}, which has no scan twin")
        out = connections["QN"]
        net = "eco_n" + out.strip("_")
        self.add_net(net)
        self.edits.append(f"eco_cell {{{instance}}} {twin}")
        self.added.append((instance, twin))
        self.net_of[out] = net
        self.connect(instance, "QN", net)
        return instance


def layout_endpoint(layout, key):
    """The layout pin to rewire for an endpoint: behind any single-load buffers."""
    kind, rest = key.split(":", 1)
    if kind == "reg":
        name, pin = rest.rsplit(":", 1)
        registers = registers_by_name(layout)
        pin_ref = (registers[name], pin)
        net = layout.cells[registers[name]][1][pin]
    elif kind == "port":
        pin_ref = ("<port>", rest)
        net = rest
    else:
        instance, pin = rest.split(":", 1)
        pin_ref = (instance, pin)
        net = layout.cells[instance][1][pin]
    while True:
        driver = layout.drivers.get(net)
        if driver is None or driver[0] == "<port>":
            break
        cell, connections = layout.cells[driver[0]]
        if not BUFFER.match(family(cell)) or len(layout.loads.get(net, [])) != 1:
            break
        if pin_ref[0] == "<port>" and layout.loads[net] == [pin_ref]:
            pass
        pin_ref = (driver[0], "A")
        net = connections["A"]
    return pin_ref, net


def next_scan_flops(layout, net, depth=8):
    """Flops whose SI the net reaches, directly or through buffers and inverters."""
    found = []
    front = [net]
    for _ in range(depth):
        following = []
        for current in front:
            for instance, pin in layout.loads.get(current, []):
                if instance == "<port>":
                    continue
                cell, connections = layout.cells[instance]
                if cell.startswith("SDF") and pin == "SI":
                    found.append(instance)
                elif REPEATER.match(family(cell)) and pin == "A":
                    following.append(connections["Y"])
        front = following
        if found or not front:
            break
    return found


def on_clock_port(layout, net, port):
    """True when the clock net comes from the port through buffers and inverters alone."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = layout.drivers.get(net)
        if driver is None:
            return False
        if driver[0] == "<port>":
            return net == port
        cell, connections = layout.cells[driver[0]]
        if not REPEATER.match(family(cell)):
            return False
        net = connections["A"]
    return False


def trace_chains(layout, report):
    """{chain: [flops in order]} from scan_in to scan_out in the layout."""
    chains = {}
    for line in open(report).read().splitlines()[1:]:
        chain = int(line.split()[0])
        order = []
        net = f"scan_in[{chain}]"
        seen = set()
        while True:
            found = next_scan_flops(layout, net)
            if not found:
                break
            if len(found) > 1:
                fail(f"chain {chain} forks after {order[-1] if order else 'scan_in'}: {found[:4]}")
            instance = found[0]
            if instance in seen:
                fail(f"chain {chain} loops at {instance}")
            seen.add(instance)
            order.append(instance)
            net = layout.cells[instance][1]["QN"]
        chains[chain] = order
    return chains


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    start_path, new_path, layout_v, layout_def, scan_report, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    directions, functions = libraries()
    start = Netlist(start_path, directions)
    new = Netlist(new_path, directions)
    layout = Netlist(layout_v, directions)
    places = read_placement(layout_def)

    # changed endpoints
    start_sim = Simulation(start, functions, WIDTH)
    new_sim = Simulation(new, functions, WIDTH)
    start_ends, new_ends = start.endpoints(), new.endpoints()
    gone = sorted(set(start_ends) - set(new_ends))
    if gone:
        fail(f"endpoints that the patch removes: {gone[:10]}")
    changed = []
    kept = []
    for key, net in new_ends.items():
        if key not in start_ends:
            changed.append((key, "new"))
        elif start_sim.net(start_ends[key]) != new_sim.net(net):
            changed.append((key, "function"))
        elif leaves(start, start_ends[key]) != leaves(new, net):
            # same words, other leaves: a redundant input, or a difference
            # that random words miss, which the proof tells apart
            if same_function(start, new, functions, start_ends[key], net, out_dir):
                kept.append(key)
            else:
                changed.append((key, "proof"))
    changed.sort()

    start_registers = registers_by_name(start)
    new_registers = registers_by_name(new)
    added_registers = sorted(set(new_registers) - set(start_registers))
    for name in added_registers:
        if name in registers_by_name(layout):
            fail(f"new flop {name} is already in the layout")

    # estimate: gates of the new netlist's cones of the changed endpoints
    cone_gates = set()
    for key, _ in changed:
        cone_gates.update(new.cone(new_ends[key]))
    estimate = len(cone_gates) + len(added_registers)

    plan = Plan(start, new, layout, places)
    for name in added_registers:
        plan.new_register(new_registers[name])

    # rewire each changed endpoint to its new cone
    rewired = []
    for key, _ in changed:
        kind = key.split(":", 1)[0]
        if key.startswith("reg:") and key.split(":")[1] in added_registers:
            name, pin = key.split(":")[1:]
            instance = new_registers[name]
            plan.connect(instance, pin, plan.layout_net(new_ends[key]))
            continue
        pin_ref, old_net = layout_endpoint(layout, key)
        net = plan.layout_net(new_ends[key])
        if pin_ref[0] == "<port>":
            fail(f"port {pin_ref[1]} has no buffer to rewire")
        plan.disconnect(*pin_ref)
        plan.connect(pin_ref[0], pin_ref[1], net)
        rewired.append((key, pin_ref, old_net, net))

    # gates that now drive nothing
    loads = collections.Counter()
    for net, pins in layout.loads.items():
        loads[net] = len(pins)
    for _, _, old_net, _ in rewired:
        loads[old_net] -= 1
    for net in plan.touched_nets:
        if net in layout.loads:
            loads[net] += 1
    removed = []
    todo = [old_net for _, _, old_net, _ in rewired]
    while todo:
        net = todo.pop()
        if loads[net] > 0 or net in layout.ports:
            continue
        driver = layout.drivers.get(net)
        if driver is None or driver[0] == "<port>":
            continue
        instance = driver[0]
        if instance in removed or layout.is_sequential(instance) or layout.is_macro(instance):
            continue
        cell, connections = layout.cells[instance]
        outputs = [n for p, n in connections.items() if layout.directions[cell][p] == "OUTPUT"]
        if any(loads[n] > 0 for n in outputs):
            continue
        removed.append(instance)
        for pin in layout.input_pins(instance):
            loads[connections[pin]] -= 1
            todo.append(connections[pin])
    for instance in removed:
        plan.edits.append(f"eco_remove {{{instance}}}")

    # places: each new cell at the mean of the cells it connects to,
    # repeated so that chains of new cells settle between their ends
    pins_of = collections.defaultdict(list)
    members = collections.defaultdict(set)
    for edit in plan.edits:
        match = re.match(r"eco_connect \{(.*?)\} (\S+) \{(.*?)\}", edit)
        if match:
            members[match.group(3)].add(match.group(1))
    for net in list(members):
        for instance, _ in layout.loads.get(net, []) + ([layout.drivers[net]] if net in layout.drivers else []):
            if instance != "<port>" and instance not in removed:
                members[net].add(instance)
    for net, instances in members.items():
        for instance in instances:
            pins_of[instance].append(net)
    new_cells = [name for name, _ in plan.added]
    fixed = {name: places[name] for instances in members.values() for name in instances if name in places}
    if not fixed:
        fail("no placed cell touches the change")
    centre = (sum(x for x, _ in fixed.values()) // len(fixed), sum(y for _, y in fixed.values()) // len(fixed))
    position = {name: centre for name in new_cells}
    for _ in range(50):
        for name in new_cells:
            points = []
            for net in pins_of[name]:
                for other in members[net]:
                    if other == name:
                        continue
                    points.append(fixed.get(other) or position.get(other))
            points = [p for p in points if p]
            if points:
                position[name] = (sum(x for x, _ in points) // len(points),
                                  sum(y for _, y in points) // len(points))
    for name in new_cells:
        plan.edits.append(f"eco_place {{{name}}} {position[name][0]} {position[name][1]}")

    # New flops join the chain of their clock beside the nearest chain flop
    # whose clock comes straight from the port. The new netlist clocks them
    # from the port, and a neighbour behind a clock gate would hand them its
    # gated leaf.
    chains = trace_chains(layout, scan_report)
    report_lines = open(scan_report).read().splitlines()
    header, rows = report_lines[0], [line.split() for line in report_lines[1:]]
    domain_of = {int(row[0]): row[1] for row in rows}
    scan_notes = []
    for name in added_registers:
        instance = new_registers[name]
        clock = new.cells[instance][1]["CLK"]
        if clock not in {row[1] for row in rows}:
            fail(f"new flop {name} is clocked by {clock}, which has no chain")
        x, y = position[instance]
        best = None
        for chain, order in chains.items():
            if domain_of[chain] != clock:
                continue
            for index, flop in enumerate(order[1:], start=1):
                if flop not in places:
                    continue
                if not on_clock_port(layout, layout.cells[flop][1]["CLK"], clock):
                    continue
                fx, fy = places[flop]
                distance = abs(fx - x) + abs(fy - y)
                if best is None or distance < best[0]:
                    best = (distance, chain, index, flop)
        if best is None:
            fail(f"no chain flop of {clock} for {name}")
        _, chain, index, flop = best
        si_net = layout.cells[flop][1]["SI"]
        plan.edits.append(f"eco_disconnect {{{flop}}} SI")
        plan.connect(instance, "SI", si_net)
        plan.connect(flop, "SI", plan.net_of[new.cells[instance][1]["QN"]])
        plan.connect(instance, "SE", layout.cells[flop][1]["SE"])
        plan.connect(instance, "CLK", layout.cells[flop][1]["CLK"])
        chains[chain].insert(index, instance)
        scan_notes.append(f"{name}: chain {chain} before {flop}, clock net {layout.cells[flop][1]['CLK']}")
    with open(f"{out_dir}/scan_chains.txt", "w") as handle:
        handle.write(header + "\n")
        for row in rows:
            chain = int(row[0])
            order = chains[chain]
            if len(order) != int(row[2]) + sum(1 for note in scan_notes if f"chain {chain} " in note):
                fail(f"chain {chain} traced with {len(order)} flops, report says {row[2]}")
            first = order[0].replace("[", "\\[").replace("]", "\\]")
            last = order[-1].replace("[", "\\[").replace("]", "\\]")
            handle.write(f"{chain} {row[1]} {len(order)} {first} {last}\n")

    with open(f"{out_dir}/edits.tcl", "w") as handle:
        handle.write("# functional ECO edits, written by flow/eco_plan.py\n")
        handle.write("\n".join(plan.edits) + "\n")

    # the names that the frozen check of the ECO's sign-off excepts
    with open(f"{out_dir}/frozen_except.toml", "w") as handle:
        handle.write("# Cells of release 1.0 that the functional ECO removes and flops that it\n"
                     "# adds to the clock tree; written by flow/eco_plan.py, committed by\n"
                     "# make eco-except and compared with the plan by make eco-plan\n")
        handle.write("[frozen]\nexcept = [\n")
        for name in removed + [new_registers[name] for name in added_registers]:
            handle.write(f'  "{name}",\n')
        handle.write("]\n")
        handle.write('reason = "the gates of the old cones of the changed registers and ports drive '
                     'nothing once those pins take their new cones, so they are removed; the new '
                     'flops join the clock tree at the leaf net of the chain flop beside them"\n')

    with open(f"{out_dir}/plan.rpt", "w") as handle:
        handle.write(f"changed endpoints {len(changed)}\n")
        by_group = collections.Counter(re.sub(r"\[\d+\]", "[*]", key) + f" ({why})" for key, why in changed)
        for group, count in sorted(by_group.items()):
            handle.write(f"  {count:4d} {group}\n")
        handle.write(f"kept by proof (other leaves, same function) {len(kept)}\n")
        for key in kept:
            handle.write(f"  {key}\n")
        handle.write(f"new flops {len(added_registers)}: {' '.join(added_registers)}\n")
        handle.write(f"estimate (cone gates of the new netlist and new flops) {estimate}\n")
        handle.write(f"cells added {len(plan.added)}\n")
        handle.write(f"cells removed {len(removed)}\n")
        handle.write(f"nets added {len(plan.new_nets)}\n")
        handle.write(f"endpoints rewired {len(rewired)}\n")
        for note in scan_notes:
            handle.write(f"scan: {note}\n")
        handle.write("removed:\n")
        for instance in removed:
            handle.write(f"  {instance} {layout.cells[instance][0]}\n")
    print(open(f"{out_dir}/plan.rpt").read().split("removed:")[0], end="")


if __name__ == "__main__":
    main()
