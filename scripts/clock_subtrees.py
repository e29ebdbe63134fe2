#!/usr/bin/env python3
# ============================================================================
# clock_subtrees.py: register arrivals below each tree cell of one level
# ============================================================================
# Reads the table that scripts/clock_sinks.tcl writes (SINKS_CSV) and, for
# each tree cell whose name matches the pattern given, prints the number of
# register clock pins below it (RAM clock pins left out) with their
# earliest, median and latest arrival, and the cell's own output arrival.
# With --against and a second table of the same tree (another database, or
# placement estimates), it adds the cell's output arrival there and the
# difference.
#   $PYTHON_EXE scripts/clock_subtrees.py sinks_6_final.csv 'cclk_root_level3_*' \
#     --against sinks_5_cts.csv
# A table without the cells named, or a cell missing from the second
# table, is an error.
import argparse
import csv
import fnmatch
import sys


def load(path):
    rows = list(csv.DictReader(open(path)))
    if not rows or "arrival" not in rows[0]:
        sys.exit("clock_subtrees: %s is not a clock_sinks.tcl table" % path)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("pattern")
    parser.add_argument("--against")
    args = parser.parse_args()
    rows = load(args.table)
    cells = {row["name"]: row for row in rows if row["kind"] == "cell"}
    other = {}
    if args.against:
        other = {row["name"]: row for row in load(args.against) if row["kind"] == "cell"}
    chosen = sorted(name for name in cells if fnmatch.fnmatchcase(name, args.pattern))
    if not chosen:
        sys.exit("clock_subtrees: no tree cell matches %s" % args.pattern)
    below = {name: [] for name in chosen}
    for row in rows:
        if row["kind"] == "cell" or row["group"] == "RAM clock pins":
            continue
        parent = row["parent"]
        while parent and parent not in below:
            parent = cells[parent]["parent"] if parent in cells else ""
        if parent:
            below[parent].append(float(row["arrival"]))
    header = "%-28s %16s %6s %8s %8s %8s %8s" % ("cell", "place (um)", "regs", "first", "median", "last", "output")
    if args.against:
        header += " %8s %7s" % ("other", "diff")
    print(header)
    for name in chosen:
        cell = cells[name]
        values = sorted(below[name])
        line = "%-28s %7.1f %8.1f %6d" % (name, float(cell["x"]), float(cell["y"]), len(values))
        if values:
            line += " %8.1f %8.1f %8.1f" % (values[0], values[len(values) // 2], values[-1])
        else:
            line += " %8s %8s %8s" % ("-", "-", "-")
        line += " %8.1f" % float(cell["arrival"])
        if args.against:
            if name not in other:
                sys.exit("clock_subtrees: %s is not in %s" % (name, args.against))
            theirs = float(other[name]["arrival"])
            line += " %8.1f %+7.1f" % (theirs, float(cell["arrival"]) - theirs)
        print(line)


if __name__ == "__main__":
    main()
