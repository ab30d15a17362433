#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_to_enable.py    Gated registers of a flat design made enabled
# ----------------------------------------------------------------------
# Usage: gate_to_enable.py FLAT.json OUT.json
# Reads a flattened design of the survivor proof harness (top proof_top,
# one clock port clk) in the synthesis tool's JSON form. Every register
# whose clock is the output of an AND of clk and an enable (the clock
# gate model tests/survivors/icg_enable.sv) is clocked by clk instead
# and loads only while that enable is high. Any other clocked cell, or a
# clock that is neither clk nor such an AND, is an error (exit 1).

import json
import re
import sys

STATE = re.compile(r"^\$(.*ff.*|.*latch.*|mem.*|sr)$")
ONE = "00000000000000000000000000000001"

if len(sys.argv) != 3:
    sys.exit("usage: gate_to_enable.py FLAT.json OUT.json")

with open(sys.argv[1]) as file:
    design = json.load(file)

module = design["modules"].get("proof_top")
if module is None:
    sys.exit("gate_to_enable: no module proof_top")
clk = module["ports"].get("clk", {}).get("bits", [])
if len(clk) != 1:
    sys.exit("gate_to_enable: proof_top has no one-bit port clk")
clk = clk[0]

drivers = {}
for name, cell in module["cells"].items():
    for port, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][port]:
                drivers[bit] = (name, cell)

on_clk = 0
gated = 0
gates = set()
for name, cell in module["cells"].items():
    if cell["type"] == "$check" and cell["connections"].get("TRG"):
        sys.exit(f"gate_to_enable: {name} is a clocked check, which is not handled")
    if cell["type"] != "$dff":
        if STATE.match(cell["type"]):
            sys.exit(f"gate_to_enable: {name} is a {cell['type']}, which is not handled")
        continue
    if cell["parameters"].get("CLK_POLARITY") != ONE:
        sys.exit(f"gate_to_enable: {name} is clocked on the falling edge")
    (bit,) = cell["connections"]["CLK"]
    if bit == clk:
        on_clk += 1
        continue
    gate_name, gate = drivers.get(bit, (None, None))
    if gate is None or gate["type"] != "$and" or gate["connections"]["A"] != [clk] \
       or len(gate["connections"]["B"]) != 1:
        sys.exit(f"gate_to_enable: the clock of {name} is not clk or clk ANDed with an enable")
    cell["type"] = "$dffe"
    cell["parameters"]["EN_POLARITY"] = ONE
    cell["connections"]["CLK"] = [clk]
    cell["connections"]["EN"] = gate["connections"]["B"]
    cell["port_directions"]["EN"] = "input"
    gated += 1
    gates.add(gate_name)

if gated == 0 or len(gates) < 2:
    sys.exit(f"gate_to_enable: {gated} gated registers behind {len(gates)} gates, expected both slices' gates")

with open(sys.argv[2], "w") as file:
    json.dump(design, file)
print(f"gate_to_enable: {on_clk} registers on clk, {gated} behind {len(gates)} clock gates made enabled")
