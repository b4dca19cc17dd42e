#!/usr/bin/env python3
"""Holds the spare-cell clusters of a routed level to the specification: contents, places, reach and ties.

The clusters table has a header line and one tab-separated row per cluster (cluster, region, x_um, y_um).
Lines starting with # are skipped, and region names match without regard to case, spaces or underscores.

After a metal fix, --used takes the fix's connection table (tab-separated instance, pin and net, # comments).
Every pin of a spare listed there must be on its net, and every other spare pin stays on its cluster's ties or
open as before. The reach rules still count every spare, because a metal fix moves none. The reach of the
spares left unused is reported and never fails the check (INFO lines, and a table with --reach-out), since
the 500 um rule is set for a level whose spares are all free.
  make spare-targets PARTITION_DEF=build/metal/eoc_partition/6_final.def SPARES_USED=flow/metal/eoc_partition.fix.tsv
"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Report, Unreadable, kit_lefs, outline, plain, read_def, read_lef  # noqa: E402

# Loading numpy starts an OpenBLAS thread per core. The check does no linear algebra, so one is enough.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
try:
    import numpy
except ImportError:
    numpy = None

# Contents of a cluster
SPARE_TYPES = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_inv_1", "sg13g2_inv_4", "sg13g2_buf_1", "sg13g2_buf_4",
               "sg13g2_sdfrbpq_1"]
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
MIN_TIES = 4
MAX_TIES = 5

# Clusters of each level by region, and the first letter of their names
CLUSTERS = {
    "eoc_partition": {"column pairs": 10, "read side": 1, "ring node": 2},
    "eoc_top": {"pass-through": 1, "counters": 4, "lane arbiter": 2, "ring node": 2, "port rows": 8},
}
CLUSTER_LETTER = {"eoc_partition": "p", "eoc_top": "t"}

# Distances, Manhattan between cell centres
CLUSTER_RADIUS_UM = 60.0
REACH_UM = 500.0
TIE_REACH_UM = 40.0
TIE_MAX_LOADS = 8

TABLE_COLUMNS = ["cluster", "region", "x_um", "y_um"]
BUCKET_UM = 40.0


def suffix(master):
    return master[len("sg13g2_"):]


MEMBERS = {suffix(master): master for master in SPARE_TYPES} | {f"tie{index}": TIE_MASTER for index in range(MAX_TIES)}
REQUIRED = [suffix(master) for master in SPARE_TYPES] + [f"tie{index}" for index in range(MIN_TIES)]
MEMBER_NAME = re.compile(r"spare_([a-z]\d+)_(\w+)$")


def region_key(name):
    return " ".join(name.replace("_", " ").replace("-", " ").lower().split())


def read_clusters(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read clusters table {path}: {error}")
    lines = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not lines:
        raise Unreadable(f"{path}: empty clusters table")
    header = [word.strip() for word in lines[0][1].split("\t")]
    missing = [name for name in TABLE_COLUMNS if name not in header]
    if missing:
        raise Unreadable(f"{path}: header lacks {', '.join(missing)}")
    column = {name: header.index(name) for name in TABLE_COLUMNS}
    rows = []
    for number, line in lines[1:]:
        fields = line.split("\t")
        try:
            rows.append({"cluster": fields[column["cluster"]].strip(), "region": fields[column["region"]].strip(),
                         "at": (float(fields[column["x_um"]]), float(fields[column["y_um"]])), "line": number})
        except (IndexError, ValueError):
            raise Unreadable(f"{path} line {number}: unreadable row '{line[:60]}'")
    if not rows:
        raise Unreadable(f"{path}: no cluster rows")
    return rows


def read_used(path):
    """Rows of a fix's connection table as (instance, pin, net, line), names without DEF escapes."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read used-spares table {path}: {error}")
    rows = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 3 or not all(fields):
            raise Unreadable(f"{path} line {number}: not an instance, pin and net: '{line[:60]}'")
        rows.append((plain(fields[0]), fields[1], plain(fields[2]), number))
    if not any(instance.startswith("spare_") for instance, _, _, _ in rows):
        raise Unreadable(f"{path}: no row for a spare_* instance")
    return rows


def finished(path, design):
    """Fails a DEF that stops before END DESIGN, or whose COMPONENTS or NETS count differs from what was read."""
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN\s*\Z", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN at the end of the file")
    for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        count = re.search(rf"^{section} (\d+) ;", text, re.M)
        if not count:
            raise Unreadable(f"{path}: no {section} section")
        if int(count[1]) != len(design[key]):
            raise Unreadable(f"{path}: {section} says {count[1]}, {len(design[key])} read")


def centre(masters, component):
    x0, y0, x1, y1 = outline(masters, component)
    return (x0 + x1) / 2, (y0 + y1) / 2


def manhattan(one, two):
    return abs(one[0] - two[0]) + abs(one[1] - two[1])


def where(point):
    return f"({point[0]:.1f}, {point[1]:.1f})"


def listed(items, limit=4):
    items = list(items)
    return ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


# Nearest spare of every cell

def worst_reach(points, spares):
    """(distance, point index, spare index) of the cell farthest from its nearest spare.
    Ties go to the lowest point and spare index, so that both searches agree."""
    if numpy is not None:
        xs = numpy.array([point[0] for point in points])
        ys = numpy.array([point[1] for point in points])
        nearest = numpy.full(len(points), numpy.inf)
        which = numpy.zeros(len(points), dtype=int)
        for index, (x, y) in enumerate(spares):
            distance = numpy.abs(xs - x) + numpy.abs(ys - y)
            closer = distance < nearest
            nearest[closer] = distance[closer]
            which[closer] = index
        worst = int(numpy.argmax(nearest))
        return float(nearest[worst]), worst, int(which[worst])

    # Grid buckets, taken in falling order of the bound on their cells' nearest distance
    buckets = {}
    for index, (x, y) in enumerate(points):
        buckets.setdefault((int(x // BUCKET_UM), int(y // BUCKET_UM)), []).append(index)
    bounds = []
    for key, members in buckets.items():
        x0 = min(points[index][0] for index in members)
        x1 = max(points[index][0] for index in members)
        y0 = min(points[index][1] for index in members)
        y1 = max(points[index][1] for index in members)
        bound = min(max(abs(x0 - x), abs(x1 - x)) + max(abs(y0 - y), abs(y1 - y)) for x, y in spares)
        bounds.append((bound, key))
    bounds.sort(reverse=True)
    worst = (-1.0, None, None)
    for bound, key in bounds:
        if bound < worst[0]:
            break
        for index in buckets[key]:
            distance, spare = min((abs(points[index][0] - x) + abs(points[index][1] - y), number)
                                  for number, (x, y) in enumerate(spares))
            if distance > worst[0] or distance == worst[0] and index < worst[1]:
                worst = (distance, index, spare)
    return worst


def beyond(points, spares, limit):
    """Indices of the points farther than limit from every spare."""
    if numpy is not None:
        xs = numpy.array([point[0] for point in points])
        ys = numpy.array([point[1] for point in points])
        nearest = numpy.full(len(points), numpy.inf)
        for x, y in spares:
            nearest = numpy.minimum(nearest, numpy.abs(xs - x) + numpy.abs(ys - y))
        return [int(index) for index in numpy.nonzero(nearest > limit)[0]]

    # Buckets whose farthest corner is within the limit of one spare are skipped whole
    buckets = {}
    for index, (x, y) in enumerate(points):
        buckets.setdefault((int(x // BUCKET_UM), int(y // BUCKET_UM)), []).append(index)
    far = []
    for members in buckets.values():
        x0 = min(points[index][0] for index in members)
        x1 = max(points[index][0] for index in members)
        y0 = min(points[index][1] for index in members)
        y1 = max(points[index][1] for index in members)
        if spares and min(max(abs(x0 - x), abs(x1 - x)) + max(abs(y0 - y), abs(y1 - y)) for x, y in spares) <= limit:
            continue
        far += [index for index in members
                if all(abs(points[index][0] - x) + abs(points[index][1] - y) > limit for x, y in spares)]
    return sorted(far)


# Rules

def region_counts(text):
    """Clusters by region from REGION=N pairs between commas."""
    counts = {}
    for pair in text.split(","):
        region, equals, count = pair.partition("=")
        if not equals or not count.strip().isdigit() or not region.strip():
            raise Unreadable(f"--regions: cannot read '{pair}' (want REGION=N)")
        counts[region.strip()] = int(count)
    return counts


def check_table(report, rows, level, counts=None):
    letter, counts = CLUSTER_LETTER[level], counts or CLUSTERS[level]
    wanted = [f"{letter}{index:02d}" for index in range(1, sum(counts.values()) + 1)]
    names = [row["cluster"] for row in rows]
    doubled = sorted({name for name in names if names.count(name) > 1})
    unknown = [name for name in names if name not in wanted]
    absent = [name for name in wanted if name not in names]
    faults = [f"{listed(doubled)} twice"] if doubled else []
    faults += [f"not {wanted[0]} to {wanted[-1]}: {listed(unknown)}"] if unknown else []
    faults += [f"no row for {listed(absent)}"] if absent else []
    report.item("clusters/names", not faults, "; ".join(faults) if faults else f"{len(names)} clusters {wanted[0]} to {wanted[-1]}")

    found = {}
    for row in rows:
        found[region_key(row["region"])] = found.get(region_key(row["region"]), 0) + 1
    faults = [f"{region} {found.get(region_key(region), 0)} (want {count})" for region, count in counts.items()
              if found.get(region_key(region), 0) != count]
    strange = sorted(set(found) - {region_key(region) for region in counts})
    faults += [f"unknown region '{region}'" for region in strange]
    report.item("clusters/regions", not faults, "; ".join(faults) if faults else
                ", ".join(f"{region} {count}" for region, count in counts.items()))


def members_of(design, rows):
    """Cluster cells found in the DEF as {cluster: {member: instance}}, and the spare_* instances outside the table."""
    table = {row["cluster"] for row in rows}
    clusters, strays = {}, []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = MEMBER_NAME.match(name)
        if match and match[1] in table and match[2] in MEMBERS:
            clusters.setdefault(match[1], {})[match[2]] = name
        else:
            strays.append(name)
    return clusters, sorted(strays)


def check_clusters(report, design, masters, rows, clusters, strays):
    absent = [row["cluster"] for row in rows if row["cluster"] not in clusters]
    report.item("clusters/present", not absent and bool(clusters),
                f"{len(absent)} of {len(rows)} clusters not in the DEF: {listed(absent)}" if absent else
                f"{len(rows)} of {len(rows)} clusters in the DEF")

    faults = []
    for cluster, members in sorted(clusters.items()):
        lacking = [member for member in REQUIRED if member not in members]
        wrong = [f"{members[member]} is {design['components'][members[member]]['master']}" for member in members
                 if design["components"][members[member]]["master"] != MEMBERS[member]]
        if lacking:
            faults.append(f"{cluster} lacks {listed(lacking)}")
        faults += wrong
    report.item("clusters/complete", bool(clusters) and not faults, "no cluster to judge" if not clusters else
                "; ".join(faults[:4]) if faults else
                f"{len(clusters)} clusters of {len(SPARE_TYPES)} spares and {MIN_TIES} to {MAX_TIES} ties each")

    report.item("clusters/strays", not strays, f"spare_* instances outside the table: {listed(strays)}" if strays else
                "no spare_* instance outside the table")

    points = {row["cluster"]: row["at"] for row in rows}
    faults, farthest = [], (0.0, None)
    for cluster, members in sorted(clusters.items()):
        for name in members.values():
            component = design["components"][name]
            if component["at"] is None:
                faults.append(f"{name} not placed")
                continue
            distance = manhattan(centre(masters, component), points[cluster])
            if distance > CLUSTER_RADIUS_UM:
                faults.append(f"{name} {distance:.1f} um from {where(points[cluster])}")
            if distance > farthest[0]:
                farthest = (distance, name)
    report.item("clusters/placement", bool(clusters) and not faults, "no cluster cell placed" if not clusters else
                "; ".join(faults[:4]) if faults else
                f"every cluster cell within {CLUSTER_RADIUS_UM:g} um of its point, farthest {farthest[0]:.1f} um ({farthest[1]})")


def check_used(report, design, masters, clusters, rows):
    """Judges the table's spare rows and returns the pins that they free from the isolation rules as {(spare, pin): net}."""
    spares = {name: cluster for cluster, members in clusters.items()
              for member, name in members.items() if not member.startswith("tie")}
    faults, used, others = [], {}, 0
    for instance, pin, net, line in rows:
        if not instance.startswith("spare_"):
            others += 1
            continue
        if instance not in spares:
            faults.append(f"line {line}: {instance} is no spare of the clusters")
            continue
        way = masters[design["components"][instance]["master"]]["pins"].get(pin)
        if way not in ("INPUT", "OUTPUT"):
            faults.append(f"line {line}: {instance} has no signal pin {pin}")
        elif (instance, pin) in used:
            faults.append(f"line {line}: {instance}/{pin} listed twice")
        else:
            used[(instance, pin)] = net
    names = sorted({instance for instance, _ in used})
    groups = sorted({spares[name] for name in names})
    report.item("used/table", bool(used) and not faults, "; ".join(faults[:4]) if faults else
                f"{len(used)} pins of {len(names)} spares in {listed(groups)}"
                + (f", {others} rows of other cells not judged here" if others else ""))

    # Pins on their nets
    found = {}
    for net_name, net in design["nets"].items():
        for terminal in net["terminals"]:
            found.setdefault(terminal, net_name)
    faults = []
    for (instance, pin), net in sorted(used.items()):
        actual = found.get((instance, pin))
        if net not in design["nets"]:
            faults.append(f"{instance}/{pin} wants {net}, which is not in the DEF")
        elif actual != net:
            faults.append(f"{instance}/{pin} on {actual or 'no net'}, not {net}")
        elif len(design["nets"][net]["terminals"]) < 2:
            faults.append(f"{instance}/{pin} alone on {net}")
    report.item("used/pins", bool(used) and not faults, "no used spare pin to judge" if not used else
                f"{len(faults)} of {len(used)} pins: " + "; ".join(faults[:4]) if faults else
                f"{len(used)} used spare pins, each on its net and beside another pin")
    return used


def standard_cell(masters, master):
    """Kit cells of the core that do logic or buffering: fillers and decaps (CORE SPACER) are not."""
    kind = masters[master]["class"]
    return master.startswith("sg13g2_") and kind.startswith("CORE") and not kind.startswith("CORE SPACER") \
        and not master.startswith("sg13g2_fill_")


def check_reach(report, design, masters, clusters, busy=None, reach_out=None):
    own = {name for members in clusters.values() for name in members.values()}
    cells = [(name, component) for name, component in design["components"].items()
             if name not in own and standard_cell(masters, component["master"])]
    unplaced = [name for name, component in cells if component["at"] is None]
    report.item("reach/cells", bool(cells) and not unplaced, "no standard cell in the DEF" if not cells else
                f"{len(unplaced)} of {len(cells)} standard cells not placed: {listed(unplaced)}" if unplaced else
                f"{len(cells)} standard cells, fillers and cluster cells aside, "
                f"nearest spares {'by numpy' if numpy is not None else 'by grid buckets'}")
    if not cells or unplaced:
        return
    names = [name for name, _ in cells]
    points = [centre(masters, component) for _, component in cells]
    for master in SPARE_TYPES:
        spares = sorted(members[suffix(master)] for members in clusters.values() if suffix(master) in members)
        spares = [name for name in spares
                  if design["components"][name]["master"] == master and design["components"][name]["at"] is not None]
        if not spares:
            report.item(f"reach/{suffix(master)}", False, f"no placed spare {master}")
            continue
        distance, cell, spare = worst_reach(points, [centre(masters, design["components"][name]) for name in spares])
        report.item(f"reach/{suffix(master)}", distance <= REACH_UM,
                    f"worst {distance:.1f} um at {where(points[cell])} ({names[cell]}, nearest {spares[spare]}; "
                    f"at most {REACH_UM:g})")
    if busy is None:
        return

    # Reach of the spares left unused
    rows = []
    for master in SPARE_TYPES:
        every = sorted(members[suffix(master)] for members in clusters.values() if suffix(master) in members)
        every = [name for name in every
                 if design["components"][name]["master"] == master and design["components"][name]["at"] is not None]
        spots = {name: centre(masters, design["components"][name]) for name in every}
        free = [name for name in every if name not in busy]
        row = {"type": suffix(master), "unused": len(free), "spares": len(every)}
        if free:
            distance, cell, spare = worst_reach(points, [spots[name] for name in free])
            far = beyond(points, [spots[name] for name in free], REACH_UM) if distance > REACH_UM else []
            row |= {"worst": distance, "cell": names[cell], "at": points[cell], "nearest": free[spare]}
        else:
            far = list(range(len(points)))
            row |= {"worst": None, "cell": "-", "at": None, "nearest": "-"}

        # Each cell out of reach is charged to the cluster of its nearest spare, if that one reached it
        lost = {}
        for index in far:
            gap, closest = min((manhattan(points[index], spots[name]), name) for name in every) if every else (None, None)
            key = MEMBER_NAME.match(closest)[1] if gap is not None and gap <= REACH_UM else "no spare"
            lost[key] = lost.get(key, 0) + 1
        row |= {"beyond": len(far), "lost": ", ".join(f"{key} {count}" for key, count in sorted(lost.items())) or "-"}
        rows.append(row)

        state = f"{row['unused']} of {row['spares']} unused"
        if row["worst"] is None:
            print(f"INFO left/{row['type']}: {state}, all {len(points)} cells out of reach ({row['lost']})")
        else:
            print(f"INFO left/{row['type']}: {state}, worst {row['worst']:.1f} um at {where(row['at'])} "
                  f"({row['cell']}, nearest {row['nearest']}), "
                  + (f"{row['beyond']} cell{'s' if len(far) > 1 else ''} beyond {REACH_UM:g} um, lost with {row['lost']}" if far else
                     f"none beyond {REACH_UM:g} um"))
    if reach_out:
        lines = ["type\tunused\tspares\tworst_um\tworst_cell\tnearest_spare\tcells_beyond\treach_um\tlost_with"]
        lines += [f"{row['type']}\t{row['unused']}\t{row['spares']}\t"
                  + ("none" if row["worst"] is None else f"{row['worst']:.1f}")
                  + f"\t{row['cell']}\t{row['nearest']}\t{row['beyond']}\t{REACH_UM:g}\t{row['lost']}" for row in rows]
        Path(reach_out).parent.mkdir(parents=True, exist_ok=True)
        Path(reach_out).write_text("\n".join(lines) + "\n")


def check_ties(report, design, masters, clusters, used=None):
    users = {}
    for net_name, net in design["nets"].items():
        for terminal in net["terminals"]:
            users.setdefault(terminal, net_name)
    spares, ties = {}, {}
    for cluster, members in clusters.items():
        for member, name in members.items():
            if not member.startswith("tie"):
                spares[name] = cluster
            elif design["components"][name]["master"] == TIE_MASTER:
                ties[name] = cluster

    def pins(name, direction):
        return [pin for pin, way in masters[design["components"][name]["master"]]["pins"].items() if way == direction]

    # Spare inputs
    used = used or {}
    aside = f", {sum(pin in pins(name, 'INPUT') for name, pin in used)} used inputs aside" if used else ""
    faults, count, farthest = [], 0, 0.0
    for name, cluster in sorted(spares.items()):
        for pin in pins(name, "INPUT"):
            if (name, pin) in used:
                continue
            count += 1
            net = users.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} on no net")
                continue
            drivers = [owner for owner, other in design["nets"][net]["terminals"] if other == TIE_PIN and ties.get(owner) == cluster]
            if not drivers:
                faults.append(f"{name}/{pin} on {net}, not driven by a tie of {cluster}")
                continue
            distance = manhattan(centre(masters, design["components"][name]), centre(masters, design["components"][drivers[0]]))
            farthest = max(farthest, distance)
            if distance > TIE_REACH_UM:
                faults.append(f"{name}/{pin} {distance:.1f} um from its tie {drivers[0]}")
    report.item("ties/inputs", count > 0 and not faults, "no spare input found" if not count else
                f"{len(faults)} of {count} spare inputs: " + "; ".join(faults[:4]) if faults else
                f"{count} spare inputs, each on a tie of its own cluster, farthest {farthest:.1f} um (at most {TIE_REACH_UM:g})"
                + aside)

    # Tie nets
    faults, nets, most = [], 0, 0
    for name, cluster in sorted(ties.items()):
        net = users.get((name, TIE_PIN))
        if net is None:
            continue
        nets += 1
        loads = [terminal for terminal in design["nets"][net]["terminals"] if terminal != (name, TIE_PIN)]
        most = max(most, len(loads))
        if len(loads) > TIE_MAX_LOADS:
            faults.append(f"{net} of {name} has {len(loads)} loads")
        others = [f"{owner}/{pin}" for owner, pin in loads
                  if spares.get(owner) != cluster or pin not in pins(owner, "INPUT")]
        if others:
            faults.append(f"{net} of {name} reaches {listed(others, 3)}")
    report.item("ties/loads", nets > 0 and not faults, "no tie net found" if not nets else
                "; ".join(faults[:4]) if faults else
                f"{nets} tie nets of up to {most} loads (at most {TIE_MAX_LOADS}), all spare inputs of their own cluster")

    # Spare outputs
    aside = f", {sum(pin in pins(name, 'OUTPUT') for name, pin in used)} used outputs aside" if used else ""
    faults, count = [], 0
    for name in sorted(spares):
        for pin in pins(name, "OUTPUT"):
            if (name, pin) in used:
                continue
            count += 1
            net = users.get((name, pin))
            if net is not None and len(design["nets"][net]["terminals"]) > 1:
                others = [f"{owner}/{other}" for owner, other in design["nets"][net]["terminals"] if (owner, other) != (name, pin)]
                faults.append(f"{name}/{pin} on {net} with {listed(others, 3)}")
    report.item("outputs/open", count > 0 and not faults, "no spare output found" if not count else
                "; ".join(faults[:4]) if faults else f"{count} spare outputs, none on a net with another pin" + aside)

    # Supply and other pins. Power is in SPECIALNETS, which the reader skips, so any such pin in NETS is a
    # signal connection.
    members = {name for members in clusters.values() for name in members.values()}
    faults = []
    for net_name, net in sorted(design["nets"].items()):
        for owner, pin in net["terminals"]:
            if owner not in members:
                continue
            way = masters[design["components"][owner]["master"]]["pins"].get(pin)
            if way is None:
                faults.append(f"{owner}/{pin} on {net_name}, no such pin in the LEF")
            elif way not in ("INPUT", "OUTPUT"):
                faults.append(f"{owner}/{pin} ({way.lower()}) on {net_name}")
    report.item("isolation", bool(members) and not faults, "no cluster cell found" if not members else
                "; ".join(faults[:4]) if faults else "no pin of a spare or tie on a net but its inputs and outputs")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF", help="final layout of eoc_partition or eoc_top")
    parser.add_argument("--clusters", required=True, help="clusters table of the level (flow/spare/LEVEL.clusters.tsv)")
    parser.add_argument("--lef", action="append", default=[], help="LEF views beside the kit's (a hardened partition)")
    parser.add_argument("--used", metavar="TABLE", help="connection table of a metal fix, whose spare_* rows are the used spares")
    parser.add_argument("--reach-out", metavar="FILE", help="write the reach of the unused spares of each type to FILE")
    parser.add_argument("--regions", metavar="REGION=N,...",
                        help="clusters by region of a later layout, in place of the specification's for the level")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(kit_lefs() + args.lef)
        design = read_def(args.def_file)
        finished(args.def_file, design)
        missing = sorted({component["master"] for component in design["components"].values()} - masters.keys())
        if missing:
            raise Unreadable(f"no LEF for {', '.join(missing[:5])}")
        level = design["name"]
        if level not in CLUSTERS:
            raise Unreadable(f"design {level} is neither eoc_partition nor eoc_top")
        rows = read_clusters(args.clusters)
        fix = read_used(args.used) if args.used else None
        check_table(report, rows, level, region_counts(args.regions) if args.regions else None)
        clusters, strays = members_of(design, rows)
        check_clusters(report, design, masters, rows, clusters, strays)
        used = check_used(report, design, masters, clusters, fix) if fix is not None else {}
        busy = {name for name, _ in used} if args.used or args.reach_out else None
        check_reach(report, design, masters, clusters, busy, args.reach_out)
        check_ties(report, design, masters, clusters, used)
    except (Unreadable, OSError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        report.item("read", False, str(error) or type(error).__name__)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
