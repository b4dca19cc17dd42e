#!/usr/bin/env python3
"""Writes the fast corner's planned latency of every region of the clock plan from its slow one.

A region's fast figure is its slow figure times the ratio of the fast to the slow delay of the cells on
the clock path to its sinks, each cell at its fan-out-of-four point in the kit's Liberty of that corner.
"""

import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_targets import CORNERS, Unreadable, glob_pattern, read_plan, read_table  # noqa: E402

HEADER = ["region", "pins", "planned_slow_ns", "planned_fast_ns"]
COMMENT = ("# Regions and planned_slow_ns are set by hand from the routed block's flat timing. planned_fast_ns "
           "is written by scripts/clock_plan.py (make clock-plan)")

# Clock input and output of each kind of cell in the tree
ARCS = {"buf": ("A", "X"), "dlygate": ("A", "X"), "inv": ("A", "Y"), "mux2": ("A0", "X"),
        "slgcp": ("CLK", "GCLK"), "lgcp": ("CLK", "GCLK")}


# Liberty

def group_body(text, start):
    depth, index = 1, start
    while depth:
        if index >= len(text):
            raise Unreadable("a Liberty group is not closed")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index - 1]


def groups(text, pattern):
    return [group_body(text, match.end()) for match in re.finditer(pattern, text)]


def lookup_table(body, name):
    found = groups(body, rf"\b{name}\s*\([^)]*\)\s*\{{")
    if len(found) != 1:
        raise Unreadable(f"{len(found)} {name} tables")
    axes = []
    for index in ("index_1", "index_2"):
        match = re.search(rf'{index}\s*\(\s*"([^"]*)"', found[0])
        if not match:
            raise Unreadable(f"{name} has no {index}")
        axes.append([float(value) for value in match[1].split(",")])
    values = re.search(r"values\s*\((.*?)\)\s*;", found[0], re.S)
    if not values:
        raise Unreadable(f"{name} has no values")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values[1])]
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise Unreadable(f"{name} does not match its indices")
    return axes[0], axes[1], rows


def interpolate(table, slew, load):
    """Bilinear in input slew and load, straight on past the table's edges."""
    slews, loads, rows = table

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    low_slew, high_slew, along_slew = bracket(slews, slew)
    low_load, high_load, along_load = bracket(loads, load)
    low = rows[low_slew][low_load] * (1 - along_load) + rows[low_slew][high_load] * along_load
    high = rows[high_slew][low_load] * (1 - along_load) + rows[high_slew][high_load] * along_load
    return low * (1 - along_slew) + high * along_slew


def fo4_delay(text, cell):
    """Mean of the rising and falling delay of the cell's clock arc, driving four times its own clock input
    capacitance, with an input slew equal to the slew it gives there."""
    family = re.match(r"sg13g2_([a-z]+\d?)_", cell)
    if not family or family[1] not in ARCS:
        raise Unreadable(f"{cell} is no clock tree cell")
    input_pin, output_pin = ARCS[family[1]]
    bodies = groups(text, rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{")
    if len(bodies) != 1:
        raise Unreadable(f"{cell} is defined {len(bodies)} times")
    inputs = groups(bodies[0], rf"\bpin\s*\(\s*\"?{input_pin}\"?\s*\)\s*\{{")
    outputs = groups(bodies[0], rf"\bpin\s*\(\s*\"?{output_pin}\"?\s*\)\s*\{{")
    capacitance = re.search(r"(?<![\w])capacitance\s*:\s*([0-9.eE+-]+)", inputs[0]) if len(inputs) == 1 else None
    if not capacitance or len(outputs) != 1:
        raise Unreadable(f"{cell} has no pins {input_pin} and {output_pin}")
    arcs = [body for body in groups(outputs[0], r"\btiming\s*\(\s*\)\s*\{")
            if re.search(rf'related_pin\s*:\s*"{input_pin}"', body)]
    if not arcs:
        raise Unreadable(f"{cell} has no arc from {input_pin} to {output_pin}")
    tables = {name: lookup_table(arcs[0], name)
              for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    load = 4 * float(capacitance[1])
    slew = tables["rise_transition"][0][1]
    for _ in range(30):
        delay = (interpolate(tables["cell_rise"], slew, load) + interpolate(tables["cell_fall"], slew, load)) / 2
        slew = (interpolate(tables["rise_transition"], slew, load) +
                interpolate(tables["fall_transition"], slew, load)) / 2
    return delay


# Tree

def read_tree(path):
    """{instance: (cell, parent)} for the cells of the clk_tdc tree and {instance: parent} for its sinks."""
    rows = read_table(path, {"node": 5, "pin": 3, "leaf": 2})
    nodes = {name.replace("\\", ""): (cell, parent.replace("\\", "")) for name, cell, parent, _, _ in rows["node"]}
    leaves = {pin.replace("\\", "").rsplit("/", 1)[0]: parent.replace("\\", "") for pin, parent in rows["leaf"]}
    if not nodes or not leaves:
        raise Unreadable(f"{path} holds no clk_tdc tree")
    return nodes, leaves


def path_cells(nodes, parent):
    cells = []
    while parent in nodes:
        cell, parent = nodes[parent]
        cells.append(cell)
        if len(cells) > len(nodes):
            raise Unreadable(f"the tree loops at {parent}")
    return cells


def region_ratios(plan, nodes, leaves, delays):
    """{region: (sinks, mean ratio of fast to slow delay over their paths)}"""
    members = dict(leaves)
    members.update((name, parent) for name, (cell, parent) in nodes.items() if "lgcp" in cell)
    ratios = {}
    for region, pins, _ in plan:
        pattern = glob_pattern(pins)
        found = []
        for instance, parent in members.items():
            if pattern.fullmatch(instance.replace("/", ".")):
                cells = path_cells(nodes, parent)
                found.append(sum(delays["fast"][cell] for cell in cells) / sum(delays["slow"][cell] for cell in cells))
        if not found:
            raise Unreadable(f"region {region} ('{pins}') matches no sink of the tree")
        ratios[region] = (len(found), sum(found) / len(found))
    return ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True, help="clock plan, rewritten in place")
    parser.add_argument("--tree", required=True, help="tree.tsv of a functional flat timing run")
    parser.add_argument("--slow-lib", required=True, help="standard cells' Liberty at the slow corner")
    parser.add_argument("--fast-lib", required=True, help="standard cells' Liberty at the fast corner")
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
        nodes, leaves = read_tree(args.tree)
        cells = sorted({cell for cell, _ in nodes.values()})
        delays = {}
        for corner, path in zip(CORNERS, (args.slow_lib, args.fast_lib)):
            try:
                text = Path(path).read_text()
            except OSError as error:
                raise Unreadable(f"cannot read {path}: {error.strerror}")
            delays[corner] = {cell: fo4_delay(text, cell) for cell in cells}
        ratios = region_ratios(plan, nodes, leaves, delays)
    except Unreadable as error:
        sys.exit(f"clock plan: {error}")

    for cell in cells:
        print(f"{cell:16} {1000 * delays['slow'][cell]:6.1f} ps slow, {1000 * delays['fast'][cell]:6.1f} ps fast, "
              f"ratio {delays['fast'][cell] / delays['slow'][cell]:.3f}")
    lines = [COMMENT, ",".join(HEADER)]
    for region, pins, latencies in plan:
        count, ratio = ratios[region]
        fast = latencies["slow"] * ratio
        print(f"{region:28} {count:5} sinks  ratio {ratio:.3f}  {latencies['slow']:.2f} -> {fast:.2f} ns "
              f"(was {latencies['fast']:.2f})")
        lines.append(f"{region},{pins},{latencies['slow']:.2f},{fast:.2f}")
    Path(args.plan).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
