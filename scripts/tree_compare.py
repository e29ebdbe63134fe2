#!/usr/bin/env python3
# ============================================================================
# tree_compare.py: two tables of scripts/tree_arrivals.tcl, level by level
# ============================================================================
# For each level of the cclk tree (the word after cclk_root_ or cclk_ in a
# cell's name: port, root, trunk, level4, repeat, level3 and so on) prints
# the count and the mean, least and largest change of the input arrival
# from the first table to the second, then every repeat and level-3 cell.
#
#   python3 scripts/tree_compare.py FIRST.csv SECOND.csv
#
# Exits 1 when a table cannot be read or the two share no cell.

import collections
import csv
import re
import sys


def read(path):
    with open(path, newline="") as handle:
        return {row["inst"]: row for row in csv.DictReader(handle)}


def level(name):
    match = re.match(r"cclk_(?:root_)?([a-z]+\d*)", name)
    return match.group(1) if match else name


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tree_compare.py FIRST.csv SECOND.csv")
    try:
        first, second = read(sys.argv[1]), read(sys.argv[2])
    except (OSError, KeyError, csv.Error) as error:
        print(f"TREE COMPARE FAIL: {error}")
        sys.exit(1)
    common = [name for name in first if name in second]
    if not common:
        print("TREE COMPARE FAIL: the tables share no tree cell")
        sys.exit(1)
    levels = collections.defaultdict(list)
    for name in common:
        change = float(second[name]["arrival_a_ps"]) - float(first[name]["arrival_a_ps"])
        levels[level(name)].append(change)
    print(f"{'level':10s} {'cells':>5s} {'mean':>7s} {'least':>7s} {'largest':>7s}  (input arrival, second minus first, ps)")
    for key in sorted(levels):
        changes = levels[key]
        print(f"{key:10s} {len(changes):5d} {sum(changes) / len(changes):7.1f} {min(changes):7.1f} {max(changes):7.1f}")
    print()
    for name in common:
        if level(name) in ("port", "root", "trunk", "level4", "repeat", "level3"):
            a, b = first[name], second[name]
            print(f"{name:22s} at ({a['x_um']}, {a['y_um']}) input {a['arrival_a_ps']} -> {b['arrival_a_ps']}"
                  f" ps, output {a['arrival_y_ps']} -> {b['arrival_y_ps']} ps, fanout {a['fanout']}")


if __name__ == "__main__":
    main()
