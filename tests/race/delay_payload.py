#!/usr/bin/env python3
"""Give every register but the payload register a late view of payload_in in a destination netlist.

The combinational cells that payload_in reaches are duplicated. One copy reads
payload_in directly and drives only the payload register's flops, the other
reads it through a transport delay and drives every other register.
"""
import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = re.compile(rf"^({IDENTIFIER})\s*(?:\[\s*(\d+)\s*\])?$")
CONSTANT = re.compile(r"^\d*'[bB][01xXzZ]+$")
RANGE = re.compile(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*")
INSTANCE = re.compile(rf"^([A-Za-z_][A-Za-z0-9_$]*)\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
PIN = re.compile(r"^\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
DELAYED_BUS = "payload_in_delayed"


class NetlistError(Exception):
    pass


def spaced(text):
    """An escaped name ends at white space, which stripping took away."""
    return text + " " if re.search(r"\\\S+$", text) else text


def read_cells(liberty):
    """Pin directions of every cell, and whether it holds state."""
    with open(liberty) as handle:
        text = handle.read()
    cells = {}
    starts = list(re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
            direction = re.search(r'\bdirection\s*:\s*"?(input|output|inout)', body[pin.end():])
            if not direction:
                raise NetlistError(f"{liberty}: pin {pin.group(1)} of {match.group(1)} has no direction")
            pins[pin.group(1)] = direction.group(1)
        sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
        cells[match.group(1)] = (pins, sequential)
    if not cells:
        raise NetlistError(f"{liberty}: no cells")
    return cells


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text).strip()
    if not text.endswith("endmodule"):
        raise NetlistError("the netlist does not end with endmodule")
    parts = [part.strip() for part in text[: -len("endmodule")].split(";")]
    if parts[-1]:
        raise NetlistError(f"text after the last statement: {parts[-1][:80]}")
    return parts[:-1]


def split_connections(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current.strip())
    return parts


class Instance:
    def __init__(self, kind, name, text, sequential):
        self.kind = kind
        self.name = name
        self.text = text
        self.sequential = sequential
        self.inputs = {}
        self.outputs = {}

    def input_nets(self):
        return [net for net, _ in self.inputs.values() if net is not None]

    def output_nets(self):
        return [net for net, _ in self.outputs.values() if net is not None]


class Netlist:
    def __init__(self, text, cells):
        self.module = None
        self.declarations = []
        self.vectors = {}
        self.ports = {}
        self.instances = []
        for statement in statements(text):
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                if self.module is not None:
                    raise NetlistError("more than one module")
                self.module = statement
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, statement)
            elif keyword == "assign":
                self.assign(statement)
            else:
                self.instance(statement, cells)
        if self.module is None:
            raise NetlistError("no module")

    def declare(self, keyword, statement):
        self.declarations.append(spaced(statement))
        rest = statement[len(keyword):].strip()
        width = RANGE.match(rest)
        if width:
            rest = rest[width.end():]
        for name in rest.split(","):
            name = name.strip()
            if not re.fullmatch(IDENTIFIER, name):
                raise NetlistError(f"declaration not understood: {statement}")
            if width:
                self.vectors[name] = (int(width.group(1)), int(width.group(2)))
            if keyword != "wire":
                self.ports[name] = keyword

    def connection(self, expression):
        """A scalar net as (name or name[bit], text), or a constant as (None, text)."""
        expression = expression.strip()
        if CONSTANT.match(expression):
            return None, expression
        match = NET.match(expression)
        expression = spaced(expression)
        if not match:
            raise NetlistError(f"connection not understood: {expression}")
        name, bit = match.groups()
        if bit is None and name in self.vectors:
            raise NetlistError(f"a whole vector on a scalar pin: {expression}")
        return (name if bit is None else f"{name}[{bit}]"), expression

    def assign(self, statement):
        match = ASSIGN.match(statement)
        if not match:
            raise NetlistError(f"assignment not understood: {statement}")
        instance = Instance("assign", None, statement, False)
        instance.outputs["Y"] = self.connection(match.group(1))
        instance.inputs["A"] = self.connection(match.group(2))
        if instance.outputs["Y"][0] is None:
            raise NetlistError(f"assignment to a constant: {statement}")
        self.instances.append(instance)

    def instance(self, statement, cells):
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"statement not understood: {statement[:120]}")
        kind, name, connections = match.groups()
        if kind not in cells:
            raise NetlistError(f"cell {kind} of {name} is not in the library")
        directions, sequential = cells[kind]
        instance = Instance(kind, name, statement, sequential)
        for connection in split_connections(connections):
            pin = PIN.match(connection)
            if not pin:
                raise NetlistError(f"pin connection not understood in {name}: {connection}")
            pin_name, expression = pin.groups()
            direction = directions.get(pin_name)
            if direction not in ("input", "output"):
                raise NetlistError(f"{kind} has no input or output pin {pin_name} ({name})")
            if expression.strip():
                side = instance.inputs if direction == "input" else instance.outputs
                side[pin_name] = self.connection(expression)
        self.instances.append(instance)


def copy_name(name, side):
    """The name of a net or an instance in one of the two copies."""
    base, bit = NET.match(name).groups()
    text = base[1:] if base.startswith("\\") else base
    if bit is not None:
        text += f"[{bit}]"
    if text == base and bit is None:
        return f"{base}_{side}"
    return f"\\{text}_{side} "


def write(instance, name, rename_input, rename_output):
    inputs = {pin: rename_input(net, text) for pin, (net, text) in instance.inputs.items()}
    outputs = {pin: rename_output(net, text) for pin, (net, text) in instance.outputs.items()}
    if instance.kind == "assign":
        return f"  assign {outputs['Y']} = {inputs['A']};"
    connections = ",\n".join(f"    .{pin}({text})" for pin, text in {**outputs, **inputs}.items())
    return f"  {instance.kind} {name} (\n{connections}\n  );"


def rewrite(text, cells, width, delay):
    netlist = Netlist(text, cells)
    instances = netlist.instances
    for port, direction in (("payload_in", "input"), ("payload", "output")):
        if netlist.vectors.get(port) != (width - 1, 0) or netlist.ports.get(port) != direction:
            raise NetlistError(f"{port} is not an {direction} [{width - 1}:0]")

    # Payload register
    payload_flops = {}
    for index, instance in enumerate(instances):
        if instance.sequential:
            for net in instance.output_nets():
                match = re.fullmatch(r"payload\[(\d+)\]", net)
                if match:
                    payload_flops[int(match.group(1))] = index
    if not payload_flops:
        raise NetlistError("no flop drives payload[...]")
    missing = sorted(set(range(width)) - set(payload_flops))
    if missing:
        raise NetlistError(f"{len(missing)} of {width} bits of payload have no flop, first payload[{missing[0]}]")
    payload_indexes = set(payload_flops.values())

    # Cone of payload_in
    readers = {}
    drivers = {}
    for index, instance in enumerate(instances):
        for net in instance.input_nets():
            readers.setdefault(net, []).append(index)
        for net in instance.output_nets():
            if net in drivers:
                raise NetlistError(f"{net} has two drivers")
            drivers[net] = index
    bus = {f"payload_in[{bit}]" for bit in range(width)}
    cone = set()
    cone_nets = set()
    pending = list(bus)
    while pending:
        for index in readers.get(pending.pop(), []):
            instance = instances[index]
            if instance.sequential or index in cone:
                continue
            cone.add(index)
            for net in instance.output_nets():
                if netlist.ports.get(NET.match(net).group(1)) == "output":
                    raise NetlistError(f"payload_in reaches the output {net} through logic")
                cone_nets.add(net)
                pending.append(net)

    # Each register's side, and the cone cells that each side needs
    needed = {"direct": set(), "delayed": set()}
    for index, instance in enumerate(instances):
        if not instance.sequential:
            continue
        side = "direct" if index in payload_indexes else "delayed"
        pending = [net for net in instance.input_nets() if net in cone_nets]
        while pending:
            driver = drivers[pending.pop()]
            if driver not in needed[side]:
                needed[side].add(driver)
                pending += [net for net in instances[driver].input_nets() if net in cone_nets]
    unused = cone - needed["direct"] - needed["delayed"]
    if unused:
        raise NetlistError(f"{len(unused)} cells reached by payload_in drive no register")

    def renamer(side):
        def rename(net, text):
            if net in cone_nets:
                return copy_name(net, side)
            if side == "delayed" and net in bus:
                return f"{DELAYED_BUS}[{net[len('payload_in['):-1]}]"
            return text
        return rename

    lines = ["// Written by tests/race/delay_payload.py: every register but the payload register",
             f"// sees payload_in {delay} ns late",
             f"{netlist.module};"]
    lines += [f"  {declaration};" for declaration in netlist.declarations]
    lines.append(f"  wire [{width - 1}:0] {DELAYED_BUS};")
    for side in ("direct", "delayed"):
        for index in sorted(needed[side]):
            lines += [f"  wire {copy_name(net, side)};" for net in instances[index].output_nets()]
    lines.append(f"  assign #{delay} {DELAYED_BUS} = payload_in;")
    moved = 0
    for index, instance in enumerate(instances):
        if index in cone:
            for side in ("direct", "delayed"):
                if index in needed[side]:
                    name = copy_name(instance.name, side) if instance.name else None
                    lines.append(write(instance, name, renamer(side), renamer(side)))
        elif instance.sequential and any(net in cone_nets or net in bus for net in instance.input_nets()):
            side = "direct" if index in payload_indexes else "delayed"
            moved += side == "delayed"
            lines.append(write(instance, instance.name, renamer(side), lambda net, text: text))
        else:
            lines.append(f"  {spaced(instance.text)};")
    lines.append("endmodule")
    summary = (f"{len(payload_flops)} payload flops, {len(cone)} cells reached by payload_in, "
               f"{len(needed['direct'])} copied for the payload register and {len(needed['delayed'])} "
               f"delayed for {moved} other registers")
    return "\n".join(lines) + "\n", summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--width", type=int, required=True, help="bits of payload_in and payload")
    parser.add_argument("--delay", default="0.3", help="ns")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    try:
        cells = read_cells(args.liberty)
        with open(args.netlist) as handle:
            text, summary = rewrite(handle.read(), cells, args.width, args.delay)
    except (NetlistError, OSError) as error:
        sys.exit(f"delay_payload: {error}")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"delay_payload: {summary}")


if __name__ == "__main__":
    main()
