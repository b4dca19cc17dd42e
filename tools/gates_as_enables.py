#!/usr/bin/env python3
"""Copy a flat netlist from stdin to stdout with its clock gates turned into enables.

Every sg13g2_slgcp_1 whose instance matches none of the --keep patterns goes. The
flip-flops on its gated clock move to its input clock, and a mux ahead of each D
takes the gate's enable, so that each flop reloads its own Q while the gate would
be closed. SCE is dropped, as scan_en is held at 0 in the check. --alias FROM=TO names
two kept gates that never close: flip-flops that would move to the output of FROM take
that of TO, the clock that their 1.3 twins have.
"""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def spelled(net):
    """A net as the netlist writes it: an escaped name ends in a space."""
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--keep", nargs="*", default=[], help="gate instances that stay, as patterns")
    parser.add_argument("--alias", nargs="*", default=[], help="FROM=TO, two kept gates that never close")
    args = parser.parse_args()
    text = sys.stdin.read()

    gates = {}
    outputs = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(2), match.group(3).strip().lstrip("\\"), match.group(4)
        if cell != "sg13g2_slgcp_1":
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        outputs[name] = pins["GCLK"]
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep):
            gates[pins["GCLK"]] = (name, pins["CLK"], pins["GATE"])

    aliases = {}
    for pair in args.alias:
        source, _, target = pair.partition("=")
        if source not in outputs or target not in outputs:
            sys.exit(f"gates_as_enables: no gate {source if source not in outputs else target}")
        aliases[outputs[source]] = outputs[target]

    nested = [name for name, clk, _ in gates.values() if clk in gates]
    if nested:
        sys.exit(f"gates_as_enables: {', '.join(nested)} hang below another gate that goes")

    moved = {net: 0 for net in gates}
    wires = []

    def rewrite(match):
        cell, body = match.group(2), match.group(4)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell == "sg13g2_slgcp_1" and pins.get("GCLK") in gates:
            return ""
        loads = [pin for pin, net in pins.items() if net in gates]
        if not loads:
            return match.group(0)
        if loads != ["CLK"] or not {"D", "Q"} <= pins.keys():
            sys.exit(f"gates_as_enables: {match.group(3).strip()} takes a gated clock on {', '.join(loads)}")
        gclk = pins["CLK"]
        gate = gates[gclk][2]
        clk = aliases.get(gates[gclk][1], gates[gclk][1])
        moved[gclk] += 1
        hold = f"gate_enable_{len(wires) + 1}"
        wires.append(hold)
        flop = PIN.sub(lambda pin: f".CLK({spelled(clk)})" if pin.group(1) == "CLK"
                       else f".D({hold})" if pin.group(1) == "D" else pin.group(0), match.group(0))
        mux = (f"{match.group(1)}sg13g2_mux2_1 {hold}_mux (.A0({spelled(pins['Q'])}), "
               f".A1({spelled(pins['D'])}), .S({spelled(gate)}), .X({hold}));\n")
        return mux + flop

    text = INSTANCE.sub(rewrite, text)
    empty = [gates[net][0] for net, count in moved.items() if count == 0]
    if empty:
        sys.exit(f"gates_as_enables: no flip-flop behind {', '.join(empty)}")
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    text, count = re.subn(r"^(module\s[^;]*;\n)", lambda head: head.group(1) + declarations, text,
                          count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit("gates_as_enables: no module header")
    sys.stdout.write(text)
    print(f"gates_as_enables: {len(gates)} gates taken as enables of {len(wires)} flip-flops", file=sys.stderr)


if __name__ == "__main__":
    main()
