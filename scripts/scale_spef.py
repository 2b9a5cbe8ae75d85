#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scale_spef.py : a SPEF's capacitances times one factor
# ----------------------------------------------------------------------------

import argparse
import os
import sys


class SpefError(Exception):
    """A line that the scaler does not read; nothing is written."""


def number(word, source, line):
    try:
        value = float(word)
    except ValueError:
        raise SpefError(f"{source} line {line}: '{word}' is no number")
    if value < 0:
        raise SpefError(f"{source} line {line}: negative capacitance {word}")
    return value


# Every capacitance is scaled: the net totals of *D_NET and the ground and
# coupling values of *CAP. Resistances, connections and the header stay.
def scale(source, factor, target, note):
    nets = ground = coupling = 0
    section = None
    in_net = False
    units = None
    buffer = []
    with open(source) as lines, open(target, "w") as out:
        for count, line in enumerate(lines, 1):
            first = line[:1]
            if first == "*":
                section = line.split(None, 1)[0]
                if section == "*C_UNIT":
                    units = line.split()[1:]
                    buffer.append(line)
                    if note:
                        buffer.append(f"// {note}\n")
                    continue
                if section == "*D_NET":
                    words = line.split()
                    if len(words) != 3 or in_net:
                        raise SpefError(f"{source} line {count}: unexpected *D_NET line")
                    line = f"*D_NET {words[1]} {number(words[2], source, count) * factor:.6g}\n"
                    nets += 1
                    in_net = True
                elif section == "*END":
                    if not in_net:
                        raise SpefError(f"{source} line {count}: *END outside a net")
                    in_net = False
                elif section in ("*CAP", "*RES", "*CONN", "*INDUC"):
                    if not in_net:
                        raise SpefError(f"{source} line {count}: {section} outside a net")
                elif in_net and section not in ("*I", "*P", "*N"):
                    raise SpefError(f"{source} line {count}: {section} inside a net")
            elif section == "*CAP" and line.strip():
                head, _, value = line.rstrip().rpartition(" ")
                fields = len(head.split())
                if fields == 2:
                    ground += 1
                elif fields == 3:
                    coupling += 1
                else:
                    raise SpefError(f"{source} line {count}: a capacitance needs 3 or 4 fields, not {fields + 1}")
                line = f"{head} {number(value, source, count) * factor:.6g}\n"
            buffer.append(line)
            if len(buffer) >= 65536:
                out.writelines(buffer)
                buffer = []
        out.writelines(buffer)
    if units is None:
        raise SpefError(f"{source}: no *C_UNIT line")
    if in_net:
        raise SpefError(f"{source}: ends inside a net")
    if not nets:
        raise SpefError(f"{source}: no *D_NET")
    return nets, ground, coupling


def main():
    parser = argparse.ArgumentParser(description="Write a SPEF with every capacitance multiplied by a factor.")
    parser.add_argument("source", help="SPEF to read")
    parser.add_argument("factor", type=float, help="factor on every capacitance, above 0")
    parser.add_argument("target", help="SPEF to write")
    parser.add_argument("--note", default="", help="comment line written below *C_UNIT")
    args = parser.parse_args()
    if args.factor <= 0:
        parser.error("the factor must be above 0")
    if os.path.abspath(args.source) == os.path.abspath(args.target):
        parser.error("the target must differ from the source")

    # A failed run leaves no target behind.
    partial = args.target + ".part"
    try:
        nets, ground, coupling = scale(args.source, args.factor, partial, args.note)
    except (SpefError, OSError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        print(f"scale_spef: {error}", file=sys.stderr)
        return 1
    os.replace(partial, args.target)
    print(f"scale_spef: {nets} nets, {ground} ground and {coupling} coupling capacitances "
          f"times {args.factor:g} in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
