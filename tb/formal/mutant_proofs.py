#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
RTL = ROOT / "rtl"
CLOCK_GATE_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.v"


# MUTATED COPIES
def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"{where}: expected one match of {old!r}, found {text.count(old)}")
    return text.replace(old, new)


def rename(text, module, new_name):
    return replace_once(text, f"module {module}\n", f"module {new_name}\n", module)


# The batch table's fetch-owner write of slot 6 no longer asks whether the map write is for
# that batch, in every one of its 32 owner fields.
def batch_table_mutant():
    text = (RTL / "rae_batch_table.sv").read_text()
    text = rename(text, "rae_batch_table", "rae_batch_table_mutant")
    return replace_once(text,
                        "        if (map_hit && slot_write[slot]) begin\n",
                        "        if ((batch == 6 ? 1'b1 : map_hit) && slot_write[slot]) begin\n",
                        "rae_batch_table")


# The IDLE arm of the gather's state case is never taken for pending, so pending follows the
# default arm there. Pending moves to a process of its own that has no IDLE arm.
def reply_gather_mutant():
    text = (RTL / "rae_reply_gather.sv").read_text()
    text = rename(text, "rae_reply_gather", "rae_reply_gather_mutant")
    edits = [
        ("      flit_index <= '0;\n      pending    <= '0;\n", "      flit_index <= '0;\n"),
        ("              flit_index <= '0;\n              pending    <= fetch_valid[7:0];\n",
         "              flit_index <= '0;\n"),
        ("          if (issue) begin\n            pending[next_lane] <= 1'b0;\n          end\n", ""),
        ("              flit_index <= next_index;\n"
         "              pending    <= fetch_valid[8*next_index +: 8];\n",
         "              flit_index <= next_index;\n"),
    ]
    for old, new in edits:
        text = replace_once(text, old, new, "rae_reply_gather")
    pending = """  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      case (state)
        HEADER: begin
          if (accepted && !last_flit) begin
            pending <= fetch_valid[7:0];
          end
        end
        FETCH: begin
          if (issue) begin
            pending[next_lane] <= 1'b0;
          end
        end
        default: begin
          if (accepted && !last_flit) begin
            pending <= fetch_valid[8*next_index +: 8];
          end
        end
      endcase
    end
  end

"""
    anchor = "  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      release_valid <= 1'b0;\n"
    return replace_once(text, anchor, pending + anchor, "rae_reply_gather")


# A gather that never leaves IDLE, for a run that must fail
def reply_gather_stuck():
    text = (RTL / "rae_reply_gather.sv").read_text()
    text = rename(text, "rae_reply_gather", "rae_reply_gather_stuck")
    return replace_once(text,
                        "        IDLE: begin\n          if (start) begin\n            state <= HEADER;\n"
                        "          end\n        end\n",
                        "        IDLE: begin\n        end\n",
                        "rae_reply_gather")


# PROOF JOBS
BATCH_TABLE = {
    "top": "batch_table_proof",
    "harness": "batch_table_proof.sv",
    "units": ["rae_batch_table", "rae_batch_table_mutant"],
    "files": [RTL / "rae_pkg.sv", RTL / "rae_batch_table.sv", "rae_batch_table_mutant.sv"],
}

UNPACK = {
    "top": "unpack_proof",
    "harness": "unpack_proof.sv",
    "units": ["rae_rx_unpack"],
    "files": [RTL / "rae_pkg.sv", RTL / "rae_top_pkg.sv", RTL / "rae_rx_unpack.sv"],
}

REPLY_GATHER = {
    "top": "reply_gather_proof",
    "harness": "reply_gather_proof.sv",
    "units": ["rae_reply_gather", "rae_reply_gather_mutant", "rae_reply_gather_stuck"],
    "files": [RTL / "rae_pkg.sv", RTL / "rae_reply_gather.sv", "rae_reply_gather_mutant.sv",
              "rae_reply_gather_stuck.sv"],
}

# Register correspondence merges the registers that the two copies share, and the property
# engine proves the rest. The runs expected to fail use the same engines.
# name, unit set, defines, expected verdict
JOBS = [
    ("batch_table", BATCH_TABLE, [], "PASS"),
    ("batch_table_free_close", BATCH_TABLE, ["FREE_CLOSE"], "FAIL"),
    ("unpack", UNPACK, [], "PASS"),
    ("unpack_allocation", UNPACK, ["ALLOCATION_MEETS_MAP"], "FAIL"),
    ("gather_owners", REPLY_GATHER, ["OWNERS_DIFFER"], "PASS"),
    ("gather_free_owners", REPLY_GATHER, ["OWNERS_DIFFER", "FREE_OWNERS"], "FAIL"),
    ("gather_idle", REPLY_GATHER, [], "PASS"),
    ("gather_stuck", REPLY_GATHER, ["STUCK_IDLE"], "FAIL"),
]


def job_text(unit_set, defines, timeout):
    files = unit_set["files"] + [RTL / "rae_clock_gate.sv", CLOCK_GATE_MODEL, HERE / unit_set["harness"]]
    names = [f.name if isinstance(f, pathlib.Path) else f for f in files]
    tops = " ".join(f"--top {unit}" for unit in unit_set["units"])
    slang_files = " ".join(names[:-1])
    define_flags = " ".join(f"-D{define}" for define in defines)
    listed = "\n".join(str(f) for f in files)
    return f"""[options]
mode prove
multiclock on
timeout {timeout}

[engines]
abc scorr; pdr

[script]
read_slang {tops} --ignore-assertions {slang_files}
read_verilog -formal -sv {define_flags} {unit_set["harness"]}
prep -top {unit_set["top"]}
setundef -zero -init

[files]
{listed}
"""


# RUN
# An undecided proof or a time-out counts as a failure.
VERDICTS = {0: "PASS", 2: "FAIL", 4: "UNKNOWN", 8: "TIMEOUT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each job")
    parser.add_argument("jobs", nargs="*", help="job names, all by default")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "rae_batch_table_mutant.sv").write_text(batch_table_mutant())
    (out / "rae_reply_gather_mutant.sv").write_text(reply_gather_mutant())
    (out / "rae_reply_gather_stuck.sv").write_text(reply_gather_stuck())

    names = arguments.jobs or [job[0] for job in JOBS]
    unknown = set(names) - {job[0] for job in JOBS}
    if unknown:
        sys.exit(f"no job named {', '.join(sorted(unknown))}")

    failures = 0
    for name, unit_set, defines, expected in JOBS:
        if name not in names:
            continue
        script = out / f"{name}.sby"
        script.write_text(job_text(unit_set, defines, arguments.timeout))
        with open(out / f"{name}.log", "w") as log:
            result = subprocess.run(["sby", "-f", script.name], cwd=out, stdout=log,
                                    stderr=subprocess.STDOUT)
        verdict = VERDICTS.get(result.returncode, f"ERROR (sby exit {result.returncode})")
        matched = verdict == expected
        failures += not matched
        print(f"{'ok' if matched else 'MISMATCH':8} {name:24} {verdict}, expected {expected}",
              flush=True)

    print(f"{len(names) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
