#!/usr/bin/env python3
# ============================================================================
# assign.py  --  spare cells for the skip hold-off at the four ports
# ============================================================================
"""Finds the nets that the hold-off taps in the 1.3 top, assigns every gate of
r14/holdoff_gates.txt to a spare of its kind for the four ports together,
and writes the edits for the layout and a table of them.

Usage: assign.py NETLIST DEF GATES LEF... --edits FILE --table FILE
"""

import argparse
import collections
import re
import sys

PORTS = range(4)
OUTPUT_PINS = {"Y", "QN", "GCLK", "L", "H"}
SPARE_CELLS = {
    "flop": "SDFHx1_ASAP7_75t_R",
    "nand": "NAND2x1_ASAP7_75t_R",
    "nor": "NOR2x1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "aoi": "AOI21x1_ASAP7_75t_R",
    "xor": "XOR2x1_ASAP7_75t_R",
}
ROUNDS = 6

# The decision inputs reach the port registers through an AND with the core
# reset and a chain of hold buffers. The hold-off taps them after the first
# buffer: the whole chain would leave too little setup slack for its gates
# at SS, and the AND's output too little hold slack at FF (1.3 timing).
TAP_DEPTH = 1


def fail(message):
    print(f"assign: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist, placement and cell sizes
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells, loads, driver = {}, collections.defaultdict(list), {}
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, loads, driver


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_placement(path, sizes):
    centres = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centres[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
    return centres


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Nets that the change taps
# ----------------------------------------------------------------------------
def through_buffers(net, cells, driver):
    """The first net up a net's driver chain that no buffer drives."""
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        name, _ = driver[net]
        master, pins = cells[name]
        if not master.startswith(("BUF", "HB")):
            return net
        net = pins["A"]
    return net


def scan_only(name, cells, loads):
    """Whether a buffer feeds nothing but scan inputs."""
    master, pins = cells[name]
    if not master.startswith(("BUF", "HB")):
        return False
    return all(pin == "SI" or scan_only(load, cells, loads) for load, pin in loads.get(pins["Y"], []))


def hold_chain_tap(net, cells, driver):
    """The net TAP_DEPTH buffers down a register input's hold-buffer chain."""
    chain = [net]
    while net in driver and cells[driver[net][0]][0].startswith(("BUF", "HB")):
        net = cells[driver[net][0]][1]["A"]
        chain.append(net)
    chain.reverse()
    return chain[min(TAP_DEPTH, len(chain) - 1)]


def register(cells, port, name):
    prefix = f"g_spine[{port}].u_port.{name}$"
    found = [cell for cell in cells if cell.startswith(prefix)]
    if len(found) != 1:
        fail(f"port {port}: {len(found)} registers named {prefix}*")
    return found[0]


def cone_value(net, values, cells, driver, depth=0):
    """Logic value of a net from the flight register outputs given."""
    if net in values:
        return values[net]
    if depth > 8 or net not in driver:
        raise ValueError(net)
    name, _ = driver[net]
    master, pins = cells[name]
    kind = re.match(r"([A-Z]+\d*)", master).group(1)
    inputs = [cone_value(pins[pin], values, cells, driver, depth + 1)
              for pin in sorted(pins) if pin not in OUTPUT_PINS]
    functions = {
        "INVx": lambda v: not v[0], "BUFx": lambda v: v[0],
        "AND2": all, "AND3": all, "AND4": all, "AND5": all,
        "OR2": any, "OR3": any, "OR4": any, "OR5": any,
        "NAND2": lambda v: not all(v), "NAND3": lambda v: not all(v),
        "NOR2": lambda v: not any(v), "NOR3": lambda v: not any(v),
    }
    key = kind if kind in functions else master[:4]
    if key not in functions:
        raise ValueError(master)
    return functions[key](inputs)


def idle_net(cells, loads, driver, port):
    """The net that is high exactly when the port's flight count is zero, or
    two nets whose AND is, where synthesis left no such net."""
    outputs = [cells[register(cells, port, f"flight[{bit}]")][1]["QN"] for bit in range(5)]
    candidates, frontier = set(outputs), set(outputs)
    for _ in range(7):
        reached = set()
        for net in frontier:
            for name, _ in loads.get(net, []):
                master, pins = cells[name]
                if not master.startswith(("SDF", "DFF", "ICG")):
                    reached.update(pins[pin] for pin in pins if pin in OUTPUT_PINS)
        candidates |= reached
        frontier = reached
    tables = {}
    for net in sorted(candidates):
        try:
            table = []
            for code in range(32):
                values = {outputs[bit]: not (code >> bit) & 1 for bit in range(5)}
                table.append(bool(cone_value(net, values, cells, driver)))
        except (ValueError, KeyError):
            continue
        tables[net] = tuple(table)
    target = tuple(code == 0 for code in range(32))
    single = [net for net, table in tables.items() if table == target]
    if single:
        return [min(single, key=lambda net: (-len(loads.get(net, [])), net))]
    pairs = [(first, second) for first in tables for second in tables if first < second
             and tuple(a and b for a, b in zip(tables[first], tables[second])) == target]
    if not pairs:
        fail(f"port {port}: no net or pair of nets found that reads flight == 0")
    return list(min(pairs, key=lambda pair: (-len(loads.get(pair[0], [])) - len(loads.get(pair[1], [])), pair)))


def reset_nets(cells, loads, driver):
    """Nets of the north band's core reset, active low, behind its inverter."""
    flop = [cell for cell in cells if cell.startswith("u_clk_ctrl.north_rst_n$")]
    if len(flop) != 1:
        fail(f"{len(flop)} north core reset registers")
    inverted = cells[flop[0]][1]["QN"]
    nets, pending = [], []
    for name, _ in loads.get(inverted, []):
        if cells[name][0].startswith("INV"):
            pending.append(cells[name][1]["Y"])
    while pending:
        net = pending.pop()
        nets.append(net)
        for name, _ in loads.get(net, []):
            if cells[name][0].startswith("BUF"):
                pending.append(cells[name][1]["Y"])
    if not nets:
        fail("the core reset has no active-low net")
    return nets


def clock_gated(net, cells, driver):
    while net in driver:
        name, _ = driver[net]
        master, pins = cells[name]
        if master.startswith("ICG"):
            return True
        if not re.match(r"(BUF|INV|HB)", master):
            return False
        net = pins["A"]
    return False


def tapped_nets(cells, loads, driver, centres, resets):
    taps = {}
    for port in PORTS:
        word = {bit: cells[register(cells, port, f"spine_dec_word[{bit}]")][1] for bit in (16, 17, 18)}
        valid = cells[register(cells, port, "spine_dec_valid")][1]
        ready = register(cells, port, "ready")
        # The accept term is the AND ahead of the valid register's hold
        # buffer: behind the buffer, the hold-off registers lost 30 ps of
        # setup slack, and the ready register's slack was the same either way.
        accept = through_buffers(valid["D"], cells, driver)
        accept_master = cells[driver[accept][0]][0]
        if not accept_master.startswith("AND"):
            fail(f"port {port}: the accept term {accept} is driven by {accept_master}, not an AND")
        ready_n = cells[ready][1]["QN"]
        ready_loads = [(name, pin) for name, pin in loads[ready_n]
                       if pin != "SI" and not scan_only(name, cells, loads)]
        if len(ready_loads) != 1 or not cells[ready_loads[0][0]][0].startswith("OR2"):
            fail(f"port {port}: the ready register drives {ready_loads}, not one OR2 beside the scan chain")
        registers = [cell for cell in cells if cell.startswith(f"g_spine[{port}].u_port.")
                     and cells[cell][0].startswith("SDF")]
        ungated = [cell for cell in registers if not clock_gated(cells[cell][1]["CLK"], cells, driver)]
        centre = tuple(sum(centres[cell][axis] for cell in ungated) / len(ungated) for axis in (0, 1))
        reset = min(resets, key=lambda net: distance(centres[driver[net][0]], centre))
        taps[port] = {
            "ACCEPT": accept,
            "SYM0": hold_chain_tap(word[16]["D"], cells, driver),
            "SYM1": hold_chain_tap(word[17]["D"], cells, driver),
            "LAST": hold_chain_tap(word[18]["D"], cells, driver),
            "LAST_SYM0_N": word[16]["QN"], "LAST_SYM1_N": word[17]["QN"], "LAST_N": word[18]["QN"],
            "RESET_N": reset,
            "idle": idle_net(cells, loads, driver, port),
            "READY_N": ready_n,
            "ready_load": ready_loads[0],
            "ungated": ungated,
            "centre": centre,
        }
        idle = taps[port].pop("idle")
        if len(idle) == 1:
            taps[port]["IDLE"] = idle[0]
        else:
            taps[port]["IDLE_A"], taps[port]["IDLE_B"] = idle
    return taps


# ----------------------------------------------------------------------------
# Gate table
# ----------------------------------------------------------------------------
def read_gates(path):
    gates = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        name, kind, output = words[:3]
        inputs = dict(word.split("=") for word in words[3:])
        if kind not in SPARE_CELLS:
            fail(f"gate {name}: unknown kind {kind}")
        gates.append((name, kind, output, inputs))
    return gates


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------
def hungarian(cost):
    """Least-cost assignment of every row to a distinct column (rows <= columns)."""
    rows, columns = len(cost), len(cost[0])
    big = float("inf")
    u, v = [0.0] * (rows + 1), [0.0] * (columns + 1)
    owner, way = [0] * (columns + 1), [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column0 = 0
        least = [big] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0, delta, column1 = owner[column0], big, 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column], way[column] = current, column0
                    if least[column] < delta:
                        delta, column1 = least[column], column
            for column in range(columns + 1):
                if used[column]:
                    u[owner[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if owner[column0] == 0:
                break
        while column0:
            column1 = way[column0]
            owner[column0] = owner[column1]
            column0 = column1
    result = [None] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("gates")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    cells, loads, driver = read_netlist(args.netlist)
    centres = read_placement(args.def_file, read_sizes(args.lefs))
    resets = reset_nets(cells, loads, driver)
    taps = tapped_nets(cells, loads, driver, centres, resets)
    gates = read_gates(args.gates)

    # Free spares by kind
    spares = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        match = re.match(r"spare_g(\d+)_([a-z]+)\d+$", name)
        if match and match.group(2) in SPARE_CELLS:
            if master != SPARE_CELLS[match.group(2)]:
                fail(f"{name} is a {master}")
            spares[match.group(2)].append(name)

    # Reference points of the tapped nets: their drivers, else their loads
    def net_point(net):
        if net in driver and driver[net][0] in centres:
            return centres[driver[net][0]]
        points = [centres[name] for name, _ in loads.get(net, []) if name in centres]
        return tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1))

    # Where no net reads flight == 0, a NAND and an inverter make one
    work = []
    for port in PORTS:
        port_gates = list(gates)
        if "IDLE" not in taps[port]:
            port_gates = [(name, kind, output, {pin: "idle" if net == "IDLE" else net for pin, net in inputs.items()})
                          for name, kind, output, inputs in gates]
            port_gates += [("pending", "nand", "pending", {"A": "IDLE_A", "B": "IDLE_B"}),
                           ("idle", "inv", "idle", {"A": "pending"})]
        for name, kind, output, inputs in port_gates:
            work.append({"port": port, "gate": name, "kind": kind, "output": output, "inputs": inputs,
                         "target": taps[port]["centre"]})
    outputs = {(item["port"], item["output"]): item for item in work}

    def connected_points(item):
        points = []
        nets = list(item["inputs"].values())
        for net in nets:
            if net == "CLOCK":
                continue
            if net.isupper():
                points.append(net_point(taps[item["port"]][net]))
            elif (item["port"], net) in outputs and "spare" in outputs[(item["port"], net)]:
                points.append(centres[outputs[(item["port"], net)]["spare"]])
        for other in work:
            if other["port"] == item["port"] and item["output"] in other["inputs"].values() and "spare" in other:
                points.append(centres[other["spare"]])
        if item["output"] == "ready_eff_n":
            points.append(centres[taps[item["port"]]["ready_load"][0]])
        return points

    # Rounds of assignment, each gate drawn to the centre of what it connects
    for round_index in range(ROUNDS):
        for kind in SPARE_CELLS:
            items = [item for item in work if item["kind"] == kind]
            if not items:
                continue
            if len(items) > len(spares[kind]):
                fail(f"{len(items)} {kind} gates and {len(spares[kind])} spares")
            cost = [[distance(item["target"], centres[spare]) for spare in spares[kind]] for item in items]
            for item, column in zip(items, hungarian(cost)):
                item["spare"] = spares[kind][column]
        for item in work:
            points = connected_points(item)
            if points:
                item["target"] = tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1))

    # Register clock, scan enable and chain place
    cut = set()
    for item in work:
        if item["kind"] != "flop":
            continue
        port = taps[item["port"]]
        place = centres[item["spare"]]
        leaves = collections.defaultdict(list)
        for cell in port["ungated"]:
            leaves[cells[cell][1]["CLK"]].append(cell)
        leaf = min(leaves, key=lambda net: min(distance(place, centres[cell]) for cell in leaves[net]))
        pairs = []
        for after in leaves[leaf]:
            pins = cells[after][1]
            source = pins.get("SI")
            if source in driver and driver[source][1] == "QN":
                before = driver[source][0]
                if cells[before][1].get("CLK") == leaf and source not in cut:
                    pairs.append((distance(place, centres[before]) + distance(place, centres[after]), before, after))
        if not pairs:
            fail(f"{item['spare']}: no chain neighbours on leaf {leaf}")
        _, before, after = min(pairs)
        cut.add(cells[before][1]["QN"])
        item["clock"] = leaf
        item["scan_enable"] = cells[after][1]["SE"]
        item["scan_in"] = cells[before][1]["QN"]
        item["chain_next"] = after

    # Edits and table
    def net_name(item, signal):
        if signal == "CLOCK":
            return item["clock"]
        if signal.isupper():
            return taps[item["port"]][signal]
        return f"holdoff{item['port']}_{signal}"

    with open(args.edits, "w") as edits, open(args.table, "w") as table:
        edits.write("# Generated by r14/assign.py from the 1.3 top's final netlist and DEF\n")
        table.write("# Generated by r14/assign.py from the 1.3 top's final netlist and DEF\n")
        table.write(f"{'port':<5} {'gate':<16} {'spare':<18} {'cell':<20} {'um':>5}  nets\n")
        for port in PORTS:
            tap = taps[port]
            tapped = " ".join(f"{key}={tap[key]}" for key in
                              ("ACCEPT", "SYM0", "SYM1", "LAST", "LAST_SYM0_N", "LAST_SYM1_N", "LAST_N",
                               "RESET_N", "IDLE", "IDLE_A", "IDLE_B", "READY_N") if key in tap)
            table.write(f"# port {port} taps {tapped}\n")
        for item in work:
            name = item["spare"]
            pins = dict(item["inputs"])
            output_pin = "QN" if item["kind"] == "flop" else "Y"
            connections = {pin: net_name(item, signal) for pin, signal in pins.items()}
            if item["kind"] == "flop":
                connections["SE"] = item["scan_enable"]
                connections["SI"] = item["scan_in"]
            out_net = net_name(item, item["output"])
            edits.write(f"create {out_net}\n")
            for pin, net in sorted(connections.items()):
                edits.write(f"connect {name} {pin} {net}\n")
            edits.write(f"connect {name} {output_pin} {out_net}\n")
            if item["kind"] == "flop":
                edits.write(f"move {item['chain_next']} SI {out_net}\n")
            if item["output"] == "ready_eff_n":
                load, pin = taps[item["port"]]["ready_load"]
                edits.write(f"move {load} {pin} {out_net}\n")
            points = connected_points(item)
            reach = max(distance(centres[name], point) for point in points) if points else 0.0
            nets = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
            table.write(f"{item['port']:<5} {item['gate']:<16} {name:<18} {cells[name][0]:<20} {reach:5.1f}"
                        f"  {nets} {output_pin}={out_net}\n")
    used = collections.Counter(item["kind"] for item in work)
    print("assign: " + ", ".join(f"{kind} {used[kind]}" for kind in SPARE_CELLS) + f", {len(work)} spares used")
    worst = max(work, key=lambda item: max([distance(centres[item['spare']], point)
                                             for point in connected_points(item)] or [0.0]))
    print(f"assign: longest connection {max(distance(centres[worst['spare']], p) for p in connected_points(worst)):.1f} um"
          f" ({worst['spare']}, port {worst['port']} {worst['gate']})")


if __name__ == "__main__":
    main()
