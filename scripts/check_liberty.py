#!/usr/bin/env python3
"""Liberty view against the flat block's port timing."""

import argparse
import bisect
import csv
import re
import sys


def fail(message):
    print(f"check_liberty: FAIL, {message}")
    sys.exit(1)


def read_liberty(path):
    """Timing tables by (pin, related pin, timing type, table name): (loads, values)."""
    tables = {}
    pins = {}
    pin = related = kind = table = None
    index = None
    for number, line in enumerate(open(path), start=1):
        match = re.match(r"\s*pin\(\"([^\"]+)\"\)", line)
        if match:
            pin = match.group(1)
            pins[pin] = {}
            related = kind = None
            continue
        if re.match(r"\s*bus\(", line):
            pin = None
            continue
        match = re.match(r"\s*(direction|capacitance) : ([^;]+);", line)
        if match and pin is not None and kind is None:
            pins[pin][match.group(1)] = match.group(2)
            continue
        if re.match(r"\s*timing\(\)", line):
            related = kind = None
            continue
        match = re.match(r"\s*related_pin : \"([^\"]+)\";", line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\((\w+)\) \{", line)
        if match and match.group(1) != "lu_table_template":
            table = match.group(1)
            index = None
            continue
        match = re.match(r"\s*index_1\(\"([^\"]+)\"\);", line)
        if match:
            index = [float(value) for value in match.group(1).split(",")]
            continue
        match = re.match(r"\s*values\(\"([^\"]+)\"\);", line)
        if match:
            if pin is None or kind is None or table is None:
                fail(f"{path} line {number}: values outside a timing table")
            values = [float(value) for value in match.group(1).split(",")]
            if index is not None and len(index) != len(values):
                fail(f"{path} line {number}: {len(values)} values for {len(index)} loads")
            tables[(pin, related, kind, table)] = (index, values)
    if not tables:
        fail(f"{path} has no timing table")
    return pins, tables


def at_load(index, values, load):
    """Linear interpolation in a load table, or the scalar."""
    if index is None:
        return values[0]
    if load <= index[0]:
        position = 1
    elif load >= index[-1]:
        position = len(index) - 1
    else:
        position = bisect.bisect_right(index, load)
    low, high = position - 1, position
    share = (load - index[low]) / (index[high] - index[low])
    return values[low] + share * (values[high] - values[low])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("arcs", help="arcs of the flat block from scripts/handoff_ports.tcl")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    arguments = parser.parse_args()

    pins, tables = read_liberty(arguments.liberty)
    with open(arguments.arcs, newline="") as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("load\t"):
        fail(f"{arguments.arcs} has no load line or no port")
    load = float(lines[0].split("\t")[1])
    rows = list(csv.DictReader(lines[1:], delimiter="\t"))
    print(f"check_liberty: {arguments.liberty} against {len(rows)} budgeted ports at {load} pF")

    checks = (
        ("setup_rise", "setup_rising", "rise_constraint"),
        ("setup_fall", "setup_rising", "fall_constraint"),
        ("hold_rise", "hold_rising", "rise_constraint"),
        ("hold_fall", "hold_rising", "fall_constraint"),
        ("output_rise", "rising_edge", "cell_rise"),
        ("output_fall", "rising_edge", "cell_fall"),
    )
    failures = []
    largest = {}
    extreme = {}
    compared = 0
    budgeted = set()
    for row in rows:
        port, clock = row["port"], row["clock"]
        budgeted.add(port)
        if port not in pins:
            failures.append(f"{port} is not a pin of the view")
            continue
        # An output's own capacitance would add to the chip's load, over the arcs' own wire
        if row["direction"] == "output" and float(pins[port].get("capacitance", "0")) != 0.0:
            failures.append(f"{port} is an output with pin capacitance {pins[port]['capacitance']} pF")
        for column, kind, table in checks:
            key = (port, clock, kind, table)
            flat = row[column]
            if flat == "":
                if key in tables:
                    failures.append(f"{port} has a {kind} {table} arc that the block does not time")
                continue
            if key not in tables:
                failures.append(f"{port} has no {kind} {table} arc from {clock}")
                continue
            figure = at_load(*tables[key], load)
            difference = figure - float(flat)
            compared += 1
            largest[kind] = max(largest.get(kind, 0.0), abs(difference))
            if kind not in extreme or figure > extreme[kind][0]:
                extreme[kind] = (figure, port, table)
            if abs(difference) > arguments.tolerance:
                failures.append(f"{port} {kind} {table}: view {figure:.5f}, block {float(flat):.5f} ns")

    # Arcs of ports that the block does not budget are not judged here, so none may stand
    unjudged = sorted({key[0] for key in tables if key[1] is not None and key[0] not in budgeted})
    if unjudged:
        failures.append(f"{len(unjudged)} unbudgeted ports carry arcs, for example {', '.join(unjudged[:4])}")

    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        if kind in largest:
            figure, port, table = extreme[kind]
            print(f"check_liberty: {kind:13s} largest difference {largest[kind] * 1000:8.3f} ps, "
                  f"largest arc {figure:.3f} ns at {port} {table}")
    for failure in failures[:20]:
        print(f"check_liberty: differs: {failure}")
    if failures:
        fail(f"{len(failures)} differences in {compared} arcs compared, tolerance "
             f"{arguments.tolerance * 1000:.1f} ps")
    if compared == 0:
        fail("no arc compared")
    print(f"check_liberty: PASS, {compared} arcs within {arguments.tolerance * 1000:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
