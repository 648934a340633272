#!/usr/bin/env python3
"""Tables of standard-cell power by group for run records, from the idle-power check's power_groups.json files.

Usage: power_table.py LABEL=PATH [LABEL=PATH ...] [--level cu|top|partitions] [--scatter N]
       power_table.py --units PATH

Prints a reStructuredText list-table with one column for each file, in mW,
full load and idle. With --scatter N, the last N files are rebuilds: a
column gives their range (largest less smallest) and the figure of the
first file against their mean is left to the reader.
"""

import argparse
import json
from pathlib import Path

GROUPS = ("clock network", "register clocks", "register data", "logic", "leakage")


def figure(record, window, level, group):
    groups = record[window]["groups"]
    if group == "total":
        return sum(groups[name][level] for name in GROUPS)
    return groups[group][level]


def units_table(record):
    """Power of each unit above 0.05 mW in either window, a partition's units summed over its four copies."""
    totals = {}
    for window in ("workload", "idle"):
        for row in record[window]["units"]:
            key = (row["module"], row["unit"])
            totals.setdefault(key, {"workload": {}, "idle": {}})[window][row["group"]] = row["mw"]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for title in ("Level", "Unit", "Full load: register clocks", "register data", "logic",
                  "clock network", "total", "Idle: total"):
        print(f"   {'* -' if title == 'Level' else '  -'} {title}")
    for (module, unit), windows in sorted(totals.items(), key=lambda item: -sum(item[1]["workload"].values())):
        load, idle = sum(windows["workload"].values()), sum(windows["idle"].values())
        if max(load, idle) < 0.05:
            continue
        print(f"   * - {module}")
        print(f"     - {unit}")
        for group in ("register clocks", "register data", "logic", "clock network"):
            print(f"     - {windows['workload'].get(group, 0.0):.3f}")
        print(f"     - {load:.3f}")
        print(f"     - {idle:.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="LABEL=PATH of a power_groups.json")
    parser.add_argument("--level", default="cu", choices=("cu", "top", "partitions"))
    parser.add_argument("--scatter", type=int, default=0, help="the last N runs are rebuilds: add their range")
    parser.add_argument("--units", action="store_true", help="one file: its power by unit, copies summed")
    arguments = parser.parse_args()
    if arguments.units:
        units_table(json.loads(Path(arguments.runs[0]).read_text()))
        return
    runs = []
    for item in arguments.runs:
        label, _, path = item.partition("=")
        if not path:
            parser.error(f"{item!r} is not LABEL=PATH")
        runs.append((label, json.loads(Path(path).read_text())))
    labels = [label for label, _ in runs] + (["Range of the rebuilds"] if arguments.scatter else [])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(f"   * - Figure ({arguments.level}), mW")
    for label in labels:
        print(f"     - {label}")
    for window, name in (("workload", "full load"), ("idle", "idle")):
        for group in GROUPS + ("total",):
            values = [figure(record, window, arguments.level, group) for _, record in runs]
            print(f"   * - {name}, {group}")
            for value in values:
                print(f"     - {value:.3f}")
            if arguments.scatter:
                rebuilds = values[-arguments.scatter:]
                print(f"     - {max(rebuilds) - min(rebuilds):.3f}")
    print()
    print("Hold buffers (cells named by the hold repair): " + "; ".join(
        f"{label}: " + ", ".join(f"{key} {count}" for key, count in record["hold_buffers"].items()
                                 if key.endswith("u_simd0") or key.endswith("top"))
        for label, record in runs))


if __name__ == "__main__":
    main()
