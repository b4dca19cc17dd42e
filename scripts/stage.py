#!/usr/bin/env python3
"""Run one flow stage unless its inputs are unchanged since its last good run.

The stamp is a digest of the command, the named environment variables and the
content of every input file, so a touched but unchanged file does not rerun
the stage, and a changed file does even if it is older than the outputs.
"""
import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import time


def digest(command, inputs, variables):
    sha = hashlib.sha256()
    sha.update("\0".join(command).encode())
    for name in sorted(variables):
        sha.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in sorted(set(inputs)):
        sha.update(f"\0{path}\0".encode())
        try:
            sha.update(pathlib.Path(path).read_bytes())
        except OSError:
            sys.exit(f"stage: input {path} is missing")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--dir", required=True, help="build folder of the level")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="variables that the stage reads")
    parser.add_argument("--fail-on", nargs="*", default=[], help="log text that fails the stage")
    argv = sys.argv[1:]
    if "--" not in argv:
        parser.error("the command follows --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]

    build = pathlib.Path(args.dir)
    stamp = build / "stamps" / f"{args.name}.sha256"
    log = build / "logs" / f"{args.name}.log"
    stamp.parent.mkdir(parents=True, exist_ok=True)
    log.parent.mkdir(parents=True, exist_ok=True)

    key = digest(command, args.inputs, args.env)
    outputs_there = all(pathlib.Path(p).exists() for p in args.outputs)
    if outputs_there and stamp.exists() and stamp.read_text().strip() == key:
        print(f"stage {args.name}: inputs unchanged, kept")
        return 0
    # STAGE_CHECK_ONLY=1 reports a stage that would run and stops there
    if os.environ.get("STAGE_CHECK_ONLY"):
        print(f"stage {args.name}: inputs changed or outputs missing, would run")
        return 1

    stamp.unlink(missing_ok=True)
    print(f"stage {args.name}: running, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    text = log.read_text(errors="replace")
    failed = [pattern for pattern in args.fail_on if pattern in text]
    missing = [p for p in args.outputs if not pathlib.Path(p).exists()]
    if result.returncode != 0 or failed or missing:
        tail = "\n".join(text.splitlines()[-25:])
        print(tail)
        reason = f"exit {result.returncode}" if result.returncode else ""
        reason += f" log has {failed}" if failed else ""
        reason += f" missing {missing}" if missing else ""
        print(f"stage {args.name}: FAILED ({reason.strip()}) after {elapsed:.0f} s")
        return 1
    stamp.write_text(key + "\n")
    print(f"stage {args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
