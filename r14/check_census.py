#!/usr/bin/env python3
# ============================================================================
# check_census.py  --  spare census of the 1.4 top against 1.3
# ============================================================================
"""Usage: check_census.py DUMP_1V4 DUMP_1V3 TABLE

Both dumps come from scripts/spare_census.tcl, TABLE from r14/assign.py.
Every spare must stand at its 1.3 place as the same cell and stay
dont_touch. The spares in the table carry the nets it gives, and every
other spare keeps each input on its group's tie cell and each output open.
"""

import importlib.util
import os
import re
import sys
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("check_spares", os.path.join(HERE, "..", "scripts", "check_spares.py"))
check_spares = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_spares)

ROW = re.compile(r"^(\d+)\s+(\S+)\s+(spare_\S+)\s+(\S+)\s+([0-9.]+)\s+(.*)$")


def read_table(path):
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("port ") or not line.strip():
                continue
            match = ROW.match(line.strip())
            if not match:
                raise SystemExit(f"FAIL: {path}:{number}: line not understood: {line.strip()}")
            port, gate, spare, master, _, nets = match.groups()
            used[spare] = (int(port), gate, master, dict(word.split("=", 1) for word in nets.split()))
    if not used:
        raise SystemExit(f"FAIL: {path} lists no spares")
    return used


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    now = check_spares.read_dump(sys.argv[1])
    start = check_spares.read_dump(sys.argv[2])
    used = read_table(sys.argv[3])
    failures = []

    def expect(condition, text):
        print(("pass: " if condition else "FAIL: ") + text)
        if not condition:
            failures.append(text)

    prefix = now["prefix"]
    spares_now = {name: cell for name, cell in now["cells"].items() if name.startswith(prefix)}
    spares_start = {name: cell for name, cell in start["cells"].items() if name.startswith(prefix)}
    expect(bool(spares_start), f"{len(spares_start)} spare cells in the 1.3 layout")

    # Places and cells
    missing = sorted(set(spares_start) - set(spares_now))
    added = sorted(set(spares_now) - set(spares_start))
    moved = sorted(name for name in set(spares_now) & set(spares_start)
                   if spares_now[name][0] != spares_start[name][0]
                   or abs(spares_now[name][2] - spares_start[name][2]) > 0.0005
                   or abs(spares_now[name][3] - spares_start[name][3]) > 0.0005)
    expect(not missing and not added, f"the same {len(spares_start)} spares as in 1.3 "
           f"({len(missing)} missing: {missing[:3]}, {len(added)} added: {added[:3]})")
    expect(not moved, f"every spare at its 1.3 place as its 1.3 cell ({len(moved)} not: {moved[:3]})")
    touchable = sorted(name for name, cell in spares_now.items() if not cell[4])
    expect(not touchable, f"every spare cell dont_touch ({len(touchable)} not: {touchable[:3]})")

    # Spares in use carry the table's nets
    unknown = sorted(name for name in used if name not in spares_now)
    expect(not unknown, f"every spare of the edits table in the layout ({len(unknown)} not: {unknown[:3]})")
    wrong = []
    for name, (port, gate, master, nets) in sorted(used.items()):
        if name not in spares_now:
            continue
        if spares_now[name][0] != master:
            wrong.append(f"{name} is {spares_now[name][0]}, not {master}")
        pins = {pin: net for pin, _, net, _ in now["pins"].get(name, [])}
        for pin, net in nets.items():
            if pins.get(pin) != net:
                wrong.append(f"{name}/{pin} on {pins.get(pin)}, not {net}")
    expect(not wrong, f"every one of {len(used)} spares in use on the nets of the edits table "
           f"({len(wrong)} not: {wrong[:3]})")

    # The rest still tied
    untied, driven = [], []
    for name in sorted(spares_now):
        if name in used:
            continue
        match = check_spares.SPARE_NAME.match(name)
        if not match:
            untied.append(name)
            continue
        tie = f"{match.group('group')}_tie"
        tie_net = next((net for _, direction, net, _ in now["pins"].get(tie, []) if direction == "OUTPUT"), None)
        for pin, direction, net, loads in now["pins"].get(name, []):
            if match.group("kind") == "tie":
                continue
            if direction == "INPUT" and (tie_net is None or net != tie_net):
                untied.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and net != "-" and [load for load in loads if load != f"{name}/{pin}"]:
                driven.append(f"{name}/{pin}")
    expect(not untied, f"every input of the {len(spares_now) - len(used)} spares not in use on its group's tie "
           f"({len(untied)} not: {untied[:3]})")
    expect(not driven, f"every output of the spares not in use open ({len(driven)} drive a load: {driven[:3]})")

    # Figures
    kinds = {}
    for name in spares_now:
        match = check_spares.SPARE_NAME.match(name)
        if match:
            kinds[name] = match.group("kind")
    flop_kind = next((kind for kind, (master, _) in now["kinds"].items() if master.startswith("SDF")), "flop")
    by_kind = Counter(kinds.get(name, "?") for name in used)
    by_port = Counter(port for port, _, _, _ in used.values())
    flops_total = sum(1 for kind in kinds.values() if kind == flop_kind)
    flops_used = by_kind.get(flop_kind, 0)
    print()
    print(f"spare cells {len(spares_now)}")
    print(f"spare cells used {len(used)}")
    print(f"spare flops {flops_total - flops_used}")
    print(f"spare flops used {flops_used}")
    for kind in now["kinds"]:
        if kind != "tie":
            print(f"used {kind:<5} {by_kind.get(kind, 0):3d} of {sum(1 for k in kinds.values() if k == kind)}")
    for port in sorted(by_port):
        print(f"used port {port} {by_port[port]}")
    if failures:
        print(f"census 1.4: {len(failures)} checks failed")
        return 1
    print("census 1.4: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
