#!/usr/bin/env python3
"""Figures of the spare stage from the level's final DEF against its start: cells added by
type, start cells removed, moved or resized, nets new and rerouted. Exits 1 if a start cell
was removed, moved or resized, or a clock net of the start was rerouted."""
import argparse
import re
import sys
from collections import Counter

from eco_report import components, nets, sections


def net_use(statements):
    uses = {}
    for text in statements:
        use = re.search(r"\+ USE (\S+)", text)
        uses[text.split()[1]] = use.group(1) if use else "SIGNAL"
    return uses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout that the stage started from")
    parser.add_argument("--final", required=True, help="DEF of the stage's final layout")
    parser.add_argument("--figures", required=True, help="the stage's own figures (TSV)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--fillers", default=r"sg13g2_(fill|decap)_")
    args = parser.parse_args()

    before = sections(args.start)
    after = sections(args.final)
    old_cells = components(before["COMPONENTS"], args.fillers)
    new_cells = components(after["COMPONENTS"], args.fillers)
    old_nets = nets(before["NETS"])
    new_nets = nets(after["NETS"])
    uses = net_use(before["NETS"])

    kept = [name for name in old_cells if not old_cells[name][2]]
    removed = [name for name in kept if name not in new_cells]
    moved = [name for name in kept if name in new_cells and new_cells[name][1] != old_cells[name][1]]
    resized = [name for name in kept if name in new_cells and new_cells[name][0] != old_cells[name][0]]
    added = [name for name, cell in new_cells.items() if name not in old_cells and not cell[2]]
    by_type = Counter(new_cells[name][0] for name in added)
    new_routed = [name for name in new_nets if name not in old_nets]
    rerouted = [name for name in old_nets if name in new_nets and new_nets[name][1] != old_nets[name][1]]
    reconnected = [name for name in old_nets if name in new_nets and new_nets[name][0] != old_nets[name][0]]
    clock_rerouted = [name for name in rerouted if uses.get(name) == "CLOCK"]
    signal_rerouted = [name for name in rerouted if uses.get(name) != "CLOCK"]

    stage = {}
    with open(args.figures) as handle:
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            stage[name] = value

    rows = [("cells_added", len(added), "cells that the start lacks, fillers aside")]
    rows += [(f"added_{master}", count, "cells of this type added") for master, count in sorted(by_type.items())]
    rows += [
        ("cells_removed", len(removed), "start cells gone, fillers aside"),
        ("start_cells_moved", len(moved), "start cells in another place or orientation"),
        ("start_cells_resized", len(resized), "start cells of another master"),
        ("nets_new", len(new_routed), "nets that the start lacks: the tie nets"),
        ("nets_rerouted", len(rerouted), "start nets whose wires differ"),
        ("clock_nets_rerouted", len(clock_rerouted), "of them clock nets"),
        ("signal_nets_rerouted", len(signal_rerouted), "of them signal nets"),
        ("nets_reconnected", len(reconnected), "start nets whose pins differ"),
    ]
    for corner in ("slow", "fast"):
        for check in ("setup", "hold"):
            for when in ("before", "after"):
                key = f"{check}_{corner}_{when}_ns"
                if key in stage:
                    rows.append((key, stage[key], f"worst {check} slack at the {corner} corner, flow timer, "
                                 + ("start layout, its own extraction" if when == "before" else "after the stage, extracted")))
    for key in ("clusters", "spare_cells", "tie_nets", "signal_nets_freed", "fillers_removed", "fillers_placed"):
        if key in stage:
            rows.append((key, stage[key], "from the stage"))

    with open(args.report, "w") as report:
        report.write(f"start\t{args.start}\nfinal\t{args.final}\n\nfigure\tvalue\tmeaning\n")
        for name, value, meaning in rows:
            report.write(f"{name}\t{value}\t{meaning}\n")
        for title, names in (("removed", removed), ("moved", moved), ("resized", resized),
                             ("rerouted clock net", clock_rerouted), ("rerouted signal net", signal_rerouted),
                             ("reconnected net", reconnected)):
            for name in names:
                report.write(f"{title}\t{name}\n")
    faults = [f"{len(names)} {title}" for title, names in
              (("start cells removed", removed), ("start cells moved", moved), ("start cells resized", resized),
               ("clock nets rerouted", clock_rerouted)) if names]
    if faults:
        print(f"spare_report: FAIL, {', '.join(faults)}; see {args.report}")
        sys.exit(1)


if __name__ == "__main__":
    main()
