#!/usr/bin/env python3
import argparse
import sys

STRAP_LAYER = "TopMetal1"
NETS = ("VDD", "VSS")
WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}

# The chip's TopMetal2 straps across the block (um). The pitch is between straps of one net, the offset
# is the centre of the first strap of the first net above the block's origin, and the second net's
# straps lie half a pitch above the first's.
PITCH = 100.0
OFFSET = 50.0
WIDTH = 10.0
ORDER = "VDD,VSS"

# The straps of the two nets run side by side across the whole block, so the gap between them is held to
# the 5 um that the kit's TM2.bR rule wants beside a line wider than 5 um.
WIDE_SPACING = 5.0

# a crossing narrower than one TopVia2 cut with its enclosures takes no via
MIN_CROSSING = 1.9


class Failure(Exception):
    pass


def read_def(path):
    """Units, die box and the special nets' statements of a DEF, as token lists."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    units = None
    die = None
    design = None
    statements = {}
    with handle:
        section = False
        tokens = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise Failure(f"{path}: unparsed line {line.strip()}")
                    die = numbers
                elif words[0] == "SPECIALNETS":
                    section = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            for word in words:
                if word == ";":
                    if len(tokens) >= 2 and tokens[0] == "-":
                        statements[tokens[1]] = tokens[2:]
                    tokens = []
                else:
                    tokens.append(word)
    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    if not statements:
        raise Failure(f"{path}: no SPECIALNETS")
    return design, units, die, statements


def upright_rectangles(net, tokens, units, path):
    """Rectangles (um) of the net's wires on the strap layer that are taller than wide."""
    boxes = []
    index = 0

    def point(at, last):
        if tokens[at] != "(":
            raise Failure(f"{path}: {net}: unparsed wire near {' '.join(tokens[at:at + 8])}")
        end = tokens.index(")", at)
        values = tokens[at + 1:end]
        if len(values) < 2:
            raise Failure(f"{path}: {net}: unparsed point {' '.join(tokens[at:end + 1])}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y), end + 1

    while index < len(tokens):
        word = tokens[index]
        if word == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRE_STARTS:
            index += 1
            continue
        if word in WIRE_STARTS:
            index += 1
            if word == "SHIELD":
                index += 1
            layer = tokens[index]
            width = int(tokens[index + 1])
            index += 2
            while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in WIRE_OPTIONS:
                index += 3
            points = []
            while index < len(tokens) and tokens[index] not in WIRE_STARTS and tokens[index] != "+":
                if tokens[index] == "(":
                    last = points[-1] if points else (None, None)
                    found, index = point(index, last)
                    points.append(found)
                else:
                    index += 1
            if layer != STRAP_LAYER:
                continue
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 == x1 and y0 != y1:
                    boxes.append(((x0 - width / 2) / units, min(y0, y1) / units,
                                  (x0 + width / 2) / units, max(y0, y1) / units))
            continue
        if word == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            if tokens[index + 1] == "POLYGON" and layer == STRAP_LAYER:
                raise Failure(f"{path}: {net}: a polygon on {STRAP_LAYER} cannot be read as a strap")
            if tokens[index + 1] == "RECT" and layer == STRAP_LAYER:
                first, after = point(index + 3, (None, None))
                second, after = point(after, first)
                left, right = sorted((first[0], second[0]))
                low, high = sorted((first[1], second[1]))
                if high - low > right - left:
                    boxes.append((left / units, low / units, right / units, high / units))
            index += 3
            continue
        index += 1
    return boxes


def straps(boxes):
    """Upright boxes of one x span joined into straps: {(left, right): [(low, high), ...]}."""
    columns = {}
    for left, low, right, high in boxes:
        columns.setdefault((left, right), []).append((low, high))
    joined = {}
    for span, intervals in columns.items():
        merged = []
        for low, high in sorted(intervals):
            if merged and low <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], high))
            else:
                merged.append((low, high))
        joined[span] = merged
    return joined


def chip_straps(net, order, pitch, offset, width, die_low, die_high):
    """Centre lines (um) of the chip's TopMetal2 straps of the net over the block."""
    y = die_low + offset + order.index(net) * pitch / 2
    while y - pitch + width / 2 > die_low:
        y -= pitch
    rows = []
    while y - width / 2 < die_high:
        if y + width / 2 > die_low:
            rows.append(y)
        y += pitch
    return rows


def crossings(columns, rows, width):
    points = []
    for y in rows:
        low, high = y - width / 2, y + width / 2
        for (left, right), intervals in sorted(columns.items()):
            for bottom, top in intervals:
                overlap_low, overlap_high = max(low, bottom), min(high, top)
                if overlap_high - overlap_low >= MIN_CROSSING and right - left >= MIN_CROSSING:
                    points.append(((left + right) / 2, (overlap_low + overlap_high) / 2))
    return sorted(set(points), key=lambda point: (point[1], point[0]))


def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def main():
    parser = argparse.ArgumentParser(
        description="Power sources at the crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps")
    parser.add_argument("def_file", metavar="DEF", help="routed DEF of the block")
    parser.add_argument("--output", "-o", help="TOML include to write (default: standard output)")
    parser.add_argument("--pitch", type=float, default=PITCH, help=f"um between straps of one net ({PITCH:g})")
    parser.add_argument("--offset", type=float, default=OFFSET,
                        help=f"um from the block's origin to the first net's first strap ({OFFSET:g})")
    parser.add_argument("--width", type=float, default=WIDTH, help=f"strap width in um ({WIDTH:g})")
    parser.add_argument("--order", default=ORDER, help=f"nets from the offset upwards ({ORDER})")
    args = parser.parse_args()

    order = args.order.split(",")
    if sorted(order) != sorted(NETS):
        print(f"power_sources: --order must name {' and '.join(NETS)} once each, not {args.order}", file=sys.stderr)
        return 2
    gap = args.pitch / 2 - args.width
    if args.width < MIN_CROSSING or gap < WIDE_SPACING or args.offset < 0:
        print(f"power_sources: TopMetal2 straps of {args.width:g} um at a pitch of {args.pitch:g} um "
              f"leave {gap:g} um between the nets, or take no via", file=sys.stderr)
        return 2

    try:
        design, units, die, statements = read_def(args.def_file)
        sources = {}
        for net in NETS:
            if net not in statements:
                raise Failure(f"{args.def_file}: no special net {net}")
            try:
                columns = straps(upright_rectangles(net, statements[net], units, args.def_file))
            except (ValueError, IndexError):
                raise Failure(f"{args.def_file}: unparsed special net {net}")
            if not columns:
                raise Failure(f"{args.def_file}: {net} has no {STRAP_LAYER} strap")
            rows = chip_straps(net, order, args.pitch, args.offset, args.width, die[1] / units, die[3] / units)
            sources[net] = crossings(columns, rows, args.width)
            if not sources[net]:
                raise Failure(f"{net}: none of its {len(columns)} {STRAP_LAYER} straps crosses one of its "
                              f"{len(rows)} TopMetal2 straps")
            print(f"power_sources: {net}, {len(columns)} {STRAP_LAYER} straps, {len(rows)} TopMetal2 straps, "
                  f"{len(sources[net])} crossings", file=sys.stderr)
    except Failure as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1

    second = order[1]
    lines = [f"# generated by scripts/power_sources.py from the {STRAP_LAYER} straps of {design}'s routed DEF "
             f"and the chip's TopMetal2 straps, {args.width:g} um wide at a pitch of {args.pitch:g} um, "
             f"{order[0]} at {args.offset:g} um and {second} at {args.offset + args.pitch / 2:g} um "
             f"from the block's origin",
             "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{STRAP_LAYER}", {number(x)}, {number(y)}],' for x, y in sources[net]]
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
