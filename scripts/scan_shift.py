#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation of a netlist's chains
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
TOP = "scan_shift_tb"
DOMAINS = ["pix_clk"] * 7 + ["fab_clk"]

FLOP_CELL = re.compile(r"^sg13g2_s?df\w+$")
SCAN_CELL = re.compile(r"^sg13g2_sdf\w+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 4 or not words[1].isdigit() or not words[3].isdigit():
                    raise CheckError(f"{path}:{number}: bad chain line: {line.strip()}")
                index = int(words[1])
                if index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} listed twice")
                current = {"clock": words[2], "length": int(words[3]), "flops": []}
                chains[index] = current
            elif len(words) == 1 and current is not None:
                current["flops"].append(words[0])
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")

    if sorted(chains) != list(range(len(DOMAINS))):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {len(DOMAINS) - 1}")
    for index, chain in sorted(chains.items()):
        if chain["clock"] != DOMAINS[index]:
            raise CheckError(f"{path}: chain {index} is on {chain['clock']}, expected {DOMAINS[index]}")
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise CheckError(f"{path}: chain {index} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    return [chains[index] for index in range(len(DOMAINS))]


def read_flops(path):
    flops = {}
    with open(path) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and FLOP_CELL.match(match.group(1)):
                flops[match.group(2).lstrip("\\")] = match.group(1)
    return flops


def compare_lists(chains, flops):
    problems = []
    listed = set()
    for index, chain in enumerate(chains):
        for name in chain["flops"]:
            if name in listed:
                problems.append(f"chain {index}: {name} is listed twice")
            listed.add(name)
            cell = flops.get(name)
            if cell is None:
                problems.append(f"chain {index}: {name} is not in the netlist")
            elif not SCAN_CELL.match(cell):
                problems.append(f"chain {index}: {name} is a {cell}, not a scan flop")
    for name in sorted(set(flops) - listed):
        problems.append(f"{name} ({flops[name]}) is on no chain")
    return problems


# ----------------------------------------------------------------------------
# Harness files
# ----------------------------------------------------------------------------

def write_include(path, chains):
    names = [name for chain in chains for name in chain["flops"]]
    first = []
    for chain in chains:
        first.append(sum(len(c["flops"]) for c in chains[:len(first)]))
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int FLOPS = {len(names)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam int FIRST [CHAINS] = '{" + ", ".join(str(f) for f in first) + "};",
        "",
        "localparam string NAMES [FLOPS] = '{",
        ",\n".join(f'  "{name}"' for name in names),
        "};",
        "",
        "wire [FLOPS-1:0] held;",
    ]
    lines += [f"assign held[{i}] = dut.\\{name} .Q;" for i, name in enumerate(names)]
    lines += [
        "",
        "function automatic logic held_bit(int chain, int position);",
        "  return held[FIRST[chain] + position];",
        "endfunction",
        "",
        "function automatic string flop_name(int chain, int position);",
        "  return NAMES[FIRST[chain] + position];",
        "endfunction",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_file_list(path, work, netlist, models, seed):
    lines = [f"+incdir+{work}", f"+seed={seed}"]
    lines += [os.path.abspath(model) for model in models]
    lines += [os.path.abspath(netlist), HARNESS]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def check_log(log, chains):
    reports = {}
    for match in re.finditer(r"^SCAN chain (\d+) listed (\d+) measured (-?\d+) compared (\d+) "
                             r"mismatches (\d+) unknown (\d+)$", log, re.M):
        reports[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    flops = re.search(r"^SCAN flops (\d+) checked (\d+) times wrong (\d+)$", log, re.M)
    cycles = re.search(r"^SCAN cycles (\d+)", log, re.M)

    problems = []
    if sorted(reports) != list(range(len(chains))):
        problems.append(f"simulation reported chains {sorted(reports)}")
    for index, (listed, measured, compared, mismatches, unknowns) in sorted(reports.items()):
        if listed != chains[index]["length"] or measured != listed:
            problems.append(f"chain {index}: listed {listed}, measured {measured}")
        if compared == 0 or mismatches or unknowns:
            problems.append(f"chain {index}: {mismatches} wrong and {unknowns} unknown "
                            f"of {compared} bits")
    if not flops:
        problems.append("flop contents not reported")
    elif int(flops.group(3)) != 0:
        problems.append(f"{flops.group(3)} wrong readings of {flops.group(1)} flops "
                        f"over {flops.group(2)} cycles")
    if not cycles or not re.search(r"^SCAN PASS$", log, re.M):
        problems.append("no pass line")
    return reports, cycles.group(1) if cycles else "?", problems


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} for the file list and {top} for the top module")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.chains, HARNESS] + args.models:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")

        chains = read_chains(args.chains)
        flops = read_flops(args.netlist)
        problems = compare_lists(chains, flops)
        if problems:
            for problem in problems[:20]:
                print(f"scan-sim: {problem}")
            raise CheckError(f"{args.chains} disagrees with {args.netlist} in {len(problems)} places")
        lengths = " ".join(str(chain["length"]) for chain in chains)
        print(f"scan-sim: {len(flops)} flops on {len(chains)} chains of {lengths}")

        os.makedirs(args.work, exist_ok=True)
        work = os.path.abspath(args.work)
        write_include(os.path.join(work, "scan_chains.svh"), chains)
        file_list = os.path.join(work, "scan_shift.f")
        write_file_list(file_list, work, args.netlist, args.models, args.seed)

        command = [word.format(files=file_list, top=TOP) for word in shlex.split(args.simulator)]
        log_path = os.path.join(work, "scan_shift.log")
        print(f"scan-sim: simulating, log in {log_path}")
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
        for line in log.splitlines():
            if line.startswith("SCAN chain") and " listed " not in line:
                print(f"scan-sim: {line}")
        reports, cycles, problems = check_log(log, chains)
        for index, (listed, measured, compared, mismatches, unknowns) in sorted(reports.items()):
            print(f"scan-sim: chain {index} {chains[index]['clock']:8} listed {listed:5} "
                  f"measured {measured:5} bits {compared:5} wrong {mismatches} unknown {unknowns}")
        print(f"scan-sim: {cycles} shift cycles in {seconds:.0f} s")
        if result.returncode != 0:
            problems.append(f"simulator exit code {result.returncode}")
        if problems:
            for problem in problems:
                print(f"scan-sim: {problem}")
            raise CheckError("scan shift failed")
    except (CheckError, OSError) as error:
        print(f"scan-sim: FAIL: {error}")
        return 1

    print("scan-sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
