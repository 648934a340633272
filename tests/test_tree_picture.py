"""Clock tree picture tests"""

import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "tree_picture.py"

LEF = """VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.486 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.972 BY 0.27 ;
  PIN ENA
    DIRECTION INPUT ;
    USE SIGNAL ;
  END ENA
  PIN GCLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END GCLK
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
END ICGx1_ASAP7_75t_R
MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END DFFHQNx1_ASAP7_75t_R
MACRO fakeram7_small
  CLASS BLOCK ;
  SIZE 4.0 BY 3.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END fakeram7_small
END LIBRARY
"""

# The root buffer drives a domain gate, a storage gate, a register and a
# macro, and the domain gate drives a buffer with two registers
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 16000 ) ;
COMPONENTS 9 ;
    - clkbuf_0_sclk BUFx2_ASAP7_75t_R + PLACED ( 10000 12000 ) N ;
    - u_load_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 6000 8000 ) N ;
    - clockgate$_1 ICGx1_ASAP7_75t_R + PLACED ( 14000 8000 ) FS ;
    - clkbuf_leaf_1_sclk BUFx2_ASAP7_75t_R + PLACED ( 5000 4000 ) N ;
    - u_load.count\\[0\\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2000 ) N ;
    - u_load.count\\[1\\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 2000 ) N ;
    - u_store.valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 15000 4000 ) N ;
    - u_top.state$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - u_ram fakeram7_small + FIXED ( 14000 12000 ) N ;
END COMPONENTS
PINS 2 ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + FIXED ( 10000 15990 ) N ;
    - load_enable + NET load_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + FIXED ( 2000 15990 ) N ;
END PINS
NETS 6 ;
    - sclk ( PIN sclk ) ( clkbuf_0_sclk A ) + USE CLOCK
      + ROUTED M4 ( 10000 15990 ) ( * 12000 ) ;
    - clknet_0_sclk ( clkbuf_0_sclk Y ) ( u_load_gate.u_icg CLK ) ( clockgate$_1 CLK )
      ( u_top.state$_DFF_P_ CLK ) ( u_ram clk ) + USE CLOCK ;
    - load_enable ( PIN load_enable ) ( u_load_gate.u_icg ENA ) ( clockgate$_1 ENA ) + USE SIGNAL ;
    - load_clock ( u_load_gate.u_icg GCLK ) ( clkbuf_leaf_1_sclk A ) + USE CLOCK ;
    - clknet_leaf_1_sclk ( clkbuf_leaf_1_sclk Y ) ( u_load.count\\[0\\]$_DFF_P_ CLK )
      ( u_load.count\\[1\\]$_DFF_P_ CLK ) + USE CLOCK ;
    - store_clock ( clockgate$_1 GCLK ) ( u_store.valid$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
"""


def run(tmp_path, def_text, *extra):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    design = tmp_path / "small.def"
    design.write_text(def_text)
    picture = tmp_path / "small_tree.png"
    command = [sys.executable, str(SCRIPT), str(design), str(picture), "--lef", str(lef), *extra]
    print(" ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr, picture


def test_small_tree_is_drawn(tmp_path):
    code, output, picture = run(tmp_path, DEF, "--expect-gates", "--width", "300")
    assert code == 0
    assert "tree: trunk #000000: 1 buffers, 1 storage gates, 2 registers, 1 macros" in output
    assert "tree: u_load_gate.u_icg at (6.000, 8.000) um #e6194b: 1 buffers, 0 storage gates, 2 registers" in output
    assert "tree: 1 domain gates, 2 buffers, 1 storage gates in all" in output

    # Check the picture's header
    data = picture.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n" and data[12:16] == b"IHDR"
    width, height = struct.unpack(">II", data[16:24])
    assert width == 300 and height > 300 * 16 // 20


def test_missing_clock_port_fails(tmp_path):
    text = DEF.replace("( PIN sclk ) ", "").replace("""    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + FIXED ( 10000 15990 ) N ;
""", "").replace("PINS 2 ;", "PINS 1 ;")
    assert "sclk +" not in text
    code, output, picture = run(tmp_path, text)
    assert code != 0 and "has no sclk port" in output
    assert not picture.exists()


def test_missing_domain_gate_fails(tmp_path):
    code, output, picture = run(tmp_path, DEF.replace("u_load_gate.u_icg", "u_load_icg"), "--expect-gates")
    assert code != 0 and "no domain gate drives a net of the sclk tree" in output
    assert not picture.exists()


def test_unreadable_def_fails(tmp_path):
    code, output, picture = run(tmp_path, DEF.replace("( clkbuf_leaf_1_sclk A )", "( clkbuf_leaf_1_sclk A"))
    assert code != 0 and "unreadable connection" in output
    assert not picture.exists()
    code, output, picture = run(tmp_path, DEF.replace("END COMPONENTS\n", ""))
    assert code != 0 and "tree_picture:" in output and "Traceback" not in output
