#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py : IR-drop feed points at the chip grid crossings
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Assumed chip grid
# ----------------------------------------------------------------------------

# TopMetal2 straps of the chip, running east to west (along x) across the
# whole block. Strap i has its centre at OFFSET + i * PITCH / len(NETS) above
# the block's lower die edge and carries NETS[i % len(NETS)]; so each net
# repeats at PITCH.
CHIP_TM2_WIDTH = 10.0            # um
CHIP_TM2_PITCH = 100.8           # um, from one strap of a net to the next of that net
CHIP_TM2_OFFSET = 24.0           # um, centre of the lowest strap above the die's lower edge
CHIP_TM2_NETS = ("VDD", "VSS")   # order from the south edge

# The kit's TopMetal2 rules that the assumed straps must keep (IHP SG13G2
# main rules TM2.a, TM2.b, TM2.bR).
TM2_MIN_WIDTH = 2.0
TM2_MIN_SPACE = 2.0
TM2_WIDE_SPACE = 5.0             # TM2.bR: a line wider than 5 um, parallel over 50 um
TM2_WIDE_WIDTH = 5.0
TM2_WIDE_RUN = 50.0

BLOCK_LAYER = "TopMetal1"
DEFAULT_DEF = "build/flow/final.def"
DEFAULT_OUT = "signoff/power_sources.toml"


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NEW"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}


def read_def(path):
    """(units per um, die box, {net: use}, {net: [(layer, xl, yl, xh, yh)]}) of a DEF's special nets."""
    units = die = None
    statements = []
    try:
        with open(path) as stream:
            section = None
            text = []
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                        if not match:
                            raise Failure(f"{path}:{number}: unreadable UNITS line")
                        units = int(match[1])
                    elif words[0] == "DIEAREA":
                        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                        if len(points) != 2:
                            raise Failure(f"{path}:{number}: DIEAREA is not a rectangle of two points")
                        (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                        die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    elif words[0] == "SPECIALNETS":
                        section = "SPECIALNETS"
                    continue
                if words[:2] == ["END", "SPECIALNETS"]:
                    section = "done"
                    break
                text.append(line)
                if line.rstrip().endswith(";"):
                    statements.append((number, " ".join(text)))
                    text = []
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{path}: {error}") from None
    if units is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        raise Failure(f"{path}: no DIEAREA line")
    if section != "done":
        raise Failure(f"{path}: no complete SPECIALNETS section")
    uses, shapes = {}, {}
    for number, statement in statements:
        name, use, found = parse_special_net(statement, f"{path}:{number}")
        uses[name] = use
        shapes[name] = found
    return units, die, uses, shapes


def parse_special_net(statement, where):
    """(name, USE, shapes) of one special net statement of a DEF."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise Failure(f"{where}: a special net statement that starts '{' '.join(tokens[:3])}'")
    name, use, shapes = tokens[1], None, []
    i = 2
    try:
        while i < len(tokens) - 1:
            token = tokens[i]
            if token == "+" and tokens[i + 1] == "USE":
                use = tokens[i + 2]
                i += 3
            elif token == "+" and tokens[i + 1] == "RECT":
                layer = tokens[i + 2]
                (x1, y1), i = point(tokens, i + 3, None)
                (x2, y2), i = point(tokens, i, (x1, y1))
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif token in PATH_STARTS or (token == "+" and tokens[i + 1] in PATH_STARTS):
                i += 1 if token != "+" else 2
                i = parse_path(tokens, i, shapes)
            else:
                i += 1
    except (IndexError, ValueError):
        raise Failure(f"{where}: unreadable wiring of special net {name}") from None
    return name, use, shapes


def point(tokens, i, last):
    """The point ( x y [ext] ) at tokens[i], with * for the last point's coordinate, and the index after it."""
    if tokens[i] != "(":
        raise ValueError
    close = tokens.index(")", i)
    values = tokens[i + 1:close]
    if len(values) not in (2, 3):
        raise ValueError
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def parse_path(tokens, i, shapes):
    """Adds the wire segments of one path (layer width [options] points [vias]) and returns the index after it."""
    layer, width = tokens[i], int(tokens[i + 1])
    i += 2
    while tokens[i] == "+" and tokens[i + 1] in PATH_OPTIONS:
        i += 3
    last, via_seen = None, False
    while i < len(tokens) - 1:
        token = tokens[i]
        if token == "(":
            here, i = point(tokens, i, last)
            if last is not None and not via_seen and width > 0:
                (x1, y1), (x2, y2) = last, here
                half = width // 2
                if x1 == x2:
                    shapes.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                elif y1 == y2:
                    shapes.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            last = here
        elif token in PATH_STARTS or token == "+":
            break
        elif token in ("DO", "BY", "STEP"):
            i += 3 if token == "STEP" else 2
        else:
            via_seen = True  # A via changes the layer; the rest of the path is not on this one.
            i += 1
    return i


# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

def chip_straps(units, die, width, pitch, offset, nets):
    """[(net, y centre, y low, y high)] in DEF units of the chip's TopMetal2 straps over the die."""
    step = round(pitch * units) / len(nets)
    if step != int(step):
        raise Failure(f"the chip straps' spacing {pitch / len(nets)} um is off the DEF's {1 / units} um grid")
    half, straps = round(width * units) / 2, []
    i = 0
    while True:
        centre = die[1] + round(offset * units) + i * int(step)
        if centre > die[3]:
            return straps
        if centre >= die[1]:
            straps.append((nets[i % len(nets)], centre, centre - half, centre + half))
        i += 1


def check_rules(width, pitch, nets):
    """The assumed TopMetal2 straps keep the kit's width and spacing rules."""
    space = pitch / len(nets) - width
    if width < TM2_MIN_WIDTH:
        raise Failure(f"chip TopMetal2 straps of {width} um are below TM2.a ({TM2_MIN_WIDTH} um)")
    need = TM2_WIDE_SPACE if width > TM2_WIDE_WIDTH else TM2_MIN_SPACE
    if space < need - 1e-9:
        raise Failure(f"chip TopMetal2 straps {space:.3f} um apart break TM2.b/TM2.bR (at least {need} um)")
    return space


def crossings(block, straps, nets):
    """{net: [(x, y)]} in DEF units: a chip strap of a net over an upright block strap of that net, wholly on it."""
    points = {}
    for net in nets:
        found = set()
        for _, xl, yl, xh, yh in block[net]:
            if xh - xl >= yh - yl:
                continue  # Not upright: it runs along the chip straps and crosses none.
            for strap_net, centre, low, high in straps:
                if strap_net == net and yl <= low and high <= yh:
                    found.add(((xl + xh) // 2, centre))
        points[net] = sorted(found, key=lambda p: (p[1], p[0]))
    return points


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def microns(value, units):
    return repr(round(value / units, 6))


def write_toml(path, def_path, units, points, width, pitch, offset, nets, counts):
    grid = (f"TopMetal2 straps {width:g} um wide, each net at a {pitch:g} um pitch, "
            f"the lowest centred {offset:g} um above the die's lower edge, nets {', '.join(nets)} from the south")
    lines = [
        f"# Generated by scripts/power_sources.py from {def_path} (the {BLOCK_LAYER} special wires) "
        f"and the assumed chip grid ({grid}); do not edit.",
        "# Each point is a crossing of a chip TopMetal2 strap with a block TopMetal1 strap of the same net.",
        "# " + "; ".join(f"{net}: {counts[net]} TopMetal1 straps, {len(points[net])} feed points" for net in points),
        "",
        "[power]",
    ]
    for net, found in points.items():
        lines.append(f"sources.{net} = [")
        for x, y in found:
            lines.append(f'  ["{BLOCK_LAYER}", {microns(x, units)}, {microns(y, units)}],')
        lines.append("]")
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0] if __doc__ else None)
    parser.add_argument("--def", dest="def_path", default=DEFAULT_DEF, help=f"routed DEF (default {DEFAULT_DEF})")
    parser.add_argument("--out", default=DEFAULT_OUT, help=f"TOML to write (default {DEFAULT_OUT})")
    parser.add_argument("--width", type=float, default=CHIP_TM2_WIDTH, help="chip TopMetal2 strap width, um")
    parser.add_argument("--pitch", type=float, default=CHIP_TM2_PITCH, help="chip TopMetal2 pitch of one net, um")
    parser.add_argument("--offset", type=float, default=CHIP_TM2_OFFSET,
                        help="centre of the lowest chip strap above the die's lower edge, um")
    parser.add_argument("--nets", default=",".join(CHIP_TM2_NETS), help="chip strap nets from the south, comma-separated")
    args = parser.parse_args()
    nets = tuple(net for net in args.nets.split(",") if net)
    try:
        space = check_rules(args.width, args.pitch, nets)
        units, die, uses, shapes = read_def(args.def_path)
        supplies = [net for net, use in uses.items() if use in ("POWER", "GROUND")]
        if not supplies:
            raise Failure(f"{args.def_path}: no special net with USE POWER or GROUND")
        if missing := [net for net in supplies if net not in nets]:
            raise Failure(f"the assumed chip grid has no TopMetal2 strap of {', '.join(missing)}")
        if extra := [net for net in nets if net not in supplies]:
            raise Failure(f"{args.def_path} has no supply net {', '.join(extra)} for the chip grid's straps")
        block = {net: [shape for shape in shapes[net] if shape[0] == BLOCK_LAYER] for net in supplies}
        if bare := [net for net in supplies if not block[net]]:
            raise Failure(f"{args.def_path}: {', '.join(bare)} has no {BLOCK_LAYER} strap")
        straps = chip_straps(units, die, args.width, args.pitch, args.offset, nets)
        points = crossings(block, straps, supplies)
        if lone := [net for net in supplies if not points[net]]:
            raise Failure(f"{', '.join(lone)}: no chip TopMetal2 strap crosses a {BLOCK_LAYER} strap of the same net")
    except Failure as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1
    counts = {net: len({(xl, xh) for _, xl, yl, xh, yh in block[net] if xh - xl < yh - yl}) for net in supplies}
    write_toml(args.out, args.def_path, units, points, args.width, args.pitch, args.offset, nets, counts)
    for net in supplies:
        rows = len({y for _, y in points[net]})
        print(f"{net}: {counts[net]} {BLOCK_LAYER} straps x {rows} TopMetal2 straps = {len(points[net])} feed points")
    print(f"TopMetal2 straps {args.width:g} um wide, {space:.2f} um apart; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
