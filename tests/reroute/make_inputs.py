#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_inputs.py : small DEFs for the split-net check
# ----------------------------------------------------------------------------

# net42174 of the final revision and its nine cells, with the wires exactly
# as the ECO stage wrote them (split by wire ordering) and as the reroute
# stage wrote them (whole).

import sys
from pathlib import Path

CELLS = [
    ("_195570_", "sg13g2_a21o_1", 1347840, 404460, "N"),
    ("_195571_", "sg13g2_nor3_1", 1353600, 404460, "FN"),
    ("_195579_", "sg13g2_nor3_1", 1351200, 404460, "FN"),
    ("_195603_", "sg13g2_nor3_1", 1351200, 393120, "S"),
    ("_195605_", "sg13g2_nor3_1", 1359360, 393120, "S"),
    ("_195607_", "sg13g2_nor3_1", 1351680, 396900, "FN"),
    ("_195609_", "sg13g2_nor3_1", 1364160, 393120, "S"),
    ("_195611_", "sg13g2_nor3_1", 1361760, 393120, "S"),
    ("rebuffer42184", "sg13g2_buf_1", 1349760, 408240, "FS"),
]

PINS = ("( rebuffer42184 X ) ( _195570_ A1 ) ( _195571_ C ) ( _195579_ C ) ( _195609_ C ) ( _195611_ C )"
        " ( _195605_ C ) ( _195603_ B ) ( _195607_ C )")

PATCHES = [
    "Metal2 ( 1364640 395220 ) RECT ( -100 45 100 565 )",
    "Metal2 ( 1362240 395220 ) RECT ( -100 45 100 565 )",
    "Metal2 ( 1359840 395220 ) RECT ( -100 45 100 565 )",
    "Metal2 ( 1354080 406140 ) RECT ( -100 45 100 565 )",
]

# ECO stage, in the DEF's order
AS_ROUTED = PATCHES + [
    "Metal3 ( 1351200 406140 ) ( 1354080 * )",
    "Metal3 ( 1362240 395220 ) ( 1364640 * )",
    "Metal3 ( 1359840 395220 ) ( 1362240 * )",
    "Metal3 ( 1352160 395220 ) ( 1359840 * )",
    "Metal2 ( 1351680 398580 ) ( * 403200 )",
    "Metal2 ( 1351680 395220 ) ( * 398580 )",
    "Metal2 ( 1351200 406140 ) ( * 409080 )",
    "Metal2 ( 1351200 403200 ) ( * 406140 )",
    "Metal2 ( 1351200 406140 ) ( 1351680 * )",
    "Metal2 ( 1350240 406140 ) ( 1351200 * )",
    "Metal2 ( 1351200 403200 ) ( 1351680 * )",
    "Metal2 ( 1351680 395220 ) ( 1352160 * )",
    "Metal1 ( 1351680 398580 ) ( 1352160 * )",
    "Metal2 ( 1354080 406140 ) Via2_YX",
    "Metal2 ( 1351200 406140 ) Via2_YX",
    "Metal2 ( 1364640 395220 ) Via2_YX",
    "Metal2 ( 1362240 395220 ) Via2_YX",
    "Metal2 ( 1359840 395220 ) Via2_YX",
    "Metal2 ( 1352160 395220 ) Via2_YX",
    "Metal1 ( 1351200 409080 ) Via1_XY",
    "Metal1 ( 1354080 406140 ) Via1_XY",
    "Metal1 ( 1351680 406140 ) Via1_XY",
    "Metal1 ( 1350240 406140 ) Via1_XY",
    "Metal1 ( 1351680 398580 ) Via1_XY",
    "Metal1 ( 1364640 395220 ) Via1_YY",
    "Metal1 ( 1362240 395220 ) Via1_YY",
    "Metal1 ( 1359840 395220 ) Via1_XY",
    "Metal1 ( 1352160 395220 ) Via1_YY",
]

# Reroute stage
REROUTED = PATCHES + [
    "Metal3 ( 1351680 406140 ) ( 1354080 * )",
    "Metal3 ( 1362240 395220 ) ( 1364640 * )",
    "Metal3 ( 1359840 395220 ) ( 1362240 * )",
    "Metal3 ( 1352160 395220 ) ( 1359840 * )",
    "Metal2 ( 1351680 398580 ) ( * 406140 )",
    "Metal2 ( 1351680 395220 ) ( * 398580 )",
    "Metal2 ( 1351200 406140 ) ( * 409080 )",
    "Metal2 ( 1351200 406140 ) ( 1351680 * )",
    "Metal2 ( 1351680 395220 ) ( 1352160 * )",
    "Metal1 ( 1350240 406140 ) ( 1351680 * )",
    "Metal1 ( 1351680 398580 ) ( 1352160 * )",
    "Metal2 ( 1354080 406140 ) Via2_YX",
    "Metal2 ( 1351680 406140 ) Via2_YX",
    "Metal2 ( 1364640 395220 ) Via2_YX",
    "Metal2 ( 1362240 395220 ) Via2_YX",
    "Metal2 ( 1359840 395220 ) Via2_YX",
    "Metal2 ( 1352160 395220 ) Via2_YX",
    "Metal1 ( 1351200 409080 ) Via1_XY",
    "Metal1 ( 1354080 406140 ) Via1_XY",
    "Metal1 ( 1351680 406140 ) Via1_XY",
    "Metal1 ( 1351680 398580 ) Via1_XY",
    "Metal1 ( 1364640 395220 ) Via1_XY",
    "Metal1 ( 1362240 395220 ) Via1_XY",
    "Metal1 ( 1359840 395220 ) Via1_XY",
    "Metal1 ( 1352160 395220 ) Via1_YY",
]

DRIVER_VIA = "Metal1 ( 1351200 409080 ) Via1_XY"


def moved_after(wires, moved, anchor):
    rest = [wire for wire in wires if wire != moved]
    index = rest.index(anchor) + 1
    return rest[:index] + [moved] + rest[index:]


def write_def(path, wires):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN dingle_tps ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 1340000 385000 ) ( 1372000 417000 ) ;",
        "COMPONENTS %d ;" % len(CELLS),
    ]
    lines += ["    - %s %s + PLACED ( %d %d ) %s ;" % cell for cell in CELLS]
    lines += ["END COMPONENTS", "NETS 1 ;", "    - net42174 %s + USE SIGNAL" % PINS]
    if wires:
        lines.append("      + ROUTED %s" % wires[0])
        lines += ["      NEW %s" % wire for wire in wires[1:]]
    lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    write_def(out / "as_routed.def", AS_ROUTED)
    write_def(out / "rerouted.def", REROUTED)

    # Same shapes as the ECO stage's; only the order of two wires differs.
    write_def(out / "reordered.def", moved_after(AS_ROUTED, "Metal2 ( 1351200 406140 ) ( 1351680 * )",
                                                 "Metal2 ( 1350240 406140 ) ( 1351200 * )"))

    write_def(out / "first_via_removed.def", [wire for wire in REROUTED if wire != DRIVER_VIA])
    write_def(out / "unrouted.def", [])

    truncated = (out / "as_routed.def").read_text()
    (out / "truncated.def").write_text(truncated[: truncated.index("      NEW Metal2 ( 1351200 403200 )")])


if __name__ == "__main__":
    main()
