#!/usr/bin/env python3
# ============================================================================
# check_spares.py  --  spare census and reach of a final layout
# ============================================================================
"""Usage: check_spares.py LEVEL DUMP TRIAL_COUNT
       check_spares.py --flops CENSUS_CHAN CENSUS_TOP
       check_spares.py --critical-group DUMP

The first form judges the dump of scripts/spare_census.tcl and prints the
census. The second prints the spare flops of the flat design: the top's and
four copies of the partition's, read from the two census reports. The third
names the group whose loss would leave the largest reach.
"""

import re
import sys
from collections import Counter, defaultdict

PORT = re.compile(r"^g_spine\\\[(\d+)\\\]\.u_port\.")
SPARE_NAME = re.compile(r"^(?P<group>\w+?g\d+)_(?P<kind>[a-z]+)(?P<index>\d*)$")
COMBOS = ((1, 1), (1, -1), (-1, 1), (-1, -1))
PARTITIONS = 4


def flops_of(report):
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["spare", "flops"] and len(words) == 3 and words[2].isdigit():
                return int(words[2])
    raise SystemExit(f"FAIL: {report} has no 'spare flops' line")


def read_trial(path, kinds):
    """Cells of each spare kind that the hold-off trial needs at one port."""
    master_kind = {master: kind for kind, (master, _) in kinds.items()}
    needed = Counter()
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("# Spares by kind"):
                section = True
            elif section and len(words) == 2 and words[1].isdigit() and words[0] != "spares":
                if words[0] not in master_kind:
                    raise SystemExit(f"FAIL: {path}: {words[0]} is not a spare kind")
                if int(words[1]):
                    needed[master_kind[words[0]]] = int(words[1])
    if not needed:
        raise SystemExit(f"FAIL: {path} holds no spares by kind")
    return needed


def read_dump(path):
    dump = {"kinds": {}, "cells": {}, "pins": defaultdict(list), "registers": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "level" and len(words) == 2:
                dump["level"] = words[1]
            elif key == "kind" and len(words) == 4:
                dump["kinds"][words[1]] = (words[2], int(words[3]))
            elif key in ("prefix",) and len(words) == 2:
                dump[key] = words[1]
            elif key in ("reach", "port_bound") and len(words) == 2:
                dump[key] = float(words[1])
            elif key == "cell" and len(words) == 9:
                name, master, kind = words[1:4]
                x0, y0, x1, y1 = map(float, words[4:8])
                dump["cells"][name] = (master, kind, (x0 + x1) / 2, (y0 + y1) / 2, words[8] == "1")
            elif key == "pin" and len(words) in (5, 6):
                loads = words[5].split(",") if len(words) == 6 else []
                dump["pins"][words[1]].append((words[2], words[3], words[4], loads))
            elif key == "register" and len(words) == 3:
                dump["registers"][words[1]] = words[2]
            elif key == "census:":
                continue
            else:
                raise SystemExit(f"FAIL: {path}:{number}: line not understood: {line.strip()}")
    for field in ("level", "prefix", "reach", "port_bound"):
        if field not in dump:
            raise SystemExit(f"FAIL: {path} has no {field} line")
    return dump


def spare_groups(dump):
    """Spare cells by group, with kind, cell and centre."""
    groups = defaultdict(dict)
    bad_names = []
    kinds = dump["kinds"]
    for name, (master, _, x, y, _) in dump["cells"].items():
        if not name.startswith(dump["prefix"]):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group("kind") not in kinds or master != kinds[match.group("kind")][0]:
            bad_names.append(name)
            continue
        groups[match.group("group")][name] = (match.group("kind"), master, x, y)
    return groups, bad_names


def reach(dump, groups):
    """Largest distance from a logic cell to its nearest whole group.

    The distance to a whole group is that to its farthest cell, from cell
    centre to cell centre.
    """
    extremes = {}
    for group, members in groups.items():
        extremes[group] = [min(a * x + b * y for _, _, x, y in members.values()) for a, b in COMBOS]
    worst, worst_cell, worst_group = 0.0, None, None
    logic = 0
    for name, (master, kind, x, y, _) in dump["cells"].items():
        if kind != "logic" or name.startswith(dump["prefix"]):
            continue
        logic += 1
        best, best_group = None, None
        for group, lows in extremes.items():
            far = max(a * x + b * y - low for (a, b), low in zip(COMBOS, lows))
            if best is None or far < best:
                best, best_group = far, group
        if best is not None and best > worst:
            worst, worst_cell, worst_group = best, name, best_group
    return worst, worst_cell, worst_group, logic


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--flops":
        print(flops_of(sys.argv[3]) + PARTITIONS * flops_of(sys.argv[2]))
        return 0
    if len(sys.argv) == 3 and sys.argv[1] == "--critical-group":
        # The group whose loss leaves the largest reach
        dump = read_dump(sys.argv[2])
        groups, _ = spare_groups(dump)
        losses = sorted((reach(dump, {g: m for g, m in groups.items() if g != drop})[0], drop) for drop in groups)
        print(losses[-1][1])
        return 0
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    level, dump_path, trial_path = sys.argv[1:]
    dump = read_dump(dump_path)
    needed = read_trial(trial_path, dump["kinds"])
    failures = []

    def expect(condition, message):
        print(("pass: " if condition else "FAIL: ") + message)
        if not condition:
            failures.append(message)

    expect(dump["level"] == level, f"dump of level {dump['level']}")
    prefix = dump["prefix"]
    kinds = dump["kinds"]

    # ------------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------------
    groups, bad_names = spare_groups(dump)
    expect(not bad_names, f"every spare named {prefix}gNN_KIND with its kind's cell ({len(bad_names)} not: {bad_names[:3]})")
    expect(len(groups) > 0, f"{len(groups)} spare groups")

    incomplete = []
    for group, members in sorted(groups.items()):
        counts = Counter(kind for kind, *_ in members.values())
        if any(counts[kind] != count for kind, (_, count) in kinds.items()):
            incomplete.append(group)
    expect(not incomplete, f"every group holds {sum(c for _, c in kinds.values())} cells of the set kinds "
           f"({len(incomplete)} do not: {incomplete[:3]})")

    # Ties, open outputs and dont_touch
    untied, driven, touchable, shared = [], [], [], []
    for group, members in groups.items():
        tie = f"{group}_tie"
        tie_net = None
        for pin, direction, net, loads in dump["pins"].get(tie, []):
            if direction == "OUTPUT":
                tie_net = net
        inputs = set()
        for name, (kind, *_rest) in members.items():
            if not dump["cells"][name][4]:
                touchable.append(name)
            for pin, direction, net, loads in dump["pins"].get(name, []):
                if kind == "tie":
                    continue
                if direction == "INPUT":
                    inputs.add(f"{name}/{pin}")
                    if tie_net is None or net != tie_net:
                        untied.append(f"{name}/{pin}")
                elif direction == "OUTPUT" and net != "-" and [load for load in loads if load != f"{name}/{pin}"]:
                    driven.append(f"{name}/{pin}")
        for pin, direction, net, loads in dump["pins"].get(tie, []):
            if direction == "OUTPUT" and set(loads) - {f"{tie}/{pin}"} != inputs:
                shared.append(tie)
    expect(not untied, f"every spare input, clock, scan enable and scan input on its group's tie cell "
           f"({len(untied)} not: {untied[:3]})")
    expect(not shared, f"every tie cell drives its own group's inputs alone ({len(shared)} do not: {shared[:3]})")
    expect(not driven, f"every spare output open ({len(driven)} drive a load: {driven[:3]})")
    expect(not touchable, f"every spare cell dont_touch ({len(touchable)} not: {touchable[:3]})")

    census = Counter(kind for members in groups.values() for kind, *_ in members.values())
    spare_flops = census.get("flop", 0)

    # ------------------------------------------------------------------------
    # Reach
    # ------------------------------------------------------------------------
    # Distance from a cell to a whole group: to the farthest cell of the
    # group, from cell centre to cell centre.
    worst, worst_cell, worst_group, logic = reach(dump, groups)
    expect(logic > 0 and groups and worst <= dump["reach"],
           f"every one of {logic} logic cells within {dump['reach']:.0f} um of a whole group "
           f"(largest {worst:.1f} um, {worst_cell} to {worst_group})")

    # ------------------------------------------------------------------------
    # Decision ports
    # ------------------------------------------------------------------------
    port_rows = []
    flop_rows = []
    if level == "yice_top":
        ports = defaultdict(list)
        sinks = []
        for name, leaf in dump["registers"].items():
            if leaf != "ungated":
                continue
            _, _, x, y, _ = dump["cells"][name]
            sinks.append((x, y))
            match = PORT.match(name)
            if match:
                ports[int(match.group(1))].append((x, y))
        expect(sorted(ports) == [0, 1, 2, 3], f"ungated-leaf registers found at ports {sorted(ports)}")
        bound = dump["port_bound"]
        port_flops = set()
        for port in sorted(ports):
            near = Counter()
            for members in groups.values():
                for name, (kind, _, x, y) in members.items():
                    if kind == "tie":
                        continue
                    if min(distance((x, y), sink) for sink in ports[port]) <= bound:
                        near[kind] += 1
                        if kind == "flop":
                            port_flops.add(name)
            short = [kind for kind, count in needed.items() if near[kind] < 2 * count]
            port_rows.append((port, len(ports[port]), near))
            expect(not short, f"port {port}: within {bound:.0f} um of its {len(ports[port])} ungated-leaf registers, "
                   f"twice the trial's cells of each kind ({', '.join(f'{k} {near[k]}/{2 * needed[k]}' for k in needed)})")
        for name in sorted(port_flops):
            _, _, x, y, _ = dump["cells"][name]
            nearest = min(distance((x, y), sink) for sink in sinks)
            flop_rows.append((name, nearest))
        farthest = max((row[1] for row in flop_rows), default=None)
        expect(farthest is not None and farthest <= bound,
               f"every one of {len(flop_rows)} port spare flops within {bound:.0f} um of an ungated-leaf sink "
               f"(farthest {farthest if farthest is None else round(farthest, 1)} um)")

    # ------------------------------------------------------------------------
    # Census
    # ------------------------------------------------------------------------
    print()
    print(f"spare groups {len(groups)}")
    print(f"spare cells {sum(census.values())}")
    print(f"spare flops {spare_flops}")
    for kind, (master, count) in kinds.items():
        print(f"spare {kind:5s} {master:24s} {census.get(kind, 0):5d}")
    print(f"reach {worst:.1f} um, {worst_cell} to {worst_group}")
    for port, registers, near in port_rows:
        print(f"port {port} ungated-leaf registers {registers}, spares within bound: "
              + " ".join(f"{kind} {near.get(kind, 0)}" for kind in kinds if kind != "tie"))
    for name, nearest in flop_rows:
        print(f"port flop {name} nearest ungated-leaf sink {nearest:.1f} um")
    print()
    print(f"census {level}: {'FAIL' if failures else 'pass'}, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
