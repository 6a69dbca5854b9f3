#!/usr/bin/env python3
"""Netlist and SDF copies with the layout's delays for Icarus"""

import os
import re
import sys


def fail(text):
    print(f"four_state_delays: FAIL, {text}")
    sys.exit(1)


def plain(name):
    """An SDF name without its escapes."""
    return name.replace("\\", "")


def split_pin(name):
    """An SDF pin name as (instance, pin), at the last period that no backslash escapes."""
    for index in range(len(name) - 1, -1, -1):
        if name[index] == "." and (index == 0 or name[index - 1] != "\\"):
            return plain(name[:index]), name[index + 1:]
    return None, plain(name)


def underscored(name):
    """A netlist name with the periods of an escaped name turned into underscores."""
    return name.replace(".", "_") if name.startswith("\\") else name


def spaced(expression):
    """An expression that a following character can't join: an escaped name ends at a space."""
    return expression + " " if expression.startswith("\\") else expression


def main():
    if len(sys.argv) != 6 or sys.argv[3] not in ("min", "typ", "max"):
        print("usage: four_state_delays.py NETLIST SDF {min|typ|max} NETLIST_COPY FOLDER")
        sys.exit(2)
    netlist_path, sdf_path, choice, netlist_copy, folder = sys.argv[1:]
    pick = {"min": 0, "typ": 1, "max": 2}[choice]

    try:
        netlist = open(netlist_path).read()
        sdf = open(sdf_path).read().splitlines()
    except OSError as error:
        fail(str(error))

    # Read the wire delays of the top cell and each cell's delays
    # Icarus finds an SDF instance by a linear search of the annotated scope, and the whole SDF
    # of this flat netlist was not annotated after 40 minutes. The wire delays therefore become
    # delayed assignments in front of their load pins, and each cell's delays go to a file of
    # their own, annotated by a call on that cell's scope. The timing checks, which Icarus does
    # not take, and the SRAM macros, whose model has no timing paths, are left out.
    triple = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
    wires = []
    kept = []
    header = []
    dropped_cells = 0
    read_delays = []
    cells = 0
    state = ""
    head = []
    for line in sdf:
        if line == " (CELL":
            state = "head"
            head = [line]
            continue
        if state == "head":
            head.append(line)
            if line.startswith("  (INSTANCE"):
                instance = line.strip()[len("(INSTANCE"):-1].strip()
                cell_type = re.search(r'"(.*)"', head[1]).group(1)
                if instance == "":
                    state = "top"
                elif cell_type.startswith("sky130_sram_"):
                    state = "dropped"
                    dropped_cells += 1
                else:
                    state = "cell"
                    cells += 1
                    kept.append((plain(instance), cell_type, []))
            continue
        if state == "top":
            if line.startswith("    (INTERCONNECT"):
                fields = line.split()
                values = triple.findall(line)
                if len(fields) not in (4, 5) or len(values) not in (1, 2):
                    fail(f"cannot read the wire delay {line.strip()}")
                delays = [float(value[pick]) for value in values]
                wires.append((fields[1], fields[2], delays))
            elif line == " )":
                state = ""
            continue
        if state == "dropped":
            if line.startswith("    (IOPATH"):
                read_delays.extend(float(value[pick]) for value in triple.findall(line))
            if line == " )":
                state = ""
            continue
        if state == "cell":
            if line.startswith("  (TIMINGCHECK"):
                state = "checks"
                continue
            if line == " )":
                state = ""
                continue
            kept[-1][2].append(line)
            continue
        if state == "checks":
            if line == "  )":
                state = "cell"
            continue
        if line.startswith(" (") and not line.startswith("  "):
            header.append(line)
    if state != "":
        fail(f"{sdf_path} ends inside a cell")
    if not wires or cells == 0:
        fail(f"{sdf_path} has {len(wires)} wire delays and {cells} cells")

    # Find the instance statements and their pin connections
    body_start = netlist.find(";", netlist.find("module ")) + 1
    body_end = netlist.rfind("endmodule")
    if body_start <= 0 or body_end < 0 or netlist.count("endmodule") != 1:
        fail(f"{netlist_path} is not one flat module")
    statements = netlist[body_start:body_end].split(";")
    instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^()]*?)\s*\)", re.S)
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    instances = {}
    parsed = []
    for statement in statements:
        match = instance_pattern.match(statement)
        if not match or match.group(1) in keywords:
            parsed.append(statement)
            continue
        cell_type, name, pins_text = match.groups()
        pins = {}
        order = []
        for pin in pin_pattern.finditer(pins_text):
            expression = pin.group(2).strip()
            if expression.startswith("{"):
                elements = [element.strip() for element in expression[1:-1].split(",")]
                pins[pin.group(1)] = elements
            else:
                pins[pin.group(1)] = expression
            order.append(pin.group(1))
        if len(order) != len(re.findall(r"(?:^|[\s,(])\.\w+\(", pins_text)):
            fail(f"cannot read every pin of {plain(name)} in {netlist_path}")
        instances[plain(name)] = len(parsed)
        parsed.append([cell_type, name, pins, order])

    # Find the output ports
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", netlist, re.M):
        if match.group(1):
            high, low = map(int, re.findall(r"\d+", match.group(1)))
            for bit in range(min(high, low), max(high, low) + 1):
                outputs.add(f"{match.group(2)}[{bit}]")
        else:
            outputs.add(match.group(2))

    def connection(instance, pin):
        """The statement, the pin's key and the bit's position in its concatenation, if any."""
        if instance not in instances:
            fail(f"no instance {instance} in {netlist_path}")
        statement = parsed[instances[instance]]
        name, bit = pin, None
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in statement[2] and isinstance(statement[2][match.group(1)], list):
            name, bit = match.group(1), int(match.group(2))
        if name not in statement[2]:
            fail(f"no pin {pin} on {instance} in {netlist_path}")
        value = statement[2][name]
        if bit is None:
            if isinstance(value, list):
                fail(f"pin {pin} of {instance} is a bus")
            return statement, name, None
        if not isinstance(value, list) or bit >= len(value):
            fail(f"pin {pin} of {instance} has no bit {bit}")
        return statement, name, len(value) - 1 - bit

    def get(statement, name, position):
        value = statement[2][name]
        return value if position is None else value[position]

    def put(statement, name, position, expression):
        if position is None:
            statement[2][name] = expression
        else:
            statement[2][name][position] = expression

    # Move each wire delay in front of its load pin
    existing = set(re.findall(r"\bwire_delay_\d+\b", netlist))
    if existing:
        fail(f"{netlist_path} already has nets named wire_delay_*")
    declarations = []
    assignments = []
    port_loads = 0
    loads = set()
    sources_to_ports = {}
    for index, (source, load, delays) in enumerate(wires):
        new = f"wire_delay_{index}"
        delay = ", ".join(f"{value:.4f}" for value in delays)
        load_instance, load_pin = split_pin(load)
        if load_instance is None:
            # An output port: delay it behind its driver
            port = load_pin
            if port not in outputs:
                fail(f"wire delay into {port}, which is no output port")
            source_instance, source_pin = split_pin(source)
            if source_instance is None:
                fail(f"wire delay from port {source_pin} to port {port}")
            statement, name, position = connection(source_instance, source_pin)
            if underscored(get(statement, name, position)) != underscored(port):
                fail(f"{source} drives {get(statement, name, position)}, not the port {port}")
            sources_to_ports[source] = port
            put(statement, name, position, new)
            declarations.append(f" wire {new};")
            assignments.append(f" assign #({delay}) {port} = {new};")
            port_loads += 1
            continue
        if (load_instance, load_pin) in loads:
            fail(f"two wire delays into {load}")
        loads.add((load_instance, load_pin))
        statement, name, position = connection(load_instance, load_pin)
        expression = get(statement, name, position)
        if expression == "" or re.match(r"^\d+'[bh]", expression):
            fail(f"wire delay into {load}, which has no net")
        put(statement, name, position, new)
        declarations.append(f" wire {new};")
        assignments.append(f" assign #({delay}) {new} = {spaced(expression)};")
    for source, load, _ in wires:
        if source in sources_to_ports and split_pin(load)[0] is not None:
            fail(f"{source} drives the port {sources_to_ports[source]} and also {load}")

    # Write the netlist copy
    # Periods inside escaped names become underscores, as Icarus splits a hierarchical name at
    # every period.
    pieces = []
    for item in parsed:
        if isinstance(item, str):
            pieces.append(item)
            continue
        cell_type, name, pins, order = item
        connections = []
        for pin in order:
            value = pins[pin]
            if isinstance(value, list):
                value = "{" + ",\n    ".join(spaced(element) for element in value) + "}"
            connections.append(f".{pin}({spaced(value)})")
        pieces.append(f"\n {cell_type} {name} (" + ",\n    ".join(connections) + ")")
    body = ";".join(pieces)
    text = netlist[:body_start] + "\n" + "\n".join(declarations) + body + "\n" + \
        "\n".join(assignments) + "\n" + netlist[body_end:]
    escaped = re.compile(r"\\\S+")
    names = set(escaped.findall(text))
    renamed = {name: name.replace(".", "_") for name in names}
    if len(set(renamed.values())) != len(names):
        fail("turning periods into underscores made two escaped names equal")
    text = escaped.sub(lambda match: renamed[match.group(0)], text)
    with open(netlist_copy, "w") as channel:
        channel.write(text)

    # Write each cell's delays to a file of its own, and the calls that annotate them
    os.makedirs(os.path.join(folder, "cells"), exist_ok=True)
    head = [line for line in header if re.match(r" \((SDFVERSION|DESIGN|DIVIDER|TIMESCALE) ", line)]
    if len(head) != 4 or " (DIVIDER .)" not in head or " (TIMESCALE 1ns)" not in head:
        fail(f"{sdf_path} has no SDF version, design, divider or nanosecond time scale")
    calls = []
    for index, (instance, cell_type, lines) in enumerate(kept):
        if instance not in instances:
            fail(f"the SDF cell {instance} is not in {netlist_path}")
        path = os.path.join(folder, "cells", f"{index}.sdf")
        with open(path, "w") as channel:
            channel.write("(DELAYFILE\n" + "\n".join(head) + "\n (CELL\n")
            channel.write(f'  (CELLTYPE "{cell_type}")\n  (INSTANCE)\n')
            channel.write("\n".join(lines) + "\n )\n)\n")
        original = parsed[instances[instance]][1]
        reference = renamed.get(original, original)
        calls.append(f'$sdf_annotate("{os.path.abspath(path)}", dut.{spaced(reference)});')
    with open(os.path.join(folder, "annotate.svh"), "w") as channel:
        channel.write("// Generated by scripts/four_state_delays.py: one call for each cell's delays\n")
        channel.write("\n".join(calls) + "\n")

    # Write the macros' read delays for their model
    # The timing view has the read data change after the falling clock edge, between the
    # earliest and the latest of the macros' read delays in the SDF.
    if dropped_cells == 0 or not read_delays:
        fail(f"no SRAM read delay in {sdf_path}")
    earliest, latest = min(read_delays), max(read_delays)
    with open(os.path.join(folder, "sram_delay"), "w") as channel:
        channel.write(f"{earliest:.4f} {latest:.4f}\n")

    print(f"four_state_delays: {len(wires)} wire delays moved into {netlist_copy} "
          f"({port_loads} at output ports), {cells} cells' delays in {folder}, "
          f"{dropped_cells} SRAM macros left out, their read delays {earliest:.4f} to {latest:.4f} ns")

if __name__ == "__main__":
    main()
