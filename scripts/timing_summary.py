#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
KEYS = {
    "mode": str, "corner": str, "boundary_pins": int, "complete": int,
    "setup_wns_ps": float, "setup_worst_ps": float, "setup_tns_ps": float,
    "setup_crossing_endpoints": int, "setup_crossing_worst_ps": float,
    "setup_crossing_tns_ps": float, "setup_crossing_failing": int,
    "hold_wns_ps": float, "hold_worst_ps": float, "hold_tns_ps": float,
    "hold_crossing_endpoints": int, "hold_crossing_worst_ps": float,
    "hold_crossing_tns_ps": float, "hold_crossing_failing": int,
    "setup_register_worst_ps": float, "setup_register_tns_ps": float, "setup_register_failing": int,
    "hold_register_worst_ps": float, "hold_register_tns_ps": float, "hold_register_failing": int,
}
CLOCK_COLUMNS = ["mode", "corner", "clock", "group", "registers", "min_ps", "mean_ps", "max_ps", "skew_ps", "off_mean_ps"]
CORE_GROUPS = ["top ports", "top at slice ports"] + [f"u_slice{k}" for k in range(6)] + ["all port registers"]

# A worst slack beyond this means that nothing was timed.
LARGEST_SLACK_PS = 1e5


class SummaryError(Exception):
    pass


def read_session(path, mode, corner):
    if not path.exists():
        raise SummaryError(f"{path} is missing: the session did not run or stopped early")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 2 or parts[0] not in KEYS:
            raise SummaryError(f"{path}:{number}: unreadable line {line!r}")
        try:
            figures[parts[0]] = KEYS[parts[0]](parts[1])
        except ValueError:
            raise SummaryError(f"{path}:{number}: {parts[1]!r} is not a number") from None
        if isinstance(figures[parts[0]], float) and not math.isfinite(figures[parts[0]]):
            raise SummaryError(f"{path}:{number}: {parts[1]!r} is not a finite number")
    missing = sorted(set(KEYS) - set(figures))
    if missing:
        raise SummaryError(f"{path} lacks {', '.join(missing)}")
    if (figures["mode"], figures["corner"]) != (mode, corner):
        raise SummaryError(f"{path} holds the {figures['mode']} {figures['corner']} session")
    if figures["complete"] != 1:
        raise SummaryError(f"{path}: the session did not complete")
    for check in ("setup", "hold"):
        for key in (f"{check}_worst_ps", f"{check}_crossing_worst_ps", f"{check}_register_worst_ps"):
            if figures[key] > LARGEST_SLACK_PS:
                raise SummaryError(f"{path}: {key} of {figures[key]} ps, so no path was timed")
        if figures[f"{check}_crossing_endpoints"] <= 0:
            raise SummaryError(f"{path}: no {check} path crosses a slice boundary")
    return figures


def read_findings(folder):
    report = folder / "check_setup.rpt"
    unread_file = folder / "unread_inputs.txt"
    for path in (report, unread_file):
        if not path.exists():
            raise SummaryError(f"{path} is missing: the constraints were not checked")
    unread = set(unread_file.read_text().split())
    warnings = []
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+?)\.", line.strip())
        if header:
            warnings.append((int(header.group(1)), header.group(2), []))
        elif line[:1].isspace() and warnings:
            warnings[-1][2].append(line.strip())
        else:
            raise SummaryError(f"{report}:{number}: unreadable line {line!r}")
    gaps = []
    unread_found = []
    for count, what, items in warnings:
        if what.startswith("unconstrained endpoint"):
            if len(items) != count:
                raise SummaryError(f"{report}: {count} {what} announced, {len(items)} listed")
            unread_found += [item for item in items if item in unread]
            gaps += [f"{what}: {item}" for item in items if item not in unread]
        else:
            gaps.append(f"{count} {what}" + (f": {items[0]}" if items else ""))
    return gaps, unread_found


def read_clocks(path, mode, corner):
    if not path.exists():
        raise SummaryError(f"{path} is missing: the clock report did not run")
    with path.open() as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != CLOCK_COLUMNS:
            raise SummaryError(f"{path}: columns {reader.fieldnames}, not {CLOCK_COLUMNS}")
        rows = list(reader)
    groups = {}
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise SummaryError(f"{path}:{number}: unreadable row")
        if (row["mode"], row["corner"]) != (mode, corner):
            raise SummaryError(f"{path}:{number}: a row of the {row['mode']} {row['corner']} session")
        try:
            row["registers"] = int(row["registers"])
            for key in CLOCK_COLUMNS[5:]:
                row[key] = float(row[key])
                if not math.isfinite(row[key]):
                    raise ValueError
        except ValueError:
            raise SummaryError(f"{path}:{number}: unreadable figures in {row}") from None
        if row["registers"] <= 0:
            raise SummaryError(f"{path}:{number}: no register in {row['group']}")
        groups.setdefault(row["clock"], []).append(row["group"])
    missing = [group for group in CORE_GROUPS if group not in groups.get("core_clk", [])]
    if missing:
        raise SummaryError(f"{path}: core_clk has no port registers in {', '.join(missing)}")
    return rows


def clock_lines(base):
    lines = ["Insertion delay at the port registers, func mode (ps)",
             f"{'corner':6} {'clock':10} {'group':24} {'registers':>9} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8}"
             f" {'off mean':>8}"]
    for corner in ("slow", "fast"):
        for row in read_clocks(base / f"func_{corner}" / "clocks.csv", "func", corner):
            lines.append(f"{corner:6} {row['clock']:10} {row['group']:24} {row['registers']:9d} "
                         f"{row['min_ps']:8.1f} {row['mean_ps']:8.1f} {row['max_ps']:8.1f} "
                         f"{row['skew_ps']:8.1f} {row['off_mean_ps']:8.1f}")
    return lines


def slack_lines(base):
    lines = [f"{'mode':6} {'corner':6} {'check':5} {'WNS ps':>9} {'TNS ps':>11} "
             f"{'crossing worst ps':>18} {'crossing TNS ps':>16} {'failing crossing':>17} "
             f"{'register worst ps':>18} {'register TNS ps':>16} {'failing register':>17}"]
    failures = 0
    findings = {}
    for mode, corner in SESSIONS:
        folder = base / f"{mode}_{corner}"
        figures = read_session(folder / "summary.txt", mode, corner)
        findings[(mode, corner)] = read_findings(folder)
        for check in ("setup", "hold"):
            worst = figures[f"{check}_worst_ps"]
            crossing = figures[f"{check}_crossing_worst_ps"]
            failed = worst < 0 or crossing < 0 or figures[f"{check}_register_worst_ps"] < 0
            failures += failed
            lines.append(f"{mode:6} {corner:6} {check:5} {figures[f'{check}_wns_ps']:9.2f} "
                         f"{figures[f'{check}_tns_ps']:11.2f} {crossing:18.2f} "
                         f"{figures[f'{check}_crossing_tns_ps']:16.2f} "
                         f"{figures[f'{check}_crossing_failing']:17d} "
                         f"{figures[f'{check}_register_worst_ps']:18.2f} "
                         f"{figures[f'{check}_register_tns_ps']:16.2f} "
                         f"{figures[f'{check}_register_failing']:17d}  {'FAIL' if failed else 'PASS'}")
    for (mode, corner), (gaps, unread) in findings.items():
        failures += bool(gaps)
        detail = f"{len(gaps)}, first {gaps[0]}" if gaps else "none"
        lines.append(f"{'FAIL' if gaps else 'PASS'}  {mode} {corner} constraint gaps: {detail}")
        if unread:
            lines.append(f"NOTE  {mode} {corner} {len(unread)} input ports drive nothing and start no path:"
                         f" {' '.join(unread)}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Collect the flat timing sessions into one summary.")
    parser.add_argument("--dir", required=True, help="folder with one subfolder per mode and corner")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--clocks", action="store_true", help="only the insertion delays of the func sessions")
    args = parser.parse_args()

    base = Path(args.dir)
    lines = []
    failures = 0
    try:
        if not args.clocks:
            found, failures = slack_lines(base)
            lines += found + [""]
        lines += clock_lines(base)
    except (SummaryError, OSError, KeyError, ValueError) as error:
        lines.append(f"FAIL  cannot summarize: {type(error).__name__}: {error}")
        failures += 1

    if failures:
        lines.append(f"{'clock report' if args.clocks else 'flat timing'}: {failures} failed")
    elif args.clocks:
        lines.append("clock report: every group measured")
    else:
        lines.append("flat timing: no negative slack and no constraint gap")
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
