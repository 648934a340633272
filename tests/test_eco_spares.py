"""Metal-only ECO patch tests"""

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_netlist.py"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBS = [KIT / "lib" / "NLDM" / name for name in ("asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
                                                 "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                                                 "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]
LEF = KIT / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"

# Spare groups of the start layout: lattice groups with a flop last, and an
# extra group without one; places in um
GROUPS = {"grid00": (2.0, 2.0, True), "grid01": (40.0, 2.0, True), "issue0": (6.0, 11.34, False)}
MIX = ["INVx1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R", "AND2x2_ASAP7_75t_R"]

# The logic: r1 <= a & b, and y is r1's output
PLACES = {"g1": (10.0, 10.0), "r1": (11.0, 10.0), "out": (12.0, 10.0)}
PORTS = {"a": (0.0, 10.8), "b": (0.0, 9.72), "c": (0.0, 11.88), "d": (0.0, 8.64), "sclk": (0.0, 5.4),
         "scan_en": (0.0, 4.32), "scan_in": (0.0, 3.24), "y": (30.0, 10.8), "scan_out": (30.0, 3.24)}


def start_netlist():
    """The routed netlist: logic, scan chain and spares, as the layout writes it."""
    wires, cells = ["n1", "q1"], []
    cells.append("AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));")
    cells.append("SDFHx1_ASAP7_75t_R r1 (.CLK(sclk), .D(n1), .SE(scan_en), .SI(scan_in), .QN(q1));")
    cells.append("BUFx2_ASAP7_75t_R out (.A(q1), .Y(y));")
    chain = "q1"
    lattice = [group for group, (_, _, flop) in GROUPS.items() if flop]
    for group, (_, _, flop) in GROUPS.items():
        tie = f"sparetie_{group}_0_net"
        wires.append(tie)
        cells.append(f"TIELOx1_ASAP7_75t_R sparetie_{group}_0 (.L({tie}));")
        for index, master in enumerate(MIX):
            pins = "(.A({0}))" if master.startswith("INV") else "(.A({0}), .B({0}))"
            cells.append(f"{master} spare_{group}_{index} " + pins.format(tie) + ";")
        if flop:
            d_tie = f"sparetie_{group}_d_net"
            output = "scan_out" if group == lattice[-1] else f"spare_{group}_{len(MIX)}_scan"
            wires += [d_tie] + ([] if output == "scan_out" else [output])
            cells.append(f"TIELOx1_ASAP7_75t_R sparetie_{group}_d (.L({d_tie}));")
            cells.append(f"SDFHx1_ASAP7_75t_R spare_{group}_{len(MIX)} (.CLK(sclk), .D({d_tie}), .SE(scan_en), "
                         f".SI({chain}), .QN({output}));")
            chain = output
    return module(["sclk", "scan_en", "scan_in", "a", "b", "c", "d"], ["y", "scan_out"], wires, cells)


def module(inputs, outputs, wires, cells):
    text = f"module top ({', '.join(inputs + outputs)});\n"
    text += "".join(f" input {name};\n" for name in inputs) + "".join(f" output {name};\n" for name in outputs)
    text += "".join(f" wire {name};\n" for name in wires) + "\n"
    return text + "".join(f" {cell}\n" for cell in cells) + "endmodule\n"


def new_netlist(gate):
    """The changed RTL's netlist: r1 <= f(a, c, ...) & b, with f from gate."""
    cells = [gate, "AND2x2_ASAP7_75t_R g1 (.A(n0), .B(b), .Y(n1));",
             "DFFHQNx1_ASAP7_75t_R r1 (.CLK(sclk), .D(n1), .QN(q1));", "BUFx2_ASAP7_75t_R out (.A(q1), .Y(y));"]
    wires = ["n0", "n1", "q1"] + [name for name in ("q0", "m0") if f"({name})" in gate]
    return module(["sclk", "a", "b", "c", "d"], ["y"], wires, cells)


def layout():
    """A DEF of the start layout with every cell and port placed."""
    places = dict(PLACES)
    for group, (x, y, flop) in GROUPS.items():
        places[f"sparetie_{group}_0"] = (x, y)
        for index in range(len(MIX)):
            places[f"spare_{group}_{index}"] = (x + 0.54 * (index + 1), y)
        if flop:
            places[f"sparetie_{group}_d"] = (x, y + 0.27)
            places[f"spare_{group}_{len(MIX)}"] = (x + 0.54, y + 0.27)
    masters = {}
    for line in start_netlist().splitlines():
        words = line.split()
        if len(words) > 2 and words[0].endswith("_ASAP7_75t_R"):
            masters[words[1]] = words[0]
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(places)} ;"]
    for name, (x, y) in places.items():
        lines.append(f"    - {name} {masters[name]} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for name, (x, y) in PORTS.items():
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def patch(folder, gate):
    """Run the patch finder in metal mode; the exit code, its output and the summary."""
    for lib in LIBS + [LEF]:
        if not lib.is_file():
            pytest.fail(f"kit file {lib} is missing")
    (folder / "start.v").write_text(start_netlist())
    (folder / "new.v").write_text(new_netlist(gate))
    (folder / "start.def").write_text(layout())
    command = [sys.executable, str(SCRIPT), "--mode", "metal", "--top", "top", "--start", str(folder / "start.v"),
               "--new", str(folder / "new.v"), "--def", str(folder / "start.def"), "--lef", str(LEF),
               "--hold", "scan_en=0", "--ignore-sink", "^scan_out", "--prefix", "eco9", "--bits", "256",
               "--edits", str(folder / "edits.tcl"), "--summary", str(folder / "patch.json")]
    for lib in LIBS:
        command += ["--lib", str(lib)]
    print("running", " ".join(command[1:4]), "on", gate)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    summary = json.loads((folder / "patch.json").read_text()) if result.returncode == 0 else None
    return result.returncode, result.stdout + result.stderr, summary


def test_or_gate_goes_to_the_nearest_spare(tmp_path):
    code, output, summary = patch(tmp_path, "OR2x2_ASAP7_75t_R g0 (.A(a), .B(c), .Y(n0));")
    assert code == 0, output
    assert [spare["spare"] for spare in summary["spares"]] == ["spare_issue0_1"]
    assert summary["spares"][0]["function"] == "OR2" and summary["spares"][0]["group"] == "issue0"
    assert summary["new_cells"] == {}
    edits = (tmp_path / "edits.tcl").read_text()
    assert "dbInst_create" not in edits
    assert "eco_move {spare_issue0_1} A {sparetie_issue0_0_net} {a}" in edits
    assert "eco_move {spare_issue0_1} B {sparetie_issue0_0_net} {c}" in edits
    assert "eco_move {spare_issue0_1} Y {} {eco9_net0}" in edits
    assert "eco_move {g1} A {a} {eco9_net0}" in edits
    assert "[eco_find Inst {spare_issue0_1}] setDoNotTouch 1" in edits
    # No other tie net or spare output is read
    moves = [line for line in edits.splitlines() if line.startswith("eco_move")]
    assert all("spare_issue0_1" in line or "sparetie" not in line and "_scan" not in line for line in moves), moves
    assert "sparetie_issue0_0_net" in summary["touched_nets"]


@pytest.mark.parametrize("gate, function", [
    ("XNOR2xp5_ASAP7_75t_R g0 (.A(a), .B(c), .Y(n0));", "XNOR2"),
    ("MAJx2_ASAP7_75t_R g0 (.A(a), .B(c), .C(d), .Y(n0));", "MAJ"),
])
def test_missing_function_stops(tmp_path, gate, function):
    code, output, summary = patch(tmp_path, gate)
    assert code != 0, output
    message = [line for line in output.splitlines() if "no unused spare" in line]
    assert message, output
    assert f"of function {function} " in message[0] and "the nearest group, issue0," in message[0], message[0]
    assert not (tmp_path / "edits.tcl").exists()


def test_new_register_goes_to_a_spare_flop(tmp_path):
    code, output, summary = patch(tmp_path, "DFFHQNx1_ASAP7_75t_R r0 (.CLK(sclk), .D(a), .QN(n0));")
    assert code == 0, output
    assert [spare["spare"] for spare in summary["spares"]] == ["spare_grid00_3"]
    assert summary["new_registers"] == ["r0"]
    edits = (tmp_path / "edits.tcl").read_text()
    assert "eco_move {spare_grid00_3} D {sparetie_grid00_d_net} {a}" in edits
    assert "eco_move {g1} A {a} {spare_grid00_3_scan}" in edits
    assert "dbInst_create" not in edits


def test_chained_new_gates_each_take_a_spare(tmp_path):
    # The new OR2 reads an inverter of the changed netlist, which the patch
    # builds inside the OR2; both gates must reach the patched netlist
    code, output, summary = patch(tmp_path, "INVx1_ASAP7_75t_R g0a (.A(c), .Y(m0)); "
                                            "OR2x2_ASAP7_75t_R g0b (.A(a), .B(m0), .Y(n0));")
    assert code == 0, output
    functions = sorted(spare["function"] for spare in summary["spares"])
    assert functions == ["INV", "OR2"], summary["spares"]
    assert len({spare["spare"] for spare in summary["spares"]}) == 2
    assert "patched netlist agrees with the new one" in output
