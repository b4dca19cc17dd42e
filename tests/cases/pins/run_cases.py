#!/usr/bin/env python3
"""Runs the pin comparison on cases made from tests/cases/pins/released.lef: the same pins with other
antenna figures and obstructions must pass, and every change of outline, name, order, direction or
shape must fail."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
RELEASED = ROOT / "tests" / "cases" / "pins" / "released.lef"

# name, replacements in the released text, whether the comparison must pass
CASES = [
    ("same", [], True),
    ("antenna_and_obstruction", [("ANTENNAGATEAREA 0.213200", "ANTENNAGATEAREA 0.426400"),
                                 ("RECT 0.0 0.0 100.0 50.0", "RECT 1.0 1.0 99.0 49.0")], True),
    ("pin_moved", [("RECT 10.0 49.28 10.2 50.0", "RECT 10.48 49.28 10.68 50.0")], False),
    ("pin_layer", [("LAYER Metal3 ;\n        RECT 99.28", "LAYER Metal4 ;\n        RECT 99.28")], False),
    ("pin_direction", [("DIRECTION OUTPUT", "DIRECTION INOUT")], False),
    ("pin_renamed", [("PIN data[1]", "PIN data[2]"), ("END data[1]", "END data[2]")], False),
    ("outline", [("SIZE 100.0 BY 50.0", "SIZE 100.48 BY 50.0")], False),
]


def main():
    released = RELEASED.read_text()
    bad = 0
    with tempfile.TemporaryDirectory() as work:
        for name, changes, passes in CASES:
            text = released
            for old, new in changes:
                if old not in text:
                    sys.exit(f"case {name}: '{old}' is not in {RELEASED}")
                text = text.replace(old, new)
            case = Path(work) / f"{name}.lef"
            case.write_text(text)
            result = subprocess.run([sys.executable, "scripts/compare_pins.py", str(RELEASED), str(case)],
                                    cwd=ROOT, capture_output=True, text=True)
            ok = result.returncode == (0 if passes else 1) and ("FAIL" in result.stdout) != passes
            bad += not ok
            last = (result.stdout.strip().splitlines() or [result.stderr.strip()[-200:]])[-1]
            print(f"{'ok ' if ok else 'BAD'} {name}: exit {result.returncode}, {last}")
    print(f"{len(CASES) - bad} cases as expected, {bad} not")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
