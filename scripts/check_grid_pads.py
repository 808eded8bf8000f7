#!/usr/bin/env python3
"""Width rules of the supply pads on M3 to M8, from the shapes that scripts/grid_shapes.tcl writes."""

import argparse
import collections
import sys

import klayout.db as kdb

# layer: (direction of its wires, minimum width, maximum width) in nm. a pad
# on a horizontal layer is judged by its vertical extent, and on a vertical
# layer by its horizontal one; that extent may not exceed the maximum, nor be
# an even multiple of the minimum up to the maximum (W.2 and W.3 of the deck).
RULES = {
    "M4": ("horizontal", 24, 480),
    "M5": ("vertical", 24, 480),
    "M6": ("horizontal", 32, 640),
    "M7": ("vertical", 32, 640),
}
# M3 and M8 carry only a maximum width here
MAXIMUM_ONLY = {"M3": None, "M8": 2000}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes", help="output of scripts/grid_shapes.tcl")
    parser.add_argument("--report", help="file for the list of markers")
    arguments = parser.parse_args()

    regions = collections.defaultdict(kdb.Region)
    pins = collections.defaultdict(kdb.Region)
    dbu = None
    with open(arguments.shapes) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if number == 1:
                if len(fields) != 2 or fields[0] != "dbu":
                    sys.exit(f"check_grid_pads: FAIL, {arguments.shapes} does not start with its database units")
                dbu = int(fields[1])
                continue
            if len(fields) != 6:
                sys.exit(f"check_grid_pads: FAIL, unparsed line {number}: {line.strip()}")
            net, layer = fields[0], fields[1]
            x0, y0, x1, y1 = (int(value) for value in fields[2:])
            if net.startswith("pin:"):
                pins[(net[4:], layer)].insert(kdb.Box(x0, y0, x1, y1))
            else:
                regions[(net, layer)].insert(kdb.Box(x0, y0, x1, y1))
    if dbu is None or not regions:
        sys.exit(f"check_grid_pads: FAIL, no shapes in {arguments.shapes}")
    nm = 1000.0 / dbu

    markers = collections.Counter()
    examples = {}
    polygons = collections.Counter()
    for (net, layer), region in sorted(regions.items()):
        if layer not in RULES and layer not in MAXIMUM_ONLY:
            continue
        # a macro pin's own edges belong to the kit's view; only the edges
        # that the pads add are judged
        pin_edges = pins[(net, layer)].edges()
        for polygon in (region + pins[(net, layer)]).merged().each():
            if kdb.Region(polygon).not_(pins[(net, layer)]).is_empty():
                continue
            polygons[layer] += 1
            box = polygon.bbox()
            if layer in MAXIMUM_ONLY:
                limit = MAXIMUM_ONLY[layer]
                if limit is not None and min(box.width(), box.height()) * nm > limit:
                    rule = f"{layer}.W max"
                    markers[rule] += 1
                    examples.setdefault(rule, (net, box))
                continue
            direction, minimum, maximum = RULES[layer]
            for edge in kdb.Edges(polygon).not_(pin_edges).each():
                # edges across the wire give its width
                across = edge.dy() == 0 if direction == "vertical" else edge.dx() == 0
                if not across:
                    continue
                length = round(edge.length() * nm)
                if length > maximum:
                    rule = f"{layer}.W.2"
                elif length % (2 * minimum) == 0:
                    rule = f"{layer}.W.3"
                else:
                    continue
                markers[rule] += 1
                examples.setdefault(rule, (net, box))

    lines = []
    for layer in list(RULES) + list(MAXIMUM_ONLY):
        lines.append(f"{layer}: {polygons[layer]} merged supply shapes")
    for rule, count in sorted(markers.items()):
        net, box = examples[rule]
        lines.append(f"{rule}: {count} markers, e.g. {net} at ({box.left * nm / 1000:.3f}, "
                     f"{box.bottom * nm / 1000:.3f}) um, {box.width() * nm:.0f} x {box.height() * nm:.0f} nm")
    if sum(polygons.values()) == 0:
        lines.append("no supply shapes on M3 to M8")
    verdict = "PASS" if not markers and sum(polygons.values()) else "FAIL"
    lines.append(f"{verdict} check_grid_pads: {sum(markers.values())} markers on M3 to M8")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
