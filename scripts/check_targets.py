#!/usr/bin/env python3
"""Holds the block to the targets that sign-off does not measure.

Each command reads what the flat timing runs or sign-off wrote and prints one PASS or FAIL line per
target with its figure. A file, section or figure that is missing, or a line that cannot be read, fails.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
PARTITIONS = 4
GRAY_BITS = 12

# Path groups that each mode must time: its clocks
MODE_GROUPS = {"func": ["clk_tdc", "clk_ser", "clk_ring"], "shift": ["clk_scan"]}

# Clock tree targets
INSERTION_NS = 5.1
SKEW_NS = 0.8
PARTITION_SKEW_NS = 0.5
PLAN_TOLERANCE_NS = 0.3
GATED_PCT = 80.0

# Gray counts: spread among the bits of one count, and the window from the edge at the register to the pin
GRAY_SPREAD_NS = 0.5
GRAY_WINDOW_NS = (0.1, 1.4)

# Static IR drop of both levels together, per rail
IR_DROP_PCT = 3.0
RAILS = ["VDD", "VSS"]

FACT_KEYS = ["corner", "mode", "sdc", "partition_sdc", "partitions", "parasitics", "unannotated_drivers",
             "unloaded_drivers", "partial_drivers"]

# What the flat session did with each command of either level's SDC: all but "refused" pass, and "listed"
# stands for an exception that the flat script names, with its reason, as one it cannot apply
EXCEPTION_STATUSES = ["applied", "skipped", "listed", "refused"]


class Unreadable(Exception):
    pass


class Report:
    """Prints each item's verdict. A failure that the open-items list names by the item's name is open, not
    failed, and a listed item that passes or never ran fails."""

    def __init__(self, pending=None):
        self.passed = self.failed = self.open = 0
        self.pending = pending or {}
        self.seen = {}

    def item(self, name, ok, detail):
        self.seen[name] = ok
        if ok:
            self.passed += 1
        elif name in self.pending:
            self.open += 1
            print(f"OPEN {name}: {detail} (listed: {self.pending[name]})")
            return
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    @staticmethod
    def info(name, detail):
        print(f"INFO {name}: {detail}")

    def finish(self):
        for name in sorted(self.pending):
            if name not in self.seen:
                self.item(f"pending/{name}", False, "listed as open, but no item of that name ran")
            elif self.seen[name]:
                self.item(f"pending/{name}", False, "listed as open, but it passes: remove the row")
        print(f"{self.passed} passed, {self.failed} failed" + (f", {self.open} open" if self.open else ""))
        return 1 if self.failed or not self.passed else 0


def read_pending(path, prefix):
    """The rows of the open-items list whose key starts with prefix, as {key: reason}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    rows = {}
    for line in lines:
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and words[0].startswith(prefix):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def read_table(path, kinds):
    """Rows of a tab-separated file by their first word, each kind with its number of fields.
    The file must end with '# end', and a line of any other kind or length is an error."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "# end":
        raise Unreadable(f"{path} is cut short: no '# end' line")
    rows = {kind: [] for kind in kinds}
    for index, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        if words[0] not in kinds or len(words) != kinds[words[0]] + 1:
            raise Unreadable(f"{path} line {index} unreadable: {line[:80]}")
        rows[words[0]].append(words[1:])
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")
    if value != value:
        raise Unreadable(f"{where}: no value")
    return value


def flat_run(reports, mode, corner):
    """The folder of one flat timing run and its facts, which must name the mode and corner asked for."""
    folder = Path(reports) / f"{mode}_{corner}"
    rows = read_table(folder / "facts.tsv", {key: 1 for key in FACT_KEYS})
    facts = {}
    for key in FACT_KEYS:
        if len(rows[key]) != 1:
            raise Unreadable(f"{folder / 'facts.tsv'} gives {key} {len(rows[key])} times")
        facts[key] = rows[key][0][0]
    if (facts["mode"], facts["corner"]) != (mode, corner):
        raise Unreadable(f"{folder} holds {facts['mode']} at {facts['corner']}, not {mode} at {corner}")
    return folder, facts


def partition_of(instance):
    match = re.match(r"g_partition\[(\d+)\]\.u_partition/", instance)
    return int(match[1]) if match else None


# Flat timing

def check_log(report, name, folder, mode, corner):
    """Errors fail the run. Warnings are listed, since the figures come from the run's own files and
    what the timer said about each exception is judged from exceptions.tsv."""
    try:
        log = (folder / "timer.log").read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {folder / 'timer.log'}: {error.strerror}")
    problems = [line for line in log if "[ERROR" in line or line.startswith("Error")]
    if f"flat timing: {mode} at {corner} done" not in log:
        problems.append("the run did not finish")
    warnings = [line for line in log if "[WARNING" in line]
    report.item(f"{name}/log", not problems, "; ".join(line[:120] for line in problems[:3]) if problems else
                f"no error, {len(warnings)} warnings" + (": " + "; ".join(line[:100] for line in warnings[:3]) if warnings else ""))


def check_exceptions(report, name, folder, facts):
    """Every partition instance must have had its SDC read, and no command of either SDC may be refused."""
    rows = read_table(folder / "exceptions.tsv", {"exception": 5})["exception"]
    statuses = {status: [] for status in EXCEPTION_STATUSES}
    for level, where, status, command, detail in rows:
        if status not in statuses:
            raise Unreadable(f"{folder / 'exceptions.tsv'}: unknown status '{status}' at {where}")
        statuses[status].append((level, where, command, detail))
    for level, where, command, detail in statuses["listed"]:
        report.info(f"{name}/exceptions", f"not applied, listed: {level} {where} {command[:80]}: {detail[:160]}")
    read = {row[0] for row in rows}
    unread = [instance for instance in facts["partitions"].split() if instance not in read]
    refused = statuses["refused"]
    problems = [f"no command of the partition's SDC for {instance}" for instance in unread[:2]] + \
        [f"{level} {where} refused: {detail[:160]}" for level, where, command, detail in refused[:2]]
    if len(refused) > 2:
        problems.append(f"{len(refused) - 2} more refused")
    report.item(f"{name}/exceptions", not problems, "; ".join(problems) if problems else
                f"{len(statuses['applied'])} applied, {len(statuses['skipped'])} skipped, "
                f"{len(statuses['listed'])} listed, with the partition's SDC read for {len(read - {'top'})} instances")


def timing(args, report):
    for mode in MODES:
        for corner in CORNERS:
            name = f"flat/{mode}/{corner}"
            try:
                folder, facts = flat_run(args.reports, mode, corner)
                slacks = read_table(folder / "slack.tsv", {"setup": 3, "hold": 3})
                read = facts["parasitics"].split()
                unannotated = int(number(facts["unannotated_drivers"], "unannotated drivers"))
                unloaded = int(number(facts["unloaded_drivers"], "unloaded drivers"))
                partial = int(number(facts["partial_drivers"], "partly annotated drivers"))
                report.item(f"{name}/parasitics", read == ["top", "partitions"] and unannotated == 0 and partial == 0,
                            f"SPEF of {' and '.join(read) if read != ['none'] else 'neither level'}; "
                            f"{unannotated} loaded drivers without parasitics, {partial} with part "
                            f"({unloaded} drivers without a load need none)")
                check_log(report, name, folder, mode, corner)
                check_exceptions(report, name, folder, facts)
                for check in ("setup", "hold"):
                    groups = {}
                    for group, slack, endpoint in slacks[check]:
                        groups[group] = (number(slack, f"{name} {check} {group}"), endpoint)
                    for group in MODE_GROUPS[mode]:
                        if group not in groups:
                            report.item(f"{name}/{check}/{group}", False, "no timed path")
                    for group, (slack, endpoint) in sorted(groups.items()):
                        report.item(f"{name}/{check}/{group.replace(' ', '_')}", slack >= 0,
                                    f"worst slack {slack:.3f} ns at {endpoint}")
            except Unreadable as error:
                report.item(f"{name}/read", False, str(error))


# Clock tree

def read_sinks(reports, corner):
    """{clock: [(kind, instance, early, late, gated)]} and the number of regional gates. The gates' own
    clock pins serve the plan only."""
    folder, _ = flat_run(reports, "func", corner)
    path = folder / "sinks.tsv"
    rows = read_table(path, {"gates": 1, "sink": 7})
    if len(rows["gates"]) != 1:
        raise Unreadable(f"{path} gives no gate count")
    sinks = {}
    for clock, kind, instance, pin, early, late, gated in rows["sink"]:
        if kind not in ("register", "sram", "gate") or gated not in ("0", "1"):
            raise Unreadable(f"{path}: unreadable sink {pin}")
        sinks.setdefault(clock, []).append((kind, instance.replace("\\", ""), number(early, pin), number(late, pin),
                                            gated == "1"))
    for clock in ("clk_tdc", "clk_ser"):
        if not any(kind == "register" for kind, *_ in sinks.get(clock, [])):
            raise Unreadable(f"{path} has no register on {clock}")
    return sinks, int(number(rows["gates"][0][0], "gates"))


def glob_pattern(text):
    """A glob over flat instance names, with '*' and '?' only: brackets are part of the names."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text))


def read_plan(path):
    """[(region, pattern, {corner: ns})] from the clock plan. Lines that start with '#' are comments."""
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(line for line in stream if not line.startswith("#")))
    except OSError as error:
        raise Unreadable(f"cannot read the clock plan {path}: {error.strerror}")
    header = ["region", "pins", "planned_slow_ns", "planned_fast_ns"]
    if not rows or [cell.strip() for cell in rows[0]] != header:
        raise Unreadable(f"{path}: the header must be {','.join(header)}")
    plan = []
    for index, row in enumerate(rows[1:], 2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != len(header) or not row[0].strip() or not row[1].strip():
            raise Unreadable(f"{path} line {index} unreadable: {','.join(row)[:80]}")
        latencies = {corner: number(row[2 + position].strip(), f"{path} line {index}")
                     for position, corner in enumerate(CORNERS)}
        plan.append((row[0].strip(), row[1].strip(), latencies))
    if not plan:
        raise Unreadable(f"{path} plans no region")
    return plan


def spread(values):
    return max(values) - min(values)


def clocks(args, report):
    try:
        plan = read_plan(args.plan)
    except Unreadable as error:
        report.item("clocks/plan", False, str(error))
        plan = None
    for corner in CORNERS:
        name = f"clocks/{corner}"
        try:
            sinks, gates = read_sinks(args.reports, corner)
        except Unreadable as error:
            report.item(f"{name}/read", False, str(error))
            continue

        tdc = [sink for sink in sinks["clk_tdc"] if sink[0] != "gate"]
        latest = max(tdc, key=lambda sink: sink[3])
        report.item(f"{name}/insertion", latest[3] <= INSERTION_NS,
                    f"clk_tdc {latest[3]:.3f} ns at most (limit {INSERTION_NS:g}), at {latest[1]}")
        for clock in ("clk_tdc", "clk_ser"):
            late = [sink[3] for sink in sinks[clock] if sink[0] != "gate"]
            report.item(f"{name}/{clock}/skew", spread(late) <= SKEW_NS,
                        f"{spread(late):.3f} ns over {len(late)} sinks, {min(late):.3f} .. {max(late):.3f} ns "
                        f"(limit {SKEW_NS:g})")
            for index in range(PARTITIONS):
                own = [sink[3] for sink in sinks[clock] if sink[0] != "gate" and partition_of(sink[1]) == index]
                if not own:
                    report.item(f"{name}/{clock}/skew/partition{index}", False, f"no {clock} sink in partition {index}")
                    continue
                report.item(f"{name}/{clock}/skew/partition{index}", spread(own) <= PARTITION_SKEW_NS,
                            f"{spread(own):.3f} ns over {len(own)} sinks, {min(own):.3f} .. {max(own):.3f} ns "
                            f"(limit {PARTITION_SKEW_NS:g})")
        for clock in ("clk_ser", "clk_ring"):
            late = [sink[3] for sink in sinks.get(clock, []) if sink[0] != "gate"]
            if late:
                report.info(f"{name}/{clock}/insertion", f"{max(late):.3f} ns at most, mean {sum(late) / len(late):.3f} ns")

        # Regions against the plan, every sink of a region within the tolerance
        if plan is not None:
            names = [(sink, sink[1].replace("/", ".")) for sink in sinks["clk_tdc"]]
            planned = set()
            for region, pins, latencies in plan:
                pattern = glob_pattern(pins)
                members = [sink[3] for sink, flat in names if pattern.fullmatch(flat)]
                planned.update(flat for sink, flat in names if pattern.fullmatch(flat))
                target = latencies[corner]
                if not members:
                    report.item(f"{name}/region/{region}", False, f"'{pins}' matches no clk_tdc sink")
                    continue
                off = max(abs(value - target) for value in members)
                report.item(f"{name}/region/{region}", off <= PLAN_TOLERANCE_NS,
                            f"{min(members):.3f} .. {max(members):.3f} ns, mean {sum(members) / len(members):.3f}, "
                            f"over {len(members)} sinks; plan {target:.3f} ns, worst {off:.3f} off "
                            f"(limit {PLAN_TOLERANCE_NS:g})")
            report.info(f"{name}/region", f"{len(names) - len(planned)} of {len(names)} clk_tdc sinks in no planned region")

        # Regional gating, counted in each run
        registers = [sink for sink in tdc if sink[0] == "register"]
        gated = sum(1 for sink in registers if sink[4])
        share = 100.0 * gated / len(registers)
        report.item(f"{name}/gated", gates > 0 and share >= GATED_PCT,
                    f"{share:.1f}% of {len(registers)} clk_tdc registers behind the {gates} regional gates "
                    f"(at least {GATED_PCT:g}%)")
        for index in list(range(PARTITIONS)) + [None]:
            own = [sink for sink in registers if partition_of(sink[1]) == index]
            if own:
                report.info(f"{name}/gated/{'top' if index is None else f'partition{index}'}",
                            f"{100.0 * sum(1 for sink in own if sink[4]) / len(own):.1f}% of {len(own)} registers")


# Gray counts

def gray(args, report):
    for corner in CORNERS:
        name = f"gray/{corner}"
        try:
            folder, _ = flat_run(args.reports, "func", corner)
            rows = read_table(folder / "gray.tsv", {"gray": 7})["gray"]
            ports = {}
            for port, register, edge, late, early, to_pin_late, to_pin_early in rows:
                ports[port] = (register.replace("\\", ""), *(number(value, port) for value in
                                                             (edge, late, early, to_pin_late, to_pin_early)))
        except Unreadable as error:
            report.item(f"{name}/read", False, str(error))
            continue
        for count in ("gray_a", "gray_b"):
            expected = [f"{count}[{bit}]" for bit in range(PARTITIONS * GRAY_BITS)]
            missing = [port for port in expected if port not in ports]
            if missing:
                report.item(f"{name}/{count}", False, f"{len(missing)} ports without a path: {', '.join(missing[:4])}")
                continue
            strays = [port for port in expected if partition_of(ports[port][0]) != expected.index(port) // GRAY_BITS]
            if strays:
                report.item(f"{name}/{count}/registers", False,
                            f"driven from outside their partition: {', '.join(f'{port} by {ports[port][0]}' for port in strays[:3])}")
                continue
            for index in range(PARTITIONS):
                bits = [ports[port] for port in expected[index * GRAY_BITS:(index + 1) * GRAY_BITS]]
                late = spread([bit[2] for bit in bits])
                early = spread([bit[3] for bit in bits])
                report.item(f"{name}/{count}/partition{index}/spread", max(late, early) <= GRAY_SPREAD_NS,
                            f"{late:.3f} ns late, {early:.3f} ns early over {GRAY_BITS} bits, arrivals "
                            f"{min(bit[2] for bit in bits):.3f} .. {max(bit[2] for bit in bits):.3f} ns late "
                            f"(limit {GRAY_SPREAD_NS:g})")
            low = min(ports[port][5] for port in expected)
            high = max(ports[port][4] for port in expected)
            report.item(f"{name}/{count}/clock_to_pin", GRAY_WINDOW_NS[0] <= low and high <= GRAY_WINDOW_NS[1],
                        f"{low:.3f} ns early .. {high:.3f} ns late from the edge at the register "
                        f"(window {GRAY_WINDOW_NS[0]:g} .. {GRAY_WINDOW_NS[1]:g})")


# Static IR drop

def ir_drops(path, design):
    """{rail: percent} from the ir check of a sign-off report."""
    try:
        data = json.loads(Path(path).read_text())
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Unreadable(f"{path} is no JSON: {error}")
    # a configuration of a later version names the design with a suffix (eoc_partition-1.1)
    name = str(data.get("name"))
    if name != design and not name.startswith(design + "-"):
        raise Unreadable(f"{path} is a report of {data.get('name')}, not {design}")
    check = data.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise Unreadable(f"{path} has no ir check (verdict {data.get('verdict')}, not run: "
                         f"{'ir' in data.get('not_run', [])})")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\S+)", str(item.get("name", "")))
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) %", str(item.get("text", "")))
        if item.get("status") == "error" or not value:
            raise Unreadable(f"{path}: {item.get('name')} gave no figure ({item.get('text', '')[:100]})")
        drops[match[1]] = number(value[1], f"{path} {item.get('name')}")
    return drops


def ir(args, report):
    levels = {}
    for level, path, design in (("partition", args.partition, "eoc_partition"), ("top", args.top, "eoc_top")):
        try:
            levels[level] = ir_drops(path, design)
        except Unreadable as error:
            report.item(f"ir/{level}", False, str(error))
    if len(levels) != 2:
        return
    for rail in RAILS:
        if any(rail not in drops for drops in levels.values()):
            report.item(f"ir/{rail}", False, "no figure at " + " and ".join(level for level, drops in levels.items()
                                                                            if rail not in drops))
            continue
        total = levels["partition"][rail] + levels["top"][rail]
        report.item(f"ir/{rail}", total <= IR_DROP_PCT,
                    f"{levels['partition'][rail]:.3f}% in a partition + {levels['top'][rail]:.3f}% at the top = "
                    f"{total:.3f}% (limit {IR_DROP_PCT:g}%)")


# Clock slew

def sdc_commands(path):
    """The commands of an SDC with continuations joined and comments dropped, with their line numbers."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    commands, current, start = [], "", 0
    for index, line in enumerate(lines, 1):
        if not current:
            start = index
            if line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        commands.append((start, current + line))
        current = ""
    if current:
        commands.append((start, current))
    return commands


def slew(args, report):
    setters = []
    try:
        for path in args.sdc:
            for line, command in sdc_commands(path):
                for part in command.split(";"):
                    if re.match(r"\s*set_max_transition\b", part) and re.search(r"\s-clock_path\b", part):
                        setters.append(f"{path} line {line}")
    except Unreadable as error:
        report.item("clock_slew", False, str(error))
        return
    if not args.sdc:
        report.item("clock_slew", False, "no SDC given")
    elif setters:
        report.item("clock_slew", False, f"set_max_transition -clock_path in {', '.join(setters)}, "
                    "and no measurement of the slew at every clock tree pin exists")
    else:
        report.item("clock_slew", True, f"none of the {len(args.sdc)} SDC files sets set_max_transition -clock_path, "
                    "so the clock slew needs no measurement of its own")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("timing", "gray"):
        commands.add_parser(command).add_argument("--reports", required=True, help="folder of the flat timing runs")
    clock_parser = commands.add_parser("clocks")
    clock_parser.add_argument("--reports", required=True, help="folder of the flat timing runs")
    clock_parser.add_argument("--plan", required=True, help="clock plan: region,pins,planned_slow_ns,planned_fast_ns")
    ir_parser = commands.add_parser("ir")
    ir_parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off")
    ir_parser.add_argument("--top", required=True, help="report.json of the top's sign-off")
    commands.add_parser("slew").add_argument("sdc", nargs="*", help="every committed SDC")
    parser.add_argument("--pending", help="open-items list whose rows named by an item of this check may stay open")
    args = parser.parse_args()

    prefixes = {"timing": "timing/", "clocks": "clocks/", "gray": "gray/", "ir": "ir", "slew": "clock_slew"}
    report = Report(read_pending(args.pending, prefixes[args.command]) if args.pending else None)
    {"timing": timing, "clocks": clocks, "gray": gray, "ir": ir, "slew": slew}[args.command](args, report)
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
