# View ports against the netlist

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "view_ports.py"

NETLIST = """\
// routed netlist
module aqe (clk, data, ready, scan_out);
 input clk;
 input [2:0] data;
 output ready;
 output [1:0] scan_out;
 wire _1_;
endmodule
"""

LEF = """\
VERSION 5.8 ;
MACRO aqe
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1 0 1.024 0.084 ;
    END
  END clk
{data}
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END ready
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
  END scan_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 10 10 ;
  END
END aqe
END LIBRARY
"""

LIBERTY = """\
/* timing view */
library (aqe) {
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("aqe") {
    pin("clk") {
      direction : input;
      capacitance : 0.5;
    }
    bus("data") {
      bus_type : data;
      direction : input;
      pin("data[2]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("10");
          }
        }
      }
      pin("data[1]") {
        direction : input;
      }
      pin("data[0]") {
        direction : input;
      }
    }
    pin("ready") {
      direction : {ready};
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
    }
  }
}
"""


def lef_data_pins(bits):
    return "\n".join(f"  PIN data[{bit}]\n    DIRECTION INPUT ;\n  END data[{bit}]" for bit in bits)


def write_views(folder, lef_bits=(2, 1, 0), ready="output"):
    netlist = folder / "aqe.v"
    netlist.write_text(NETLIST)
    lef = folder / "aqe.lef"
    lef.write_text(LEF.replace("{data}", lef_data_pins(lef_bits)))
    liberty = folder / "aqe.lib"
    liberty.write_text(LIBERTY.replace("{ready}", ready))
    return netlist, lef, liberty


def run(netlist, lef, liberty):
    return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--lef", str(lef),
                           "--liberty", str(liberty)], capture_output=True, text=True)


def test_matching_views_pass(tmp_path):
    result = run(*write_views(tmp_path))
    print(result.stdout)
    assert result.returncode == 0, result.stdout
    assert "aqe.lef: 7 port bits, names and directions match" in result.stdout
    assert "aqe.lib: 7 port bits, names and directions match" in result.stdout
    assert "view_ports: PASS" in result.stdout


def test_missing_lef_pin_fails(tmp_path):
    result = run(*write_views(tmp_path, lef_bits=(2, 0)))
    print(result.stdout)
    assert result.returncode == 1
    assert "aqe.lef: missing port data[1]" in result.stdout
    assert "view_ports: FAIL" in result.stdout


def test_wrong_liberty_direction_fails(tmp_path):
    result = run(*write_views(tmp_path, ready="input"))
    print(result.stdout)
    assert result.returncode == 1
    assert "aqe.lib: port ready is input, the netlist has output" in result.stdout


def test_unreadable_view_fails(tmp_path):
    netlist, lef, liberty = write_views(tmp_path)
    liberty.write_text("library (other) {\n}\n")
    result = run(netlist, lef, liberty)
    print(result.stdout)
    assert result.returncode == 1
    assert "cannot read" in result.stdout and "no cell aqe" in result.stdout
