#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_bad_netlists.py : scan reset check on broken netlists
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_layout as layout_check  # noqa: E402  (Verilog reader and LEF pin directions)

CHECK = os.path.join(ROOT, "scripts", "scan_shift.py")
MUX_CELL = re.compile(r"^sg13g2_mux2_\d+$")
CUT_SHARE = 2                      # every second flop of the chosen buffer


class SetupError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

def statement_span(text, name):
    escaped = re.escape(name)
    match = re.search(rf"^\s*\w+\s+(\\{escaped}\s|{escaped}\b)\s*\(", text, re.M)
    if not match:
        raise SetupError(f"instance {name} not found in the netlist text")
    end = text.index(";", match.end())
    return match.start(), end + 1


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


def reconnect(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^)\s]+)\s*\)", lambda _: f".{pin}({net_text(net)})",
                               text[start:end])
    if count != 1:
        raise SetupError(f"{name} has {count} {pin} connections")
    return text[:start] + statement + text[end:]


def replace_instance(text, name, statement):
    start, end = statement_span(text, name)
    return text[:start] + statement + text[end:]


def add_items(text, lines):
    match = re.search(r"^\s*(sg13g2_|RM_)\w+\s", text, re.M)
    if not match:
        raise SetupError("no instance in the netlist text")
    return text[:match.start()] + "".join(f" {line}\n" for line in lines) + text[match.start():]


# ----------------------------------------------------------------------------
# Places to break
# ----------------------------------------------------------------------------

def reset_mux(netlist):
    """The mux with one input from pix_rst_n, and that input's pin"""
    found = []
    for name, (master, pins) in netlist.instances.items():
        if not MUX_CELL.match(master):
            continue
        for arm in ("A0", "A1"):
            try:
                driver, port, _, _ = netlist.driver_behind(pins.get(arm))
            except ValueError:
                continue
            if driver == "port" and port == "pix_rst_n":
                found.append((name, arm))
    if len(found) != 1:
        raise SetupError(f"{len(found)} muxes take pix_rst_n")
    return found[0]


def tree_buffer(netlist, mux):
    """The first buffer below the mux that drives reset pins of flops"""
    candidates = []
    for name, (master, pins) in netlist.instances.items():
        if netlist.kind(name) != "buffer":
            continue
        try:
            driver, _, _, _ = netlist.driver_behind(netlist.single_io(name)[0])
        except ValueError:
            continue
        if driver != mux:
            continue
        output = netlist.single_io(name)[1]
        flops = sorted(inst for inst, pin in netlist.loads.get(output, []) if pin == "RESET_B")
        if len(flops) >= 2 * CUT_SHARE:
            candidates.append((name, flops))
    if not candidates:
        raise SetupError(f"no buffer below {mux} drives reset pins")
    return min(candidates)


# ----------------------------------------------------------------------------
# Bad netlists
# ----------------------------------------------------------------------------

def write_bad_netlists(netlist_path, work):
    netlist = layout_check.Netlist(netlist_path, layout_check.read_library())
    with open(netlist_path) as handle:
        text = handle.read()

    mux, bypass = reset_mux(netlist)
    buffer, flops = tree_buffer(netlist, mux)
    cut = flops[::CUT_SHARE]
    print(f"test-scan-sim: reset mux {mux} takes pix_rst_n on {bypass}")
    print(f"test-scan-sim: buffer {buffer} drives {len(flops)} reset pins, {len(cut)} of them are cut")

    # The mux computes S ? A1 : A0, so the select is tied to the level that
    # picks the synchroniser's input.
    tie = "sg13g2_tielo bad_select_tie (.L_LO(bad_select));" if bypass == "A1" else \
          "sg13g2_tiehi bad_select_tie (.L_HI(bad_select));"
    select_tied = add_items(reconnect(text, mux, "S", "bad_select"), ["wire bad_select;", tie])
    select_scan = reconnect(text, mux, "S", "scan_en")

    bypass_open = add_items(reconnect(text, mux, bypass, "bad_bypass"),
                            ["wire bad_bypass;", "sg13g2_tiehi bad_bypass_tie (.L_HI(bad_bypass));"])

    # The tree driven from the synchroniser alone, and the mux with its
    # inputs exchanged
    other = "A0" if bypass == "A1" else "A1"
    synchronised, direct, output = (netlist.pin_net(mux, pin) for pin in (other, bypass, "X"))
    label = f"\\{mux} " if not re.fullmatch(r"[A-Za-z_][\w$]*", mux) else mux
    mux_removed = replace_instance(text, mux, f"  sg13g2_buf_1 {label} (.X({net_text(output)}), "
                                              f".A({net_text(synchronised)}));")
    inputs_swapped = reconnect(reconnect(text, mux, other, direct), mux, bypass, synchronised)

    reset_cut, reset_tied, reset_direct, reset_swapped = text, text, text, text
    for flop in cut:
        reset_cut = reconnect(reset_cut, flop, "RESET_B", "bad_cut")
        reset_tied = reconnect(reset_tied, flop, "RESET_B", "bad_tied")
        reset_direct = reconnect(reset_direct, flop, "RESET_B", "pix_rst_n")
        reset_swapped = reconnect(reset_swapped, flop, "RESET_B", "fab_rst_n")
    reset_cut = add_items(reset_cut, ["wire bad_cut;"])
    reset_tied = add_items(reset_tied, ["wire bad_tied;", "sg13g2_tiehi bad_tied_tie (.L_HI(bad_tied));"])

    paths = {}
    for name, content in (("select_tied", select_tied), ("inputs_swapped", inputs_swapped),
                          ("select_scan", select_scan),
                          ("mux_removed", mux_removed), ("bypass_open", bypass_open),
                          ("reset_cut", reset_cut), ("reset_tied", reset_tied),
                          ("reset_direct", reset_direct), ("reset_swapped", reset_swapped)):
        paths[name] = os.path.join(work, f"{name}.v")
        with open(paths[name], "w") as out:
            out.write(content)
    try:
        synchroniser = netlist.driver_behind(synchronised)[0]
    except ValueError as error:
        raise SetupError(f"mux {mux} input {other}: {error}")
    return paths, mux, synchroniser, cut


# ----------------------------------------------------------------------------
# Expected failures
# ----------------------------------------------------------------------------

def expectations(mux, synchroniser, cut):
    """Lines that each bad netlist's log must and must not hold"""
    clean = r"wrong after the load 0, after the pulse 0, shifted out 0, unknown 0$"
    first = re.escape(cut[0])
    through_mux = rf"^scan-sim: pix_rst_n reaches \d+ flops: .*through mux {re.escape(mux)}$"
    escaped = re.escape(mux)

    # The trace still ends at the mux, and the simulation sees the
    # synchroniser drive the tree in test mode as well as the select check.
    synchronised = (
        [through_mux,
         r"^scan-sim: pix_rst_n: flops of pix_rst_n read their reset value \d+ times before the pulse$",
         r"^scan-sim: fab_rst_n: flops of pix_rst_n read their reset value \d+ times "
         r"although it was not pulsed$"],
        [r"^scan-sim: pix_rst_n pulse: .*" + clean,
         r"^scan-sim: \w+: flops of fab_rst_n read their reset value"])
    return {
        "select_tied": (
            synchronised[0] + [rf"^scan-sim: reset select: mux {escaped} select comes from bad_select_tie, "
                               r"not test_mode$"],
            synchronised[1]),
        "inputs_swapped": (
            synchronised[0] + [rf"^scan-sim: reset select: mux {escaped} passes its A\d input with "
                               r"test_mode high, not pix_rst_n$"],
            synchronised[1]),
        # scan_en is high for the whole simulation, so only the select check
        # sees this one.
        "select_scan": (
            [through_mux,
             r"^scan-sim: pix_rst_n pulse: .*" + clean,
             r"^scan-sim: fab_rst_n pulse: .*" + clean,
             rf"^scan-sim: reset select: mux {escaped} select comes from scan_en, not test_mode$",
             r"^scan-sim: FAIL: scan shift or reset check failed$"],
            [r"^scan-sim: \w+: flops of"]),
        "mux_removed": (
            [rf"^scan-sim: reset trace: .* RESET_B: stops at {re.escape(synchroniser)} \(sg13g2_\w+\)$",
             r"^scan-sim: FAIL: \d+ reset pins do not trace to a reset port or a tie$"],
            [r"^scan-sim: simulating"]),
        "bypass_open": (
            [rf"^scan-sim: reset trace: .* RESET_B: mux {re.escape(mux)} has 0 inputs from a reset port$",
             r"^scan-sim: FAIL: \d+ reset pins do not trace to a reset port or a tie$"],
            [r"^scan-sim: simulating"]),
        "reset_cut": (
            [rf"^scan-sim: reset trace: {first} RESET_B: net bad_cut has no driver$",
             rf"^scan-sim: FAIL: {len(cut)} reset pins do not trace to a reset port or a tie$"],
            [r"^scan-sim: simulating"]),
        "reset_tied": (
            [rf"^scan-sim: reset name: {first}: named as a register with reset, "
             r"but its reset pins are tied off$",
             rf"^scan-sim: FAIL: {len(cut)} flops disagree with their register names$"],
            [r"^scan-sim: simulating"]),
        "reset_direct": (
            [rf"^scan-sim: reset domain: {first}: reset by pix_rst_n without its mux, "
             r"and not its synchroniser$",
             rf"^scan-sim: FAIL: {len(cut)} flops are reset from the wrong domain or route$"],
            [r"^scan-sim: simulating"]),
        "reset_swapped": (
            [rf"^scan-sim: reset domain: {first}: on a pix_clk chain, but reset by fab_rst_n$",
             rf"^scan-sim: FAIL: {len(cut)} flops are reset from the wrong domain or route$"],
            [r"^scan-sim: simulating"]),
    }


def main():
    parser = argparse.ArgumentParser(description="Run the scan reset check on broken copies of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", default="build/scan_bad")
    parser.add_argument("--check", default=CHECK, help="scan shift check to run")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        if not os.path.isfile(args.netlist) or not os.path.isfile(args.chains):
            raise SetupError(f"missing {args.netlist} or {args.chains}")
        paths, mux, synchroniser, cut = write_bad_netlists(args.netlist, args.work)
    except (SetupError, layout_check.ReadError, OSError) as error:
        print(f"test-scan-sim: FAIL: {error}")
        return 1

    failed = 0
    for name, (present, absent) in expectations(mux, synchroniser, cut).items():
        log_path = os.path.join(args.work, f"{name}.log")
        command = [sys.executable, args.check, "--netlist", paths[name], "--chains", args.chains,
                   "--models", *args.models, "--simulator", args.simulator,
                   "--work", os.path.join(args.work, name)]
        with open(log_path, "w") as log_file:
            status = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT).returncode
        with open(log_path) as log_file:
            log = log_file.read()

        missing = [pattern for pattern in present if not re.search(pattern, log, re.M)]
        unwanted = [pattern for pattern in absent if re.search(pattern, log, re.M)]
        reasons = [line for line in log.splitlines()
                   if re.match(r"scan-sim: (reset |pix_rst_n: |fab_rst_n: |FAIL)", line)]
        for line in reasons[:6]:
            print(f"test-scan-sim: {name}: {line}")
        if status == 1 and not missing and not unwanted:
            print(f"test-scan-sim: {name}: failed for its own reason")
        else:
            failed += 1
            print(f"test-scan-sim: {name}: exit {status}, {len(missing)} expected lines missing, "
                  f"{len(unwanted)} unexpected lines, log in {log_path}")
            for pattern in missing + unwanted:
                print(f"test-scan-sim: {name}:   {pattern}")

    total = len(paths)
    if failed:
        print(f"test-scan-sim: FAIL, {total - failed} of {total} bad netlists failed for their own reason")
        return 1
    print(f"test-scan-sim: PASS, {total} of {total} bad netlists failed for their own reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
