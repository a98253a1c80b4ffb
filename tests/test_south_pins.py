import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "south_pins.py"

# The pins are written out of their west-to-east order on purpose.
PINS = """PINS 6 ;
    - mem0_wdata[0] + NET mem0_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -150 ) ( 16 150 )
        + FIXED ( 20128 150 ) N ;
    - rx_tlast + NET rx_tlast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 10000 150 ) N ;
    - mem0_rdata[0] + NET mem0_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 20000 150 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 15000 49850 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 20000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20 ) ( 800 20 )
        + LAYER M9 ( -800 -49980 ) ( 800 -49940 )
        + FIXED ( 12000 49980 ) N ;
END PINS
"""


def write_def(tmp_path, pins=PINS):
    path = tmp_path / "final.def"
    path.write_text("VERSION 5.8 ;\nDESIGN rae_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    "DIEAREA ( 0 0 ) ( 40000 50000 ) ;\n" + pins + "END DESIGN\n")
    return path


def run(tmp_path, def_file, *extra):
    command = [sys.executable, str(SCRIPT), "--def", str(def_file), "--csv", str(tmp_path / "south.csv"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_table_runs_west_to_east(tmp_path):
    result = run(tmp_path, write_def(tmp_path), "--rst", str(tmp_path / "south.rst"))
    assert result.returncode == 0, result.stdout
    with open(tmp_path / "south.csv", newline="") as stream:
        rows = list(csv.DictReader(stream))
    assert [row["name"] for row in rows] == ["rx_tlast", "mem0_rdata[0]", "mem0_wdata[0]"]
    assert [row["order"] for row in rows] == ["1", "2", "3"]
    assert rows[2] == {"order": "3", "name": "mem0_wdata[0]", "direction": "output", "layer": "M7",
                       "x_um": "20.128", "width_um": "0.032", "depth_um": "0.300",
                       "x_low_um": "20.112", "x_high_um": "20.144"}
    table = (tmp_path / "south.rst").read_text().splitlines()
    assert table[0] == "South edge pins"
    assert table[6].split() == ["1", "rx_tlast", "input", "M5", "10.000", "0.024", "0.300", "9.988", "10.012"]
    assert len(table) == 10


def test_unplaced_pin_fails(tmp_path):
    pins = PINS.replace("        + FIXED ( 20000 150 ) N ;", "        ;")
    result = run(tmp_path, write_def(tmp_path, pins))
    assert result.returncode == 2
    assert "1 signal pins are not placed, first mem0_rdata[0]" in result.stdout
    assert not (tmp_path / "south.csv").exists()


def test_no_south_pin_fails(tmp_path):
    pins = PINS.replace("( 10000 150 )", "( 10000 49850 )").replace("( 20000 150 )", "( 20000 49850 )")
    pins = pins.replace("( 20128 150 )", "( 20128 49850 )")
    result = run(tmp_path, write_def(tmp_path, pins))
    assert result.returncode == 2
    assert "no signal pin on the south edge" in result.stdout


def test_unread_line_fails(tmp_path):
    pins = PINS.replace("        + LAYER M7 ( -16 -150 ) ( 16 150 )",
                        "        + LAYER M7 ( -16 -150 ) ( 16 150 )\n        + VIA VIA45 ( 0 0 )")
    result = run(tmp_path, write_def(tmp_path, pins))
    assert result.returncode == 2
    assert "clause '+ VIA' is not read" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path, tmp_path / "absent.def")
    assert result.returncode == 2
    assert "no such file" in result.stdout
