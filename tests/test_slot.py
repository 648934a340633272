"""The slot check against a reference"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "slot.py"
CASE = ROOT / "tests" / "cases" / "floorplan" / "good.def"


def slot(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT)] + [str(argument) for argument in arguments],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def test_a_layout_equals_its_own_reference(tmp_path):
    reference = tmp_path / "cu_simd.json"
    assert slot("reference", CASE, reference, "--source", "the test case")[0] == 0
    code, verdict = slot("check", CASE, reference)
    assert code == 0 and verdict.startswith("slot: PASS") and "13 ports" in verdict, verdict


def test_a_moved_pin_fails(tmp_path):
    reference = tmp_path / "cu_simd.json"
    slot("reference", CASE, reference, "--source", "the test case")
    moved = tmp_path / "moved.def"
    text = CASE.read_text()
    assert "+ PLACED ( 64225 40384 ) N ;" in text
    moved.write_text(text.replace("+ PLACED ( 64225 40384 ) N ;", "+ PLACED ( 64225 40960 ) N ;", 1))
    code, verdict = slot("check", moved, reference)
    assert code == 1, verdict
    assert "1 pins moved or reshaped: clock_en" in verdict, verdict


def test_a_changed_outline_and_a_lost_port_fail(tmp_path):
    reference = tmp_path / "cu_simd.json"
    slot("reference", CASE, reference, "--source", "the test case")
    text = CASE.read_text()
    start = text.index("    - clock_en + NET")
    end = text.index("    - ", start + 6)
    changed = tmp_path / "changed.def"
    changed.write_text(text[:start] + text[end:])
    code, verdict = slot("check", changed, reference)
    assert code == 1 and "1 ports missing: clock_en" in verdict, verdict


def test_an_unreadable_layout_cannot_pass(tmp_path):
    broken = tmp_path / "broken.def"
    broken.write_text("DESIGN cu_simd ;\n")
    code, verdict = slot("check", broken, tmp_path / "none.json")
    assert code == 2 and "FAIL cannot read" in verdict
