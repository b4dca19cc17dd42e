#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit, from its report and its power/instances.tsv.

Each instance goes to a unit by its hierarchical name. Cells without one (repair and port
buffers, diodes) follow their loads through the netlist, and then their driver. A cell
whose output reaches only clock pins is part of the clock tree. The pass-through row also
gives the share of the bm_* nets' own switching.
"""
import argparse
import collections
import csv
import json
import re
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"]

# Units by the start of an instance's name, first match wins
UNITS = {
    "eoc_partition": [
        (r"g_pair\[\d+\]\.u_pair\.g_column\[\d+\]\.", "columns"),
        (r"ev_(hit|drop)\[", "columns"),
        (r"g_pair\[\d+\]\.u_pair\.", "pair FIFOs and pair gates"),
        (r"u_read_side\.", "read side and walk table"),
        (r"g_stale\[\d+\]\.", "read side and walk table"),
        (r"u_ring\.", "ring"),
        (r"u_tdc_registers\.", "ring"),
        (r"bm_out\[", "pass-through"),
        (r"u_timebase\.", "timebase and resets"),
        (r"u_(ser|tdc)_reset_sync\.", "timebase and resets"),
        (r"partition_enable", "pair FIFOs and pair gates"),
        (r"spare_", "spares"),
    ],
    "eoc_top": [
        (r"u_lanes\.", "lanes"),
        (r"u_counters\.", "counters"),
        (r"bm_chain\[", "pass-through"),
        (r"u_ring\.", "ring"),
        (r"u_(ser|tdc|ring)_reset_sync\.", "timebase and resets"),
        (r"spare_", "spares"),
    ],
}

# Units of a partition's pins, for the top's wires and buffers between partitions
PARTITION_PINS = [
    (r"bm_", "pass-through"),
    (r"rd_", "lanes"),
    (r"ev_", "counters"),
    (r"ring_", "ring"),
    (r"(col_|gray_)", "periphery ports"),
    (r"scan_", "scan ports"),
]

PARTITION_OUTPUTS = r"(bm_out|rd_valid|rd_word|rd_level|ev_|gray_|ring_out|col_ack|scan_out)"

CLOCK_UNIT = "clock-tree buffers and gates"
CLOCK_CELLS = re.compile(r"sg13g2_(s?lgcp_\d)$")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clk_tdc_|eco_clock_)|clock_(gate|mux)\.|u_balance")
FILL = re.compile(r"sg13g2_(fill_|decap_|antennanp|tiehi|tielo)")
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}


def read_netlist(path):
    """Instances with their cell and pin nets, from a flat structural Verilog netlist."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w\[\]\.$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = net.lstrip("\\").strip()
        cells[name] = (cell, connections)
    return cells


def unit_of(name, rules):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--out", help="table of units, tab-separated")
    parser.add_argument("--list", metavar="UNIT", help="also print the cells of one unit, by cell type")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", {})
    missing = [group for group in GROUPS if f"{group}_power_mw" not in figures]
    if "power_mw" not in figures or missing:
        sys.exit(f"power_breakdown: {args.run}/report.json has no power_mw or no {', '.join(missing)}")

    rows = list(csv.DictReader(open(f"{args.run}/power/instances.tsv"), delimiter="\t"))
    if not rows:
        sys.exit("power_breakdown: no instances")
    cells = read_netlist(args.netlist)
    if len(cells) < len(rows) // 2:
        sys.exit(f"power_breakdown: netlist has {len(cells)} cells against {len(rows)} instances")

    # Loads and driver of every net
    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "Z") or re.match(r"(A_|B_)?DOUT", pin) \
                    or (cell == "eoc_partition" and re.match(PARTITION_OUTPUTS, pin)):
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def partition_pin(name, net):
        return next((pin for pin, bit in cells[name][1].items() if bit == net), "")

    def outputs(name):
        cell, pins = cells[name]
        return [net for pin, net in pins.items() if driver.get(net) == name]

    rules = UNITS[args.level]
    unit = {}
    for name, (cell, pins) in cells.items():
        if CLOCK_CELLS.search(cell) or CLOCK_NAMES.search(name):
            unit[name] = CLOCK_UNIT
        elif FILL.search(cell):
            unit[name] = "fill, ties and diodes"
        elif cell == "eoc_partition":
            unit[name] = "partitions"
        else:
            found = unit_of(name, rules)
            if found:
                unit[name] = found

    # Cells that drive only clock pins and clock cells join the tree
    changed = True
    while changed:
        changed = False
        for name in cells:
            if name in unit and unit[name] != CLOCK_UNIT and not name.startswith(("rebuffer", "split", "hold", "input",
                                                                                    "output", "load_slew", "port_buffer",
                                                                                    "wire", "max_cap", "max_length")):
                continue
            if unit.get(name) == CLOCK_UNIT:
                continue
            sinks = [sink for net in outputs(name) for sink in loads[net]]
            if sinks and all(pin in CLOCK_PINS or unit.get(sink) == CLOCK_UNIT for sink, pin in sinks):
                unit[name] = CLOCK_UNIT
                changed = True

    # The rest follow their loads, then their driver
    for _ in range(20):
        progress = False
        for name, (cell, pins) in cells.items():
            if name in unit:
                continue
            votes = collections.Counter()
            for net in outputs(name):
                for sink, pin in loads[net]:
                    if sink in unit and unit[sink] == "partitions":
                        votes[unit_of(pin, PARTITION_PINS) or "other"] += 1
                    elif sink in unit and unit[sink] not in (CLOCK_UNIT, "fill, ties and diodes"):
                        votes[unit[sink]] += 1
                if net.startswith(("bm_", "bm_out", "bm_in")):
                    votes["pass-through"] += 1
            if not votes:
                for pin, net in pins.items():
                    source = driver.get(net)
                    if source in unit and unit[source] == "partitions":
                        votes[unit_of(partition_pin(source, net), PARTITION_PINS) or "other"] += 1
                    elif source in unit and unit[source] not in (CLOCK_UNIT, "fill, ties and diodes"):
                        votes[unit[source]] += 1
                    elif net.startswith("bm_"):
                        votes["pass-through"] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                progress = True
        if not progress:
            break

    totals = collections.defaultdict(lambda: [0.0, 0, 0.0])
    unknown = 0
    for row in rows:
        name = row["instance"].replace("\\", "")
        owner = unit.get(name)
        if owner is None:
            owner = "other"
            unknown += 1
        power = float(row["total_w"])
        entry = totals[owner]
        entry[0] += power
        entry[1] += 1
        if "sdfrbpq" in row["cell"] or "dll" in row["cell"]:
            entry[2] += power
    if "partitions" in totals:
        totals["partitions"][0] += figures["macro_power_mw"] * 1e-3
    power_mw = figures["power_mw"]
    listed = sum(entry[0] for entry in totals.values()) * 1e3
    if abs(listed - power_mw) > 0.002 * power_mw:
        sys.exit(f"power_breakdown: instances sum to {listed:.3f} mW against power_mw {power_mw:.3f}")

    print(f"{report.get('name')}: {power_mw:.3f} mW")
    for group in GROUPS:
        print(f"  {group:14s} {figures[group + '_power_mw']:8.3f} mW")
    print(f"{'unit':34s} {'mW':>8s} {'share':>6s} {'cells':>7s} {'flops mW':>9s}")
    ordered = sorted(totals.items(), key=lambda item: -item[1][0])
    for owner, (power, count, flops) in ordered:
        print(f"{owner:34s} {power * 1e3:8.3f} {100 * power * 1e3 / power_mw:5.1f}% {count:7d} {flops * 1e3:9.3f}")
    print(f"{'cells without a unit':34s} {unknown:8d}")
    if args.list:
        kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for row in rows:
            if unit.get(row["instance"].replace("\\", "")) == args.list:
                kind = kinds[row["cell"]]
                kind[0] += 1
                kind[1] += float(row["total_w"])
                kind[2] += float(row["switching_w"])
        print(f"cells of {args.list}: type, count, mW, of which switching mW")
        for cell, (count, power, switching) in sorted(kinds.items(), key=lambda item: -item[1][1]):
            print(f"  {cell:28s} {count:6d} {power * 1e3:8.3f} {switching * 1e3:8.3f}")
    if args.out:
        with open(args.out, "w") as table:
            table.write("# generated by scripts/power_breakdown.py from the sign-off run's power/instances.tsv\n")
            table.write("unit\tpower_mw\tcells\tflops_mw\n")
            for owner, (power, count, flops) in ordered:
                table.write(f"{owner}\t{power * 1e3:.4f}\t{count}\t{flops * 1e3:.4f}\n")


if __name__ == "__main__":
    main()
