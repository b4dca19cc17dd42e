#!/usr/bin/env python3
"""Copy the design's sources to a folder of their own and apply the change's patches there.

The committed sources stay as released. Every path of the copied design files
that names a copied file is pointed at the copy, so that the simulator and
sign-off read the patched sources.
"""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "designs", "tests", "tools"]


def touched_paths(patch):
    paths = []
    for line in patch.read_text().splitlines():
        match = re.match(r"^\+\+\+ (\S+)", line)
        if match and match.group(1) != "/dev/null":
            paths.append(pathlib.PurePosixPath(match.group(1)).relative_to("b"))
    return paths


def repoint(value, out):
    if isinstance(value, str):
        return str(out / value) if (out / value).is_file() else value
    if isinstance(value, list):
        return [repoint(item, out) for item in value]
    if isinstance(value, dict):
        return {key: repoint(item, out) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    patches = [pathlib.Path(name) for name in args.patches]
    folders = set(COPIED)
    files = set()
    for patch in patches:
        for path in touched_paths(patch):
            if len(path.parts) > 1:
                folders.add(path.parts[0])
            else:
                files.add(path.name)

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in sorted(folders):
        if pathlib.Path(folder).is_dir():
            shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    for name in sorted(files):
        if pathlib.Path(name).is_file():
            shutil.copy2(name, out / name)

    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_sources: {patch} does not apply")
        rejects = list(out.rglob("*.rej"))
        if rejects:
            sys.exit(f"eco_sources: {patch} left {rejects[0]}")

    for design in sorted(out.glob("designs/*.json")) + sorted(out.glob("design.json")):
        text = json.loads(design.read_text())
        design.write_text(json.dumps(repoint(text, out), indent=2) + "\n")
        print(f"eco_sources: {design} points at the patched copies")

    outside = sorted(folders - set(COPIED)) + sorted(files)
    if outside:
        print(f"eco_sources: the patches also touch {', '.join(outside)}, copied but not read by the ECO flow")


if __name__ == "__main__":
    main()
