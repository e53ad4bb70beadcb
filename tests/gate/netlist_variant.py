#!/usr/bin/env python3
"""Netlist copies for the failing cases: broken scan chains, a changed gate in a scan flop's
capture cone, and macros on their faulty models."""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()(.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")

# Place of each macro in the BIST register: a partition's four, then the top's five
PARTITION_MACROS = {
    "u_replay_check.u_replay_ram.u_macro": 0,
    "u_release_buf.u_release_ram_even.u_macro": 1,
    "u_release_buf.u_release_ram_odd.u_macro": 2,
    "u_stream_cfg.u_cfg_ram.u_macro": 3,
}
TOP_MACROS = {
    "u_key_table.u_key_rf_b0_lo.u_macro": 0,
    "u_key_table.u_key_rf_b0_hi.u_macro": 1,
    "u_key_table.u_key_rf_b1_lo.u_macro": 2,
    "u_key_table.u_key_rf_b1_hi.u_macro": 3,
    "u_event_log.u_log_ram.u_macro": 4,
}
PARTITIONS = 4
PARTITION_MODULE = "ide_rx_port"
# Scan segments of a partition; partition P carries chains 8P to 8P + 7
SEGMENTS = 8


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(6))}
        yield match, match.group(2), plain(match.group(4)), pins


def scan_successors(text):
    """Scan path steps: the net into each scan flop, lockup latch, buffer, delay cell and inverter
    (clock inverters too, which repair may put on a scan path), and the net out."""
    steps = {}
    for _, cell, name, pins in instances(text):
        if cell.startswith("SDFH"):
            step = (pins.get("SI"), pins.get("QN"))
        elif cell.startswith("DLL") and "scan_lockup" in name:
            step = (pins.get("D"), pins.get("Q"))
        elif cell.startswith(("BUF", "CKINV", "HB", "INV")):
            step = (pins.get("A"), pins.get("Y"))
        else:
            continue
        steps.setdefault(step[0], []).append((name, cell, step[1]))
    return steps


def trace(text, start, depth, following=0):
    """The scan flop that is depth flops down the chain from the net start, through buffers, the
    delay cells of hold repair and the inverter pairs that repair puts on long nets; with following,
    a list of that flop and the next ones."""
    steps = scan_successors(text)
    net = start
    count = 0
    flops = []
    while True:
        frontier = [net]
        found = None
        while frontier and found is None:
            current = frontier.pop(0)
            for name, cell, output in steps.get(current, []):
                if cell.startswith(("SDFH", "DLL")):
                    if found is not None and found[0] != name:
                        sys.exit(f"netlist_variant: net {current} feeds two scan elements")
                    found = (name, cell, output)
                else:
                    frontier.append(output)
        if found is None:
            if flops:
                return flops
            sys.exit(f"netlist_variant: the chain from {start} ends after {count} flops")
        name, cell, net = found
        if cell.startswith("SDFH"):
            count += 1
            if count == depth and not following:
                return name
            if count >= depth:
                flops.append(name)
                if len(flops) > following:
                    return flops


def reconnect(text, instance_name, pin, new_net):
    """The text with one pin of one instance on another net, and the net it left, both as written
    in the netlist (an escaped name keeps the space that ends it)."""
    for match, _, name, pins in instances(text):
        if name != instance_name:
            continue
        body = match.group(6)
        pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
        old = pattern.search(body)
        body = body[:old.start()] + f".{pin}({new_net})" + body[old.end():]
        start, end = match.span(6)
        old_net = old.group(1).strip()
        if old_net.startswith("\\"):
            old_net += " "
        return text[:start] + body + text[end:], old_net
    sys.exit(f"netlist_variant: no instance {instance_name}")


def break_chains(arguments):
    """A copy of one level's netlist with a scan link cut, or the inputs of two scan flops swapped."""
    with open(arguments.netlist) as handle:
        text = handle.read()
    first_chain, first_depth = arguments.first
    first = trace(text, f"scan_in[{first_chain}]", first_depth)
    if arguments.mode == "cut":
        # the flop's scan input is left on a net that nothing drives
        text, old = reconnect(text, first, "SI", "scan_link_cut")
        text = re.sub(r"(\n\s*wire\s)", r"\n wire scan_link_cut;\1", text, count=1)
        print(f"netlist_variant: scan input of {first} (chain {first_chain}, flop {first_depth}) cut from {old}")
    else:
        second_chain, second_depth = arguments.second
        second = trace(text, f"scan_in[{second_chain}]", second_depth)
        text, first_old = reconnect(text, first, "SI", "SCAN_SWAP_PLACEHOLDER")
        text, second_old = reconnect(text, second, "SI", first_old)
        text = text.replace("SCAN_SWAP_PLACEHOLDER", second_old)
        print(f"netlist_variant: scan inputs of {first} (chain {first_chain}, flop {first_depth}) and "
              f"{second} (chain {second_chain}, flop {second_depth}) swapped")
    with open(arguments.out, "w") as handle:
        handle.write(text)


# Gates whose function the capture case changes, each to a cell with the same pins
GATE_SWAPS = {
    "AND2": "OR2", "OR2": "AND2", "AND3": "OR3", "OR3": "AND3", "NAND2": "NOR2", "NOR2": "NAND2",
    "XOR2": "XNOR2", "XNOR2": "XOR2", "AO21": "OA21", "OA21": "AO21", "AOI21": "OAI21", "OAI21": "AOI21",
    "AO22": "OA22", "OA22": "AO22", "AOI22": "OAI22", "OAI22": "AOI22",
}


# Flops after the named one that the capture case may take when the named one has no gate to change
SEARCH_FLOPS = 200


def cell_pins(path):
    """Inputs and outputs of each cell model."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"^module (\w+)\b(.*?)^endmodule", text, re.M | re.S):
        body = match.group(2)
        pins[match.group(1)] = (re.findall(r"^\s*input (\w+);", body, re.M), re.findall(r"^\s*output (\w+);", body, re.M))
    return pins


def swapped_cell(cell, pins):
    match = re.match(r"^([A-Z]+\d+)(x\w+?)(_ASAP7_75t_\w+)$", cell)
    if not match or match.group(1) not in GATE_SWAPS:
        return None
    partner = GATE_SWAPS[match.group(1)]
    choices = sorted(name for name in pins if re.match(rf"^{partner}x", name) and
                     sorted(pins[name][0]) == sorted(pins[cell][0]) and pins[name][1] == pins[cell][1])
    same_threshold = [name for name in choices if name.endswith(match.group(3))]
    return (same_threshold or choices or [None])[0]


def change_gate(text, flops, pins):
    """The text with one gate changed to another function: the nearest gate in the D cone of the
    first of the flops that has one whose output reaches that D input alone, so that no other flop
    sees the change."""
    drivers = {}
    fanout = {}
    found = {}
    for match, cell, name, connections in instances(text):
        found[name] = (match, cell, connections)
        inputs, outputs = pins.get(cell, ([], []))
        for pin, net in connections.items():
            if pin in outputs:
                drivers[net] = name
            elif pin in inputs or cell not in pins:
                fanout[net] = fanout.get(net, 0) + 1
    for place, flop in enumerate(flops):
        frontier = [found[flop][2]["D"]]
        for _ in range(8):
            following = []
            for net in frontier:
                gate = drivers.get(net)
                if gate is None or fanout.get(net, 0) != 1:
                    continue
                match, cell, connections = found[gate]
                replacement = swapped_cell(cell, pins)
                if replacement:
                    start, end = match.span(2)
                    return text[:start] + replacement + text[end:], gate, cell, replacement, flop, place
                following += [connections[pin] for pin in pins[cell][0] if pin in connections]
            frontier = following
    sys.exit(f"netlist_variant: no gate to change in the D cones of {len(flops)} flops from {flops[0]}")


def second_pulse_chains(text, flop, pins, segments, offset):
    """The chains, numbered from offset, of the scan flops whose D cone holds the output of flop, so
    that a second capture pulse carries the changed value into them; None where the cone leaves the
    level or reaches a clock gate, since the chains behind those are not traced here."""
    loads = {}
    cells = {}
    for _, cell, name, connections in instances(text):
        cells[name] = (cell, connections)
        inputs = pins.get(cell, ([], []))[0]
        for pin, net in connections.items():
            if pin in inputs:
                loads.setdefault(net, []).append((name, cell, pin))
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([\w$]+)", text, re.M))
    chain_of = {}
    for segment in range(segments):
        for member in trace(text, f"scan_in[{segment}]", 1, 1 << 30):
            chain_of[member] = offset + segment
    cell, connections = cells[flop]
    frontier = [connections[pin] for pin in ("QN", "Q") if pin in connections]
    seen = set()
    chains = set()
    while frontier:
        net = frontier.pop()
        if re.sub(r"\[\d+\]$", "", net) in outputs:
            return None
        for name, cell, pin in loads.get(net, []):
            if cell.startswith("SDFH"):
                if pin == "D":
                    if name not in chain_of:
                        return None
                    chains.add(chain_of[name])
                continue
            if cell.startswith("ICG"):
                return None
            if cell.startswith(("DLL", "fake")) or name in seen:
                continue
            seen.add(name)
            frontier += [cells[name][1][out] for out in pins.get(cell, ([], []))[1] if out in cells[name][1]]
    return sorted(chains)


def capture_fault(arguments):
    """Copies of both netlists with one gate changed in the capture cone of one scan flop, in one
    partition copy or in the top."""
    with open(arguments.partition) as handle:
        partition_text = handle.read()
    with open(arguments.top) as handle:
        top_text = handle.read()
    pins = cell_pins(arguments.cells)
    os.makedirs(arguments.out_dir, exist_ok=True)
    scope, chain, depth = arguments.site.split(":")
    partition_file = arguments.partition
    if scope == "top":
        flops = trace(top_text, f"scan_in[{chain}]", int(depth), SEARCH_FLOPS)
        top_text, gate, cell, replacement, flop, place = change_gate(top_text, flops, pins)
    else:
        port = re.fullmatch(r"u_port(\d)", scope)
        if not port:
            sys.exit(f"netlist_variant: scope {scope} is neither top nor u_portP")
        flops = trace(partition_text, f"scan_in[{chain}]", int(depth), SEARCH_FLOPS)
        module = f"{PARTITION_MODULE}_capture{port.group(1)}"
        text = re.sub(rf"^module {PARTITION_MODULE}\b", f"module {module}", partition_text, count=1, flags=re.M)
        text, gate, cell, replacement, flop, place = change_gate(text, flops, pins)
        top_text, count = re.subn(rf"^(\s*){PARTITION_MODULE}(\s+\\?{scope}\b)", rf"\1{module}\2", top_text, flags=re.M)
        if count != 1:
            sys.exit(f"netlist_variant: no partition instance {scope} in the top")
        partition_file = os.path.join(arguments.out_dir, "partition.v")
        with open(partition_file, "w") as handle:
            handle.write(text)
    with open(os.path.join(arguments.out_dir, "top.v"), "w") as handle:
        handle.write(top_text)
    with open(os.path.join(arguments.out_dir, "sources.f"), "w") as handle:
        if scope != "top":
            handle.write(partition_file + "\n")
        handle.write(os.path.join(arguments.out_dir, "top.v") + "\n")
    print(f"netlist_variant: {scope} gate {gate} changed from {cell} to {replacement}, in the D cone of "
          f"{flop} (chain {chain}, flop {int(depth) + place})")
    if scope == "top":
        second = None
    else:
        source = partition_text
        second = second_pulse_chains(source, flop, pins, SEGMENTS, SEGMENTS * int(port.group(1)))
    if second is None:
        print("netlist_variant: second-pulse chains: untraced")
    else:
        print(f"netlist_variant: second-pulse chains: {' '.join(str(number) for number in second)}")


def faulty_macros(arguments):
    """Copies of both netlists in which the named macros use the faulty model of their type."""
    with open(arguments.partition) as handle:
        partition_text = handle.read()
    with open(arguments.top) as handle:
        top_text = handle.read()
    os.makedirs(arguments.out_dir, exist_ok=True)
    mask = 0
    cells = set()

    # one partition module per port with a faulty macro
    partitions = []
    by_port = {}
    for fault in arguments.faults:
        scope, macro = fault.split(":", 1)
        by_port.setdefault(scope, []).append(macro)
    for port in range(PARTITIONS):
        macros = by_port.pop(f"u_port{port}", [])
        if not macros:
            continue
        module = f"ide_rx_port_fault{port}"
        text = re.sub(r"^module ide_rx_port\b", f"module {module}", partition_text, count=1, flags=re.M)
        for macro in macros:
            if macro not in PARTITION_MACROS:
                sys.exit(f"netlist_variant: {macro} is no partition macro")
            text, cell = rename_cell(text, macro)
            cells.add(cell)
            mask |= 1 << (4 * port + PARTITION_MACROS[macro])
        partitions.append(text)
        top_text, count = re.subn(rf"^(\s*)ide_rx_port(\s+\\?u_port{port}\b)", rf"\1{module}\2", top_text, flags=re.M)
        if count != 1:
            sys.exit(f"netlist_variant: no partition instance u_port{port} in the top")

    for macro in by_port.pop("top", []):
        if macro not in TOP_MACROS:
            sys.exit(f"netlist_variant: {macro} is no top macro")
        top_text, cell = rename_cell(top_text, macro)
        cells.add(cell)
        mask |= 1 << (4 * PARTITIONS + TOP_MACROS[macro])
    if by_port:
        sys.exit(f"netlist_variant: unknown scopes {sorted(by_port)}")

    # the faulty models under their new names
    for cell in sorted(cells):
        with open(os.path.join(arguments.faulty_models, f"{cell}.v")) as handle:
            model = handle.read()
        model = re.sub(rf"^module {cell}\b", f"module {cell}_faulty", model, count=1, flags=re.M)
        with open(os.path.join(arguments.out_dir, f"{cell}_faulty.v"), "w") as handle:
            handle.write(model)

    with open(os.path.join(arguments.out_dir, "partitions.v"), "w") as handle:
        handle.write("\n".join(partitions))
    with open(os.path.join(arguments.out_dir, "top.v"), "w") as handle:
        handle.write(top_text)
    with open(os.path.join(arguments.out_dir, "sources.f"), "w") as handle:
        for cell in sorted(cells):
            handle.write(os.path.join(arguments.out_dir, f"{cell}_faulty.v") + "\n")
        handle.write(os.path.join(arguments.out_dir, "partitions.v") + "\n")
        handle.write(os.path.join(arguments.out_dir, "top.v") + "\n")
        handle.write(f"+faulty_macros={mask:x}\n")
    print(f"netlist_variant: {len(arguments.faults)} macros on faulty models, BIST register mask {mask:06x}")


def rename_cell(text, instance_name):
    for match, cell, name, _ in instances(text):
        if name == instance_name:
            start, end = match.span(2)
            return text[:start] + f"{cell}_faulty" + text[end:], cell
    sys.exit(f"netlist_variant: no macro instance {instance_name}")


def chain_place(value):
    chain, depth = value.split(":")
    return int(chain), int(depth)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("scan", help=break_chains.__doc__)
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--mode", choices=("cut", "swap"), required=True)
    chains.add_argument("--first", type=chain_place, required=True, help="CHAIN:FLOP, counted from scan_in")
    chains.add_argument("--second", type=chain_place, help="CHAIN:FLOP for a swap")
    chains.add_argument("--out", required=True)

    capture = commands.add_parser("capture", help=capture_fault.__doc__)
    capture.add_argument("--partition", required=True)
    capture.add_argument("--top", required=True)
    capture.add_argument("--site", required=True, help="u_portP:CHAIN:FLOP or top:CHAIN:FLOP, counted from scan_in")
    capture.add_argument("--cells", required=True, help="the cell models, for their pins")
    capture.add_argument("--out-dir", required=True)

    macros = commands.add_parser("faulty", help=faulty_macros.__doc__)
    macros.add_argument("--partition", required=True)
    macros.add_argument("--top", required=True)
    macros.add_argument("--faulty-models", required=True)
    macros.add_argument("--faults", nargs="+", required=True, help="u_portP:INSTANCE or top:INSTANCE")
    macros.add_argument("--out-dir", required=True)

    arguments = parser.parse_args()
    if arguments.command == "scan":
        if arguments.mode == "swap" and arguments.second is None:
            parser.error("a swap needs --second")
        break_chains(arguments)
    elif arguments.command == "capture":
        capture_fault(arguments)
    else:
        faulty_macros(arguments)


if __name__ == "__main__":
    main()
