#!/usr/bin/env python3
"""Figures of a metal-only fix from its final DEF against the start DEF: every cell, fillers
included, in the same place at the same size, the nets that gained wire, and the new wire by
layer. Exits 1 on a changed cell, a rerouted clock net that the fix table does not name, or a
changed net that the stage did not route."""
import argparse
import re
import sys
from collections import Counter

from eco_report import components, nets, sections

DBU = 1000


def wire_by_layer(routing):
    """Length in DEF units of each layer's segments, and the count of each via"""
    lengths = Counter()
    layer = None
    last = None
    for token in re.findall(r"(?:ROUTED|NEW)\s+\S+|\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)|[A-Za-z]\w*", routing):
        if token.startswith(("ROUTED", "NEW")):
            layer = token.split()[1]
            last = None
        elif token.startswith("("):
            fields = token.strip("() ").split()
            x = last[0] if fields[0] == "*" and last else int(fields[0])
            y = last[1] if fields[1] == "*" and last else int(fields[1])
            if last is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        elif layer is not None and token.startswith("Via"):
            lengths[f"via {token}"] += 1
    return lengths


def net_use(statements):
    uses = {}
    for text in statements:
        use = re.search(r"\+ USE (\S+)", text)
        uses[text.split()[1]] = use.group(1) if use else "SIGNAL"
    return uses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--fix", required=True, help="the fix table: instance, pin, net")
    parser.add_argument("--stage-nets", required=True, help="the stage's list of the nets it routed")
    parser.add_argument("--figures", required=True, help="the stage's own figures (TSV)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = sections(args.start)
    after = sections(args.final)
    old_cells = components(before["COMPONENTS"], r"$^")
    new_cells = components(after["COMPONENTS"], r"$^")
    old_nets = nets(before["NETS"])
    new_nets = nets(after["NETS"])
    uses = net_use(after["NETS"])

    added = [name for name in new_cells if name not in old_cells]
    removed = [name for name in old_cells if name not in new_cells]
    moved = [name for name in old_cells if name in new_cells and new_cells[name][1] != old_cells[name][1]]
    resized = [name for name in old_cells if name in new_cells and new_cells[name][0] != old_cells[name][0]]
    created = [name for name in new_nets if name not in old_nets]
    rerouted = [name for name in old_nets if name in new_nets and new_nets[name][1] != old_nets[name][1]]
    reconnected = [name for name in old_nets if name in new_nets and new_nets[name][0] != old_nets[name][0]]

    named = set()
    for line in open(args.fix):
        if line.strip() and not line.startswith("#"):
            named.add(line.rstrip("\n").split("\t")[2])
    routed = {}
    for line in list(open(args.stage_nets))[1:]:
        name, kind = line.rstrip("\n").split("\t")
        routed[name.replace("\\", "")] = kind
    plain = {name: name.replace("\\", "") for name in new_nets}

    unrouted_changes = [name for name in created + rerouted if plain[name] not in routed]
    freed = [name for name in rerouted if routed.get(plain[name]) == "freed"]
    clock_faults = [name for name in rerouted if uses.get(name) == "CLOCK" and plain[name] not in named]

    layers = Counter()
    rows = []
    for name in created + rerouted:
        old = wire_by_layer(old_nets[name][1]) if name in old_nets else Counter()
        new = wire_by_layer(new_nets[name][1])
        for key in sorted(set(old) | set(new)):
            change = new[key] - old[key]
            layers[key] += change
            scale = 1 if key.startswith("via") else DBU
            rows.append((plain[name], key, old[key] / scale, new[key] / scale))

    stage = dict(line.rstrip("\n").split("\t") for line in open(args.figures))
    figures = [
        ("cells_added", len(added), "cells that the start lacks, fillers included"),
        ("cells_removed", len(removed), "start cells gone"),
        ("cells_moved", len(moved), "start cells in another place or orientation"),
        ("cells_resized", len(resized), "start cells of another master"),
        ("nets_new", len(created), "nets that the start lacks"),
        ("nets_rerouted", len(rerouted), "start nets whose wires differ"),
        ("nets_reconnected", len(reconnected), "start nets whose pins differ"),
        ("nets_freed", len(freed), "released nets that the router moved to reach a pin"),
        ("clock_nets_rerouted", sum(uses.get(name) == "CLOCK" for name in rerouted), "of them clock nets"),
    ]
    for corner in ("slow", "fast"):
        for check in ("setup", "hold"):
            for when in ("before", "after"):
                key = f"{check}_{corner}_{when}_ns"
                if key in stage:
                    figures.append((key, stage[key], f"worst {check} slack at the {corner} corner, flow timer"))
    for key in sorted(layers):
        value = layers[key] if key.startswith("via") else f"{layers[key] / DBU:.2f}"
        figures.append((f"wire_added {key}", value, "um of wire, or vias, after less before, over the fix's nets"))

    with open(args.report, "w") as report:
        report.write(f"start\t{args.start}\nfinal\t{args.final}\n\nfigure\tvalue\tmeaning\n")
        for name, value, meaning in figures:
            report.write(f"{name}\t{value}\t{meaning}\n")
        report.write("\nnet\tlayer\tbefore\tafter\n")
        for name, key, old, new in rows:
            report.write(f"{name}\t{key}\t{old:g}\t{new:g}\n")
        report.write("\n")
        for title, names in (("new net", created), ("rerouted net", rerouted), ("reconnected net", reconnected),
                             ("freed net", freed), ("added", added), ("removed", removed), ("moved", moved),
                             ("resized", resized)):
            for name in names:
                report.write(f"{title}\t{plain.get(name, name)}\n")

    faults = [f"{len(names)} {title}" for title, names in
              (("cells added", added), ("cells removed", removed), ("cells moved", moved), ("cells resized", resized),
               ("clock nets rerouted that the fix does not name", clock_faults),
               ("changed nets that the stage did not route", unrouted_changes)) if names]
    if faults:
        print(f"metal_report: FAIL, {', '.join(faults)}; see {args.report}")
        sys.exit(1)
    print(f"metal_report: {len(created)} new and {len(rerouted)} rerouted nets, no cell changed; see {args.report}")


if __name__ == "__main__":
    main()
