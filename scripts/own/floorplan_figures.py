#!/usr/bin/env python3
"""Floorplan figures of the final layouts"""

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
FIGURES = {"cu_simd": ["utilization", "die_shapes"], "tattler_cu": ["aspect_ratio", "partition_channel", "die_shapes"]}
# Figures that only some levels' targets hold
OPTIONAL_FIGURES = ["die_area"]


def figures_of(level, kind):
    """The figures judged at a level: its kind's, and those of its own targets."""
    with open(common.need(FLOORPLAN_RULES, "floorplan targets"), "rb") as stream:
        rules = tomllib.load(stream)
    if level not in rules:
        raise Missing(f"no floorplan targets for {level} in {common.shown(FLOORPLAN_RULES)}")
    own = rules[level].get("rules", rules.get(rules[level].get("like", ""), {}).get("rules", []))
    return FIGURES[kind] + [figure for figure in OPTIONAL_FIGURES if figure in own]


def judge(level, figures, def_file, config, platform, lefs):
    """Verdicts of the floorplan check for the figures of one level."""
    command = [sys.executable, str(common.need(FLOORPLAN_CHECK, "floorplan check")), "--level", level,
               "--def", str(common.need(def_file, "DEF")), "--config", str(common.need(config, "flow configuration")),
               "--platform", str(platform)]
    for lef in lefs:
        command += ["--lef", str(common.need(lef, "LEF"))]
    progress(NAME, f"{level}: checking {common.shown(def_file)}")
    result = subprocess.run(command, capture_output=True, text=True, cwd=common.ROOT)
    verdicts = {}
    for line in result.stdout.splitlines():
        words = line.split(maxsplit=2)
        if len(words) == 3 and words[0] in ("PASS", "FAIL", "N/A"):
            verdicts[words[1]] = (words[0], words[2])
    if "input" in verdicts and verdicts["input"][0] == "FAIL":
        raise Missing(f"{level}: {verdicts['input'][1]}")
    found = {}
    for rule in figures:
        if rule not in verdicts:
            raise Missing(f"{level}: the floorplan check gave no verdict on {rule} (exit {result.returncode})")
        found[rule] = verdicts[rule]
    return found


def main():
    parser = argparse.ArgumentParser(description="Utilization, channel widths and aspect ratio of the final layouts.")
    parser.add_argument("--partition-def", type=Path, default=common.level_def("cu_simd"))
    parser.add_argument("--top-def", type=Path, default=common.level_def("tattler_cu"))
    parser.add_argument("--partition-config", type=Path, default=common.ROOT / "flow" / "cu_simd" / "config.mk")
    parser.add_argument("--top-config", type=Path, default=common.ROOT / "flow" / "tattler_cu" / "config.mk")
    parser.add_argument("--partition-lef", type=Path, action="append", default=[],
                        help="LEF instead of the platform's and the configuration's, repeatable")
    parser.add_argument("--top-lef", type=Path, action="append", default=[])
    parser.add_argument("--platform", type=Path, default=common.BUILD / "platform" / "asap7")
    parser.add_argument("--partition-level", default="cu_simd", help="the floorplan check's level of the partition")
    parser.add_argument("--top-level", default="tattler_cu")
    arguments = common.absolute(parser.parse_args())

    def body():
        if not arguments.platform.is_dir():
            raise Missing(f"missing platform folder {common.shown(arguments.platform)} (make platform)")
        results = {}
        levels = ((arguments.partition_level, figures_of(arguments.partition_level, "cu_simd"), arguments.partition_def,
                   arguments.partition_config, arguments.partition_lef),
                  (arguments.top_level, figures_of(arguments.top_level, "tattler_cu"), arguments.top_def,
                   arguments.top_config, arguments.top_lef))
        for level, figures, def_file, config, lefs in levels:
            for rule, (word, detail) in judge(level, figures, def_file, config, arguments.platform, lefs).items():
                progress(NAME, f"{level} {rule}: {word} {detail}")
                results[f"{level} {rule}"] = (word, detail, common.stage_of(def_file))
        failed = [name for name, (word, _, _) in results.items() if word != "PASS"]
        figure = "; ".join(f"{name} {detail} ({stage})" for name, (_, detail, stage) in results.items())
        return not failed, figure

    common.finish(NAME, body)


if __name__ == "__main__":
    main()
