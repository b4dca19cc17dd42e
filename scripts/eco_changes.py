#!/usr/bin/env python3
"""Registers, macro pins and ports of a patched netlist whose inputs differ from the released netlist's.

Each input pin of a register or macro and each output port is compared by the
logic that drives it back to registers, macros and ports, which pair by name
(a register by its name without the cell suffix). Equal structure settles a
pin at once, different random signatures settle it as changed, and the rest
go to a solver: a pin that it does not prove equal counts as changed.

The cells of the patched netlist that the changed pins need are written as a
patch for the layout, with every net that the released layout already carries
(by structure or by proof) taken from it instead of being built again.
"""
import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter

from eco_netlist import Library, Netlist

WIDTH = 256
MASK = (1 << WIDTH) - 1
SCAN_MASTER = "sg13g2_sdfrbpq_1"


def stem(name):
    """A register's name without the synthesis suffix of its cell kind ($_DFFE_PN0P_)"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Cones:
    """Structural ids and random signatures of nets, shared by both netlists, so equal ids mean equal logic"""

    def __init__(self, library):
        self.library = library
        self.ids = {}
        self.keys = []
        self.signatures = []
        self.gates = {}

    def intern(self, key, signature, gate=None):
        number = self.ids.get(key)
        if number is None:
            number = len(self.keys)
            self.ids[key] = number
            self.keys.append(key)
            self.signatures.append(signature)
            if gate is not None:
                self.gates[number] = gate
        return number

    @staticmethod
    def random_signature(key):
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
        return random.Random(seed).getrandbits(WIDTH)

    def evaluate(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return MASK if tree[1] else 0
        if kind == "not":
            return ~self.evaluate(tree[1], inputs) & MASK
        left = self.evaluate(tree[1], inputs)
        right = self.evaluate(tree[2], inputs)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def leaf(self, netlist, net):
        """The key of a net that ends a cone, or None for a gate's output"""
        source = netlist.driver.get(net)
        if source is None:
            return ("undriven", netlist.path, net)
        cell_name, pin = source
        if cell_name == "":
            return ("input", pin)
        cell = netlist.cells[cell_name]
        if self.library.is_macro(cell.master):
            return ("output", cell_name, pin)
        if self.library.is_sequential(cell.master):
            return ("output", stem(cell_name), pin)
        return None

    def inputs_of(self, netlist, cell):
        return sorted(pin for pin in cell.pins if self.library.direction(cell.master, pin) == "INPUT")

    def net_ids(self, netlist):
        """Structural id of every driven net of the netlist"""
        memo = {}
        for start in netlist.driver:
            if start in memo:
                continue
            stack = [start]
            visiting = set()
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                key = self.leaf(netlist, net)
                if key is not None:
                    memo[net] = self.intern(key, self.random_signature(key))
                    stack.pop()
                    continue
                cell_name, pin = netlist.driver[net]
                cell = netlist.cells[cell_name]
                inputs = self.inputs_of(netlist, cell)
                waiting = [cell.pins[name] for name in inputs if cell.pins[name] not in memo]
                if waiting:
                    if net in visiting:
                        raise ValueError(f"{netlist.path}: combinational loop through {net}")
                    visiting.add(net)
                    stack.extend(waiting)
                    continue
                stack.pop()
                if self.library.is_buffer(cell.master):
                    memo[net] = memo[cell.pins[inputs[0]]]
                    continue
                children = tuple((name, memo[cell.pins[name]]) for name in inputs)
                key = ("gate", self.library.family(cell.master), pin, children)
                number = self.ids.get(key)
                if number is None:
                    tree = self.library.function(cell.master, pin)
                    if tree is None:
                        raise ValueError(f"{cell.master}/{pin} has no function in Liberty")
                    signature = self.evaluate(tree, {name: self.signatures[child] for name, child in children})
                    number = self.intern(key, signature, (cell.master, pin))
                memo[net] = number
        return memo

    def smt_terms(self, roots):
        """SMT-LIB definitions of the given ids and everything below them, leaves first"""
        lines = []
        done = set()
        for root in roots:
            stack = [root]
            while stack:
                number = stack[-1]
                if number in done:
                    stack.pop()
                    continue
                key = self.keys[number]
                if key[0] != "gate":
                    lines.append(f"(declare-const s{number} Bool)")
                    done.add(number)
                    stack.pop()
                    continue
                waiting = [child for _, child in key[3] if child not in done]
                if waiting:
                    stack.extend(waiting)
                    continue
                master, pin = self.gates[number]
                children = dict(key[3])
                lines.append(f"(define-fun s{number} () Bool {self.smt(self.library.function(master, pin), children)})")
                done.add(number)
                stack.pop()
        return lines

    def smt(self, tree, children):
        kind = tree[0]
        if kind == "var":
            return f"s{children[tree[1]]}"
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "not":
            return f"(not {self.smt(tree[1], children)})"
        operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
        return f"({operator} {self.smt(tree[1], children)} {self.smt(tree[2], children)})"


def prove(cones, pairs, timeout_s, solver):
    """{pair: "equal" | "different" | "undecided"} for pairs of ids, by one solver session"""
    if not pairs:
        return {}
    pairs = sorted(set(pairs))
    lines = ["(set-logic QF_UF)", f"(set-option :timeout {int(timeout_s * 1000)})"]
    lines += cones.smt_terms([number for pair in pairs for number in pair])
    for left, right in pairs:
        lines += ["(push 1)", f"(assert (not (= s{left} s{right})))", "(check-sat)", "(pop 1)"]
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    try:
        result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True,
                                timeout=timeout_s * len(pairs) + 60)
        answers = result.stdout.split()
    except (subprocess.TimeoutExpired, FileNotFoundError) as error:
        print(f"eco_changes: solver did not answer ({error}), every pair counts as undecided", file=sys.stderr)
        answers = []
    finally:
        os.unlink(path)
    if len(answers) < len(pairs):
        print(f"eco_changes: the solver answered {len(answers)} of {len(pairs)} questions, the rest count as undecided",
              file=sys.stderr)
    verdicts = {}
    for index, pair in enumerate(pairs):
        answer = answers[index] if index < len(answers) else ""
        verdicts[pair] = {"unsat": "equal", "sat": "different"}.get(answer, "undecided")
    return verdicts


def endpoints(netlist, library):
    """{key: net} for every input pin of a register or macro and every output port"""
    found = {}
    for cell in netlist.cells.values():
        macro = library.is_macro(cell.master)
        if not macro and not library.is_sequential(cell.master):
            continue
        owner = cell.name if macro else stem(cell.name)
        for pin, net in cell.pins.items():
            if library.direction(cell.master, pin) == "INPUT":
                found[("pin", owner, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--final", required=True, help="final netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", help="cells and connections for the layout (TSV)")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=float, default=20.0, help="seconds for each proof")
    args = parser.parse_args()

    library = Library(args.lef, args.lib)
    before = Netlist(args.before, library)
    after = Netlist(args.after, library)
    final = Netlist(args.final, library)
    cones = Cones(library)
    before_ids = cones.net_ids(before)
    after_ids = cones.net_ids(after)
    final_ids = cones.net_ids(final)

    # compare every endpoint of the patched netlist with its namesake
    old_points = endpoints(before, library)
    new_points = endpoints(after, library)
    decided = {}
    to_prove = []
    for key, net in new_points.items():
        if key not in old_points:
            decided[key] = "new"
            continue
        left, right = before_ids[old_points[key]], after_ids[net]
        if left == right:
            decided[key] = "same"
        elif cones.signatures[left] != cones.signatures[right]:
            decided[key] = "changed (signature)"
        else:
            to_prove.append((key, (left, right)))
    verdicts = prove(cones, [pair for _, pair in to_prove], args.timeout, args.solver)
    for key, pair in to_prove:
        decided[key] = {"equal": "same (proved)", "different": "changed (proof)",
                        "undecided": "changed (undecided)"}[verdicts[pair]]

    # registers and macros by owner
    old_owners = {key[1] for key in old_points if key[0] == "pin"}
    new_owners = {key[1] for key in new_points if key[0] == "pin"}
    owners_changed = sorted({key[1] for key, verdict in decided.items()
                             if key[0] == "pin" and verdict.startswith("changed")} & old_owners)
    owners_new = sorted(new_owners - old_owners)
    owners_removed = sorted(old_owners - new_owners)
    ports_changed = sorted(key[1] for key, verdict in decided.items() if key[0] == "port" and verdict.startswith("changed"))

    kinds = {}
    for netlist in (before, after):
        for cell in netlist.cells.values():
            if library.is_sequential(cell.master) or library.is_macro(cell.master):
                owner = cell.name if library.is_macro(cell.master) else stem(cell.name)
                kinds.setdefault(owner, []).append(library.family(cell.master))
    kind_changed = sorted(owner for owner in owners_changed if len(set(kinds[owner])) > 1)

    # the patch: cells of the patched netlist behind every changed or new endpoint
    final_cells = {stem(name): name for name, cell in final.cells.items()
                   if library.is_sequential(cell.master) or library.is_macro(cell.master)}
    reusable = {}
    for net, number in before_ids.items():
        source = before.driver.get(net)
        if source is None or source[0] == "" or cones.leaf(before, net) is not None:
            continue
        cell = before.cells[source[0]]
        if library.is_buffer(cell.master) or re.match(r"sg13g2_tie", cell.master):
            continue
        if final.driver.get(net) != source or library.family(final.cells[source[0]].master) != library.family(cell.master):
            continue
        # Repair can put inverter pairs ahead of a kept gate, so that its output
        # keeps the name but carries the complement: the net must compute the
        # same function in the released layout's netlist as well
        if net not in final_ids or cones.signatures[final_ids[net]] != cones.signatures[number]:
            continue
        reusable.setdefault(number, net)
    by_signature = {}
    for number, net in reusable.items():
        by_signature.setdefault(cones.signatures[number], []).append(number)

    wanted = [(key, new_points[key]) for key, verdict in decided.items() if not verdict.startswith("same")]
    proven = {}
    for _ in range(8):
        plan = build_patch(after, library, cones, after_ids, wanted, reusable, by_signature, proven)
        questions = [pair for pair in plan["questions"] if pair not in proven]
        if not questions:
            break
        proven.update(prove(cones, questions, args.timeout, args.solver))
    else:
        sys.exit("eco_changes: the reuse proofs did not settle")

    counts = Counter(verdict.split(" ")[0] for verdict in decided.values())
    ways = Counter(verdict for verdict in decided.values())
    cone_cells = plan["cone_cells"]
    with open(args.report, "w") as report:
        report.write(f"before\t{args.before}\nafter\t{args.after}\nfinal\t{args.final}\n\n")
        report.write("figure\tvalue\n")
        figures = [
            ("endpoints_compared", len(new_points)),
            ("endpoints_same", counts.get("same", 0)),
            ("endpoints_changed", counts.get("changed", 0)),
            ("endpoints_new", counts.get("new", 0)),
            ("endpoints_proved_equal", ways.get("same (proved)", 0)),
            ("endpoints_undecided", ways.get("changed (undecided)", 0)),
            ("registers_new", len(owners_new)),
            ("registers_changed", len(owners_changed)),
            ("registers_removed", len(owners_removed)),
            ("ports_changed", len(ports_changed)),
            ("cone_cells", len(cone_cells)),
            ("patch_cells", len(plan["cells"])),
            ("patch_nets", len(plan["nets"])),
            ("reused_nets", len(plan["reused"])),
            ("solver_pairs", len(to_prove) + len(proven)),
        ]
        for name, value in figures:
            report.write(f"{name}\t{value}\n")
        report.write("\nregister\tclass\tpins\n")
        for owner in owners_new:
            report.write(f"{owner}\tnew\t-\n")
        for owner in owners_changed:
            pins = [f"{key[2]}:{verdict.split('(')[1].rstrip(')')}" for key, verdict in sorted(decided.items())
                    if key[0] == "pin" and key[1] == owner and verdict.startswith("changed")]
            label = "changed, other cell kind" if owner in kind_changed else "changed"
            report.write(f"{owner}\t{label}\t{' '.join(pins)}\n")
        for owner in owners_removed:
            report.write(f"{owner}\tremoved\t-\n")
        for port in ports_changed:
            report.write(f"{port}\tport changed\t-\n")
        report.write("\ncone cells by kind\n")
        for master, count in sorted(Counter(after.cells[name].master for name in cone_cells).items()):
            report.write(f"{master}\t{count}\n")
    print(f"eco_changes: {len(owners_new)} new, {len(owners_changed)} changed, {len(owners_removed)} removed "
          f"registers and macros, {len(ports_changed)} ports; {len(plan['cells'])} cells to bring, "
          f"{len(plan['reused'])} nets reused; report {args.report}")

    if args.patch:
        missing = [owner for owner in owners_changed if owner not in final_cells]
        if missing:
            sys.exit(f"eco_changes: {missing[0]} is not in {args.final}")
        if kind_changed:
            sys.exit(f"eco_changes: {kind_changed[0]} becomes another kind of cell, which the layout cannot follow")
        write_patch(args.patch, plan, after, final, final_cells, library)


def build_patch(after, library, cones, after_ids, wanted, reusable, by_signature, proven):
    """Cells to copy and nets to take over, from the endpoints back to leaves or reusable nets.
    A net whose signature matches a released net is taken over only once proved equal."""
    cells = {}
    nets = {}
    reused = {}
    questions = []
    cone_cells = set()
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in references:
                stack.pop()
                continue
            source = after.driver.get(current)
            if source is None:
                raise ValueError(f"{after.path}: {current} has no driver")
            cell_name, pin = source
            if cell_name == "":
                references[current] = ("port", current)
                stack.pop()
                continue
            cell = after.cells[cell_name]
            if library.is_macro(cell.master) or library.is_sequential(cell.master):
                references[current] = ("output", cell_name, pin)
                stack.pop()
                continue
            number = after_ids[current]
            taken = None
            if number in reusable and not re.match(r"sg13g2_tie", cell.master):
                taken = reusable[number]
            else:
                for candidate in by_signature.get(cones.signatures[number], []):
                    verdict = proven.get((min(number, candidate), max(number, candidate)))
                    if verdict is None:
                        questions.append((min(number, candidate), max(number, candidate)))
                    elif verdict == "equal":
                        taken = reusable[candidate]
                        break
            if taken is not None and not library.is_buffer(cell.master):
                references[current] = ("old", taken)
                reused[taken] = current
                stack.pop()
                continue
            inputs = [cell.pins[name] for name in cones.inputs_of(after, cell)]
            waiting = [item for item in inputs if item not in references]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if library.is_buffer(cell.master):
                references[current] = references[inputs[0]]
                continue
            cells[cell_name] = cell
            nets[current] = cell_name
            references[current] = ("net", current)
        return references[net]

    # clock pins are hung on the layout's own tree, never rebuilt
    for key, net in wanted:
        if key[0] == "pin" and key[2] == "CLK":
            continue
        reference(net)
        collect_cone(after, library, net, cone_cells)
    return {"cells": cells, "nets": nets, "reused": reused, "questions": questions,
            "references": references, "wanted": wanted, "cone_cells": cone_cells}


def collect_cone(after, library, net, seen):
    """Every gate of the patched netlist behind a net, up to registers, macros and ports"""
    stack = [net]
    while stack:
        current = stack.pop()
        source = after.driver.get(current)
        if source is None or source[0] == "":
            continue
        cell = after.cells[source[0]]
        if library.is_macro(cell.master) or library.is_sequential(cell.master) or cell.name in seen:
            continue
        seen.add(cell.name)
        stack.extend(net for pin, net in cell.pins.items() if library.direction(cell.master, pin) == "INPUT")


def write_patch(path, plan, after, final, final_cells, library):
    """One record a line, fields parted by tabs:
    cell NAME MASTER SOURCE, net NAME, pin CELL PIN REF, endpoint CELL PIN REF, port PORT REF,
    where REF is net:NAME (a new net), old:NAME (a net of the layout), port:NAME, pin:CELL/PIN or clock:ROOT"""
    final_nets = set(final.driver) | set(final.loads)
    taken = set(final_nets) | set(final.cells)
    net_names = {}
    cell_names = {}

    def unique(name):
        candidate = name
        count = 1
        while candidate in taken:
            candidate = f"{name}_{count}"
            count += 1
        taken.add(candidate)
        return candidate

    def new_net_name(net):
        if net not in net_names:
            if net in after.escaped_nets and net not in taken and "eco_" not in net:
                taken.add(net)
                net_names[net] = after.net_database_name(net)
            else:
                net_names[net] = unique("eco_net_" + re.sub(r"\W", "_", net).strip("_"))
        return net_names[net]

    def cell_name(name):
        cell = after.cells[name]
        if library.is_sequential(cell.master):
            old = final_cells.get(stem(name))
            return final.cell_database_name(old) if old else after.cell_database_name(name)
        if name not in cell_names:
            cell_names[name] = unique("eco_cell_" + re.sub(r"\W", "_", name).strip("_"))
        return cell_names[name]

    def ref(item):
        kind = item[0]
        if kind == "port":
            return f"port:{item[1]}"
        if kind == "old":
            return f"old:{final.net_database_name(item[1])}"
        if kind == "net":
            return f"net:{new_net_name(item[1])}"
        source_cell, pin = item[1], item[2]
        if source_cell in new_registers:
            return f"net:{new_net_name(after.cells[source_cell].pins[pin])}"
        old = final_cells.get(stem(source_cell)) or final_cells.get(source_cell)
        if old is None:
            raise ValueError(f"{source_cell} feeds the change but is not in {final.path}")
        return f"pin:{final.cell_database_name(old)}/{pin}"

    def clock_root(net):
        """rise:ROOT or fall:ROOT, the root being a port or the mux or gate that drives the clock"""
        inverted = False
        while True:
            source = after.driver.get(net)
            if source is None:
                raise ValueError(f"clock net {net} has no driver")
            edge = "fall" if inverted else "rise"
            if source[0] == "":
                return f"{edge}:port:{net}"
            cell = after.cells[source[0]]
            if library.is_buffer(cell.master) or cell.master.startswith("sg13g2_inv_"):
                inverted ^= cell.master.startswith("sg13g2_inv_")
                net = cell.pins["A"]
                continue
            if cell.name not in final.cells:
                raise ValueError(f"clock source {cell.name} is not in {final.path}")
            return f"{edge}:{final.cell_database_name(cell.name)}/{source[1]}"

    new_registers = {}
    for key, net in plan["wanted"]:
        if key[0] == "pin" and key[1] not in final_cells:
            for name, cell in after.cells.items():
                if library.is_sequential(cell.master) and stem(name) == key[1]:
                    new_registers[name] = cell

    lines = []
    for name, cell in sorted(new_registers.items()):
        if not cell.master.startswith("sg13g2_dfrbpq_"):
            raise ValueError(f"new register {name} is a {cell.master}, which has no scan twin")
        lines.append(f"cell\t{cell_name(name)}\t{SCAN_MASTER}\t{name}")
        for pin, net in sorted(cell.pins.items()):
            if library.direction(cell.master, pin) == "OUTPUT":
                lines.append(f"net\t{new_net_name(net)}")
                lines.append(f"pin\t{cell_name(name)}\t{pin}\tnet:{new_net_name(net)}")
    for name, cell in sorted(plan["cells"].items()):
        lines.append(f"cell\t{cell_name(name)}\t{cell.master}\t{name}")
        for pin, net in sorted(cell.pins.items()):
            if library.direction(cell.master, pin) == "OUTPUT":
                lines.append(f"net\t{new_net_name(net)}")
                lines.append(f"pin\t{cell_name(name)}\t{pin}\tnet:{new_net_name(net)}")
            else:
                lines.append(f"pin\t{cell_name(name)}\t{pin}\t{ref(plan['references'][net])}")
    for key, net in sorted(plan["wanted"]):
        if key[0] == "port":
            lines.append(f"port\t{key[1]}\t{ref(plan['references'][net])}")
            continue
        owner, pin = key[1], key[2]
        if owner in final_cells:
            target = final.cell_database_name(final_cells[owner])
        else:
            target = cell_name([name for name in new_registers if stem(name) == owner][0])
        if pin == "CLK":
            if owner in final_cells:
                raise ValueError(f"the clock of {owner} changes, which this flow does not patch")
            lines.append(f"pin\t{target}\tCLK\tclock:{clock_root(net)}")
        elif owner in final_cells:
            lines.append(f"endpoint\t{target}\t{pin}\t{ref(plan['references'][net])}")
        else:
            lines.append(f"pin\t{target}\t{pin}\t{ref(plan['references'][net])}")
    for name in sorted(new_registers):
        lines.append(f"pin\t{cell_name(name)}\tSCE\tport:scan_en")
    with open(path, "w") as handle:
        handle.write("# generated by scripts/eco_changes.py\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
