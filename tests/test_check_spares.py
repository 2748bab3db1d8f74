"""Tests of the spare-island check on two small islands written here."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_spares.py"
CASES = ROOT / "tests" / "cases"
CELLS = CASES / "spares_cells.lef"


def check(def_file, *options):
    run = subprocess.run([sys.executable, str(SCRIPT), str(def_file), "--lef", str(CELLS), *options],
                         capture_output=True, text=True)
    return run.returncode, run.stdout


def test_good_islands_pass():
    code, output = check(CASES / "spares_good.def")
    assert code == 0, output
    assert "islands: 2 on a 2 x 1 grid" in output
    assert "spare cells: 38" in output
    assert "largest tie fanout: 17 loads" in output
    assert "worst distance: 14.35 um, u_inv" in output
    assert "PASS" in output


def test_faults_fail():
    code, output = check(CASES / "spares_faults.def")
    assert code == 1
    assert "FAIL: spare_1_0: 3 nand cells, 4 wanted" in output
    assert "FAIL: spare_0_0_inv1/A: on n_and, not on spare_0_0_low0 or spare_0_0_low1" in output
    assert "FAIL: spare_0_0_buf0/Y: output connected to n_inv" in output
    assert "FAIL: spare_0_0_low0: 18 loads, over 17" in output
    assert "FAIL: spare_1_0_mux0: inputs split over spare_1_0_low0 (B1, B2) and spare_1_0_low1 (A1, A2)" in output
    assert "FAIL: spare_1_0_low1: also reaches u_and/B" in output
    assert "PASS" not in output


def test_missing_tie_fails(tmp_path):
    one_tie = tmp_path / "one_tie.def"
    text = (CASES / "spares_good.def").read_text()
    text = text.replace("COMPONENTS 45 ;", "COMPONENTS 44 ;")
    text = text.replace("    - spare_1_0_tie1 TIELOx1_ASAP7_75t_R + PLACED ( 44850 4860 ) N ;\n", "")
    text = text.replace("( spare_1_0_tie1 L ) ", "")
    one_tie.write_text(text)
    code, output = check(one_tie)
    assert code == 1
    assert "FAIL: spare_1_0: 1 tie cells, 2 wanted" in output
    assert "FAIL: spare_1_0_low1: no spare_1_0_tie1 to drive it" in output


def test_distance_over_limit_fails():
    code, output = check(CASES / "spares_good.def", "--max-um", "10")
    assert code == 1
    assert "FAIL: u_inv: 14.35 um from the nearest spare, over 10 um" in output


def test_missing_island_fails():
    code, output = check(CASES / "spares_good.def", "--grid", "3x1")
    assert code == 1
    assert "FAIL: spare_2_0: island missing" in output


def test_cut_def_cannot_run(tmp_path):
    cut = tmp_path / "cut.def"
    text = (CASES / "spares_good.def").read_text()
    cut.write_text(text[:text.index("END NETS")])
    code, output = check(cut)
    assert code == 1
    assert "FAIL: check cannot run: no complete NETS section" in output


def test_missing_def_cannot_run(tmp_path):
    code, output = check(tmp_path / "none.def")
    assert code == 1
    assert "FAIL: check cannot run: no DEF" in output


def wired_nand(tmp_path):
    """The good islands with spare_0_0_nand0 taken off its tie and wired"""
    wired = tmp_path / "wired.def"
    text = (CASES / "spares_good.def").read_text()
    text = text.replace("( spare_0_0_nand0 A ) ( spare_0_0_nand0 B ) ", "")
    text = text.replace("    - n_and ( u_and Y ) ( u_inv A )\n",
                        "    - n_and ( u_and Y ) ( u_inv A ) ( spare_0_0_nand0 A ) ( spare_0_0_nand0 B )\n")
    text = text.replace("NETS 7 ;", "NETS 8 ;\n    - n_spare ( spare_0_0_nand0 Y ) ( u_flop SI )\n      + USE SIGNAL ;")
    wired.write_text(text)
    return wired


def test_used_spare_passes(tmp_path):
    used = tmp_path / "used.txt"
    used.write_text("spare_0_0_nand0\n")
    code, output = check(wired_nand(tmp_path), "--used", str(used))
    assert code == 0, output
    assert "used spares: 1, reach measured to the others" in output


def test_wired_spare_not_listed_fails(tmp_path):
    code, output = check(wired_nand(tmp_path))
    assert code == 1
    assert "FAIL: spare_0_0_nand0/A: on n_and, not on spare_0_0_low0 or spare_0_0_low1" in output


def test_used_spare_still_tied_fails(tmp_path):
    used = tmp_path / "used.txt"
    used.write_text("spare_0_0_nand0\n")
    code, output = check(CASES / "spares_good.def", "--used", str(used))
    assert code == 1
    assert "FAIL: spare_0_0_nand0/A: used, but on spare_0_0_low0" in output
    assert "FAIL: spare_0_0_nand0/Y: used, but its output is open" in output


def test_unknown_used_spare_cannot_run(tmp_path):
    used = tmp_path / "used.txt"
    used.write_text("spare_9_9_nand0\n")
    code, output = check(CASES / "spares_good.def", "--used", str(used))
    assert code == 1
    assert "FAIL: check cannot run: used spares not in the DEF: spare_9_9_nand0" in output
