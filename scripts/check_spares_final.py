#!/usr/bin/env python3
"""Spare cells unchanged from global placement to the final layout"""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SPARE = re.compile(r"^spare(tie)?_")


def progress(message):
    print(f"spares_final: {message}", flush=True)


def spares(path):
    text = path.read_text()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    found = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        name = name.replace("\\", "")
        if not SPARE.match(name):
            continue
        placement = PLACEMENT.search(rest)
        if not placement:
            raise ValueError(f"{path}: spare {name} is not placed")
        found[name] = (master, placement.group(1), int(placement.group(2)), int(placement.group(3)),
                       placement.group(4))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", type=Path, required=True, help="DEF after global placement")
    parser.add_argument("--final", type=Path, required=True, help="final DEF")
    args = parser.parse_args()

    try:
        progress(f"reading {args.placed}")
        before = spares(args.placed)
        progress(f"reading {args.final}")
        after = spares(args.final)
    except (OSError, ValueError) as error:
        print(f"FAIL  spares_final  {error}")
        return 1

    problems = []
    if not before:
        problems.append(f"no spare or tie cell in {args.placed}")
    for name in sorted(set(before) - set(after)):
        problems.append(f"{name} is gone")
    for name in sorted(set(after) - set(before)):
        problems.append(f"{name} is new")
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            old, new = before[name], after[name]
            problems.append(f"{name} was {old[0]} at ({old[2]}, {old[3]}) {old[4]}, "
                            f"is {new[0]} at ({new[2]}, {new[3]}) {new[4]}")
    unfixed = sorted(name for name, value in after.items() if value[1] != "FIXED")
    for name in unfixed:
        problems.append(f"{name} is {after[name][1]}, not FIXED")

    if problems:
        shown = "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
        print(f"FAIL  spares_final  {len(problems)} problems: {shown}")
        return 1
    print(f"PASS  spares_final  {len(after)} spare and tie cells with the master, place and orientation "
          f"that they had after global placement, all fixed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
