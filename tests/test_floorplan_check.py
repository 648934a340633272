"""Floorplan check tests"""

import importlib.util
import os
import subprocess
import sys
import tempfile
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases" / "floorplan"
KIT_LEFS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
TECH_LEFS = [KIT_LEFS / "asap7_tech_1x_201209.lef", KIT_LEFS / "asap7sc7p5t_28_R_1x_220121a.lef"]
LEVELS = {
    "cu_simd": (CASES / "config.mk", [KIT_LEFS / "fakeram7_128x64.lef"]),
    "tattler_cu": (CASES / "top_config.mk", [KIT_LEFS / "fakeram7_128x64.lef", KIT_LEFS / "fakeram7_64x256.lef",
                                             CASES / "cu_simd.lef"]),
}

# The partition's bad case holds a bank half flipped the wrong way, a row in
# a macro's keep-out, a pin on the west edge and a chain cut at a scan input
BAD_RULES = {"bank_facing", "macro_keepout", "pin_edges", "scan_chains", "scan_coverage", "scan_clocks"}

# The top's bad case holds an east partition placed N, a north partition
# 2.2 um higher, a south pin on M4, a refclk flop on an sclk chain and the
# refclk chain reversed so that it ends on the synchronizer's first stage
TOP_BAD_RULES = {"partition_orientation", "partition_facing", "partition_channel", "pin_layers",
                 "scan_clocks", "refclk_chain", "synchronizer_ends"}


# The minimal top cases keep the earlier port list of 21 chains with the
# refclk chain last, so they are judged against targets changed to match
TOP_CASE_TARGETS = {"scan_chains = 28": "scan_chains = 21", "refclk_chain = 27": "refclk_chain = 20"}


def top_case_rules():
    text = (ROOT / "scripts" / "floorplan_rules.toml").read_text()
    for old, new in TOP_CASE_TARGETS.items():
        assert old in text, f"targets file has no '{old}'"
        text = text.replace(old, new)
    path = Path(tempfile.mkdtemp()) / "floorplan_rules.toml"
    path.write_text(text)
    return path


def run(def_file, *extra, level="cu_simd"):
    config, lefs = LEVELS[level]
    command = [sys.executable, str(SCRIPT), "--level", level, "--def", str(def_file), "--config", str(config)]
    if level == "tattler_cu":
        command += ["--rules", str(top_case_rules())]
    for lef in TECH_LEFS + lefs:
        command += ["--lef", str(lef)]
    result = subprocess.run(command + list(extra), capture_output=True, text=True, cwd=ROOT, timeout=120)
    verdicts = {}
    for line in result.stdout.splitlines():
        words = line.split(maxsplit=2)
        if words and words[0] in ("PASS", "FAIL", "N/A"):
            verdicts[words[1]] = (words[0], words[2] if len(words) > 2 else "")
    return result, verdicts


def failures(verdicts):
    return {name for name, (word, _) in verdicts.items() if word == "FAIL"}


def test_good_case_passes():
    result, verdicts = run(CASES / "good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert failures(verdicts) == set()
    assert verdicts["scan_chains"][1].startswith("4 chains of 2, 2, 2, 2")
    assert "52.0%" in verdicts["utilization"][1]


def test_bad_case_fails_its_rules():
    result, verdicts = run(CASES / "bad.def")
    assert result.returncode == 1
    assert failures(verdicts) == BAD_RULES
    assert "bank 1" in verdicts["bank_facing"][1]
    assert "iss_valid (west)" in verdicts["pin_edges"][1]
    assert "chain 2" in verdicts["scan_chains"][1]
    assert "u_bank3.u_half1.u_macro" in verdicts["macro_keepout"][1]


def test_top_good_case_passes():
    result, verdicts = run(CASES / "top_good.def", level="tattler_cu")
    assert result.returncode == 0, result.stdout + result.stderr
    assert failures(verdicts) == set()
    assert "chain 20 holds the 4 refclk flops" in verdicts["refclk_chain"][1]


def test_top_bad_case_fails_its_rules():
    result, verdicts = run(CASES / "top_bad.def", level="tattler_cu")
    assert result.returncode == 1
    assert failures(verdicts) == TOP_BAD_RULES
    assert "u_simd2 is N" in verdicts["partition_orientation"][1]
    assert "west channel 13.000 um" in verdicts["partition_channel"][1]
    assert "ld_valid (M4" in verdicts["pin_layers"][1]
    assert "chain 19" in verdicts["scan_clocks"][1]
    assert "chain 20 ends on u_idle_status.u_idle_sync.meta" in verdicts["synchronizer_ends"][1]


def test_not_applicable_rule_is_printed():
    reason = "the chains are stitched after global placement"
    result, verdicts = run(CASES / "bad.def", "--not-applicable", f"scan_chains={reason}")
    assert result.returncode == 1
    assert verdicts["scan_chains"] == ("N/A", reason)
    assert failures(verdicts) == BAD_RULES - {"scan_chains"}


@pytest.mark.parametrize("option", ["tap_distance=not a rule of this check", "scan_chains"])
def test_not_applicable_needs_rule_and_reason(option):
    result, verdicts = run(CASES / "good.def", "--not-applicable", option)
    assert result.returncode == 1
    assert verdicts["input"][0] == "FAIL"


@pytest.mark.parametrize("edit", [
    ("+ SOURCE DIST", "+ SOURCE DIST + WOBBLE 3"),
    ("TRACKS X", "TRACK X"),
    ("- net5 ( input5 Y )", "- net5 ( input5 Y"),
])
def test_unreadable_def_fails(tmp_path, edit):
    text = (CASES / "good.def").read_text()
    assert edit[0] in text
    broken = tmp_path / "broken.def"
    broken.write_text(text.replace(edit[0], edit[1], 1))
    result, verdicts = run(broken)
    assert result.returncode == 1
    assert verdicts["input"][0] == "FAIL"
    assert "broken.def:" in verdicts["input"][1]


def test_missing_def_fails(tmp_path):
    result, verdicts = run(tmp_path / "none.def")
    assert result.returncode == 1
    assert verdicts["input"][0] == "FAIL"


def test_level_configs_are_read():
    spec = importlib.util.spec_from_file_location("check_floorplan", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    platform = ROOT / "build" / "platform" / "asap7"
    partition = module.read_config(ROOT / "flow" / "cu_simd" / "config.mk", platform)
    top = module.read_config(ROOT / "flow" / "tattler_cu" / "config.mk", platform)
    assert partition["DESIGN_NAME"] == "cu_simd"
    assert partition["MAX_ROUTING_LAYER"] == "M6"
    assert partition["ADDITIONAL_LEFS"].endswith("fakeram7_128x64.lef")
    assert top["MAX_ROUTING_LAYER"] == "M7"
