#!/usr/bin/env python3
"""A copy of an SDF file without the timing checks of the named cell types, or with every IOPATH
row of one instance raised to one delay."""

import argparse
import re
import sys

CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')


def depth_change(line):
    # escaped characters in names are never parentheses of the file
    line = re.sub(r"\\.", "", line)
    return line.count("(") - line.count(")")


def without_checks(entry):
    """The lines of one CELL entry less its TIMINGCHECK groups, and the number of checks left out."""
    kept = []
    checks = 0
    skipping = None
    depth = 0
    for line in entry:
        if skipping is None and line.strip() == "(TIMINGCHECK":
            skipping = depth
        elif skipping is not None and depth == skipping + 1 and line.strip().startswith("("):
            checks += 1
        if skipping is None:
            kept.append(line)
        depth += depth_change(line)
        if skipping is not None and depth == skipping:
            skipping = None
    return kept, checks


def raised(entry, delay):
    """The lines of one CELL entry with every value of its IOPATH rows set to delay."""
    count = 0
    lines = []
    for line in entry:
        if line.strip().startswith("(IOPATH"):
            line = re.sub(r"\([-0-9.]*:[-0-9.]*:[-0-9.]*\)", f"({delay}::{delay})", line)
            count += 1
        lines.append(line)
    return lines, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--cells", nargs="+", default=[], help="cell types whose timing checks are left out")
    parser.add_argument("--raise", nargs=2, dest="raised", metavar=("INSTANCE", "DELAY"),
                        help="an instance as the netlist names it, and the delay of its IOPATH rows")
    arguments = parser.parse_args()
    if not arguments.cells and not arguments.raised:
        sys.exit("sdf_cells: nothing to change")
    raised_rows = 0
    if arguments.raised:
        # the file escapes every character of a name that is not a word character
        instance = re.sub(r"(\W)", r"\\\1", arguments.raised[0])

    entries = {name: 0 for name in arguments.cells}
    checks = {name: 0 for name in arguments.cells}
    depth = 0
    entry = None
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for line in source:
            # an entry opens at depth 1 with a line of its own and closes back at depth 1
            if entry is None and depth == 1 and line.strip() == "(CELL":
                entry = [line]
            elif entry is not None:
                entry.append(line)
            else:
                target.write(line)
            depth += depth_change(line)
            if entry is not None and depth == 1:
                celltype = next((match.group(1) for match in map(CELLTYPE.match, entry) if match), None)
                if celltype is None:
                    sys.exit(f"sdf_cells: a CELL entry of {arguments.input} has no CELLTYPE")
                if celltype in entries:
                    entry, count = without_checks(entry)
                    entries[celltype] += 1
                    checks[celltype] += count
                if arguments.raised and any(line.strip() == f"(INSTANCE {instance})" for line in entry):
                    entry, count = raised(entry, arguments.raised[1])
                    raised_rows += count
                target.writelines(entry)
                entry = None
    if depth != 0 or entry is not None:
        sys.exit(f"sdf_cells: {arguments.input} ends inside a group")
    missing = [name for name, count in entries.items() if count == 0]
    if missing:
        sys.exit(f"sdf_cells: no CELL entry of type {' '.join(missing)} in {arguments.input}")
    if arguments.raised and raised_rows == 0:
        sys.exit(f"sdf_cells: no IOPATH row of {arguments.raised[0]} in {arguments.input}")
    changes = [f"{checks[name]} timing checks of {entries[name]} {name} cells left out" for name in arguments.cells]
    if arguments.raised:
        changes.append(f"{raised_rows} IOPATH rows of {arguments.raised[0]} raised to {arguments.raised[1]}")
    print("sdf_cells: " + ", ".join(changes))


if __name__ == "__main__":
    main()
