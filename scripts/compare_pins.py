#!/usr/bin/env python3
"""Fails unless two abstract LEFs of a level have the same outline and the same pins, in the same order,
with the same direction, use, layers and shapes. Antenna figures and obstructions may differ, since they
follow the layout inside the level."""
import argparse
import sys

from pin_table import read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="LEF of the released layout")
    parser.add_argument("new", help="LEF of the new layout")
    args = parser.parse_args()

    released_width, released_height, released = read_lef(args.released)
    new_width, new_height, new = read_lef(args.new)
    faults = []
    if (released_width, released_height) != (new_width, new_height):
        faults.append(f"outline {new_width} x {new_height} um, released {released_width} x {released_height} um")
    released_names = [pin[0] for pin in released]
    new_names = [pin[0] for pin in new]
    if released_names != new_names:
        missing = sorted(set(released_names) - set(new_names))
        extra = sorted(set(new_names) - set(released_names))
        faults.append(f"pin names or order differ: {len(missing)} missing ({', '.join(missing[:3])}), "
                      f"{len(extra)} new ({', '.join(extra[:3])})")
    shapes = {pin[0]: pin[1:] for pin in released}
    differ = [pin[0] for pin in new if pin[0] in shapes and shapes[pin[0]] != pin[1:]]
    if differ:
        faults.append(f"{len(differ)} pins differ in direction, use or shapes, such as {', '.join(differ[:3])}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(new)} pins against {len(released)} released, outline {new_width} x {new_height} um: "
          f"{'differ' if faults else 'equal'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
