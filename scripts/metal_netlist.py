#!/usr/bin/env python3
"""Apply a metal fix's connection table to a gate-level netlist, to prove the fix before it is routed."""
import argparse
import re
import sys


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"metal_netlist: {path}:{number}: expected instance, pin and net")
        rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    rows = read_table(args.table)
    wires = set(re.findall(r"^\s*wire\s+(\\\S+|\S+)\s*;", text, re.M))
    wires = {name.lstrip("\\") for name in wires}

    changes = {}
    for instance, pin, net in rows:
        changes.setdefault(instance, []).append((pin, net))

    for instance, pins in changes.items():
        pattern = re.compile(r"(\n\s*\w+\s+" + re.escape(escaped(instance).rstrip()) + r"\s*\()(.*?)(\);)", re.S)
        found = pattern.search(text)
        if not found:
            sys.exit(f"metal_netlist: no instance {instance}")
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(2)))
        for pin, net in pins:
            connections[pin] = escaped(net)
        body = ",\n    ".join(f".{pin}({net})" for pin, net in sorted(connections.items()))
        text = text[:found.start()] + found.group(1) + body + found.group(3) + text[found.end():]

    new = sorted({net for _, _, net in rows if net not in wires})
    for net in new:
        if not net.startswith("fix_"):
            sys.exit(f"metal_netlist: {net} is neither in the netlist nor a new fix_ net")
    header = re.search(r"\n\s*wire\s", text)
    declarations = "".join(f"\n wire {escaped(net)};" for net in new)
    text = text[:header.start()] + declarations + text[header.start():]
    open(args.out, "w").write(text)
    print(f"metal_netlist: {len(rows)} pins on {len(changes)} instances, {len(new)} new nets")


if __name__ == "__main__":
    main()
