# ----------------------------------------------------------------------------
# check_split_nets.py : routed nets that wire ordering splits
# ----------------------------------------------------------------------------

# Run under OpenROAD's Python: openroad -python -exit check_split_nets.py ...
# The DEF's wires are ordered as sign-off's extraction orders them before it
# extracts, so a net listed here gets no or partial parasitics there even
# where its shapes touch.

import argparse
import os
import sys

import odb
import openroad

LISTED_END = "# end of list"


def parse_args():
    parser = argparse.ArgumentParser(prog="check_split_nets.py")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--list", help="write the failing nets to this file and exit 0 once checked")
    return parser.parse_args()


def read_layout(def_file, lefs):
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            raise SystemExit("check_split_nets: no file %s" % path)
    # The design crashes OpenROAD once its Tech is garbage, so both are returned.
    tech = openroad.Tech()
    design = openroad.Design(tech)
    # A failing Tcl command returns its message rather than raising.
    for command, path in [("read_lef", lef) for lef in lefs] + [("read_def", def_file)]:
        if design.evalTclString("catch {%s {%s}}" % (command, path)) != "0":
            raise SystemExit("check_split_nets: %s could not read %s" % (command, path))
    block = design.getBlock()
    if block is None:
        raise SystemExit("check_split_nets: %s holds no block" % def_file)
    return tech, design, block


def terminal_name(term):
    if isinstance(term, odb.dbITerm):
        return "%s/%s" % (term.getInst().getName(), term.getMTerm().getName())
    return term.getName()


def driver_name(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return terminal_name(iterm)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return terminal_name(bterm)
    return "-"


# Each PATH of an ordered wire starts a piece that no junction joins to the
# pieces before it, so terminals in two pieces have no resistor between them.
def wire_pieces(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    piece_of = {}
    pieces = []
    current = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            current = len(pieces)
            pieces.append(set())
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            current = piece_of[decoder.getJunctionValue()]
        elif opcode == odb.dbWireDecoder.ITERM:
            pieces[current].add(terminal_name(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            pieces[current].add(terminal_name(decoder.getBTerm()))
        piece_of[decoder.getJunctionId()] = current
        opcode = decoder.next()
    return [piece for piece in pieces if piece]


def check_net(net):
    terminals = {terminal_name(term) for term in list(net.getITerms()) + list(net.getBTerms())}
    if len(terminals) < 2:
        return None
    wire = net.getWire()
    if wire is None:
        return "unrouted, %d terminals" % len(terminals)
    pieces = wire_pieces(wire)
    reached = set().union(*pieces) if pieces else set()
    missing = sorted(terminals - reached)
    if len(pieces) == 1 and not missing:
        return None
    words = ["%d pieces" % len(pieces)]
    words += ["{%s}" % " ".join(sorted(piece)[:4] + (["..."] if len(piece) > 4 else [])) for piece in pieces[:3]]
    if missing:
        words.append("not reached: %s" % " ".join(missing[:4] + (["..."] if len(missing) > 4 else [])))
    return ", ".join(words)


def main():
    args = parse_args()
    tech, design, block = read_layout(args.def_file, args.lef)
    odb.orderWires(design.getLogger(), block)

    checked = 0
    failing = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        fault = check_net(net)
        if fault is None and net.getWire() is None:
            continue
        checked += 1
        if fault is not None:
            failing.append((net.getName(), driver_name(net), fault))

    for name, driver, fault in failing:
        print("split  %-24s driver %-24s %s" % (name, driver, fault))
    if not checked:
        raise SystemExit("check_split_nets: no routed net in %s" % args.def_file)
    verdict = "FAIL" if failing else "PASS"
    print("%s  split nets  %d of %d routed nets split by wire ordering (%s)"
          % (verdict, len(failing), checked, args.def_file))

    if args.list:
        partial = args.list + ".partial"
        with open(partial, "w") as handle:
            handle.write("# nets of %s that wire ordering splits\n" % args.def_file)
            for name, driver, fault in failing:
                handle.write("%s\n" % name)
            handle.write("%s, %d of %d nets\n" % (LISTED_END, len(failing), checked))
        os.replace(partial, args.list)
        return 0
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
