import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_pins.py"

WIDTH = 100000
BASE_TOP = 50000
REVISED_TOP = 48000
SOUTH_SHAPE = {"M5": (-12, -150, 12, 150), "M7": (-16, -150, 16, 150)}
NORTH_SHAPE = (-12, -150, 12, 150)
SIDE_SHAPE = (-150, -12, 150, 12)


# LAYOUT DESCRIPTION
# A pin is a list of ports, each a list of (layer, box) shapes and a placement.

def signal(layer, box, x, y, direction="INPUT", orient="N"):
    return {"direction": direction, "use": "SIGNAL", "ports": [[[(layer, box)], (x, y, orient)]]}


def make_pins(top):
    pins = {}
    south = ["rx_tdata[0]", "rx_tdata[1]", "mem0_rdata[0]", "mem0_wdata[0]", "mem0_wstrb[0]", "rpl_tdata[0]"]
    for index, name in enumerate(south):
        layer = ("M5", "M7")[index % 2]
        pins[name] = signal(layer, SOUTH_SHAPE[layer], 20000 + 128 * index, 150)
    north = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsel", "ahb_hwrite"]
    for index, name in enumerate(north):
        pins[name] = signal("M5", NORTH_SHAPE, 40000 + 480 * index, top - 150)
    pins["core_clk"] = signal("M4", SIDE_SHAPE, 150, 20000)
    pins["scan_in[0]"] = signal("M4", SIDE_SHAPE, 150, 30000)
    pins["irq"] = signal("M4", SIDE_SHAPE, WIDTH - 150, 25000, "OUTPUT")
    pins["err_memory"] = signal("M4", SIDE_SHAPE, WIDTH - 150, 25480, "OUTPUT")
    # A supply pin with one strap end on each of the north and south edges,
    # placed at its north end, as the power grid writes it.
    pins["VDD"] = {"direction": "INOUT", "use": "POWER", "special": True, "ports": [[
        [("M9", (-800, -20, 800, 20)), ("M9", (-800, -(top - 20), 800, -(top - 20) + 40))],
        (50000, top - 20, "N")]]}
    return pins


def def_text(top, pins, dbu=1000, declared=None, scale=1):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN rae_top ;", f"UNITS DISTANCE MICRONS {dbu} ;",
             f"DIEAREA ( 0 0 ) ( {WIDTH * scale} {top * scale} ) ;",
             f"PINS {len(pins) if declared is None else declared} ;"]
    for name, pin in pins.items():
        special = " + SPECIAL" if pin.get("special") else ""
        lines.append(f"    - {name} + NET {name}{special} + DIRECTION {pin['direction']} + USE {pin['use']}")
        for shapes, place in pin["ports"]:
            lines.append("      + PORT")
            for layer, box in shapes:
                x0, y0, x1, y1 = (v * scale for v in box)
                lines.append(f"        + LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} )")
            if place is not None:
                x, y, orient = place
                lines.append(f"        + FIXED ( {x * scale} {y * scale} ) {orient}")
        lines[-1] += " ;"
    lines += ["END PINS", "END DESIGN", ""]
    return "\n".join(lines)


def run_check(tmp_path, revised=None, base=None, revised_text=None, extra=()):
    base_file = tmp_path / "base.def"
    revised_file = tmp_path / "revised.def"
    base_file.write_text(def_text(BASE_TOP, base if base is not None else make_pins(BASE_TOP)))
    if revised_text is None:
        revised_text = def_text(REVISED_TOP, revised if revised is not None else make_pins(REVISED_TOP))
    revised_file.write_text(revised_text)
    command = [sys.executable, str(SCRIPT), "--base", str(base_file), "--revised", str(revised_file),
               "--limit", "0", *extra]
    return subprocess.run(command, capture_output=True, text=True)


def move(pin, dx=0, dy=0):
    shapes, (x, y, orient) = pin["ports"][0]
    pin["ports"][0] = [shapes, (x + dx, y + dy, orient)]


# GOOD LAYOUTS

def test_good_pair_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "pin check passed" in result.stdout
    assert re.search(r"PASS\s+south pins at base position\s+6 of 6 compared", result.stdout)
    assert re.search(r"PASS\s+north order\s+4 signal pins", result.stdout)
    assert re.search(r"PASS\s+pins on several edges\s+1 of 1", result.stdout)


# The box that each orientation must be given so that the pin covers x from
# -10 to 14 and y from 0 to 300 about its placement.
ORIENTED_BOXES = {
    "N": (-10, 0, 14, 300),
    "S": (-14, -300, 10, 0),
    "W": (0, -14, 300, 10),
    "E": (-300, -10, 0, 14),
    "FN": (-14, 0, 10, 300),
    "FS": (-10, -300, 14, 0),
    "FW": (0, -10, 300, 14),
    "FE": (-300, -14, 0, 10),
}


@pytest.mark.parametrize("orient", sorted(ORIENTED_BOXES))
def test_orientations_are_applied(tmp_path, orient):
    base = make_pins(BASE_TOP)
    base["rx_tdata[0]"] = signal("M5", ORIENTED_BOXES["N"], 20000, 0)
    revised = make_pins(REVISED_TOP)
    revised["rx_tdata[0]"] = signal("M5", ORIENTED_BOXES[orient], 20000, 0, orient=orient)
    result = run_check(tmp_path, revised, base)
    assert result.returncode == 0, result.stdout
    if orient != "N":
        revised["rx_tdata[0]"] = signal("M5", ORIENTED_BOXES["N"], 20000, 0, orient=orient)
        result = run_check(tmp_path, revised, base)
        assert result.returncode == 1
        assert "rx_tdata[0]: " in result.stdout


def test_other_units_and_orientation_pass(tmp_path):
    pins = make_pins(REVISED_TOP)
    pins["core_clk"] = signal("M4", (-12, -150, 12, 150), 150, 20000, orient="E")
    pins["rx_tdata[0]"] = signal("M5", (-12, -150, 12, 150), 20000, 150, orient="FS")
    text = def_text(REVISED_TOP, pins, dbu=2000, scale=2)
    text = text.replace("( -12 -150 ) ( 12 150 )", "( -24 -300 ) ( 24 300 )")
    result = run_check(tmp_path, revised_text=text)
    assert result.returncode == 0, result.stdout


# BAD REVISED LAYOUTS

def test_revised_height_above_96_percent_fails(tmp_path):
    top = BASE_TOP * 96 // 100 + 10
    result = run_check(tmp_path, revised_text=def_text(top, make_pins(top)))
    assert result.returncode != 0
    assert re.search(r"FAIL\s+outline", result.stdout)


def test_moved_south_pin_fails(tmp_path):
    pins = make_pins(REVISED_TOP)
    move(pins["mem0_rdata[0]"], dx=128)
    result = run_check(tmp_path, pins)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+south pins at base position\s+6 of 6 compared, 1 differ", result.stdout)
    assert re.search(r"mem0_rdata\[0\]: at M5 \(20.384, 0.150\)", result.stdout)


def test_changed_layer_fails(tmp_path):
    pins = make_pins(REVISED_TOP)
    pins["mem0_wdata[0]"] = signal("M5", SOUTH_SHAPE["M7"], 20384, 150, "OUTPUT")
    result = run_check(tmp_path, pins)
    assert result.returncode == 1
    assert "mem0_wdata[0]: layer M7 in the base, M5 in the revised" in result.stdout


def test_changed_shape_fails(tmp_path):
    pins = make_pins(REVISED_TOP)
    pins["irq"] = signal("M4", (-150, -16, 150, 16), WIDTH - 150, 25000, "OUTPUT")
    result = run_check(tmp_path, pins)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+east pins at base position", result.stdout)
    assert "irq: shape M4" in result.stdout


def test_missing_pin_fails(tmp_path):
    pins = make_pins(REVISED_TOP)
    del pins["rpl_tdata[0]"]
    result = run_check(tmp_path, pins)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+same pins .*1 missing", result.stdout)
    assert "rpl_tdata[0]: missing in the revised" in result.stdout
    assert re.search(r"FAIL\s+south pins at base position\s+5 of 6 compared", result.stdout)


def test_moved_west_pin_fails(tmp_path):
    pins = make_pins(REVISED_TOP)
    move(pins["scan_in[0]"], dy=-240)
    result = run_check(tmp_path, pins)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+west pins at base position\s+2 of 2 compared, 1 differ", result.stdout)
    assert "scan_in[0]: at M4 (0.150, 29.760)" in result.stdout


def test_north_pin_left_behind_fails(tmp_path):
    pins = make_pins(REVISED_TOP)
    move(pins["ahb_hsel"], dy=BASE_TOP - REVISED_TOP)
    result = run_check(tmp_path, pins)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+north pins moved with edge\s+4 of 4 compared, 1 differ", result.stdout)
    assert "ahb_hsel: at M5 (40.960, 49.850)" in result.stdout


def test_north_pins_out_of_order_fail(tmp_path):
    pins = make_pins(REVISED_TOP)
    move(pins["ahb_haddr[0]"], dx=480)
    move(pins["ahb_haddr[1]"], dx=-480)
    result = run_check(tmp_path, pins)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+north order", result.stdout)
    assert "first difference at position 0 from the west: ahb_haddr[0] in the base, ahb_haddr[1] in the revised" \
        in result.stdout
    assert re.search(r"FAIL\s+north pins moved with edge\s+4 of 4 compared, 2 differ", result.stdout)


def test_supply_south_end_moved_fails(tmp_path):
    pins = make_pins(REVISED_TOP)
    top = REVISED_TOP
    pins["VDD"]["ports"][0][0][1] = ("M9", (-800, -top, 800, -top + 40))
    result = run_check(tmp_path, pins)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+pins on several edges", result.stdout)
    assert "VDD: 1 of 2 shapes not where expected" in result.stdout


def test_supply_north_end_left_behind_fails(tmp_path):
    pins = make_pins(REVISED_TOP)
    top = REVISED_TOP
    pins["VDD"]["ports"][0][0][0] = ("M9", (-800, BASE_TOP - top - 20, 800, BASE_TOP - top + 20))
    result = run_check(tmp_path, pins)
    assert result.returncode == 1
    assert "VDD: 1 of 2 shapes not where expected, first M9 (50.000, 47.980)" in result.stdout


def test_pin_in_revised_northern_tenth_fails(tmp_path):
    base = make_pins(BASE_TOP)
    revised = make_pins(REVISED_TOP)
    move(base["err_memory"], dy=44000 - 25480)
    move(revised["err_memory"], dy=44000 - 25480)
    result = run_check(tmp_path, revised, base)
    assert result.returncode == 1
    assert re.search(r"PASS\s+northern tenth, base", result.stdout)
    assert re.search(r"FAIL\s+northern tenth, revised .*northern tenth from 43.200 um, 1 pins inside", result.stdout)
    assert "err_memory: east edge" in result.stdout
    assert re.search(r"PASS\s+east pins at base position", result.stdout)


def test_pin_in_base_northern_tenth_fails(tmp_path):
    base = make_pins(BASE_TOP)
    revised = make_pins(REVISED_TOP)
    move(base["core_clk"], dy=45500 - 20000)
    move(revised["core_clk"], dy=45500 - 20000)
    result = run_check(tmp_path, revised, base)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+northern tenth, base", result.stdout)
    assert re.search(r"FAIL\s+northern tenth, revised", result.stdout)


def test_unplaced_pin_fails(tmp_path):
    pins = make_pins(REVISED_TOP)
    pins["irq"]["ports"][0][1] = None
    result = run_check(tmp_path, pins)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+pins placed, revised\s+15 pins, 1 unplaced", result.stdout)
    assert "irq: no placed shape" in result.stdout


def test_base_against_itself_fails(tmp_path):
    result = run_check(tmp_path, revised_text=def_text(BASE_TOP, make_pins(BASE_TOP)))
    assert result.returncode == 1
    assert re.search(r"FAIL\s+outline", result.stdout)


def test_side_without_pins_fails(tmp_path):
    base = make_pins(BASE_TOP)
    revised = make_pins(REVISED_TOP)
    for pins in (base, revised):
        del pins["irq"], pins["err_memory"]
    result = run_check(tmp_path, revised, base)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+east pins at base position\s+0 of 0 compared", result.stdout)


# INPUTS THAT CANNOT BE READ

def test_die_not_a_rectangle_fails(tmp_path):
    text = def_text(REVISED_TOP, make_pins(REVISED_TOP))
    text = text.replace(f"DIEAREA ( 0 0 ) ( {WIDTH} {REVISED_TOP} ) ;",
                        f"DIEAREA ( 0 0 ) ( {WIDTH} 0 ) ( {WIDTH} {REVISED_TOP} ) ( 500 {REVISED_TOP} ) ( 0 400 ) ;")
    result = run_check(tmp_path, revised_text=text)
    assert result.returncode == 2
    assert "DIEAREA is not a rectangle" in result.stdout


def test_unknown_clause_fails(tmp_path):
    text = def_text(REVISED_TOP, make_pins(REVISED_TOP))
    text = text.replace("- irq + NET irq", "- irq + NET irq + NETEXPR \"power1 VDD\"")
    result = run_check(tmp_path, revised_text=text)
    assert result.returncode == 2
    assert re.search(r"cannot check: .*revised.def:\d+ \(pin irq\): clause '\+ NETEXPR'", result.stdout)


def test_stray_line_fails(tmp_path):
    text = def_text(REVISED_TOP, make_pins(REVISED_TOP))
    text = text.replace("    - core_clk", "    garbage line\n    - core_clk")
    result = run_check(tmp_path, revised_text=text)
    assert result.returncode == 2
    assert "cannot check" in result.stdout


def test_wrong_pin_count_fails(tmp_path):
    text = def_text(REVISED_TOP, make_pins(REVISED_TOP), declared=16)
    result = run_check(tmp_path, revised_text=text)
    assert result.returncode == 2
    assert "PINS declares 16 pins, 15 were read" in result.stdout


def test_cut_file_fails(tmp_path):
    text = def_text(REVISED_TOP, make_pins(REVISED_TOP))
    result = run_check(tmp_path, revised_text=text[: text.index("    - irq")])
    assert result.returncode == 2
    assert "no complete PINS section" in result.stdout


def test_missing_file_fails(tmp_path):
    (tmp_path / "base.def").write_text(def_text(BASE_TOP, make_pins(BASE_TOP)))
    command = [sys.executable, str(SCRIPT), "--base", str(tmp_path / "base.def"),
               "--revised", str(tmp_path / "absent.def")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 2
    assert "absent.def: no such file" in result.stdout
