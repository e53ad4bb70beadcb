#!/usr/bin/env python3
"""Simulation models of the standard cells that netlists use, written from the kit's Liberty."""

import argparse
import gzip
import re
import sys

# Flops and latches update this long after their clock or enable, in ns. Every clock edge then
# reaches every register through the zero-delay clock tree before any register output moves, so a
# deeper clock branch cannot let a flop take the new value of its neighbour.
REGISTER_DELAY_NS = 0.01

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
CELL = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
GROUP = re.compile(r"\b(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\b([a-z_]+)\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "wire", "assign", "reg", "always", "begin", "end"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError("unbalanced braces")


def top_groups(body):
    """Groups directly inside a cell, with their names and own attributes."""
    groups = []
    position = 0
    while True:
        match = GROUP.search(body, position)
        if not match:
            return groups
        open_brace = match.end() - 1
        inner = group_body(body, open_brace)
        outer = re.sub(r"\{[^{}]*\}", "", inner)
        while re.search(r"\{[^{}]*\}", outer):
            outer = re.sub(r"\{[^{}]*\}", "", outer)
        attributes = {key: value.strip('"') for key, value in ATTRIBUTE.findall(outer)}
        groups.append((match.group(1), match.group(2).strip().strip('"'), attributes, inner))
        position = open_brace + len(inner) + 2


def cell_attributes(body):
    outer = body
    while re.search(r"\{[^{}]*\}", outer):
        outer = re.sub(r"\{[^{}]*\}", "", outer)
    return {key: value.strip('"') for key, value in ATTRIBUTE.findall(outer)}


def expression(text):
    """A Liberty boolean function as a Verilog expression."""
    if "'" in text:
        raise ValueError(f"postfix negation in {text!r}")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]", text):
        raise ValueError(f"implicit AND in {text!r}")
    converted = text.replace("*", "&").replace("+", "|").replace("!", "~")
    converted = re.sub(r"\b([01])\b", r"1'b\1", converted)
    return converted


def cell_model(name, body):
    attributes = cell_attributes(body)
    groups = top_groups(body)
    pins = [(group_name, group_attributes) for kind, group_name, group_attributes, _ in groups if kind == "pin"]
    inputs = [pin for pin, pin_attributes in pins if pin_attributes.get("direction") == "input"]
    outputs = [(pin, pin_attributes) for pin, pin_attributes in pins if pin_attributes.get("direction") == "output"]
    for pin in inputs + [pin for pin, _ in outputs]:
        if pin in VERILOG_KEYWORDS:
            raise ValueError(f"{name}: pin {pin} is a Verilog keyword")

    lines = [f"module {name} ({', '.join([pin for pin, _ in outputs] + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]

    registers = [group for group in groups if group[0] in ("ff", "latch")]
    for kind, variables, register_attributes, _ in registers:
        state, inverse = [variable.strip() for variable in variables.split(",")]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if kind == "ff":
            clock = register_attributes["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock_pin = clock.lstrip("!").strip()
            clear = register_attributes.get("clear")
            preset = register_attributes.get("preset")
            events = [f"{edge} {clock_pin}"]
            if clear:
                lines.append(f"  wire clear_active = {expression(clear)};")
                events.append("posedge clear_active")
            if preset:
                lines.append(f"  wire preset_active = {expression(preset)};")
                events.append("posedge preset_active")
            lines.append(f"  always @({' or '.join(events)})")
            branch = "    "
            if clear:
                lines.append(f"    if (clear_active) {state} <= #{REGISTER_DELAY_NS} 1'b0;")
                branch = "    else "
            if preset:
                lines.append(f"{branch}if (preset_active) {state} <= #{REGISTER_DELAY_NS} 1'b1;")
                branch = "    else "
            lines.append(f"{branch}{state} <= #{REGISTER_DELAY_NS} {expression(register_attributes['next_state'])};")
        else:
            enable = expression(register_attributes["enable"])
            data = expression(register_attributes["data_in"])
            lines.append(f"  always @*")
            lines.append(f"    if ({enable}) {state} = {data};")

    # integrated clock gate, whose enable is latched while the clock is low
    if attributes.get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        header = [group for group in groups if group[0] == "statetable"]
        if not header or header[0][1].replace('"', "").split(",")[0].split() != ["CLK", "ENA", "SE"]:
            raise ValueError(f"{name}: unexpected clock gate table")
        lines.append("  reg IQ;")
        lines.append("  always @*")
        lines.append("    if (!CLK) IQ = ENA | SE;")
    elif attributes.get("clock_gating_integrated_cell"):
        raise ValueError(f"{name}: clock gate style {attributes['clock_gating_integrated_cell']}")

    for pin, pin_attributes in outputs:
        function = pin_attributes.get("function") or pin_attributes.get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules that other files define")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # cells that the netlists instantiate
    defined = set(arguments.skip)
    used = {}
    for path in arguments.netlist:
        text = read_text(path)
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for cell, _ in INSTANCE.findall(text):
            if cell not in ("module", "input", "output", "wire", "assign"):
                used.setdefault(cell, path)
    wanted = sorted(set(used) - defined)

    # their Liberty bodies
    bodies = {}
    for path in arguments.lib:
        text = read_text(path)
        for match in CELL.finditer(text):
            if match.group(1) in wanted and match.group(1) not in bodies:
                bodies[match.group(1)] = group_body(text, match.end() - 1)

    models = [f"// Cell models from Liberty, registers {REGISTER_DELAY_NS} ns after their edge", "`timescale 1ns/1ps", ""]
    physical = []
    for cell in wanted:
        if cell in bodies:
            models.append(cell_model(cell, bodies[cell]))
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            # physical cells without a function: no pins in the netlist
            models.append(f"module {cell};\nendmodule")
            physical.append(cell)
        else:
            sys.exit(f"liberty_cells: no Liberty cell {cell} (used in {used[cell]})")
        models.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(models))
    print(f"liberty_cells: {len(wanted)} cells, {len(physical)} without function, written to {arguments.out}")


if __name__ == "__main__":
    main()
