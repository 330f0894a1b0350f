# Cases of the ECO net splice and compare

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "eco_nets.py"
CASES = ROOT / "tests" / "cases" / "checks" / "eco_nets"
TECH_LEF = CASES / "tech.lef"
NETS = CASES / "nets.txt"


def eco_nets(*arguments, lef=True):
    command = [sys.executable, str(SCRIPT), *[str(argument) for argument in arguments]]
    if lef:
        command += ["--lef", str(TECH_LEF)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result


def compare(before, after, nets=NETS, *extra, lef=True):
    return eco_nets("compare", before, after, "--nets", nets, *extra, lef=lef)


def variant(tmp_path, name, old, new, source="final.def"):
    text = (CASES / source).read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


def last_line(result):
    return result.stdout.rstrip().splitlines()[-1]


def test_splice_gives_the_expected_layout(tmp_path):
    spliced = tmp_path / "spliced.def"
    result = eco_nets("splice", "--eco", CASES / "eco.def", "--routed", CASES / "routed.def", "--nets", NETS,
                      "--out", spliced)
    assert result.returncode == 0
    assert "eco_nets: n_drive: 3 shapes replaced by 8" in result.stdout
    assert "eco_nets: eco_spare_out: 0 shapes replaced by 9" in result.stdout
    assert spliced.read_text() == (CASES / "final.def").read_text()
    assert last_line(result) == "eco_nets: PASS"


def test_compare_passes_the_spliced_layout(tmp_path):
    report = tmp_path / "compare.tsv"
    result = compare(CASES / "eco.def", CASES / "final.def", NETS, "--report", report)
    assert result.returncode == 0
    assert "eco_nets: M8 V8 M9: 4 shapes before, 4 after" in result.stdout
    assert "eco_nets: 3 nets differ, 3 listed and 0 not" in result.stdout
    rows = report.read_text().splitlines()
    assert rows[0] == "net\tlist\tdiffers\tshapes before\tshapes after"
    assert "eco_spare_out\tlisted\twiring\t0\t9" in rows
    assert last_line(result) == "eco_nets: PASS"


def test_compare_fails_on_a_moved_neighbour():
    result = compare(CASES / "eco.def", CASES / "moved.def")
    assert result.returncode == 1
    assert "net u_core.sum\\[3\\] is not listed, and its wiring differs (7 shapes before, 7 after)" in result.stdout
    assert last_line(result) == "eco_nets: FAIL, net u_core.sum\\[3\\] is not listed and differs"


def test_compare_fails_on_a_changed_net_left_off_the_list(tmp_path):
    nets = tmp_path / "nets.txt"
    nets.write_text("# Nets of the ECO\nn_drive\nspare_000_tie_lo\n")
    result = compare(CASES / "eco.def", CASES / "final.def", nets)
    assert result.returncode == 1
    assert "net eco_spare_out is not listed, and its wiring differs (0 shapes before, 9 after)" in result.stdout


def test_compare_passes_wiring_written_in_another_order(tmp_path):
    after = variant(tmp_path, "reordered.def", """      NEW M3 ( 4653 1269 ) ( * 1431 9 )
      NEW M2 ( 4653 1431 ) ( 6597 * )
      NEW M2 ( 4653 1431 ) VIA23
      NEW M2 ( 4653 1269 ) VIA23""", """      NEW M2 ( 4653 1269 ) VIA23
      NEW M2 ( 6597 1431 ) ( 4653 1431 )
      NEW M2 ( 4653 1431 ) VIA23
      NEW M3 ( 4653 1269 ) ( 4653 1431 9 )""")
    result = compare(CASES / "final.def", after, NETS)
    assert result.returncode == 0
    assert "eco_nets: 0 nets differ, 0 listed and 0 not" in result.stdout


def test_compare_fails_on_a_changed_supply_strap(tmp_path):
    after = variant(tmp_path, "strap.def", "NEW M9 400 + SHAPE STRIPE ( 500 15000 ) ( 19500 15000 )",
                    "NEW M9 400 + SHAPE STRIPE ( 500 15400 ) ( 19500 15400 )")
    result = compare(CASES / "eco.def", after)
    assert result.returncode == 1
    assert "eco_nets: special net VSS differs" in result.stdout
    assert "eco_nets: shapes on M8 V8 M9 differ on VSS" in result.stdout


def test_compare_fails_on_a_listed_net_that_reaches_m8(tmp_path):
    after = variant(tmp_path, "up.def", "      NEW M3 ( 6651 1536 ) VIA34\n",
                    "      NEW M3 ( 6651 1536 ) VIA34\n      NEW M7 ( 6651 1536 ) VIA78\n")
    result = compare(CASES / "eco.def", after)
    assert result.returncode == 1
    assert "eco_nets: shapes on M8 V8 M9 differ on eco_spare_out" in result.stdout
    assert "eco_nets: 3 nets differ, 3 listed and 0 not" in result.stdout


def test_compare_fails_on_a_moved_cell(tmp_path):
    after = variant(tmp_path, "cell.def", "- u_load BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;",
                    "- u_load BUFx2_ASAP7_75t_L + PLACED ( 4374 1080 ) N ;")
    result = compare(CASES / "eco.def", after)
    assert result.returncode == 1
    assert "eco_nets: COMPONENTS differs (1 statements only before, 1 only after)" in result.stdout


def test_compare_fails_on_a_line_it_cannot_parse(tmp_path):
    after = variant(tmp_path, "garbled.def", "NEW M2 ( 4653 1431 ) ( 6597 * )", "NEW M2 ( 4653 1431 ) ( 6597 north )")
    result = compare(CASES / "eco.def", after)
    assert result.returncode == 1
    assert "net u_core.sum\\[3\\]: cannot parse the point word 'north'" in result.stdout
    assert last_line(result) == "eco_nets: FAIL, the check could not run"


def test_compare_fails_on_an_unknown_statement(tmp_path):
    after = variant(tmp_path, "unknown.def", "GCELLGRID X 0 DO 36 STEP 570 ;", "GCELLMAP X 0 DO 36 STEP 570 ;")
    result = compare(CASES / "eco.def", after)
    assert result.returncode == 1
    assert "cannot parse 'GCELLMAP X 0 DO 36 STEP 570 ;'" in result.stdout
    assert last_line(result) == "eco_nets: FAIL, the check could not run"


def test_compare_fails_on_a_miscounted_section(tmp_path):
    after = variant(tmp_path, "count.def", "NETS 5 ;", "NETS 6 ;")
    result = compare(CASES / "eco.def", after)
    assert result.returncode == 1
    assert "NETS declares 6, 5 read" in result.stdout


def test_compare_fails_without_the_via_definitions():
    result = compare(CASES / "eco.def", CASES / "final.def", lef=False)
    assert result.returncode == 1
    assert "via VIA45 is defined neither in the DEF nor in a LEF given with --lef" in result.stdout
    assert last_line(result) == "eco_nets: FAIL, the check could not run"


def test_splice_fails_on_other_pins(tmp_path):
    routed = variant(tmp_path, "routed.def", "( u_load A ) ( spare_000_nand2_0 A ) + USE SIGNAL\n      + ROUTED M2",
                     "( u_load A ) + USE SIGNAL\n      + ROUTED M2", source="routed.def")
    result = eco_nets("splice", "--eco", CASES / "eco.def", "--routed", routed, "--nets", NETS,
                      "--out", tmp_path / "spliced.def")
    assert result.returncode == 1
    assert "listed net n_drive has other pins or options in" in result.stdout
    assert not (tmp_path / "spliced.def").exists()


def test_splice_fails_on_an_unrouted_net(tmp_path):
    text = (CASES / "routed.def").read_text()
    start = text.index("    - eco_spare_out")
    end = text.index("END NETS")
    routed = tmp_path / "routed.def"
    routed.write_text(text[:start] + "    - eco_spare_out ( spare_000_nand2_0 Y ) ( u_core.sum\\[3\\]$_DFF_P_ D )"
                      " + USE SIGNAL ;\n" + text[end:])
    result = eco_nets("splice", "--eco", CASES / "eco.def", "--routed", routed, "--nets", NETS,
                      "--out", tmp_path / "spliced.def")
    assert result.returncode == 1
    assert "listed net eco_spare_out has no wiring in" in result.stdout


def test_list_with_a_name_twice_fails(tmp_path):
    nets = tmp_path / "nets.txt"
    nets.write_text("n_drive\nspare_000_tie_lo\nn_drive\n")
    result = compare(CASES / "eco.def", CASES / "final.def", nets)
    assert result.returncode == 1
    assert "lists n_drive more than once" in result.stdout


def test_compare_reads_rects_vias_masks_and_virtual_points(tmp_path):
    supply = "NEW M9 400 + SHAPE STRIPE ( 500 15000 ) ( 19500 15000 ) ;"
    rarer = ("NEW M9 400 + SHAPE STRIPE ( 500 15000 ) ( 19500 15000 )\n"
             "      + RECT M9 ( 100 100 ) ( 900 900 )\n"
             "      + VIA via8_9_400_400_2_2 N ( 5000 15000 ) ( 15000 15000 ) ;")
    held = "      NEW M2 ( 4653 1431 ) VIA23\n"
    masked = "      NEW M2 ( 4653 1431 ) VIA23\n      NEW M3 TAPER ( 4653 1431 ) MASK 1 ( * 1500 ) VIRTUAL ( 4700 1500 ) ( * 1600 )\n"
    before = tmp_path / "before.def"
    before.write_text((CASES / "eco.def").read_text().replace(supply, rarer).replace(held, masked))
    after = variant(tmp_path, "after.def", supply, rarer)
    after.write_text(after.read_text().replace(held, masked))
    result = compare(before, after)
    assert result.returncode == 0
    assert "eco_nets: M8 V8 M9: 7 shapes before, 7 after" in result.stdout

    moved = tmp_path / "moved.def"
    moved.write_text(after.read_text().replace("( 100 100 ) ( 900 900 )", "( 100 100 ) ( 900 990 )"))
    result = compare(before, moved)
    assert result.returncode == 1
    assert "eco_nets: special net VSS differs" in result.stdout
    assert "eco_nets: shapes on M8 V8 M9 differ on VSS" in result.stdout
