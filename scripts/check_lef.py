#!/usr/bin/env python3
"""Abstract LEF against the interface's pin edges, the notch and the power grid."""

import argparse
import fnmatch
import re
import sys

# Edges of the interface's pin groups, by port name without the bit index
EDGES = (
    ("west", ("clk_wr", "rst_wr_n", "fmt_data", "fmt_valid")),
    ("east above the notch", ("drv_data", "drv_valid")),
    ("notch face", ("clk_rww", "rst_rww_n", "rb_lol", "rb_sample", "rb_bit", "rb_valid")),
    ("north", ("clk_cfg", "rst_cfg_n", "s_axi_*")),
    ("south", ("clk_scan", "scan_en", "scan_mode", "scan_trigger", "scan_in", "scan_out")),
)
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"
GRID = 0.005


def read_lef(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size:
        sys.exit(f"check_lef: FAIL, {path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes(body),
        }
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    obstructions = {}
    for layer, rectangle in shapes(obstruction.group(1) if obstruction else ""):
        obstructions.setdefault(layer, []).append(rectangle)
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            found.append((layer, tuple(float(value) for value in match.groups())))
    return found


def opening(width, height, rectangles):
    """The obstruction-free region that holds the south-east corner, if it is a rectangle."""
    xs = sorted({0.0, width} | {r[0] for r in rectangles} | {r[2] for r in rectangles})
    ys = sorted({0.0, height} | {r[1] for r in rectangles} | {r[3] for r in rectangles})
    xs = [x for x in xs if 0.0 <= x <= width]
    ys = [y for y in ys if 0.0 <= y <= height]

    def covered(i, j):
        x, y = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
        return any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles)

    start = (len(xs) - 2, 0)
    if covered(*start):
        return None, 0.0
    seen = {start}
    waiting = [start]
    while waiting:
        i, j = waiting.pop()
        for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            cell = (i + step[0], j + step[1])
            if 0 <= cell[0] < len(xs) - 1 and 0 <= cell[1] < len(ys) - 1 and cell not in seen \
                    and not covered(*cell):
                seen.add(cell)
                waiting.append(cell)
    box = (min(xs[i] for i, _ in seen), min(ys[j] for _, j in seen),
           max(xs[i + 1] for i, _ in seen), max(ys[j + 1] for _, j in seen))
    area = sum((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j]) for i, j in seen)
    return box, area


def covered_area(rectangles, width, height):
    xs = sorted({0.0, width} | {r[0] for r in rectangles} | {r[2] for r in rectangles})
    ys = sorted({0.0, height} | {r[1] for r in rectangles} | {r[3] for r in rectangles})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            x, y = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def overlaps(first, second):
    return first[0] < second[2] - GRID and second[0] < first[2] - GRID \
        and first[1] < second[3] - GRID and second[1] < first[3] - GRID


def edge_of(rectangle, width, height, notch):
    x0, y0, x1, y1 = rectangle
    if abs(x0) < GRID:
        return "west"
    if abs(x1 - width) < GRID:
        return "east above the notch" if y0 >= notch[3] - GRID else "east below the notch top"
    if abs(y1 - height) < GRID:
        return "north"
    if abs(y0) < GRID:
        return "south" if x1 <= notch[0] + GRID else "south under the notch"
    if abs(y0 - notch[3]) < GRID and x0 >= notch[0] - GRID:
        return "notch face"
    if abs(x1 - notch[0]) < GRID and y1 <= notch[3] + GRID:
        return "notch face"
    return "inside"


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--notch-width", type=float, required=True, help="fraction of the die width")
    parser.add_argument("--notch-height", type=float, required=True, help="fraction of the die height")
    parser.add_argument("--table", help="write the pin table in reStructuredText to this file")
    arguments = parser.parse_args()

    width, height, pins, obstructions = read_lef(arguments.lef)
    failures = []

    def verdict(name, ok, detail):
        print(f"check_lef: {'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    print(f"check_lef: {arguments.lef}, {width} x {height} um, {len(pins)} pins")

    # Notch as the obstructions leave it open
    tolerance = 0.005
    notch = None
    for layer in SIGNAL_LAYERS:
        rectangles = obstructions.get(layer, [])
        if not rectangles:
            verdict(f"obstruction {layer}", False, "none")
            continue
        box, area = opening(width, height, rectangles)
        if box is None:
            verdict(f"notch open on {layer}", False, "the south-east corner is obstructed")
            continue
        rectangular = abs(area - (box[2] - box[0]) * (box[3] - box[1])) < 1.0
        share_x = (box[2] - box[0]) / width
        share_y = (box[3] - box[1]) / height
        ok = rectangular and abs(box[2] - width) < GRID and abs(box[1]) < GRID \
            and abs(share_x - arguments.notch_width) <= tolerance \
            and abs(share_y - arguments.notch_height) <= tolerance
        verdict(f"notch open on {layer}", ok,
                f"x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f} um, "
                f"{100 * share_x:.2f}% x {100 * share_y:.2f}%"
                + ("" if rectangular else ", not a rectangle"))
        blocked = covered_area(rectangles, width, height)
        expected = width * height - area
        verdict(f"obstruction {layer}", abs(blocked - expected) < 1.0,
                f"{blocked:.0f} um2 obstructed, die less the opening {expected:.0f} um2")
        if notch is None or (box[2] - box[0]) * (box[3] - box[1]) > (notch[2] - notch[0]) * (notch[3] - notch[1]):
            notch = box
    extra = sorted(set(obstructions) - set(SIGNAL_LAYERS) - {"li1", "nwell", "pwell"})
    verdict("no signal obstruction above met4", not extra,
            "obstructed layers " + ", ".join(sorted(obstructions)))
    if notch is None:
        print("check_lef: FAIL, no open notch on any signal layer")
        return 1

    # Signal pins on their edges
    placed = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = [edge for edge, patterns in EDGES
                    if any(fnmatch.fnmatchcase(bus(name), pattern) for pattern in patterns)]
        if len(expected) != 1:
            verdict(f"pin {name}", False, "not in the interface's edge list")
            continue
        if not pin["shapes"]:
            verdict(f"pin {name}", False, "no shape")
            continue
        for layer, rectangle in pin["shapes"]:
            edge = edge_of(rectangle, width, height, notch)
            if edge != expected[0] or layer not in SIGNAL_LAYERS:
                verdict(f"pin {name}", False, f"{layer} at {rectangle} on the {edge}, expected {expected[0]}")
            if overlaps(rectangle, notch):
                verdict(f"pin {name}", False, f"lies in the notch at {rectangle}")
            placed.setdefault((bus(name), expected[0], layer), []).append(rectangle)
    for edge, patterns in EDGES:
        count = sum(len(shapes) for (name, where, layer), shapes in placed.items() if where == edge)
        verdict(f"edge {edge}", count > 0, f"{count} pin shapes")

    # Supply pins at the met5 strap ends
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        supply = [pin for pin in pins.values() if pin["use"] == use]
        if len(supply) != 1:
            verdict(f"supply {use}", False, f"{len(supply)} pins")
            continue
        shapes_found = supply[0]["shapes"]
        straps = [r for layer, r in shapes_found if layer == SUPPLY_LAYER and r[2] - r[0] > 100.0]
        west = [r for r in straps if abs(r[0]) < GRID]
        east = [r for r in straps if abs(r[2] - width) < GRID]
        above = [r for r in straps if r[1] >= notch[3]]
        inside = [r for layer, r in shapes_found if overlaps(r, notch)]
        # A strap that reaches neither edge is taken only in the band between a die edge and the
        # net's first strap from the west edge, where the grid joins the met4 stubs that stop
        # under the macro halos of the outer macro row. It is a pin shape of the net, but chip
        # integration feeds the block at the strap ends on the edges.
        inner = [r for r in straps if abs(r[0]) >= GRID and abs(r[2] - width) >= GRID]
        low = min((r[1] for r in west), default=height)
        high = max((r[3] for r in west), default=0.0)
        levels = sorted(r[1] for r in west)
        pitch = min((b - a for a, b in zip(levels, levels[1:])), default=0.0)
        band = [r for r in inner if (r[3] <= low and r[1] < pitch) or (r[1] >= high and height - r[3] < pitch)]
        stray = [r for r in inner if r not in band]
        edge_straps = [r for r in straps if r not in band]
        below = [r for r in edge_straps if r[3] <= notch[3]]
        ok = edge_straps and len(west) == len(edge_straps) and len(east) == len(above) \
            and all(r[2] <= notch[0] + GRID for r in below) and not inside and not stray
        verdict(f"supply {net}", ok,
                f"{len(straps)} met5 straps, {len(west)} ending on the west edge, {len(east)} on the east "
                f"edge above the notch, {len(below)} ending at the notch's west face, "
                f"{len(band)} in the band at a die edge, {len(stray)} elsewhere, "
                f"{len(inside)} shapes in the notch")

    if arguments.table:
        write_table(arguments.table, placed, arguments.lef)
        print(f"check_lef: wrote the pin table {arguments.table}")

    if failures:
        print(f"check_lef: FAIL, {len(failures)} checks")
        return 1
    print("check_lef: PASS")
    return 0


def write_table(path, placed, source):
    """Pin groups with edge, layer and span along the edge, as a list-table."""
    order = {edge: index for index, (edge, _) in enumerate(EDGES)}
    lines = [
        ".. Generated by scripts/check_lef.py --table from the abstract LEF.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pins",
        "     - Count",
        "     - Edge",
        "     - Layer",
        "     - Span (um)",
    ]
    for (name, edge, layer), rectangles in sorted(placed.items(), key=lambda item: (order[item[0][1]], item[0][0])):
        along_x = edge in ("north", "south") or edge == "notch face" and all(
            r[3] - r[1] > r[2] - r[0] for r in rectangles)
        centres = [((r[0] + r[2]) / 2 if along_x else (r[1] + r[3]) / 2) for r in rectangles]
        axis = "x" if along_x else "y"
        span = f"{axis} {min(centres):.2f}" if len(centres) == 1 else f"{axis} {min(centres):.2f} to {max(centres):.2f}"
        lines += [f"   * - ``{name}``", f"     - {len(rectangles)}", f"     - {edge}", f"     - {layer}",
                  f"     - {span}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
