#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# open_proof_alias.py : unread register ports of a copy, on one clock
# ----------------------------------------------------------------------------

# A register with two names is turned into ports twice, and only the first
# name's input drives the logic. The other names are listed, so that the step
# check neither feeds nor compares them twice. The check takes one step per
# rising edge of clk, so a register on any other clock or edge fails here.

import json
import sys

design = json.load(open(sys.argv[1]))
module = design["modules"][sys.argv[2]]
ports = module["ports"]

clock = ports["clk"]["bits"]
for name, port in ports.items():
    if name.endswith(".c") and port["bits"] != clock:
        sys.exit(f"open_proof_alias: register {name[:-2]} is not clocked by the rising edge of clk")

read = set()
for cell in module["cells"].values():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "input":
            read.update(bit for bit in bits if isinstance(bit, int))
for port in ports.values():
    if port["direction"] == "output":
        read.update(bit for bit in port["bits"] if isinstance(bit, int))

for name, port in sorted(ports.items()):
    if name.endswith(".q") and not read.intersection(port["bits"]):
        print(name[:-2])
