#!/usr/bin/env python3
"""Split a static IR drop by layer and via along its main current path, from the worst node back to a supply point."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

UNITS = {"V": 1e3, "mV": 1.0, "uV": 1e-3}
SIZE = 1.0


def fail(message):
    print(f"ir_path: {message}", file=sys.stderr)
    sys.exit(1)


def read_drops(folder, net, layers):
    """Worst node drop (mV) of each bin, by layer, from ir_layers.tcl's heat map dumps."""
    drops, size = {}, None
    for layer in layers:
        path = Path(folder) / f"{net}.{layer}.csv"
        if not path.is_file():
            fail(f"missing {path}")
        with open(path) as file:
            header = file.readline()
            unit = re.search(r"value \((\w+)\)", header)
            if not unit or unit[1] not in UNITS:
                fail(f"{path}: unknown header {header.strip()!r}")
            scale = UNITS[unit[1]]
            bins = {}
            for number, line in enumerate(file, 2):
                fields = line.strip().split(",")
                try:
                    x0, y0, x1, _, value = (float(field) for field in fields)
                except ValueError:
                    fail(f"{path}:{number}: cannot parse {line.strip()!r}")
                size = size or x1 - x0
                if abs(x1 - x0 - size) > 1e-6:
                    fail(f"{path}:{number}: bin of {x1 - x0} um, not {size}")
                bins[(round(x0 / size), round(y0 / size))] = value * scale
        drops[layer] = bins
    return drops, size


def read_grid(path, layers):
    """Resistors of the sign-off current file between nodes on the given layers: {node: [(node, amps)]}."""
    grid = {}
    with open(path) as file:
        rows = csv.reader(file)
        if next(rows, None) is None:
            fail(f"{path} is empty")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                fail(f"{path}:{number}: expected 7 fields, got {row}")
            if row[0] not in layers or row[3] not in layers:
                continue
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                amps = float(row[6])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {row}")
            grid.setdefault(first, []).append((second, amps))
            grid.setdefault(second, []).append((first, amps))
    if not grid:
        fail(f"{path} has no resistor on {', '.join(layers)}")
    return grid


def drop_at(drops, node):
    layer, x, y = node
    value = drops[layer].get((math.floor(x / SIZE + 1e-6), math.floor(y / SIZE + 1e-6)))
    if value is None:
        fail(f"no drop for {layer} at ({x}, {y})")
    return value


def step_name(first, second):
    if first[0] == second[0]:
        return first[0]
    return f"V{min(int(first[0][1:]), int(second[0][1:]))}"


def main():
    global SIZE
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drops", required=True, help="folder of ir_layers.tcl's dumps")
    parser.add_argument("--currents", required=True, help="NET.current.csv of the same net")
    parser.add_argument("--net", required=True)
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7 M8 M9")
    parser.add_argument("--start-layer", required=True, help="layer of the worst node")
    parser.add_argument("--at", nargs=2, type=float, required=True, metavar=("X", "Y"), help="near the worst node, um")
    parser.add_argument("--radius", type=float, default=6.0)
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="outline for the worst drop by layer")
    parser.add_argument("--supply-mv", type=float, default=700.0)
    args = parser.parse_args()

    layers = args.layers.split()
    drops, SIZE = read_drops(args.drops, args.net, layers)
    grid = read_grid(args.currents, set(layers))

    # worst drop by layer, over the whole level and inside the outline
    print(f"Worst node drop by layer, {args.net} (mV)")
    print(f"{'layer':6} {'level':>8} {'outline':>8}")
    for layer in reversed(layers):
        level = max(drops[layer].values(), default=0.0)
        inside = [value for (x, y), value in drops[layer].items()
                  if args.box and args.box[0] <= x * SIZE < args.box[2] and args.box[1] <= y * SIZE < args.box[3]]
        print(f"{layer:6} {level:8.3f} " + (f"{max(inside, default=0.0):8.3f}" if args.box else f"{'-':>8}"))

    # start at the worst node near the given point
    near = [node for node in grid if node[0] == args.start_layer
            and math.hypot(node[1] - args.at[0], node[2] - args.at[1]) <= args.radius]
    if not near:
        fail(f"no {args.start_layer} node within {args.radius} um of {args.at}")
    node = max(near, key=lambda other: (drop_at(drops, other), -math.hypot(other[1] - args.at[0], other[2] - args.at[1])))

    # nearest node of each layer to the worst node
    print()
    print(f"Node of each layer nearest the worst node at ({node[1]:.2f}, {node[2]:.2f}), {args.net}")
    print(f"{'layer':6} {'x':>8} {'y':>8} {'drop mV':>8}")
    for layer in reversed(layers):
        nodes = [other for other in grid if other[0] == layer]
        if nodes:
            nearest = min(nodes, key=lambda other: math.hypot(other[1] - node[1], other[2] - node[2]))
            print(f"{layer:6} {nearest[1]:8.2f} {nearest[2]:8.2f} {drop_at(drops, nearest):8.3f}")

    # Walk towards the supply: each step takes the resistor with the most current among those
    # whose far node has no more drop, so the path follows the main feed of the worst node.
    # Equal drops are allowed because nodes of one bin share its worst value.
    path = [node]
    seen = {node}
    while drop_at(drops, node) > 0.001:
        here = drop_at(drops, node)
        steps = [(amps, other) for other, amps in grid[node] if other not in seen and drop_at(drops, other) <= here]
        if not steps:
            break
        node = max(steps)[1]
        seen.add(node)
        path.append(node)

    # consecutive steps on one layer or via level are shown as one
    path.reverse()
    legs = []
    for first, second in zip(path, path[1:]):
        amps = next(amps for other, amps in grid[first] if other == second)
        name = step_name(first, second)
        if legs and legs[-1][0] == name:
            legs[-1][2], legs[-1][3] = second, max(legs[-1][3], amps)
        else:
            legs.append([name, first, second, amps])
    print()
    print(f"Main current path from the supply to the worst node, {args.net}")
    print(f"{'part':5} {'from':>20} {'to':>20} {'max mA':>7} {'drop mV':>8} {'part mV':>8}")
    shares = {}
    for name, first, second, amps in legs:
        rise = drop_at(drops, second) - drop_at(drops, first)
        shares[name] = shares.get(name, 0.0) + rise
        print(f"{name:5} {first[0]:>3} ({first[1]:7.2f},{first[2]:7.2f}) {second[0]:>3} ({second[1]:7.2f},{second[2]:7.2f})"
              f" {amps * 1e3:7.3f} {drop_at(drops, second):8.3f} {rise:8.3f}")

    start, worst = drop_at(drops, path[0]), drop_at(drops, path[-1])
    print()
    print(f"Drop by layer and via along the path, {args.net}")
    print(f"{'part':6} {'mV':>7} {'share':>6}")
    if start > 0.001:
        print(f"{'supply':6} {start:7.3f} {100 * start / worst:5.1f}%")
    order = [name for layer in reversed(layers) for name in (layer, f"V{int(layer[1:]) - 1}")]
    for name in order:
        if name in shares:
            print(f"{name:6} {shares[name]:7.3f} {100 * shares[name] / worst:5.1f}%")
    print(f"{'total':6} {worst:7.3f} ({100 * worst / args.supply_mv:.3f}% of {args.supply_mv:g} mV)")


if __name__ == "__main__":
    main()
