#!/usr/bin/env python3
"""Port slacks of the hand-off SDC against those of the block's own constraints."""

import argparse
import csv
import math
import sys

COLUMNS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")


def read_slacks(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"check_sdc_slacks: FAIL, {path} holds no port")
    slacks = {}
    for row in rows:
        try:
            slacks[row["port"]] = [float(row[column]) for column in COLUMNS] + [row["role"]]
        except (KeyError, TypeError, ValueError) as error:
            sys.exit(f"check_sdc_slacks: FAIL, {path} has an unreadable row {row}: {error}")
    return slacks


def worst(values):
    finite = [value for value in values if math.isfinite(value)]
    return min(finite) if finite else math.inf


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", help="port slacks under the block's own constraints")
    parser.add_argument("handoff", help="port slacks under the hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="ns")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    block = read_slacks(arguments.block)
    handoff = read_slacks(arguments.handoff)
    label = f" ({arguments.label})" if arguments.label else ""
    print(f"check_sdc_slacks{label}: {len(block)} ports under the block's constraints, "
          f"{len(handoff)} under the hand-off SDC")

    failures = []
    for port in sorted(set(block) ^ set(handoff)):
        failures.append(f"{port} is timed under only one of the two")
    largest = 0.0
    timed = 0
    for port in sorted(set(block) & set(handoff)):
        if block[port][-1] != handoff[port][-1]:
            failures.append(f"{port} is {block[port][-1]} against {handoff[port][-1]}")
        for column, first, second in zip(COLUMNS, block[port], handoff[port]):
            if math.isinf(first) or math.isinf(second):
                if first != second:
                    failures.append(f"{port} {column}: {first} against {second}")
                continue
            timed += 1
            difference = abs(first - second)
            largest = max(largest, difference)
            if difference > arguments.tolerance:
                failures.append(f"{port} {column}: {first:.6f} against {second:.6f} ns")

    # Worst port slacks, the figures that the hand-off carries
    for side, columns in (("setup", (0, 1)), ("hold", (2, 3))):
        figures = {port: worst([values[index] for index in columns]) for port, values in block.items()
                   if values[-1] == "data"}
        finite = {port: value for port, value in figures.items() if math.isfinite(value)}
        if finite:
            port = min(finite, key=finite.get)
            print(f"check_sdc_slacks{label}: worst {side} port slack {finite[port]:.3f} ns at {port}, "
                  f"{len(finite)} ports timed")
    roles = {}
    for values in block.values():
        roles[values[-1]] = roles.get(values[-1], 0) + 1
    print(f"check_sdc_slacks{label}: ports by role " + ", ".join(f"{count} {role}" for role, count in sorted(roles.items())))
    print(f"check_sdc_slacks{label}: {timed} slacks compared, largest difference {largest * 1000:.3f} ps, "
          f"tolerance {arguments.tolerance * 1000:.1f} ps")

    for failure in failures[:20]:
        print(f"check_sdc_slacks{label}: differs: {failure}")
    if failures:
        print(f"check_sdc_slacks{label}: FAIL, {len(failures)} differences")
        return 1
    if timed == 0:
        print(f"check_sdc_slacks{label}: FAIL, no slack to compare")
        return 1
    print(f"check_sdc_slacks{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
