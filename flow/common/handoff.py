#!/usr/bin/env python3
"""Hand-off views of a signed-off level."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"handoff: error: {message}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def load_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read sign-off's report {path}: {error}")


def figure(report, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        fail(f"sign-off's report has no figure {name}")


def check(args):
    # Name every missing input at once
    missing = [path for path in args.need if not os.path.isfile(path)]
    if missing:
        fail("missing inputs, run make signoff first:\n  " + "\n  ".join(missing))

    # Require a passed sign-off
    report = load_report(args.report)
    if report.get("verdict") != "PASS":
        fail(f"sign-off of {args.level} gave {report.get('verdict')}, and only PASS is handed off")

    # Compare every file that sign-off judged with the one here now
    inputs = report.get("inputs")
    if not inputs:
        fail(f"{args.report} lists no inputs")
    changed = []
    for name, judged in sorted(inputs.items()):
        if name.startswith("build/"):
            path = os.path.join(args.build, name[len("build/"):])
        else:
            path = os.path.join(args.root, name)
        if name == f"constraints/{args.level}.sdc":
            path = args.sdc
        if not os.path.isfile(path) or digest(path) != judged:
            changed.append(name)
    if changed:
        fail(f"these differ from what sign-off of {args.level} judged, run make signoff again:\n  " +
             "\n  ".join(changed))

    # Require the database to come from the same final stage as the DEF
    def_name = f"build/{args.level}/final/{args.level}.def"
    if digest(args.stage_def) != inputs.get(def_name):
        fail(f"{args.stage_def} is not the DEF that sign-off judged")
    if os.path.getmtime(args.database) > os.path.getmtime(args.stage_def):
        fail(f"{args.database} was written after {args.stage_def}")
    print(f"handoff: sign-off PASS of {args.level} covers the layout here ({len(inputs)} inputs unchanged)")


def read_summaries(logs):
    summaries = {}
    for path in logs:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")

        # Fail on any message raised while the mode's SDC was read
        reading = False
        marks = 0
        for line in lines:
            if line.startswith("handoff: reading "):
                reading = True
                marks += 1
            elif line.startswith("handoff: read "):
                reading = False
                marks += 1
            elif reading and re.search(r"warning|error", line, re.IGNORECASE):
                fail(f"{path}: the mode's SDC does not read back cleanly: {line}")
        if marks != 2 or reading:
            fail(f"{path}: the session did not finish reading the mode's SDC")

        for line in lines:
            if not line.startswith("handoff: summary "):
                continue
            fields = line.split()[2:]
            if len(fields) != 6:
                fail(f"{path}: cannot parse '{line}'")
            mode, corner, side, worst, total, count = fields
            summaries[(mode, corner, side)] = (float(worst), float(total), int(count))
    return summaries


def timing(args):
    summaries = read_summaries(args.log)
    report = load_report(args.report)

    # Tabulate every mode and corner beside sign-off's own slack
    lines = [
        f"Timing summary of {args.level} (ns)",
        "",
        "Read from the hand-off netlist, SPEF, Liberty and mode SDC, one corner a session.",
        "Sign-off's slack is the worst slack that sign-off reported for the same mode and corner,",
        "and the last column gives the hand-off's worst slack less sign-off's, in ps.",
        "",
        f"{'Mode':<6} {'Corner':<6} {'Check':<6} {'Worst':>9} {'TNS':>9} {'Violating':>9} {'Sign-off':>9} {'Diff':>7}",
    ]
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                if (mode, corner, side) not in summaries:
                    fail(f"no {side} summary for mode {mode} at {corner}")
                worst, total, count = summaries[(mode, corner, side)]
                judged = figure(report, f"{side}_slack_{mode}_{corner}_ns")
                gap = round((worst - judged) * 1e3, 1) + 0.0
                lines.append(f"{mode:<6} {corner:<6} {side:<6} {worst:9.4f} {total:9.4f} {count:9d} {judged:9.4f} {gap:7.1f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def block_masters(lefs):
    masters = set()
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters.add(macro)
    return masters


def macro_additions(path, root):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    added = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for cell, milliwatts in macro_additions(os.path.join(root, name), root).items():
            added[cell] = added.get(cell, 0.0) + milliwatts
    return added


def ir(args):
    report = load_report(args.report)
    checks = report.get("checks", {})
    try:
        ir_items = {item["name"]: item["text"] for item in checks["ir"]["items"]}
        power_items = {item["name"]: item["text"] for item in checks["power"]["items"]}
        power_notes = checks["power"].get("notes", [])
    except (KeyError, TypeError):
        fail("sign-off's report has no ir or power items")

    # Read the supply from the run's log
    supply = None
    with open(os.path.join(args.signoff, "ir", "VDD.log")) as handle:
        for line in handle:
            found = re.match(r"Supply voltage\s*:\s*(\S+)\s*V", line)
            if found:
                supply = float(found.group(1))
    if not supply:
        fail("no supply voltage in sign-off's VDD run")

    # Find the worst nodes of each rail and compare them with sign-off's item.
    # Several pins can share the worst voltage, so every one of them is kept.
    rows = []
    for rail in RAILS:
        path = os.path.join(args.signoff, "ir", f"{rail}.voltage.csv")
        drop, nodes = None, []
        with open(path, newline="") as handle:
            for node in csv.DictReader(handle):
                volts = float(node["Voltage"])
                here = supply - volts if rail == "VDD" else volts
                if drop is None or here > drop:
                    drop, nodes = here, [node]
                elif here == drop:
                    nodes.append(node)
        if drop is None:
            fail(f"{path} holds no node")
        text = ir_items.get(f"drop/{rail}", "")
        judged = re.search(r"([\d.]+) mV at (\S+)", text)
        if not judged:
            fail(f"cannot parse sign-off's drop/{rail} item '{text}'")
        # The analysis writes the brackets of bus registers escaped, and
        # sign-off's item plain
        names = [node["Instance"].replace("\\", "") for node in nodes]
        if abs(float(judged.group(1)) - drop * 1e3) > 0.01 or judged.group(2) not in names:
            fail(f"{rail}: {drop * 1e3:.3f} mV at {', '.join(names[:3])} here, but sign-off says '{text}'")
        rows.append((rail, drop, nodes))

    # Sum the power of each macro that the analysis assumed
    blocks = block_masters(args.lef)
    macros = {}
    with open(os.path.join(args.signoff, "power", "instances.tsv"), newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in blocks:
                macros.setdefault(row["cell"], []).append(float(row["total_w"]))
    own_runs = {}
    for note in power_notes:
        found = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if found:
            own_runs[found.group(1)] = float(found.group(2))
    # Add the power that the configuration gives each instance on top
    added = macro_additions(args.config, args.root)
    unknown = sorted(set(added) - set(macros))
    if unknown:
        fail(f"power.macro_mw names {', '.join(unknown)}, which the power run does not hold")
    table = []
    for cell, watts in sorted(macros.items()):
        if cell in own_runs:
            each, source = own_runs[cell], "the block's own power run"
        elif max(watts) > 0:
            each, source = sum(watts) * 1e3 / len(watts), "Liberty"
        else:
            fail(f"sign-off's power run gives {cell} no power")
        if cell in added:
            each += float(added[cell])
            source += f" and {float(added[cell]):.2f} mW of power.macro_mw"
        table.append((cell, len(watts), each, each * len(watts), source))
    total = sum(entry[3] for entry in table)
    judged = figure(report, "macro_power_mw")
    if abs(total - judged) > 0.01 * max(judged, 1e-3):
        fail(f"macro power adds up to {total:.3f} mW here, but sign-off states {judged:.3f} mW")

    lines = [
        f"Static IR drop of {args.level}",
        "",
        f"Supply {supply:.3f} V, at the power of {power_items.get('total', 'an unnamed run')}.",
        "",
        f"{'Rail':<5} {'Drop (mV)':>9} {'Drop (%)':>8}  Place",
    ]
    for rail, drop, nodes in rows:
        for index, node in enumerate(nodes):
            place = (f"{node['Instance']}/{node['Terminal']} on {node['Layer']} "
                     f"at ({float(node['X location']):.3f}, {float(node['Y location']):.3f}) um")
            if index == 0:
                lines.append(f"{rail:<5} {drop * 1e3:9.3f} {100 * drop / supply:8.3f}  {place}")
            else:
                lines.append(f"{'':<5} {'':>9} {'':>8}  {place}")
    lines += [
        "",
        "Macro power assumed",
        "",
        f"{'Cell':<18} {'Count':>5} {'Each (mW)':>10} {'Total (mW)':>10}  Source",
    ]
    for cell, count, each, subtotal, source in table:
        lines.append(f"{cell:<18} {count:5d} {each:10.3f} {subtotal:10.3f}  {source}")
    lines += [
        "",
        f"Total power {figure(report, 'power_mw'):.3f} mW, of which macros {judged:.3f} mW.",
    ]
    lines += [f"Sign-off's note: {note}" for note in power_notes]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


DESCRIPTIONS = [
    (r"{level}\.odb", "Routed database of the final stage, as the router wrote it"),
    (r"{level}\.def", "Routed DEF of the final stage, the layout that sign-off judged"),
    (r"{level}\.gds", "GDS with the cells merged and the pin shapes on metal"),
    (r"{level}\.lef", "Abstract with pins and obstructions"),
    (r"{level}_(slow|typical|fast)\.lib", "Timing model of the routed level at the {0} corner"),
    (r"{level}\.v", "Netlist without supply connections and physical-only cells"),
    (r"{level}_pg\.v", "Netlist with every cell and its supply connections"),
    (r"{level}_(SS|TT|FF)\.spef", "Parasitics that sign-off extracted for its {0} corner"),
    (r"{level}_(func|shift)\.sdc", "Constraints of mode {0}, with the mode fixed and propagated clocks"),
    (r"{level}_(func|shift)_SS_setup\.rpt", "Worst setup paths of mode {0} at SS"),
    (r"{level}_(func|shift)_FF_hold\.rpt", "Worst hold paths of mode {0} at FF"),
    (r"{level}_timing\.txt", "Worst slack, TNS and violating endpoints of every mode and corner"),
    (r"{level}_ir\.txt", "Worst static drop on each rail, its place and the macro power assumed"),
]


def describe(level, name):
    for pattern, text in DESCRIPTIONS:
        found = re.fullmatch(pattern.format(level=re.escape(level)), name)
        if found:
            return text.format(*found.groups())
    return None


def git(root, *words):
    result = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def readme(args):
    report = load_report(args.report)
    verdict_line = None
    if os.path.isfile(args.signoff_log):
        with open(args.signoff_log) as handle:
            for line in handle:
                if line.startswith("SIGNOFF "):
                    verdict_line = line.strip()
    if verdict_line is None:
        verdict_line = f"report.json verdict {report.get('verdict')}"

    # List every file, and refuse one that has no description
    entries = []
    for name in sorted(os.listdir(args.dir)):
        if name == "README.txt":
            continue
        text = describe(args.level, name)
        if text is None:
            fail(f"{name} in {args.dir} has no description")
        entries.append((name, os.path.getsize(os.path.join(args.dir, name)), text))
    spefs = [os.path.join(args.dir, f"{args.level}_{corner}.spef") for corner in CORNERS]
    same_spef = len({digest(path) for path in spefs}) == 1

    commit = git(args.root, "rev-parse", "HEAD")
    described = git(args.root, "describe", "--always", "--dirty")
    made = datetime.datetime.now().astimezone().strftime("%Y-%m-%d %H:%M %Z")

    width = max(len(name) for name, _, _ in entries)
    lines = [
        f"{args.level} hand-off views",
        "=" * len(f"{args.level} hand-off views"),
        "",
        f"These files were generated by make views on {made} from the",
        f"checkout at {described} (commit {commit}).",
        "They are taken or written from the routed database that sign-off passed,",
        "and none is edited by hand. Sign-off of this layout ended with:",
        "",
        f"    {verdict_line}",
        "",
        f"Sign-off report version {report.get('version')}, verdict {report.get('verdict')}, and its",
        f"{len(report.get('inputs', {}))} inputs were found unchanged before the views were written.",
        "",
        "Files",
        "-----",
        "",
    ]
    for name, size, text in entries:
        lines.append(f"{name:<{width}}  {size:>11,d} B  {text}")
    lines += [
        "",
        "Use",
        "---",
        "",
        "The timing reports were made from these files alone: the netlist without",
        "supply connections, the SPEF and Liberty of each corner (with the cell",
        "libraries and the memories' views of the platform) and the mode's SDC.",
        "The SDC files declare picoseconds and femtofarads with set_units, and",
        "their port budgets refer to a register clock pin inside this layout.",
        "The database is in the router's own format. Where your OpenROAD can't",
        "read it (26Q2 refuses its schema revision), read the DEF with the",
        "abstracts instead.",
        "",
        "The shift-mode reports hold scan_en at 1 by case analysis, as the shift",
        "SDC does. The timer then drops the setup and hold checks on each scan",
        "flop's D pin, so these reports read more slack than sign-off, which",
        "times those checks too. The functional reports time every check.",
    ]
    if same_spef:
        lines += [
            "Note that the three SPEF files are identical, because sign-off runs one",
            "extraction and uses it at every corner.",
        ]
    lines += [
        "",
        "Estimates",
        "---------",
        "",
        "The SRAM macros have a typical Liberty view only. Every timing figure on",
        "a path through an SRAM is therefore an estimate at the slow and fast",
        "corners, where the constraints add a 10% derate to the SRAM arcs. The",
        "power and IR figures in the IR report rest on the SRAMs' typical power",
        "and are estimates too.",
    ]
    if args.partition:
        lines += [
            "",
            f"The top is timed with the partition ({', '.join(args.partition)}) as its",
            "Liberty model and LEF abstract, and its power counts the partition's own",
            "run. Every top figure that rests on the partition is an estimate, and so",
            "are the top's own Liberty views, which were modeled with the partition's",
            "views read in.",
        ]
    with open(os.path.join(args.dir, "README.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: wrote {os.path.join(args.dir, 'README.txt')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("check", help="check that sign-off passed the layout here")
    step.add_argument("--level", required=True)
    step.add_argument("--root", required=True, help="repository")
    step.add_argument("--build", required=True, help="real build folder")
    step.add_argument("--report", required=True, help="sign-off's report.json")
    step.add_argument("--sdc", required=True, help="the level's SDC")
    step.add_argument("--database", required=True, help="final database")
    step.add_argument("--stage-def", required=True, help="DEF of the final stage")
    step.add_argument("--need", action="append", default=[], help="input that must exist")
    step.set_defaults(run=check)

    step = commands.add_parser("timing", help="tabulate the timing sessions")
    step.add_argument("--level", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--log", action="append", required=True, help="log of a timing session")
    step.add_argument("--out", required=True)
    step.set_defaults(run=timing)

    step = commands.add_parser("ir", help="report sign-off's static IR drop")
    step.add_argument("--level", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--signoff", required=True, help="sign-off's folder of the level")
    step.add_argument("--lef", action="append", required=True, help="LEF that names the macros")
    step.add_argument("--config", required=True, help="the level's sign-off configuration")
    step.add_argument("--root", required=True, help="repository")
    step.add_argument("--out", required=True)
    step.set_defaults(run=ir)

    step = commands.add_parser("readme", help="list the hand-off files")
    step.add_argument("--level", required=True)
    step.add_argument("--root", required=True)
    step.add_argument("--dir", required=True, help="hand-off folder")
    step.add_argument("--report", required=True)
    step.add_argument("--signoff-log", required=True)
    step.add_argument("--partition", action="append", default=[], help="partition timed by its views")
    step.set_defaults(run=readme)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
