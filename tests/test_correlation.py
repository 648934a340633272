"""Correlation of class tables with sign-off on a small partition"""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "correlation.py"

CLASSES = ("scan_in_ports", "port_inputs", "scan_out_ports", "port_outputs", "register_file_write",
           "register_file_read", "clock_gate_enables", "scan_shift", "fma_stage1_multiply", "fma_stage2_align_add",
           "fma_stage3_normalize", "fma_stage4_round", "register_to_register")

# Endpoint, start, class, flow slack and sign-off slack (ps) of each check
ENDPOINTS = {
    "setup": [
        ("u_lane.u_fma.s1_sum$_DFF_P_/D", "u_collector.operand_a$_DFFE_PP_/QN", "fma_stage1_multiply", 22.9, 33.0),
        ("u_lane.result$_DFF_P_/D", "u_lane.u_fma.s3_round$_DFF_P_/QN", "fma_stage4_round", 213.4, 214.4),
        ("sd_data[0]", "u_collector.sd_data$_DFF_P_/QN", "port_outputs", 128.8, 129.0),
        ("u_queue.data$_DFF_P_/D", "lw_data[3]", "port_inputs", 108.9, 107.2),
    ],
    "hold": [
        ("u_bank3.wdata$_DFFE_PP_/SI", "u_bank2.wdata$_DFFE_PP_/QN", "scan_shift", 16.1, 15.2),
        ("u_queue.data$_DFF_P_/D", "lw_data[3]", "port_inputs", 16.6, 15.8),
    ],
}


def flow_table(mode, check, endpoints=None, extra=""):
    corner = "slow" if check == "setup" else "fast"
    lines = [f"session\t{mode}\t{corner}\tpartition\t/build/6_final.spef\t/build/6_final.odb",
             f"reference\tsclk\tu_lane.result$_DFF_P_/CLK\t297.300\t297.310"]
    worst = {}
    for end, start, name, slack, _ in endpoints or ENDPOINTS[check]:
        lines.append(f"endpoint\t{name}\t{slack:.3f}\tsclk\t{end}\t{start}")
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)
    for name in CLASSES:
        if name in worst:
            slack, start, end = worst[name]
            lines.append(f"class\t{name}\t1\t{slack:.3f}\t{start}\t{end}")
        else:
            lines.append(f"class\t{name}\t0\t\t\t")
    lines.append(f"free\t{check}\tuntimed\t\tscan_en\tu_clock_gate.u_icg/SE")
    return "\n".join(lines) + extra + "\nend\n"


def signoff_table(check, extra=""):
    lines = ["call\tcreate_clock\tconstraints/cu_simd.sdc:19\t\t",
             "sink\tsclk\tu_lane.result$_DFF_P_/CLK\t0.297",
             "reference\tsclk\tu_collector.operand_b$_DFFE_PP_/CLK\t0.297374"]
    for side, name in (("max", "setup"), ("min", "hold")):
        rows = ENDPOINTS[name]
        for end, start, _, _, slack in rows:
            port = 0 if "/" in end else 1
            role = name if port == 0 else f"output {name}"
            lines.append(f"slack\t{side}\t{role}\t{port}\t{slack / 1000:.6f}\t{end}\t{start}")
        lines.append(f"worst\t{side}\t{min(row[4] for row in rows) / 1000:.6f}")
    return "\n".join(lines) + extra + "\nend\n"


def build(folder, modes=("func", "shift")):
    flow = folder / "tables"
    flow.mkdir(parents=True)
    (flow / "free.tsv").write_text("session\tfree\tslow fast\tpartition\t/build/6_final.spef\t/build/6_final.odb\n"
                                   "worst\tsetup\tslow\t-20.61\tscan_en\tu_clock_gate.u_icg/SE\tsclk\n"
                                   "worst\thold\tfast\t16.11\tu_bank2.wdata$_DFFE_PP_/QN\tu_bank3.wdata$_DFFE_PP_/SI\tsclk\n"
                                   "end\n")
    signoff = folder / "signoff"
    figures = {}
    for mode in modes:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            (flow / f"{mode}_{check}.tsv").write_text(flow_table(mode, check))
            timing = signoff / "timing" / mode / corner
            timing.mkdir(parents=True, exist_ok=True)
            (timing / "sta.tsv").write_text(signoff_table(check))
            figures[f"{check}_slack_{mode}_{corner}_ns"] = min(row[4] for row in ENDPOINTS[check]) / 1000
    (signoff / "report.json").write_text(json.dumps({"name": "cu_simd_900", "figures": figures}))
    return flow, signoff


def run(flow, signoff):
    print(f"running the correlation of {flow} with {signoff}")
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "cu_simd_900", "--flow", str(flow),
                             "--signoff", str(signoff)], capture_output=True, text=True, timeout=60)
    print(result.stderr, end="")
    return result


def rows(output):
    table, cells = [], None
    for line in output.split(".. list-table::")[1].splitlines():
        if line.startswith("   * - "):
            cells = [line[7:]]
            table.append(cells)
        elif line.startswith("     - "):
            cells.append(line[7:])
    return {tuple(row[:2]): row for row in table[1:]}


def test_gaps_over_the_threshold_are_marked(tmp_path):
    result = run(*build(tmp_path))
    assert result.returncode == 0, result.stderr
    table = rows(result.stdout)
    stage1 = table["setup", "fma_stage1_multiply"]
    assert stage1[2:5] == ["22.9", "33.0", "-10.1"] and stage1[-1] == "**func, shift**"
    assert table["setup", "fma_stage4_round"][-1] == ""
    assert table["hold", "all classes"][2:5] == ["16.1", "15.2", "+0.9"]
    free = result.stdout.split("scan_en free")[1]
    assert "     - -20.6\n     - scan_en\n     - u_clock_gate.u_icg/SE\n     - not timed\n     - not timed" in free
    assert "cu_simd_900: 8 rows, 2 over 3 ps" in result.stderr


def test_a_missing_mode_fails(tmp_path):
    flow, signoff = build(tmp_path, modes=("func",))
    result = run(flow, signoff)
    assert result.returncode != 0 and result.stdout == ""
    assert "missing input" in result.stderr and "shift_setup.tsv" in result.stderr


def test_an_unparsed_flow_line_fails(tmp_path):
    flow, signoff = build(tmp_path)
    (flow / "func_hold.tsv").write_text(flow_table("func", "hold", extra="\nendpoint\tscan_shift\t16.1"))
    result = run(flow, signoff)
    assert result.returncode != 0 and result.stdout == ""
    assert "func_hold.tsv line" in result.stderr and "unparsed line" in result.stderr


def test_an_unparsed_signoff_line_fails(tmp_path):
    flow, signoff = build(tmp_path)
    (signoff / "timing" / "shift" / "FF" / "sta.tsv").write_text(signoff_table("hold", extra="\nslack\tmin\thold"))
    result = run(flow, signoff)
    assert result.returncode != 0 and result.stdout == ""
    assert "shift/FF/sta.tsv line" in result.stderr and "unparsed line" in result.stderr


def test_a_session_that_stopped_early_fails(tmp_path):
    flow, signoff = build(tmp_path)
    table = flow / "shift_setup.tsv"
    table.write_text(table.read_text().replace("\nend\n", "\n"))
    result = run(flow, signoff)
    assert result.returncode != 0 and "no end line" in result.stderr


def test_a_class_that_the_rules_give_otherwise_fails(tmp_path):
    flow, signoff = build(tmp_path)
    moved = [("u_lane.u_fma.s1_sum$_DFF_P_/D", "u_collector.operand_a$_DFFE_PP_/QN", "register_to_register", 22.9, 33.0)]
    (flow / "func_setup.tsv").write_text(flow_table("func", "setup", moved + ENDPOINTS["setup"][1:]))
    result = run(flow, signoff)
    assert result.returncode != 0
    assert "as register_to_register, the rules here as fma_stage1_multiply" in result.stderr
