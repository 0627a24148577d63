#!/usr/bin/env python3
"""Group a stage's failing setup endpoints into classes, from the TSV that flow/endpoint_classes.tcl writes.

A class is the unit, the launching register bus (or port, or macro) and the capturing register bus (or port,
macro or clock gate). Lanes count as one unit. Prints an RST table of the classes, worst first, with the count
of endpoints, the worst slack, the logic stages of the worst path and its first cells. Fails on an empty or
malformed file.
"""
import argparse
import collections
import re
import sys

FIELDS = ["slack_ps", "start", "start_kind", "end", "end_kind", "stages", "data_ps", "clock_skew_ps",
          "first_cells"]


def bus(name, kind):
    """Register bus or port name of a pin: indexes, lane numbers and cell suffixes go."""
    if kind == "port":
        return re.sub(r"\[\d+\]$", "", name)
    inst = name.rsplit("/", 1)[0]
    inst = re.sub(r"\$_[A-Z0-9_]+$", "", inst)
    inst = re.sub(r"g_lane\[\d\]", "g_lane[*]", inst)
    inst = re.sub(r"\[\d+\]", "[]", inst)
    if kind in ("macro", "gate"):
        return inst + "/" + name.rsplit("/", 1)[1]
    return inst


def unit(name, kind):
    if kind == "port":
        return "port"
    top = name.split(".", 1)[0] if "." in name else "che"
    return re.sub(r"g_lane\[\d\]", "lanes", top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv")
    parser.add_argument("--title", default="Failing setup endpoints")
    parser.add_argument("--top", type=int, default=30, help="classes listed")
    args = parser.parse_args()
    rows = []
    with open(args.tsv) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FIELDS:
            sys.exit(f"ENDPOINT CLASSES FAIL: {args.tsv} has header {header}")
        for number, line in enumerate(handle, 2):
            cols = line.rstrip("\n").split("\t")
            if len(cols) != len(FIELDS):
                sys.exit(f"ENDPOINT CLASSES FAIL: {args.tsv} line {number} has {len(cols)} fields")
            row = dict(zip(FIELDS, cols))
            try:
                row["slack"] = float(row["slack_ps"])
                row["stages"] = int(row["stages"])
            except ValueError:
                sys.exit(f"ENDPOINT CLASSES FAIL: {args.tsv} line {number} is not a number")
            rows.append(row)
    classes = collections.OrderedDict()
    for row in sorted(rows, key=lambda r: r["slack"]):
        key = (unit(row["end"], row["end_kind"]) if row["end_kind"] != "port" else unit(row["start"], row["start_kind"]),
               bus(row["start"], row["start_kind"]), bus(row["end"], row["end_kind"]))
        entry = classes.setdefault(key, {"count": 0, "worst": row})
        entry["count"] += 1
    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"{len(rows)} endpoints below the slack limit in {len(classes)} classes; "
          f"worst {rows[0]['slack']:.1f} ps" if rows else "no endpoint below the slack limit")
    print()
    units = collections.Counter()
    for (u, _, _), entry in classes.items():
        units[u] += entry["count"]
    print("By unit: " + ", ".join(f"{u} {n}" for u, n in units.most_common()))
    print()
    print("  ".join(["count", "worst_ps", "stages", "unit", "from", "to", "first cells"]))
    for (u, start, end), entry in list(classes.items())[:args.top]:
        worst = entry["worst"]
        print("  ".join([str(entry["count"]), f"{worst['slack']:.1f}", str(worst["stages"]), u, start, end,
                         worst["first_cells"]]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
