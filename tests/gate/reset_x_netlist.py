#!/usr/bin/env python3
"""A copy of the four-state reset bench that runs on the netlists: every signal that the bench
reads inside the design is renamed to the netlist's cell pin or rebuilt from the netlist's flops."""

import argparse
import re
import sys

REFERENCE = re.compile(r"\bdut((?:\.[A-Za-z_]\w*)+)")
STRING = re.compile(r'"(?:\\.|[^"\\])*"')
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# A synchronized reset of the top is its synchronizer's output, test_mode ? rst_in_n : release_sync
RESETS = {
    "core_rst_n": ("u_core_reset_sync", "rst_core_n"),
    "reg_rst_n": ("u_reg_reset_sync", "rst_reg_n"),
}
PARTITION_SCOPE = re.compile(r"u_port[0-3]$")


def instance_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for cell, name in INSTANCE.findall(text):
        names[name[1:] if name.startswith("\\") else name] = cell
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = instance_names(arguments.top)
    partition = instance_names(arguments.partition)

    def cell_pin(scope, names, instance, pin):
        if instance not in names:
            sys.exit(f"reset_x_netlist: no instance {instance} in the netlist of {scope or 'the top'}")
        return f"dut{'.' + scope if scope else ''}.\\{instance} .{pin}"

    def flop(scope, names, prefix):
        matches = [name for name, cell in names.items() if name.startswith(prefix + "$") and cell.startswith("DFF")]
        if len(matches) != 1:
            sys.exit(f"reset_x_netlist: {len(matches)} flops named {prefix} in the netlist, expected one")
        return cell_pin(scope, names, matches[0], "QN")

    renamed = {}

    def rename(match):
        path = match.group(1)[1:].split(".")
        scope = ""
        names = top
        if len(path) > 1 and PARTITION_SCOPE.match(path[0]):
            scope = path.pop(0)
            names = partition
        # output of a named control buffer
        if len(path) == 2 and path[1] == "y":
            new = cell_pin(scope, names, f"{path[0]}.u_buf", "Y")
        elif not scope and len(path) == 1 and path[0] in RESETS:
            synchronizer, port = RESETS[path[0]]
            test_mode = cell_pin("", top, "u_test_mode_buf.u_buf", "Y")
            release = flop("", top, f"{synchronizer}.release_sync")
            new = f"({test_mode} ? {port} : !{release})"
        else:
            sys.exit(f"reset_x_netlist: no netlist signal for {match.group(0)} in {arguments.bench}")
        renamed[match.group(0)] = new
        return new

    lines = []
    with open(arguments.bench) as handle:
        for line in handle:
            # names in strings are messages, not references
            parts = []
            position = 0
            for literal in STRING.finditer(line):
                parts.append(REFERENCE.sub(rename, line[position:literal.start()]))
                parts.append(literal.group(0))
                position = literal.end()
            parts.append(REFERENCE.sub(rename, line[position:]))
            lines.append("".join(parts))

    if not renamed:
        sys.exit(f"reset_x_netlist: {arguments.bench} reads no signal inside the design")
    with open(arguments.out, "w") as handle:
        handle.write(f"// {arguments.bench} on the netlists, written by reset_x_netlist.py\n")
        handle.writelines(lines)
    for old, new in renamed.items():
        print(f"reset_x_netlist: {old} -> {new}")


if __name__ == "__main__":
    main()
