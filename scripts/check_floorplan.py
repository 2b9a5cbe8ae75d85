#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan rules
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "ihp-sg13g2"))
CELL_LEFS = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
SRAM_LEF_DIR = os.path.join(KIT, "sg13g2_sram", "lef")

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

MACRO_COUNT = 15
PT_WIDTH = 289
ALLOWED_ORIENTS = {"N": "R0", "FS": "MX"}
LAYER_RANGE = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Edge of each port, by name pattern; the first match counts
PIN_SIDES = [
    ("pix_clk", "west"), ("pix_rst_n", "west"), ("hs_*", "west"),
    ("ls_*", "east"), ("ds_*", "east"),
    ("fab_clk", "south-west"), ("fab_rst_n", "south-west"), ("ahb_*", "south-west"),
    ("scan_*", "south"), ("test_mode", "south"),
    ("pt_in_*", "north"), ("pt_out_*", "south"),
]
PT_BUSES = [("pt_in_data", "pt_out_data", 256), ("pt_in_be", "pt_out_be", 32),
            ("pt_in_valid", "pt_out_valid", 1)]
FILL_PATTERNS = ["sg13g2_fill_*", "sg13g2_decap_*"]


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)
        self.site_height = {}

    def read(self, path):
        macro = site = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "CLASS" and macro and pin is None:
                    self.kind[macro] = words[1]
                elif words[0] == "SIZE" and macro and pin is None:
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and site:
                    self.site_height[site] = float(words[3])
                elif words[0] == "DIRECTION" and macro and pin:
                    self.pins[macro][pin] = words[1]


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = defaultdict(set)
        self.special_layers = defaultdict(set)
        self.pin_layers = defaultdict(set)
        self.regions = {}
        self.read(path)

    def statements(self, path):
        section = None
        buffer = []
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                words = stripped.split()
                if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS"):
                    section = words[0]
                    continue
                if section and words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                buffer.extend(words)
                if buffer[-1] == ";" or buffer[-1].endswith(";"):
                    yield section, buffer
                    buffer = []

    def read(self, path):
        for section, words in self.statements(path):
            if section is None:
                self.read_header(words)
            elif section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words)
            elif section == "NETS":
                self.read_net(words)
            elif section == "SPECIALNETS":
                self.read_special(words)
            elif section == "REGIONS":
                self.read_region(words)

    def read_header(self, words):
        if words[0] == "UNITS":
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            self.die = [value / self.units for value in numbers[:4]]
        elif words[0] == "ROW":
            _, _, site, x, y, orient, _, count_x, _, count_y, _, step_x, step_y = words[:13]
            self.rows.append((site, float(x) / self.units, float(y) / self.units,
                              int(count_x) * float(step_x) / self.units))

    def read_component(self, words):
        name, master = unescape(words[1]), words[2]
        record = {"master": master, "status": None, "x": None, "y": None, "orient": None, "region": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                record["status"] = word
                record["x"] = float(words[index + 2]) / self.units
                record["y"] = float(words[index + 3]) / self.units
                record["orient"] = words[index + 5]
            elif word == "REGION":
                record["region"] = words[index + 1]
        self.components[name] = record

    def read_pin(self, words):
        name = unescape(words[1])
        record = {"net": None, "x": None, "y": None, "layer": None}
        for index, word in enumerate(words):
            if word == "NET":
                record["net"] = unescape(words[index + 1])
            elif word == "LAYER":
                record["layer"] = words[index + 1]
                self.pin_layers[name].add(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                record["x"] = float(words[index + 2]) / self.units
                record["y"] = float(words[index + 3]) / self.units
        self.pins[name] = record

    def read_net(self, words):
        name = unescape(words[1])
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            terminals.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        routed = False
        for position, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(words):
                routed = True
                self.net_layers[name].add(words[position + 1])
        self.nets[name] = terminals

    def read_special(self, words):
        name = unescape(words[1])
        for position, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and position + 1 < len(words):
                layer = words[position + 1]
                if word == "SHIELD" and position + 2 < len(words):
                    layer = words[position + 2]
                self.special_layers[name].add(layer)

    def read_region(self, words):
        numbers = [float(word) / self.units for word in words if re.fullmatch(r"-?\d+", word)]
        self.regions[words[1]] = numbers[:4]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"INFO  {name:<22} {detail}")


# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        for net, terminals in layout.nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    self.port_net[pin] = net
                    continue
                self.net_of[(inst, pin)] = net
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def direction(self, inst, pin):
        return self.library.pins.get(self.master(inst), {}).get(pin, "INPUT")

    def is_buffer(self, inst):
        return re.search(r"_buf_\d+$", self.master(inst)) is not None

    # Hold repair puts delay cells on scan links, and they pass the signal on
    # as a buffer does.
    def is_repeater(self, inst):
        return re.search(r"_(buf|inv|dlygate\w*)_\d+$", self.master(inst)) is not None

    def output_net(self, inst):
        for pin, direction in self.library.pins.get(self.master(inst), {}).items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def input_net(self, inst, pin="A"):
        return self.net_of.get((inst, pin))

    def inverts(self, inst):
        return re.search(r"_inv_\d+$", self.master(inst)) is not None

    def source(self, net):
        """Driver of a net behind buffers and inverters, with the count of inversions."""
        seen, inversions = set(), 0
        while net in self.driver and net not in seen:
            seen.add(net)
            inst, pin = self.driver[net]
            if not self.is_repeater(inst):
                return inst, pin, inversions
            inversions += self.inverts(inst)
            net = self.input_net(inst)
        return None

    def sinks(self, net, even=True):
        """Loads of a net beyond buffers and inverters; with even, only those of the same polarity."""
        found, frontier, seen = [], [(net, 0)], set()
        while frontier:
            net, inversions = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if self.is_repeater(inst):
                    frontier.append((self.output_net(inst), inversions + self.inverts(inst)))
                elif not even or inversions % 2 == 0:
                    found.append((inst, pin))
        return found

    def reaches_port(self, net, port):
        target = self.port_net.get(port)
        frontier, seen = [(net, 0)], set()
        while frontier:
            net, inversions = frontier.pop()
            if net is None or net in seen:
                continue
            if net == target:
                return inversions % 2 == 0
            seen.add(net)
            for inst, _ in self.loads.get(net, []):
                if self.is_repeater(inst):
                    frontier.append((self.output_net(inst), inversions + self.inverts(inst)))
        return False

    def clock_domains(self, clocks):
        domain = {}
        for clock in clocks:
            frontier, seen = [self.port_net.get(clock)], set()
            while frontier:
                net = frontier.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for inst, pin in self.loads.get(net, []):
                    master = self.master(inst)
                    if pin == "CLK" and re.search(r"_s?dfr", master):
                        domain.setdefault(inst, set()).add(clock)
                    elif re.search(r"_(buf|inv|mux2)_\d+$", master) or (
                            re.search(r"gcp_\d+$", master) and pin == "CLK"):
                        frontier.append(self.output_net(inst))
        return domain


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(report, layout, library):
    lx = min(row[1] for row in layout.rows)
    ly = min(row[2] for row in layout.rows)
    ux = max(row[1] + row[3] for row in layout.rows)
    uy = max(row[2] + library.site_height[row[0]] for row in layout.rows)
    core = [lx, ly, ux, uy]
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    report.result("outline", abs(width / height - 1.5) < 0.01,
                  f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    return core


def check_utilisation(report, layout, library, core, bounds):
    cells = macros = 0.0
    for record in layout.components.values():
        master = record["master"]
        if any(fnmatch.fnmatch(master, pattern) for pattern in FILL_PATTERNS):
            continue
        width, height = library.size[master]
        if library.kind.get(master) == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = 100.0 * (cells + macros) / core_area
    detail = (f"{share:.1f}% of {core_area / 1e6:.3f} mm2 "
              f"(cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2)")
    if bounds:
        report.result("utilisation", bounds[0] <= share <= bounds[1], f"{detail}, bounds {bounds[0]}-{bounds[1]}%")
    else:
        report.note("utilisation", detail)


def check_macros(report, layout, library, core, halo):
    boxes = {}
    for name, record in layout.components.items():
        if library.kind.get(record["master"]) != "BLOCK":
            continue
        width, height = library.size[record["master"]]
        if record["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = [record["x"], record["y"], record["x"] + width, record["y"] + height]
        report.result("macro orientation", record["orient"] in ALLOWED_ORIENTS,
                      f"{name} {ALLOWED_ORIENTS.get(record['orient'], record['orient'])}")
        report.result("macro placed", record["status"] in ("FIXED", "FIRM", "PLACED"), f"{name} {record['status']}")
    report.result("macro count", len(boxes) == MACRO_COUNT, f"{len(boxes)} macros")

    for name, box in boxes.items():
        margin = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        report.result("macro in core", margin >= halo, f"{name} {margin:.2f} um from the core edge")

    names = sorted(boxes)
    closest = None
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if closest is None or gap < closest[0]:
                closest = (gap, first, second)
            if gap < 2 * halo:
                report.result("macro spacing", False, f"{first} and {second} {gap:.2f} um apart")
    if closest:
        report.result("macro spacing", closest[0] >= 2 * halo,
                      f"closest pair {closest[1]}, {closest[2]}: {closest[0]:.2f} um")

    intruders = []
    for name, record in layout.components.items():
        master = record["master"]
        if library.kind.get(master) == "BLOCK" or record["x"] is None:
            continue
        width, height = library.size[master]
        cell = [record["x"], record["y"], record["x"] + width, record["y"] + height]
        for macro, box in boxes.items():
            if overlap(cell, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]):
                intruders.append(f"{name} near {macro}")
    report.result("macro halo", not intruders,
                  f"{len(intruders)} cells inside a {halo:g} um halo" + (f", first {intruders[0]}" if intruders else ""))


def pin_side(layout, record):
    lx, ly, ux, uy = layout.die
    tolerance = 1.0
    if abs(record["x"] - lx) < tolerance:
        return "west"
    if abs(record["x"] - ux) < tolerance:
        return "east"
    if abs(record["y"] - ly) < tolerance:
        return "south"
    if abs(record["y"] - uy) < tolerance:
        return "north"
    return "inside"


def check_pins(report, layout):
    width = layout.die[2] - layout.die[0]
    wrong, unknown, unplaced = [], [], []
    for name, record in layout.pins.items():
        if record["net"] in ("VDD", "VSS"):
            continue
        if record["x"] is None:
            unplaced.append(name)
            continue
        rule = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if rule is None:
            unknown.append(name)
            continue
        side = pin_side(layout, record)
        expected = rule.split("-")[0]
        if side != expected or (rule == "south-west" and record["x"] > layout.die[0] + width / 4):
            wrong.append(f"{name} on {side} at x {record['x']:.2f}")
    signal_pins = [name for name, record in layout.pins.items() if record["net"] not in ("VDD", "VSS")]
    report.result("pins placed", not unplaced, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)}")
    report.result("pins known", not unknown, f"{len(unknown)} ports without a side rule" + (f": {unknown[:5]}" if unknown else ""))
    report.result("pin sides", not wrong, f"{len(wrong)} ports off their edge" + (f": {wrong[:5]}" if wrong else ""))


def check_pass_through(report, layout, netlist, core):
    pairs = misaligned = 0
    missing = []
    for source, target, width in PT_BUSES:
        for bit in range(width):
            name_in = f"{source}[{bit}]" if width > 1 else source
            name_out = f"{target}[{bit}]" if width > 1 else target
            if name_in not in layout.pins or name_out not in layout.pins:
                missing.append(name_in)
                continue
            pairs += 1
            if layout.pins[name_in]["x"] != layout.pins[name_out]["x"]:
                misaligned += 1
    report.result("pass-through pins", pairs == PT_WIDTH and not missing, f"{pairs} pairs of {PT_WIDTH}")
    report.result("pass-through order", pairs > 0 and misaligned == 0,
                  f"{misaligned} bits where the south x differs from the north x")

    height = core[3] - core[1]
    first, second = set(), set()
    for name, record in layout.pins.items():
        if name.startswith("pt_in_") and record["net"]:
            first.update(inst for inst, pin in netlist.sinks(record["net"]) if pin == "D")
        if name.startswith("pt_out_") and record["net"]:
            driver = netlist.source(record["net"])
            if driver:
                second.add(driver[0])
    north = [inst for inst in first if layout.components[inst]["y"] >= core[3] - 0.15 * height]
    south = [inst for inst in second if layout.components[inst]["y"] <= core[1] + 0.15 * height]
    report.result("pass-through stages", len(first) == PT_WIDTH and len(second) == PT_WIDTH,
                  f"{len(first)} first-stage and {len(second)} second-stage registers")
    report.result("pass-through places", len(north) == len(first) and len(south) == len(second),
                  f"{len(north)} first stage by the north edge, {len(south)} second stage by the south edge")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"clock": words[2], "length": int(words[3]), "flops": []}
            elif current is None:
                raise ValueError(f"{path}: flop before the first chain line: {line}")
            else:
                chains[current]["flops"].append(unescape(line))
    return chains


def parse_chain_plan(text):
    plan = {}
    for clock, numbers in re.findall(r"(\w+)\s*\{([\d\s]+)\}", text):
        for number in numbers.split():
            plan[int(number)] = clock
    return plan


def check_scan(report, layout, netlist, chains_path, settings, config_text):
    plan = parse_chain_plan(config_text[config_text.index("set scan_chains"):])
    chains = read_chains(chains_path)
    report.result("scan chain count", sorted(chains) == sorted(plan) and len(chains) == 8,
                  f"{len(chains)} chains, planned {sorted(plan)}")

    scan_flops = {name for name, record in layout.components.items() if record["master"].startswith("sg13g2_sdf")}
    plain_flops = {name for name, record in layout.components.items()
                   if re.match(r"sg13g2_dfr", record["master"])}
    report.result("scan flops", not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops left")

    domains = netlist.clock_domains(sorted(set(plan.values())))
    chained = defaultdict(int)
    crossing, broken, wrong_clock = [], [], []
    for number, chain in sorted(chains.items()):
        flops = chain["flops"]
        if chain["clock"] != plan.get(number):
            wrong_clock.append(f"chain {number} on {chain['clock']}")
        if len(flops) != chain["length"]:
            broken.append(f"chain {number} lists {len(flops)} of {chain['length']} flops")
        for flop in flops:
            chained[flop] += 1
            if flop not in layout.components:
                broken.append(f"{flop} not in the layout")
                continue
            if domains.get(flop) != {chain["clock"]}:
                crossing.append(f"{flop} in chain {number} on {sorted(domains.get(flop, []))}")
        if not flops:
            continue
        links = [(netlist.port_net.get(f"scan_in[{number}]"), flops[0])]
        links += [(netlist.net_of.get((previous, "Q")), flop) for previous, flop in zip(flops, flops[1:])]
        for net, flop in links:
            if net is None or (flop, "SCD") not in [(inst, pin) for inst, pin in netlist.sinks(net)]:
                broken.append(f"chain {number} does not reach {flop}/SCD")
        last = netlist.net_of.get((flops[-1], "Q"))
        if last is None or not netlist.reaches_port(last, f"scan_out[{number}]"):
            broken.append(f"chain {number} does not reach scan_out[{number}]")
    report.result("scan chain clocks", not wrong_clock, f"{len(wrong_clock)} chains off their planned clock")
    report.result("scan chain links", not broken, f"{len(broken)} broken links" + (f": {broken[:3]}" if broken else ""))
    report.result("scan chain domains", not crossing,
                  f"{len(crossing)} flops off their chain's clock" + (f": {crossing[:3]}" if crossing else ""))
    missing = sorted(scan_flops - set(chained))
    doubled = sorted(flop for flop, count in chained.items() if count > 1)
    report.result("scan coverage", not missing and not doubled,
                  f"{len(missing)} scan flops in no chain, {len(doubled)} in two")

    by_clock = defaultdict(list)
    for number, chain in chains.items():
        by_clock[chain["clock"]].append(len(chain["flops"]))
    for clock, lengths in sorted(by_clock.items()):
        spread = max(lengths) - min(lengths)
        report.result("scan balance", spread <= 2 + 0.01 * max(lengths),
                      f"{clock}: lengths {min(lengths)} to {max(lengths)}")

    pattern = settings.get("sync_pattern", "*sync.*")
    order = {}
    for number, chain in chains.items():
        for position, flop in enumerate(chain["flops"]):
            order[flop] = (number, position, len(chain["flops"]))
    sync_flops = [flop for flop in scan_flops if fnmatch.fnmatchcase(flop, pattern)]
    groups = defaultdict(set)
    for flop in sync_flops:
        groups[flop.rsplit(".", 1)[0]].add(flop)
    bad_ends = []
    first_stages = 0
    for members in groups.values():
        for flop in members:
            source = netlist.source(netlist.net_of.get((flop, "D")))
            if source and source[0] in members and source[2] % 2 == 0:
                continue
            followers = [inst for inst, pin in netlist.sinks(netlist.net_of.get((flop, "Q")))
                         if pin == "D" and inst in members]
            if not followers:
                continue
            first_stages += 1
            if flop not in order:
                continue
            number, position, length = order[flop]
            if position == length - 1:
                bad_ends.append(f"chain {number} ends on {flop}")
            elif chains[number]["flops"][position + 1] not in followers:
                bad_ends.append(f"{flop} is followed by another than its second stage")
    report.result("scan synchronisers", not bad_ends,
                  f"{first_stages} first stages, {len(bad_ends)} misplaced" + (f": {bad_ends[:3]}" if bad_ends else ""))

    enable_net = netlist.port_net.get("scan_en")
    enabled = {inst for inst, pin in netlist.sinks(enable_net) if pin == "SCE"} if enable_net else set()
    stray = [flop for flop in scan_flops if flop not in enabled]
    report.result("scan enable", not stray, f"{len(scan_flops) - len(stray)} of {len(scan_flops)} enables fed by scan_en")


def check_layers(report, layout, settings):
    def layer_span(value):
        match = re.fullmatch(r"(Metal\d)-(Metal\d)", value or "")
        return match.groups() if match else None

    for key in ("signal_layers", "clock_layers"):
        span = layer_span(settings.get(key))
        report.result("routing layers", span is not None and all(layer in LAYER_RANGE for layer in span),
                      f"{key} {settings.get(key)}")
    stray = sorted({layer for layers in layout.net_layers.values() for layer in layers} - set(LAYER_RANGE))
    report.result("signal wires", not stray, f"signal wiring on {stray}" if stray else "no signal wire above Metal5")
    supply_layers = set().union(*layout.special_layers.values()) if layout.special_layers else set()
    pin_layers = layout.pin_layers.get("VDD", set()) | layout.pin_layers.get("VSS", set())
    report.result("supply layers", "TopMetal2" not in supply_layers and pin_layers == {"TopMetal1"},
                  f"grid on {sorted(supply_layers)}, supply pins on {sorted(pin_layers)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan rules.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--config", default="flow/dingle_tps/config.tcl", help="block settings of the flow")
    parser.add_argument("--chains", help="scan chain list; without it the chains are not judged")
    parser.add_argument("--utilisation", nargs=2, type=float, metavar=("MIN", "MAX"),
                        help="bounds on utilisation in percent; without them it is only reported")
    arguments = parser.parse_args()

    with open(arguments.config) as handle:
        config_text = handle.read()
    settings = read_settings(arguments.config)
    library = Library()
    for path in CELL_LEFS + [os.path.join(SRAM_LEF_DIR, name) for name in sorted(os.listdir(SRAM_LEF_DIR))]:
        library.read(path)
    layout = Layout(arguments.def_path)
    netlist = Netlist(layout, library)
    report = Report()

    if not layout.rows or not layout.components or not layout.pins:
        report.result("layout read", False, f"{arguments.def_path} lacks rows, components or pins")
        return 1
    unknown = sorted({record["master"] for record in layout.components.values()} - set(library.size))
    report.result("masters known", not unknown, f"{len(unknown)} masters without a LEF" + (f": {unknown[:3]}" if unknown else ""))
    if unknown:
        return 1

    core = check_outline(report, layout, library)
    check_utilisation(report, layout, library, core, arguments.utilisation)
    check_macros(report, layout, library, core, float(settings["macro_halo"]))
    check_pins(report, layout)
    check_pass_through(report, layout, netlist, core)
    if arguments.chains:
        check_scan(report, layout, netlist, arguments.chains, settings, config_text)
    else:
        report.note("scan", "chains not judged: no chain list given")
    check_layers(report, layout, settings)

    print(f"{report.failures} failed" if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
