"""Layout map tests"""

import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "layout_maps.py"
CASES = ROOT / "tests" / "cases" / "layout_maps"


def run(tmp_path, congestion, *extra):
    picture = tmp_path / "small_maps.png"
    command = [sys.executable, str(SCRIPT), str(CASES / "small.def"), str(picture),
               "--guide", str(CASES / "route.guide"), "--congestion", str(congestion),
               "--lef", str(CASES / "cells.lef"), "--width", "400", *extra]
    print(" ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr, picture


# One track per um on M2 and M3 and half a track on M4 and M5, so that a bin
# of 2.16 um holds 5.25 um of usable track length in each direction and three
# wires across it are above 90%
def test_small_maps_are_drawn(tmp_path):
    code, output, picture = run(tmp_path, CASES / "congestion.rpt",
                                "--report-region", "south=0,0,4.32,4.32", "--report-region", "north=10,10,21.6,17.28")
    assert code == 0
    assert "layout maps: H capacity 1.12 tracks/um, 0.75 of M2 1.00, M4 0.50" in output
    assert "layout maps: V capacity 1.12 tracks/um, 0.75 of M3 1.00, M5 0.50" in output
    assert "layout maps: 4 cells counted, 3 fill, decap and tap cells and 1 unplaced left out, 1 blocks" in output
    assert "layout maps: 12 guides of 5 nets, 10 on M2, M4, M6, M3, M5, M7" in output
    assert ("layout maps: demand above 90% of capacity in 5 bins (H 2, V 4), overflow boxes 3 (H 2, V 1), "
            "peak placement density 75% in bin at (2.16, 2.16)") in output
    assert ("layout maps: region south (0,0,4.32,4.32): placement density mean 75%, peak 75%, "
            "overflow boxes 2") in output
    assert ("layout maps: region north (10,10,21.6,17.28): placement density mean 0%, peak 0%, "
            "overflow boxes 1") in output

    # Check the picture's header
    data = picture.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n" and data[12:16] == b"IHDR"
    width, height = struct.unpack(">II", data[16:24])
    assert width == 400 and height > 100


def test_region_crops_the_counts(tmp_path):
    code, output, picture = run(tmp_path, CASES / "congestion.rpt", "--region", "0,0,8.64,4.32")
    assert code == 0
    assert ("layout maps: demand above 90% of capacity in 1 bins (H 1, V 0), overflow boxes 2 (H 2, V 0), "
            "peak placement density 75% in bin at (2.16, 2.16)") in output
    assert picture.exists()


def test_empty_congestion_report_is_read(tmp_path):
    empty = tmp_path / "congestion.rpt"
    empty.write_text("")
    code, output, picture = run(tmp_path, empty)
    assert code == 0
    assert "overflow boxes 0 (H 0, V 0)" in output
    assert picture.exists()


def test_unreadable_congestion_report_fails(tmp_path):
    code, output, picture = run(tmp_path, CASES / "unreadable_congestion.rpt")
    assert code != 0
    assert "unreadable_congestion.rpt holds text but no violation with a bbox" in output
    assert "Traceback" not in output
    assert not picture.exists()


def test_missing_guide_fails(tmp_path):
    code, output, picture = run(tmp_path, CASES / "congestion.rpt", "--guide", str(tmp_path / "route.guide"))
    assert code != 0 and "no guide file" in output and "Traceback" not in output
    assert not picture.exists()
