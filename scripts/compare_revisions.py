#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_revisions.py : base and final revision on one case, beat by beat
# ----------------------------------------------------------------------------
"""Run the testbench of each revision on one case and compare their output
streams beat by beat with compare_beats.py. With +beats the bench prints
each beat taken as a line that starts with BEAT, which is copied into a
beat log of each run.

The final revision runs with its barrier disabled, which the base cases
leave at its reset value. Each run must end in BENCH PASS. The comparison
is then run once more on a copy of the final revision's log with one bit of
one descriptor beat inverted, and must fail there, so that a comparison
that can't see a difference never passes.
"""

import argparse
import json
import os
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def file_list(design_path, models, out_path):
    """Write the simulator's file list of a design.json's RTL and bench."""
    with open(design_path, encoding="utf-8") as handle:
        design = json.load(handle)
    files = list(design["files"]) + list(models) + list(design["bench"]["files"])
    with open(out_path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    return design["bench"]["top"]


def run_bench(name, design, cases, test, args):
    """Run one revision's bench; return its beat log, or None if it failed."""
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, "files.f")
    beats = os.path.join(work, "beats.txt")
    log = os.path.join(work, "bench.log")
    if os.path.exists(beats):
        os.remove(beats)
    top = file_list(design, args.models, listing)
    command = shlex.split(args.simulator.format(files=listing, top=top))
    command += [f"+test={test}", f"+cases={os.path.abspath(cases)}", "+beats"]
    with open(log, "w", encoding="utf-8") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, check=False).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"compare_revisions: FAIL {name}: {error}")
            return None
    with open(log, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if status != 0 or "BENCH PASS" not in text:
        print(f"compare_revisions: FAIL {name}: bench exit {status}, no BENCH PASS (log {log})")
        return None
    # the bench prints each beat taken as a line that starts with BEAT
    count = 0
    with open(beats, "w", encoding="ascii") as handle:
        for line in text.splitlines():
            if line.startswith("BEAT "):
                handle.write(line[5:] + "\n")
                count += 1
    print(f"compare_revisions: {name}: BENCH PASS on {test}, {count} beats (log {log})")
    return beats


def compare(base, final):
    command = [sys.executable, os.path.join(HERE, "compare_beats.py"), base, final]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout.strip()


def flipped_copy(path, out_path):
    """Copy a beat log with the lowest data bit of its first ds beat inverted."""
    with open(path, encoding="ascii") as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        if line.startswith("ds "):
            digit = int(line.rstrip("\n")[-1], 16) ^ 1
            lines[index] = line.rstrip("\n")[:-1] + format(digit, "x") + "\n"
            break
    else:
        return False
    with open(out_path, "w", encoding="ascii") as handle:
        handle.writelines(lines)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-design", default="design.json")
    parser.add_argument("--base-cases", default="tests/cases")
    parser.add_argument("--final-design", required=True)
    parser.add_argument("--final-cases", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run may take")
    args = parser.parse_args()

    base = run_bench("base", args.base_design, args.base_cases, args.test, args)
    final = run_bench("final", args.final_design, args.final_cases, args.test, args)
    if base is None or final is None:
        return 1

    status, text = compare(base, final)
    print(text)
    if status != 0:
        print("compare_revisions: FAIL the final revision's streams differ from the base's")
        return 1

    flipped = os.path.join(args.work, "final", "beats_one_bit.txt")
    if not flipped_copy(final, flipped):
        print("compare_revisions: FAIL no descriptor beat to invert")
        return 1
    status, text = compare(base, flipped)
    if status == 0:
        print("compare_revisions: FAIL the comparison passed a log with one bit inverted")
        return 1
    seen = [line for line in text.splitlines() if "FAIL" in line]
    print(f"compare_revisions: one inverted bit is seen: {seen[0] if seen else text}")
    print(f"compare_revisions: PASS, {args.test} bit for bit in both revisions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
