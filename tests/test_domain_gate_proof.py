"""Domain gate proof job"""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "domain_gate_proof.py"
FORMAL = ROOT / "formal"


def generate(rtl, out):
    command = [sys.executable, str(SCRIPT), "--rtl", *[str(path) for path in rtl],
               "--models", str(FORMAL / "domain_gate_models.sv"),
               "--harness", str(FORMAL / "domain_gate_harness.sv"),
               "--job", str(FORMAL / "domain_gate.sby.in"), "--out", str(out)]
    print(" ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=300)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def small_top(folder, body):
    """A top with one flop on sclk and the given gated logic."""
    path = folder / "tattler_cu.sv"
    path.write_text(f"""module tattler_cu (
  input  logic sclk,
  input  logic enable,
  input  logic d,
  output logic q,
  output logic r
);

  logic gated_clk;

  always_ff @(posedge sclk) q <= d;

{body}

endmodule
""")
    return [path]


def test_top_registers_are_listed(tmp_path):
    rtl = sorted((ROOT / "rtl" / "common").glob("*.sv")) + sorted((ROOT / "rtl" / "top").glob("*.sv"))
    code, output = generate(rtl, tmp_path)
    assert code == 0
    summary = (tmp_path / "registers.txt").read_text().splitlines()[-1]
    found = re.fullmatch(r"(\d+) registers, (\d+) flops, (\d+) gates", summary)
    assert found and int(found.group(1)) > 0 and int(found.group(3)) == 9, summary
    job = (tmp_path / "job.sby").read_text()
    assert "@" not in job and "tattler_cu.sv" in job
    expose = (tmp_path / "domain_gate_expose.ys").read_text()
    assert f"add -output domain_state {found.group(2)}" in expose


def test_top_without_gates_fails(tmp_path):
    rtl = small_top(tmp_path, "  assign r = d;")
    code, output = generate(rtl, tmp_path / "job")
    assert code != 0 and "no ICGx4_ASAP7_75t_R in the flattened top" in output


def test_gate_without_registers_fails(tmp_path):
    rtl = small_top(tmp_path, """  ICGx4_ASAP7_75t_R u_icg (.CLK(sclk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  assign r = d;""")
    code, output = generate(rtl, tmp_path / "job")
    assert code != 0 and "no register is clocked from a domain gate" in output


def test_gated_macro_fails(tmp_path):
    rtl = small_top(tmp_path, """  logic [63:0] data;

  ICGx4_ASAP7_75t_R u_icg (.CLK(sclk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));

  always_ff @(posedge gated_clk) r <= d;

  fakeram7_128x64 u_macro (.clk(gated_clk), .ce_in(d), .we_in(d), .addr_in(7'd0), .wd_in('0), .rd_out(data));""")
    code, output = generate(rtl, tmp_path / "job")
    assert code != 0 and "a gated clock reaches port clk of u_macro" in output


def test_small_top_is_listed(tmp_path):
    rtl = small_top(tmp_path, """  ICGx4_ASAP7_75t_R u_icg (.CLK(sclk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));

  always_ff @(posedge gated_clk) r <= d;""")
    code, output = generate(rtl, tmp_path / "job")
    assert code == 0
    assert (tmp_path / "job" / "registers.txt").read_text().splitlines()[-1] == "1 register, 1 flop, 1 gate"
    assert "connect -set domain_enable enable" in (tmp_path / "job" / "domain_gate_expose.ys").read_text()
