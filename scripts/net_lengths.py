#!/usr/bin/env python3
# ============================================================================
# net_lengths.py: routed wire length of named nets, by layer, from a DEF
# ============================================================================
# Reads the NETS section of a routed DEF and prints, for each net named, its
# routed length on each layer in um (segment ends from point to point; vias
# and patches add none). With --sinks and the table that
# scripts/clock_sinks.tcl writes (SINKS_CSV), the nets named are the clock
# tree's, found by their driver cell, and each line also gives the
# rectilinear spanning tree of the driver's and its children's cell centres,
# the shortest a net of those pins could be routed without a Steiner point.
#   $PYTHON_EXE scripts/net_lengths.py build/flow17e/6_final.def NET...
#   $PYTHON_EXE scripts/net_lengths.py build/flow17e/6_final.def \
#     --sinks sinks.csv CELL...
# A net named that the DEF does not hold is an error.
import argparse
import collections
import csv
import re
import sys


def routed(def_path, names):
    found = {}
    current = None
    text = []
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in names else None
                text = []
            if current:
                text.append(line)
                if stripped.endswith(";"):
                    found[current] = "".join(text)
                    current = None
    lengths = {}
    for name, body in found.items():
        per_layer = collections.Counter()
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
            layer = re.match(r"\s*(\S+)", segment).group(1)
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    per_layer[layer] += abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
        lengths[name] = per_layer
    return lengths


def spanning_tree(points):
    if len(points) < 2:
        return 0.0
    inside = [False] * len(points)
    distance = [float("inf")] * len(points)
    distance[0] = 0.0
    total = 0.0
    for _ in points:
        index = min((i for i in range(len(points)) if not inside[i]), key=lambda i: distance[i])
        inside[index] = True
        total += distance[index]
        for other in range(len(points)):
            if not inside[other]:
                step = abs(points[index][0] - points[other][0]) + abs(points[index][1] - points[other][1])
                distance[other] = min(distance[other], step)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("names", nargs="+")
    parser.add_argument("--sinks", help="clock_sinks.tcl table; names are then driver cells")
    parser.add_argument("--units", type=float, default=None, help="DEF units per um (read from the DEF)")
    args = parser.parse_args()
    units = args.units
    if units is None:
        with open(args.def_path) as handle:
            for line in handle:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                    break
    if not units:
        sys.exit("net_lengths: no UNITS DISTANCE MICRONS in " + args.def_path)
    nets = {name: name for name in args.names}
    span = {}
    if args.sinks:
        rows = list(csv.DictReader(open(args.sinks)))
        cells = {row["name"]: row for row in rows if row["kind"] == "cell"}
        children = collections.defaultdict(list)
        for row in rows:
            if row["parent"]:
                children[row["parent"]].append((float(row["x"]), float(row["y"])))
        nets = {}
        for name in args.names:
            if name not in cells:
                sys.exit("net_lengths: no tree cell " + name + " in " + args.sinks)
            cell = cells[name]
            nets[cell["net"]] = name
            span[cell["net"]] = spanning_tree([(float(cell["x"]), float(cell["y"]))] + children[name])
    lengths = routed(args.def_path, set(nets))
    missing = [net for net in nets if net not in lengths]
    if missing:
        sys.exit("net_lengths: not in the DEF: " + " ".join(missing))
    for net, driver in nets.items():
        per_layer = lengths[net]
        total = sum(per_layer.values()) / units
        layers = " ".join("%s %.1f" % (layer, per_layer[layer] / units) for layer in sorted(per_layer))
        line = "%s routed %.1f um (%s)" % (net, total, layers)
        if net in span:
            line += "  driver %s, spanning tree %.1f um, ratio %.2f" % (driver, span[net], total / span[net] if span[net] else 0.0)
        print(line)


if __name__ == "__main__":
    main()
