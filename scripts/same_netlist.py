#!/usr/bin/env python3
# ============================================================================
# same_netlist.py  --  two structural netlists hold the same connections
# ============================================================================
"""Usage: same_netlist.py FIRST.v SECOND.v

Declarations and pin connections may come in any order; every module's
ports, wires and instances, each with its master and its pin-to-net pairs,
must be the same."""

import re
import sys

STATEMENT_END = re.compile(r";")
HEAD = re.compile(r"^\s*(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
KEYWORDS = ("input", "output", "inout", "wire", "assign")


def pins(text, where):
    found = set()
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            break
        open_at = text.find("(", start)
        name = text[start + 1:open_at].strip()
        depth = 0
        for index in range(open_at, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise SystemExit(f"FAIL: unbalanced pin list in {where}")
        found.add((name, "".join(text[open_at + 1:index].split())))
        position = index + 1
    return found


def read(path):
    modules = {}
    text = open(path).read()
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        statements = body.split(";")
        name = statements[0].split("(")[0].split()[0]
        module = modules.setdefault(name, {"declarations": set(), "instances": {}})
        for statement in statements[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            if statement.split()[0] in KEYWORDS:
                module["declarations"].add(statement)
                continue
            match = HEAD.match(statement)
            if not match:
                raise SystemExit(f"FAIL: {path}: unread statement in {name}: {statement[:80]}")
            master, instance, connections = match.groups()
            module["instances"][instance] = (master, frozenset(pins(connections, instance)))
    return modules


def main():
    first, second = (read(path) for path in sys.argv[1:3])
    differences = []
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            differences.append(f"module {name} in one netlist only")
            continue
        one, two = first[name], second[name]
        for item in sorted(one["declarations"] ^ two["declarations"]):
            differences.append(f"{name}: declaration '{item}' in one netlist only")
        for instance in sorted(set(one["instances"]) | set(two["instances"])):
            if one["instances"].get(instance) != two["instances"].get(instance):
                differences.append(f"{name}: instance {instance} differs")
    if not first:
        differences.append("no module read")
    for line in differences[:20]:
        print(f"FAIL: {line}")
    if differences:
        print(f"FAIL: {len(differences)} differences between {sys.argv[1]} and {sys.argv[2]}")
        return 1
    cells = sum(len(module["instances"]) for module in first.values())
    print(f"pass: {sys.argv[1]} and {sys.argv[2]} hold the same {cells} instances and connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
