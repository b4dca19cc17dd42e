#!/usr/bin/env python3
"""Runs the hand-off check on edited copies of a generated SDC: each must end as expected.txt says."""
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
LEVEL = "eoc_partition"
SDC = f"{LEVEL}.func.fast.sdc"


def edit(sdc, action, words):
    text = sdc.read_text()
    if action == "raise":
        pattern, side, amount = words
        side = side.lstrip("-")
        line = re.compile(rf"^(set_output_delay .*-{side} )(-?[0-9.]+)( \[get_ports {re.escape(pattern)}\])$", re.M)
        text, count = line.subn(lambda m: f"{m.group(1)}{float(m.group(2)) + float(amount):.4f}{m.group(3)}", text)
        if count != 1:
            sys.exit(f"raise {pattern}: {count} lines matched, not one")
    elif action == "prepend":
        text = " ".join(words) + "\n" + text
    elif action == "append":
        text += " ".join(words) + "\n"
    elif action not in ("keep", "remove"):
        sys.exit(f"unknown edit {action}")
    sdc.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=str(ROOT / "build" / "views" / LEVEL))
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff-runs" / "partition-full"))
    args = parser.parse_args()
    good = Path(args.views) / SDC
    if not good.is_file():
        print(f"BAD no {good}: run make handoff LEVEL={LEVEL} first")
        return 1

    bad = 0
    for line in (HERE / "expected.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, status, rest = re.split(r"\s{2,}", line.strip(), maxsplit=2)
        expect, change = re.split(r"\s{2,}", rest, maxsplit=1)
        action, *words = change.split()
        with tempfile.TemporaryDirectory() as work:
            views = Path(work)
            sdc = views / SDC
            shutil.copy(good, sdc)
            edit(sdc, action, words)
            make = ["make", "-s", "-k", f"LEVEL={LEVEL}", f"VIEWS={views}", f"PARTITION_SIGNOFF={args.signoff}",
                    "HANDOFF_MODES=func", "VIEW_CORNERS=fast", f"{views}/check/func_fast/hold.rpt"]
            subprocess.run(make, cwd=ROOT, capture_output=True, text=True, timeout=900)
            if action == "remove":
                (views / "check" / "func_fast" / words[0]).unlink(missing_ok=True)
            compare = [sys.executable, "scripts/compare_handoff.py", "--level", LEVEL, "--views", str(views),
                       "--signoff", args.signoff, "--modes", "func", "--corners", "fast"]
            result = subprocess.run(compare, cwd=ROOT, capture_output=True, text=True, timeout=300)
        ok = result.returncode == int(status) and any(out.startswith(expect) for out in result.stdout.splitlines())
        print(f"{'ok ' if ok else 'BAD'} {name}: exit {result.returncode}, "
              f"{'printed' if ok else 'expected'} '{expect}'")
        if not ok:
            print("    " + "\n    ".join(result.stdout.strip().splitlines()[-4:]))
            bad = 1
    return bad


if __name__ == "__main__":
    sys.exit(main())
