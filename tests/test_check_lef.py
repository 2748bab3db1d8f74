"""Tests of the hand-off LEF check on small LEF files written here."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_lef.py"

WIDTH = 231120
HEIGHT = 154980
FIRST_BAND_TRACK = 112


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def rect(x0, y0, x1, y1):
    return f"        RECT  {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;"


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def signal_pins():
    """Pins placed as the floorplan places them: name, side and layer."""
    west = bus("s_axis_tdata", 256) + ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast"]
    east = bus("m_axis_tdata", 256) + ["m_axis_tvalid", "m_axis_tready", "m_axis_tlast", "m_axis_tuser"]
    south = (bus("apb_paddr", 12) + ["apb_psel", "apb_penable", "apb_pwrite"] + bus("apb_pwdata", 32)
             + bus("apb_prdata", 32) + ["apb_pready", "apb_pslverr", "irq", "presetn", "pclk", "clk", "rst_n",
                                        "test_mode", "scan_en"] + bus("scan_in", 16) + bus("scan_out", 16))
    pins = []
    for names, side, layers in ((west, "west", ["M4", "M6"]), (east, "east", ["M4", "M6"]), (south, "south", ["M5"])):
        for index, name in enumerate(names):
            pins.append((name, side, layers[index % len(layers)], index, len(names)))
    return pins


def pin_box(side, index, count):
    if side == "south":
        x = 17000 + index * 1600
        return (x, 0, x + 24, 84)
    y = 1080 + (index * 152820) // count
    if side == "west":
        return (0, y, 84, y + 24)
    if side == "east":
        return (WIDTH - 84, y, WIDTH, y + 24)
    return (y, HEIGHT - 84, y + 24, HEIGHT)


def band_tracks():
    """First and last reserved track of each band, 64 of every 192."""
    bands = []
    first = FIRST_BAND_TRACK
    while first < 3611:
        bands.append((first, min(first + 63, 3610)))
        first += 192
    return bands


def m7_obstruction(margin=96, openings=None):
    """M7 obstruction around openings that reach margin nm past the outer reserved tracks' centres."""
    if openings is None:
        openings = [(max(0, 16 + 64 * first - margin), min(WIDTH, 16 + 64 * last + margin))
                    for first, last in band_tracks()]
    boxes = []
    start = 0
    for low, high in openings:
        if low > start:
            boxes.append((start, 0, low, HEIGHT))
        start = high
    if start < WIDTH:
        boxes.append((start, 0, WIDTH, HEIGHT))
    return boxes


def write_lef(path, size=(WIDTH, HEIGHT), moved=None, m7=None, extra_m7=(), unblocked=None):
    """A dwb abstract; moved maps a pin to a new (side, layer)."""
    moved = moved or {}
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO dwb", "  FOREIGN dwb 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {microns(size[0])} BY {microns(size[1])} ;"]
    for name, side, layer, index, count in signal_pins():
        side, layer = moved.get(name, (side, layer))
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                  rect(*pin_box(side, index, count)), "    END", f"  END {name}"]
    for name, use, offset in (("VDD", "POWER", 500), ("VSS", "GROUND", 3100)):
        straps = [rect(x, 1071, x + 1600, 153909) for x in range(offset, WIDTH - 1600, 12288)]
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;",
                  *straps, "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]:
        if layer == unblocked:
            continue
        lines.append(f"    LAYER {layer} ;")
        boxes = (m7 if m7 is not None else m7_obstruction()) + list(extra_m7) if layer == "M7" else [(0, 0, WIDTH, HEIGHT)]
        lines += [rect(*box) for box in boxes]
    lines += ["  END", "END dwb", "END LIBRARY", ""]
    path.write_text("\n".join(lines))
    return path


def write_bands(path, shift=0):
    lines = ["tracks 0.016 0.064 3611 0.032"]
    for first, last in band_tracks():
        low = 64 * (first + shift)
        lines.append(f"band {microns(low)} {microns(min(WIDTH, low + 4096))}")
    path.write_text("\n".join(lines) + "\n")
    return path


def run_check(*args):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, args)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_good_lef_passes(tmp_path):
    code, output = run_check(write_lef(tmp_path / "dwb.lef"), "--bands", write_bands(tmp_path / "bands.txt"))
    assert code == 0, output
    assert "M7: 19 open bands, 1195 of 3611 tracks open" in output
    assert "LEF check: PASS" in output


def test_obstructed_band_fails(tmp_path):
    band = band_tracks()[5]
    cover = (16 + 64 * band[0] - 200, 0, 16 + 64 * band[1] + 200, HEIGHT)
    code, output = run_check(write_lef(tmp_path / "dwb.lef", extra_m7=[cover]))
    assert code == 1
    assert "1131 M7 tracks are open, not 1195" in output
    assert "are 24.576 um apart" in output


def test_partly_obstructed_band_fails(tmp_path):
    band = band_tracks()[2]
    cover = (16 + 64 * band[0] - 96, 60000, 16 + 64 * band[1] + 96, 70000)
    code, output = run_check(write_lef(tmp_path / "dwb.lef", extra_m7=[cover]))
    assert code == 1
    assert "does not run over the whole height" in output


def test_openings_equal_to_routing_blockages_fail(tmp_path):
    # The blockages of the layout start at the first reserved wire and end
    # 32 nm past the last one. As openings they leave the first track shut,
    # and the second and the last open to some routers only.
    openings = [(64 * first, min(WIDTH, 64 * first + 4096)) for first, _ in band_tracks()]
    code, output = run_check(write_lef(tmp_path / "dwb.lef", m7=m7_obstruction(openings=openings)))
    assert code == 1
    assert "open to some routers only" in output
    assert "is 61 tracks wide, not 64" in output


def test_narrow_openings_fail(tmp_path):
    code, output = run_check(write_lef(tmp_path / "dwb.lef", m7=m7_obstruction(margin=32)))
    assert code == 1
    assert "is 62 tracks wide, not 64" in output


def test_wide_opening_fails(tmp_path):
    code, output = run_check(write_lef(tmp_path / "dwb.lef", m7=m7_obstruction(margin=160)))
    assert code == 1
    assert "is 66 tracks wide, not 64" in output


def test_unobstructed_m7_fails(tmp_path):
    code, output = run_check(write_lef(tmp_path / "dwb.lef", m7=[]))
    assert code == 1
    assert "3611 M7 tracks are open" in output


def test_bands_of_other_layout_fail(tmp_path):
    code, output = run_check(write_lef(tmp_path / "dwb.lef"), "--bands", write_bands(tmp_path / "bands.txt", shift=3))
    assert code == 1
    assert "open M7 tracks differ from the reserved bands" in output


@pytest.mark.parametrize("name, moved, message", [
    ("s_axis_tdata[7]", ("east", "M4"), "pin s_axis_tdata[7] is on the east edge, not west"),
    ("m_axis_tvalid", ("north", "M6"), "pin m_axis_tvalid is on the north edge, not east"),
    ("apb_psel", ("west", "M5"), "pin apb_psel is on the west edge, not south"),
    ("m_axis_tdata[3]", ("east", "M5"), "pin m_axis_tdata[3] is on M5, not M4 or M6"),
    ("scan_in[2]", ("south", "M7"), "pin scan_in[2] is on M7, not M5"),
])
def test_pin_off_its_side_or_layer_fails(tmp_path, name, moved, message):
    code, output = run_check(write_lef(tmp_path / "dwb.lef", moved={name: moved}))
    assert code == 1
    assert message in output


def test_wrong_size_fails(tmp_path):
    code, output = run_check(write_lef(tmp_path / "dwb.lef", size=(WIDTH, 160020)))
    assert code == 1
    assert "size is 231.12 x 160.02 um, not the die's 231.12 x 154.98" in output


def test_size_against_layout_die(tmp_path):
    layout = tmp_path / "dwb.def"
    layout.write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 231120 160020 ) ;\n")
    code, output = run_check(write_lef(tmp_path / "dwb.lef"), "--def", layout)
    assert code == 1
    assert "size differs from the layout's die 231.12 x 160.02 um" in output


def test_unobstructed_lower_layer_fails(tmp_path):
    code, output = run_check(write_lef(tmp_path / "dwb.lef", unblocked="M3"))
    assert code == 1
    assert "M3 is not obstructed over the whole outline" in output


def test_unreadable_lef_cannot_pass(tmp_path):
    lef = write_lef(tmp_path / "dwb.lef")
    lef.write_text(lef.read_text().replace("    USE SIGNAL ;", "    USE SIGNAL ;\n    POLYGON 0 0 1 1 ;", 1))
    code, output = run_check(lef)
    assert code == 2
    assert "cannot run" in output


def test_missing_lef_cannot_pass(tmp_path):
    code, output = run_check(tmp_path / "none.lef")
    assert code == 2
