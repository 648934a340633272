"""Own sign-off script tests"""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts" / "own"
CASES = ROOT / "tests" / "cases" / "own"
FLOORPLAN_CASES = ROOT / "tests" / "cases" / "floorplan"
KIT_LEFS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run(script, *arguments, work=None):
    command = [sys.executable, str(SCRIPTS / f"{script}.py"), *[str(argument) for argument in arguments]]
    if work is not None:
        command += ["--work", str(work)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(f"{script}: ")]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0]


# Netlists and parasitics are written at run time, so that none is committed

def write(folder, name, text):
    path = folder / name
    path.write_text(text)
    return path


def scan_partition(folder, name, enable_missing=False):
    """A partition with 4 chains of 2 or 3 flops; chain 1 passes an inverter."""
    wires, cells = [], []
    for chain in range(4):
        previous = f"scan_in[{chain}]"
        for index in range(3 if chain % 2 else 2):
            net = f"c{chain}_q{index}"
            wires.append(net)
            enable = "1'b0" if enable_missing and chain == 2 and index == 1 else "scan_en"
            cells.append(f" SDFHx1_ASAP7_75t_R \\c{chain}.f{index}  (.CLK(sclk), .D(d), .SE({enable}), "
                         f".SI({previous}), .QN({net}));")
            previous = net
            if chain == 1 and index == 0:
                wires.append("c1_inverted")
                cells.append(" INVx1_ASAP7_75t_R c1_invert (.A(c1_q0), .Y(c1_inverted));")
                previous = "c1_inverted"
        cells.append(f" BUFx2_ASAP7_75t_R c{chain}_out (.A({previous}), .Y(scan_out[{chain}]));")
    text = "module cu_simd (sclk, scan_en, scan_in, scan_out, d);\n input sclk;\n input scan_en;\n" \
        " input [3:0] scan_in;\n output [3:0] scan_out;\n input d;\n\n"
    text += "".join(f" wire {wire};\n" for wire in wires) + "\n" + "\n".join(cells) + "\nendmodule\n"
    return write(folder, name, text)


def slvt_netlists(folder):
    partition = write(folder, "cu_simd.v", """module cu_simd (a, y);
 input a;
 output y;

 wire n1;
 wire n2;

 INVx1_ASAP7_75t_SL first (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R out (.A(n2), .Y(y));
endmodule
""")
    top = write(folder, "tattler_cu.v", """module tattler_cu (a, y);
 input a;
 output [3:0] y;

 wire n1;

 BUFx2_ASAP7_75t_R in (.A(a), .Y(n1));
 cu_simd u_simd0 (.a(n1), .y(y[0]));
 cu_simd u_simd1 (.a(n1), .y(y[1]));
 cu_simd u_simd2 (.a(n1), .y(y[2]));
 cu_simd u_simd3 (.a(n1), .y(y[3]));
 fakeram7_128x64 u_macro ();
endmodule
""")
    return partition, top


def spef(design, nets, ports="clk I\nd I\nq O"):
    """SPEF of nets given as (name, driver, loads, capacitance in fF); a pin without ':' is a port."""
    text = f"""*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "test"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
{ports}

"""
    for name, driver, loads, capacitance in nets:
        text += f"*D_NET {name} {capacitance}\n*CONN\n"
        text += f"*P {driver} I\n" if ":" not in driver else f"*I {driver} O\n"
        for load in loads:
            text += f"*P {load} O\n" if ":" not in load else f"*I {load} I\n"
        nodes = loads or [driver]
        text += "*CAP\n" + "".join(f"{index} {node} {capacitance / len(nodes):.3f}\n"
                                    for index, node in enumerate(nodes, 1))
        if loads:
            text += "*RES\n" + "".join(f"{index} {driver} {load} 0.1\n" for index, load in enumerate(loads, 1))
        text += "*END\n\n"
    return text


def flat_design(folder):
    """A top with one partition copy, whose register-to-register path takes about 100 ps."""
    write(folder, "part.v", """module tiny_part (clk, d, q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;

 DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(n1));
 INVx1_ASAP7_75t_R chain (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R last (.CLK(clk), .D(n2), .QN(q));
endmodule
""")
    write(folder, "top.v", """module tiny_top (clk, d, q);
 input clk;
 input d;
 output q;

 wire mid;

 tiny_part u_part0 (.clk(clk), .d(d), .q(mid));
 BUFx2_ASAP7_75t_R out (.A(mid), .Y(q));
endmodule
""")
    write(folder, "top.spef", spef("tiny_top", [
        ("clk", "clk", ["u_part0:clk"], 0.3), ("d", "d", ["u_part0:d"], 0.3),
        ("mid", "u_part0:q", ["out:A"], 0.5), ("q", "out:Y", ["q"], 0.4)]))
    write(folder, "part.spef", spef("tiny_part", [
        ("clk", "clk", ["first:CLK", "last:CLK"], 0.6), ("d", "d", ["first:D"], 0.3),
        ("n1", "first:QN", ["chain:A"], 0.8), ("n2", "chain:Y", ["last:D"], 0.4), ("q", "last:QN", ["q"], 0.3)]))


def busy_netlists(folder):
    """Partitions whose flop toggles on every clock, idle or not."""
    partition = write(folder, "cu_simd.v", """module cu_simd (sclk);
 input sclk;

 wire state;
 wire load;

 DFFHQNx1_ASAP7_75t_R toggle (.CLK(sclk), .D(state), .QN(state));
 INVx1_ASAP7_75t_R tap (.A(state), .Y(load));
endmodule
""")
    top = write(folder, "tattler_cu.v", """module tattler_cu (sclk, refclk, done_in, idle_in, cmp_done, pm_idle);
 input sclk;
 input refclk;
 input done_in;
 input idle_in;
 output cmp_done;
 output pm_idle;

 BUFx2_ASAP7_75t_R done_buffer (.A(done_in), .Y(cmp_done));
 BUFx2_ASAP7_75t_R idle_buffer (.A(idle_in), .Y(pm_idle));
 cu_simd u_simd0 (.sclk(sclk));
 cu_simd u_simd1 (.sclk(sclk));
 cu_simd u_simd2 (.sclk(sclk));
 cu_simd u_simd3 (.sclk(sclk));
endmodule
""")
    return partition, top


def spare_design(folder, left_out=(), carry="unused", carry_pin="CON"):
    """The never-idle stand-in with a spare gate at each level and a spare flop in the partition, all with open
    outputs, a full adder at each level whose carry drives a net of its own, and SPEF of every net but those left
    out. The carry nets are extracted as the layout leaves them (unused), with a wire, or with a load."""
    partition = write(folder, "cu_simd.v", f"""module cu_simd (sclk);
 input sclk;

 wire state;
 wire load;
 wire count;
 wire sum;
 wire \\carry[0] ;
 wire sparetie_grid00_0_net;

 DFFHQNx1_ASAP7_75t_R toggle (.CLK(sclk), .D(load), .QN(state));
 BUFx2_ASAP7_75t_R tap (.A(state), .Y(load));
 FAx1_ASAP7_75t_R adder (.A(state), .B(load), .CI(count), .SN(sum), .{carry_pin}(\\carry[0] ));
 DFFHQNx1_ASAP7_75t_R counter (.CLK(sclk), .D(sum), .QN(count));
 TIELOx1_ASAP7_75t_R sparetie_grid00_0 (.L(sparetie_grid00_0_net));
 INVx1_ASAP7_75t_R spare_grid00_0 (.A(sparetie_grid00_0_net));
 SDFHx1_ASAP7_75t_R spare_grid00_1 (.CLK(sclk), .D(sparetie_grid00_0_net), .SE(sparetie_grid00_0_net),
    .SI(sparetie_grid00_0_net));
endmodule
""")
    top = write(folder, "tattler_cu.v", """module tattler_cu (sclk, refclk, done_in, idle_in, cmp_done, pm_idle);
 input sclk;
 input refclk;
 input done_in;
 input idle_in;
 output cmp_done;
 output pm_idle;

 wire sum;
 wire carry;
 wire sparetie_clock0_0_net;

 FAx1_ASAP7_75t_R adder (.A(done_in), .B(idle_in), .CI(done_in), .SN(sum), .CON(carry));
 BUFx2_ASAP7_75t_R done_buffer (.A(sum), .Y(cmp_done));
 BUFx2_ASAP7_75t_R idle_buffer (.A(idle_in), .Y(pm_idle));
 TIELOx1_ASAP7_75t_R sparetie_clock0_0 (.L(sparetie_clock0_0_net));
 INVx1_ASAP7_75t_R spare_clock0_0 (.A(sparetie_clock0_0_net));
 cu_simd u_simd0 (.sclk(sclk));
 cu_simd u_simd1 (.sclk(sclk));
 cu_simd u_simd2 (.sclk(sclk));
 cu_simd u_simd3 (.sclk(sclk));
endmodule
""")
    top_nets = [("sclk", "sclk", [f"u_simd{index}:sclk" for index in range(4)], 0.8), ("refclk", "refclk", [], 0.2),
                ("done_in", "done_in", ["adder:A", "adder:CI"], 0.3),
                ("idle_in", "idle_in", ["idle_buffer:A", "adder:B"], 0.3), ("sum", "adder:SN", ["done_buffer:A"], 0.2),
                ("cmp_done", "done_buffer:Y", ["cmp_done"], 0.3), ("pm_idle", "idle_buffer:Y", ["pm_idle"], 0.3),
                ("sparetie_clock0_0_net", "sparetie_clock0_0:L", ["spare_clock0_0:A"], 0.2)]
    partition_nets = [("sclk", "sclk", ["toggle:CLK", "counter:CLK", "spare_grid00_1:CLK"], 0.5),
                      ("state", "toggle:QN", ["tap:A", "adder:A"], 0.3), ("load", "tap:Y", ["toggle:D", "adder:B"], 0.3),
                      ("count", "counter:QN", ["adder:CI"], 0.2), ("sum", "adder:SN", ["counter:D"], 0.2),
                      ("sparetie_grid00_0_net", "sparetie_grid00_0:L",
                       ["spare_grid00_0:A", "spare_grid00_1:D", "spare_grid00_1:SE", "spare_grid00_1:SI"], 0.4)]
    # Add the carry nets as an extraction that found a wire or a load on them
    if carry == "wire":
        top_nets.append(("carry", "adder:CON", [], 0.2))
        partition_nets.append(("carry\\[0\\]", "adder:CON", [], 0.2))
    elif carry == "load":
        top_nets.append(("carry", "adder:CON", ["done_buffer:A"], 0.2))
        partition_nets.append(("carry\\[0\\]", "adder:CON", ["counter:D"], 0.2))
    write(folder, "tattler_cu.spef", spef("tattler_cu", [net for net in top_nets if net[0] not in left_out],
                                          "sclk I\nrefclk I\ndone_in I\nidle_in I\ncmp_done O\npm_idle O"))
    write(folder, "cu_simd.spef", spef("cu_simd", [net for net in partition_nets if net[0] not in left_out],
                                       "sclk I"))
    return partition, top


# Scan shift

def test_scan_shift_passes_a_stitched_partition(tmp_path):
    netlist = scan_partition(tmp_path, "good.v")
    code, verdict = run("scan_shift", "--levels", "cu_simd", "--partition-netlist", netlist, work=tmp_path)
    assert code == 0, verdict
    assert "4 chains of 2 to 3 flops" in verdict


def test_scan_shift_fails_a_flop_without_scan_enable(tmp_path):
    netlist = scan_partition(tmp_path, "bad.v", enable_missing=True)
    code, verdict = run("scan_shift", "--levels", "cu_simd", "--partition-netlist", netlist, work=tmp_path)
    assert code == 1
    assert "FAIL 1 chains wrong (chain 2:" in verdict


# Four-state reset

def test_four_state_fails_an_unreset_output(tmp_path):
    code, verdict = run("four_state", "--design", CASES / "four_state" / "design.json", work=tmp_path)
    assert code == 1
    assert "FAIL" in verdict and "cycles with an unknown control output" in verdict
    assert not verdict.split("FAIL ")[1].startswith("0 ")


# Flat timing

FLAT_SDC = CASES / "flat" / "tight.sdc"


def flat_arguments(folder):
    flat_design(folder)
    return ["--top", "tiny_top", "--top-netlist", folder / "top.v", "--partition-netlist", folder / "part.v",
            "--partitions", "u_part0", "--modes", "func", "--corners", "slow", "--sdc", FLAT_SDC]


def test_flat_timing_fails_without_parasitics(tmp_path):
    code, verdict = run("flat_timing", *flat_arguments(tmp_path), "--top-spef", tmp_path / "none.spef",
                        "--partition-spef", tmp_path / "part.spef", work=tmp_path)
    assert code == 1
    assert "cannot run: missing" in verdict and "none.spef" in verdict


def test_flat_timing_fails_negative_slack(tmp_path):
    code, verdict = run("flat_timing", *flat_arguments(tmp_path), "--top-spef", tmp_path / "top.spef",
                        "--partition-spef", tmp_path / "part.spef", work=tmp_path)
    assert code == 1
    assert "FAIL worst setup -" in verdict


# SLVT share

def test_slvt_share_fails_above_its_target(tmp_path):
    partition, top = slvt_netlists(tmp_path)
    code, verdict = run("slvt_share", "--partition-netlist", partition, "--top-netlist", top)
    assert code == 1
    assert "cu_simd 66.7%, tattler_cu 0.0%, compute unit 61.5%" in verdict


# Idle power

def test_idle_power_fails_a_design_that_never_idles(tmp_path):
    power = CASES / "power"
    partition, top = busy_netlists(tmp_path)
    code, verdict = run("idle_power", "--design", power / "design.json", "--top-netlist", top,
                        "--partition-netlist", partition, "--sdc", power / "clocks.sdc", work=tmp_path)
    assert code == 1
    assert "FAIL idle" in verdict and "of standard-cell power" in verdict
    assert not list(tmp_path.glob("*.vcd"))


@pytest.mark.parametrize("left_out, code, text", [
    ((), 0, "PASS idle"),
    (("load",), 1, "FAIL 4 drivers other than open spare outputs and outputs without a net lack parasitics (4 nets with loads); idle"),
])
def test_idle_power_passes_only_open_spare_outputs_without_parasitics(tmp_path, left_out, code, text):
    power = CASES / "power"
    partition, top = spare_design(tmp_path, left_out)
    result = subprocess.run([sys.executable, str(SCRIPTS / "idle_power.py"), "--design", power / "design.json",
                             "--top-netlist", top, "--partition-netlist", partition, "--sdc", power / "clocks.sdc",
                             "--target-pct", "150", "--work", tmp_path],
                            capture_output=True, text=True, cwd=ROOT, timeout=600)
    verdict = result.stdout.splitlines()[-1]
    assert result.returncode == code, result.stdout + result.stderr
    assert text in verdict and "9 open spare outputs without them" in verdict
    assert re.search(r"^\[idle_power\] one-pin nets annotated at zero +top +u_simd0 +u_simd1 +u_simd2 +u_simd3 +total$",
                     result.stdout, re.M), result.stdout
    assert re.search(r"^\[idle_power\] unused outputs of other cells +1 +1 +1 +1 +1 +5$", result.stdout, re.M)
    assert "*D_NET carry 0\n*CONN\n*I adder:CON O" in (tmp_path / "tattler_cu_one_pin_nets.spef").read_text()
    assert "*D_NET carry\\[0\\] 0\n" in (tmp_path / "cu_simd_one_pin_nets.spef").read_text()
    for window in ("workload", "idle"):
        assert re.search(rf"^\[idle_power\] {window}: spare gate outputs left open +1 +1 +1 +1 +1 +5$",
                         result.stdout, re.M)
        assert re.search(rf"^\[idle_power\] {window}: spare flop outputs left open +0 +1 +1 +1 +1 +4$",
                         result.stdout, re.M)
        assert not re.search(rf"^\[idle_power\] {window}: unused outputs", result.stdout, re.M)


@pytest.mark.parametrize("carry, carry_pin, text", [
    ("wire", "CON", "FAIL 5 one-pin nets cannot be annotated at zero capacitance (5 with a load or wire in the SPEF)"),
    ("load", "CON", "FAIL 5 one-pin nets cannot be annotated at zero capacitance (5 with a load or wire in the SPEF)"),
    ("unused", "COUT", "FAIL 4 one-pin nets cannot be annotated at zero capacitance (4 on a pin the netlist cannot "
                       "resolve)"),
])
def test_idle_power_fails_a_one_pin_net_it_cannot_annotate(tmp_path, carry, carry_pin, text):
    power = CASES / "power"
    partition, top = spare_design(tmp_path, carry=carry, carry_pin=carry_pin)
    code, verdict = run("idle_power", "--design", power / "design.json", "--top-netlist", top,
                        "--partition-netlist", partition, "--sdc", power / "clocks.sdc", work=tmp_path)
    assert code == 1
    assert verdict == f"idle_power: {text}"
    assert not (tmp_path / "cu_simd_one_pin_nets.spef").exists()


def test_idle_power_fails_when_the_timer_refuses_a_one_pin_net(tmp_path, monkeypatch, capsys):
    power = CASES / "power"
    partition, top = spare_design(tmp_path)
    if str(SCRIPTS) not in sys.path:
        sys.path.insert(0, str(SCRIPTS))
    import idle_power
    # Misname every net and instance of the one-pin SPEFs
    monkeypatch.setattr(idle_power, "escape", lambda name: name + "_gone")
    monkeypatch.setattr(sys, "argv", ["idle_power.py", "--design", str(power / "design.json"), "--top-netlist", str(top),
                                      "--partition-netlist", str(partition), "--sdc", str(power / "clocks.sdc"),
                                      "--target-pct", "150", "--work", str(tmp_path)])
    with pytest.raises(SystemExit) as stop:
        idle_power.main()
    verdict = capsys.readouterr().out.splitlines()[-1]
    assert stop.value.code == 1
    assert "FAIL cannot run:" in verdict and "the timer refused 2 lines of" in verdict
    assert "tattler_cu_one_pin_nets.spef (Warning 1650:" in verdict


def test_idle_power_fails_without_its_parasitics(tmp_path):
    power = CASES / "power"
    partition, top = spare_design(tmp_path)
    code, verdict = run("idle_power", "--design", power / "design.json", "--top-netlist", top,
                        "--partition-netlist", partition, "--top-spef", tmp_path / "none.spef", work=tmp_path)
    assert code == 1
    assert "cannot run: missing top parasitics" in verdict


@pytest.mark.parametrize("report", [
    "Annotated 12 pin activities.\n",
    "Found 2 unannotated drivers.\n u_simd0/tap/Y\nFound 0 partially unannotated drivers.\n",
    "Found 1 unannotated drivers.\n u_simd0/tap/Y extra\nFound 0 partially unannotated drivers.\n",
    "Found 1 unannotated drivers.\n u_simd0/tap/Y\n",
])
def test_idle_power_refuses_a_broken_annotation_report(tmp_path, report):
    if str(SCRIPTS) not in sys.path:
        sys.path.insert(0, str(SCRIPTS))
    import idle_power
    with pytest.raises(idle_power.Missing):
        idle_power.unannotated(report, tmp_path / "power.log")


def test_idle_power_breaks_power_down_by_group_and_unit(tmp_path):
    power = CASES / "power"
    partition, top = spare_design(tmp_path)
    result = subprocess.run([sys.executable, str(SCRIPTS / "idle_power.py"), "--design", power / "design.json",
                             "--top-netlist", top, "--partition-netlist", partition, "--sdc", power / "clocks.sdc",
                             "--target-pct", "150", "--work", tmp_path],
                            capture_output=True, text=True, cwd=ROOT, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    for window in ("workload", "idle"):
        for group in ("clock network", "register clocks", "register data", "logic", "leakage", "total"):
            assert re.search(rf"^\[idle_power\] {window}: {group}( +-?[0-9.]+){{7}}$", result.stdout, re.M), group
    assert (tmp_path / "power_groups.json").is_file()
    assert "hold buffers (cells named by the hold repair" in result.stdout


def test_idle_power_breakdown_fails_when_instances_miss_power(tmp_path, monkeypatch, capsys):
    power = CASES / "power"
    partition, top = spare_design(tmp_path)
    if str(SCRIPTS) not in sys.path:
        sys.path.insert(0, str(SCRIPTS))
    import idle_power
    import power_groups
    reader = power_groups.read_instances

    def drop_busiest(path, clocks_path, split_path):
        rows, clocks = reader(path, clocks_path, split_path)
        busiest = max(rows, key=lambda name: rows[name][2] + rows[name][3] if rows[name][1] != "macro" else -1)
        del rows[busiest]
        return rows, clocks
    monkeypatch.setattr(power_groups, "read_instances", drop_busiest)
    monkeypatch.setattr(sys, "argv", ["idle_power.py", "--design", str(power / "design.json"), "--top-netlist", str(top),
                                      "--partition-netlist", str(partition), "--sdc", str(power / "clocks.sdc"),
                                      "--target-pct", "150", "--work", str(tmp_path)])
    with pytest.raises(SystemExit) as stop:
        idle_power.main()
    verdict = capsys.readouterr().out.splitlines()[-1]
    assert stop.value.code == 1
    assert "FAIL cannot run:" in verdict and "the instances sum to" in verdict


def test_power_groups_refuse_a_broken_instance_file(tmp_path):
    if str(SCRIPTS) not in sys.path:
        sys.path.insert(0, str(SCRIPTS))
    import power_groups
    (tmp_path / "instances.tsv").write_text("u_simd0/a\tBUFx2_ASAP7_75t_R\tother\t1e-6\t1e-6\n")
    (tmp_path / "clocks.tsv").write_text("")
    with pytest.raises(power_groups.Missing):
        power_groups.read_instances(tmp_path / "instances.tsv", tmp_path / "clocks.tsv", lambda name: name.split("/"))


# Floorplan figures

def floorplan_figures_arguments(folder, top_case):
    """The partition's good case and a top case, each with its spare cells,
    plan and listing, judged against targets changed for the top cases' 21
    chains."""
    import spare_cases
    from test_floorplan_check import top_case_rules
    tech = [KIT_LEFS / "asap7_tech_1x_201209.lef", KIT_LEFS / "asap7sc7p5t_28_R_1x_220121a.lef"]
    partition_def, partition_spares = spare_cases.write_case("cu_simd", folder / "cu_simd")
    top_def, top_spares = spare_cases.write_case("tattler_cu", folder / "tattler_cu",
                                                 base=FLOORPLAN_CASES / top_case)
    arguments = ["--partition-def", partition_def, "--top-def", top_def,
                 "--partition-config", FLOORPLAN_CASES / "config.mk", "--top-config", FLOORPLAN_CASES / "top_config.mk",
                 "--partition-spare-plan", spare_cases.LEVELS["cu_simd"]["plan"],
                 "--top-spare-plan", spare_cases.LEVELS["tattler_cu"]["plan"],
                 "--partition-spares", partition_spares, "--top-spares", top_spares, "--rules", top_case_rules()]
    for lef in tech + [KIT_LEFS / "fakeram7_128x64.lef"]:
        arguments += ["--partition-lef", lef]
    for lef in tech + [KIT_LEFS / "fakeram7_128x64.lef", KIT_LEFS / "fakeram7_64x256.lef",
                       FLOORPLAN_CASES / "cu_simd.lef"]:
        arguments += ["--top-lef", lef]
    return arguments


def test_floorplan_figures_pass_the_good_cases(tmp_path):
    code, verdict = run("floorplan_figures", *floorplan_figures_arguments(tmp_path, "top_good.def"))
    assert code == 0, verdict
    assert verdict.startswith("floorplan_figures: PASS cu_simd 22 of 22 rules; tattler_cu 24 of 24 rules; ")


def test_floorplan_figures_fail_every_broken_rule(tmp_path):
    # The top's bad case breaks rules that are figures and rules that are not:
    # a south pin on M4, a refclk flop on an sclk chain, the refclk chain's end
    code, verdict = run("floorplan_figures", *floorplan_figures_arguments(tmp_path, "top_bad.def"))
    assert code == 1
    for text in ("tattler_cu FAIL partition_channel west channel 13.000 um", "tattler_cu FAIL pin_layers",
                 "ld_valid (M4, not M3/M5/M7)", "tattler_cu FAIL scan_clocks", "tattler_cu FAIL refclk_chain",
                 "tattler_cu FAIL synchronizer_ends", "tattler_cu 17 of 24 rules", "cu_simd 22 of 22 rules"):
        assert text in verdict, verdict


def test_floorplan_figures_fail_without_a_spare_listing(tmp_path):
    arguments = floorplan_figures_arguments(tmp_path, "top_good.def")
    arguments[arguments.index("--top-spares") + 1] = tmp_path / "none.tsv"
    code, verdict = run("floorplan_figures", *arguments)
    assert code == 1
    assert "cannot run: missing spare listing of the final layout" in verdict


# IR drop sum

@pytest.mark.parametrize("top, code, text", [
    ("top_high.json", 1, "FAIL VDD 1.40 + 1.30 = 2.70%"),
    ("top_low.json", 0, "PASS VDD 1.40 + 0.80 = 2.20%"),
])
def test_ir_sum_adds_each_rail(top, code, text):
    result, verdict = run("ir_sum", "--partition-report", CASES / "ir" / "cu_simd.json",
                          "--top-report", CASES / "ir" / top)
    assert result == code
    assert text in verdict


def test_ir_sum_fails_without_a_report(tmp_path):
    code, verdict = run("ir_sum", "--partition-report", tmp_path / "report.json",
                        "--top-report", CASES / "ir" / "top_low.json")
    assert code == 1
    assert "cannot run: missing sign-off report" in verdict


# Entry point

def test_run_all_counts_failures(tmp_path):
    partition, top = slvt_netlists(tmp_path)
    result = subprocess.run([sys.executable, str(SCRIPTS / "run_all.py"), "--only", "ir_sum", "slvt_share",
                             "--partition-report", str(CASES / "ir" / "cu_simd.json"),
                             "--top-report", str(CASES / "ir" / "top_low.json"),
                             "--partition-netlist", str(partition), "--top-netlist", str(top),
                             "--log-dir", str(tmp_path)],
                            capture_output=True, text=True, cwd=ROOT, timeout=120)
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert lines[-1] == "1 passed, 1 failed"
    assert any(line.startswith("PASS  ir_sum") for line in lines)
    assert any(line.startswith("FAIL  slvt_share") for line in lines)
