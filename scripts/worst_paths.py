#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min")]
SHOWN = 3
AGREEMENT_PS = 0.1

# Cells and instances by the role that they play on a path
ADDER = re.compile(r"^(FA|HA|MAJ)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")
MEMORY = re.compile(r"ram|sram|regfile", re.IGNORECASE)
HOLD_BUFFER = re.compile(r"^hold\d+$")
MULTIPLIER = re.compile(r"\.u_fma\.")
INTEGER = re.compile(r"\.u_int\.")

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(?:([\^v])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \(([^()\s]+)\)$")
HEADINGS = ("Path Group:", "Path Type:", "Corner:", "Scene:", "Mode:")


class Unreadable(Exception):
    pass


def progress(message):
    print(f"worst_paths: {message}", file=sys.stderr, flush=True)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_report(path, side):
    """Read report_checks paths in full_clock_expanded form, times in ns."""
    if not path.is_file():
        raise Unreadable(f"no report {path}")
    lines = path.read_text(errors="replace").splitlines()
    if not any(line.strip() for line in lines):
        raise Unreadable(f"{path} is empty")
    paths = []
    current = None
    naming = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{path}:{number}"

        # Start a path at its heading
        if text.startswith(("Startpoint:", "Endpoint:")):
            key, _, rest = text.partition(":")
            words = rest.split(None, 1)
            if not words:
                raise Unreadable(f"{where}: {key} without a name")
            if key == "Startpoint":
                current = {"start": words[0], "start_about": "", "rows": [], "slack": None, "where": where}
                paths.append(current)
            elif current is None or "end" in current:
                raise Unreadable(f"{where}: Endpoint without its Startpoint")
            naming = "start" if key == "Startpoint" else "end"
            current[naming] = words[0]
            current[naming + "_about"] = words[1] if len(words) > 1 else ""
            continue
        if naming and text.startswith("(") and text.endswith(")"):
            current[naming + "_about"] += text
            continue
        naming = None
        if not text or set(text) == {"-"} or text.startswith(HEADINGS) or text.split()[:2] == ["Fanout", "Cap"]:
            if text.startswith("Path Type:") and current is not None:
                current["type"] = text.split(":", 1)[1].strip()
            continue
        if text == "No paths found.":
            raise Unreadable(f"{where}: the report holds no path")

        # The timer warns that sclk and refclk share no period once sclk is
        # 1.11 ns; the crossing is constrained on its own
        if text.startswith("[WARNING STA-1010] No common period was found between clocks"):
            continue

        # Read a row of the path's table
        match = ROW.match(line)
        if not match or current is None:
            raise Unreadable(f"{where}: unparsed line: {text}")
        numbers = [float(value) for value in match.group(1).split()]
        row = {"time": numbers[-1], "delay": numbers[-2] if len(numbers) > 1 else None,
               "fanout": int(numbers[0]) if len(numbers) == 5 else None, "edge": match.group(2),
               "text": match.group(3), "pin": None, "cell": None}
        pin = PIN.match(row["text"])
        if row["edge"] and pin:
            if len(numbers) not in (3, 5):
                raise Unreadable(f"{where}: {len(numbers)} numbers on a pin row, 3 or 5 expected: {text}")
            row["pin"], row["cell"] = pin.groups()
        if row["text"].startswith("slack"):
            if current["slack"] is not None:
                raise Unreadable(f"{where}: a second slack for one path")
            current["slack"] = numbers[-1]
        current["rows"].append(row)

    # Check that each path is whole
    if not paths:
        raise Unreadable(f"{path} holds no Startpoint")
    for entry in paths:
        if "end" not in entry or entry["slack"] is None:
            raise Unreadable(f"{entry['where']}: path from {entry['start']} has no "
                             + ("Endpoint" if "end" not in entry else "slack"))
        if entry.get("type") != side:
            raise Unreadable(f"{entry['where']}: path type {entry.get('type')}, {side} expected")
        texts = [row["text"] for row in entry["rows"]]
        if "data arrival time" not in texts or "data required time" not in texts:
            raise Unreadable(f"{entry['where']}: path to {entry['end']} lacks its arrival or required time")
        split_path(entry)
    return paths


def split_path(entry):
    """Cut a path's rows into launch clock, data path and capture side."""
    rows = entry["rows"]
    arrival = next(index for index, row in enumerate(rows) if row["text"] == "data arrival time")
    launch_rows, capture_rows = rows[:arrival], rows[arrival + 1:]
    entry["input_delay"] = entry["output_delay"] = None
    entry["start_cell"] = entry["end_cell"] = None
    begin = None
    for index, row in enumerate(launch_rows):
        if row["text"] == "input external delay":
            begin = index
            entry["input_delay"] = row["delay"]
            entry["launch_clock"] = launch_rows[index - 1]["time"] if index else 0.0
            break
        if row["pin"] and instance(row["pin"]) == entry["start"] and row["pin"] != entry["start"]:
            begin = index + 1
            entry["launch_clock"] = row["time"]
            entry["start_cell"] = row["cell"]
            break
        if row["pin"] == entry["start"]:
            begin = index
            entry["launch_clock"] = launch_rows[index - 1]["time"] if index else 0.0
            entry["start_cell"] = row["cell"]
            break
    if begin is None:
        raise Unreadable(f"{entry['where']}: the launch point of {entry['start']} is not on the path")
    entry["data"] = [row for row in launch_rows[begin:] if row["pin"]]
    if not entry["data"]:
        raise Unreadable(f"{entry['where']}: path from {entry['start']} has no data stages")
    entry["end_pin"] = entry["data"][-1]["pin"]
    entry["end_cell"] = entry["data"][-1]["cell"]
    edge_times = [row["time"] for row in launch_rows if row["text"].startswith("clock ") and row["text"].endswith("edge)")]
    entry["launch_edge"] = edge_times[0] if edge_times else 0.0

    # Find the capture clock at the endpoint's register, or the output delay at a port
    entry["capture_clock"] = None
    capture_edges = [row["time"] for row in capture_rows if row["text"].startswith("clock ") and row["text"].endswith("edge)")]
    entry["capture_edge"] = capture_edges[0] if capture_edges else 0.0
    for row in capture_rows:
        if row["text"] == "data required time":
            break
        if row["pin"]:
            entry["capture_clock"] = row["time"]
        elif row["text"] == "output external delay":
            entry["output_delay"] = row["delay"]


def read_facts(path):
    """Worst slacks and endpoint counts from the timing run's own table."""
    if not path.is_file():
        raise Unreadable(f"no table {path}")
    worst, counts = {}, {"max": 0, "min": 0}
    for line in path.read_text(errors="replace").splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) >= 3:
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) >= 2 and fields[1] in counts:
            counts[fields[1]] += 1
    return worst, counts


def macro_instances(path):
    if not path.is_file():
        raise Unreadable(f"no table {path}")
    names = set()
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("macro_pin\t"):
            names.add(instance(line.split("\t")[1]))
    return names


def ps(value):
    return f"{value * 1000:.0f} ps"


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "es" if noun.endswith("h") else "s")


def classify(entry, check, mode, macros):
    """Name what limits a path, and its largest contributors."""
    data = entry["data"]
    start_cell, end_cell = entry["start_cell"] or "", entry["end_cell"] or ""
    end_pin_name = entry["end_pin"].rsplit("/", 1)[-1]
    start_port = "input port" in entry["start_about"]
    end_port = "output port" in entry["end_about"]
    start_macro = entry["start"] in macros
    end_macro = instance(entry["end_pin"]) in macros
    through_macro = [row for row in data[1:-1] if instance(row["pin"]) in macros]

    # Sort the data stages into their kinds, wires apart
    stages = data if start_port else data[1:]
    launch_stage = None if start_port else data[0]
    drivers = [row for row in stages if row["fanout"] is not None and row["cell"] not in ("in", "out")]
    wires = [row for row in stages if row not in drivers]
    adders = [row for row in drivers if ADDER.match(row["cell"])]
    holds = [row for row in drivers if HOLD_BUFFER.match(instance(row["pin"]))]
    buffers = [row for row in drivers if BUFFER.match(row["cell"]) and row not in holds]
    gates = [row for row in drivers if row not in adders + holds + buffers]

    def total(rows):
        return sum(row["delay"] or 0.0 for row in rows)

    # Count cells, not pins, since a full adder's sum output follows its own carry
    def cells(rows):
        return len({instance(row["pin"]) for row in rows})

    parts = []
    launch_part = None
    if launch_stage:
        label = "clock-to-Q"
        if start_macro:
            label = "macro clock-to-output" if MEMORY.search(start_cell) else "partition clock-to-output"
        launch_part = (launch_stage["delay"] or 0.0, f"{label} {ps(launch_stage['delay'] or 0.0)}")
        parts.append(launch_part)
    for rows, noun in ((adders, "full adder"), (holds, "hold buffer"), (buffers, "buffer"), (gates, "gate")):
        if rows:
            parts.append((total(rows), f"{count(cells(rows), noun)} {ps(total(rows))}"))
    if wires:
        parts.append((total(wires), f"wires {ps(total(wires))}"))
    if entry["input_delay"]:
        parts.append((abs(entry["input_delay"]), f"input delay {ps(entry['input_delay'])}"))
    if entry["output_delay"]:
        parts.append((abs(entry["output_delay"]), f"output delay {ps(abs(entry['output_delay']))}"))
    data_delay = data[-1]["time"] - (data[0]["time"] - (data[0]["delay"] or 0.0))

    # Name the class, from the ends of the path first
    if start_macro or through_macro:
        kind = "SRAM read" if MEMORY.search(start_cell or through_macro[0]["cell"]) else "partition boundary"
    elif end_macro:
        kind = "SRAM write" if MEMORY.search(end_cell) else "partition boundary"
    elif check == "hold" and holds and total(holds) >= data_delay / 2:
        kind = "hold buffer chain"
    elif CLOCK_GATE.match(end_cell) or "clock gating" in entry["end_about"]:
        kind = "clock-gate enable"
    elif start_port:
        kind = "port input budget"
    elif end_port:
        kind = "port output budget"
    elif end_pin_name == "SI":
        kind = "scan shift" if mode == "shift" else "scan path"
    elif MULTIPLIER.search(entry["end"]) and cells(adders) >= 3:
        kind = "FMA multiplier"
    elif MULTIPLIER.search(entry["end"]):
        kind = "FMA datapath"
    elif INTEGER.search(entry["end"]):
        kind = "INT lane"
    elif "." in entry["end"]:
        kind = f"register to register, into {entry['end'].rsplit('.', 1)[0]}"
    else:
        kind = "register to register"

    # Pick the contributors that matter for the check
    if check == "setup":
        parts.sort(key=lambda part: -part[0])
        chosen = [text for _, text in parts[:2]]
        if start_macro and launch_part[1] not in chosen:
            chosen.insert(0, launch_part[1])
    else:
        chosen = [f"input delay {ps(entry['input_delay'])}"] if start_port else []
        if drivers:
            chosen.append(f"data path {ps(data_delay)} through {count(cells(drivers), 'cell')}")
        else:
            chosen.append(f"data path {ps(data_delay)} with no cell between the flops")
        if holds:
            chosen.append(f"{count(cells(holds), 'hold buffer')} {ps(total(holds))}")
    if entry["capture_clock"] is not None:
        skew = (entry["capture_clock"] - entry["capture_edge"]) - (entry["launch_clock"] - entry["launch_edge"])
        if (check == "setup" and skew < -0.010) or (check == "hold" and skew > 0.005):
            chosen.append(f"capture clock {ps(abs(skew))} {'early' if skew < 0 else 'late'}")
    return kind, ", ".join(chosen)


def run_table(run):
    """Return the list-table of one run."""
    report = run / "report.json"
    if not report.is_file():
        raise Unreadable(f"{run} has no report.json, so it is not a finished sign-off run")
    try:
        summary = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{report}: {error}")
    level = summary.get("name") or run.name
    slack = summary.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        raise Unreadable(f"{report} holds no slack check, so the run timed nothing")
    modes = sorted({item["name"].split("/")[1] for item in slack["items"] if item["name"].count("/") == 2})
    if not modes:
        raise Unreadable(f"{report}: the slack check names no mode")
    progress(f"{level}: sign-off {summary.get('verdict')}, modes {', '.join(modes)}, from {run}")

    rows = []
    for mode in modes:
        for check, corner, side in CHECKS:
            folder = run / "timing" / mode / corner
            if not folder.is_dir():
                raise Unreadable(f"no {corner} corner for mode {mode}: {folder} is missing")
            log = folder / "sta.log"
            if not log.is_file() or "SCRIPT FINISHED" not in log.read_text(errors="replace"):
                raise Unreadable(f"{log} is missing or does not end its run")

            # Read the paths, and the macros that the timer saw
            if not (folder / f"{check}.rpt").is_file():
                raise Unreadable(f"no {check} report for mode {mode} at {corner}: {folder / (check + '.rpt')} is missing")
            macros = macro_instances(folder / "sta.tsv")
            paths = parse_report(folder / f"{check}.rpt", side)
            paths.sort(key=lambda entry: entry["slack"])
            worst, counts = read_facts(folder / "sta.tsv")

            # Check the report against the timer's own worst slack and endpoint count
            if side not in worst:
                raise Unreadable(f"{folder / 'sta.tsv'} holds no worst {side} slack")
            if abs(paths[0]["slack"] - worst[side]) * 1000 > AGREEMENT_PS:
                raise Unreadable(f"{folder / (check + '.rpt')}: worst slack {paths[0]['slack']:.4f} ns, "
                                 f"but sta.tsv gives {worst[side]:.4f} ns")
            needed = min(SHOWN, counts[side])
            if len(paths) < needed:
                raise Unreadable(f"{folder / (check + '.rpt')} holds {len(paths)} paths, {needed} needed")
            progress(f"{level} {mode} {check} {corner}: {len(paths)} paths read, worst {paths[0]['slack'] * 1000:.1f} ps")
            for entry in paths[:SHOWN]:
                kind, detail = classify(entry, check, mode, macros)
                rows.append([mode, f"{check} {corner}", f"``{entry['start']}``", f"``{entry['end']}``",
                             f"{entry['slack'] * 1000:.1f}", f"{kind}: {detail}"])

    lines = [f".. list-table:: Worst paths of {level} (sign-off {summary.get('verdict')})", "   :header-rows: 1", ""]
    for row in [["Mode", "Check", "Start", "End", "Slack (ps)", "Limited by"]] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="List the worst setup and hold paths of a sign-off run.")
    parser.add_argument("runs", nargs="+", type=Path, help="a sign-off run's folder (build/signoff/LEVEL)")
    parser.add_argument("--out", type=Path, help="reStructuredText file, instead of standard output")
    arguments = parser.parse_args()

    tables = []
    try:
        for run in arguments.runs:
            tables.append(run_table(run))
    except Unreadable as error:
        sys.exit(f"worst_paths: {error}")
    text = "\n".join(tables)
    if arguments.out:
        arguments.out.write_text(text)
        progress(f"wrote {arguments.out}")
    else:
        print(text, end="")


if __name__ == "__main__":
    main()
