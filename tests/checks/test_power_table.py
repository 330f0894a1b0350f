# Cases of the power table by group

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts" / "power_table.py"

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
# Name, cell, internal, switching and leakage in watts
INSTANCES = [
    ("u_line.g_bank[0].u_macro", "fakeram7_64x28", 1.6e-3, 0.1e-3, 0.2e-3),
    ("clkbuf_0_clk", "BUFx4f_ASAP7_75t_R", 0.3e-3, 0.2e-3, 1e-6),
    ("clkbuf_sram_0", "BUFx12f_ASAP7_75t_L", 0.1e-3, 0.1e-3, 2e-6),
    ("u_line.u_gate.u_icg", "ICGx4_ASAP7_75t_L", 0.05e-3, 0.05e-3, 1e-7),
    ("u_line.count[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 0.4e-3, 0.1e-3, 3e-6),
    ("scan_lockup_0_0", "DLLx1_ASAP7_75t_L", 0.01e-3, 0.0, 1e-7),
    ("hold12", "HB1xp67_ASAP7_75t_SL", 0.02e-3, 0.03e-3, 4e-6),
    ("spare_000_dff", "SDFHx1_ASAP7_75t_L", 0.0, 0.0, 2e-6),
    ("spare_000_tie", "TIELOx1_ASAP7_75t_L", 0.0, 0.0, 1e-7),
    ("tie_hi_3", "TIEHIx1_ASAP7_75t_R", 0.0, 0.0, 1e-8),
    ("_1234_", "NAND2x1_ASAP7_75t_R", 0.2e-3, 0.3e-3, 5e-7),
    ("rebuffer7", "CKINVDCx16_ASAP7_75t_L", 0.01e-3, 0.02e-3, 1e-6),
    ("FILLER_0_10", "DECAPx4_ASAP7_75t_R", 0.0, 0.0, 0.0),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_R", 0.0, 0.0, 0.0),
]
SRAM = "u_line.g_bank[0].u_macro"
ASSUMED_MW = 2.0

# One clock pin power group, 2 pJ on a rise and 1 pJ on a fall
LIBERTY = """library(fakeram7_64x28) {
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    power_lut_template(energy) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
    cell(fakeram7_64x28) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy) {
                    index_1 ("0.009, 0.227");
                    values ("2.0, 2.0")
                }
                fall_power(energy) {
                    index_1 ("0.009, 0.227");
                    values ("1.0, 1.0")
                }
            }
        }
        pin(ce_in) {
            direction : input;
        }
    }
}
"""


def view_total_mw():
    return sum(internal + switching + leakage for _, _, internal, switching, leakage in INSTANCES) * 1e3


def make_signoff(folder, instances=INSTANCES, extra_lines=(), activity=None, report_mw=None):
    """A sign-off folder and a power TOML, returned as (folder, toml)."""
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    rows = [HEADER]
    for name, cell, internal, switching, leakage in instances:
        rows.append("\t".join([name, cell, repr(internal), repr(switching), repr(leakage),
                               repr(internal + switching + leakage)]))
    rows += list(extra_lines)
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (folder / "power" / "macro0.lib").write_text(LIBERTY)
    if activity is None:
        activity = [
            'set "::so::activity(clk)" {1e+09 0.5}',
            'set "::so::activity(u_line.g_bank\\[0\\].u_macro.clk)" {1e+09 0.5}',
            'set "::so::activity(u_line.g_bank\\[0\\].u_macro.ce_in)" {2.5e+07 0.25}',
            "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {",
            "}",
        ]
    (folder / "activity" / "activity.tcl").write_text("\n".join(activity) + "\n")
    if report_mw is None:
        report_mw = view_total_mw() + ASSUMED_MW
    (folder / "report.json").write_text(json.dumps({"figures": {"power_mw": report_mw, "clock_power_mw": 0.75}}))
    limits = folder / "block.limits.toml"
    limits.write_text(f"[power]\nmacro_mw.fakeram7_64x28 = {ASSUMED_MW}\n")
    config = folder / "block.toml"
    config.write_text(f'include = ["{limits}", "{folder / "grid.toml"}"]\nname = "block"\n')
    (folder / "grid.toml").write_text('[power]\nsources.VDD = [["M9", 1.0, 1.0]]\n')
    return folder, config


def power_table(folder, toml):
    out = folder / "table.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--signoff", str(folder), "--power-toml", str(toml),
                             "--out", str(out), "--json", str(folder / "table.json")],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result


def test_groups_and_sums_of_a_good_block(tmp_path):
    folder, config = make_signoff(tmp_path / "block")
    result = power_table(folder, config)
    assert result.returncode == 0
    assert result.stdout.rstrip().endswith("power_table: PASS")
    summary = json.loads((folder / "table.json").read_text())
    counts = {group: values["count"] for group, values in summary["groups"].items()}
    assert counts == {"sram": 1, "clock_buffers": 2, "clock_gates": 1, "registers": 2, "hold": 1, "spares": 2,
                      "ties": 1, "combinational": 2, "physical": 2}
    groups = summary["groups"]
    assert abs(groups["clock_buffers"]["total_mw"] - 0.703) < 1e-9
    assert abs(groups["registers"]["internal_mw"] - 0.41) < 1e-9
    assert abs(groups["combinational"]["switching_mw"] - 0.32) < 1e-9
    assert groups["physical"]["total_mw"] == 0.0
    assert abs(summary["views_mw"]["total"] - view_total_mw()) < 1e-9
    assert summary["assumed_macro_mw"] == ASSUMED_MW
    assert abs(summary["grand_total_mw"] - view_total_mw() - ASSUMED_MW) < 1e-9

    # Clock pin at 1e9 edges a second and 1.5 pJ an edge
    sram = summary["srams"][0]
    assert sram["instance"] == SRAM
    assert abs(sram["clk_energy_pj"] - 1.5) < 1e-12
    assert abs(sram["clk_mw"] - 1.5) < 1e-9
    assert sram["ce_in_high"] == 0.25 and sram["ce_in_transitions_per_s"] == 2.5e7

    leakage = summary["leakage_by_threshold_mw"]
    assert {key: value["count"] for key, value in leakage.items()} == {"R": 5, "L": 7, "SL": 1, "macro": 1}
    assert abs(leakage["SL"]["leakage_mw"] - 0.004) < 1e-12
    table = (folder / "table.txt").read_text()
    assert "pin clk internal_power, mean of rise_power and fall_power, flat in slew" in table
    assert table.rstrip().endswith("PASS")


def test_unparsable_line_fails(tmp_path):
    folder, config = make_signoff(tmp_path / "block", extra_lines=["_99_\tINVx1_ASAP7_75t_R\t1e-6\tmany\t0\t1e-6"])
    result = power_table(folder, config)
    assert result.returncode == 1
    assert f"instances.tsv line {len(INSTANCES) + 2}: cannot read '_99_" in result.stdout
    assert "could not convert string to float: 'many'" in result.stdout


def test_instance_that_no_rule_claims_fails(tmp_path):
    folder, config = make_signoff(tmp_path / "block", instances=INSTANCES + [("u_pad", "PADCELL_X1", 0.0, 0.0, 0.0)])
    result = power_table(folder, config)
    assert result.returncode == 1
    assert f"instances.tsv line {len(INSTANCES) + 2}: no group claims u_pad (cell PADCELL_X1)" in result.stdout


def test_sram_without_chip_enable_activity_fails(tmp_path):
    activity = ['set "::so::activity(u_line.g_bank\\[0\\].u_macro.clk)" {1e+09 0.5}']
    folder, config = make_signoff(tmp_path / "block", activity=activity)
    result = power_table(folder, config)
    assert result.returncode == 1
    assert "has no activity for u_line.g_bank[0].u_macro.ce_in" in result.stdout


def test_total_that_disagrees_with_signoff_fails(tmp_path):
    folder, config = make_signoff(tmp_path / "block", report_mw=(view_total_mw() + ASSUMED_MW) * 1.01)
    result = power_table(folder, config)
    assert result.returncode == 1
    assert "FAIL: the grand total 5.8038 mW differs from sign-off's power_mw 5.8618 mW by -0.990 %" in result.stdout
    assert "FAIL: the grand total" in (folder / "table.txt").read_text()


def test_master_without_assumed_power_fails(tmp_path):
    folder, _ = make_signoff(tmp_path / "block")
    result = power_table(folder, folder / "grid.toml")
    assert result.returncode == 1
    assert "grid.toml gives no power.macro_mw for fakeram7_64x28 (it gives none)" in result.stdout


def test_missing_column_and_missing_file_fail(tmp_path):
    folder, config = make_signoff(tmp_path / "block")
    table = folder / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("\tleakage_w", "\tleak_w", 1))
    result = power_table(folder, config)
    assert result.returncode == 1
    assert "instances.tsv line 1: no column leakage_w" in result.stdout

    table.unlink()
    result = power_table(folder, config)
    assert result.returncode == 1
    assert "cannot read the instance power table" in result.stdout
