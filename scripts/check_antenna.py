#!/usr/bin/env python3
"""Judges the antenna report (.lyrdb) of the kit's deck, run stricter by scripts/antenna_strict.sh."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# A metal ratio up to 220, against the rule's 200, may stand on this stricter reading, as the
# sign-off notes for this kit allow. The reading goes beyond the kit's own deck, which credits a
# diode joined at any layer, so a small excess is tolerated there and nowhere else.
METAL_RULE = "Ant.b"
METAL_LIMIT = 200.0
METAL_ALLOWED = 220.0

# The deck's last rule, whose category is missing from a report that stops part-way
LAST_RULE = "Ant.i"

# Cumulative ratio that each rule of the deck compares, by the layer in its name
METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}


def ratio_name(rule):
    family, _, layer = rule.partition("_")
    if family in ("Ant.b", "Ant.e") and layer in METALS:
        return "m1_ratio" if layer == "Metal1" else f"sum_m1_{METALS[layer]}"
    if family in ("Ant.d", "Ant.f") and layer in VIAS:
        return f"sum_{VIAS[layer]}" if layer == "Via1" else f"sum_v1_{VIAS[layer]}"
    return None


class Unreadable(Exception):
    pass


def parse_value(text):
    """One <value> as (tag, kind, body): '[#m1_ratio] float: 12.5' or 'polygon: (0,0;0,1;...)'."""
    match = re.fullmatch(r"\s*(?:\[#?([^\]]*)\]\s*)?([a-z-]+):\s*(.*?)\s*", text, re.S)
    if not match:
        raise Unreadable(f"value not understood: {text[:80]}")
    return match.groups()


def location(kind, body):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", body)]
    if kind not in ("polygon", "box", "path", "edge-pair", "edge", "text") or len(numbers) < 2:
        raise Unreadable(f"no location in {kind}: {body[:80]}")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(str(error)) from error
    if root.tag != "report-database":
        raise Unreadable(f"root element is {root.tag}, not report-database")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip()
        match = re.search(r"[=:]\s*(\d+(?:\.\d+)?)\.?\s*$", category.findtext("description", ""))
        limits[name] = float(match.group(1)) if match else None
    if LAST_RULE not in limits:
        raise Unreadable(f"no category {LAST_RULE}: the deck did not finish")

    entries = []
    items = root.find("items")
    if items is None:
        raise Unreadable("no items section")
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip().strip("'")
        if rule not in limits:
            raise Unreadable(f"item of unknown category {rule!r}")
        cell = item.findtext("cell", "").strip()
        multiplicity = int(item.findtext("multiplicity", "1") or 1)
        where = None
        values = {}
        for value in item.iter("value"):
            tag, kind, body = parse_value(value.text or "")
            if tag:
                try:
                    values[tag] = float(body)
                except ValueError as error:
                    raise Unreadable(f"{rule}: value {tag} is not a number: {body}") from error
            elif where is None:
                where = location(kind, body)
        if where is None:
            raise Unreadable(f"{rule}: item without a shape")
        wanted = ratio_name(rule)
        if wanted and wanted not in values:
            raise Unreadable(f"{rule}: item without its ratio {wanted}")
        entries.append({"rule": rule, "cell": cell, "at": where, "count": multiplicity,
                        "ratio": values.get(wanted) if wanted else None, "limit": limits[rule]})
    return entries


def judge(entry):
    """FAIL, or OPEN for a metal ratio within the allowance."""
    family = entry["rule"].partition("_")[0]
    ratio = entry["ratio"]
    if family == METAL_RULE and entry["limit"] == METAL_LIMIT and ratio is not None and ratio <= METAL_ALLOWED:
        return "OPEN"
    return "FAIL"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path, help=".lyrdb of the strict antenna deck")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.reports:
        try:
            entries = read_report(path)
        except Unreadable as error:
            print(f"FAIL read: {path}: {error}")
            failed = True
            continue

        entries.sort(key=lambda entry: -(entry["ratio"] or 0))
        for entry in entries:
            x, y = entry["at"]
            ratio = f"ratio {entry['ratio']:.1f}" if entry["ratio"] is not None else "no ratio"
            copies = f" x{entry['count']}" if entry["count"] > 1 else ""
            print(f"{judge(entry)} {entry['rule']}: {entry['cell']}{copies} at ({x:.2f}, {y:.2f}) um, "
                  f"{ratio} (limit {entry['limit']})")

        over = [entry for entry in entries if judge(entry) == "FAIL"]
        worst = max((entry["ratio"] for entry in entries if entry["ratio"] is not None), default=None)
        worst_text = f", worst ratio {worst:.1f}" if worst is not None else ""
        places = len({(entry["cell"], entry["at"]) for entry in entries})
        places_over = len({(entry["cell"], entry["at"]) for entry in over})
        summary = f"{path.name}: {len(entries)} entries at {places} gates, {len(over)} over the allowance " \
            f"at {places_over} gates{worst_text}"
        if over:
            print(f"FAIL antenna: {summary}")
            failed = True
        else:
            print(f"PASS antenna: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
