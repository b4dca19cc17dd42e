#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan targets of the specification.

Reads the placed DEF, the LEF views of every master in it and the flow's settings, and prints one
PASS or FAIL line for each rule. Anything it cannot read or find is a failure.
"""

import argparse
import os
import re
import sys
from pathlib import Path

# Targets and the tolerances we allow on them
UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_PCT = 1.5   # of the routed cells and SRAMs, read on the final DEF
ASPECT_RATIO = 5.0
ASPECT_TOLERANCE = 0.05           # relative, so 4.75 to 5.25
CHANNEL_UM = 25.0
MIN_KEEPOUT_UM = 2.0              # hard placement keep-out on every side of an SRAM
CORNER_SHARE = 0.25               # a corner is the outer quarter of the edge
EDGE_SLACK_UM = 1.0               # how far a pin centre may sit from its die edge
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SRAM_ORIENTS = {"N": "R0", "FS": "MX"}
CHAINS = {"eoc_partition": 8, "eoc_top": 4}
PARTITION_CHAINS = 8
PARTITIONS = 4

# Cells that a scan chain may pass through on its way from one scan input to the next
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP_LATCH = re.compile(r"^sg13g2_dll")
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?(\$|_reg|$)")
# Spare registers stay off the chains by specification
SPARE = re.compile(r"^spare_")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF: sizes and pin directions of masters

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}")
        master, pin = None, None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters.setdefault(words[1], {"size": None, "class": "", "pins": {}})
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = ""
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] in masters:
                    master, pin = None, None
    if not masters:
        raise Unreadable("no MACRO found in the LEF files")
    return masters


# DEF: outline, rows, components, pins, blockages and nets

def sections(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return None
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise Unreadable(f"DEF section {name} has no end")
    return text[start.end():end]


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and name):
        raise Unreadable(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    scale = float(units[1])
    design["name"] = name[1]
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    design["rows"] = [(site, int(x) / scale, int(y) / scale, int(nx), int(ny), int(sx) / scale, int(sy) / scale)
                      for site, x, y, nx, ny, sx, sy in rows]

    body = sections(text, "COMPONENTS")
    if body is None:
        raise Unreadable(f"{path}: no COMPONENTS")
    components = {}
    for statement in statements(body):
        match = re.match(r"- (\S+) (\S+)(.*)", statement)
        if not match:
            raise Unreadable(f"{path}: unreadable component '{statement[:60]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match[3])
        components[plain(match[1])] = {
            "master": match[2],
            "at": (int(place[2]) / scale, int(place[3]) / scale) if place else None,
            "orient": place[4] if place else None,
            "halo": tuple(int(value) / scale for value in re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", match[3]).groups())
            if "+ HALO" in match[3] else None,
        }
    design["components"] = components

    body = sections(text, "PINS")
    if body is None:
        raise Unreadable(f"{path}: no PINS")
    pins = {}
    for statement in statements(body):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", statement)
        if not match:
            raise Unreadable(f"{path}: unreadable pin '{statement[:60]}'")
        rest = match[3]
        use = re.search(r"\+ USE (\S+)", rest)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        pins[plain(match[1])] = {
            "net": plain(match[2]),
            "use": use[1] if use else "SIGNAL",
            "special": "+ SPECIAL" in rest,
            "layer": layer[1] if layer else None,
            "at": (int(place[2]) / scale, int(place[3]) / scale) if place else None,
        }
    design["pins"] = pins

    blockages = []
    body = sections(text, "BLOCKAGES")
    for statement in statements(body or ""):
        if statement.startswith("- PLACEMENT"):
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append({"soft": "+ SOFT" in statement or "+ PARTIAL" in statement,
                                  "box": tuple(int(value) / scale for value in box)})
    design["blockages"] = blockages

    nets = {}
    body = sections(text, "NETS")
    for statement in statements(body or ""):
        match = re.match(r"- (\S+)(.*)", statement)
        if not match:
            raise Unreadable(f"{path}: unreadable net '{statement[:60]}'")
        terminals = [(plain(owner), plain(pin)) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", match[2].split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", match[2]))
        nets[plain(match[1])] = {"terminals": terminals, "layers": layers}
    design["nets"] = nets
    return design


# Geometry

def core_box(design):
    xs, ys = [], []
    for _, x, y, nx, ny, sx, sy in design["rows"]:
        xs += [x, x + max(nx, 1) * sx if nx > 1 else x]
        ys += [y, y + max(ny, 1) * sy if ny > 1 else y]
    site_height = min(y2 - y1 for y1, y2 in zip(sorted(set(ys)), sorted(set(ys))[1:])) if len(set(ys)) > 1 else 0
    return min(xs), min(ys), max(xs), max(ys) + site_height


def outline(masters, component):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise Unreadable(f"no LEF size for {component['master']}")
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width, y + height


def covered(box, rectangles):
    """Whether the union of the rectangles holds the whole box."""
    x0, y0, x1, y1 = box
    if x1 <= x0 or y1 <= y0:
        return True
    near = [r for r in rectangles if r[0] < x1 and r[2] > x0 and r[1] < y1 and r[3] > y0]
    xs = sorted({x0, x1} | {min(max(r[0], x0), x1) for r in near} | {min(max(r[2], x0), x1) for r in near})
    ys = sorted({y0, y1} | {min(max(r[1], y0), y1) for r in near} | {min(max(r[3], y0), y1) for r in near})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in near):
                return False
    return True


def side_of(design, pin):
    x0, y0, x1, y1 = design["die"]
    x, y = pin["at"]
    sides = [name for name, distance in (("north", y1 - y), ("south", y - y0), ("west", x - x0), ("east", x1 - x))
             if distance <= EDGE_SLACK_UM]
    return sides[0] if len(sides) == 1 else None


def corner_of(design, pin):
    """south-west or south-east when the pin lies in the outer quarter of the south edge or at the south end of a side."""
    x0, y0, x1, y1 = design["die"]
    x, y = pin["at"]
    side = side_of(design, pin)
    width, height = x1 - x0, y1 - y0
    if side == "south" and x - x0 <= CORNER_SHARE * width or side == "west" and y - y0 <= CORNER_SHARE * height:
        return "south-west"
    if side == "south" and x1 - x <= CORNER_SHARE * width or side == "east" and y - y0 <= CORNER_SHARE * height:
        return "south-east"
    return None


def bus_index(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match[1], int(match[2])) if match else (name, None)


# Rules

class Report:
    """Prints each rule's verdict. A failure listed in signoff/pending as floorplan/DESIGN/RULE is open, not failed."""

    def __init__(self, pending=None):
        self.failed = self.passed = self.open = 0
        self.pending = pending or {}
        self.results = {}

    def item(self, name, ok, detail):
        self.results[name] = ok
        if ok:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        elif name in self.pending:
            self.open += 1
            print(f"OPEN {name}: {detail} (listed: {self.pending[name]})")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")

    def stale_rows(self):
        for name in sorted(self.pending):
            if name not in self.results:
                self.item(f"pending/{name}", False, "listed as open, but no rule of that name ran")
            elif self.results[name]:
                self.item(f"pending/{name}", False, "listed as open, but it passes: remove the row")


def read_pending(path, design):
    """The rows floorplan/DESIGN/RULE of the open-items list, as {rule: reason}."""
    if not path:
        return {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    rows = {}
    for line in lines:
        words = line.split(None, 1)
        if words and words[0].startswith(f"floorplan/{design}/"):
            rows[words[0][len(f"floorplan/{design}/"):]] = words[1].strip() if len(words) > 1 else ""
    return rows


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}


def check_pin_sides(report, design, rules):
    """rules: (port patterns, wanted place, test) in order; the first rule whose pattern matches a pin judges it."""
    wrong, unplaced, unruled = [], [], []
    counts = {}
    for name, pin in sorted(signal_pins(design).items()):
        base = bus_index(name)[0]
        rule = next((rule for rule in rules if any(re.fullmatch(pattern, base) for pattern in rule[0])), None)
        if rule is None:
            unruled.append(name)
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        where = corner_of(design, pin) if "-" in rule[1] else side_of(design, pin)
        counts[rule[1]] = counts.get(rule[1], 0) + 1
        if where != rule[1]:
            wrong.append(f"{name} ({where or 'off the edges'}, wants {rule[1]})")
    report.item("pins/placed", not unplaced, f"{len(unplaced)} signal pins unplaced" + (f": {', '.join(unplaced[:5])}" if unplaced else ""))
    report.item("pins/known", not unruled, f"{len(unruled)} signal pins with no side rule" + (f": {', '.join(unruled[:5])}" if unruled else ""))
    report.item("pins/sides", not wrong and bool(counts),
                (f"{len(wrong)} pins on the wrong side: {', '.join(wrong[:5])}" if wrong else
                 ", ".join(f"{count} {place}" for place, count in sorted(counts.items()))) or "no signal pin found")


def check_layers(report, design, settings):
    bad = sorted(f"{name} on {pin['layer']}" for name, pin in signal_pins(design).items() if pin["layer"] not in SIGNAL_LAYERS)
    report.item("layers/pins", not bad, f"{len(bad)} signal pins off Metal1 to Metal5" + (f": {', '.join(bad[:5])}" if bad else ""))
    routed = sorted({layer for net in design["nets"].values() for layer in net["layers"]} - set(SIGNAL_LAYERS))
    wired = any(net["layers"] for net in design["nets"].values())
    report.item("layers/wires", not routed, f"signal wires on {', '.join(routed)}" if routed else
                ("signal wires stay on Metal1 to Metal5" if wired else "no signal wires yet"))
    ranges = []
    for path in settings:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read settings {path}: {error}")
        for match in re.finditer(r"set_routing_layers\b([^\n]*)", text):
            ranges += re.findall(r"-(signal|clock)\s+(\S+)-(\S+)", match[1])
        for match in re.finditer(r"^\s*(?:export\s+)?(MIN|MAX)_ROUTING_LAYER\s*[:?]?=\s*(\S+)", text, re.M):
            ranges.append((match[1].lower(), match[2], match[2]))
    if not ranges:
        report.item("layers/settings", False, f"no set_routing_layers or *_ROUTING_LAYER in {', '.join(settings) or 'no settings file'}")
        return
    outside = [f"{kind} {low}-{high}" for kind, low, high in ranges if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS]
    report.item("layers/settings", not outside, f"routing layers outside Metal1 to Metal5: {', '.join(outside)}" if outside else
                "; ".join(f"{kind} {low}-{high}" for kind, low, high in ranges))


def check_srams(report, design, masters):
    srams = {name: component for name, component in design["components"].items() if component["master"].startswith("RM_IHPSG13_")}
    if not srams:
        report.item("srams", False, "no SRAM found")
        return
    unplaced = [name for name, component in srams.items() if component["at"] is None]
    report.item("srams/placed", not unplaced, f"{len(srams)} SRAMs, {len(unplaced)} unplaced")
    turned = [f"{name} {component['orient']}" for name, component in srams.items()
              if component["at"] is not None and component["orient"] not in SRAM_ORIENTS]
    report.item("srams/orientation", not turned, f"SRAMs not R0 or MX: {', '.join(turned)}" if turned else
                ", ".join(f"{sum(c['orient'] == o for c in srams.values())} {SRAM_ORIENTS[o]}" for o in SRAM_ORIENTS))
    hard = [blockage["box"] for blockage in design["blockages"] if not blockage["soft"]]
    bare = []
    for name, component in srams.items():
        if component["at"] is None:
            continue
        x0, y0, x1, y1 = outline(masters, component)
        halo = component["halo"]
        if halo and min(halo) >= MIN_KEEPOUT_UM:
            continue
        # Neighbouring SRAMs may stand in for the keep-out on the side where they meet
        boxes = hard + [outline(masters, other) for other_name, other in srams.items() if other_name != name and other["at"]]
        k = MIN_KEEPOUT_UM
        ring = [(x0 - k, y0 - k, x1 + k, y0), (x0 - k, y1, x1 + k, y1 + k), (x0 - k, y0, x0, y1), (x1, y0, x1 + k, y1)]
        if not all(covered(strip, boxes) for strip in ring):
            bare.append(name)
    report.item("srams/keepout", not bare, f"SRAMs without a {MIN_KEEPOUT_UM:g} um hard keep-out all round: {', '.join(bare)}" if bare else
                f"every SRAM has a hard keep-out of {MIN_KEEPOUT_UM:g} um or more all round")


def check_utilization(report, design, masters):
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0)
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Unreadable(f"no LEF size for {component['master']}")
        if master["class"].startswith("CORE SPACER") or "FILL" in master["class"]:
            continue
        used += master["size"][0] * master["size"][1]
    share = 100.0 * used / core
    report.item("utilization", abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                f"{share:.1f}% of a {core / 1e6:.3f} mm2 core (target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g} points)")


def check_columns(report, design, columns):
    """Each column's pins share one slice of the north edge, in column order from west to east."""
    spans = {}
    for name, pin in signal_pins(design).items():
        base, index = bus_index(name)
        if not base.startswith("col_") or index is None or pin["at"] is None:
            continue
        width = {"col_req": 1, "col_ack": 1, "col_pixel": 6}.get(base, 32 if base.endswith("phase") else 12)
        column = index // width
        low, high = spans.get(column, (pin["at"][0], pin["at"][0]))
        spans[column] = (min(low, pin["at"][0]), max(high, pin["at"][0]))
    if len(spans) != columns:
        report.item("pins/column_slices", False, f"found pins of {len(spans)} columns, expected {columns}")
        return
    order = [spans[column] for column in sorted(spans)]
    overlaps = [f"columns {index} and {index + 1}" for index, (one, two) in enumerate(zip(order, order[1:])) if one[1] >= two[0]]
    report.item("pins/column_slices", not overlaps, f"slices overlap or run out of order: {', '.join(overlaps)}" if overlaps else
                f"{columns} column slices in order from west to east")


# Scan chains

def chain_walk(design, masters, start_net, end_port, stops):
    """The registers of the chain from start_net to the scan output port, through buffers, inverters and lockup latches.
    A pin of a stop instance (a hardened block) ends the walk there. Returns (registers, end, fault)."""
    users = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["terminals"]:
            users.setdefault((owner, pin), net_name)
    registers, net_name, seen = [], start_net, set()
    while True:
        if net_name in seen:
            return registers, None, f"loops at net {net_name}"
        seen.add(net_name)
        net = design["nets"].get(net_name)
        if net is None:
            return registers, None, f"net {net_name} missing"
        ahead, frontier = [], [net_name]
        while frontier:
            current = frontier.pop()
            for owner, pin in design["nets"][current]["terminals"]:
                if owner == "PIN":
                    if owner == "PIN" and pin == end_port:
                        ahead.append(("port", pin))
                    continue
                component = design["components"].get(owner)
                if component is None:
                    return registers, None, f"net {current} names unknown instance {owner}"
                master = component["master"]
                direction = masters.get(master, {}).get("pins", {}).get(pin, "")
                if direction != "INPUT":
                    continue
                if SCAN_FLOP.match(master) and pin == "SCD" or LOCKUP_LATCH.match(master) and pin == "D":
                    ahead.append(("cell", owner))
                elif owner in stops and bus_index(pin)[0] == "scan_in":
                    ahead.append(("stop", f"{owner}/{pin}"))
                elif PASSING.match(master):
                    outputs = [name for name, way in masters[master]["pins"].items() if way == "OUTPUT"]
                    nets = [users.get((owner, name)) for name in outputs]
                    frontier += [name for name in nets if name and name not in seen]
                    seen.update(name for name in nets if name)
        if len(ahead) != 1:
            what = ", ".join(f"{kind} {name}" for kind, name in ahead) or "nothing"
            return registers, None, f"after {registers[-1] if registers else start_net} the chain reaches {what}"
        kind, name = ahead[0]
        if kind in ("port", "stop"):
            return registers, name, None
        registers.append(name)
        master = design["components"][name]["master"]
        output = "Q"
        if output not in masters[master]["pins"]:
            return registers, None, f"{name} ({master}) has no Q"
        net_name = users.get((name, output))
        if net_name is None:
            return registers, None, f"{name}/Q drives nothing"


def check_scan(report, design, masters, level):
    scan_ins = sorted((bus_index(name)[1], name) for name in signal_pins(design) if bus_index(name)[0] == "scan_in")
    if not scan_ins:
        report.item("scan/ports", False, "no scan_in port")
        return
    flops = [name for name, component in design["components"].items()
             if SCAN_FLOP.match(component["master"]) and not SPARE.match(name)]
    spares = sum(1 for name, component in design["components"].items()
                 if SCAN_FLOP.match(component["master"]) and SPARE.match(name))
    port_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    if not design["nets"]:
        report.item("scan/chains", False, "the DEF has no NETS section")
        return
    stops = {name for name, component in design["components"].items() if component["master"] == "eoc_partition"}
    own, through, faults, lengths, tails = 0, 0, [], [], []
    for index, port in scan_ins:
        net = port_nets.get(port)
        end_port = f"scan_out[{index}]"
        if net is None or net not in design["nets"]:
            faults.append(f"{port} is on no net")
            continue
        registers, end, fault = chain_walk(design, masters, net, end_port, stops)
        if fault:
            faults.append(f"chain {index}: {fault}")
            continue
        if end == end_port and registers:
            own += 1
            latches = [LOCKUP_LATCH.match(design["components"][name]["master"]) is not None for name in registers]
            lengths.append(latches.count(False))
            # A chain, or its part in one clock domain, must not end on a first stage: its Q would then
            # feed a port or a lockup latch beside the second stage.
            for position, name in enumerate(registers):
                ends_part = position == len(registers) - 1 or latches[position + 1]
                if ends_part and not latches[position] and FIRST_STAGE.search(name):
                    tails.append(f"chain {index} " + ("ends" if position == len(registers) - 1 else "leaves a domain") + f" on {name}")
        elif end and end.endswith(f"/scan_in[{index % PARTITION_CHAINS}]"):
            through += 1
        else:
            faults.append(f"chain {index} ends at {end} with {len(registers)} registers")
    if own == 0 and through == 0 and not flops:
        report.item("scan/chains", False, "no scan flop and no chain: the DEF is not scan-inserted")
        return
    wanted = CHAINS[level]
    unchained = len(flops) - sum(lengths) if level == "eoc_partition" else None
    detail = f"{own} chains of {min(lengths, default=0)} to {max(lengths, default=0)} registers"
    if level == "eoc_top":
        detail += f", {through} passed to the partitions"
    ok = not faults and own == wanted and (level != "eoc_top" or through == PARTITIONS * PARTITION_CHAINS)
    report.item("scan/chains", ok, "; ".join(faults[:4]) if faults else detail + f" (want {wanted})")
    if unchained is not None:
        report.item("scan/coverage", unchained == 0, f"{len(flops)} scan flops, {unchained} not on a chain"
                    + (f", {spares} spare registers off the chains" if spares else ""))
    report.item("scan/tails", not tails, "; ".join(tails) if tails else "no chain or domain segment ends on a synchronizer's first stage")


# Levels

def check_partition(report, design, masters, settings):
    check_utilization(report, design, masters)
    check_srams(report, design, masters)
    rules = [
        (["col_.*", "gray_.*"], "north"),
        (["bm_in", "ring_in_.*"], "south-west"),
        (["bm_out", "ring_out_.*"], "south-east"),
        (["rd_.*", "ev_.*", "clk_.*", "rst_.*", "test_mode", "scan_.*"], "south"),
    ]
    check_pin_sides(report, design, rules)
    columns = sum(1 for name in signal_pins(design) if bus_index(name)[0] == "col_req")
    check_columns(report, design, columns)
    check_layers(report, design, settings)
    check_scan(report, design, masters, "eoc_partition")


def check_top(report, design, masters, settings):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    report.item("outline", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
                f"{x1 - x0:.1f} x {y1 - y0:.1f} um, {ratio:.2f}:1 (target {ASPECT_RATIO:g}:1 +- {100 * ASPECT_TOLERANCE:g}%)")
    partitions = {name: component for name, component in design["components"].items() if component["master"] == "eoc_partition"}
    if len(partitions) != PARTITIONS or any(component["at"] is None for component in partitions.values()):
        report.item("partitions", False, f"{len(partitions)} placed eoc_partition instances, expected {PARTITIONS}")
        return
    boxes = {name: outline(masters, component) for name, component in partitions.items()}
    ordered = sorted(boxes, key=lambda name: boxes[name][0])
    indexes = [int(re.findall(r"\d+", name)[-1]) if re.findall(r"\d+", name) else None for name in ordered]
    report.item("partitions/order", indexes == list(range(PARTITIONS)), f"west to east: {', '.join(ordered)}")
    turned = [f"{name} {partitions[name]['orient']}" for name in ordered if partitions[name]["orient"] != "N"]
    report.item("partitions/orientation", not turned, f"not R0: {', '.join(turned)}" if turned else "all R0")
    rows = {round(boxes[name][1], 3) for name in ordered}
    gaps = [boxes[two][0] - boxes[one][2] for one, two in zip(ordered, ordered[1:])]
    report.item("partitions/row", len(rows) == 1, f"bottom edges at {', '.join(f'{value:g}' for value in sorted(rows))} um")
    report.item("partitions/channels", all(0 <= gap <= CHANNEL_UM for gap in gaps),
                f"channels {', '.join(f'{gap:.1f}' for gap in gaps)} um (at most {CHANNEL_UM:g})")
    north = max(y1 - boxes[name][3] for name in ordered)
    report.item("partitions/north", 0 <= north <= CHANNEL_UM, f"{north:.1f} um from the north edge (at most {CHANNEL_UM:g})")

    rules = [
        (["col_.*", "gray_.*"], "north"),
        (["bm_in", "ring_in_.*", "clk_ring"], "west"),
        (["bm_out", "ring_out_.*"], "east"),
        (["lane_.*", "clk_.*", "rst_.*", "test_mode", "scan_.*"], "south"),
    ]
    check_pin_sides(report, design, rules)
    # Each partition's column and Gray pins stand over that partition, partition 0 in the low bits
    strays = []
    for name, pin in signal_pins(design).items():
        base, index = bus_index(name)
        if index is None or pin["at"] is None or not (base.startswith("col_") or base.startswith("gray_")):
            continue
        bits = sum(1 for other in signal_pins(design) if bus_index(other)[0] == base)
        owner = ordered[index * PARTITIONS // bits]
        left, _, right, _ = boxes[owner]
        if not left <= pin["at"][0] <= right:
            strays.append(name)
    report.item("pins/over_partitions", not strays, f"{len(strays)} column or Gray pins not over their partition" +
                (f": {', '.join(sorted(strays)[:5])}" if strays else ""))
    check_layers(report, design, settings)
    check_scan(report, design, masters, "eoc_top")


def kit_lefs():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return [str(kit / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"), str(kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"),
            str(kit / "sg13g2_sram" / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
            str(kit / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x16_c2_bm_bist.lef")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF", help="placed (or routed) layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF views beside the kit's (a hardened partition)")
    parser.add_argument("--settings", action="append", default=[], help="flow scripts that set the routing layers")
    parser.add_argument("--pending", help="open-items list whose floorplan/DESIGN/RULE rows the run may leave open")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(kit_lefs() + args.lef)
        design = read_def(args.def_file)
        report.pending = read_pending(args.pending, design["name"])
        missing = sorted({component["master"] for component in design["components"].values()} - masters.keys())
        if missing:
            raise Unreadable(f"no LEF for {', '.join(missing[:5])}")
        if design["name"] == "eoc_partition":
            check_partition(report, design, masters, args.settings)
        elif design["name"] == "eoc_top":
            check_top(report, design, masters, args.settings)
        else:
            raise Unreadable(f"design {design['name']} is neither eoc_partition nor eoc_top")
        report.stale_rows()
    except (Unreadable, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        report.item("read", False, str(error) or type(error).__name__)
    print(f"{report.passed} passed, {report.failed} failed" + (f", {report.open} open" if report.open else ""))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
