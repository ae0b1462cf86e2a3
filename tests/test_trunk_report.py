"""The trunk report's spacing check on a small hand-written DEF

One trunk net at the rule's width on met4 and met5, and one signal net on
each layer beside it. A signal wire closer than twice the minimum spacing
must be listed as an exception; one at twice the spacing or more must not.
"""

import pathlib
import subprocess
import sys

REPORT = pathlib.Path(__file__).resolve().parent.parent / "flow" / "scripts" / "trunk_report.py"

LEF = """VIA M4M5_PR DEFAULT
  LAYER via4 ;
  RECT -0.4 -0.4 0.4 0.4 ;
  LAYER met4 ;
  RECT -0.59 -0.59 0.59 0.59 ;
  LAYER met5 ;
  RECT -0.71 -0.71 0.71 0.71 ;
END M4M5_PR
"""


def write_def(path, met4_gap, met5_gap):
    """A trunk wire on met4 from (100, 100) to (100, 160) and on met5 from
    (100, 160) to (200, 160) at 0.6 and 3.2 um; signal wires at 0.3 and
    1.6 um run beside them with the given gaps between edges, in um."""
    x4 = 100000 + 300 + int(met4_gap * 1000) + 150
    y5 = 160000 - 1600 - int(met5_gap * 1000) - 800
    path.write_text(f"""VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
ROW r0 unithd 0 0 N DO 100 BY 1 STEP 460 0 ;
ROW r1 unithd 0 2720 FS DO 100 BY 1 STEP 460 0 ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER met4 WIDTH 600 SPACING 600
      + LAYER met5 WIDTH 3200 SPACING 3200 ;
END NONDEFAULTRULES
NETS 3 ;
    - clk_a ( b Y ) ( g CLK ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met4 ( 100000 100000 ) ( * 160000 ) M4M5_PR
      NEW met5 ( 100000 160000 ) ( 200000 * ) ;
    - s4 ( c A ) ( d Y ) + USE SIGNAL
      + ROUTED met4 ( {x4} 110000 ) ( * 140000 ) ;
    - s5 ( e A ) ( f Y ) + USE SIGNAL
      + ROUTED met5 ( 130000 {y5} ) ( 180000 * ) ;
END NETS
END DESIGN
""")


def run(tmp_path, met4_gap, met5_gap):
    def_file = tmp_path / "t.def"
    write_def(def_file, met4_gap, met5_gap)
    trunk = tmp_path / "trunk.tcl"
    trunk.write_text("set trunk_nets {clk_a}\n")
    lef = tmp_path / "t.lef"
    lef.write_text(LEF)
    result = subprocess.run([sys.executable, str(REPORT), "--def", str(def_file), "--trunk", str(trunk),
                             "--lef", str(lef)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_spacing_at_rule_passes(tmp_path):
    status, out = run(tmp_path, 0.6, 3.2)
    assert "0 places" in out, out
    assert status == 0, out


def test_met4_too_close_fails(tmp_path):
    status, out = run(tmp_path, 0.45, 3.2)
    assert status == 1, out
    assert "clk_a: s4 on met4 within the rule's spacing" in out, out
    assert "s5" not in out, out


def test_met5_too_close_fails(tmp_path):
    status, out = run(tmp_path, 0.6, 2.0)
    assert status == 1, out
    assert "clk_a: s5 on met5 within the rule's spacing" in out, out
    assert "s4" not in out, out
