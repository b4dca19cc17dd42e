#!/usr/bin/env python3
"""Stands in for sign-off's port buffer item at the top, on the ports that join a partition pin alone.

Sign-off reads a partition as a cell, so a top port wired straight to a partition pin counts as meeting
logic. Such a port is buffered inside the partition: its pin drives one buffer or delay buffer (input
port) or is driven by one (output port), with antenna diodes beside it at most. The check reads the
final DEFs of both levels and prints one PASS or FAIL line for each rule. Anything unreadable fails.
"""

import argparse
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
DIODE = re.compile(r"^sg13g2_antenna")


class Unreadable(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(2)


def read_def(path):
    """Masters by instance, and each net's connections as (instance or PIN, pin)."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS", path), re.M):
        masters[match.group(1)] = match.group(2)
    nets = {}
    for block in re.split(r"^\s*- ", section(text, "NETS", path), flags=re.M)[1:]:
        name = block.split(None, 1)[0]
        head = block.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not masters or not nets:
        raise Unreadable(f"{path}: no components or nets")
    return masters, nets


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-master", default="eoc_partition")
    args = parser.parse_args()

    try:
        top_masters, top_nets = read_def(args.top_def)
        masters, nets = read_def(args.partition_def)
    except Unreadable as error:
        print(f"FAIL read: {error}")
        return 1

    # partition pins that a top port reaches with nothing else on the net but antenna diodes
    reached = set()
    ports = 0
    for name, connections in top_nets.items():
        pins = [pin for owner, pin in connections if owner == "PIN"]
        others = [(owner, pin) for owner, pin in connections if owner != "PIN"]
        if len(pins) != 1 or not others:
            continue
        kinds = [top_masters.get(unescape(owner), top_masters.get(owner, "?")) for owner, _ in others]
        blocks = [pin for (owner, pin), kind in zip(others, kinds) if kind == args.partition_master]
        if blocks and all(kind == args.partition_master or DIODE.match(kind) for kind in kinds):
            ports += 1
            reached.update(blocks)
    if ports == 0:
        print("FAIL ports: no top port reaches a partition pin alone")
        return 1

    # each such partition pin behind exactly one buffer
    by_pin = {}
    for name, connections in nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                by_pin[pin] = connections
    failed = []
    for pin in sorted(reached):
        connections = by_pin.get(pin)
        if connections is None:
            failed.append(f"{pin}: no net at the partition's port")
            continue
        cells = [(masters.get(unescape(owner), masters.get(owner, "?")), cell_pin)
                 for owner, cell_pin in connections if owner != "PIN"]
        buffers = [(master, cell_pin) for master, cell_pin in cells if BUFFER.match(master)]
        strays = [master for master, _ in cells if not BUFFER.match(master) and not DIODE.match(master)]
        if len(buffers) != 1 or strays:
            failed.append(f"{pin}: {', '.join(f'{m}/{p}' for m, p in cells) or 'no cell'}")
    if failed:
        print(f"FAIL partition_pins: {len(failed)} of {len(reached)} partition pins that top ports reach "
              f"are not behind one buffer: {'; '.join(failed[:5])}")
        return 1
    print(f"PASS partition_pins: {ports} top ports reach {len(reached)} partition pins, each behind one buffer "
          f"and nothing else but antenna diodes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
