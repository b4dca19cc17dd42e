#!/usr/bin/env python3
"""Writes the as-built tables of the clock tree document from the flat timing runs."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_targets import (CORNERS, GATED_PCT, INSERTION_NS, PARTITION_SKEW_NS, PARTITIONS, PLAN_TOLERANCE_NS,  # noqa: E402
                           SKEW_NS, Unreadable, flat_run, glob_pattern, number, partition_of, read_plan, read_sinks,
                           read_table, spread)

TRUNK = re.compile(r"u_tdc_clock_mux\.u_cell|clk_tdc_(trunk|tap)_\w+")
LINE = re.compile(r"(clk_tdc_(gated|local)_(\d+))_(\d+)")


def clean(name):
    return name.replace("\\", "")


def read_tree(reports, corner):
    """{instance: (cell, parent, late)}, {partition pin: late} and {sink instance: parent}"""
    folder, _ = flat_run(reports, "func", corner)
    rows = read_table(folder / "tree.tsv", {"node": 5, "pin": 3, "leaf": 2})
    nodes = {clean(name): (cell, clean(parent), number(late, name)) for name, cell, parent, _, late in rows["node"]}
    pins = {clean(pin): number(late, pin) for pin, _, late in rows["pin"]}
    leaves = {clean(pin).rsplit("/", 1)[0]: clean(parent) for pin, parent in rows["leaf"]}
    if not nodes or len(pins) != PARTITIONS or not leaves:
        raise Unreadable(f"{folder / 'tree.tsv'} holds {len(nodes)} cells, {len(pins)} partition pins and "
                         f"{len(leaves)} sinks")
    return nodes, pins, leaves


def read_scan(reports, corner):
    folder, _ = flat_run(reports, "shift", corner)
    rows = read_table(folder / "sinks.tsv", {"gates": 1, "sink": 7})["sink"]
    late = [number(row[5], row[3]) for row in rows if row[0] == "clk_scan"]
    if not late:
        raise Unreadable(f"{folder / 'sinks.tsv'} has no clk_scan sink")
    partitions = {}
    for row in rows:
        if row[0] == "clk_scan":
            partitions.setdefault(partition_of(clean(row[2])), []).append(number(row[5], row[3]))
    return late, partitions


# Tables

def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def ns(value):
    return f"{value:.3f}"


def with_unit(value):
    return f"{value:.3f} ns"


def trunk_order(nodes):
    children = {}
    for name, (_, parent, _) in nodes.items():
        children.setdefault(parent, []).append(name)
    order = []
    stack = sorted((name for name in nodes if TRUNK.fullmatch(name) and not TRUNK.fullmatch(nodes[name][1])),
                   reverse=True)
    while stack:
        name = stack.pop()
        order.append(name)
        stack.extend(sorted((child for child in children.get(name, []) if TRUNK.fullmatch(child)), reverse=True))
    return order


def below(nodes, leaves, start):
    """Sink instances behind a cell of the tree"""
    children = {}
    for name, (_, parent, _) in nodes.items():
        children.setdefault(parent, []).append(name)
    by_parent = {}
    for instance, parent in leaves.items():
        by_parent.setdefault(parent, []).append(instance)
    found, stack = [], [start]
    while stack:
        name = stack.pop()
        found.extend(by_parent.get(name, []))
        stack.extend(children.get(name, []))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, help="folder of the flat timing runs")
    parser.add_argument("--plan", required=True, help="clock plan")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
        sinks, trees, scans = {}, {}, {}
        for corner in CORNERS:
            sinks[corner] = read_sinks(args.reports, corner)
            trees[corner] = read_tree(args.reports, corner)
            scans[corner] = read_scan(args.reports, corner)
    except Unreadable as error:
        sys.exit(f"clock tables: {error}")

    out = [".. Written by scripts/clock_tables.py (make clock-tables) from the flat timing runs. Do not edit.", ""]
    latency = {corner: {clean(sink[1]): sink[3] for sink in sinks[corner][0]["clk_tdc"]} for corner in CORNERS}
    tdc = {corner: [sink for sink in sinks[corner][0]["clk_tdc"] if sink[0] != "gate"] for corner in CORNERS}

    # Targets
    rows = [["insertion delay", f"{INSERTION_NS:g} ns"] +
            [with_unit(max(sink[3] for sink in tdc[corner])) for corner in CORNERS],
            ["skew over the block", f"{SKEW_NS:g} ns"] +
            [with_unit(spread([sink[3] for sink in tdc[corner]])) for corner in CORNERS],
            ["skew within a partition", f"{PARTITION_SKEW_NS:g} ns"] +
            [with_unit(max(spread([sink[3] for sink in tdc[corner] if partition_of(clean(sink[1])) == index])
                    for index in range(PARTITIONS))) for corner in CORNERS]]
    offsets = {}
    region_rows = []
    for region, pins, planned in plan:
        pattern = glob_pattern(pins)
        row = [f"``{region}``"]
        for corner in CORNERS:
            members = [value for instance, value in latency[corner].items() if pattern.fullmatch(instance.replace("/", "."))]
            if not members:
                sys.exit(f"clock tables: region {region} matches no clk_tdc sink at the {corner} corner")
            off = max(abs(value - planned[corner]) for value in members)
            if off > offsets.get(corner, (0, ""))[0]:
                offsets[corner] = (off, region)
            if corner == CORNERS[0]:
                row.append(str(len(members)))
            row += [f"{planned[corner]:.2f}", ns(sum(members) / len(members)), ns(off)]
        region_rows.append(row)
    rows.append(["worst sink off its region's plan", f"{PLAN_TOLERANCE_NS:g} ns"] +
                [f"{with_unit(offsets[corner][0])} (``{offsets[corner][1]}``)" for corner in CORNERS])
    shares = []
    for corner in CORNERS:
        registers = [sink for sink in tdc[corner] if sink[0] == "register"]
        shares.append(f"{100.0 * sum(1 for sink in registers if sink[4]) / len(registers):.1f} % of {len(registers)}")
    rows.append(["registers behind regional gates", f"{GATED_PCT:g} %"] + shares)
    out += table("Clock targets of clk_tdc", ["target", "limit", "slow", "fast"], rows)

    # Trunk
    nodes = {corner: trees[corner][0] for corner in CORNERS}
    rows = [[f"``{name}``", f"``{nodes['slow'][name][0]}``"] + [ns(nodes[corner][name][2]) for corner in CORNERS]
            for name in trunk_order(nodes["slow"])]
    out += table("Cells of the H, with the latest arrival at each output", ["instance", "cell", "slow (ns)", "fast (ns)"],
                 rows)

    pins = {corner: trees[corner][1] for corner in CORNERS}
    rows = [[f"``{pin}``"] + [ns(pins[corner][pin]) for corner in CORNERS] for pin in sorted(pins["slow"])]
    rows.append(["spread"] + [ns(spread(list(pins[corner].values()))) for corner in CORNERS])
    out += table("Latency at the partitions' clock pins", ["pin", "slow (ns)", "fast (ns)"], rows)

    # Regions
    out += table("Planned and as-built latency of each region (mean of its sinks, and the sink furthest from plan)",
                 ["region", "sinks", "slow plan", "slow mean", "slow worst off", "fast plan", "fast mean",
                  "fast worst off"], region_rows)

    # Lines
    lines = {}
    for name in nodes["slow"]:
        match = LINE.fullmatch(name)
        if match:
            lines.setdefault(match[1], []).append((int(match[4]), name))
    rows = []
    for line in sorted(lines, key=lambda name: (LINE.fullmatch(name + "_1")[2], int(LINE.fullmatch(name + "_1")[3]))):
        stages = [name for _, name in sorted(lines[line])]
        trims = sum(1 for name in stages if nodes["slow"][name][0] == "sg13g2_buf_4")
        tap = nodes["slow"][stages[0]][1]
        registers = below(nodes["slow"], trees["slow"][2], stages[-1])
        row = [f"``{line}``", f"``{tap}``", str(len(stages)), str(trims), str(len(registers))]
        for corner in CORNERS:
            row.append(ns(nodes[corner][stages[-1]][2] - nodes[corner][tap][2]))
        for corner in CORNERS:
            values = [latency[corner][instance] for instance in registers if instance in latency[corner]]
            if len(values) != len(registers):
                sys.exit(f"clock tables: {len(registers) - len(values)} sinks behind {line} have no latency")
            row.append(ns(sum(values) / len(values)))
        rows.append(row)
    out += table("Delay lines of the top's registers", ["line", "tap", "stages", "of them ``sg13g2_buf_4``", "sinks",
                                                         "line slow (ns)", "line fast (ns)", "sinks slow (ns)",
                                                         "sinks fast (ns)"], rows)

    # All clocks
    rows = []
    for clock in ("clk_tdc", "clk_ser", "clk_ring", "clk_scan"):
        row = [f"``{clock}``", "shift" if clock == "clk_scan" else "functional"]
        for corner in CORNERS:
            if clock == "clk_scan":
                late, partitions = scans[corner]
            else:
                found = [sink for sink in sinks[corner][0].get(clock, []) if sink[0] != "gate"]
                if not found:
                    sys.exit(f"clock tables: no {clock} sink at the {corner} corner")
                late = [sink[3] for sink in found]
                partitions = {}
                for sink in found:
                    partitions.setdefault(partition_of(clean(sink[1])), []).append(sink[3])
            if corner == CORNERS[0]:
                row.append(str(len(late)))
            row += [ns(max(late)), ns(spread(late)),
                    ns(max(spread(partitions[index]) for index in range(PARTITIONS) if index in partitions))]
        rows.append(row)
    out += table("Insertion delay and skew of every clock (registers and SRAM clock pins)",
                 ["clock", "mode", "sinks", "slow insertion", "slow skew", "slow skew in a partition",
                  "fast insertion", "fast skew", "fast skew in a partition"], rows)

    Path(args.output).write_text("\n".join(out).rstrip() + "\n")
    print(f"clock tables: wrote {args.output}")


if __name__ == "__main__":
    main()
