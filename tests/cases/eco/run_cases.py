#!/usr/bin/env python3
"""Each case's patched netlist against before.v and final.v: the change finder's register
table must hold exactly the rows of expected.txt, and the report and patch every line of it."""
import os
import pathlib
import subprocess
import sys
import tempfile

here = pathlib.Path(__file__).resolve().parent
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
finder = here.parents[2] / "scripts" / "eco_changes.py"


def register_rows(report):
    lines = report.splitlines()
    start = lines.index("register\tclass\tpins") + 1
    rows = []
    for line in lines[start:]:
        if not line:
            break
        rows.append(line)
    return rows


failed = 0
with tempfile.TemporaryDirectory() as scratch:
    for case in sorted(path for path in here.iterdir() if (path / "after.v").exists()):
        report = pathlib.Path(scratch, f"{case.name}.rpt")
        patch = pathlib.Path(scratch, f"{case.name}.tsv")
        options = (case / "options").read_text().split() if (case / "options").exists() else []
        result = subprocess.run([sys.executable, str(finder), "--before", str(here / "before.v"),
                                 "--after", str(case / "after.v"), "--final", str(here / "final.v"),
                                 "--lef", str(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
                                 "--lib", str(kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
                                 "--report", str(report), "--patch", str(patch), *options],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(f"BAD {case.name}: exit {result.returncode}\n{result.stderr}")
            failed += 1
            continue
        text = report.read_text()
        patch_lines = patch.read_text().splitlines()
        expected = [line for line in (case / "expected.txt").read_text().splitlines() if line]
        faults = []
        for line in expected:
            if line.startswith("patch "):
                if line[len("patch "):] not in patch_lines:
                    faults.append(f"patch lacks '{line[6:]}'")
            elif line not in text.splitlines():
                faults.append(f"report lacks '{line}'")
        wanted_rows = {line for line in expected if len(line.split("\t")) == 3 and not line.startswith("patch ")}
        extra = set(register_rows(text)) - wanted_rows
        faults += [f"report has '{row}' too" for row in sorted(extra)]
        if faults:
            print(f"BAD {case.name}: " + "; ".join(faults))
            failed += 1
        else:
            print(f"ok  {case.name}")
print(f"{'failed' if failed else 'passed'}: {failed} of the change finder's cases wrong")
sys.exit(1 if failed else 0)
