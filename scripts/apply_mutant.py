#!/usr/bin/env python3
"""Apply one row of the table of mutants to a copy of the 2.0 sources.

The original and mutated texts take \\n, \\t and \\\\ for a line break, a tab and a
backslash. Every other column is taken as written.
"""
import pathlib
import shutil
import sys

COLUMNS = ["run", "number", "file", "original", "mutated", "proof", "comment"]


def fail(message):
    print(f"apply_mutant: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(text):
    out = []
    characters = iter(text)
    for character in characters:
        if character != "\\":
            out.append(character)
            continue
        following = next(characters, "")
        if following not in ("n", "t", "\\"):
            fail(f"unknown escape '\\{following}' in '{text}'")
        out.append({"n": "\n", "t": "\t", "\\": "\\"}[following])
    return "".join(out)


def read_table(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header must be {' '.join(COLUMNS)}, tab-separated")

    rows = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}: line {line_number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if not row["number"].isdigit() or not all(row[column] for column in COLUMNS[:-1]):
            fail(f"{path}: line {line_number} has an empty field or a mutant number that is not a number")
        row["original"] = unescape(row["original"])
        row["mutated"] = unescape(row["mutated"])
        name = f"{row['run']}-{row['number']}"
        if name in rows:
            fail(f"{path}: {name} is listed twice")
        rows[name] = row
    if not rows:
        fail(f"{path}: no rows")
    return rows


def apply(rows, name, source, out):
    if name not in rows:
        fail(f"no row {name} in the table")
    row = rows[name]
    if row["original"] == row["mutated"]:
        fail(f"{name}: the mutated text equals the original, so the edit changes nothing")

    source = pathlib.Path(source)
    out = pathlib.Path(out)
    if not source.is_dir():
        fail(f"no sources in {source}")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    target = out / row["file"]
    if not target.is_file():
        fail(f"{name}: no file {row['file']} in {source}")
    text = target.read_text()
    count = text.count(row["original"])
    if count != 1:
        fail(f"{name}: the original text is found {count} times in {row['file']}, not once")
    target.write_text(text.replace(row["original"], row["mutated"]))

    if not (out / "formal" / "power" / f"{row['proof']}.sby").is_file():
        fail(f"{name}: no proof formal/power/{row['proof']}.sby")
    print(row["proof"])


def main():
    if len(sys.argv) < 3:
        fail("usage: apply_mutant.py names|proofs TABLE, or apply TABLE NAME SOURCE OUT")
    command, table = sys.argv[1], sys.argv[2]
    rows = read_table(table)

    if command == "names" and len(sys.argv) == 3:
        print(" ".join(rows))
    elif command == "proofs" and len(sys.argv) == 3:
        print(" ".join(sorted({row["proof"] for row in rows.values()})))
    elif command == "apply" and len(sys.argv) == 6:
        apply(rows, *sys.argv[3:])
    else:
        fail("usage: apply_mutant.py names|proofs TABLE, or apply TABLE NAME SOURCE OUT")


if __name__ == "__main__":
    main()
