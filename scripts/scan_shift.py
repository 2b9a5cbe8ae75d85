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

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_layout as layout_check  # noqa: E402  (Verilog reader and LEF pin directions)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
TOP = "scan_shift_tb"
DOMAINS = ["pix_clk"] * 7 + ["fab_clk"]

FLOP_CELL = re.compile(r"^sg13g2_s?df\w+$")
SCAN_CELL = re.compile(r"^sg13g2_sdf\w+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

RESET_CLOCKS = {"pix_rst_n": "pix_clk", "fab_rst_n": "fab_clk"}
RESETS = list(RESET_CLOCKS)
RESET_PINS = {"RESET_B": 0, "SET_B": 1}
TIE_CELLS = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
MUX_CELL = re.compile(r"^sg13g2_mux2_\d+$")

# Synthesis names each register after its signal and its kind, and the kind
# tells whether it has an asynchronous reset or set.
NAMED_RESET = re.compile(r"\$_DFF(_[NP][NP][01]|E_[NP][NP][01][NP])_$")
NAMED_NO_RESET = re.compile(r"\$_(DFF_[NP]|DFFE_[NP][NP]|SDFF_[NP][NP][01]|SDFFC?E_[NP][NP][01][NP])_$")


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
# Reset trees
# ----------------------------------------------------------------------------

class TraceError(Exception):
    pass


def trace_reset(netlist, net, mux_allowed=True):
    """Source of an active-low reset pin's net, through buffers, inverters
    and at most one test mux: (port, inversions, mux) or ("tie", level, None)."""
    inversions = 0
    seen = set()
    while True:
        if net is None:
            raise TraceError("open pin")
        if net.startswith("const:"):
            level = net.rsplit("'", 1)[-1][-1:].lower()
            if level not in ("0", "1"):
                raise TraceError(f"constant {net[6:]}")
            return "tie", int(level) ^ (inversions & 1), None
        if net in seen:
            raise TraceError(f"loop at net {net}")
        seen.add(net)

        drivers = netlist.drivers.get(net, [])
        if not drivers:
            raise TraceError(f"net {net} has no driver")
        if len(drivers) > 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        if inst == "port":
            if pin not in RESETS:
                raise TraceError(f"reaches port {pin}, not a reset")
            return pin, inversions, None

        master = netlist.master(inst)
        kind = netlist.kind(inst)
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = netlist.single_io(inst)[0]
        elif master in TIE_CELLS:
            return "tie", TIE_CELLS[master] ^ (inversions & 1), None
        elif MUX_CELL.match(master) and mux_allowed:
            reached = []
            for arm in ("A0", "A1"):
                try:
                    source, arm_inversions, _ = trace_reset(netlist, netlist.pin_net(inst, arm), False)
                except TraceError:
                    continue
                if source != "tie":
                    reached.append((source, arm_inversions))
            if len(reached) != 1:
                raise TraceError(f"mux {inst} has {len(reached)} inputs from a reset port")
            source, arm_inversions = reached[0]
            return source, inversions + arm_inversions, inst
        else:
            raise TraceError(f"stops at {inst} ({master})")


def reset_of_flop(netlist, name):
    """(reset port or None, reset value, mux or None) of one flop"""
    master, pins = netlist.instances[name]
    found = []
    for pin, value in RESET_PINS.items():
        if pin not in netlist.library.pins.get(master, {}):
            continue
        try:
            source, level, mux = trace_reset(netlist, pins.get(pin))
        except TraceError as error:
            raise TraceError(f"{name} {pin}: {error}")
        if source == "tie":
            if level == 0:
                raise TraceError(f"{name} {pin}: tied active")
            continue
        if level & 1:
            raise TraceError(f"{name} {pin}: {source} arrives inverted")
        found.append((source, value, mux))
    if len(found) > 1:
        raise TraceError(f"{name}: set and reset both reach a reset port")
    return found[0] if found else (None, None, None)


def synchroniser(netlist, mux, port):
    """Flops behind the mux's inputs that port resets without the mux"""
    found = set()
    for arm in ("A0", "A1"):
        net = netlist.pin_net(mux, arm)
        while True:
            try:
                driver, _, _, _ = netlist.driver_behind(net)
                if driver == "port" or driver in found or not FLOP_CELL.match(netlist.master(driver)):
                    break
                source, _, via = reset_of_flop(netlist, driver)
            except (ValueError, TraceError):
                break
            if source != port or via is not None:
                break
            found.add(driver)
            net = netlist.pin_net(driver, "D")
    return found


def select_problems(netlist, mux, port):
    """Reasons why test_mode high would not pass port through the mux"""
    bypass = []
    for arm in ("A0", "A1"):
        try:
            source, _, _ = trace_reset(netlist, netlist.pin_net(mux, arm), False)
        except TraceError:
            continue
        if source == port:
            bypass.append(arm)
    try:
        driver, pin, _, inverters = netlist.driver_behind(netlist.pin_net(mux, "S"))
    except ValueError as error:
        return [f"mux {mux} select: {error}"]
    if driver != "port" or pin != "test_mode":
        return [f"mux {mux} select comes from {pin if driver == 'port' else driver}, not test_mode"]
    picked = "A0" if inverters & 1 else "A1"
    if bypass != [picked]:
        return [f"mux {mux} passes its {picked} input with test_mode high, not {port}"]
    return []


def report_problems(problems, label, summary):
    if problems:
        for problem in problems[:20]:
            print(f"scan-sim: {label}: {problem}")
        raise CheckError(summary.format(count=len(problems)))


def map_resets(netlist_path, chains):
    try:
        netlist = layout_check.Netlist(netlist_path, layout_check.read_library())
    except layout_check.ReadError as error:
        raise CheckError(str(error))
    flops = [(name, chain["clock"]) for chain in chains for name in chain["flops"]]

    # Trace
    resets = []
    problems = []
    for name, _ in flops:
        try:
            resets.append(reset_of_flop(netlist, name))
        except TraceError as error:
            problems.append(str(error))
            resets.append((None, None, None))
    report_problems(problems, "reset trace", "{count} reset pins do not trace to a reset port or a tie")

    for port in RESETS:
        routes = {}
        for source, _, mux in resets:
            if source == port:
                route = f"through mux {mux}" if mux else "direct"
                routes[route] = routes.get(route, 0) + 1
        if not routes:
            raise CheckError(f"no scan flop is reset by {port}")
        text = ", ".join(f"{count} {route}" for route, count in sorted(routes.items()))
        print(f"scan-sim: {port} reaches {sum(routes.values())} flops: {text}")
    unreset = sum(1 for source, _, _ in resets if source is None)
    print(f"scan-sim: {unreset} flops have their reset pins tied off")

    # Register names. A reset pin cut from its tree and tied off still gives
    # a consistent netlist, so the trace is held against the names as well.
    named = 0
    for (name, _), (source, _, _) in zip(flops, resets):
        if NAMED_RESET.search(name):
            named += 1
            if source is None:
                problems.append(f"{name}: named as a register with reset, but its reset pins are tied off")
        elif NAMED_NO_RESET.search(name):
            named += 1
            if source is not None:
                problems.append(f"{name}: named as a register without reset, but {source} reaches it")
    report_problems(problems, "reset name", "{count} flops disagree with their register names")
    print(f"scan-sim: the reset of {named} flops agrees with their register names, "
          f"{len(resets) - named} names give no register kind")

    # Clock domains and synchronisers. A reset pin moved to the other reset,
    # or around the synchroniser, passes both checks above.
    muxes = {(source, mux) for source, _, mux in resets if mux}
    allowed = {}
    for port, mux in sorted(muxes):
        allowed[port] = allowed.get(port, set()) | synchroniser(netlist, mux, port)
    for (name, clock), (source, _, mux) in zip(flops, resets):
        if source and clock != RESET_CLOCKS[source]:
            problems.append(f"{name}: on a {clock} chain, but reset by {source}")
        elif source in allowed and mux is None and name not in allowed[source]:
            problems.append(f"{name}: reset by {source} without its mux, and not its synchroniser")
    report_problems(problems, "reset domain", "{count} flops are reset from the wrong domain or route")
    for port in RESETS:
        if port in allowed:
            print(f"scan-sim: {port} reaches {len(allowed[port])} synchroniser flops without its mux")
    print("scan-sim: every reset reaches only flops of its own clock")

    # Test-mode select. The simulation holds scan_en high as well, so a
    # select from scan_en would pass it. These problems are reported after
    # the simulation, so that its own verdict on the same netlist is seen.
    selects = []
    for port, mux in sorted(muxes):
        found = select_problems(netlist, mux, port)
        if not found:
            print(f"scan-sim: mux {mux} passes {port} with test_mode high")
        selects += [f"reset select: {problem}" for problem in found]
    return resets, selects


# ----------------------------------------------------------------------------
# Harness files
# ----------------------------------------------------------------------------

def array_lines(values, per_line=32):
    text = [", ".join(values[start:start + per_line]) for start in range(0, len(values), per_line)]
    return ["  " + line for line in ",\n".join(text).split("\n")]


def write_include(path, chains, resets):
    names = [name for chain in chains for name in chain["flops"]]
    groups = [str(RESETS.index(source) + 1) if source else "0" for source, _, _ in resets]
    values = [str(value) if source else "0" for source, value, _ in resets]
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
        "localparam int RESET_GROUP [FLOPS] = '{",
        *array_lines(groups),
        "};",
        "",
        "localparam bit RESET_VALUE [FLOPS] = '{",
        *array_lines(values),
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

def check_resets(log, resets):
    problems = []
    for port in RESETS:
        expected = sum(1 for source, _, _ in resets if source == port)
        match = re.search(rf"^SCAN RESET {port} reset (\d+) kept (\d+) loaded_wrong (\d+) "
                          r"held_wrong (\d+) shifted_wrong (\d+) unknown (\d+) early (\d+) (\d+)$", log, re.M)
        if not match:
            problems.append(f"{port}: no reset pulse reported")
            continue
        reset, kept, loaded, held, shifted, unknown, *early = (int(value) for value in match.groups())
        print(f"scan-sim: {port} pulse: {reset} flops checked for their reset value and {kept} "
              f"for their loaded value; wrong after the load {loaded}, after the pulse {held}, "
              f"shifted out {shifted}, unknown {unknown}")
        if reset != expected or reset + kept != len(resets):
            problems.append(f"{port}: simulation checked {reset} and {kept} flops, "
                            f"the netlist gives {expected} of {len(resets)}")
        if loaded or held or shifted or unknown:
            problems.append(f"{port}: {loaded} flops lost their load, {held} were wrong after the pulse, "
                            f"{shifted} wrong and {unknown} unknown bits were shifted out")
        for other, count in zip(RESETS, early):
            if count:
                problems.append(f"{port}: flops of {other} read their reset value {count} times "
                                f"{'before the pulse' if other == port else 'although it was not pulsed'}")
    return problems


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
        resets, selects = map_resets(args.netlist, chains)

        os.makedirs(args.work, exist_ok=True)
        work = os.path.abspath(args.work)
        write_include(os.path.join(work, "scan_chains.svh"), chains, resets)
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
        problems += check_resets(log, resets) + selects
        unload = max(chain["length"] for chain in chains)
        print(f"scan-sim: {cycles} shift cycles, then two reset pulses with {4 * unload} more, "
              f"in {seconds:.0f} s")
        if result.returncode != 0:
            problems.append(f"simulator exit code {result.returncode}")
        if problems:
            for problem in problems:
                print(f"scan-sim: {problem}")
            raise CheckError("scan shift or reset check failed")
    except (CheckError, OSError) as error:
        print(f"scan-sim: FAIL: {error}")
        return 1

    print("scan-sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
