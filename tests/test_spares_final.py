"""Spare cells unchanged to the final layout"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_spares_final.py"

PLACED = """VERSION 5.8 ;
DESIGN small ;
COMPONENTS 4 ;
    - spare_grid00_0 INVx1_ASAP7_75t_R + FIXED ( 1000 2160 ) N ;
    - spare_grid00_1 OR2x2_ASAP7_75t_R + FIXED ( 1162 2160 ) N ;
    - sparetie_grid00_0 TIELOx1_ASAP7_75t_R + FIXED ( 1000 2430 ) FS ;
    - logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
END COMPONENTS
END DESIGN
"""


def run(tmp_path, final_text, placed_text=PLACED):
    placed = tmp_path / "placed.def"
    final = tmp_path / "final.def"
    placed.write_text(placed_text)
    final.write_text(final_text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--placed", str(placed), "--final", str(final)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_unchanged_spares_pass(tmp_path):
    code, out = run(tmp_path, PLACED.replace("( 5000 2160 )", "( 5054 2160 )"))
    assert code == 0, out
    assert "PASS  spares_final  3 spare and tie cells" in out


def test_moved_spare_fails(tmp_path):
    code, out = run(tmp_path, PLACED.replace("( 1162 2160 )", "( 1216 2160 )"))
    assert code == 1
    assert "spare_grid00_1 was OR2x2_ASAP7_75t_R at (1162, 2160) N, is OR2x2_ASAP7_75t_R at (1216, 2160) N" in out


def test_resized_spare_fails(tmp_path):
    code, out = run(tmp_path, PLACED.replace("spare_grid00_1 OR2x2", "spare_grid00_1 OR2x4"))
    assert code == 1
    assert "is OR2x4_ASAP7_75t_R" in out


def test_removed_spare_fails(tmp_path):
    code, out = run(tmp_path, PLACED.replace("    - spare_grid00_0 INVx1_ASAP7_75t_R + FIXED ( 1000 2160 ) N ;\n", ""))
    assert code == 1
    assert "spare_grid00_0 is gone" in out


def test_unfixed_spare_fails(tmp_path):
    code, out = run(tmp_path, PLACED.replace("spare_grid00_0 INVx1_ASAP7_75t_R + FIXED", "spare_grid00_0 INVx1_ASAP7_75t_R + PLACED"))
    assert code == 1
    assert "not FIXED" in out


def test_no_spares_fails(tmp_path):
    empty = "COMPONENTS 0 ;\nEND COMPONENTS\n"
    code, out = run(tmp_path, "\n" + empty, placed_text="\n" + empty)
    assert code == 1
    assert "no spare or tie cell" in out


def test_unreadable_def_fails(tmp_path):
    code, out = run(tmp_path, "no components here\n")
    assert code == 1
    assert "has no COMPONENTS section" in out
