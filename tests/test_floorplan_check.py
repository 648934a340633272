"""Floorplan check tests"""

import importlib.util
import os
import subprocess
import sys
import tempfile
from pathlib import Path

import pytest

import spare_cases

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


# Every case gets its level's spare groups from spare_cases.py, with the
# faults that a test asks for
SPARE_RULES = {"spare_groups", "spare_placement", "spare_dont_touch", "spare_flops", "spare_ties",
               "spare_listing"}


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


def run(def_file, *extra, level="cu_simd", spares=None, plan=None):
    """Run the check on a case; spares holds the faults for spare_cases.py,
    or is None for a case without spare cells, plan or listing."""
    config, lefs = LEVELS[level]
    command = [sys.executable, str(SCRIPT), "--level", level, "--config", str(config)]
    if spares is not None:
        def_file, listing = spare_cases.write_case(level, tempfile.mkdtemp(), base=def_file, **spares)
        plan = plan or spare_cases.LEVELS[level]["plan"]
        command += ["--spare-plan", str(plan), "--spares", str(listing)]
    command += ["--def", str(def_file)]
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


def checker():
    spec = importlib.util.spec_from_file_location("check_floorplan", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def plan_copy(folder, level="cu_simd", edit=None):
    """The level's case plan and the mix beside it, with an edit of the plan."""
    plan = spare_cases.LEVELS[level]["plan"]
    text = plan.read_text()
    if edit:
        assert edit[0] in text, f"plan has no '{edit[0]}'"
        text = text.replace(edit[0], edit[1], 1)
    (folder / "spare_mix.tcl").write_text((CASES / "spare_mix.tcl").read_text())
    (folder / plan.name).write_text(text)
    return folder / plan.name


def test_good_case_passes():
    result, verdicts = run(CASES / "good.def", spares={})
    assert result.returncode == 0, result.stdout + result.stderr
    assert failures(verdicts) == set()
    assert SPARE_RULES <= set(verdicts)
    assert verdicts["scan_chains"][1].startswith("4 chains of 6, 2, 2, 2")
    assert "52.0%" in verdicts["utilization"][1]
    assert "4 of the 2 x 2 lattice and 1 dense" in verdicts["spare_groups"][1]
    assert "spares: 15 gates, 4 flops and 14 tie cells in 5 of 5 groups" in result.stdout


def test_bad_case_fails_its_rules():
    result, verdicts = run(CASES / "bad.def", spares={})
    assert result.returncode == 1
    assert failures(verdicts) == BAD_RULES
    assert "bank 1" in verdicts["bank_facing"][1]
    assert "iss_valid (west)" in verdicts["pin_edges"][1]
    assert "chain 2" in verdicts["scan_chains"][1]
    assert "u_bank3.u_half1.u_macro" in verdicts["macro_keepout"][1]


def test_top_good_case_passes():
    result, verdicts = run(CASES / "top_good.def", level="tattler_cu", spares={})
    assert result.returncode == 0, result.stdout + result.stderr
    assert failures(verdicts) == set()
    assert "chain 20 holds the 4 refclk flops" in verdicts["refclk_chain"][1]
    assert "2 of the 3 x 2 lattice less 4 skipped" in verdicts["spare_groups"][1]
    assert "region refclk_logic" in verdicts["spare_placement"][1]


def test_top_bad_case_fails_its_rules():
    result, verdicts = run(CASES / "top_bad.def", level="tattler_cu", spares={})
    assert result.returncode == 1
    assert failures(verdicts) == TOP_BAD_RULES
    assert "u_simd2 is N" in verdicts["partition_orientation"][1]
    assert "west channel 13.000 um" in verdicts["partition_channel"][1]
    assert "ld_valid (M4" in verdicts["pin_layers"][1]
    assert "chain 19" in verdicts["scan_clocks"][1]
    assert "chain 20 ends on u_idle_status.u_idle_sync.meta" in verdicts["synchronizer_ends"][1]


# A supply strap run past the die's west edge, and a via of the DEF's own
# rule set on a rail at the die's south edge
STRAP_EDGES = ("+ ROUTED M6 288 + SHAPE STRIPE ( 2160 47000 ) ( 62100 47000 )",
               "+ ROUTED M6 288 + SHAPE STRIPE ( -9 47000 ) ( 62100 47000 )")
EDGE_VIA = ("NEW M1 18 + SHAPE FOLLOWPIN ( 51246 2430 ) ( 62100 2430 ) ;",
            "NEW M1 18 + SHAPE FOLLOWPIN ( 51246 2430 ) ( 62100 2430 )\n"
            "      NEW M2 18 + SHAPE FOLLOWPIN ( 51246 0 ) ( 62100 0 ) via1_edge ;")
EDGE_VIAS = ("SPECIALNETS 2 ;",
             "VIAS 1 ;\n    - via1_edge + VIARULE M2_M1widePWR0p864 + CUTSIZE 18 18 + LAYERS M1 V1 M2 "
             "+ CUTSPACING 36 36 + ENCLOSURE 0 0 0 0 + ROWCOL 1 2 ;\nEND VIAS\nSPECIALNETS 2 ;")


def test_shapes_past_the_die_fail(tmp_path):
    text = (CASES / "good.def").read_text()
    for old, new in (STRAP_EDGES, EDGE_VIA, EDGE_VIAS):
        assert old in text, f"case has no '{old}'"
        text = text.replace(old, new, 1)
    case = tmp_path / "edges.def"
    case.write_text(text)
    result, verdicts = run(case, spares={})
    assert result.returncode == 1
    assert failures(verdicts) == {"die_shapes"}
    detail = verdicts["die_shapes"][1]
    assert "M2 2 (up to 9 nm)" in detail and "M6 1 (up to 9 nm)" in detail, detail
    assert "M1 1 (up to 9 nm)" in detail and "V1 1 (up to 9 nm)" in detail, detail


def test_good_case_keeps_shapes_inside():
    result, verdicts = run(CASES / "good.def", spares={})
    assert verdicts["die_shapes"][0] == "PASS"
    assert "supply wires" in verdicts["die_shapes"][1]


def test_grade_level_takes_its_base_targets_and_bound(tmp_path):
    rules = (ROOT / "scripts" / "floorplan_rules.toml").read_text()
    rules = rules.replace("utilization_max_pct = 53.0", "utilization_max_pct = 51.0")
    (tmp_path / "rules.toml").write_text(rules)
    config = tmp_path / "config.mk"
    config.write_text(LEVELS["cu_simd"][0].read_text())
    case = tmp_path / "grade.def"
    case.write_text((CASES / "good.def").read_text())
    command = [sys.executable, str(SCRIPT), "--level", "cu_simd_900", "--config", str(config), "--def", str(case),
               "--rules", str(tmp_path / "rules.toml")]
    for lef in TECH_LEFS + LEVELS["cu_simd"][1]:
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=120)
    lines = {line.split()[1]: line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))}
    assert lines["utilization"].startswith("FAIL"), result.stdout
    assert "above the bound of 51%" in lines["utilization"]
    assert "macro_grid" in lines and "bank_facing" in lines


def test_not_applicable_rule_is_printed():
    reason = "the chains are stitched after global placement"
    result, verdicts = run(CASES / "bad.def", "--not-applicable", f"scan_chains={reason}", spares={})
    assert result.returncode == 1
    assert verdicts["scan_chains"] == ("N/A", reason)
    assert failures(verdicts) == BAD_RULES - {"scan_chains"}


@pytest.mark.parametrize("option", ["tap_distance=not a rule of this check", "scan_chains"])
def test_not_applicable_needs_rule_and_reason(option):
    result, verdicts = run(CASES / "good.def", "--not-applicable", option, spares={})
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
    result, verdicts = run(broken, spares={})
    assert result.returncode == 1
    assert verdicts["input"][0] == "FAIL"
    assert "broken.def:" in verdicts["input"][1]


def test_missing_def_fails(tmp_path):
    result, verdicts = run(tmp_path / "none.def")
    assert result.returncode == 1
    assert verdicts["input"][0] == "FAIL"


# Faults of the spare cases, each with the rules that it fails and a part
# of the first rule's verdict
SPARE_FAULTS = {
    "missing group": ("cu_simd", {"drop": ["grid01"]},
                      {"spare_groups": "missing 1 group grid01"}),
    "macro halo": ("cu_simd", {"moves": {"spare_grid00_0": (19000, 25650)}},
                   {"spare_placement": "spare_grid00_0 in the halo of u_bank2.u_half0.u_macro"}),
    "partition": ("tattler_cu", {"moves": {"spare_store0_0": (15000, 30000)}},
                  {"spare_placement": "spare_store0_0 in partition u_simd1"}),
    "keep-out region": ("tattler_cu", {"moves": {"sparetie_grid01_1": (15000, 65000)}},
                        {"spare_placement": "sparetie_grid01_1 in region refclk_logic"}),
    "port band": ("cu_simd", {"moves": {"sparetie_coll0_0": (60000, 40050)}},
                  {"spare_placement": "sparetie_coll0_0 in the east port band"}),
    "gate without dont_touch": ("cu_simd", {"dont_touch": {"spare_grid10_2": 0}},
                                {"spare_dont_touch": "spare_grid10_2 (NAND2x1) without dont_touch"}),
    "flop with dont_touch": ("cu_simd", {"dont_touch": {"spare_grid00_3": 1}},
                             {"spare_dont_touch": "spare_grid00_3 (SDFHx1) with dont_touch"}),
    "gated clock": ("cu_simd", {"clocks": {"spare_grid11_3": "gated_clock"}},
                    {"spare_flops": "spare_grid11_3 CLK on gated_clock from u_clock_gate.u_icg/GCLK"}),
    "unlisted cell": ("tattler_cu", {"unlisted": ["spare_grid11_1"]},
                      {"spare_listing": "in the DEF only: spare_grid11_1", "spare_dont_touch": "not listed"}),
    "gate missing": ("cu_simd", {"remove": ["spare_coll0_2"]},
                     {"spare_groups": "coll0 holds 0 of 1 NAND2x1",
                      "spare_ties": "tie cells without loads: sparetie_coll0_1"}),
    "skipped point used": ("tattler_cu", {"extra": {"spare_grid00_0": ("INVx1_ASAP7_75t_R", (45000, 65070))}},
                           {"spare_groups": "outside the plan: spare_grid00_0",
                            "spare_ties": "spare_grid00_0/A"}),
    "flop in a dense group": ("cu_simd", {"extra": {"spare_coll0_3": ("SDFHx1_ASAP7_75t_R", (53000, 40320))}},
                              {"spare_groups": "coll0 holds 1 flop", "spare_flops": "spare_coll0_3 CLK unconnected",
                               "scan_coverage": "", "scan_enable": ""}),
}


@pytest.mark.parametrize("fault", SPARE_FAULTS)
def test_spare_fault_fails(fault):
    level, faults, expected = SPARE_FAULTS[fault]
    base = CASES / ("good.def" if level == "cu_simd" else "top_good.def")
    result, verdicts = run(base, level=level, spares=faults)
    assert result.returncode == 1
    assert failures(verdicts) == set(expected), result.stdout
    for rule, text in expected.items():
        assert text in verdicts[rule][1], verdicts[rule][1]


def test_tie_fanout_limit(tmp_path):
    plan = plan_copy(tmp_path, edit=("set spare_tie_fanout 3", "set spare_tie_fanout 2"))
    result, verdicts = run(CASES / "good.def", spares={}, plan=plan)
    assert failures(verdicts) == {"spare_ties"}
    assert "over the fanout of 2: sparetie_coll0_0 drives 3" in verdicts["spare_ties"][1]


def test_spare_flops_on_the_plans_clock_gate(tmp_path):
    # A plan that names the partition's entry gate wants every spare flop behind it
    plan = plan_copy(tmp_path, edit=("set spare_clock sclk", "set spare_clock sclk\nset spare_clock_gate u_clock_gate.u_icg"))
    flops = ("spare_grid00_3", "spare_grid01_3", "spare_grid10_3", "spare_grid11_3")
    result, verdicts = run(CASES / "good.def", spares={"clocks": {flop: "gated_clock" for flop in flops}}, plan=plan)
    assert not failures(verdicts), result.stdout
    assert "each clocked from u_clock_gate.u_icg/GCLK" in verdicts["spare_flops"][1]
    result, verdicts = run(CASES / "good.def", spares={"clocks": {flop: "gated_clock" for flop in flops[1:]}},
                           plan=plan)
    assert failures(verdicts) == {"spare_flops"}
    assert "spare_grid00_3 CLK on sclk from sclk" in verdicts["spare_flops"][1], verdicts["spare_flops"][1]


def test_missing_spare_plan_fails():
    result, verdicts = run(CASES / "good.def")
    assert result.returncode == 1
    assert failures(verdicts) == SPARE_RULES
    assert "no spare plan given" in verdicts["spare_groups"][1]


def test_missing_listing_fails(tmp_path):
    plan = spare_cases.LEVELS["cu_simd"]["plan"]
    def_file, _ = spare_cases.write_case("cu_simd", tmp_path)
    result, verdicts = run(def_file, "--spare-plan", str(plan))
    assert failures(verdicts) == {"spare_dont_touch", "spare_listing"}
    assert "no spare listing given" in verdicts["spare_listing"][1]


def test_level_without_spares(tmp_path):
    rules = tmp_path / "floorplan_rules.toml"
    text = (ROOT / "scripts" / "floorplan_rules.toml").read_text()
    assert text.count("spares = true") == 2
    rules.write_text(text.replace("spares = true", "spares = false", 1))
    result, verdicts = run(CASES / "good.def", "--rules", str(rules))
    assert result.returncode == 0, result.stdout
    assert {name for name, (word, _) in verdicts.items() if word == "N/A"} == SPARE_RULES
    result, verdicts = run(CASES / "good.def", "--rules", str(rules), spares={})
    assert result.returncode == 1
    assert "the targets expect no spares" in verdicts["input"][1]


@pytest.mark.parametrize("edit, message", [
    (("set spare_port_band 5.4", "set spare_port_band $band"), "spares.tcl:11: cannot read the value"),
    (("set spare_port_band 5.4", "set spare_port_band $::env(SPARE_BAND)"),
     "spares.tcl:11: $::env(SPARE_BAND) of spare_port_band is not set in"),
    (("set spare_grid {29.0 46.0}", "set spare_grid {29.0}"), "spares.tcl:4: spare_grid takes 2 values, not 1"),
    (("set spare_keep_out {}", "set spare_keep_outs {}"), "spares.tcl:9: spare_keep_outs is not a setting"),
    (("set spare_clock sclk", 'set spare_clock "sclk"'), "spares.tcl:7: quoted words are not read"),
    (("source [file join [file dirname [info script]] spare_mix.tcl]", "source spare_mix.tcl"),
     "spares.tcl:3: cannot read 'source spare_mix.tcl'"),
    (("set spare_dense {coll {^u_collector} 1}", "set spare_dense {coll ^u_collector\\. 1}"),
     "spares.tcl:5: list item ^u_collector\\. needs braces"),
    (("set spare_flop SDFHx1_ASAP7_75t_R\n", ""), "sets no spare_flop"),
])
def test_unreadable_spare_plan_fails(tmp_path, edit, message):
    plan = plan_copy(tmp_path, edit=edit)
    result, verdicts = run(CASES / "good.def", spares={}, plan=plan)
    assert result.returncode == 1
    assert verdicts["input"][0] == "FAIL"
    assert message in verdicts["input"][1], verdicts["input"][1]


def test_unreadable_listing_fails(tmp_path):
    def_file, listing = spare_cases.write_case("cu_simd", tmp_path)
    lines = listing.read_text().splitlines()
    lines[3] = lines[3].rsplit("\t", 2)[0] + "\tyes\tFIRM"
    listing.write_text("\n".join(lines) + "\n")
    result, verdicts = run(def_file, "--spare-plan", str(spare_cases.LEVELS["cu_simd"]["plan"]),
                           "--spares", str(listing))
    assert result.returncode == 1
    assert "spares.tsv:4: cannot read" in verdicts["input"][1]


def test_level_spare_plans_are_read():
    module = checker()
    platform = ROOT / "build" / "platform" / "asap7"
    for level in ("cu_simd", "tattler_cu"):
        config_path = ROOT / "flow" / level / "config.mk"
        plan = module.SparePlan(ROOT / "flow" / level / "spares.tcl")
        config = module.read_config(config_path, platform, plan.environment())
        plan.resolve(config, config_path)
        assert [path.name for path in plan.files] == ["spares.tcl", "spare_mix.tcl"]
        assert plan.clock == "sclk" and plan.flop.startswith("SDFH") and plan.tie.startswith("TIELO")
        assert plan.mix and plan.dense and plan.fanout >= 1
    assert plan.port_band == float(config["PORT_BAND"])


def test_level_configs_are_read():
    module = checker()
    platform = ROOT / "build" / "platform" / "asap7"
    partition = module.read_config(ROOT / "flow" / "cu_simd" / "config.mk", platform)
    top = module.read_config(ROOT / "flow" / "tattler_cu" / "config.mk", platform)
    assert partition["DESIGN_NAME"] == "cu_simd"
    assert partition["MAX_ROUTING_LAYER"] == "M6"
    assert partition["ADDITIONAL_LEFS"].endswith("fakeram7_128x64.lef")
    assert top["MAX_ROUTING_LAYER"] == "M7"


@pytest.mark.parametrize("limit, word", [(18700.0, "PASS"), (18600.0, "FAIL")])
def test_compact_die_area(limit, word):
    rules = top_case_rules()
    text = rules.read_text()
    assert "die_area_max_um2 = 62250.0" in text
    rules.write_text(text.replace("die_area_max_um2 = 62250.0", f"die_area_max_um2 = {limit}"))
    config, lefs = LEVELS["tattler_cu"]
    def_file, listing = spare_cases.write_case("tattler_cu", tempfile.mkdtemp(), base=CASES / "top_good.def")
    command = [sys.executable, str(SCRIPT), "--level", "tattler_cu_compact", "--config", str(config),
               "--def", str(def_file), "--rules", str(rules), "--spare-plan", str(spare_cases.LEVELS["tattler_cu"]["plan"]),
               "--spares", str(listing)]
    for lef in TECH_LEFS + lefs:
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=120)
    lines = {line.split()[1]: line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))}
    assert lines["die_area"].startswith(word), result.stdout + result.stderr
    assert "140.000 x 133.200 um, 18648.0 um2" in lines["die_area"]
    assert result.returncode == (0 if word == "PASS" else 1)


# Spare gates that an ECO has put to use are named to the check, which then
# wants their outputs in use and judges every other spare as before

def used_spare_case(folder, in_use):
    """The partition's good case, with spare_grid00_0 untied and driving its
    own input when in_use, and its listing."""
    def_file, listing = spare_cases.write_case("cu_simd", folder)
    if in_use:
        text = def_file.read_text()
        assert text.count("( spare_grid00_0 A )") == 1
        text = text.replace("( spare_grid00_0 A )", "")
        text = text.replace("END NETS", "    - eco_net ( spare_grid00_0 Y ) ( spare_grid00_0 A ) + USE SIGNAL ;\nEND NETS", 1)
        def_file.write_text(text)
    return def_file, listing


@pytest.mark.parametrize("in_use, named, word, text", [
    (True, ["spare_grid00_0"], "PASS", "1 gate in use by an ECO (spare_grid00_0)"),
    (True, [], "FAIL", "1 gate input untied: spare_grid00_0/A; 1 gate output in use: spare_grid00_0/Y"),
    (False, ["spare_grid00_0"], "FAIL", "named as used with the output open: spare_grid00_0"),
    (False, ["u_bank0"], "FAIL", "named as used but not spare gates: u_bank0"),
])
def test_used_spares(tmp_path, in_use, named, word, text):
    def_file, listing = used_spare_case(tmp_path, in_use)
    used = tmp_path / "used_spares.txt"
    used.write_text("".join(f"{name}\n" for name in named))
    result, verdicts = run(def_file, "--spare-plan", str(spare_cases.LEVELS["cu_simd"]["plan"]),
                           "--spares", str(listing), "--used-spares", str(used))
    assert verdicts["spare_ties"][0] == word, verdicts["spare_ties"][1]
    assert text in verdicts["spare_ties"][1], verdicts["spare_ties"][1]
    assert failures(verdicts) == ({"spare_ties"} if word == "FAIL" else set()), result.stdout
