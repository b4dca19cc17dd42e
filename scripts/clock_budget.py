#!/usr/bin/env python3
"""Writes the clk_tdc clock plan from the clock budget, the top's placement and the kit's Liberty.

Each region's planned latency at the slow and the fast corner is the sum of the delays of the stages that
flow/clock_budget.toml names for it, every stage a cell of the kit driving its loads over a wire of the
budget's length. The trunk's stages follow from the partitions' clock pins in the top's placed DEF by the
rule of flow/eoc_top/trunk.tcl. Nothing is read from a clock tree, so the plan can be written before tree
synthesis and checked against the routed block afterwards.
"""

import argparse
import bisect
import math
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ["slow", "fast"]
HEADER = "region,pins,planned_slow_ns,planned_fast_ns"

# Clock input and output of each cell kind
ARCS = {"buf": ("A", "X"), "mux2": ("A0", "X"), "slgcp": ("CLK", "GCLK")}
# Clock pins of the loads that are no tree cells
PIN_LOADS = {"register": ("sg13g2_sdfrbpq_1", "CLK"), "sram": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "A_CLK")}
STAGE = re.compile(r"^\s*(\S+)\s*>\s*(\S+)\s+x(\d+)\s+wire\s+([0-9.]+)\s+far\s+([0-9.]+)\s*$")

# The H: segments of at most 450 um, as in flow/eoc_top/trunk.tcl
SEGMENT_UM = 450.0


class Unreadable(Exception):
    pass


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


class Library:
    """Clock arcs and input capacitances of the cells that the budget names, at one corner."""

    def __init__(self, paths):
        self.texts = []
        for path in paths:
            try:
                self.texts.append(Path(path).read_text())
            except OSError as error:
                raise Unreadable(f"cannot read {path}: {error.strerror}")
        self.arcs = {}
        self.capacitances = {}

    def cell_body(self, cell):
        bodies = [body for text in self.texts
                  for body in groups(text, rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{")]
        if len(bodies) != 1:
            raise Unreadable(f"{cell} is defined {len(bodies)} times")
        return bodies[0]

    def capacitance(self, cell, pin):
        if (cell, pin) not in self.capacitances:
            pins = groups(self.cell_body(cell), rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)\s*\{{")
            # a scan flop repeats its pins in its test_cell group, after the cell's own
            match = re.search(r"(?<![\w])capacitance\s*:\s*([0-9.eE+-]+)", pins[0]) if pins else None
            if not match:
                raise Unreadable(f"{cell} has no capacitance on {pin}")
            self.capacitances[cell, pin] = float(match[1])
        return self.capacitances[cell, pin]

    def load_capacitance(self, load):
        if load in PIN_LOADS:
            return self.capacitance(*PIN_LOADS[load])
        return self.capacitance(f"sg13g2_{load}", self.arc_pins(load)[0])

    @staticmethod
    def arc_pins(cell):
        family = re.match(r"([a-z]+\d?)_", cell)
        if not family or family[1] not in ARCS:
            raise Unreadable(f"{cell} is no clock tree cell")
        return ARCS[family[1]]

    def arc(self, cell):
        """(delay, transition) of the cell's clock arc as functions of input slew and load, rise and fall
        averaged."""
        if cell not in self.arcs:
            input_pin, output_pin = self.arc_pins(cell)
            outputs = groups(self.cell_body(f"sg13g2_{cell}"), rf"\bpin\s*\(\s*\"?{output_pin}\"?\s*\)\s*\{{")
            arcs = [body for body in groups(outputs[0], r"\btiming\s*\(\s*\)\s*\{")
                    if re.search(rf'related_pin\s*:\s*"{input_pin}"', body)] if outputs else []
            if not arcs:
                raise Unreadable(f"{cell} has no arc from {input_pin} to {output_pin}")
            tables = {name: lookup_table(arcs[0], name)
                      for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
            self.arcs[cell] = tables
        tables = self.arcs[cell]

        def delay(slew, load):
            return (interpolate(tables["cell_rise"], slew, load) + interpolate(tables["cell_fall"], slew, load)) / 2

        def transition(slew, load):
            return (interpolate(tables["rise_transition"], slew, load) +
                    interpolate(tables["fall_transition"], slew, load)) / 2
        return delay, transition


# Stages

def parse_stage(text):
    match = STAGE.match(text)
    if not match:
        raise Unreadable(f"stage '{text}' is not 'DRIVER > LOAD xN wire W far F'")
    return match[1], match[2], int(match[3]), float(match[4]), float(match[5])


class Timer:
    """Latency and slew through a chain of stages at one corner, with the clock wire's R and C per um."""

    def __init__(self, library, resistance, capacitance):
        self.library = library
        self.resistance = resistance
        self.capacitance = capacitance

    def stage(self, slew, driver, load, fanout, wire, far, extra=0.0):
        """(delay to the farthest load's input, slew there). extra is capacitance driven besides the loads."""
        pin = self.library.load_capacitance(load)
        total = fanout * pin + wire * self.capacitance + extra
        delay, transition = self.library.arc(driver)
        cell = delay(slew, total)
        output = transition(slew, total)
        elmore = self.resistance * far * (self.capacitance * far / 2 + pin)
        return cell + elmore, math.sqrt(output ** 2 + (2.2 * elmore) ** 2)

    def chain(self, slew, stages):
        latency = 0.0
        for text in stages:
            step, slew = self.stage(slew, *parse_stage(text))
            latency += step
        return latency, slew


# Floorplan of the top

def partition_pins(def_path, lef_path):
    """x of each partition's clk_tdc pin, y of the partitions' south edge, and the clk_tdc port (x, y), in um."""
    try:
        definition = Path(def_path).read_text()
        lef = Path(lef_path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {error.filename}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", definition)
    pin = re.search(r"\bPIN clk_tdc\b(.*?)\bEND clk_tdc\b", lef, re.S)
    rect = re.search(r"RECT\s+([0-9.-]+)\s+([0-9.-]+)\s+([0-9.-]+)\s+([0-9.-]+)", pin[1]) if pin else None
    placed = re.findall(r"-\s+g_partition\\\[(\d)\\\]\.u_partition\s+eoc_partition\s+\+\s+(?:FIXED|PLACED)\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*;", definition)
    port = re.search(r"-\s+clk_tdc\s+\+\s+NET\s+clk_tdc\b.*?(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                     definition, re.S)
    if not units or not rect or len(placed) != 4 or not port:
        raise Unreadable(f"{def_path} and {lef_path} do not give four partitions, their clk_tdc pin and the port")
    scale = float(units[1])
    pin_x = (float(rect[1]) + float(rect[3])) / 2
    partitions = sorted((int(index), int(x) / scale, int(y) / scale) for index, x, y in placed)
    return ([x + pin_x for _, x, _ in partitions], partitions[0][2],
            (int(port[1]) / scale, int(port[2]) / scale))


def trunk(timer, slew, pins, south, port, line_loads):
    """Arrival at each partition's pin and at each tap's output, through the test mux and the H. timer has
    the trunk's own wire."""
    centre = (pins[1] + pins[2]) / 2
    trunk_y = south - 3.78
    latency, slew = timer.stage(slew, "mux2_2", "buf_16", 1, abs(trunk_y - port[1]) + abs(centre - port[0]),
                                abs(trunk_y - port[1]) + abs(centre - port[0]))
    arrivals = []
    for first in (0, 2):
        middle = (pins[first] + pins[first + 1]) / 2
        count = int(math.ceil(abs(middle - centre) / SEGMENT_UM))
        step = abs(middle - centre) / count
        # the root drives both first segments, each later buffer one
        arm, arm_slew = timer.stage(slew, "buf_16", "buf_8" if count > 1 else "buf_16", 1, 2 * step, step,
                                    extra=timer.library.load_capacitance("buf_8" if count > 1 else "buf_16")
                                    + step * timer.capacitance)
        arm += latency
        for index in range(2, count + 1):
            load = "buf_16" if index == count else "buf_8"
            delay, arm_slew = timer.stage(arm_slew, "buf_8", load, 1, step, step)
            arm += delay
        for index in (first, first + 1):
            target = pins[index]
            count2 = int(math.ceil(abs(target - middle) / SEGMENT_UM))
            step2 = abs(target - middle) / count2
            tap, tap_slew = timer.stage(arm_slew, "buf_16", "buf_8", 1, 2 * step2, step2)
            tap += arm
            for _ in range(2, count2 + 1):
                delay, tap_slew = timer.stage(tap_slew, "buf_8", "buf_8", 1, step2, step2)
                tap += delay
            # the tap drives the partition's pin and its mux beside it, and the first buffers of the lines
            to_pin, pin_slew = timer.stage(tap_slew, "buf_8", "mux2_2", 1, 30, 30,
                                           extra=line_loads * timer.library.load_capacitance("buf_2"))
            arrivals.append({"pin": tap + to_pin, "pin_slew": pin_slew, "tap": tap + to_pin, "tap_slew": pin_slew})
    return arrivals


def plan_regions(budget, timers, trunk_timers, pins, south, port, port_slews):
    chains = budget["chains"]
    for name, stages in chains.items():
        for text in stages:
            parse_stage(text)
    line = budget["line"]
    plans = {}
    for corner in CORNERS:
        timer = timers[corner]
        arrivals = trunk(trunk_timers[corner], port_slews[corner], pins, south, port, 3)
        pin_mean = sum(arrival["pin"] for arrival in arrivals) / len(arrivals)
        pin_slew = sum(arrival["pin_slew"] for arrival in arrivals) / len(arrivals)
        tap_mean = sum(arrival["tap"] for arrival in arrivals) / len(arrivals)
        tap_slew = sum(arrival["tap_slew"] for arrival in arrivals) / len(arrivals)

        def inside(names, slew=pin_slew, timer=timer):
            stages = [text for name in names for text in chains[name]]
            return timer.chain(slew, stages)

        gated, _ = inside(["partition_root", "partition_gate", "pair_leaves"])
        ungated, _ = inside(["partition_root", "balance_gate", "ungated_leaves"])
        plans[corner] = {"pin_mean": pin_mean, "tap_mean": tap_mean, "tap_slew": tap_slew,
                         "gated": gated, "ungated": ungated, "leaf": max(gated, ungated), "inside": inside}

    # The top's lines: stages set at the slow corner to reach the aim, the fast corner following
    slow = plans["slow"]
    aim = slow["pin_mean"] + line["factor"] * slow["leaf"] + line["late_ns"]
    stage_delay = {corner: timers[corner].stage(plans[corner]["tap_slew"], *parse_stage(line["stage"]))[0]
                   for corner in CORNERS}

    def below(corner, name):
        return timers[corner].chain(plans[corner]["tap_slew"], chains[name])[0]

    def top_latency(corner, name, to_gate):
        stages = (aim - slow["tap_mean"] - below("slow", name)) / stage_delay["slow"]
        stages = round(4 * stages) / 4
        start = plans[corner]["tap_mean"] + stages * stage_delay[corner]
        return start if to_gate else start + below(corner, name)

    rows = []
    for region in budget["region"]:
        figures = {}
        for corner in CORNERS:
            plan = plans[corner]
            if region.get("leaf") == "partition":
                figures[corner] = plan["pin_mean"] + plan["leaf"]
            elif "leaf" in region:
                figures[corner] = top_latency(corner, region["leaf"], False)
            elif "gate" in region:
                figures[corner] = top_latency(corner, region["gate"], True)
            elif "path" in region:
                figures[corner] = plan["pin_mean"] + plan["inside"](region["path"])[0]
            else:
                raise Unreadable(f"region {region.get('name')} has no leaf, gate or path")
        rows.append((region["name"], region["pins"], figures))
    return plans, aim, stage_delay, rows


def wire_rc(path, layer=None):
    """R (kOhm/um) and C (pF/um) of clock wires, or of one layer at its default width, from the platform's
    RC settings."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    target = rf"-layer\s+{layer}" if layer else "-clock"
    match = re.search(rf"set_(?:wire|layer)_rc\s+{target}\s+-resistance\s+([0-9.eE+-]+)\s+-capacitance\s+([0-9.eE+-]+)",
                      text)
    if not match:
        raise Unreadable(f"{path} sets no RC for {layer or 'clock wires'}")
    return float(match[1]), float(match[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--budget", required=True)
    parser.add_argument("--top-def", required=True, help="the top's placed DEF")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--slow-lib", nargs="+", required=True, help="cells' and SRAM's Liberty, slow corner")
    parser.add_argument("--fast-lib", nargs="+", required=True, help="cells' and SRAM's Liberty, fast corner")
    parser.add_argument("--plan", required=True, help="clock plan to write")
    args = parser.parse_args()

    try:
        with open(args.budget, "rb") as stream:
            budget = tomllib.load(stream)
        resistance, capacitance = wire_rc(args.rc)
        # The trunk runs on its own layer at a wider rule, which divides that layer's resistance. Its
        # capacitance stays that of other clock wires, since the rule widens the spacing as well.
        trunk_wire = budget["trunk"]
        trunk_resistance = wire_rc(args.rc, trunk_wire["layer"])[0] / trunk_wire["width_factor"]
        trunk_capacitance = capacitance
        pins, south, port = partition_pins(args.top_def, args.partition_lef)
        libraries = {"slow": Library(args.slow_lib), "fast": Library(args.fast_lib)}
        timers = {corner: Timer(library, resistance, capacitance) for corner, library in libraries.items()}
        trunk_timers = {corner: Timer(library, trunk_resistance, trunk_capacitance)
                        for corner, library in libraries.items()}
        # the port is driven as sign-off drives every port, by a sg13g2_buf_4 with 10 fF besides the mux
        port_slews = {}
        for corner, timer in timers.items():
            _, transition = timer.library.arc("buf_4")
            load = 0.010 + timer.library.load_capacitance("mux2_2")
            port_slews[corner] = transition(0.1, load)
        plans, aim, stage_delay, rows = plan_regions(budget, timers, trunk_timers, pins, south, port, port_slews)
    except (Unreadable, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"clock budget: {error}")

    for corner in CORNERS:
        plan = plans[corner]
        print(f"{corner}: partition pins {plan['pin_mean']:.3f} ns, taps {plan['tap_mean']:.3f} ns, partition leaves "
              f"{plan['gated']:.3f} (gated) and {plan['ungated']:.3f} ns (ungated) behind the pin, "
              f"line stage {stage_delay[corner]:.3f} ns")
    print(f"top aim {aim:.3f} ns at the slow corner")
    lines = [f"# Written by scripts/clock_budget.py from {args.budget} and the top's placement (make v2-clock-plan)",
             HEADER]
    for name, pins_glob, figures in rows:
        print(f"{name:28} {figures['slow']:.2f} / {figures['fast']:.2f} ns")
        lines.append(f"{name},{pins_glob},{figures['slow']:.2f},{figures['fast']:.2f}")
    Path(args.plan).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
