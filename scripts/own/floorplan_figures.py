#!/usr/bin/env python3
"""Floorplan and scan rules of the final layouts, with their figures"""

import argparse
import subprocess
import sys
import tomllib
from pathlib import Path

import common
from common import Missing, progress

NAME = "floorplan_figures"
FLOORPLAN_CHECK = common.ROOT / "scripts" / "check_floorplan.py"
FLOORPLAN_RULES = common.ROOT / "scripts" / "floorplan_rules.toml"
# Rules whose figures the closing line repeats; every other rule of the level
# is judged as well and named only when it fails
FIGURES = {"cu_simd": ["utilization", "die_shapes"], "tattler_cu": ["aspect_ratio", "partition_channel", "die_shapes"]}
# Figures that only some levels' targets hold
OPTIONAL_FIGURES = ["die_area"]


def rules_of(level, targets):
    """Every rule of a level's targets, taken from the level it is like when it has none of its own."""
    with open(common.need(targets, "floorplan targets"), "rb") as stream:
        rules = tomllib.load(stream)
    if level not in rules:
        raise Missing(f"no floorplan targets for {level} in {common.shown(targets)}")
    own = rules[level].get("rules", rules.get(rules[level].get("like", ""), {}).get("rules"))
    if not own:
        raise Missing(f"no rules for {level} in {common.shown(targets)}")
    return list(own)


def judge(level, targets, def_file, config, platform, lefs, spare_plan, spares, used_spares=None):
    """Exit status and verdicts of the floorplan check on one level, which must
    give a verdict on every rule of the level."""
    command = [sys.executable, str(common.need(FLOORPLAN_CHECK, "floorplan check")), "--level", level,
               "--rules", str(targets),
               "--def", str(common.need(def_file, "DEF")), "--config", str(common.need(config, "flow configuration")),
               "--platform", str(platform), "--spare-plan", str(common.need(spare_plan, "spare plan")),
               "--spares", str(common.need(spares, "spare listing of the final layout"))]
    if used_spares is not None:
        command += ["--used-spares", str(common.need(used_spares, "list of the spare gates in use"))]
    for lef in lefs:
        command += ["--lef", str(common.need(lef, "LEF"))]
    progress(NAME, f"{level}: checking {common.shown(def_file)}")
    result = subprocess.run(command, capture_output=True, text=True, cwd=common.ROOT)
    verdicts = {}
    for line in result.stdout.splitlines():
        words = line.split(maxsplit=2)
        if len(words) >= 2 and words[0] in ("PASS", "FAIL", "N/A"):
            verdicts[words[1]] = (words[0], words[2] if len(words) == 3 else "")
    if "input" not in verdicts:
        raise Missing(f"{level}: the floorplan check gave no input verdict (exit {result.returncode}); "
                      f"{result.stderr.strip()[-300:]}")
    if verdicts["input"][0] == "FAIL":
        raise Missing(f"{level}: {verdicts['input'][1]}")
    missing = [rule for rule in rules_of(level, targets) if rule not in verdicts]
    if missing:
        raise Missing(f"{level}: the floorplan check gave no verdict on {', '.join(missing)} "
                      f"(exit {result.returncode})")
    return result.returncode, verdicts


def main():
    parser = argparse.ArgumentParser(description="Every floorplan and scan rule of the final partition and top, "
                                                 "with the utilization, channel widths and aspect ratio.")
    parser.add_argument("--partition-def", type=Path, default=common.level_def("cu_simd"))
    parser.add_argument("--top-def", type=Path, default=common.level_def("tattler_cu"))
    parser.add_argument("--partition-config", type=Path, default=common.ROOT / "flow" / "cu_simd" / "config.mk")
    parser.add_argument("--top-config", type=Path, default=common.ROOT / "flow" / "tattler_cu" / "config.mk")
    parser.add_argument("--partition-spare-plan", type=Path, default=common.ROOT / "flow" / "cu_simd" / "spares.tcl")
    parser.add_argument("--top-spare-plan", type=Path, default=common.ROOT / "flow" / "tattler_cu" / "spares.tcl")
    parser.add_argument("--partition-spares", type=Path,
                        default=common.BUILD / "cu_simd" / "final_spares" / "spares.tsv",
                        help="spare listing of the final partition (make spare-listing-final-LEVEL)")
    parser.add_argument("--top-spares", type=Path, default=common.BUILD / "tattler_cu" / "final_spares" / "spares.tsv",
                        help="spare listing of the final top")
    parser.add_argument("--top-used-spares", type=Path,
                        help="the spare gates of the top that an ECO has put to use, one a line")
    parser.add_argument("--partition-lef", type=Path, action="append", default=[],
                        help="LEF instead of the platform's and the configuration's, repeatable")
    parser.add_argument("--top-lef", type=Path, action="append", default=[])
    parser.add_argument("--platform", type=Path, default=common.BUILD / "platform" / "asap7")
    parser.add_argument("--partition-level", default="cu_simd", help="the floorplan check's level of the partition")
    parser.add_argument("--top-level", default="tattler_cu")
    parser.add_argument("--rules", type=Path, default=FLOORPLAN_RULES, help="targets file of the floorplan check")
    arguments = common.absolute(parser.parse_args())

    def body():
        if not arguments.platform.is_dir():
            raise Missing(f"missing platform folder {common.shown(arguments.platform)} (make platform)")
        levels = ((arguments.partition_level, "cu_simd", arguments.partition_def, arguments.partition_config,
                   arguments.partition_lef, arguments.partition_spare_plan, arguments.partition_spares, None),
                  (arguments.top_level, "tattler_cu", arguments.top_def, arguments.top_config,
                   arguments.top_lef, arguments.top_spare_plan, arguments.top_spares, arguments.top_used_spares))
        figures, failed, counts = [], [], []
        for level, kind, def_file, config, lefs, plan, spares, used in levels:
            code, verdicts = judge(level, arguments.rules, def_file, config, arguments.platform, lefs, plan,
                                   spares, used)
            stage = common.stage_of(def_file)
            rules = rules_of(level, arguments.rules)
            for rule in rules:
                word, detail = verdicts[rule]
                progress(NAME, f"{level} {rule}: {word} {detail}")
                if word != "PASS":
                    failed.append(f"{level} {word} {rule} {detail} ({stage})")
            wanted = FIGURES[kind] + [figure for figure in OPTIONAL_FIGURES if figure in rules]
            figures += [f"{level} {rule} {verdicts[rule][1]} ({stage})" for rule in wanted]
            passed = sum(verdicts[rule][0] == "PASS" for rule in rules)
            counts.append(f"{level} {passed} of {len(rules)} rules")
            if code != 0 and all(verdicts[rule][0] == "PASS" for rule in rules):
                failed.append(f"{level}: the floorplan check exited {code} with every rule passed")
        if failed:
            return False, "; ".join(failed + counts)
        return True, "; ".join(counts + figures)

    common.finish(NAME, body)


if __name__ == "__main__":
    main()
