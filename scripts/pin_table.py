#!/usr/bin/env python3
"""Outline and pins of an abstract LEF, as the tables of the integration document."""
import argparse
import re
import sys
from collections import defaultdict


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = map(float, size.groups())
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            sys.exit(f"{path}: pin {name} has no shape")
        pins.append((name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes))
    return width, height, pins


def side(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if y1 <= 0.005:
        return "south"
    if y2 >= height - 0.005:
        return "north"
    if x1 <= 0.005:
        return "west"
    if x2 >= width - 0.005:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    args = parser.parse_args()
    width, height, pins = read_lef(args.lef)
    print(f"outline {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2, {len(pins)} pins")

    groups = defaultdict(lambda: {"count": 0, "layers": set(), "sides": set(), "low": float("inf"), "high": 0.0})
    supplies = {}
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            supplies[name] = (use.lower(), sorted({shape[0] for shape in shapes}), len(shapes))
            continue
        group = groups[(re.sub(r"\[\d+\]$", "", name), direction.lower())]
        group["count"] += 1
        group["layers"].add(shapes[0][0])
        where = side(shapes[0], width, height)
        group["sides"].add(where)
        along = (shapes[0][1] + shapes[0][3]) / 2 if where in ("north", "south") else (shapes[0][2] + shapes[0][4]) / 2
        group["low"] = min(group["low"], along)
        group["high"] = max(group["high"], along)

    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - port\n     - direction\n     - pins\n     - side\n     - layer\n     - from (um)\n     - to (um)")
    for (name, direction), group in sorted(groups.items(), key=lambda item: (sorted(item[1]["sides"]), item[1]["low"])):
        print(f"   * - ``{name}``\n     - {direction}\n     - {group['count']}\n     - {', '.join(sorted(group['sides']))}"
              f"\n     - {', '.join(sorted(group['layers']))}\n     - {group['low']:.2f}\n     - {group['high']:.2f}")
    print()
    for name, (use, layers, count) in sorted(supplies.items()):
        print(f"{name}: {use}, {count} shapes on {', '.join(layers)}")
    if any(group["sides"] == {"inside"} for group in groups.values()):
        print("note: some pins do not touch the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
