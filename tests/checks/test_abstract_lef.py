# L-shaped abstract from a small DEF

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "abstract_lef.py"

TECH_LEF = """\
LAYER M4
  TYPE ROUTING ;
  SPACING 0.024 ;
END M4
LAYER M5
  TYPE ROUTING ;
  SPACING 0.024 ;
END M5
"""

DEF = """\
VERSION 5.8 ;
DESIGN aqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 10000 20000 ) ( 10000 10000 ) ( 20000 10000 ) ( 20000 0 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( {clk_x} {clk_y} ) N ;
    - data + NET data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 15000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 4000 1000 ) ( 4000 19000 )
      NEW M9 1600 + SHAPE STRIPE ( 6000 1000 ) ( 6000 19000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 4000 ) ( 19000 4000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 6000 ) ( 19000 6000 )
      NEW M8 0 + SHAPE STRIPE ( 4000 4000 ) via8_9 ;
END SPECIALNETS
END DESIGN
"""

POWER = """\
[power]
sources.VDD = [["M9", 4.0, 4.0], ["M9", 4.0, 6.0], ["M9", 6.0, 4.0], ["M9", 6.0, {last_y}]]
"""


def run(tmp_path, clk=(5000, 42), last_y="6.0"):
    tech = tmp_path / "tech.lef"
    tech.write_text(TECH_LEF)
    design = tmp_path / "aqe.def"
    design.write_text(DEF.replace("{clk_x}", str(clk[0])).replace("{clk_y}", str(clk[1])))
    power = tmp_path / "power.toml"
    power.write_text(POWER.replace("{last_y}", last_y))
    out = tmp_path / "aqe.lef"
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(design), "--tech-lef", str(tech),
                             "--power-toml", str(power), "--out", str(out)], capture_output=True, text=True)
    print(result.stdout)
    return result, out


def obstruction_rects(lef, layer):
    body = lef.split("  OBS", 1)[1]
    block = body.split(f"LAYER {layer} ;", 1)[1].split("LAYER", 1)[0]
    return [tuple(float(value) for value in match) for match in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", block)]


def test_l_outline_pins_and_bumps(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stdout
    lef = out.read_text()
    assert "SIZE 20.000 BY 20.000 ;" in lef
    assert "POLYGON 0.000 0.000 0.000 20.000 10.000 20.000 10.000 10.000 20.000 10.000 20.000 0.000 ;" in lef
    assert "PIN VDD" in lef and "USE POWER ;" in lef
    # One port over the square of straps between the four feed points
    assert "RECT 3.200 3.200 6.800 4.800 ;" in lef
    assert "RECT 3.200 3.200 4.800 6.800 ;" in lef
    for layer in ("M1", "M4", "M5", "M7"):
        for x1, y1, x2, y2 in obstruction_rects(lef, layer):
            assert not (x2 > 10.0 and y2 > 10.0), f"{layer} obstruction over the notch"
    # The window at the clock pin stays open on M5
    assert not any(x1 < 5.0 < x2 and y1 < 0.05 for x1, y1, x2, y2 in obstruction_rects(lef, "M5"))


def test_pin_off_the_west_and_south_edges_fails(tmp_path):
    result, _ = run(tmp_path, clk=(19958, 5000))
    assert result.returncode == 1
    assert "pin clk is not on the west or south edge" in result.stdout


def test_feed_point_off_the_mesh_fails(tmp_path):
    result, _ = run(tmp_path, last_y="8.0")
    assert result.returncode == 1
    assert "no VDD strap of the mesh" in result.stdout
