import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_route.py"


def run_check(tmp_path, counts, slacks, setup="", pending=""):
    files = {"counts": counts, "slacks": slacks, "setup": setup, "pending": pending}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    command = [sys.executable, str(SCRIPT), "--level", "rae_slice"]
    for name in files:
        command += [f"--{name}", str(tmp_path / name)]
    return subprocess.run(command, capture_output=True, text=True)


CLEAN_COUNTS = "router_violations 0\nwiring_faults 0\n"
CLEAN_SLACKS = "wns max 0.00\ntns max 0.00\nworst slack min 4.11\n"


def test_clean_layout_passes(tmp_path):
    result = run_check(tmp_path, CLEAN_COUNTS, CLEAN_SLACKS)
    assert result.returncode == 0, result.stdout
    assert "route check passed" in result.stdout


def test_router_violations_fail(tmp_path):
    result = run_check(tmp_path, "router_violations 12\nwiring_faults 0\n", CLEAN_SLACKS)
    assert result.returncode == 1
    assert "FAIL    rae_slice_router_violations: 12" in result.stdout


def test_listed_miss_passes(tmp_path):
    slacks = "wns max -15.20\ntns max -300.00\nworst slack min 4.11\n"
    result = run_check(tmp_path, CLEAN_COUNTS, slacks, pending="rae_slice_flow_setup  15.2 ps short\n")
    assert result.returncode == 0, result.stdout
    assert "listed  rae_slice_flow_setup: 15.2" in result.stdout


def test_listed_but_met_fails(tmp_path):
    result = run_check(tmp_path, CLEAN_COUNTS, CLEAN_SLACKS, pending="rae_slice_flow_hold  old miss\n")
    assert result.returncode == 1


def test_unconstrained_endpoint_fails(tmp_path):
    result = run_check(tmp_path, CLEAN_COUNTS, CLEAN_SLACKS, setup="Warning: There is 1 unconstrained endpoint.\n")
    assert result.returncode == 1


def test_unreadable_report_errors(tmp_path):
    result = run_check(tmp_path, "router_violations lots\n", CLEAN_SLACKS)
    assert result.returncode == 2
    assert "route check ERROR" in result.stdout


ALLOW = '[[allow]]\nwhat = "unread_input"\nnames = ["ahb_hwdata[31]", "ahb_htrans[0]"]\nreason = "not read"\n'


def run_with_allow(tmp_path, setup, allow=ALLOW):
    (tmp_path / "allow.toml").write_text(allow)
    files = {"counts": CLEAN_COUNTS, "slacks": CLEAN_SLACKS, "setup": setup, "pending": ""}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    command = [sys.executable, str(SCRIPT), "--level", "rae_top", "--allow", str(tmp_path / "allow.toml")]
    for name in files:
        command += [f"--{name}", str(tmp_path / name)]
    return subprocess.run(command, capture_output=True, text=True)


def test_allowed_unread_inputs_pass(tmp_path):
    setup = "Warning: There are 2 unconstrained endpoints.\n  ahb_htrans[0]\n  ahb_hwdata[31]\n"
    result = run_with_allow(tmp_path, setup)
    assert result.returncode == 0, result.stdout


def test_other_unconstrained_endpoint_still_fails(tmp_path):
    setup = "Warning: There are 2 unconstrained endpoints.\n  ahb_htrans[0]\n  u_core.flop/SE\n"
    result = run_with_allow(tmp_path, setup)
    assert result.returncode == 1
    assert "rae_top_constraints: 2 lines" in result.stdout


def test_missing_input_delay_is_not_taken_out(tmp_path):
    setup = "Warning: There is 1 input port missing set_input_delay.\n  ahb_htrans[0]\n"
    result = run_with_allow(tmp_path, setup)
    assert result.returncode == 1


def test_allow_without_reason_errors(tmp_path):
    setup = "Warning: There are 1 unconstrained endpoints.\n  ahb_htrans[0]\n"
    result = run_with_allow(tmp_path, setup, allow='[[allow]]\nwhat = "unread_input"\nnames = ["ahb_htrans[0]"]\n')
    assert result.returncode == 2
