#!/usr/bin/env python3
# Flow class tables against sign-off

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CHECKS = (("setup", "slow", "SS", "max"), ("hold", "fast", "FF", "min"))

# The rules of flow/common/class_tables.tcl, in its order: class, start
# pattern, end pattern and end clock. A flow table whose endpoints these
# rules class otherwise stops the script.
RULES = {
    "top": (
        ("scan_in_ports", r"^scan_in", "", ""),
        ("srst_n_inputs", r"^srst_n$", "", ""),
        ("port_inputs", r"^[^/]+$", "", ""),
        ("scan_out_ports", "", r"^scan_out", ""),
        ("port_outputs", "", r"^[^/]+$", ""),
        ("partition_scan_inputs", "", r"^u_simd[0-9]+/scan_in", ""),
        ("partition_inputs", "", r"^u_simd[0-9]+/", ""),
        ("partition_scan_outputs", r"^u_simd[0-9]+/scan_out", "", ""),
        ("partition_outputs", r"^u_simd[0-9]+/", "", ""),
        ("sram_inputs", "", r"u_macro/", ""),
        ("sram_outputs", r"u_macro/", "", ""),
        ("clock_gate_enables", "", r"/ENA$", ""),
        ("refclk_registers", "", "", "refclk"),
        ("scan_shift", "", r"/SI$", ""),
        ("issue", "", r"^g_issue", ""),
        ("load_return", "", r"^u_load\.", ""),
        ("store_path", "", r"^u_store\.", ""),
        ("register_to_register", "", "", ""),
    ),
    "partition": (
        ("scan_in_ports", r"^scan_in", "", ""),
        ("port_inputs", r"^[^/]+$", "", ""),
        ("scan_out_ports", "", r"^scan_out", ""),
        ("port_outputs", "", r"^[^/]+$", ""),
        ("register_file_write", "", r"u_macro/", ""),
        ("register_file_read", r"u_macro/", "", ""),
        ("clock_gate_enables", "", r"/ENA$", ""),
        ("scan_shift", "", r"/SI$", ""),
        ("fma_stage1_multiply", "", r"u_fma\.s1_", ""),
        ("fma_stage2_align_add", "", r"u_fma\.s2_", ""),
        ("fma_stage3_normalize", "", r"u_fma\.s3_", ""),
        ("fma_stage4_round", r"u_fma\.s3_", "", ""),
        ("register_to_register", "", "", ""),
    ),
}

# Records of sign-off's timing facts that the table does not use
SIGNOFF_OTHER = {"call", "cell", "cell_arc", "clock", "derived", "diode", "included", "loaded", "macro_pin",
                 "nearest", "no_view", "origin", "pad", "pin_latency", "port", "register", "sdc",
                 "unannotated", "warning", "width"}
FLOW_FIELDS = {"reference": 5, "endpoint": 6, "class": 6, "free": 6, "end": 1}


def fail(message):
    sys.exit(f"correlation: FAIL {message}")


def progress(message):
    print(f"correlation: {message}", file=sys.stderr, flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def path_class(level, start, end, clock):
    for name, start_pattern, end_pattern, end_clock in RULES[level]:
        if ((not start_pattern or re.search(start_pattern, start)) and (not end_pattern or re.search(end_pattern, end))
                and (not end_clock or end_clock == clock)):
            return name
    fail(f"no class for {start} -> {end}")


def lines_of(path):
    if not path.is_file():
        fail(f"missing input {path}")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    return lines


def read_flow(folder, mode, check, corner):
    path = folder / f"{mode}_{check}.tsv"
    lines = lines_of(path)
    head = lines[0].split("\t")
    if len(head) != 6 or head[0] != "session":
        fail(f"{path} line 1: not a session line")
    if head[1] != mode or head[2] != corner:
        fail(f"{path} line 1: session {head[1]} at {head[2]}, expected {mode} at {corner}")
    level = head[3]
    if level not in RULES:
        fail(f"{path} line 1: unknown class set '{level}'")

    table = {"level": level, "parasitics": head[4], "references": {}, "classes": {}, "endpoints": {}, "free": None}
    worst = {}
    ended = False
    for index, line in enumerate(lines[1:], start=2):
        where = f"{path} line {index}"
        fields = line.split("\t")
        if ended:
            fail(f"{where}: text after the end line")
        if fields[0] not in FLOW_FIELDS or len(fields) != FLOW_FIELDS[fields[0]]:
            fail(f"{where}: unparsed line '{line}'")
        kind = fields[0]
        if kind == "end":
            ended = True
        elif kind == "reference":
            table["references"][fields[1]] = (fields[2], number(fields[3], where))
        elif kind == "endpoint":
            name, slack, clock, end, start = fields[1], number(fields[2], where), fields[3], fields[4], fields[5]
            expected = path_class(level, start, end, clock)
            if expected != name:
                fail(f"{where}: the flow classes {start} -> {end} as {name}, the rules here as {expected}")
            if end not in table["endpoints"] or slack < table["endpoints"][end][0]:
                table["endpoints"][end] = (slack, start, name)
            count = worst[name][0] + 1 if name in worst else 1
            if name not in worst or slack < worst[name][1]:
                worst[name] = (count, slack, start, end)
            else:
                worst[name] = (count,) + worst[name][1:]
        elif kind == "class":
            if fields[2] == "0":
                table["classes"][fields[1]] = None
            else:
                table["classes"][fields[1]] = (int(number(fields[2], where)), number(fields[3], where),
                                               fields[4], fields[5])
        else:
            table["free"] = (fields[2], fields[3], fields[4], fields[5])
    if not ended:
        fail(f"{path}: no end line, so the session stopped early")

    names = [rule[0] for rule in RULES[level]]
    if list(table["classes"]) != names:
        fail(f"{path}: class rows {list(table['classes'])}, expected {names}")
    for name in names:
        given, counted = table["classes"][name], worst.get(name)
        if (given is None) != (counted is None) or given and (
                given[0] != counted[0] or abs(given[1] - counted[1]) > 0.002):
            fail(f"{path}: class {name} reads {given}, its endpoints give {counted}")
    if table["free"] is None:
        fail(f"{path}: no line on the flow's worst {check} path")
    return table


def read_free(folder):
    path = folder / "free.tsv"
    lines = lines_of(path)
    if not lines[0].startswith("session\tfree\t"):
        fail(f"{path} line 1: not the free session")
    worst = {}
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields == ["end"]:
            break
        if len(fields) != 7 or fields[0] != "worst" or fields[1] not in ("setup", "hold"):
            fail(f"{path} line {index}: unparsed line '{line}'")
        worst[fields[1]] = (number(fields[3], f"{path} line {index}"), fields[4], fields[5])
    else:
        fail(f"{path}: no end line, so the session stopped early")
    for check in ("setup", "hold"):
        if check not in worst:
            fail(f"{path}: no worst {check} path")
    return worst


def read_signoff(path):
    rows = {"max": {}, "min": {}}
    worst, clocks, references = {}, {}, {}
    ended = False
    for index, line in enumerate(lines_of(path), start=1):
        where = f"{path} line {index}"
        fields = line.split("\t")
        kind = fields[0]
        if kind in SIGNOFF_OTHER:
            continue
        if kind == "slack" and len(fields) == 7 and fields[1] in rows:
            side, slack, end, start = fields[1], 1000 * number(fields[4], where), fields[5], fields[6]
            if end not in rows[side] or slack < rows[side][end][0]:
                rows[side][end] = (slack, start)
        elif kind == "worst" and len(fields) == 3 and fields[1] in rows:
            worst[fields[1]] = 1000 * number(fields[2], where)
        elif kind == "sink" and len(fields) == 4:
            clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif kind == "reference" and len(fields) == 4:
            references[fields[1]] = (fields[2], 1000 * number(fields[3], where))
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            fail(f"{where}: unparsed line '{line[:120]}'")
    if not ended:
        fail(f"{path}: no end line")
    for side in rows:
        if not rows[side] or side not in worst:
            fail(f"{path}: no {side} slacks")
        least = min(slack for slack, start in rows[side].values())
        if abs(least - worst[side]) > 0.01:
            fail(f"{path}: worst {side} slack {worst[side]:.3f} ps, but its endpoints give {least:.3f} ps")
    return rows, clocks, references


def endpoint_classes(level, signoff, clocks, flow):
    """Class of each endpoint, from sign-off's worst path into it where sign-off times it"""
    classes = {}
    for end, (slack, start) in signoff.items():
        clock = clocks.get(end.rsplit("/", 1)[0], "") if "/" in end else ""
        classes[end] = path_class(level, start, end, clock)
    for end, (slack, start, name) in flow.items():
        classes.setdefault(end, name)
    return classes


def class_worst(endpoints, classes):
    worst = {}
    for end, (slack, start, *_) in endpoints.items():
        name = classes[end]
        count = worst[name][0] + 1 if name in worst else 1
        if name not in worst or slack < worst[name][1]:
            worst[name] = (count, slack, start, end)
        else:
            worst[name] = (count,) + worst[name][1:]
    return worst


def figure(report, key, path):
    figures = report.get("figures", {})
    if key not in figures or not isinstance(figures[key], (int, float)):
        fail(f"{path} has no figure '{key}'")
    return 1000 * figures[key]


def slack_text(value):
    return "no path" if value is None else f"{value:.1f}"


def list_table(title, header, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Put a level's final class tables (flow/common/class_tables.tcl) beside sign-off's timing of the "
                    "level, setup at SS and hold at FF in each mode, and mark the rows whose gap is over --gap ps.")
    parser.add_argument("--level", required=True, help="level name, such as cu_simd_900")
    parser.add_argument("--flow", required=True, type=Path, help="class tables of the final database")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's folder of the level")
    parser.add_argument("--same-parasitics", type=Path,
                        help="class tables of the same database on sign-off's parasitics, shown as a column of its own")
    parser.add_argument("--gap", type=float, default=3.0, help="largest gap left unmarked (ps)")
    parser.add_argument("--out", type=Path, help="RST file; default standard output")
    args = parser.parse_args()

    report_path = args.signoff / "report.json"
    if not report_path.is_file():
        fail(f"missing input {report_path}")
    report = json.loads(report_path.read_text())
    if report.get("name") != args.level:
        fail(f"{report_path} is the report of {report.get('name')}, not {args.level}")

    progress(f"reading the flow's worst paths with its own constraints from {args.flow}")
    free = read_free(args.flow)
    results, picks = {}, []
    for mode in MODES:
        for check, corner, signoff_corner, side in CHECKS:
            progress(f"reading {mode} {check}: flow tables in {args.flow}, sign-off timing at {signoff_corner}")
            flow = read_flow(args.flow, mode, check, corner)
            same = read_flow(args.same_parasitics, mode, check, corner) if args.same_parasitics else None
            timing = args.signoff / "timing" / mode / signoff_corner / "sta.tsv"
            endpoints, clocks, signoff_picks = read_signoff(timing)
            classes = endpoint_classes(flow["level"], endpoints[side], clocks, flow["endpoints"])
            signoff = class_worst(endpoints[side], classes)
            ours = class_worst(flow["endpoints"], classes)
            ours_same = same and class_worst(same["endpoints"], endpoint_classes(
                flow["level"], endpoints[side], clocks, same["endpoints"]))
            least = figure(report, f"{check}_slack_{mode}_{signoff_corner}_ns", report_path)
            if abs(least - min(entry[1] for entry in signoff.values())) > 0.01:
                fail(f"{report_path}: {check} slack of {mode} at {signoff_corner} is {least:.3f} ps, "
                     f"its timing facts give another")
            unmatched = set(flow["endpoints"]) ^ set(endpoints[side])
            if unmatched:
                progress(f"{mode} {check}: {len(unmatched)} endpoints are timed on one side only, "
                         f"such as {sorted(unmatched)[0]}")
            results[mode, check] = (flow, ours, ours_same, signoff, least)
            for clock, (pin, arrival) in sorted(flow["references"].items()):
                if clock not in signoff_picks:
                    fail(f"{timing}: no reference register for {clock}")
                other, other_arrival = signoff_picks[clock]
                picks.append([mode, signoff_corner, clock, pin, f"{arrival:.1f}", other, f"{other_arrival:.1f}",
                              f"{arrival - other_arrival:+.1f}"])

    # One row a class and check, with each mode's flow and sign-off slack
    level = results["func", "setup"][0]["level"]
    rows, marked = [], 0
    for check, *_ in CHECKS:
        for name in [rule[0] for rule in RULES[level]] + ["all classes"]:
            row, over, differ = [check, name], [], []
            seen = False
            for mode in MODES:
                flow, ours_all, same_all, signoff, least = results[mode, check]
                if name == "all classes":
                    ours = (0, min(entry[1] for entry in ours_all.values()))
                    theirs = (0, least)
                    ours_same = same_all and (0, min(entry[1] for entry in same_all.values()))
                else:
                    ours, theirs = ours_all.get(name), signoff.get(name)
                    ours_same = same_all and same_all.get(name)
                    if ours and theirs and ours[2:] != theirs[2:]:
                        differ.append(mode)
                seen = seen or ours is not None or theirs is not None
                gap = None if ours is None or theirs is None else ours[1] - theirs[1]
                if (ours is not None or theirs is not None) and (gap is None or abs(gap) > args.gap):
                    over.append(mode)
                row += [slack_text(ours and ours[1]), slack_text(theirs and theirs[1]),
                        "" if gap is None else f"{gap:+.1f}"]
                if args.same_parasitics:
                    row.append(slack_text(ours_same and ours_same[1]))
            if not seen:
                continue
            row += ["" if name == "all classes" else ("no: " + ", ".join(differ) if differ else "yes"),
                    "**" + ", ".join(over) + "**" if over else ""]
            rows.append(row)
            if over:
                marked += 1
                progress(f"{check} {name}: over {args.gap:g} ps in {', '.join(over)}")

    header = ["Check", "Class"]
    for mode in MODES:
        header += [f"{mode} flow (ps)", f"{mode} sign-off (ps)", f"{mode} gap (ps)"]
        if args.same_parasitics:
            header.append(f"{mode} flow on sign-off SPEF (ps)")
    header += ["Same worst path", f"Over {args.gap:g} ps"]
    flow = results["func", "setup"][0]
    text = [f"{args.level}\n{'=' * len(args.level)}\n",
            f"Flow tables on {flow['parasitics']}. Setup is at SS and hold at FF, and a gap is the flow's slack less "
            f"sign-off's. Both columns put an endpoint in the class of sign-off's worst path into it, so that an "
            f"endpoint whose worst start differs between the two timers stays in one class.\n",
            list_table(f"{args.level}: worst slack by path class", header, rows),
            list_table(f"{args.level}: reference registers of the port budgets",
                       ["Mode", "Corner", "Clock", "Flow register", "Flow (ps)", "Sign-off register", "Sign-off (ps)",
                        "Gap (ps)"], picks)]
    free_rows = []
    for check, (slack, start, end) in free.items():
        timed = []
        for mode in MODES:
            state, value, *_ = results[mode, check][0]["free"]
            timed.append(f"{float(value):.1f}" if state == "timed" else "not timed")
        free_rows.append([check, f"{slack:.1f}", start, end] + timed)
    text.append(list_table(f"{args.level}: worst paths of the flow's own constraints (scan_en free)",
                           ["Check", "Flow (ps)", "Start", "End", "func", "shift"], free_rows))
    output = "\n".join(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(output)
        progress(f"wrote {args.out}")
    else:
        print(output)
    progress(f"{args.level}: {len(rows)} rows, {marked} over {args.gap:g} ps")


if __name__ == "__main__":
    main()
