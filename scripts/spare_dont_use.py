#!/usr/bin/env python3
"""Don't-use list of a metal-only ECO"""

import argparse
import gzip
import re
import sys

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
DRIVE = re.compile(r"^(.+?)x(?:p\d+|\d+(?:p\d+)?)[A-Za-z]*$")


def function_name(master):
    """The master's name without threshold and drive: OR2 of OR2x2_ASAP7_75t_R."""
    stem = THRESHOLD.sub("", master)
    found = DRIVE.match(stem)
    return found.group(1) if found else None


def read_cells(path):
    """Each cell of a Liberty file with its kind: sequential, constant, gate or other."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text))
    if not starts:
        sys.exit(f"dont_use: no cell in {path}")
    cells = {}
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        functions = re.findall(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
        if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) \
                or "clock_gating_integrated_cell" in body:
            kind = "sequential"
        elif functions and all(function.strip() in ("0", "1") for function in functions):
            kind = "constant"
        elif functions:
            kind = "gate"
        else:
            kind = "other"
        cells[start.group(1)] = kind
    return cells


def read_mix(path):
    """Masters of the spare mix, from its Tcl file."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^\s*set\s+spare_mix\s*\{([^}]*)\}", text, flags=re.M)
    if not found:
        sys.exit(f"dont_use: no spare_mix in {path}")
    words = found.group(1).split()
    if not words or len(words) % 2:
        sys.exit(f"dont_use: spare_mix in {path} is not pairs of master and count")
    masters = words[0::2]
    for count in words[1::2]:
        if not count.isdigit():
            sys.exit(f"dont_use: count '{count}' in spare_mix of {path} is not a number")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mix", required=True, help="Tcl file that sets spare_mix")
    parser.add_argument("--lib", action="append", required=True, help="standard cell Liberty file")
    parser.add_argument("--out", required=True, help="file of masters to keep out, on one line")
    args = parser.parse_args()

    # Read the functions of the mix
    mix = read_mix(args.mix)
    allowed = set()
    for master in mix:
        name = function_name(master)
        if name is None:
            sys.exit(f"dont_use: cannot tell the function of {master} in the mix")
        allowed.add(name)
    print(f"dont_use: {len(mix)} masters in the mix, functions {' '.join(sorted(allowed))}")

    # Keep out every gate of another function
    cells = {}
    for path in args.lib:
        cells.update(read_cells(path))
    kept_out, seen = [], set()
    for master, kind in sorted(cells.items()):
        name = function_name(master)
        if kind != "gate" or name is None:
            continue
        seen.add(name)
        if name not in allowed:
            kept_out.append(master)
    missing = sorted(allowed - seen)
    if missing:
        sys.exit(f"dont_use: no gate in the libraries for the mix's functions {' '.join(missing)}")
    kinds = {kind: sum(1 for value in cells.values() if value == kind) for kind in ("sequential", "constant", "gate", "other")}
    print(f"dont_use: {len(cells)} cells read ({', '.join(f'{count} {kind}' for kind, count in kinds.items())})")
    functions = sorted({function_name(master) for master in kept_out})
    print(f"dont_use: {len(kept_out)} gates of {len(functions)} functions kept out, such as {' '.join(functions[:12])}")

    with open(args.out, "w") as handle:
        handle.write(" ".join(kept_out) + "\n")
    print(f"dont_use: wrote {args.out}")


if __name__ == "__main__":
    main()
