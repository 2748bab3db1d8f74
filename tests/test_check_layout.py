"""Tests of the layout check on small stage folders written here."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_layout  # noqa: E402

# Die and core of the real outline, so the M7 tracks are the real ones
DIE = (0, 0, 231120, 154980)
M7_START, M7_COUNT, M7_STEP = 16, 3611, 64
BAND_FIRST_TRACK = 112

# Kit stand-ins
TECH_LEF = """VERSION 5.8 ;
UNITS
 DATABASE MICRONS 1000 ;
END UNITS
PROPERTYDEFINITIONS
  LAYER LEF58_TYPE STRING ;
END PROPERTYDEFINITIONS
{layers}
VIA VIA67 Default
  LAYER M6 ;
 RECT -0.027 -0.016 0.027 0.016 ;
  LAYER M7 ;
 RECT -0.016 -0.027 0.016 0.027 ;
  LAYER V6 ;
 RECT -0.016 -0.016 0.016 0.016 ;
END VIA67
VIA VIA78 Default
  LAYER M7 ;
 RECT -0.016 -0.027 0.016 0.027 ;
  LAYER M8 ;
 RECT -0.027 -0.02 0.027 0.02 ;
  LAYER V7 ;
 RECT -0.016 -0.016 0.016 0.016 ;
END VIA78
"""
LAYER_WIDTHS = [("M1", 0.018), ("M2", 0.018), ("M3", 0.018), ("M4", 0.024), ("M5", 0.024),
                ("M6", 0.032), ("M7", 0.032), ("M8", 0.04), ("M9", 0.04)]
CELLS = {
    "R": [("LUMPx1", "CORE", 54.0), ("INVx1", "CORE", 0.162), ("FILLER", "CORE SPACER", 0.054),
          ("TAPCELL", "CORE WELLTAP", 0.108)],
    "L": [("INVx1", "CORE", 0.162)],
    "SL": [("INVx1", "CORE", 0.162)],
}
MACRO_SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_128x64": (8.36, 33.6)}

SETTINGS = """set aspect 1.5
set core_margin 1.08
set row_halo 2.0
set row_halo_vertical 0.54
set south_band 18.0
set signal_layers M2-M7
"""

# Good figures: 905 lumps give 63.0% at the start
SYNTH_LUMPS = 905
SOUTH_PINS = (["clk", "rst_n", "pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_pready",
               "apb_pslverr", "irq", "test_mode", "scan_en"]
              + [f"apb_paddr[{i}]" for i in range(12)] + [f"apb_pwdata[{i}]" for i in range(32)]
              + [f"apb_prdata[{i}]" for i in range(32)] + [f"scan_in[{i}]" for i in range(16)]
              + [f"scan_out[{i}]" for i in range(16)])
WEST_PINS = [f"s_axis_tdata[{i}]" for i in range(256)] + ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast"]
EAST_PINS = [f"m_axis_tdata[{i}]" for i in range(256)] + ["m_axis_tvalid", "m_axis_tready", "m_axis_tlast", "m_axis_tuser"]

GOOD_NETS = [
    """    - net_a ( lump0 A ) ( lump1 Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M7 ( 656 20000 ) ( * 40000 )
      NEW M6 ( 656 20000 ) VIA67
      NEW M2 ( 1000 2000 ) RECT ( 5 -9 23 9 ) ;""",
    """    - net_b ( lump2 A ) ( lump3 Y )
      ( lump4 A ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M7 ( 7120 1000 ) ( * 5000 )
      NEW M7 ( 11280 1000 ) ( * 5000 ) ;""",
    """    - net_c ( lump5 A ) + USE SIGNAL ;""",
]

CLOCK_LINES = {
    "core_clk": [("west input registers", 531, 305.9, 314.4, 7.1), ("west output registers", 1, 308.6, 308.6, 1.3),
                 ("east input registers", 20, 305.1, 307.3, 2.2), ("east output registers", 259, 298.7, 305.2, 8.6),
                 ("macros", 19, 300.4, 330.1, 22.8)],
    "apb_clk": [("APB input registers", 77, 147.9, 150.0, 1.8), ("APB output registers", 35, 147.9, 149.5, 1.8)],
}
CLOCK_MEANS = {"core_clk": (26058, 296.0, 333.2, 307.3), "apb_clk": (194, 147.9, 151.9, 149.7)}


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def write_platform(root):
    layers = []
    for index, (name, width) in enumerate(LAYER_WIDTHS):
        direction = "HORIZONTAL" if index % 2 else "VERTICAL"
        layers.append(f"LAYER {name}\n  TYPE ROUTING ;\n  DIRECTION {direction} ;\n WIDTH {width} ;\n"
                      f" PROPERTY LEF58_WIDTHTABLE\n \" WIDTHTABLE {width} 0.1 ; \" ;\nEND {name}\n")
        if index + 1 < len(LAYER_WIDTHS):
            layers.append(f"LAYER V{index + 1}\n  TYPE CUT ;\n WIDTH {width} ;\nEND V{index + 1}\n")
    write(root / "lef" / "asap7_tech_1x_201209.lef", TECH_LEF.format(layers="".join(layers)))
    for vt, cells in CELLS.items():
        text = "SITE asap7sc7p5t\n CLASS CORE ;\n SIZE 0.054 BY 0.270 ;\nEND asap7sc7p5t\n"
        for name, kind, width in cells:
            master = f"{name}_ASAP7_75t_{vt}"
            text += (f"MACRO {master}\n  CLASS {kind} ;\n  SIZE {width} BY 0.27 ;\n  PIN A\n    PORT\n"
                     f"      CLASS CORE ;\n      LAYER M1 ;\n    END\n  END A\nEND {master}\n")
        write(root / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef", text)
    for macro, (width, height) in MACRO_SIZES.items():
        write(root / "lef" / f"{macro}.lef",
              f"MACRO {macro}\n  CLASS BLOCK ;\n  SIZE {width} BY {height} ;\n  PIN clk\n    USE CLOCK ;\n"
              f"  END clk\n  OBS\n    LAYER M4 ;\n  END\nEND {macro}\n")


def pin_text(name, layer, x, y, net=None):
    net = net or name
    use = {"VDD": "POWER", "VSS": "GROUND"}.get(net, "SIGNAL")
    shape = "( -800 -76419 ) ( 800 76419 )" if use != "SIGNAL" else "( -42 -12 ) ( 42 12 )"
    return (f"    - {name} + NET {net} + DIRECTION INPUT + USE {use}\n      + PORT\n"
            f"        + LAYER {layer} {shape}\n        + FIXED ( {x} {y} ) N ;")


def good_pins():
    pins = {}
    for index, name in enumerate(WEST_PINS):
        pins[name] = ("M4" if index % 2 else "M6", 42, 2000 + 580 * index)
    for index, name in enumerate(EAST_PINS):
        pins[name] = ("M6" if index % 2 else "M4", DIE[2] - 42, 2000 + 580 * index)
    for index, name in enumerate(SOUTH_PINS):
        pins[name] = ("M5", 60000 + 900 * index, 42)
    pins["VDD"] = ("M9", 225364, 77490)
    pins["VSS"] = ("M9", 219220, 77490)
    return pins


def good_bands():
    bands = []
    x0 = M7_START + BAND_FIRST_TRACK * M7_STEP - 16
    while x0 < DIE[2]:
        bands.append((x0, DIE[1], min(x0 + 64 * M7_STEP, DIE[2]), DIE[3]))
        x0 += 192 * M7_STEP
    return bands


def def_text(lumps, slvt, pins, bands, nets, rows=10, extra_top=()):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dwb ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;"]
    lines += [f"ROW ROW_{i} asap7sc7p5t 1080 {1080 + 270 * i} {'FS' if i % 2 else 'N'} DO 4240 BY 1 STEP 54 0 ;"
              for i in range(rows)]
    lines += list(extra_top)
    lines += [f"TRACKS X {M7_START} DO {M7_COUNT} STEP {M7_STEP} LAYER M7 ;",
              f"TRACKS Y {M7_START} DO 2422 STEP {M7_STEP} LAYER M7 ;", "GCELLGRID X 0 DO 405 STEP 570 ;"]
    lines += ["NONDEFAULTRULES 1 ;", "    - WIDE", "      + LAYER M7 WIDTH 32 SPACING 64", "    ;", "END NONDEFAULTRULES"]
    components = [f"    - u_bank{i} fakeram_256x64 + FIXED ( {20000 + 18000 * i} 30000 ) FN ;" for i in range(11)]
    components += [f"    - u_acc{i} fakeregfile_128x64 + FIXED ( {20000 + 10000 * i} 90000 ) N ;" for i in range(4)]
    components += [f"    - lump{i} LUMPx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 1080 1080 ) N ;" for i in range(lumps)]
    cells = [("R", 100), ("L", 200), ("SL", slvt)]
    components += [f"    - inv_{vt}{i} INVx1_ASAP7_75t_{vt}\n      + PLACED ( 2160 1080 ) FS ;" for vt, count in cells for i in range(count)]
    components += [f"    - FILLER_{i} FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3000 1080 ) N ;" for i in range(50)]
    components += [f"    - TAP_{i} TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 {1080 + 270 * i} ) N ;" for i in range(10)]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += [f"PINS {len(pins)} ;"] + [pin_text(name, *place) for name, place in pins.items()] + ["END PINS"]
    blockages = [f"    - LAYER M7 RECT ( {x0} {y0} ) ( {x1} {y1} ) ;" for x0, y0, x1, y1 in bands]
    blockages += ["    - LAYER M4 RECT ( 20000 90000 ) ( 28360 123600 ) ;",
                  "    - PLACEMENT + SOFT RECT ( 17064 65568 ) ( 33784 67728 ) ;"]
    lines += [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES"]
    lines += ["SPECIALNETS 1 ;", "    - VDD ( * VDD )", "      + ROUTED M7 544 + SHAPE STRIPE ( 12000 0 ) ( * 154980 ) ;",
              "END SPECIALNETS"]
    lines += [f"NETS {len(nets)} ;"] + list(nets) + ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def netlist_text(lumps):
    cells = "\n".join(f"  LUMPx1_ASAP7_75t_R lump{i} (\n    .A(a)\n  );" for i in range(lumps))
    macros = "\n".join(f"  fakeram_256x64 \\u_bank{i}  (\n    .clk(clk)\n  );" for i in range(11))
    macros += "\n" + "\n".join(f"  fakeregfile_128x64 \\u_acc{i}  (\n    .rclk(clk)\n  );" for i in range(4))
    return ("/* stand-in netlist */\nmodule pair(a, y);\n  input a;\n  output y;\n  wire b;\n"
            "  INVx1_ASAP7_75t_R first (\n    .A(a),\n    .Y(b)\n  );\n  INVx1_ASAP7_75t_L second (\n    .A(b),\n    .Y(y)\n  );\n"
            "endmodule\n\nmodule dwb(clk, a,\n    y);\n  input clk;\n  input a;\n  output y;\n  wire [1:0] b;\n"
            "  assign y = b[1];\n  pair u_first (\n    .a(a),\n    .y(b[0])\n  );\n  pair u_second (\n    .a(b[0]),\n"
            f"    .y(b[1])\n  );\n{cells}\n{macros}\nendmodule\n")


def clocks_text(lines=CLOCK_LINES, corners=("ss", "ff")):
    text = []
    for corner in corners:
        text.append(f"corner {corner} (ps; latency of the rising edge, midway between early and late)")
        for clock, groups in lines.items():
            pins, low, high, mean = CLOCK_MEANS[clock]
            text.append("  %-8s %-24s %6d pins  min %6.1f  max %6.1f  mean %6.1f" % (clock, "all registers", pins, low, high, mean))
            for group, count, low, high, farthest in groups:
                text.append("  %-8s %-24s %6d pins  min %6.1f  max %6.1f  farthest from the mean %5.1f"
                            % (clock, group, count, low, high, farthest))
                if group != "macros":
                    continue
                for index in range(count):
                    latency = low + (high - low) * index / max(count - 1, 1)
                    text.append("  %-8s macro pin %-50s latency %6.1f  after the mean %+6.1f"
                                % (clock, f"u_macro{index}/clk", latency, latency - mean))
        text.append("")
    text += ["Clock core_clk", "  358.0 source latency u_a/CLK ^", "--------------", "  215.2 setup skew", ""]
    return "\n".join(text)


LOOP_SLACKS = {"ss": ([68.9, 50.9, 86.7, 65.7], [122.4, 115.4, 124.0, 122.1]),
               "ff": ([429.2, 423.7, 433.7, 427.5], [54.5, 54.9, 59.1, 58.6])}


def loop_path(corner, delay, slack):
    return ["Startpoint: u_0.sum[1]", "            (rising edge-triggered flip-flop clocked by core_clk)",
            "Endpoint: u_0.sum[9]", "Path Group: core_clk", f"Path Type: {delay}", f"Corner: {corner}", "",
            " Delay   Time   Description", "-------------------------------------------------------",
            "       1186.4   data required time", "-------------------------------------------------------",
            f"  {slack:8.1f}   slack ({'MET' if slack >= 0 else 'VIOLATED'})", ""]


def loop_text(corner, setup, hold=None, paths=("max", "min")):
    hold = LOOP_SLACKS[corner][1] if hold is None else hold
    text = [f"bank {bank}: 45 S register bits, setup slack {up:.1f} ps, hold slack {down:.1f} ps"
            for bank, (up, down) in enumerate(zip(setup, hold))]
    text += [f"bank {bank} {check}: from u_{bank}.sum[1]/QN to u_{bank}.sum[9]/D"
             for bank in range(len(setup)) for check in ("setup", "hold")]
    for delay in paths:
        text += loop_path(corner, delay, min(setup if delay == "max" else hold))
    return "\n".join(text)


def make_stage(root, stage="eco", lumps=SYNTH_LUMPS, synth_lumps=SYNTH_LUMPS, slvt=100, pins=None, bands=None,
               nets=None, clocks=None, loops=None, rows=10, extra_top=()):
    """A build folder with synthesis, floorplan and one stage; returns the check's arguments."""
    write_platform(root / "platform")
    write(root / "settings.tcl", SETTINGS)
    build = root / "build"
    pins = good_pins() if pins is None else pins
    bands = good_bands() if bands is None else bands
    write(build / "synth" / "dwb.v", netlist_text(synth_lumps))
    write(build / "floorplan" / "dwb.def", def_text(SYNTH_LUMPS, 100, good_pins(), good_bands(), []))
    stage_dir = build / stage
    write(stage_dir / "dwb.def", def_text(lumps, slvt, pins, bands, GOOD_NETS if nets is None else nets, rows, extra_top))
    write(stage_dir / "reports" / "clocks.rpt", clocks_text() if clocks is None else clocks)
    loops = loops or {}
    for corner, (setup, hold) in LOOP_SLACKS.items():
        text = loops.get(corner, loop_text(corner, setup, hold))
        path = stage_dir / "reports" / f"forwarding_loop_{corner}.rpt"
        if text is not None:
            write(path, text)
        elif path.exists():
            path.unlink()
    return [str(stage_dir), "--settings", str(root / "settings.tcl"), "--platform", str(root / "platform")]


def run(arguments, capsys):
    code = check_layout.main(arguments)
    output = capsys.readouterr().out
    return code, output


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


def assert_fails(arguments, capsys, *phrases):
    code, output = run(arguments, capsys)
    assert code == 1, output
    lines = failures(output)
    for phrase in phrases:
        assert any(phrase in line for line in lines), f"no FAIL line with '{phrase}' in:\n{output}"
    return lines


# Good inputs

@pytest.mark.parametrize("stage", ["eco", "final", "route"])
def test_good_routed_stage_passes(tmp_path, capsys, stage):
    code, output = run(make_stage(tmp_path, stage), capsys)
    assert code == 0, output
    assert not failures(output)
    assert "1195 of 3611 tracks in 19 full-height bands" in output
    assert output.count("PASS core_clk") == 18
    assert output.count("INFO core_clk") == 10
    assert "PASS core_clk macros at SS: clock pins -6.9 to +22.8 ps after the registers' mean" in output
    assert "PASS core_clk east output registers at FF: skew 8.6 ps from the mean (at most 20 ps)" in output
    assert "accumulator forwarding loop at FF: setup slack 423.7 ps" in output
    assert "accumulator forwarding loop at FF: hold slack 54.5 ps, worst in bank 0" in output
    assert "accumulator forwarding loop at SS: hold slack 115.4 ps, worst in bank 1" in output


def test_good_place_stage_leaves_out_clocks_and_wires(tmp_path, capsys):
    arguments = make_stage(tmp_path, "place", clocks="garbage\n",
                           nets=["    - net_a ( lump0 A ) ( lump1 Y ) + USE SIGNAL ;"])
    code, output = run(arguments, capsys)
    assert code == 0, output
    assert "not checked before they exist: clock trees, routed wires" in output
    assert "core_clk" not in output


def test_figures_of_the_good_input(tmp_path, capsys):
    _, output = run(make_stage(tmp_path), capsys)
    assert "PASS starting utilization 63.0%" in output
    assert "PASS utilization 63.0%" in output
    assert "PASS SLVT share 7.7%: 100 of 1,305 standard-cell instances" in output
    assert "PASS signal shapes on reserved M7 tracks 0" in output


def test_floorplan_script_on_a_placed_def(tmp_path):
    arguments = make_stage(tmp_path, "place")
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(Path(arguments[0]) / "dwb.def")] + arguments[1:]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS M7 reservation" in result.stdout

    make_stage(tmp_path, "place", slvt=2000)
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "FAIL SLVT share" in result.stdout


# Utilization and Vt mix

def test_synthesis_grown_past_the_outline_fails(tmp_path, capsys):
    assert_fails(make_stage(tmp_path, synth_lumps=SYNTH_LUMPS + 40), capsys, "starting utilization 64.7%")


def test_synthesis_shrunk_fails(tmp_path, capsys):
    assert_fails(make_stage(tmp_path, synth_lumps=SYNTH_LUMPS - 40), capsys, "starting utilization 61.3%")


def test_final_utilization_over_the_ceiling_fails(tmp_path, capsys):
    assert_fails(make_stage(tmp_path, lumps=SYNTH_LUMPS + 500), capsys, "utilization 83.9%")


def test_slvt_heavy_cell_list_fails(tmp_path, capsys):
    assert_fails(make_stage(tmp_path, slvt=2000), capsys, "SLVT share 62.4%")


def test_slvt_at_the_limit(tmp_path, capsys):
    # Beside them stand 905 lumps and 300 RVT and LVT inverters
    code, output = run(make_stage(tmp_path, slvt=401), capsys)
    assert code == 0, output
    assert "PASS SLVT share 25.0%: 401 of 1,606" in output
    assert_fails(make_stage(tmp_path, slvt=402), capsys, "SLVT share 25.0%: 402 of 1,607")


def test_unplaced_instance_fails(tmp_path, capsys):
    pins = good_pins()
    arguments = make_stage(tmp_path, pins=pins)
    path = Path(arguments[0]) / "dwb.def"
    path.write_text(path.read_text().replace("- lump3 LUMPx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 1080 1080 ) N ;",
                                             "- lump3 LUMPx1_ASAP7_75t_R + UNPLACED ;"))
    assert_fails(arguments, capsys, "unplaced instances 1")


def test_unknown_master_fails(tmp_path, capsys):
    arguments = make_stage(tmp_path)
    path = Path(arguments[0]) / "dwb.def"
    path.write_text(path.read_text().replace("lump7 LUMPx1_ASAP7_75t_R", "lump7 MYSTERYx1_ASAP7_75t_R"))
    assert_fails(arguments, capsys, "masters without a LEF 1", "cells: utilization and Vt mix need")


def test_changed_outline_fails(tmp_path, capsys):
    arguments = make_stage(tmp_path)
    path = Path(arguments[0]) / "dwb.def"
    path.write_text(path.read_text().replace("DIEAREA ( 0 0 ) ( 231120 154980 )", "DIEAREA ( 0 0 ) ( 235440 154980 )"))
    assert_fails(arguments, capsys, "die 235.44 x 154.98 um, as at the floorplan")


# Macros and keep-outs

def test_turned_macro_fails(tmp_path, capsys):
    arguments = make_stage(tmp_path)
    path = Path(arguments[0]) / "dwb.def"
    path.write_text(path.read_text().replace("u_acc2 fakeregfile_128x64 + FIXED ( 40000 90000 ) N",
                                             "u_acc2 fakeregfile_128x64 + FIXED ( 40000 90000 ) E"))
    assert_fails(arguments, capsys, "macros in N or FN inside the core above the south band: 1 not")


def test_row_under_a_macro_fails(tmp_path, capsys):
    row = "ROW ROW_macro asap7sc7p5t 1080 50000 N DO 4240 BY 1 STEP 54 0 ;"
    assert_fails(make_stage(tmp_path, extra_top=[row]), capsys, "rows inside a macro halo")


# Pins

def test_pin_on_the_wrong_edge_fails(tmp_path, capsys):
    pins = good_pins()
    pins["s_axis_tdata[7]"] = ("M5", 150000, 42)
    assert_fails(make_stage(tmp_path, pins=pins), capsys, "west pins 258", "s_axis_tdata[7] on the south edge")


def test_pin_on_the_wrong_layer_fails(tmp_path, capsys):
    pins = good_pins()
    pins["m_axis_tuser"] = ("M7", DIE[2] - 42, 90000)
    assert_fails(make_stage(tmp_path, pins=pins), capsys, "m_axis_tuser on the east edge (0.04 um in) on M7")


def test_north_pin_fails(tmp_path, capsys):
    pins = good_pins()
    pins["irq"] = ("M5", 100000, DIE[3] - 42)
    assert_fails(make_stage(tmp_path, pins=pins), capsys, "north pins 1", "south pins 119")


def test_missing_pin_fails(tmp_path, capsys):
    pins = good_pins()
    del pins["scan_out[15]"]
    assert_fails(make_stage(tmp_path, pins=pins), capsys, "south pins 119")


def test_supply_pin_off_m9_fails(tmp_path, capsys):
    pins = good_pins()
    pins["VSS"] = ("M8", 219220, 77490)
    assert_fails(make_stage(tmp_path, pins=pins), capsys, "VSS pins on M9 only")


# M7 reservation

def test_missing_band_fails(tmp_path, capsys):
    bands = good_bands()
    del bands[5]
    assert_fails(make_stage(tmp_path, bands=bands), capsys, "M7 reservation: 1131 of 3611 tracks in 18")


def test_narrow_band_fails(tmp_path, capsys):
    bands = good_bands()
    x0, y0, x1, y1 = bands[3]
    bands[3] = (x0, y0, x1 - 64, y1)
    assert_fails(make_stage(tmp_path, bands=bands), capsys, "1194 of 3611 tracks")


def test_band_over_part_of_a_track_fails(tmp_path, capsys):
    bands = good_bands()
    x0, y0, x1, y1 = bands[3]
    bands[3] = (x0 - 40, y0, x1, y1)
    assert_fails(make_stage(tmp_path, bands=bands), capsys, "1196 of 3611 tracks")


def test_uneven_bands_fail(tmp_path, capsys):
    bands = good_bands()
    x0, y0, x1, y1 = bands[4]
    bands[4] = (x0 + 640, y0, x1 + 640, y1)
    assert_fails(make_stage(tmp_path, bands=bands), capsys, "M7 reservation: 1195 of 3611 tracks", "differs")


def test_band_short_of_the_die_height_fails(tmp_path, capsys):
    bands = good_bands()
    x0, y0, x1, y1 = bands[2]
    bands[2] = (x0, y0, x1, 120000)
    assert_fails(make_stage(tmp_path, bands=bands), capsys, "1 blockages short of the die height")


def test_settings_with_signals_on_m8_fail(tmp_path, capsys):
    arguments = make_stage(tmp_path)
    settings = Path(arguments[2])
    settings.write_text(settings.read_text().replace("M2-M7", "M2-M8"))
    assert_fails(arguments, capsys, "signal routing top layer in the flow settings M8")


# Routed wires

def net(routing):
    return f"    - bad ( lump9 A ) ( lump8 Y ) + USE SIGNAL\n      + ROUTED {routing} ;"


def test_wire_on_a_reserved_track_fails(tmp_path, capsys):
    # Track 112 is the first of the first band
    nets = GOOD_NETS + [net("M7 ( 7184 20000 ) ( * 40000 )")]
    assert_fails(make_stage(tmp_path, nets=nets), capsys, "signal shapes on reserved M7 tracks 1", "bad at x 7.184")


def test_wire_on_the_last_reserved_track_fails(tmp_path, capsys):
    nets = GOOD_NETS + [net("M2 ( 100 100 ) ( 200 * )\n      NEW M7 ( 11216 20000 ) ( * 40000 )")]
    assert_fails(make_stage(tmp_path, nets=nets), capsys, "signal shapes on reserved M7 tracks 1")


def test_wires_beside_the_band_pass(tmp_path, capsys):
    # Tracks 111 and 176 are the neighbours of the first band
    nets = GOOD_NETS + [net("M7 ( 7120 20000 ) ( * 40000 )\n      NEW M7 ( 11280 20000 ) ( * 40000 )")]
    code, output = run(make_stage(tmp_path, nets=nets), capsys)
    assert code == 0, output


def test_via_landing_on_a_reserved_track_fails(tmp_path, capsys):
    nets = GOOD_NETS + [net("M6 ( 20000 20000 ) ( 19472 * )\n      NEW M6 ( 19472 20000 ) VIA67")]
    assert_fails(make_stage(tmp_path, nets=nets), capsys, "signal shapes on reserved M7 tracks 1")


def test_turned_via_reaching_into_a_band_fails(tmp_path, capsys):
    # At x = 7148 the M7 pad of a plain VIA67 ends 4 nm short of the band, turned it reaches 7 nm in
    nets = GOOD_NETS + [net("M6 ( 7000 20000 ) ( 7148 * )\n      NEW M6 ( 7148 20000 ) VIA67")]
    code, output = run(make_stage(tmp_path, nets=nets), capsys)
    assert code == 0, output
    nets = GOOD_NETS + [net("M6 ( 7000 20000 ) ( 7148 * )\n      NEW M6 ( 7148 20000 ) VIA67 E")]
    assert_fails(make_stage(tmp_path, nets=nets), capsys, "signal shapes on reserved M7 tracks 1")


def test_jog_across_a_band_fails(tmp_path, capsys):
    nets = GOOD_NETS + [net("M7 ( 6992 30000 ) ( 7120 * )")]
    code, output = run(make_stage(tmp_path, nets=nets), capsys)
    assert code == 0, output
    nets = GOOD_NETS + [net("M7 ( 7120 30000 ) ( 7184 * )")]
    assert_fails(make_stage(tmp_path, nets=nets), capsys, "signal shapes on reserved M7 tracks 1")


def test_patch_in_a_band_fails(tmp_path, capsys):
    nets = GOOD_NETS + [net("M7 ( 7120 30000 ) RECT ( -16 -40 64 40 )")]
    assert_fails(make_stage(tmp_path, nets=nets), capsys, "signal shapes on reserved M7 tracks 1")


def test_def_via_in_a_band_fails(tmp_path, capsys):
    via = ["VIAS 1 ;", "    - via6_7_wide + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46 "
                       " + ENCLOSURE 11 11 22 11  + ROWCOL 1 2  ;", "END VIAS"]
    nets = GOOD_NETS + [net("M6 ( 7100 20000 ) via6_7_wide")]
    assert_fails(make_stage(tmp_path, nets=nets, extra_top=via), capsys, "signal shapes on reserved M7 tracks 1")


def test_supply_wire_in_nets_is_not_a_signal(tmp_path, capsys):
    nets = GOOD_NETS + ["    - VDD ( lump9 VDD ) + USE POWER\n      + ROUTED M8 ( 100 100 ) ( 9000 * ) ;"]
    code, output = run(make_stage(tmp_path, nets=nets), capsys)
    assert code == 0, output


def test_unrouted_stage_fails(tmp_path, capsys):
    nets = ["    - net_c ( lump5 A ) + USE SIGNAL ;"]
    assert_fails(make_stage(tmp_path, nets=nets), capsys, "in 0 routed nets")


def test_unknown_via_fails(tmp_path, capsys):
    nets = GOOD_NETS + [net("M6 ( 656 1000 ) VIA67_ODD")]
    assert_fails(make_stage(tmp_path, nets=nets), capsys, "signal vias of unknown shape 1")


def test_unparsed_routing_fails(tmp_path, capsys):
    nets = GOOD_NETS + [net("M7 ( 656 1000 ) ( * 3000 ) + MYSTERY 3")]
    assert_fails(make_stage(tmp_path, nets=nets), capsys, "layout: ", "unparsed key MYSTERY")


def test_nets_cut_short_fail(tmp_path, capsys):
    arguments = make_stage(tmp_path)
    path = Path(arguments[0]) / "dwb.def"
    text = path.read_text()
    path.write_text(text[:text.index("NEW M6 ( 656 20000 ) VIA67")])
    assert_fails(arguments, capsys, "layout: ", "NETS has no END")


def test_def_without_its_end_fails(tmp_path, capsys):
    arguments = make_stage(tmp_path)
    path = Path(arguments[0]) / "dwb.def"
    path.write_text(path.read_text().replace("END DESIGN", ""))
    assert_fails(arguments, capsys, "ends before END DESIGN")


def test_two_components_on_one_line_are_read(tmp_path, capsys):
    arguments = make_stage(tmp_path)
    path = Path(arguments[0]) / "dwb.def"
    text = path.read_text().replace("PLACED ( 1080 1080 ) N ;\n    - lump1 ", "PLACED ( 1080 1080 ) N ; - lump1 ")
    path.write_text(text.replace("- lump2 LUMPx1_ASAP7_75t_R", "- lump2 INVx1_ASAP7_75t_SL"))
    code, output = run(arguments, capsys)
    assert code == 0, output
    assert "101 of 1,305 standard-cell instances" in output


def test_unparsed_top_level_line_fails(tmp_path, capsys):
    assert_fails(make_stage(tmp_path, extra_top=["SOMETHING odd ;"]), capsys, "unparsed line 'SOMETHING odd ;'")


def test_missing_def_fails(tmp_path, capsys):
    arguments = make_stage(tmp_path)
    os.remove(Path(arguments[0]) / "dwb.def")
    assert_fails(arguments, capsys, "layout: missing file")


def test_missing_netlist_fails(tmp_path, capsys):
    arguments = make_stage(tmp_path)
    os.remove(tmp_path / "build" / "synth" / "dwb.v")
    assert_fails(arguments, capsys, "synthesized netlist: missing file")


def test_netlist_with_an_unknown_cell_fails(tmp_path, capsys):
    arguments = make_stage(tmp_path)
    path = tmp_path / "build" / "synth" / "dwb.v"
    path.write_text(path.read_text().replace("LUMPx1_ASAP7_75t_R lump4 ", "ODDx1_ASAP7_75t_R lump4 "))
    assert_fails(arguments, capsys, "unknown cell or statement 'ODDx1_ASAP7_75t_R'")


def test_unknown_stage_fails(tmp_path, capsys):
    arguments = make_stage(tmp_path, "sandbox")
    assert_fails(arguments, capsys, "stage 'sandbox' unknown")
    code, output = run(arguments + ["--stage", "eco"], capsys)
    assert code == 0, output


# Clock trees

def changed_clocks(clock, group, **values):
    lines = {name: [list(entry) for entry in entries] for name, entries in CLOCK_LINES.items()}
    for entry in lines[clock]:
        if entry[0] == group:
            entry[1:] = [values.get("pins", entry[1]), values.get("low", entry[2]), values.get("high", entry[3]),
                         values.get("farthest", entry[4])]
    return clocks_text(lines)


def test_late_macros_inside_the_window_pass(tmp_path, capsys):
    clocks = changed_clocks("core_clk", "macros", high=360.0, farthest=52.7)
    code, output = run(make_stage(tmp_path, clocks=clocks), capsys)
    assert code == 0, output
    assert "INFO core_clk macros at SS: 52.7 ps from the mean" in output
    assert "PASS core_clk macros at SS: clock pins -6.9 to +52.7 ps" in output


def test_macro_past_the_window_fails(tmp_path, capsys):
    clocks = changed_clocks("core_clk", "macros", high=372.0, farthest=64.7)
    assert_fails(make_stage(tmp_path, clocks=clocks), capsys,
                 "core_clk macros at SS: clock pins -6.9 to +64.7 ps after the registers' mean (window -20 to +60 ps)",
                 "outside: u_macro17/clk +60.7, u_macro18/clk +64.7")


def test_early_macro_fails(tmp_path, capsys):
    clocks = changed_clocks("core_clk", "macros", low=285.0, farthest=22.8)
    lines = assert_fails(make_stage(tmp_path, clocks=clocks), capsys, "outside: u_macro0/clk -22.3")
    assert len(lines) == 2


def test_missing_macro_pin_line_fails(tmp_path, capsys):
    text = clocks_text()
    line = next(line for line in text.splitlines() if "u_macro7/clk" in line)
    clocks = text.replace(line + "\n", "", 1)
    assert_fails(make_stage(tmp_path, clocks=clocks), capsys, "lists 18 macro clock pins of core_clk")


def test_port_register_skew_fails(tmp_path, capsys):
    clocks = changed_clocks("core_clk", "west input registers", farthest=20.4)
    lines = assert_fails(make_stage(tmp_path, clocks=clocks), capsys,
                         "core_clk west input registers at SS: skew 20.4 ps from the mean (at most 20 ps)")
    assert len(lines) == 2


def test_late_output_registers_fail(tmp_path, capsys):
    clocks = changed_clocks("core_clk", "west output registers", low=480.0, high=480.0)
    assert_fails(make_stage(tmp_path, clocks=clocks), capsys,
                 "west output registers at SS: insertion delay 480.0 ps (less than the 472 ps")


def test_apb_skew_within_its_own_period_passes(tmp_path, capsys):
    clocks = changed_clocks("apb_clk", "APB input registers", farthest=120.0)
    code, output = run(make_stage(tmp_path, clocks=clocks), capsys)
    assert code == 0, output


def test_truncated_clock_report_fails(tmp_path, capsys):
    text = clocks_text()
    clocks = text[:text.index("corner ff") + 200]
    assert_fails(make_stage(tmp_path, clocks=clocks), capsys, "clock trees: ")


def test_clock_report_without_ff_fails(tmp_path, capsys):
    assert_fails(make_stage(tmp_path, clocks=clocks_text(corners=("ss",))), capsys, "has no corner ff")


def test_group_without_pins_fails(tmp_path, capsys):
    line = ("  %-8s %-24s %6d pins  min %6.1f  max %6.1f  farthest from the mean %5.1f"
            % ("core_clk", "macros", 19, 300.4, 330.1, 22.8))
    clocks = clocks_text().replace(line, "  %-8s %-24s none" % ("core_clk", "macros"), 1)
    assert clocks != clocks_text()
    assert_fails(make_stage(tmp_path, clocks=clocks), capsys, "core_clk macros at SS: no clock pin with a latency")


def test_unparsed_clock_line_fails(tmp_path, capsys):
    clocks = clocks_text().replace("farthest from the mean   7.1", "farthest from the mean   n/a", 1)
    assert_fails(make_stage(tmp_path, clocks=clocks), capsys, "unparsed line")


def test_missing_clock_report_fails(tmp_path, capsys):
    arguments = make_stage(tmp_path)
    os.remove(Path(arguments[0]) / "reports" / "clocks.rpt")
    assert_fails(arguments, capsys, "clock trees: missing file")


# Accumulator forwarding loop

def test_negative_loop_slack_at_ss_fails(tmp_path, capsys):
    loops = {"ss": loop_text("ss", [12.0, -3.5, 40.0, 8.0])}
    lines = assert_fails(make_stage(tmp_path, loops=loops), capsys,
                         "forwarding loop at SS: setup slack -3.5 ps, worst in bank 1")
    assert len(lines) == 1


def test_negative_loop_slack_at_ff_fails(tmp_path, capsys):
    loops = {"ff": loop_text("ff", [-0.4, 300.0, 300.0, 300.0])}
    assert_fails(make_stage(tmp_path, loops=loops), capsys, "forwarding loop at FF: setup slack -0.4 ps")


def test_negative_loop_hold_fails(tmp_path, capsys):
    loops = {"ff": loop_text("ff", LOOP_SLACKS["ff"][0], [30.0, 31.0, -2.4, 29.0])}
    lines = assert_fails(make_stage(tmp_path, loops=loops), capsys,
                         "forwarding loop at FF: hold slack -2.4 ps, worst in bank 2 of 4 (at least 0 ps; "
                         "banks 30.0, 31.0, -2.4, 29.0)")
    assert len(lines) == 1


def test_loop_report_without_the_hold_path_fails(tmp_path, capsys):
    loops = {"ss": loop_text("ss", LOOP_SLACKS["ss"][0], paths=("max",))}
    assert_fails(make_stage(tmp_path, loops=loops), capsys, "the worst hold path's report is missing")


def test_loop_report_without_a_bank_s_hold_ends_fails(tmp_path, capsys):
    text = loop_text("ff", LOOP_SLACKS["ff"][0])
    loops = {"ff": "\n".join(line for line in text.splitlines() if not line.startswith("bank 2 hold:"))}
    assert_fails(make_stage(tmp_path, loops=loops), capsys, "no path ends for bank 2 hold")


def test_loop_report_in_the_old_form_fails(tmp_path, capsys):
    text = loop_text("ss", LOOP_SLACKS["ss"][0]).replace(", hold slack 115.4 ps", "", 1)
    assert_fails(make_stage(tmp_path, loops={"ss": text}), capsys, "unparsed line 'bank 1: 45 S register bits, setup")


def test_missing_ff_loop_report_fails(tmp_path, capsys):
    loops = {"ff": None}
    assert_fails(make_stage(tmp_path, loops=loops), capsys, "forwarding loop at FF: missing file")


def test_loop_report_with_three_banks_fails(tmp_path, capsys):
    text = loop_text("ss", LOOP_SLACKS["ss"][0])
    loops = {"ss": "\n".join(line for line in text.splitlines() if not line.startswith("bank 2:"))}
    assert_fails(make_stage(tmp_path, loops=loops), capsys, "banks [0, 1, 3] instead of 0 to 3")


def test_loop_report_cut_before_the_path_fails(tmp_path, capsys):
    loops = {"ss": loop_text("ss", LOOP_SLACKS["ss"][0], paths=())}
    assert_fails(make_stage(tmp_path, loops=loops), capsys, "the worst setup path's report is missing")


def test_loop_report_of_the_wrong_corner_fails(tmp_path, capsys):
    loops = {"ff": loop_text("ss", LOOP_SLACKS["ff"][0], LOOP_SLACKS["ff"][1])}
    assert_fails(make_stage(tmp_path, loops=loops), capsys, "not at corner ff")


def test_loop_report_cut_inside_a_line_fails(tmp_path, capsys):
    text = loop_text("ss", LOOP_SLACKS["ss"][0])
    loops = {"ss": text[:text.index("bank 3:") + 20]}
    assert_fails(make_stage(tmp_path, loops=loops), capsys, "unparsed line 'bank 3: 45 S registe'")


def test_loop_report_disagreeing_with_its_path_fails(tmp_path, capsys):
    text = loop_text("ss", LOOP_SLACKS["ss"][0]).replace("50.9   slack (MET)", "20.0   slack (MET)")
    assert_fails(make_stage(tmp_path, loops={"ss": text}), capsys, "worst setup path slack 20.0 ps differs from bank 1's 50.9 ps")
