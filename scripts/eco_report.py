#!/usr/bin/env python3
"""Figures of an ECO from its final DEF against the DEF it started from, with the ECO
stage's own figures (slack before and after). Exits 1 if a start cell was removed,
moved or resized; fillers are counted apart, since they are taken out and put back."""
import argparse
import re
import sys


def sections(path):
    """{name: [statement, ..]} for COMPONENTS and NETS, each statement without its ';'"""
    found = {}
    current = None
    chunk = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = re.match(r"(COMPONENTS|NETS)\s+\d+\s*;", line)
                if match:
                    current = match.group(1)
                    found[current] = []
                continue
            if line.startswith(f"END {current}"):
                current = None
                continue
            chunk.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(chunk)[:-1].strip())
                chunk = []
    return found


def components(statements, fillers):
    cells = {}
    for text in statements:
        words = text.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", text)
        cells[name] = (master, place.groups()[1:] if place else None, bool(re.match(fillers, master)))
    return cells


def nets(statements):
    found = {}
    for text in statements:
        name = text.split()[1]
        routed = text.find("+ ROUTED")
        pins = text[:text.find("+")] if "+" in text else text
        found[name] = (" ".join(sorted(re.findall(r"\( [^()]+ \)", pins))), text[routed:] if routed >= 0 else "")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO")
    parser.add_argument("--figures", required=True, help="the ECO stage's figures (TSV)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--fillers", default=r"sg13g2_(fill|decap)_", help="masters of the fillers (LEF class SPACER)")
    args = parser.parse_args()

    before = sections(args.start)
    after = sections(args.final)
    old_cells = components(before["COMPONENTS"], args.fillers)
    new_cells = components(after["COMPONENTS"], args.fillers)
    old_nets = nets(before["NETS"])
    new_nets = nets(after["NETS"])

    kept = [name for name in old_cells if not old_cells[name][2]]
    removed = [name for name in kept if name not in new_cells]
    moved = [name for name in kept if name in new_cells and new_cells[name][1] != old_cells[name][1]]
    resized = [name for name in kept if name in new_cells and new_cells[name][0] != old_cells[name][0]]
    added = [name for name, cell in new_cells.items() if name not in old_cells and not cell[2]]
    fillers_out = [name for name, cell in old_cells.items() if cell[2] and new_cells.get(name) != cell]
    fillers_in = [name for name, cell in new_cells.items() if cell[2] and old_cells.get(name) != cell]
    rerouted = [name for name in old_nets if name in new_nets and new_nets[name][1] != old_nets[name][1]]
    reconnected = [name for name in old_nets if name in new_nets and new_nets[name][0] != old_nets[name][0]]
    new_routed = [name for name in new_nets if name not in old_nets]

    stage = {}
    with open(args.figures) as handle:
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            stage[name] = value

    rows = [
        ("cells_added", len(added), "cells that the start lacks, fillers aside: the patch, repair and tap buffers, diodes"),
        ("cells_removed", len(removed), "start cells gone, fillers aside"),
        ("start_cells_moved", len(moved), "start cells in another place or orientation"),
        ("start_cells_resized", len(resized), "start cells of another master"),
        ("fillers_taken_out", len(fillers_out), "fillers of the start not in the same place"),
        ("fillers_put_in", len(fillers_in), "fillers that the start lacks in that place"),
        ("nets_rerouted", len(rerouted), "start nets whose wires differ"),
        ("nets_reconnected", len(reconnected), "start nets whose pins differ"),
        ("nets_new", len(new_routed), "nets that the start lacks"),
    ]
    for corner in ("slow", "fast"):
        for check in ("setup", "hold"):
            for when in ("before", "after"):
                key = f"{check}_{corner}_{when}_ns"
                if key in stage:
                    rows.append((key, stage[key], f"worst {check} slack at the {corner} corner, "
                                 + ("released layout, its own extraction" if when == "before" else "after the ECO, extracted")))
    for key in ("patch_cells", "tap_buffers", "clock_leaf_drivers", "flops_stitched", "pins_reconnected",
                "gates_without_loads"):
        if key in stage:
            rows.append((key, stage[key], "from the ECO stage"))

    with open(args.report, "w") as report:
        report.write(f"start\t{args.start}\nfinal\t{args.final}\n\nfigure\tvalue\tmeaning\n")
        for name, value, meaning in rows:
            report.write(f"{name}\t{value}\t{meaning}\n")
        for title, names in (("removed", removed), ("moved", moved), ("resized", resized)):
            for name in names:
                report.write(f"{title}\t{name}\n")
    for name, value, _ in rows:
        print(f"eco_report: {name} {value}")
    faults = [f"{len(names)} start cells {title}" for title, names in
              (("removed", removed), ("moved", moved), ("resized", resized)) if names]
    if faults:
        print(f"eco_report: FAIL, {', '.join(faults)}; see {args.report}")
        sys.exit(1)


if __name__ == "__main__":
    main()
