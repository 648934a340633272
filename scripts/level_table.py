#!/usr/bin/env python3
# Level figures across builds

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

THRESHOLDS = (("_ASAP7_75t_L", "L"), ("_ASAP7_75t_R", "R"), ("_ASAP7_75t_SL", "SL"))
PHYSICAL = ("FILLER", "TAPCELL", "DECAP", "TIEHI", "TIELO")
GROUPS = ("clock network", "register clocks", "register data", "logic", "leakage")
POWER_LEVELS = ("tattler_cu", "tattler_cu_900", "tattler_cu_compact")
HOLD = re.compile(r"hold[0-9]+")

ROWS = (
    ("Verdict", "verdict", "text"),
    ("Setup slack, SS func (ps)", "setup_slack_func_SS_ns", "ps"),
    ("Hold slack, FF func (ps)", "hold_slack_func_FF_ns", "ps"),
    ("Setup slack, SS shift (ps)", "setup_slack_shift_SS_ns", "ps"),
    ("Hold slack, FF shift (ps)", "hold_slack_shift_FF_ns", "ps"),
    ("Power at sign-off (mW)", "power_mw", "mW"),
    ("Clock tree buffers", "tree", "count"),
    ("Clock gates", "gates", "count"),
    ("Clock wire (um)", "clock_um", "um"),
    ("Mean sclk arrival at TT (ps)", "clock_arrival_sclk_func_TT_ns", "ps"),
    ("Hold buffers", "hold", "count"),
    ("Clock-network cells L / R / SL (%)", "clock_mix", "text"),
    ("Logic cells L / R / SL (%)", "logic_mix", "text"),
    ("Placed cells", "placed_cells", "count"),
    ("Cell area (um2)", "cell_area_um2", "um"),
    ("Utilization (%)", "utilisation_pct", "percent"),
    ("Wire length (um)", "wire_length_um", "um"),
    ("DRC violations", "drc_violations", "count"),
    ("Router violations", "router_violations", "count"),
)
LAYOUT_KEYS = ("tree", "gates", "clock_um", "hold", "clock_mix", "logic_mix")
FORMATS = {"ps": lambda value: f"{1000 * value:,.1f}", "mW": lambda value: f"{value:,.3f}",
           "um": lambda value: f"{value:,.1f}", "percent": lambda value: f"{value:.1f}",
           "count": lambda value: f"{int(value):,}", "text": str}


def fail(message):
    sys.exit(f"level_table: FAIL {message}")


class NetWalker:
    def __init__(self, path):
        self.path = path
        self.inside = False
        self.clock = self.total = self.clock_nets = 0

    def feed(self, words, line):
        index = 0
        while index < len(words):
            word = words[index]
            if not self.inside:
                if word != "-" or index + 1 >= len(words):
                    fail(f"{self.path} line {line}: expected the start of a net, found '{word}'")
                self.inside, self.routing, self.use, self.length = True, False, "SIGNAL", 0
                index += 2
            elif word == ";":
                self.total += self.length
                if self.use == "CLOCK":
                    self.clock, self.clock_nets = self.clock + self.length, self.clock_nets + 1
                self.inside = False
                index += 1
            elif word == "+":
                keyword = words[index + 1] if index + 1 < len(words) else ""
                self.routing = keyword in ("ROUTED", "FIXED", "COVER")
                if keyword == "USE" and index + 2 < len(words):
                    self.use = words[index + 2]
                index = self.segment(words, index + 2, line) if self.routing else index + 2
            elif not self.routing:
                index += 1
            elif word == "NEW":
                index = self.segment(words, index + 1, line)
            elif word == "(":
                index = self.point(words, index, line, wire=True)
            elif word == "VIRTUAL":
                index = self.point(words, index + 1, line, wire=False)
            elif word == "RECT":
                index += 7
            else:
                index += 1

    def segment(self, words, index, line):
        if index >= len(words) or words[index] in ("(", ";", "+", "NEW"):
            fail(f"{self.path} line {line}: routed segment without a layer")
        self.last = None
        return index + 1

    def point(self, words, index, line, wire):
        close = words.index(")", index) if ")" in words[index:] else None
        values = words[index + 1:close] if close is not None else []
        if words[index:index + 1] != ["("] or len(values) not in (2, 3):
            fail(f"{self.path} line {line}: cannot read a routing point in '{' '.join(words)}'")
        try:
            x, y = (self.last[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
        except (TypeError, ValueError):
            fail(f"{self.path} line {line}: cannot read the routing point ( {' '.join(values)} )")
        if wire and self.last is not None:
            self.length += abs(x - self.last[0]) + abs(y - self.last[1])
        self.last = (x, y)
        return close + 1


def read_layout(path):
    if not path.is_file():
        fail(f"no routed layout at {path}")
    print(f"level_table: reading {path}", file=sys.stderr)
    tree = gates = hold = 0
    mix = {"clock": dict.fromkeys(("L", "R", "SL"), 0), "logic": dict.fromkeys(("L", "R", "SL"), 0)}
    nets = NetWalker(path)
    digest = hashlib.sha256()
    section = scale = None
    finished = False

    with path.open("rb") as stream:
        for line, text in enumerate(stream, 1):
            digest.update(text)
            words = text.decode("utf-8", "replace").split()
            if not words:
                continue

            # Find the sections
            if section is None:
                if words[0] == "UNITS":
                    scale = int(words[3]) if len(words) > 3 and words[3].isdigit() else 0
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                finished = finished or words[:2] == ["END", "DESIGN"]
                continue
            if words[:2] == ["END", section]:
                if nets.inside:
                    fail(f"{path} line {line}: last net not closed by ';'")
                section = None
                continue

            # Count cells by kind and threshold
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    fail(f"{path} line {line}: component without a master")
                name, master = words[1], words[2]
                threshold = next((kind for suffix, kind in THRESHOLDS if master.endswith(suffix)), None)
                if threshold is None or master.startswith(PHYSICAL):
                    continue
                buffer, gate = name.startswith("clkbuf_"), master.startswith("ICG")
                tree, gates, hold = tree + buffer, gates + gate, hold + bool(HOLD.fullmatch(name))
                mix["clock" if buffer or gate else "logic"][threshold] += 1

            # Sum routed wire
            elif section == "NETS":
                nets.feed(words, line)

    if not finished:
        fail(f"{path} ends before END DESIGN")
    if not scale:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if not nets.clock_nets:
        fail(f"{path} has no nets with USE CLOCK, so the clock wire cannot be measured")
    shares = {}
    for group, counts in mix.items():
        total = sum(counts.values())
        if not total:
            fail(f"{path} has no {group} cells to split by threshold")
        shares[f"{group}_mix"] = " / ".join(f"{100 * counts[kind] / total:.1f}" for kind in ("L", "R", "SL"))
    return {"tree": tree, "gates": gates, "hold": hold, "digest": digest.hexdigest(), **shares,
            "clock_um": nets.clock / scale, "routed_um": nets.total / scale}


def read_json(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def figure(record, key, path, kind="mW"):
    if not isinstance(record, dict) or key not in record:
        fail(f"{path} has no figure '{key}'")
    value = record[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"{path} figure '{key}' is not a number: {value!r}")
    if kind == "count" and value != int(value):
        fail(f"{path} figure '{key}' is not a whole count: {value}")
    return FORMATS[kind](value)


def power_rows(path):
    record = read_json(path)
    rows, totals = [], {}
    for window, title in (("workload", "Full load"), ("idle", "Idle")):
        groups = record.get(window, {}).get("groups") if isinstance(record, dict) else None
        if not isinstance(groups, dict):
            fail(f"{path} has no {window} groups")
        if set(groups) != set(GROUPS):
            fail(f"{path} {window} groups are not the five expected: {', '.join(sorted(groups))}")
        for group in GROUPS:
            rows.append((f"{title}, {group} (mW)", figure(groups[group], "cu", path)))
        totals[window] = sum(groups[group]["cu"] for group in GROUPS)
        rows.append((f"{title}, total (mW)", FORMATS["mW"](totals[window])))
    if totals["workload"] <= 0:
        fail(f"{path} gives no full-load power")
    rows.append(("Idle share of full load (%)", FORMATS["percent"](100 * totals["idle"] / totals["workload"])))
    return rows


def column(level, label, build, power):
    report_path = build / "signoff" / level / "report.json"
    report = read_json(report_path)
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or "verdict" not in report:
        fail(f"{report_path} has no 'figures' or no 'verdict'")

    # Check the report before reading the layout
    for title, key, kind in ROWS[1:]:
        if key not in LAYOUT_KEYS:
            figure(figures, key, report_path, kind)
    extra = power_rows(power) if power else []

    # Refuse a report signed off on another layout
    layout = read_layout(build / level / "final" / f"{level}.def")
    signed = [digest for name, digest in report.get("inputs", {}).items()
              if Path(name).parts[-3:] == (level, "final", f"{level}.def")]
    if not signed:
        fail(f"{report_path} records no {level}.def, so it cannot be tied to the layout")
    if layout["digest"] not in signed:
        fail(f"{report_path} was signed off on another {level}.def (stale sign-off)")
    print(f"level_table: {label} {level}: clock wire {layout['clock_um']:,.1f} um of "
          f"{layout['routed_um']:,.1f} um routed, sign-off gives {figures['wire_length_um']:,.1f} um",
          file=sys.stderr)

    values = {**figures, **layout, "verdict": report["verdict"]}
    rows = []
    for title, key, kind in ROWS:
        rows.append((title, FORMATS[kind](values[key])))
        if key == "power_mw":
            rows += extra
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare one layout level between builds as a list-table.")
    parser.add_argument("columns", nargs="+", metavar="LABEL=BUILD[:LEVEL]",
                        help="a build folder, and the level to take from it where it is not --level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--power", action="append", type=Path, default=[], metavar="FILE",
                        help="power_groups.json, once for each column in order")
    arguments = parser.parse_args()
    columns, powers = [text.partition("=")[::2] for text in arguments.columns], arguments.power
    if len(columns) < 2 or not all(label and build for label, build in columns):
        parser.error("give two or more columns, each as LABEL=BUILD")
    levels = []
    for index, (label, build) in enumerate(columns):
        build, _, level = build.partition(":")
        columns[index] = (label, build)
        levels.append(level or arguments.level)
    if powers and not all(level in POWER_LEVELS for level in levels):
        parser.error(f"--power applies only to {', '.join(POWER_LEVELS)}")
    if powers and len(powers) != len(columns):
        parser.error(f"{len(powers)} --power files for {len(columns)} columns")

    powers = powers or [None] * len(columns)
    tables = [column(level, label, Path(build), power)
              for (label, build), level, power in zip(columns, levels, powers)]

    # Print the list-table
    print(f".. list-table:: {arguments.level}\n   :header-rows: 1\n   :stub-columns: 1\n")
    print("   * - Figure\n" + "\n".join(f"     - {label}" for label, _ in columns))
    for index, (title, _) in enumerate(tables[0]):
        print(f"   * - {title}\n" + "\n".join(f"     - {table[index][1]}" for table in tables))
    return 0


if __name__ == "__main__":
    sys.exit(main())
