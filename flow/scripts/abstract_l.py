#!/usr/bin/env python3
"""L-shaped abstract of the routed block"""

import argparse
import math
import re
import sys


def fail(message):
    print(f"Abstract: FAIL {message}")
    sys.exit(1)


def tcl_round(value):
    # Tcl's round() goes half away from zero, Python's to even
    return int(math.floor(value + 0.5))


def read_die(def_path):
    with open(def_path) as handle:
        dbu = None
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                dbu = int(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                text = line
                while ";" not in text:
                    text += next(handle)
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                if dbu is None:
                    fail(f"{def_path} has no UNITS before its DIEAREA")
                return dbu, points
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    fail(f"no DIEAREA in the header of {def_path}")


def l_outline(points, width_share, height_share):
    """Corner points of the L, counter-clockwise from the lower left, and its notch"""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    x1, y1, x2, y2 = min(xs), min(ys), max(xs), max(ys)
    notch_x = x1 + tcl_round((1.0 - width_share) * (x2 - x1))
    notch_y = y1 + tcl_round((1.0 - height_share) * (y2 - y1))
    expected = [(x1, y1), (x2, y1), (x2, notch_y), (notch_x, notch_y), (notch_x, y2), (x1, y2)]
    if len(points) == 2:
        source = "rectangle with the notch of the given shares"
    elif len(points) in (6, 7):
        if len(points) == 7 and points[0] == points[-1]:
            points = points[:-1]
        if sorted(set(points)) != sorted(expected):
            fail(f"the die polygon {points} is not the L {expected} of the given shares")
        source = "L polygon of the DEF"
    else:
        fail(f"a die of {len(points)} points is neither a rectangle nor an L")
    return expected, (notch_x, notch_y, x2, y2), (x1, y1, x2, y2), source


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def parse_lef(path, dbu):
    """Lines of the file, with pin and obstruction shapes in database units"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    pins = {}
    obstructions = []
    obs_span = None
    size = None
    pin = None
    use = {}
    layer = None
    in_obs = False
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            size = (tcl_round(float(words[1]) * dbu), tcl_round(float(words[3]) * dbu))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = []
            use[pin] = "SIGNAL"
        elif key == "USE" and pin is not None:
            use[pin] = words[1]
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "OBS":
            in_obs = True
            obs_span = [number, None]
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
            obs_span[1] = number
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [w for w in words[1:] if w != ";"]
            if values[0] == "MASK":
                values = values[2:]
            box = tuple(tcl_round(float(v) * dbu) for v in values[:4])
            if in_obs:
                obstructions.append((layer, box))
            elif pin is not None:
                pins[pin].append((layer, box))
        elif key == "POLYGON" and in_obs and layer == "OVERLAP":
            continue
        elif key in ("POLYGON", "PATH", "VIA"):
            fail(f"{path} line {number + 1}: {key} shapes are not handled")
    if size is None:
        fail(f"{path} has no SIZE")
    if obs_span is None or obs_span[1] is None:
        fail(f"{path} has no OBS section")
    return lines, size, pins, use, obstructions, obs_span


def edges_of(outline):
    """Boundary segments of the L as (name, horizontal, fixed, start, end)"""
    names = ["south", "east", "notch south", "notch west", "north", "west"]
    segments = []
    for index, name in enumerate(names):
        (ax, ay), (bx, by) = outline[index], outline[(index + 1) % len(outline)]
        if ay == by:
            segments.append((name, True, ay, min(ax, bx), max(ax, bx)))
        else:
            segments.append((name, False, ax, min(ay, by), max(ay, by)))
    return segments


def edge_of(box, segments):
    for name, horizontal, fixed, start, end in segments:
        if horizontal and fixed in (box[1], box[3]) and start <= box[0] and box[2] <= end:
            return name, True
        if not horizontal and fixed in (box[0], box[2]) and start <= box[1] and box[3] <= end:
            return name, False
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for its die")
    parser.add_argument("--notch-width-share", type=float, required=True)
    parser.add_argument("--notch-height-share", type=float, required=True)
    parser.add_argument("--horizontal-layer", required=True, help="pin layer on the edges along x")
    parser.add_argument("--vertical-layer", required=True, help="pin layer on the edges along y")
    parser.add_argument("raw", help="abstract LEF of write_abstract_lef")
    parser.add_argument("out", help="L-shaped abstract LEF")
    args = parser.parse_args()

    dbu, points = read_die(args.def_path)
    outline, notch, box, source = l_outline(points, args.notch_width_share, args.notch_height_share)
    origin_x, origin_y = box[0], box[1]
    outline = [(x - origin_x, y - origin_y) for x, y in outline]
    notch = (notch[0] - origin_x, notch[1] - origin_y, notch[2] - origin_x, notch[3] - origin_y)
    width, height = box[2] - box[0], box[3] - box[1]
    print(f"Abstract: die from the {source}, {width / dbu} x {height / dbu} um, "
          f"notch from ({notch[0] / dbu}, {notch[1] / dbu}) um")
    l_boxes = [(0, 0, width, notch[1]), (0, notch[1], notch[0], height)]

    lines, size, pins, use, obstructions, obs_span = parse_lef(args.raw, dbu)
    if size != (width, height):
        fail(f"SIZE {size[0] / dbu} BY {size[1] / dbu} is not the die's bounding box")

    # Clip the obstructions to the L, layer by layer
    clipped = {}
    dropped = 0
    for layer, shape in obstructions:
        parts = [part for part in (clip(shape, l_box) for l_box in l_boxes) if part]
        if not parts:
            dropped += 1
        for part in parts:
            if part not in clipped.setdefault(layer, []):
                clipped[layer].append(part)
    print(f"Abstract: {len(obstructions)} obstructions on {len(clipped)} layers clipped to "
          f"{sum(len(parts) for parts in clipped.values())} in the L, {dropped} dropped in the notch")

    # Signal pins must sit on an edge of the L, on the edge's layer
    segments = edges_of(outline)
    per_edge = {}
    errors = []
    for pin, shapes in pins.items():
        if not shapes:
            errors.append(f"pin {pin} has no shape")
            continue
        for layer, shape in shapes:
            if overlaps(shape, notch) or not clip(shape, (0, 0, width, height)) == shape:
                errors.append(f"pin {pin} on {layer} reaches into the notch or out of the die")
        if use[pin] in ("POWER", "GROUND"):
            continue
        placed = False
        for layer, shape in shapes:
            edge, horizontal = edge_of(shape, segments)
            if edge is None:
                continue
            wanted = args.horizontal_layer if horizontal else args.vertical_layer
            if layer != wanted:
                errors.append(f"pin {pin} on the {edge} edge is on {layer}, not {wanted}")
            per_edge.setdefault((edge, layer), []).append(pin)
            placed = True
            break
        if not placed:
            errors.append(f"pin {pin} is on no edge of the L")
    for (edge, layer), names in sorted(per_edge.items()):
        print(f"Abstract: {len(names)} pins on the {edge} edge ({layer})")
    supply = [pin for pin in pins if use[pin] in ("POWER", "GROUND")]
    print(f"Abstract: {len(supply)} supply pins ({', '.join(supply)}) inside the L")
    if errors:
        for error in errors[:20]:
            print(f"Abstract: FAIL {error}")
        fail(f"{len(errors)} pin errors")

    # Write the L's obstructions and its outline on the overlap layer
    obs = ["  OBS"]
    for layer, parts in clipped.items():
        obs.append(f"    LAYER {layer} ;")
        for part in parts:
            obs.append("      RECT " + " ".join(f"{value / dbu:g}" for value in part) + " ;")
    obs.append("    LAYER OVERLAP ;")
    obs.append("      POLYGON " + " ".join(f"{x / dbu:g} {y / dbu:g}" for x, y in outline) + " ;")
    obs.append("  END")
    text = lines[:obs_span[0]] + obs + lines[obs_span[1] + 1:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")

    # Read the result back: nothing may lie in the notch
    _, _, pins_out, _, obstructions_out, _ = parse_lef(args.out, dbu)
    in_notch = [(layer, shape) for layer, shape in obstructions_out if overlaps(shape, notch)]
    in_notch += [(layer, shape) for shapes in pins_out.values() for layer, shape in shapes if overlaps(shape, notch)]
    if in_notch:
        fail(f"{len(in_notch)} shapes lie in the notch, the first on {in_notch[0][0]}")
    if len(pins_out) != len(pins):
        fail(f"{len(pins_out)} pins written of {len(pins)}")
    print(f"Abstract: wrote {args.out}, {len(pins_out)} pins, notch free on every layer")


if __name__ == "__main__":
    main()
