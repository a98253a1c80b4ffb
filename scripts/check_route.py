#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path


class ParseError(Exception):
    pass


def read_counts(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
        if not match:
            raise ParseError(f"{path}: cannot read '{line}'")
        counts[match.group(1)] = int(match.group(2))
    for name in ("router_violations", "wiring_faults"):
        if name not in counts:
            raise ParseError(f"{path}: no {name}")
    return counts


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(wns max|tns max|worst slack min)\s+(-?[\d.]+)", line.strip())
        if not match:
            raise ParseError(f"{path}: cannot read '{line}'")
        slacks[match.group(1)] = float(match.group(2))
    for name in ("wns max", "tns max", "worst slack min"):
        if name not in slacks:
            raise ParseError(f"{path}: no '{name}'")
    return slacks


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_unread_inputs(paths):
    names = set()
    for path in paths:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        for entry in config.get("allow", []):
            if entry.get("what") == "unread_input":
                if not entry.get("reason"):
                    raise ParseError(f"{path}: unread inputs listed without a reason")
                names.update(entry.get("names", []))
    return names


def drop_unread_inputs(lines, unread):
    """An input port that the design never reads starts no path, and the
    timer lists it as an unconstrained endpoint. Those that the sign-off
    configuration allows, with its reason, are taken out; any other line
    stays."""
    kept = []
    section = []
    header = None

    def close():
        if header is None:
            kept.extend(section)
            return
        left = [line for line in section if line.strip() not in unread]
        if left or not section or "unconstrained endpoint" not in header:
            kept.append(header)
            kept.extend(left if "unconstrained endpoint" in header else section)

    for line in lines:
        if line.startswith("Warning:"):
            close()
            header, section = line, []
        elif header is not None and line.startswith(" "):
            section.append(line)
        else:
            close()
            header, section = None, [line]
    close()
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--counts", required=True, help="route_check.txt of the finishing stage")
    parser.add_argument("--slacks", required=True, help="final_wns.rpt of the finishing stage")
    parser.add_argument("--setup", required=True, help="check_setup report of the finishing stage")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--allow", action="append", default=[],
                        help="sign-off configuration whose [[allow]] unread inputs may stand unconstrained")
    args = parser.parse_args()

    try:
        counts = read_counts(args.counts)
        slacks = read_slacks(args.slacks)
        setup_lines = [line for line in Path(args.setup).read_text().splitlines() if line.strip()]
        pending = read_pending(args.pending)
        unread = read_unread_inputs(args.allow)
    except (OSError, ParseError, tomllib.TOMLDecodeError) as error:
        print(f"route check ERROR: {error}")
        return 2

    setup_lines = drop_unread_inputs(setup_lines, unread)

    # MISSES
    misses = {
        f"{args.level}_router_violations": (counts["router_violations"], "router violations"),
        f"{args.level}_wiring_faults": (counts["wiring_faults"], "opens, dead ends or rings in the wiring"),
        f"{args.level}_flow_setup": (-slacks["wns max"] if slacks["wns max"] < 0 else 0, "ps of negative setup slack"),
        f"{args.level}_flow_hold": (-slacks["worst slack min"] if slacks["worst slack min"] < 0 else 0,
                                    "ps of negative hold slack"),
        f"{args.level}_constraints": (len(setup_lines), "lines from check_setup (unconstrained or unclocked)"),
    }

    failed = False
    for key, (amount, what) in misses.items():
        if amount and key in pending:
            print(f"listed  {key}: {amount:g} {what}")
        elif amount:
            print(f"FAIL    {key}: {amount:g} {what}, not in the pending list")
            failed = True
        elif key in pending:
            print(f"FAIL    {key}: listed as pending but met")
            failed = True
        else:
            print(f"pass    {key}")
    print("route check " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
