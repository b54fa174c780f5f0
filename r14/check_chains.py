#!/usr/bin/env python3
# ============================================================================
# check_chains.py  --  1.4 scan chains against those of 1.3
# ============================================================================
"""Usage: check_chains.py CHAINS_1V3 CHAINS_1V4 CENSUS_1V4

Each chain must keep its 1.3 length or grow, and the chains together must
grow by exactly the spare flops in use that the census counts.
"""

import sys


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3 or words[0] != "chain" or not words[1].isdigit() or not words[2].isdigit():
                raise SystemExit(f"FAIL: {path}: line not understood: {line.strip()}")
            chains[int(words[1])] = int(words[2])
    if not chains:
        raise SystemExit(f"FAIL: {path} lists no chains")
    return chains


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    before, after = read_chains(sys.argv[1]), read_chains(sys.argv[2])
    used = None
    with open(sys.argv[3]) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["spare", "flops", "used"] and len(words) == 4 and words[3].isdigit():
                used = int(words[3])
    if used is None:
        raise SystemExit(f"FAIL: {sys.argv[3]} has no 'spare flops used' line")
    status = 0
    if sorted(before) != sorted(after):
        print(f"FAIL: chains {sorted(before)} in 1.3 and {sorted(after)} in 1.4")
        return 1
    for chain in sorted(before):
        grown = after[chain] - before[chain]
        mark = "ok  " if grown >= 0 else "FAIL"
        status |= grown < 0
        print(f"{mark}  chain {chain:2d}: {before[chain]:5d} in 1.3, {after[chain]:5d} in 1.4 ({grown:+d})")
    total = sum(after.values()) - sum(before.values())
    if total == used:
        print(f"pass: the chains grow by {total} flip-flops, the {used} spare flops in use")
    else:
        print(f"FAIL: the chains grow by {total} flip-flops, the census has {used} spare flops in use")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
