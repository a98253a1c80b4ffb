import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "timing_summary.py"
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
GROUPS = ["top ports", "top at slice ports"] + [f"u_slice{k}" for k in range(6)] + ["all port registers"]
UNREAD = "Warning: There are 2 unconstrained endpoints.\n  ahb_htrans[0]\n  ahb_hwdata[31]\n"


def write_sessions(base, setup=25.0, hold=4.0, crossing_setup=120.0, drop=None, check_setup=UNREAD,
                   groups=GROUPS, register_hold=6.0):
    for mode, corner in SESSIONS:
        folder = base / f"{mode}_{corner}"
        folder.mkdir(parents=True)
        figures = {"mode": mode, "corner": corner, "boundary_pins": 6330}
        for check, worst, crossing, register in (("setup", setup, crossing_setup, 40.0),
                                                 ("hold", hold, 9.0, register_hold)):
            figures.update({
                f"{check}_wns_ps": f"{min(worst, 0.0):.2f}", f"{check}_worst_ps": f"{worst:.2f}",
                f"{check}_tns_ps": f"{min(worst, 0.0):.2f}", f"{check}_crossing_endpoints": 4000,
                f"{check}_crossing_worst_ps": f"{crossing:.2f}",
                f"{check}_crossing_tns_ps": f"{min(crossing, 0.0):.2f}",
                f"{check}_crossing_failing": int(crossing < 0),
                f"{check}_register_worst_ps": f"{register:.2f}",
                f"{check}_register_tns_ps": f"{min(register, 0.0):.2f}",
                f"{check}_register_failing": int(register < 0),
            })
        figures["complete"] = 1
        if drop:
            figures.pop(drop)
        (folder / "summary.txt").write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
        (folder / "check_setup.rpt").write_text(check_setup)
        (folder / "unread_inputs.txt").write_text("ahb_htrans[0]\nahb_hwdata[31]\n")
        if mode == "func":
            rows = "".join(f"func,{corner},core_clk,{group},1500,301.0,310.0,322.5,21.5,12.5\n" for group in groups)
            (folder / "clocks.csv").write_text(
                "mode,corner,clock,group,registers,min_ps,mean_ps,max_ps,skew_ps,off_mean_ps\n" + rows
                + f"func,{corner},fabric_clk,top ports,62,479.3,490.1,517.6,38.2,27.5\n")


def run_summary(base, *extra):
    command = [sys.executable, str(SCRIPT), "--dir", str(base), "--summary", str(base / "summary.txt"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_positive_slack_passes(tmp_path):
    write_sessions(tmp_path)
    result = run_summary(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "flat timing: no negative slack and no constraint gap" in result.stdout
    assert "core_clk   u_slice5" in result.stdout
    assert "NOTE  func slow 2 input ports drive nothing and start no path: ahb_htrans[0] ahb_hwdata[31]" in result.stdout


def test_negative_setup_fails(tmp_path):
    write_sessions(tmp_path, setup=-12.5)
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "flat timing: 4 failed" in result.stdout


def test_negative_register_slack_fails(tmp_path):
    write_sessions(tmp_path, register_hold=-2.5)
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "FAIL" in (tmp_path / "summary.txt").read_text()


def test_missing_register_figure_fails(tmp_path):
    write_sessions(tmp_path, drop="hold_register_worst_ps")
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "lacks hold_register_worst_ps" in (tmp_path / "summary.txt").read_text()


def test_negative_crossing_slack_fails(tmp_path):
    write_sessions(tmp_path, crossing_setup=-3.0)
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "-3.00" in result.stdout


def test_nothing_timed_fails(tmp_path):
    write_sessions(tmp_path, setup=1e30)
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "no path was timed" in result.stdout


def test_unfinished_session_fails(tmp_path):
    write_sessions(tmp_path, drop="complete")
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "lacks complete" in result.stdout


def test_missing_session_fails(tmp_path):
    write_sessions(tmp_path)
    (tmp_path / "shift_fast" / "summary.txt").unlink()
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "shift_fast" in result.stdout and "missing" in result.stdout


def test_unreadable_line_fails(tmp_path):
    write_sessions(tmp_path)
    path = tmp_path / "func_fast" / "summary.txt"
    path.write_text(path.read_text() + "setup_wns_ps -\n")
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "is not a number" in result.stdout


def test_unconstrained_endpoint_fails(tmp_path):
    write_sessions(tmp_path, check_setup=UNREAD.replace("are 2", "are 3") + "  u_slice2/u_fifo/u_head_reg_3_/D\n")
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "FAIL  shift fast constraint gaps: 1, first unconstrained endpoints: u_slice2/u_fifo/u_head_reg_3_/D" \
        in result.stdout


def test_other_constraint_gap_fails(tmp_path):
    write_sessions(tmp_path, check_setup="Warning: There is 1 input port missing set_input_delay.\n  scan_en\n")
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "constraint gaps: 1, first 1 input port missing set_input_delay: scan_en" in result.stdout


def test_unparsed_constraint_report_fails(tmp_path):
    write_sessions(tmp_path, check_setup="Error: something the timer printed\n")
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "unreadable line 'Error: something the timer printed'" in result.stdout


def test_short_endpoint_list_fails(tmp_path):
    write_sessions(tmp_path, check_setup=UNREAD.replace("are 2", "are 5"))
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "5 unconstrained endpoints announced, 2 listed" in result.stdout


def test_missing_constraint_check_fails(tmp_path):
    write_sessions(tmp_path)
    (tmp_path / "func_slow" / "check_setup.rpt").unlink()
    result = run_summary(tmp_path)
    assert result.returncode == 1
    assert "the constraints were not checked" in result.stdout


def test_clock_report_passes(tmp_path):
    write_sessions(tmp_path)
    result = run_summary(tmp_path, "--clocks")
    assert result.returncode == 0, result.stdout
    assert "clock report: every group measured" in result.stdout
    assert "WNS" not in result.stdout


def test_clock_report_without_a_slice_fails(tmp_path):
    write_sessions(tmp_path, groups=[group for group in GROUPS if group != "u_slice3"])
    result = run_summary(tmp_path, "--clocks")
    assert result.returncode == 1
    assert "core_clk has no port registers in u_slice3" in result.stdout


def test_clock_report_with_a_bad_figure_fails(tmp_path):
    write_sessions(tmp_path)
    path = tmp_path / "func_fast" / "clocks.csv"
    path.write_text(path.read_text().replace("301.0", "nan", 1))
    result = run_summary(tmp_path, "--clocks")
    assert result.returncode == 1
    assert "unreadable figures" in result.stdout


def test_missing_clock_report_fails(tmp_path):
    write_sessions(tmp_path)
    (tmp_path / "func_slow" / "clocks.csv").unlink()
    result = run_summary(tmp_path, "--clocks")
    assert result.returncode == 1
    assert "the clock report did not run" in result.stdout
