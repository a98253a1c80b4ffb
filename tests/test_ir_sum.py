import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_sum.py"
SOURCES = """# Bump feed points
[power]
sources.VDD = [["M9", 24.2, 17.8], ["M9", 24.2, 20.2], ["M9", 74.2, 17.8]]
sources.VSS = [["M9", 49.8, 42.8], ["M9", 49.8, 45.2]]
"""


def write_level(folder, level, vdd_volts, vss_volts, power_w=0.1, lumped_volts=0.02):
    folder.mkdir(parents=True, exist_ok=True)
    feed = "VDD_feed_points 3\nVSS_feed_points 2\n" if level == "top" else "VDD_feed_points 0\nVSS_feed_points 0\n"
    (folder / "summary.txt").write_text(
        f"level {level}\nsupply_v 0.7\nactivity 0.1\nmacros 18\nunannotated_nets 0\ncell_power_w {power_w}\n"
        f"macro_power_w 0.0\nslice_power_w 0.0\ntotal_power_w {power_w}\n"
        f"VDD_cell_drop_v {vdd_volts}\nVDD_cell_worst u_buf@1.0,2.0\n"
        f"VDD_block_node_drop_v {lumped_volts}\nVDD_block_node_worst u_ram\n"
        f"VSS_cell_drop_v {vss_volts}\nVSS_cell_worst u_buf@1.0,2.0\n{feed}complete 1\n")
    metrics = {
        "design_powergrid__drop__worst__net:VDD__corner:default": max(vdd_volts, lumped_volts),
        "design_powergrid__drop__worst__net:VSS__corner:default": vss_volts,
    }
    (folder / "metrics.json").write_text(json.dumps(metrics))


def run_sum(tmp_path):
    command = [sys.executable, str(SCRIPT), "sum", "--slice", str(tmp_path / "slice"), "--top", str(tmp_path / "top"),
               "--summary", str(tmp_path / "summary.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def run_points(tmp_path, text):
    sources = tmp_path / "power_sources.toml"
    sources.write_text(text)
    command = [sys.executable, str(SCRIPT), "points", "--sources", str(sources), "--out", str(tmp_path / "points.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def test_drops_within_the_limit_pass(tmp_path):
    write_level(tmp_path / "slice", "slice", 0.0063, 0.0065)
    write_level(tmp_path / "top", "top", 0.0098, 0.0084)
    result = run_sum(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "PASS  VDD slice and top together 2.300%" in result.stdout
    assert "PASS  VSS slice and top together 2.129%" in result.stdout


def test_sum_over_three_percent_fails(tmp_path):
    write_level(tmp_path / "slice", "slice", 0.0063, 0.0065)
    write_level(tmp_path / "top", "top", 0.0161, 0.0084)
    result = run_sum(tmp_path)
    assert result.returncode == 1
    assert "FAIL  VDD slice and top together 3.200%" in result.stdout
    assert "over the 2% share of the top" in result.stdout


def test_share_alone_does_not_fail(tmp_path):
    write_level(tmp_path / "slice", "slice", 0.0084, 0.0014)
    write_level(tmp_path / "top", "top", 0.0070, 0.0070)
    result = run_sum(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "over the 1% share of the slice" in result.stdout


def test_missing_level_fails(tmp_path):
    write_level(tmp_path / "slice", "slice", 0.001, 0.001)
    result = run_sum(tmp_path)
    assert result.returncode == 1
    assert "cannot add the drops" in result.stdout


def test_levels_swapped_fail(tmp_path):
    write_level(tmp_path / "slice", "top", 0.001, 0.001)
    write_level(tmp_path / "top", "top", 0.001, 0.001)
    result = run_sum(tmp_path)
    assert result.returncode == 1
    assert "is the analysis of the top, not of the slice" in result.stdout


def test_top_without_bumps_fails(tmp_path):
    write_level(tmp_path / "slice", "slice", 0.001, 0.001)
    write_level(tmp_path / "top", "top", 0.001, 0.001)
    summary = tmp_path / "top" / "summary.txt"
    summary.write_text(summary.read_text().replace("VSS_feed_points 2", "VSS_feed_points 0"))
    result = run_sum(tmp_path)
    assert result.returncode == 1
    assert "the top was not fed at the bumps on VSS" in result.stdout


def test_unfinished_analysis_fails(tmp_path):
    write_level(tmp_path / "slice", "slice", 0.001, 0.001)
    write_level(tmp_path / "top", "top", 0.001, 0.001)
    summary = tmp_path / "slice" / "summary.txt"
    summary.write_text(summary.read_text().replace("complete 1\n", ""))
    result = run_sum(tmp_path)
    assert result.returncode == 1
    assert "lacks complete" in result.stdout


def test_lumped_macro_node_is_reported_apart(tmp_path):
    write_level(tmp_path / "slice", "slice", 0.0063, 0.0065)
    write_level(tmp_path / "top", "top", 0.0098, 0.0084, lumped_volts=0.07)
    result = run_sum(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "VDD worst drop at the lumped node of a macro or slice 10.000%, at any node 10.000%" in result.stdout


def test_nets_without_parasitics_fail(tmp_path):
    write_level(tmp_path / "slice", "slice", 0.001, 0.001)
    write_level(tmp_path / "top", "top", 0.001, 0.001)
    summary = tmp_path / "top" / "summary.txt"
    summary.write_text(summary.read_text().replace("unannotated_nets 0", "unannotated_nets 1028"))
    result = run_sum(tmp_path)
    assert result.returncode == 1
    assert "1028 routed nets were analysed without their parasitics" in result.stdout


def test_summary_without_parasitics_check_fails(tmp_path):
    write_level(tmp_path / "slice", "slice", 0.001, 0.001)
    write_level(tmp_path / "top", "top", 0.001, 0.001)
    summary = tmp_path / "slice" / "summary.txt"
    summary.write_text(summary.read_text().replace("unannotated_nets 0\n", ""))
    result = run_sum(tmp_path)
    assert result.returncode == 1
    assert "lacks unannotated_nets" in result.stdout


def test_missing_cell_drop_fails(tmp_path):
    write_level(tmp_path / "slice", "slice", 0.001, 0.001)
    write_level(tmp_path / "top", "top", 0.001, 0.001)
    summary = tmp_path / "top" / "summary.txt"
    summary.write_text(summary.read_text().replace("VSS_cell_drop_v", "VSS_other"))
    result = run_sum(tmp_path)
    assert result.returncode == 1
    assert "lacks VSS_cell_drop_v" in result.stdout


def test_missing_rail_fails(tmp_path):
    write_level(tmp_path / "slice", "slice", 0.001, 0.001)
    write_level(tmp_path / "top", "top", 0.001, 0.001)
    metrics = tmp_path / "top" / "metrics.json"
    metrics.write_text(json.dumps({"design_powergrid__drop__worst__net:VDD__corner:default": 0.001}))
    result = run_sum(tmp_path)
    assert result.returncode == 1
    assert "no worst drop of VSS" in result.stdout


def test_feed_points_are_listed(tmp_path):
    result = run_points(tmp_path, SOURCES)
    assert result.returncode == 0, result.stderr
    assert "VDD 3 feed points, VSS 2 feed points" in result.stdout
    assert (tmp_path / "points.txt").read_text().splitlines() == [
        "VDD M9 24.2000 17.8000", "VDD M9 74.2000 17.8000", "VDD M9 24.2000 20.2000",
        "VSS M9 49.8000 42.8000", "VSS M9 49.8000 45.2000"]


def test_feed_points_outside_the_power_table_fail(tmp_path):
    result = run_points(tmp_path, SOURCES.replace("[power]\n", ""))
    assert result.returncode == 1
    assert "no [power] table with sources" in result.stderr


def test_rail_without_feed_points_fails(tmp_path):
    result = run_points(tmp_path, SOURCES.replace('sources.VSS = [["M9", 49.8, 42.8], ["M9", 49.8, 45.2]]', "sources.VSS = []"))
    assert result.returncode == 1
    assert "no feed points for VSS" in result.stderr


def test_malformed_feed_point_fails(tmp_path):
    result = run_points(tmp_path, SOURCES.replace('["M9", 74.2, 17.8]', '["M9", 74.2]'))
    assert result.returncode == 1
    assert "is not [layer, x, y]" in result.stderr


def test_unknown_rail_fails(tmp_path):
    result = run_points(tmp_path, SOURCES + 'sources.VDDA = [["M9", 1.0, 1.0]]\n')
    assert result.returncode == 1
    assert "VDDA, which no analysis reads" in result.stderr


def test_repeated_feed_point_fails(tmp_path):
    result = run_points(tmp_path, SOURCES.replace('["M9", 74.2, 17.8]', '["M9", 24.2, 20.2]'))
    assert result.returncode == 1
    assert "twice" in result.stderr


def test_unreadable_toml_fails(tmp_path):
    result = run_points(tmp_path, SOURCES.replace("]]\nsources.VSS", "]\nsources.VSS"))
    assert result.returncode == 1
    assert "feed points:" in result.stderr
