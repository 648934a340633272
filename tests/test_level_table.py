"""The level table on a small layout"""

import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "level_table.py"

COMPONENTS = """\
    - clkbuf_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - clkbuf_1_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - clkbuf_1_1_clk BUFx2_ASAP7_75t_L
      + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - clockgate$_1 ICGx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold22 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - holdx BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold3_a BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _101_ AND2x2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 0 ) N ;
    - tie_1 TIEHIx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tie_2 TIELOx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - sram_0 fakeram7_64x256 + FIXED ( 0 0 ) N ;
"""

# 7000 units of clock wire and 7000 of signal wire, at 2000 units a micron
NETS = """\
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M2 ( 1000 2000 ) ( * 3000 ) VIA23
      NEW M3 ( 1000 3000 ) ( 4000 * )
      NEW M1 TAPER ( 4000 3000 ) VIA12 ;
    - gclk ( clockgate$_1 GCLK ) ( clkbuf_1_1_clk A )
      + ROUTED M4 ( 0 0 60 ) ( 500 * 60 )
      NEW M2 ( 500 0 ) RECT ( -10 -10 10 10 )
      NEW M5 ( 0 0 ) ( 0 2000 ) ( 500 * )
      + USE CLOCK ;
    - n1 ( _101_ Y ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 7000 * ) VIA23 ;
"""

SPECIALNETS = """\
    - VDD ( * VDD ) + USE CLOCK
      + ROUTED M1 1000 ( 0 0 ) ( 90000 * ) ;
"""

FIGURES = {
    "setup_slack_func_SS_ns": 0.1234, "hold_slack_func_FF_ns": -0.0051,
    "setup_slack_shift_SS_ns": 5.6021, "hold_slack_shift_FF_ns": 0.0125,
    "power_mw": 12.3456, "placed_cells": 28256, "cell_area_um2": 4836.88,
    "utilisation_pct": 78.05, "wire_length_um": 7.0, "drc_violations": 0, "router_violations": 3,
    "clock_arrival_sclk_func_TT_ns": 0.2633,
}


def layout(components=COMPONENTS, nets=NETS):
    return ("VERSION 5.8 ;\nDESIGN tattler_cu ;\nUNITS DISTANCE MICRONS 2000 ;\n"
            "DIEAREA ( 0 0 ) ( 100000 100000 ) ;\n"
            f"COMPONENTS 15 ;\n{components}END COMPONENTS\n"
            f"SPECIALNETS 1 ;\n{SPECIALNETS}END SPECIALNETS\n"
            f"NETS 3 ;\n{nets}END NETS\nEND DESIGN\n")


def build(folder, text=None, figures=FIGURES):
    text = layout() if text is None else text
    routed = folder / "tattler_cu" / "final" / "tattler_cu.def"
    routed.parent.mkdir(parents=True, exist_ok=True)
    routed.write_text(text)
    report = folder / "signoff" / "tattler_cu" / "report.json"
    report.parent.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256(text.encode()).hexdigest()
    report.write_text(json.dumps({"verdict": "PASS", "figures": figures,
                                  "inputs": {"build/tattler_cu/final/tattler_cu.def": digest}}))
    return folder


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "tattler_cu"] + [str(argument) for argument in arguments],
                            capture_output=True, text=True, timeout=60)
    print(result.stderr, end="")
    return result


def rows(output):
    table = {}
    for line in output.splitlines():
        if line.startswith("   * - "):
            cells = table.setdefault(line[7:], [])
        elif line.startswith("     - "):
            cells.append(line[7:])
    return table


def test_counts_wire_and_threshold_split(tmp_path):
    old, new = build(tmp_path / "old"), build(tmp_path / "new")
    result = run(f"Old={old}", f"New={new}")
    assert result.returncode == 0, result.stderr
    table = rows(result.stdout)
    expected = {
        "Figure": ["Old", "New"],
        "Verdict": ["PASS"] * 2,
        "Setup slack, SS func (ps)": ["123.4"] * 2,
        "Hold slack, FF func (ps)": ["-5.1"] * 2,
        "Setup slack, SS shift (ps)": ["5,602.1"] * 2,
        "Power at sign-off (mW)": ["12.346"] * 2,
        "Clock tree buffers": ["3"] * 2,
        "Clock gates": ["1"] * 2,
        "Clock wire (um)": ["3.5"] * 2,
        "Mean sclk arrival at TT (ps)": ["263.3"] * 2,
        "Hold buffers": ["2"] * 2,
        "Clock-network cells L / R / SL (%)": ["25.0 / 25.0 / 50.0"] * 2,
        "Logic cells L / R / SL (%)": ["40.0 / 60.0 / 0.0"] * 2,
        "Placed cells": ["28,256"] * 2,
        "Router violations": ["3"] * 2,
    }
    for title, cells in expected.items():
        assert table.get(title) == cells, (title, table.get(title))
    assert "clock wire 3.5 um of 7.0 um routed" in result.stderr
    assert not any(title.startswith("Idle") for title in table)


def test_power_rows(tmp_path):
    build(tmp_path / "build")
    power = tmp_path / "power_groups.json"
    workload = {"clock network": 4.0, "register clocks": 3.0, "register data": 2.0, "logic": 0.75, "leakage": 0.25}
    idle = {"clock network": 1.0, "register clocks": 0.5, "register data": 0.1, "logic": 0.3, "leakage": 0.1}
    power.write_text(json.dumps({window: {"groups": {group: {"cu": value, "top": 0.0} for group, value in groups.items()}}
                                 for window, groups in (("workload", workload), ("idle", idle))}))
    result = run(f"A={tmp_path / 'build'}", f"B={tmp_path / 'build'}", "--power", power, "--power", power)
    assert result.returncode == 0, result.stderr
    table = rows(result.stdout)
    assert table["Full load, register clocks (mW)"] == ["3.000"] * 2
    assert table["Full load, total (mW)"] == ["10.000"] * 2
    assert table["Idle, total (mW)"] == ["2.000"] * 2
    assert table["Idle share of full load (%)"] == ["20.0"] * 2
    titles = list(table)
    assert titles.index("Power at sign-off (mW)") < titles.index("Full load, clock network (mW)") < titles.index("Clock tree buffers")

    result = run(f"A={tmp_path / 'build'}", f"B={tmp_path / 'build'}", "--power", power)
    assert result.returncode != 0 and "1 --power files for 2 columns" in result.stderr


def test_a_missing_report_key_fails(tmp_path):
    figures = dict(FIGURES)
    del figures["hold_slack_shift_FF_ns"]
    good, short = build(tmp_path / "good"), build(tmp_path / "short", figures=figures)
    result = run(f"Good={good}", f"Short={short}")
    assert result.returncode != 0 and result.stdout == ""
    assert "short/signoff/tattler_cu/report.json has no figure 'hold_slack_shift_FF_ns'" in result.stderr


def test_a_missing_layout_fails(tmp_path):
    good, bare = build(tmp_path / "good"), build(tmp_path / "bare")
    (bare / "tattler_cu" / "final" / "tattler_cu.def").unlink()
    result = run(f"Good={good}", f"Bare={bare}")
    assert result.returncode != 0 and result.stdout == ""
    assert "no routed layout at" in result.stderr and "bare/tattler_cu/final/tattler_cu.def" in result.stderr


def test_an_unreadable_routed_line_fails(tmp_path):
    broken = layout(nets=NETS.replace("NEW M3 ( 1000 3000 ) ( 4000 * )", "NEW M3 ( 1000 3000 ) ( 4O00 * )"))
    good, bad = build(tmp_path / "good"), build(tmp_path / "bad", broken)
    number = broken.splitlines().index("      NEW M3 ( 1000 3000 ) ( 4O00 * )") + 1
    result = run(f"Good={good}", f"Bad={bad}")
    assert result.returncode != 0 and result.stdout == ""
    assert f"tattler_cu.def line {number}: cannot read the routing point ( 4O00 * )" in result.stderr


def test_a_stale_report_fails(tmp_path):
    good, stale = build(tmp_path / "good"), build(tmp_path / "stale")
    routed = stale / "tattler_cu" / "final" / "tattler_cu.def"
    routed.write_text(routed.read_text().replace("( 7000 * )", "( 6000 * )"))
    result = run(f"Good={good}", f"Stale={stale}")
    assert result.returncode != 0 and "stale sign-off" in result.stderr


def test_a_layout_without_clock_nets_fails(tmp_path):
    unmarked = layout(nets=NETS.replace("+ USE CLOCK", "+ USE SIGNAL"))
    good, plain = build(tmp_path / "good"), build(tmp_path / "plain", unmarked)
    result = run(f"Good={good}", f"Plain={plain}")
    assert result.returncode != 0 and result.stdout == ""
    assert "no nets with USE CLOCK" in result.stderr


def test_column_takes_its_own_level(tmp_path):
    old = build(tmp_path / "old")
    new = tmp_path / "new"
    text = layout()
    routed = new / "tattler_cu_compact" / "final" / "tattler_cu_compact.def"
    routed.parent.mkdir(parents=True)
    routed.write_text(text)
    report = new / "signoff" / "tattler_cu_compact" / "report.json"
    report.parent.mkdir(parents=True)
    digest = hashlib.sha256(text.encode()).hexdigest()
    report.write_text(json.dumps({"verdict": "PASS", "figures": FIGURES,
                                  "inputs": {"build/tattler_cu_compact/final/tattler_cu_compact.def": digest}}))
    result = run(f"Released={old}", f"Compact={new}:tattler_cu_compact")
    assert result.returncode == 0, result.stderr
    assert "Compact tattler_cu_compact" in result.stderr
    assert rows(result.stdout)["Figure"] == ["Released", "Compact"]
