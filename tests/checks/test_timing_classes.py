# Classes of failing setup ends

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "timing_classes.py"
HEADER = "endpoint\tstartpoint\tslack_ps\tlaunch\tcapture\tstart_class\tend_class"
ROWS = [
    "u_window_unit.stage2_product_high[11]$_DFF_P_/D\tu_window_unit.stage1_window_y[10]$_DFF_P_/QN\t-14.073\tclk\tclk\tregister\tregister",
    "u_window_unit.stage6_log[1][1]$_DFF_P_/D\tu_window_unit.stage5_exponent[1][3]$_DFF_P_/QN\t-13.003\tclk\tclk\tregister\tregister",
    "u_readout.out_last$_SDFFE_PP0P_/D\tqp_tready\t-7.681\tclk\tclk\tport\tregister",
    "qp_tdata[3]\tu_readout.out_data[3]$_DFFE_PP_/QN\t-25.000\tclk\tclk\tregister\tport",
    "u_line_buffer.lb0.u_macro/w_data_in[4]\tu_stat_array.sum_tag[5]$_SDFF_PP0_/QN\t-60.500\tclk\tclk\tregister\tsram",
    "u_block_stage.col_sum[2]$_DFF_P_/D\tu_block_stage.g_ca[0].u_ca.u_macro/rd_out[7]\t-3.250\tclk\tclk\tsram\tregister",
    "u_reg_file.u_published_gate.u_icg/ENA\tu_reg_file.published$_DFF_P_/QN\t-1.000\tring_clk\tring_clk\tregister\tclock_gate",
    "u_ring_node.held_word[2]$_DFF_P_/D\tu_cfg_sync.status_word[15]$_SDFFE_PP0P_/QN\t-0.500\tclk\tring_clk\tregister\tregister",
    "u_ring_node.out_data[1]$_SDFF_PP0_/D\tring_sync_latch/Q\t-2.000\tring_clk\tring_clk\tlatch\tregister",
    "u_window_unit.stage2_product_high[23]$_DFF_P_/D\tu_window_unit.stage1_window_y[10]$_DFF_P_/QN\t0.000\tclk\tclk\tregister\tregister",
    "u_stat_array.stage3_sum_yy[6]$_DFF_P_/D\tu_stat_array.stage2_sum_yy[0][2]$_DFF_P_/QN\t49.887\tclk\tclk\tregister\tregister",
    "u_pixel_in.blocks_unread[12]$_SDFF_PP0_/D\tu_pixel_in.blocks_pending$_SDFF_PP0_/QN\t75.000\tclk\tclk\tregister\tregister",
]


def write(tmp_path, rows, count=None, header=HEADER):
    lines = ([header] if header else []) + rows
    if count is not False:
        lines.append(f"paths\t{len(rows) if count is None else count}")
    path = tmp_path / "classes.tsv"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(source, out, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--in", str(source), "--out", str(out), *options],
                            capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result


def line_of(report, *words):
    for line in report.splitlines():
        if line.split()[:len(words)] == list(words):
            return line.split()
    raise AssertionError(f"no line starts with {' '.join(words)}")


def test_each_kind(tmp_path):
    result = run(write(tmp_path, ROWS), tmp_path / "classes.txt")
    assert result.returncode == 0
    assert "read 12 ends" in result.stdout
    assert "9 failing and 2 under 50 ps" in result.stdout
    report = (tmp_path / "classes.txt").read_text()
    failing, near = report.split("Near ends")
    assert line_of(failing, "register", "to", "register", "u_window_unit") == \
        ["register", "to", "register", "u_window_unit", "u_window_unit", "2", "2", "2", "-14.1"]
    assert line_of(failing, "input", "port") == ["input", "port", "port", "u_readout", "1", "1", "1", "-7.7"]
    assert line_of(failing, "output", "port") == ["output", "port", "u_readout", "port", "1", "0", "1", "-25.0"]
    assert line_of(failing, "SRAM", "write") == ["SRAM", "write", "u_stat_array", "u_line_buffer", "1", "0", "0", "-60.5"]
    assert line_of(failing, "SRAM", "read") == ["SRAM", "read", "u_block_stage", "u_block_stage", "1", "1", "1", "-3.2"]
    assert line_of(failing, "clock", "gate") == ["clock", "gate", "u_reg_file", "u_reg_file", "1", "1", "1", "-1.0"]
    assert line_of(failing, "crossing") == ["crossing", "u_cfg_sync", "u_ring_node", "1", "1", "1", "-0.5"]
    assert line_of(failing, "register", "to", "register", "top") == \
        ["register", "to", "register", "top", "u_ring_node", "1", "1", "1", "-2.0"]
    assert line_of(failing, "all") == ["all", "9", "7", "8", "-60.5"]
    assert line_of(near, "register", "to", "register", "u_window_unit") == \
        ["register", "to", "register", "u_window_unit", "u_window_unit", "1", "0.0"]
    assert line_of(near, "all") == ["all", "2", "0.0"]
    assert "u_pixel_in" not in report


def test_wider_limit_takes_more_near_ends(tmp_path):
    result = run(write(tmp_path, ROWS), tmp_path / "classes.txt", "--limit", "100")
    assert result.returncode == 0
    near = (tmp_path / "classes.txt").read_text().split("Near ends")[1]
    assert line_of(near, "all") == ["all", "3", "0.0"]
    assert line_of(near, "register", "to", "register", "u_pixel_in") == \
        ["register", "to", "register", "u_pixel_in", "u_pixel_in", "1", "75.0"]


def test_bad_row_fails(tmp_path):
    rows = ROWS[:3] + ["u_readout.out_last$_SDFFE_PP0P_/D\tqp_tready\tslow\tclk\tclk\tport\tregister"]
    result = run(write(tmp_path, rows), tmp_path / "classes.txt")
    assert result.returncode == 1
    assert "classes.tsv:5: slack 'slow' is not a number" in result.stdout
    assert not (tmp_path / "classes.txt").exists()


def test_short_row_fails(tmp_path):
    result = run(write(tmp_path, ROWS[:2] + ["qp_tdata[3]\t-25.0"]), tmp_path / "classes.txt")
    assert result.returncode == 1
    assert "classes.tsv:4: cannot read" in result.stdout


def test_unknown_class_fails(tmp_path):
    rows = [ROWS[0].replace("\tregister\tregister", "\tregister\tflop")]
    result = run(write(tmp_path, rows), tmp_path / "classes.txt")
    assert result.returncode == 1
    assert "unknown end class 'flop'" in result.stdout


def test_missing_count_fails(tmp_path):
    result = run(write(tmp_path, ROWS, count=False), tmp_path / "classes.txt")
    assert result.returncode == 1
    assert "no paths line, the run did not finish" in result.stdout


def test_wrong_count_fails(tmp_path):
    result = run(write(tmp_path, ROWS, count=len(ROWS) + 1), tmp_path / "classes.txt")
    assert result.returncode == 1
    assert "the paths line gives 13 ends, the file holds 12" in result.stdout


def test_text_after_count_fails(tmp_path):
    path = write(tmp_path, ROWS)
    path.write_text(path.read_text() + ROWS[0] + "\n")
    result = run(path, tmp_path / "classes.txt")
    assert result.returncode == 1
    assert "text after the paths line" in result.stdout


def test_missing_header_fails(tmp_path):
    result = run(write(tmp_path, ROWS, header=None), tmp_path / "classes.txt")
    assert result.returncode == 1
    assert "the first line is not the header" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "no_such.tsv", tmp_path / "classes.txt")
    assert result.returncode == 1
    assert "timing_classes: FAIL" in result.stdout
    assert "no_such.tsv" in result.stdout
