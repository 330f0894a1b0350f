# Failure cases of the project's own checks

import importlib.util
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases" / "checks"


def run(command, environment=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)
    print(result.stdout)
    print(result.stderr)
    return result


def vt_share(name):
    return run([sys.executable, "scripts/vt_share.py", str(CASES / "vt_share" / name)])


def test_vt_share_passes_placed_def():
    result = vt_share("placed.def")
    assert result.returncode == 0
    assert "SLVT 16.67% of cells" in result.stdout
    assert "3 physical-only cells left out" in result.stdout
    assert result.stdout.rstrip().endswith("vt_share: PASS")


def test_vt_share_fails_over_limit():
    result = vt_share("slvt_over_limit.v")
    assert result.returncode == 1
    assert "SLVT share 37.50% is over 25.00%" in result.stdout
    assert "1 macros and 2 physical-only cells left out" in result.stdout
    assert result.stdout.rstrip().endswith("vt_share: FAIL")


def test_vt_share_fails_on_unparsed_line():
    result = vt_share("unparsed.v")
    assert result.returncode == 1
    assert "line 7" in result.stdout
    assert result.stdout.rstrip().endswith("vt_share: FAIL")


def test_vt_share_fails_on_missing_file():
    result = vt_share("no_such_netlist.v")
    assert result.returncode == 1
    assert "file not found" in result.stdout


def clock_report(tmp_path, setup, pending=None):
    openroad = shutil.which("openroad")
    assert openroad, "openroad is not on PATH"
    environment = dict(os.environ)
    environment["CLOCK_REPORT_FILE"] = str(tmp_path / "clock_report.txt")
    environment.pop("CLOCK_REPORT_PENDING", None)
    if pending is not None:
        path = tmp_path / "pending"
        path.write_text(pending)
        environment["CLOCK_REPORT_PENDING"] = str(path)
    if setup:
        environment["CLOCK_REPORT_SETUP"] = str(CASES / "clock_report" / setup)
    else:
        environment.pop("CLOCK_REPORT_SETUP", None)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    return run([openroad, "-no_init", "-threads", "2", "-exit", "scripts/clock_report.tcl"], environment)


def test_clock_report_fails_on_unbuffered_clock(tmp_path):
    result = clock_report(tmp_path, "setup.tcl")
    assert result.returncode == 1
    assert "24 register and 1 SRAM clock pins" in result.stdout
    assert "25 clock pins over 60.0 ps at scene typical" in result.stdout
    report = (tmp_path / "clock_report.txt").read_text()
    assert "Result: FAIL" in report
    assert "clk        slow       all             25" in report


def test_clock_report_fails_without_design(tmp_path):
    result = clock_report(tmp_path, None)
    assert result.returncode == 1
    assert "clock_report: FAIL" in result.stdout


def test_clock_report_fails_on_skew_at_slow(tmp_path):
    result = clock_report(tmp_path, "setup.tcl")
    assert result.returncode == 1
    assert "ps of skew at scene slow, over 75.0 ps" in result.stdout


def test_clock_report_counts_a_pending_pin_apart(tmp_path):
    result = clock_report(tmp_path, "setup.tcl", "clock-report:slew:flop_0/CLK  reason\n")
    assert result.returncode == 1
    assert "24 clock pins over 60.0 ps at scene typical" in result.stdout
    assert "Pending: clock-report:slew:flop_0/CLK has" in result.stdout


def test_clock_report_fails_on_a_pending_pin_that_is_not_over(tmp_path):
    result = clock_report(tmp_path, "setup.tcl", "clock-report:slew:no_such_flop/CLK  reason\n")
    assert result.returncode == 1
    assert "clock-report:slew:no_such_flop/CLK is listed as pending, but that pin is not over 60.0 ps" in result.stdout


def xcheck(arguments):
    environment = dict(os.environ)
    environment["XCHECK_SIM"] = "true"
    return run([sys.executable, "scripts/xcheck/run_xcheck.py", "--work", "build/checks/xcheck_cases", *arguments],
               environment)


def test_xcheck_reads_the_given_description():
    result = xcheck(["--design", str(CASES / "xcheck" / "missing_rtl.json")])
    assert result.returncode == 1
    assert "missing sources" in result.stdout
    assert "no_such_module.sv" in result.stdout
    assert result.stdout.rstrip().endswith("xcheck: FAIL")


def test_xcheck_fails_without_description():
    result = xcheck(["--design", str(CASES / "xcheck" / "no_such_design.json")])
    assert result.returncode == 1
    assert "no_such_design.json not found" in result.stdout
    assert result.stdout.rstrip().endswith("xcheck: FAIL")


def floorplan_check():
    path = ROOT / "flow" / "check_floorplan.py"
    specification = importlib.util.spec_from_file_location("check_floorplan", path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


def utilization_of(components, capsys):
    module = floorplan_check()
    sizes = {"SRAM": [10.0, 10.0, "BLOCK"], "NAND2x1_ASAP7_75t_L": [9.5, 10.0, "CORE"],
             "DECAPx10_ASAP7_75t_R": [10.0, 10.0, "CORE"], "FILLER_ASAP7_75t_SL": [5.0, 10.0, "CORE"]}
    plan = {"width": 20.0, "height": 20.0, "corner_x": 10.0, "corner_y": 10.0, "margin": 0.0,
            "utilization": module.UTILIZATION_RANGE}
    report = module.Report()
    module.check_utilization(report, {"components": [{"master": name} for name in components]}, plan, sizes)
    return report.failures, capsys.readouterr().out


def test_floorplan_check_leaves_fill_out_of_utilization(capsys):
    failures, output = utilization_of(["SRAM", "NAND2x1_ASAP7_75t_L", "DECAPx10_ASAP7_75t_R", "FILLER_ASAP7_75t_SL"], capsys)
    assert failures == 0
    assert "2 filler and decap cells left out" in output
    assert "pass utilization over the L 65.0%" in output


def test_floorplan_check_fails_on_full_core(capsys):
    failures, output = utilization_of(["SRAM", "NAND2x1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L"], capsys)
    assert failures == 1
    assert "utilization 96.7% is outside 60% to 72%" in output


def test_vt_share_judges_the_share_without_spares():
    # One SLVT cell in seven is under the limit, one in three without the spares is not
    result = run([sys.executable, "scripts/vt_share.py", str(CASES / "vt_share" / "spares.def"),
                  "--spares", "^spare_[0-9]+_"])
    assert result.returncode == 1
    assert "SLVT 14.29% of cells" in result.stdout
    assert "4 spare and tie cells; without them SLVT 1 of 3 cells, 33.33%" in result.stdout
    assert "SLVT share 33.33% is over 25.00%" in result.stdout
    assert result.stdout.rstrip().endswith("vt_share: FAIL")


def test_vt_share_fails_when_no_spare_matches():
    result = run([sys.executable, "scripts/vt_share.py", str(CASES / "vt_share" / "placed.def"),
                  "--spares", "^spare_[0-9]+_"])
    assert result.returncode == 1
    assert "no instance matches the spare pattern" in result.stdout


def outline(name):
    return run([sys.executable, "scripts/outline_check.py", str(CASES / "outline" / name),
                "--max-area", "37760", "--min-notch", "118.26", "--max-box", "51746"])


def test_outline_passes_equal_legs():
    result = outline("equal_legs.def")
    assert result.returncode == 0
    assert "outline 37452.8 um2" in result.stdout
    assert "notch 118.260 x 118.260 um" in result.stdout
    assert result.stdout.rstrip().endswith("outline_check: PASS")


def test_outline_fails_narrow_notch():
    result = outline("narrow_notch.def")
    assert result.returncode == 1
    assert "the notch of 113.400 x 113.400 um is under 118.260 um" in result.stdout
    assert "the L of 38578.7 um2 is over 37760.0 um2" in result.stdout
    assert result.stdout.rstrip().endswith("outline_check: FAIL")


def test_outline_fails_old_outline():
    result = outline("release_3_1.def")
    assert result.returncode == 1
    assert "the bounding box of 55941.7 um2 is over 51746.0 um2" in result.stdout


def test_outline_fails_without_notch():
    result = outline("square.def")
    assert result.returncode == 1
    assert "not an L with its notch at the northeast" in result.stdout


def lef_pin_order(name):
    return run([sys.executable, "scripts/lef_pin_order.py", "--reference", str(CASES / "lef_pin_order" / "reference.lef"),
                "--lef", str(CASES / "lef_pin_order" / name)])


def test_lef_pin_order_passes_moved_edges():
    result = lef_pin_order("smaller.lef")
    assert result.returncode == 0
    assert "west edge, 4 pins in the reference's order" in result.stdout
    assert result.stdout.rstrip().endswith("lef_pin_order: PASS, 7 signal pins")


def test_lef_pin_order_fails_swapped_pins():
    result = lef_pin_order("swapped.lef")
    assert result.returncode == 1
    assert "the order along the west edge differs" in result.stdout
    assert result.stdout.rstrip().endswith("lef_pin_order: FAIL, 7 signal pins")


def route_overflow(log, *arguments):
    return run([sys.executable, "scripts/route_overflow.py", str(log), *arguments])


# Write a route margin's log and congestion report with EDGES one-track
# overflows on M2, from the one-edge case's log
def margin_of(tmp_path, edges):
    report = tmp_path / f"congestion_{edges}.rpt"
    entries = []
    for index in range(edges):
        x = 100.0 + 0.54 * index
        entries += ["violation type: Horizontal congestion",
                    f"\tsrcs: net:_{index:05d}_ net:_{index + 20000:05d}_",
                    "\tcomment: capacity:19 usage:20 congestion:1",
                    f"\tbbox = ({x:.4f}, 110.0000) - ({x + 0.54:.4f}, 110.2700) on Layer -"]
    report.write_text("\n".join(entries) + "\n")
    log = (CASES / "route_overflow" / "route_margin_1.log").read_text()
    log = log.replace("tests/cases/checks/route_overflow/congestion_1.rpt", str(report))
    log = log.replace("1 /  0 / 1\n", f"1 /  0 / {edges}\n")
    path = tmp_path / f"route_margin_{edges}.log"
    path.write_text(log)
    return path


def test_route_overflow_fails_412_edges_in_release_3_1_margin(tmp_path):
    result = route_overflow(margin_of(tmp_path, 412), "--release", "3.1", "--check", "lp-route-margin")
    assert result.returncode == 1
    assert "congestion table 1 totals 412" in result.stdout
    assert "congestion_412.rpt lists 412 overflowing edges" in result.stdout
    assert "clause 'release 3.1 (make lp-route-margin):', figure 'one M2 edge over capacity', 1 edges" in result.stdout
    assert result.stdout.rstrip().endswith("route_overflow: FAIL, 412 overflowing edges, more than the row's 1")


def test_route_overflow_fails_412_edges_in_release_4_0_margin(tmp_path):
    result = route_overflow(margin_of(tmp_path, 412), "--release", "4.0", "--check", "rev4-route-margin")
    assert result.returncode == 1
    assert "clause 'Release 4.0 (make rev4-route-margin):', figure '16 edges over capacity', 16 edges" in result.stdout
    assert result.stdout.rstrip().endswith("route_overflow: FAIL, 412 overflowing edges, more than the row's 16")


def test_route_overflow_fails_412_edges_in_the_flow_route(tmp_path):
    result = route_overflow(margin_of(tmp_path, 412))
    assert result.returncode == 1
    assert "412 overflowing edges, and no release and check given to find a pending row" in result.stdout
    assert "route_overflow: PASS" not in result.stdout


def test_route_overflow_passes_one_edge_in_release_3_1_margin():
    result = route_overflow(CASES / "route_overflow" / "route_margin_1.log", "--release", "3.1", "--check", "lp-route-margin")
    assert result.returncode == 0
    assert "1 overflowing edges, within the row's 1" in result.stdout
    assert result.stdout.rstrip().endswith("route_overflow: PASS")


def test_route_overflow_fails_one_edge_in_another_step():
    # The row's release 3.1 clause must not excuse release 3.0's margin or release 3.1's own route
    for arguments in (["--release", "3.0", "--check", "rev3-route-margin"], ["--release", "3.1", "--check", "lp-route"],
                      ["--release", "3.1", "--check", "lp-route-margin", "--pending", "/dev/null"]):
        result = route_overflow(CASES / "route_overflow" / "route_margin_1.log", *arguments)
        assert result.returncode == 1
        assert "the route_overflow row has no clause" in result.stdout


def test_route_overflow_fails_on_unreadable_figure():
    pending = str(CASES / "route_overflow" / "pending_unreadable")
    result = route_overflow(CASES / "route_overflow" / "route_margin_1.log", "--release", "3.1", "--check", "lp-route-margin", "--pending", pending)
    assert result.returncode == 1
    assert "cannot read 'few' as a count" in result.stdout
    assert "route_overflow: PASS" not in result.stdout


def slack_check(summary, *arguments):
    return run([sys.executable, "scripts/slack_check.py", str(CASES / "slack" / summary), *arguments])


def test_slack_check_fails_150_ps_in_release_3_1():
    result = slack_check("setup_150.txt", "--release", "3.1", "--check", "lp-slack-check")
    assert result.returncode == 1
    assert "clause 'release 3.1 (make lp-slack-check):', figure 'reads -2.2 ps', -2.2 ps" in result.stdout
    assert "negative, below the -2.2 ps of flow_setup_slack" in result.stdout
    assert result.stdout.rstrip().endswith("slack_check: FAIL")


def test_slack_check_fails_150_ps_in_other_steps():
    for arguments in ([], ["--pending", "/dev/null"], ["--release", "3.0", "--check", "rev3-slack-check"]):
        result = slack_check("setup_150.txt", *arguments)
        assert result.returncode == 1
        assert "negative and not listed (flow_setup_slack)" in result.stdout
        assert result.stdout.rstrip().endswith("slack_check: FAIL")


def test_slack_check_passes_release_3_1_figure():
    result = slack_check("setup_2_2.txt", "--release", "3.1", "--check", "lp-slack-check")
    assert result.returncode == 0
    assert "negative, within the -2.2 ps of flow_setup_slack" in result.stdout
    assert result.stdout.rstrip().endswith("slack_check: PASS")


def test_slack_check_fails_release_3_1_figure_elsewhere():
    result = slack_check("setup_2_2.txt", "--release", "3.2", "--check", "lp-slack-check")
    assert result.returncode == 1
    assert "the flow_setup_slack row has no clause 'release 3.2 (make lp-slack-check)'" in result.stdout


def test_slack_check_fails_on_unreadable_figure():
    pending = str(CASES / "route_overflow" / "pending_unreadable")
    result = slack_check("setup_2_2.txt", "--release", "3.1", "--check", "lp-slack-check", "--pending", pending)
    assert result.returncode == 1
    assert "the clause gives 0 figures of slack, not one" in result.stdout
    assert result.stdout.rstrip().endswith("slack_check: FAIL")
