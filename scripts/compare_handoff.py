#!/usr/bin/env python3
"""Compares the fresh sessions on the standalone SDCs with sign-off's slack, per mode, corner and path group."""
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SIDES = {"max": ("setup", "setup.rpt"), "min": ("hold", "hold.rpt")}

# The timer's path report does not always hold the worst path of the path-delay group: sign-off's
# report of p09 (functional, slow corner) shows col_req[0] at 0.0528 ns, while its figure and the
# worst slack name col_req[5] at 0.0387 ns, and a fresh OpenROAD session's report misses it alike. That group
# is shown but judged only through the overall worst slack.
UNJUDGED = "path delay"

# A warning or error with these words while the SDC is read means the timer dropped part of a line
REJECTED = re.compile(r"\[ERROR|not found|ignored|unknown|invalid|Error:", re.IGNORECASE)
# An SDC for the chip names no file of the sign-off installation or of this machine
NOT_STANDALONE = re.compile(r"^\s*source\b|/opt/|/work/|/var/|/home/|/tmp/|\$::env|\benv\(")


class Fault(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError:
        raise Fault(f"missing: {path}")


def fresh_groups(path):
    """Worst slack of each group in the fresh session's 'report_checks -format end' report."""
    groups = {}
    group = None
    for line in read(path).splitlines():
        words = line.split()
        match = re.match(r"^(max|min)_delay/(setup|hold) group (.+)$", line.strip())
        if match:
            group = match.group(3)
            continue
        if group and words and words[-1] in ("(MET)", "(VIOLATED)"):
            groups[group] = min(groups.get(group, float("inf")), float(words[-2]))
            group = None
    if not groups:
        raise Fault(f"no path group in {path}")
    return groups


def signoff_groups(path):
    """Worst slack of each group in sign-off's full path report."""
    groups = {}
    group = None
    for line in read(path).splitlines():
        match = re.match(r"^Path Group: (.+)$", line.strip())
        if match:
            group = match.group(1)
            continue
        match = re.match(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if group is None:
                raise Fault(f"{path}: slack without a path group")
            groups[group] = min(groups.get(group, float("inf")), float(match.group(1)))
            group = None
    if not groups:
        raise Fault(f"no path group in {path}")
    return groups


def worst(path, side):
    for line in read(path).splitlines():
        words = line.split()
        if len(words) == 3 and words[:2] == ["worst", side]:
            return float(words[2])
    raise Fault(f"no worst {side} slack in {path}")


def sdc_faults(sdc, log):
    faults = []
    for number, line in enumerate(read(sdc).splitlines(), 1):
        if not line.lstrip().startswith("#") and NOT_STANDALONE.search(line):
            faults.append(f"{sdc}:{number} is not standalone: {line.strip()}")
    text = read(log)
    if "check: SDC read" not in text:
        faults.append(f"{log}: the SDC was not read to its end")
    reading = text.split("check: reading", 1)[-1].split("check: SDC read", 1)[0]
    for line in reading.splitlines():
        if ("[WARNING" in line or "[ERROR" in line or "Error" in line) and REJECTED.search(line):
            faults.append(f"{log}: {line.strip()}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="views folder with LEVEL.MODE.CORNER.sdc and check/MODE_CORNER")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--limit", type=float, default=0.005, help="largest difference in ns")
    args = parser.parse_args()

    views = Path(args.views)
    signoff = Path(args.signoff)
    failed = 0
    try:
        figures = json.loads(read(signoff / "report.json"))["figures"]
    except (Fault, ValueError, KeyError) as error:
        print(f"FAIL missing: sign-off figures of {signoff}: {error}")
        return 1

    print(f"{'mode':6} {'corner':6} {'check':6} {'group':14} {'sign-off':>10} {'fresh':>10} {'diff ps':>8}")
    for mode in args.modes:
        for corner in args.corners:
            name = CORNERS[corner]
            check = views / "check" / f"{mode}_{corner}"
            sdc = views / f"{args.level}.{mode}.{corner}.sdc"
            try:
                for fault in sdc_faults(sdc, check / "session.log"):
                    print(f"FAIL sdc: {fault}")
                    failed += 1
                for side, (word, report) in SIDES.items():
                    ours = fresh_groups(check / report)
                    theirs = signoff_groups(signoff / "timing" / mode / name / report)
                    key = f"{word}_slack_{mode}_{name}_ns"
                    if key not in figures:
                        raise Fault(f"figure {key} in {signoff}/report.json")
                    rows = [(group, theirs.get(group), ours.get(group)) for group in sorted(set(ours) | set(theirs))]
                    rows.append(("all", figures[key], worst(check / "worst.txt", side)))
                    for group, before, after in rows:
                        if before is None or after is None:
                            print(f"FAIL group: {mode} {corner} {word} {group} only in "
                                  f"{'the fresh session' if before is None else 'sign-off'}")
                            failed += 1
                            continue
                        difference = (after - before) * 1000
                        if group == UNJUDGED:
                            print(f"{mode:6} {corner:6} {word:6} {group:14} {before:10.4f} {after:10.4f} {difference:8.1f}"
                                  "  not judged")
                            continue
                        bad = abs(difference) > args.limit * 1000
                        print(f"{mode:6} {corner:6} {word:6} {group:14} {before:10.4f} {after:10.4f} {difference:8.1f}"
                              f"{'  over the limit' if bad else ''}")
                        if bad:
                            print(f"FAIL slack: {mode} {corner} {word} {group} differs by {difference:.1f} ps")
                            failed += 1
            except Fault as fault:
                print(f"FAIL missing: {mode} {corner}: {fault}")
                failed += 1
    print(f"{args.level}: {'FAIL' if failed else 'PASS'}, {failed} faults, limit {args.limit * 1000:.0f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
