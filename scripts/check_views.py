#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : hand-off views against the routed layout
# ----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import io
import json
import os
import re
import sys
import time
import tomllib

SLACK_TOLERANCE_NS = 0.001
SIGNOFF_TOLERANCE_NS = 0.005
# Sign-off's capacitance factors on the kit's nominal extraction rules
CAPACITANCE_FACTORS = {"slow": 1.12, "fast": 0.88}
# Six significant digits in the written file
CAPACITANCE_TOLERANCE = 1e-5
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
MODEL_MODE = "func"

# Commands that a stand-alone SDC may hold
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_sense",
    "set_timing_derate",
}


class ReadError(Exception):
    """An input that cannot be read or parsed; it fails the check."""


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"INFO  {name:<22} {detail}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

class DefPins:
    """Design name, die and pins of a DEF; reading stops after the PINS section."""

    def __init__(self, path):
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        self.read(path)

    def read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        with handle:
            statement = []
            in_pins = False
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if not in_pins:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = tuple(value / self.units for value in numbers[:4])
                    elif words[0] == "PINS":
                        in_pins = True
                    elif words[0] in ("NETS", "SPECIALNETS"):
                        break
                    continue
                if words[:2] == ["END", "PINS"]:
                    break
                statement.extend(words)
                if statement[-1].endswith(";"):
                    self.read_pin(statement)
                    statement = []
        if self.design is None or self.die is None or self.units is None:
            raise ReadError(f"{path}: no DESIGN, UNITS or DIEAREA")
        if not self.pins:
            raise ReadError(f"{path}: no PINS section")

    def read_pin(self, words):
        name = words[1].replace("\\", "")
        pin = self.pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": set(), "count": 0})
        pin["count"] += 1
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                shapes = []
            elif word == "LAYER":
                box = [float(words[index + position]) for position in (3, 4, 7, 8)]
                shapes.append((words[index + 1], box))
                index += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
                if orient != "N":
                    raise ReadError(f"pin {name}: orientation {orient} is not read")
                for layer, box in shapes:
                    pin["shapes"].add((layer, rounded((box[0] + x) / self.units, (box[1] + y) / self.units,
                                                      (box[2] + x) / self.units, (box[3] + y) / self.units)))
                shapes = []
            index += 1


def rounded(*values):
    return tuple(round(value, 3) for value in values)


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

class LefMacro:
    def __init__(self, path):
        self.name = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = {}
        self.read(path)

    def read(self, path):
        pin = None
        layer = None
        in_obs = False
        for line in read_text(path).splitlines():
            words = line.replace(";", " ;").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if self.name is not None:
                    raise ReadError(f"{path}: more than one MACRO")
                self.name = words[1]
            elif key == "SIZE" and pin is None:
                self.size = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and pin is None:
                self.origin = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = self.pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": set(),
                                                      "count": 0})
                pin["count"] += 1
                layer = None
            elif key == "END" and pin is not None and len(words) > 1 and words[1] in self.pins:
                pin = None
            elif key == "OBS":
                in_obs = True
                layer = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER" and (pin is not None or in_obs):
                layer = words[1]
            elif key == "RECT" and layer is not None:
                box = rounded(*[float(word) for word in words[1:5]])
                if in_obs:
                    self.obstructions.setdefault(layer, set()).add(box)
                elif pin is not None:
                    pin["shapes"].add((layer, box))
        if self.name is None or self.size is None:
            raise ReadError(f"{path}: no MACRO with a SIZE")


def check_lef(report, lef_path, layout):
    lef = LefMacro(lef_path)
    x0, y0, x1, y1 = layout.die
    report.result("lef outline", lef.name == layout.design and lef.origin == (0.0, 0.0)
                  and (x0, y0) == (0.0, 0.0) and rounded(*lef.size) == rounded(x1, y1),
                  f"{lef.name} {lef.size[0]:g} x {lef.size[1]:g} um, DEF {layout.design} die "
                  f"({x0:g} {y0:g}) ({x1:g} {y1:g})")

    faults = []
    for name in sorted(set(layout.pins) | set(lef.pins)):
        ours, theirs = lef.pins.get(name), layout.pins.get(name)
        if theirs is None:
            faults.append(f"{name} is not a DEF pin")
        elif ours is None:
            faults.append(f"{name} missing")
        elif ours["count"] != 1:
            faults.append(f"{name} written {ours['count']} times")
        elif ours["direction"] != theirs["direction"]:
            faults.append(f"{name} {ours['direction']}, DEF {theirs['direction']}")
        elif ours["shapes"] != theirs["shapes"]:
            layers = sorted({layer for layer, _ in ours["shapes"]})
            wanted = sorted({layer for layer, _ in theirs["shapes"]})
            faults.append(f"{name} on {','.join(layers)} with {len(ours['shapes'])} shapes, "
                          f"DEF {','.join(wanted)} with {len(theirs['shapes'])}")
    supplies = {name: pin for name, pin in lef.pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name, pin in supplies.items():
        if {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
            faults.append(f"supply pin {name} not on {SUPPLY_LAYER} alone")
    layers = {}
    for pin in lef.pins.values():
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    report.result("lef pins", not faults and len(supplies) == 2,
                  f"{len(lef.pins)} pins, {len(supplies)} supplies, shapes by layer "
                  + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
                  + ("" if not faults else f"; {len(faults)} faults: " + "; ".join(faults[:5])))

    die = rounded(x0, y0, x1, y1)
    wrong = [layer for layer in OBSTRUCTION_LAYERS if die not in lef.obstructions.get(layer, set())]
    extra = sorted(set(lef.obstructions) - set(OBSTRUCTION_LAYERS))
    report.result("lef obstructions", not wrong and not extra,
                  f"whole die on {', '.join(sorted(lef.obstructions))}"
                  + (f"; not covered: {', '.join(wrong)}" if wrong else "")
                  + (f"; unexpected on {', '.join(extra)}" if extra else ""))


# ----------------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------------

def sdc_commands(path):
    """The commands of a Tcl file without comments, each as one string."""
    commands = []
    current = ""
    depth = 0
    for line in read_text(path).splitlines():
        if not current and (not line.strip() or line.lstrip().startswith("#")):
            continue
        current += line + "\n"
        depth += line.count("[") + line.count("{") - line.count("]") - line.count("}")
        if depth <= 0:
            commands.append(current.strip())
            current = ""
            depth = 0
    if current:
        raise ReadError(f"{path}: unbalanced brackets at the end")
    return commands


def query_names(command, query):
    names = []
    for body in re.findall(r"\[" + query + r" \{([^}]*)\}\]", command):
        names.extend(body.split())
    return names


class StandaloneSdc:
    def __init__(self, path):
        self.path = path
        self.commands = sdc_commands(path)
        self.faults = []
        self.input_clock = {}
        self.output_clock = {}
        self.no_hold = set()
        self.cased = set()
        self.clock_ports = set()
        self.ports = set()
        for command in self.commands:
            self.read(command)

    def read(self, command):
        word = command.split()[0]
        outside = re.sub(r"\{[^{}]*\}", "{}", command)
        if word not in SDC_COMMANDS:
            self.faults.append(f"'{word}' is no constraint command")
        if re.search(r"_[0-9a-f]{8,}_p_[A-Za-z]+", command):
            self.faults.append(f"a timer object stands unnamed in '{command[:60]}'")
        if "$" in outside:
            self.faults.append(f"a variable stands in '{command[:60]}'")
        if re.search(r"\[(?!(get_ports|get_pins|get_clocks|get_cells|get_nets|concat) )", outside):
            self.faults.append(f"a command other than a query is substituted in '{command[:60]}'")
        ports = query_names(command, "get_ports")
        self.ports.update(ports)
        clock = re.search(r"-clock (\S+)", command)
        if word == "set_input_delay" and clock:
            for port in ports:
                self.input_clock[port] = clock.group(1)
        elif word == "set_output_delay" and clock:
            for port in ports:
                self.output_clock[port] = clock.group(1)
        elif word == "set_false_path" and "-hold" in command.split() and "-to" not in command.split():
            self.no_hold.update(ports)
        elif word == "set_case_analysis":
            self.cased.update(ports)
        elif word == "create_clock":
            self.clock_ports.update(ports)


def check_sdc(report, views, design, netlist_ports):
    for mode in MODES:
        path = os.path.join(views, f"{design}_{mode}.sdc")
        sdc = StandaloneSdc(path)
        unknown = sorted(sdc.ports - netlist_ports)
        faults = sdc.faults + ([f"ports not in the netlist: {' '.join(unknown[:5])}"] if unknown else [])
        report.result(f"sdc {mode}", not faults and len(sdc.commands) > 0,
                      f"{len(sdc.commands)} commands, {len(sdc.ports)} ports named, "
                      f"{len(sdc.clock_ports)} clocks" + ("" if not faults else "; " + "; ".join(faults[:5])))


def read_slack_table(path):
    table = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        corner, check, group, slack = line.split()
        table[(corner, check, group)] = float(slack)
    if not table:
        raise ReadError(f"{path}: no slack")
    return table


def check_slack(report, folder, modes):
    for mode in modes:
        for table_name in [mode] + [f"{mode}_{corner}" for corner in CORNERS]:
            project = read_slack_table(os.path.join(folder, f"{table_name}_project.txt"))
            standalone = read_slack_table(os.path.join(folder, f"{table_name}_standalone.txt"))
            faults = []
            for key in sorted(set(project) | set(standalone)):
                if key not in project or key not in standalone:
                    faults.append(f"{' '.join(key)} only in the {'project' if key in project else 'stand-alone'} SDC")
                    continue
                if abs(project[key] - standalone[key]) > SLACK_TOLERANCE_NS:
                    faults.append(f"{' '.join(key)} {project[key]:+.4f} ns against {standalone[key]:+.4f} ns")
            worst = worst_by_check(standalone)
            report.result(f"sdc {table_name.replace('_', ' ')} slack", not faults,
                          f"{len(project)} worst slacks compared at {SLACK_TOLERANCE_NS * 1000:g} ps; "
                          + ", ".join(f"{corner} {check} {value:+.4f}" for (corner, check), value in sorted(worst.items()))
                          + ("" if not faults else f"; {len(faults)} differ: " + "; ".join(faults[:4])))


def worst_by_check(table):
    worst = {}
    for (corner, check, _), slack in table.items():
        worst[(corner, check)] = min(slack, worst.get((corner, check), slack))
    return worst


def read_signoff(path, name):
    """Sign-off's worst slacks: {(mode, corner, check): ns} from a report, or {(None, None, check): ns}
    over every mode and corner from the record of runs."""
    if path.endswith(".json"):
        try:
            figures = json.loads(read_text(path))["figures"]
        except (ValueError, KeyError) as error:
            raise ReadError(f"{path}: no figures ({error})")
        found = {}
        for key, value in figures.items():
            match = re.fullmatch(r"(setup|hold)_slack_(\w+?)_(slow|fast)_\w+_ns", key)
            if match and match.group(2) in MODES:
                found[(match.group(2), match.group(3), match.group(1))] = float(value)
        if len(found) != len(MODES) * len(CORNERS) * 2:
            raise ReadError(f"{path}: {len(found)} worst slacks by mode, corner and check, not "
                            f"{len(MODES) * len(CORNERS) * 2}")
        return found
    rows = list(csv.DictReader(io.StringIO(read_text(path))))
    found = {(None, None, row["figure"][:-len("_slack_ns")]): float(row["value"]) for row in rows
             if row.get("name") == name and row.get("figure") in ("setup_slack_ns", "hold_slack_ns")}
    if len(found) != 2:
        raise ReadError(f"{path}: no setup_slack_ns and hold_slack_ns rows of {name}")
    return found


# Worst setup and hold of the views, each mode and corner timed in a session
# of its own with its own stand-alone SDC, against sign-off's
def check_signoff(report, folder, path, name):
    signoff = read_signoff(path, name)
    views = {}
    for mode in MODES:
        for corner in CORNERS:
            table = read_slack_table(os.path.join(folder, f"{mode}_{corner}_standalone.txt"))
            for (table_corner, check), slack in worst_by_check(table).items():
                if table_corner != corner:
                    raise ReadError(f"{mode}_{corner}_standalone.txt: a row of the {table_corner} corner")
                views[(mode, corner, check)] = slack
    if len(views) != len(MODES) * len(CORNERS) * 2:
        raise ReadError(f"{folder}: {len(views)} worst slacks, not {len(MODES) * len(CORNERS) * 2}")
    if all(key[0] is None for key in signoff):
        for check in ("setup", "hold"):
            worst = min(slack for key, slack in views.items() if key[2] == check)
            views[(None, None, check)] = worst
    rows = []
    faults = []
    for key in sorted(signoff, key=lambda key: (str(key[0]), str(key[1]), key[2])):
        mode, corner, check = key
        view, theirs = views[key], signoff[key]
        label = " ".join(part for part in (mode, corner, check) if part) if mode else f"all {check}"
        rows.append(f"{label} {view:+.4f} against {theirs:+.4f}")
        if abs(view - theirs) > SIGNOFF_TOLERANCE_NS:
            faults.append(f"{label} differs by {(view - theirs) * 1000:+.1f} ps")
        if theirs >= 0 > view:
            faults.append(f"{label} negative where sign-off is not")
    report.result("signoff slack", not faults,
                  f"{len(signoff)} worst slacks (ns) within {SIGNOFF_TOLERANCE_NS * 1000:g} ps of {path}: "
                  + ", ".join(rows) + ("" if not faults else "; " + "; ".join(faults)))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_groups(text):
    """Nested groups of a Liberty file: (kind, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(end):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != end:
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                raise ReadError(f"Liberty ends inside '{name}'")
            if tokens[position] == ":":
                position += 1
                words = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    words.append(value(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(words)
            elif tokens[position] == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = statements("}")
                    position += 1
                    children.append((name, args, inner_attributes, inner_children))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise ReadError(f"Liberty: unexpected '{tokens[position]}' after '{name}'")
        return attributes, children

    _, top = statements(None)
    return top


def liberty_pins(group):
    kind, args, attributes, children = group
    pins = []
    for child in children:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(liberty_pins(child))
    return pins


def check_liberty(report, views, design, layout, sdc):
    direction_of = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for corner in CORNERS:
        path = os.path.join(views, f"{design}_{corner}.lib")
        top = liberty_groups(read_text(path))
        libraries = [group for group in top if group[0] == "library"]
        cells = [child for library in libraries for child in library[3] if child[0] == "cell"]
        if len(cells) != 1 or cells[0][1] != [design]:
            raise ReadError(f"{path}: not one cell {design}")
        pins = {}
        for kind, args, attributes, children in liberty_pins(cells[0]):
            for name in args:
                pins.setdefault(name, []).append((attributes, children))
        faults = []
        untimed = []
        timed = 0
        for name, pin in sorted(layout.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            found = pins.get(name, [])
            if len(found) != 1:
                faults.append(f"{name} written {len(found)} times")
                continue
            attributes, children = found[0]
            if attributes.get("direction") != direction_of.get(pin["direction"]):
                faults.append(f"{name} {attributes.get('direction')}, DEF {pin['direction']}")
                continue
            arcs = {(child[2].get("related_pin"), child[2].get("timing_type"))
                    for child in children if child[0] == "timing"}
            if name in sdc.clock_ports:
                if attributes.get("clock") != "true" or (name, "minimum_period") not in arcs:
                    faults.append(f"{name} is no clock with a period check")
                continue
            if not arcs:
                untimed.append(name)
                continue
            timed += 1
            if name in sdc.input_clock:
                clock = sdc.input_clock[name]
                wanted = {(clock, "setup_rising")} | (set() if name in sdc.no_hold else {(clock, "hold_rising")})
            elif name in sdc.output_clock:
                wanted = {(sdc.output_clock[name], "rising_edge")}
            else:
                wanted = set()
                if not any(related in sdc.clock_ports for related, _ in arcs):
                    faults.append(f"{name} has no arc of a clock")
            if not wanted <= arcs:
                faults.append(f"{name} lacks {', '.join(f'{kind} of {clock}' for clock, kind in sorted(wanted - arcs))}")
            others = sorted({related for related, _ in arcs} - {clock for clock, _ in wanted})
            if wanted and others:
                faults.append(f"{name} has arcs of {', '.join(others)}")
        extra = sorted(set(pins) - set(layout.pins))
        if extra:
            faults.append(f"not DEF ports: {' '.join(extra[:5])}")
        report.result(f"liberty {corner}", not faults,
                      f"{len(pins)} ports, {timed} with arcs of their clock, {len(sdc.clock_ports)} clocks, "
                      f"{len(untimed)} without arcs" + ("" if not faults else f"; {len(faults)} faults: "
                                                         + "; ".join(faults[:5])))
        yield corner, untimed


def check_untimed(report, untimed_by_corner, sdc, allowed):
    expected = sdc.cased | allowed
    for corner, untimed in untimed_by_corner:
        unexplained = sorted(set(untimed) - expected)
        report.result(f"liberty {corner} untimed", not unexplained,
                      f"{len(untimed)} ports without arcs, all held by case analysis in {MODEL_MODE} "
                      f"or listed as constant or unread" if not unexplained else
                      f"{len(unexplained)} ports without arcs and no reason: {' '.join(unexplained[:8])}")


def allowed_untimed(toml_path):
    with open(toml_path, "rb") as handle:
        config = tomllib.load(handle)
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            names.update(entry.get("names", []))
    return names


# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

def netlist_ports(path, design):
    text = read_text(path)
    header = re.search(r"module\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)(?:\n\s*wire|\n\s*\w+\s+\S+\s*\()",
                       text, re.S)
    if not header:
        raise ReadError(f"{path}: no module {design}")
    ports = set()
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 header.group(2)):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_netlist(report, views, design, layout, flow_netlist):
    copy = os.path.join(views, f"{design}.v")
    ports = netlist_ports(copy, design)
    signal = {name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    same = os.path.exists(flow_netlist) and digest(copy) == digest(flow_netlist)
    report.result("netlist", same and ports == signal,
                  f"{len(ports)} ports, {'equal to' if ports == signal else 'differ from'} the DEF's signal pins; "
                  f"{'a copy of' if same else 'not the same as'} {flow_netlist}")
    return ports


def spef_capacitance(line, section):
    """The capacitance of a *D_NET or *CAP line, or None for any other line."""
    if line.startswith("*D_NET "):
        return line.split()[-1]
    if section == "*CAP" and line.strip() and not line.startswith("*"):
        return line.split()[-1]
    return None


def compare_spef(nominal_path, path, factor):
    """Faults of a corner's SPEF against the nominal one it was scaled from."""
    faults = []
    counts = {"nets": 0, "capacitances": 0, "notes": 0}
    section = None
    try:
        nominal_file, corner_file = open(nominal_path), open(path)
    except OSError as error:
        raise ReadError(f"{error.filename}: {error.strerror}")
    with nominal_file, corner_file:
        number = 0
        for corner_line in corner_file:
            if corner_line.startswith("//"):
                counts["notes"] += 1
                if f"times {factor:g}" not in corner_line:
                    faults.append(f"note without the factor {factor:g}: {corner_line.strip()}")
                continue
            number += 1
            nominal_line = nominal_file.readline()
            if not nominal_line:
                faults.append(f"line {number} beyond the nominal file's end")
                break
            if nominal_line[:1] == "*":
                section = nominal_line.split(None, 1)[0]
                if section == "*D_NET":
                    counts["nets"] += 1
            wanted = spef_capacitance(nominal_line, section)
            if wanted is None:
                if corner_line != nominal_line:
                    faults.append(f"line {number} differs: '{corner_line.strip()[:50]}' against "
                                  f"'{nominal_line.strip()[:50]}'")
            else:
                got = spef_capacitance(corner_line, section)
                head, nominal_head = corner_line.rsplit(None, 1)[0], nominal_line.rsplit(None, 1)[0]
                counts["capacitances"] += 1
                try:
                    scaled = float(wanted) * factor
                    good = head == nominal_head and abs(float(got) - scaled) <= CAPACITANCE_TOLERANCE * scaled + 1e-12
                except (TypeError, ValueError):
                    good = False
                if not good:
                    faults.append(f"line {number}: '{corner_line.strip()[:50]}', nominal "
                                  f"'{nominal_line.strip()[:50]}' times {factor:g}")
            if len(faults) >= 5:
                break
        else:
            if nominal_file.readline():
                faults.append(f"ends at line {number}, before the nominal file")
    if counts["notes"] != 1 and not faults:
        faults.append(f"{counts['notes']} notes of the factor, not 1")
    return counts, faults


def check_spef(report, views, design, nominal):
    nominal = nominal or os.path.join(views, "work", f"{design}_nominal.spef")
    for corner in CORNERS:
        path = os.path.join(views, f"{design}_{corner}.spef")
        nets = 0
        name = None
        try:
            with open(path) as handle:
                for line in handle:
                    if line.startswith("*DESIGN "):
                        name = line.split('"')[1]
                    elif line.startswith("*D_NET "):
                        nets += 1
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        report.result(f"spef {corner}", name == design and nets > 0, f"design {name}, {nets} nets")

        factor = CAPACITANCE_FACTORS[corner]
        counts, faults = compare_spef(nominal, path, factor)
        report.result(f"spef {corner} scale", not faults and counts["nets"] == nets and counts["capacitances"] > 0,
                      f"{counts['capacitances']} capacitances of {counts['nets']} nets equal the nominal "
                      f"extraction's times {factor:g}, all else equal"
                      + ("" if not faults else f"; faults: " + "; ".join(faults)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed layout.")
    parser.add_argument("what", choices=["all", "lef", "liberty", "sdc", "slack", "netlist", "spef", "signoff"])
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the flow")
    parser.add_argument("--netlist", help="final netlist of the flow")
    parser.add_argument("--slack", help="folder of the slack tables")
    parser.add_argument("--modes", nargs="+", default=MODES, help="modes whose slack tables are compared")
    parser.add_argument("--config", default="signoff/dingle_tps.toml", help="sign-off configuration")
    parser.add_argument("--signoff", help="sign-off report.json, or the record of runs (CSV) with --name")
    parser.add_argument("--name", default="dingle_tps", help="configuration name in the record of runs")
    parser.add_argument("--nominal", help="nominal SPEF that the corners' files were scaled from; "
                        "default work/DESIGN_nominal.spef in the views folder")
    args = parser.parse_args()

    report = Report()
    start = time.time()
    try:
        layout = DefPins(args.def_path)
        design = layout.design
        if args.what in ("all", "lef"):
            check_lef(report, os.path.join(args.views, f"{design}.lef"), layout)
        if args.what in ("all", "netlist", "sdc"):
            if not args.netlist:
                raise ReadError("--netlist is needed")
            ports = check_netlist(report, args.views, design, layout, args.netlist)
        if args.what in ("all", "sdc"):
            check_sdc(report, args.views, design, ports)
        if args.what in ("all", "slack"):
            if not args.slack:
                raise ReadError("--slack is needed")
            check_slack(report, args.slack, args.modes)
        if args.what == "signoff":
            if not args.slack or not args.signoff:
                raise ReadError("--slack and --signoff are needed")
            check_signoff(report, args.slack, args.signoff, args.name)
        if args.what in ("all", "liberty"):
            sdc = StandaloneSdc(os.path.join(args.views, f"{design}_{MODEL_MODE}.sdc"))
            untimed = list(check_liberty(report, args.views, design, layout, sdc))
            check_untimed(report, untimed, sdc, allowed_untimed(args.config))
        if args.what in ("all", "spef"):
            check_spef(report, args.views, design, args.nominal)
    except (ReadError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        report.result("read", False, str(error))
    report.note("time", f"{time.time() - start:.1f} s")

    if report.failures:
        print(f"{report.failures} checks failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
