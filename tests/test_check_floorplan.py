import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run_check(def_file, flow_file=ROOT / "flow" / "top" / "floorplan.tcl", *extra):
    command = [sys.executable, str(SCRIPT), "--def", str(def_file),
               "--lef", str(CASES / "floorplan_cells.lef"), "--level", "top",
               "--flow", str(flow_file), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_floorplan_passes():
    result = run_check(CASES / "floorplan_good.def")
    assert result.returncode == 0, result.stdout
    assert "floorplan check passed" in result.stdout


def test_pin_on_wrong_edge_fails():
    result = run_check(CASES / "floorplan_bad_pin.def")
    assert result.returncode == 1
    assert re.search(r"FAIL\s+pins east .*ahb_hsel", result.stdout)


def test_swapped_south_pins_fail(tmp_path):
    text = (CASES / "floorplan_good.def").read_text()
    first = re.search(r"- mem2_rdata\[0\] .*?FIXED \( (\d+) ", text, re.S).group(1)
    second = re.search(r"- mem2_wdata\[0\] .*?FIXED \( (\d+) ", text, re.S).group(1)
    text = text.replace(f"FIXED ( {first} ", "FIXED ( SWAP ").replace(f"FIXED ( {second} ", f"FIXED ( {first} ")
    text = text.replace("FIXED ( SWAP ", f"FIXED ( {second} ")
    bad = tmp_path / "swapped.def"
    bad.write_text(text)
    result = run_check(bad)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+south order", result.stdout)


def test_side_pin_above_limit_fails(tmp_path):
    text = (CASES / "floorplan_good.def").read_text()
    text = re.sub(r"(- irq \+ NET irq .*?FIXED \( \d+ )\d+", r"\g<1>58000", text, flags=re.S)
    bad = tmp_path / "high_flag.def"
    bad.write_text(text)
    result = run_check(bad)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+side pins below limit", result.stdout)


def test_routing_above_m7_fails(tmp_path):
    flow = tmp_path / "route.tcl"
    flow.write_text("set_routing_layers -signal M2-M8\n")
    result = run_check(CASES / "floorplan_good.def", flow)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+routing layers in flow", result.stdout)


def test_unreadable_def_fails(tmp_path):
    text = (CASES / "floorplan_good.def").read_text()
    bad = tmp_path / "cut.def"
    bad.write_text(text[: text.index("NETS")])
    result = run_check(bad)
    assert result.returncode == 2
    assert "cannot check" in result.stdout


def test_slice_chain_cut_fails(tmp_path):
    text = (CASES / "floorplan_good.def").read_text()
    text = text.replace("( u_slice1 scan_in[0] )", "( u_slice1 scan_in[1] )", 1)
    bad = tmp_path / "open_chain.def"
    bad.write_text(text)
    result = run_check(bad)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+slice chains .*scan_in\[40\]", result.stdout)


def test_top_chain_on_slice_port_fails(tmp_path):
    text = (CASES / "floorplan_good.def").read_text()
    text = text.replace("( PIN scan_out[262] )", "( PIN scan_out[62] )", 1)
    text = text.replace("- scan_out[62] ( PIN scan_out[62] )", "- scan_out[62] ( PIN scan_out[262] )", 1)
    bad = tmp_path / "crossed_chain.def"
    bad.write_text(text)
    result = run_check(bad)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+scan chains .*chain 262 ends at scan_out\[62\]", result.stdout)


def test_fabric_chain_on_core_clock_fails(tmp_path):
    text = (CASES / "floorplan_good.def").read_text()
    text = text.replace(" ( u_top_chain_263_a CLK ) ( u_top_chain_263_b CLK )", "", 1)
    text = text.replace("( PIN core_clk )", "( PIN core_clk ) ( u_top_chain_263_a CLK ) ( u_top_chain_263_b CLK )", 1)
    bad = tmp_path / "fabric_on_core.def"
    bad.write_text(text)
    result = run_check(bad)
    assert result.returncode == 1
    assert re.search(r"FAIL\s+scan domains .*263", result.stdout)
