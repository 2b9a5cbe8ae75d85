#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py : four-state reset simulation of the RTL
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "tests", "xcheck", "reset_xcheck_tb.sv")
TOP = "reset_xcheck_tb"
CASES = ["both", "pix", "fab", "both_again"]
OUTPUTS = ["hs_tready", "ls_tvalid", "ds_tvalid", "ls_tlast", "ls_tuser", "ds_tlast",
           "ahb_hreadyout", "ahb_hresp"]


class CheckError(Exception):
    pass


def check_log(log, outputs):
    problems = []
    traffic = {}
    for match in re.finditer(r"^XCHECK case (\S+) traffic ls (\d+) of (\d+) beats frame_end (\d+)$",
                             log, re.M):
        traffic[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    seen = {}
    for match in re.finditer(r"^XCHECK case (\S+) output (\S+) samples (\d+) unknown (\d+)(.*)$",
                             log, re.M):
        seen[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)),
                                                  match.group(5).strip())

    for case in CASES:
        if case not in traffic:
            problems.append(f"case {case}: no traffic report")
        else:
            beats, expected, frame_ends = traffic[case]
            if beats != expected or frame_ends != 1:
                problems.append(f"case {case}: {beats} of {expected} label beats, "
                                f"{frame_ends} frame ends")
        for name in outputs:
            if (case, name) not in seen:
                problems.append(f"case {case}: {name} not reported")
                continue
            samples, unknowns, span = seen[(case, name)]
            if samples == 0:
                problems.append(f"case {case}: {name} never sampled")
            elif unknowns:
                problems.append(f"case {case}: {name} unknown at {unknowns} of {samples} samples {span}")
    if not re.search(r"^XCHECK PASS$", log, re.M):
        problems.append("no pass line")
    return traffic, seen, problems


def main():
    parser = argparse.ArgumentParser(description="Check the control outputs for unknowns after each reset.")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} for the file list and {top} for the top module")
    parser.add_argument("--case", default="tests/cases/single")
    parser.add_argument("--outputs", nargs="+", default=OUTPUTS, choices=OUTPUTS)
    parser.add_argument("--work", default="build/xcheck")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    try:
        case_files = [os.path.join(args.case, name) for name in ("hs.hex", "regs.hex", "ls.hex")]
        for path in args.rtl + args.models + case_files + [HARNESS]:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")

        os.makedirs(args.work, exist_ok=True)
        work = os.path.abspath(args.work)
        file_list = os.path.join(work, "reset_xcheck.f")
        lines = [f"+case={os.path.abspath(args.case)}", "+outputs=" + ",".join(args.outputs)]
        lines += [os.path.abspath(path) for path in args.models + args.rtl] + [HARNESS]
        with open(file_list, "w") as out:
            out.write("\n".join(lines) + "\n")

        command = [word.format(files=file_list, top=TOP) for word in shlex.split(args.simulator)]
        log_path = os.path.join(work, "reset_xcheck.log")
        print(f"xcheck: simulating {len(args.rtl)} RTL files, log in {log_path}")
        start = time.time()
        try:
            with open(log_path, "w") as log_file:
                result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT,
                                        timeout=args.timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {args.timeout} s")
        seconds = time.time() - start

        with open(log_path, errors="replace") as log_file:
            log = log_file.read()
        traffic, seen, problems = check_log(log, args.outputs)

        print(f"xcheck: {'case':11} {'ls beats':>9} {'frame end':>9}  " +
              " ".join(f"{name:>13}" for name in args.outputs))
        for case in CASES:
            beats, expected, frame_ends = traffic.get(case, (0, 0, 0))
            counts = [seen.get((case, name), (0, -1, ""))[1] for name in args.outputs]
            print(f"xcheck: {case:11} {beats:>4}/{expected:<4} {frame_ends:>9}  " +
                  " ".join(f"{count:>13}" for count in counts))
        end = re.search(r"^XCHECK end (\d+) ns$", log, re.M)
        print(f"xcheck: unknown samples per output above, {end.group(1) if end else '?'} ns "
              f"simulated in {seconds:.0f} s")
        if result.returncode != 0:
            problems.append(f"simulator exit code {result.returncode}")
        if problems:
            for problem in problems:
                print(f"xcheck: {problem}")
            raise CheckError("unknown control outputs or incomplete run")
    except (CheckError, OSError) as error:
        print(f"xcheck: FAIL: {error}")
        return 1

    print("xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
