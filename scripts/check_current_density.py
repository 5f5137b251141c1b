#!/usr/bin/env python3
import argparse
import csv
import heapq
import os
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NETS = ("VDD", "VSS")
WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}
# bins of the shape index, in DEF units
BIN = 20000

# DEF orientations as x' = a*x + b*y and y' = c*x + d*y, with the turned outline then moved to the
# placement point
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0), "FW": (0, 1, 1, 0),
}


class Failure(Exception):
    pass


def def_statements(path):
    """Statements of a DEF as (line, section, words): each up to its ';', outside the END lines."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    section = None
    words, first = [], None
    with handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            if not words and parts[0] == "END" and len(parts) == 2:
                section = None
                continue
            for word in parts:
                if first is None:
                    first = number
                closed = word.endswith(";") and not word.startswith('"')
                if word != ";":
                    words.append(word[:-1] if closed else word)
                if not closed:
                    continue
                if section is None and words and words[0] in SECTIONS:
                    section = words[0]
                elif words:
                    yield first, section, words
                words, first = [], None


# technology and macro views
class Lef:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    def read(self, path):
        lines = self.lines(path)
        index = 0
        while index < len(lines):
            words = lines[index][1]
            if words[0] == "LAYER" and len(words) == 2:
                index = self.read_layer(path, lines, index)
            elif words[0] == "VIA" and len(words) >= 2:
                index = self.read_via(path, lines, index)
            elif words[0] == "MACRO" and len(words) == 2:
                index = self.read_macro(path, lines, index)
            else:
                index += 1

    @staticmethod
    def lines(path):
        try:
            with open(path) as handle:
                text = handle.readlines()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        lines = []
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                lines.append((number, words))
        return lines

    def read_layer(self, path, lines, index):
        name = lines[index][1][1]
        layer = {"type": None, "limit": None}
        index += 1
        while index < len(lines):
            words = lines[index][1]
            if words[:2] == ["END", name]:
                break
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                layer["limit"], index = self.read_limit(path, lines, index)
                continue
            index += 1
        else:
            raise Failure(f"{path}: layer {name} has no END")
        # a layer named again in a later rule keeps its first definition
        if name not in self.layers:
            self.order.append(name)
            self.layers[name] = layer
        return index + 1

    @staticmethod
    def read_limit(path, lines, index):
        """A single value, or a WIDTH or CUTAREA table, as [(key, value), ...]."""
        number, words = lines[index]
        words = list(words)
        while True:
            body = words[2:]
            if body and _is_number(body[0]) and ";" in body:
                break
            if "TABLEENTRIES" in body and ";" in body[body.index("TABLEENTRIES"):]:
                break
            index += 1
            if index >= len(lines) or lines[index][1][0] in ("END", "DCCURRENTDENSITY"):
                raise Failure(f"{path}:{number}: unparsed DCCURRENTDENSITY {' '.join(words)}")
            words += lines[index][1]
        index += 1
        # the table form may close with a lone ';'
        if index < len(lines) and lines[index][1] == [";"]:
            index += 1
        if words[1] == "AVERAGE":
            try:
                if _is_number(body[0]) and body[1] == ";":
                    return [(0.0, float(body[0]))], index
                if body[0] in ("WIDTH", "CUTAREA"):
                    split = body.index("TABLEENTRIES")
                    keys = [float(word) for word in body[1:split] if word != ";"]
                    values = [float(word) for word in body[split + 1:] if word != ";"]
                    if keys and len(keys) == len(values):
                        return list(zip(keys, values)), index
            except (ValueError, IndexError):
                pass
        raise Failure(f"{path}:{number}: unparsed DCCURRENTDENSITY {' '.join(words)}")

    def read_via(self, path, lines, index):
        name = lines[index][1][1]
        cuts = {}
        boxes = []
        layer = None
        index += 1
        while index < len(lines):
            words = lines[index][1]
            if words[:2] == ["END", name]:
                break
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                left, low, right, high = [float(word) for word in words[1:] if _is_number(word)][-4:]
                boxes.append((left, low, right, high))
                cuts[layer] = (cuts.get(layer, (0, 0))[0] + 1, abs(right - left) * abs(high - low))
            index += 1
        if boxes:
            self.vias[name] = (cuts, [min(box[0] for box in boxes), min(box[1] for box in boxes),
                                      max(box[2] for box in boxes), max(box[3] for box in boxes)])
        return index + 1

    def read_macro(self, path, lines, index):
        name = lines[index][1][1]
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        pin = None
        use = None
        layer = None
        shapes = []
        index += 1
        while index < len(lines):
            words = lines[index][1]
            if words[:2] == ["END", name]:
                break
            if words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and len(words) >= 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN" and len(words) == 2:
                pin, use, layer, shapes = words[1], None, None, []
            elif pin is not None and words[:2] == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    macro["pins"][pin] = shapes
                pin = None
            elif pin is not None and words[0] == "USE":
                use = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT" and layer is not None:
                values = [float(word) for word in words[1:] if word not in (";", "MASK") and _is_number(word)]
                shapes.append((layer, values[-4:]))
            index += 1
        if macro["size"] is None:
            raise Failure(f"{path}: macro {name} has no SIZE")
        self.macros[name] = macro
        return index + 1

    def cut_between(self, lower, upper):
        try:
            first, second = sorted((self.order.index(lower), self.order.index(upper)))
        except ValueError:
            return None
        between = [name for name in self.order[first + 1:second] if self.layers[name]["type"] == "CUT"]
        return between[0] if len(between) == 1 else None


def _is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def limit_at(table, key):
    """The limit from a single value or a table, interpolated and held at its ends."""
    if len(table) == 1:
        return table[0][1]
    if key <= table[0][0]:
        return table[0][1]
    for (key0, value0), (key1, value1) in zip(table, table[1:]):
        if key <= key1:
            return value0 + (value1 - value0) * (key - key0) / (key1 - key0)
    return table[-1][1]


# supply wires of the routed layout
class Layout:
    def __init__(self, lef):
        self.lef = lef
        self.units = None
        self.vias = {}
        self.components = {}
        self.wires = {net: [] for net in NETS}
        self.via_shapes = {net: [] for net in NETS}
        self.pin_nets = {}
        self.bins = {}

    def read(self, path):
        for line, section, words in def_statements(path):
            if section is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif section == "VIAS":
                self.read_via(path, line, words)
            elif section == "COMPONENTS":
                self.read_component(words)
            elif section == "SPECIALNETS":
                self.read_net(path, line, words)
        if self.units is None:
            raise Failure(f"{path}: no UNITS")
        for net in NETS:
            if not self.wires[net]:
                raise Failure(f"{path}: no special wires of {net}")
        self.place_macro_pins()
        self.index()

    def read_via(self, path, line, words):
        """Cuts on each cut layer, and the extent (DEF units) around the via's origin."""
        if words[0] != "-":
            raise Failure(f"{path}:{line}: unparsed via {' '.join(words[:6])}")
        name = words[1]
        options = {}
        at = 2
        while at < len(words):
            if words[at] == "+" and at + 1 < len(words):
                key = words[at + 1]
                end = at + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                options.setdefault(key, []).append(words[at + 2:end])
                at = end
            else:
                at += 1
        if "PATTERN" in options or "POLYGON" in options:
            raise Failure(f"{path}:{line}: via {name} with a cut pattern or polygons is not read")
        try:
            if "VIARULE" in options:
                cut_x, cut_y = map(int, options["CUTSIZE"][0])
                space_x, space_y = map(int, options["CUTSPACING"][0])
                rows, columns = map(int, options.get("ROWCOL", [["1", "1"]])[0])
                enclosure = list(map(int, options["ENCLOSURE"][0]))
                origin = list(map(int, options.get("ORIGIN", [["0", "0"]])[0]))
                offset = list(map(int, options.get("OFFSET", [["0", "0", "0", "0"]])[0]))
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                boxes = [(origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)]
                for shift_x, shift_y, more_x, more_y in ((offset[0], offset[1], enclosure[0], enclosure[1]),
                                                         (offset[2], offset[3], enclosure[2], enclosure[3])):
                    boxes.append((origin[0] + shift_x - half_x - more_x, origin[1] + shift_y - half_y - more_y,
                                  origin[0] + shift_x + half_x + more_x, origin[1] + shift_y + half_y + more_y))
                cuts = {options["LAYERS"][0][1]: (rows * columns, cut_x * cut_y / self.units ** 2)}
            else:
                cuts, boxes = {}, []
                for values in options.get("RECT", []):
                    numbers = [int(word) for word in values if word.lstrip("-").isdigit()]
                    boxes.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                  max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                    area = abs(numbers[2] - numbers[0]) * abs(numbers[3] - numbers[1]) / self.units ** 2
                    cuts[values[0]] = (cuts.get(values[0], (0, 0))[0] + 1, area)
        except (KeyError, ValueError, IndexError):
            raise Failure(f"{path}:{line}: unparsed via {' '.join(words)}")
        if not boxes:
            raise Failure(f"{path}:{line}: via {name} has no shape")
        self.vias[name] = (cuts, [round(min(box[0] for box in boxes)), round(min(box[1] for box in boxes)),
                                  round(max(box[2] for box in boxes)), round(max(box[3] for box in boxes))])

    def read_component(self, words):
        if words[0] != "-" or words[2] not in self.lef.macros:
            return
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                self.components[words[1].replace("\\", "")] = (words[2], int(words[at + 2]), int(words[at + 3]),
                                                               words[at + 5])

    def read_net(self, path, line, words):
        if words[0] != "-":
            raise Failure(f"{path}:{line}: unparsed special net {' '.join(words[:6])}")
        net = words[1]
        if net not in NETS:
            return
        index = 2
        last = (None, None)

        def point(at):
            nonlocal last
            if words[at] != "(":
                raise Failure(f"{path}:{line}: {net}: unparsed wire near {' '.join(words[at:at + 8])}")
            end = words.index(")", at)
            values = words[at + 1:end]
            if len(values) < 2:
                raise Failure(f"{path}:{line}: {net}: unparsed point {' '.join(words[at:end + 1])}")
            last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            return last, end + 1

        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            if end == index + 3:
                self.pin_nets[(words[index + 1].replace("\\", ""), words[index + 2])] = net
            index = end + 1

        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in WIRE_STARTS:
                index += 1
                continue
            if word in WIRE_STARTS:
                index += 2 if word == "SHIELD" else 1
                layer, width = words[index], int(words[index + 1])
                index += 2
                while index + 2 < len(words) and words[index] == "+" and words[index + 1] in WIRE_OPTIONS:
                    index += 3
                points = []
                last = (None, None)
                while index < len(words) and words[index] not in WIRE_STARTS and words[index] != "+":
                    if words[index] == "(":
                        found, index = point(index)
                        points.append(found)
                    elif words[index] == "DO":
                        raise Failure(f"{path}:{line}: {net}: via arrays (DO) are not read")
                    else:
                        if not points:
                            raise Failure(f"{path}:{line}: {net}: via {words[index]} without a point")
                        self.place_via(path, line, net, words[index], points[-1])
                        index += 1
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if x0 != x1 and y0 != y1:
                        raise Failure(f"{path}:{line}: {net}: diagonal wire on {layer}")
                    half = width // 2
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + width - half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + width - half)
                    self.wires[net].append((layer, box))
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] == "RECT":
                layer = words[index + 2]
                (x0, y0), after = point(index + 3)
                (x1, y1), after = point(after)
                self.wires[net].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                index = after
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("POLYGON", "VIA"):
                raise Failure(f"{path}:{line}: {net}: {words[index + 1]} shapes are not read")
            index += 1

    def place_via(self, path, line, net, name, at):
        if name in self.vias:
            cuts, box = self.vias[name]
        elif name in self.lef.vias:
            cuts, box = self.lef.vias[name]
            box = [round(value * self.units) for value in box]
        else:
            raise Failure(f"{path}:{line}: {net}: via {name} is defined in neither the DEF nor the LEF")
        for layer, cut in cuts.items():
            if self.lef.layers.get(layer, {}).get("type") == "CUT":
                self.via_shapes[net].append((layer, (at[0] + box[0], at[1] + box[1], at[0] + box[2], at[1] + box[3]),
                                             cut))

    def place_macro_pins(self):
        for instance, (master, x, y, orientation) in self.components.items():
            macro = self.lef.macros[master]
            width, height = macro["size"]
            a, b, c, d = ORIENTATIONS[orientation]
            for pin, shapes in macro["pins"].items():
                net = self.pin_nets.get((instance, pin)) or self.pin_nets.get(("*", pin))
                if net is None:
                    continue
                for layer, (left, low, right, high) in shapes:
                    corners = []
                    for px, py in ((left, low), (right, high)):
                        px, py = px + macro["origin"][0], py + macro["origin"][1]
                        corners.append((a * px + b * py, c * px + d * py))
                    shift_x = -min(a * width, 0) - min(b * height, 0)
                    shift_y = -min(c * width, 0) - min(d * height, 0)
                    xs = sorted(round((cx + shift_x) * self.units) + x for cx, _ in corners)
                    ys = sorted(round((cy + shift_y) * self.units) + y for _, cy in corners)
                    self.wires[net].append((layer, (xs[0], ys[0], xs[1], ys[1])))

    def index(self):
        for net in NETS:
            for layer, box in self.wires[net]:
                self.add(net, layer, box, None)
            for layer, box, count in self.via_shapes[net]:
                self.add(net, layer, box, count)

    def add(self, net, layer, box, count):
        left, low, right, high = box
        for bx in range(left // BIN, right // BIN + 1):
            for by in range(low // BIN, high // BIN + 1):
                self.bins.setdefault((net, layer, bx, by), []).append((box, count))

    def holding(self, net, layer, start, end):
        """Shapes of the layer that hold both ends of a segment."""
        middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
        for (left, low, right, high), count in self.bins.get((net, layer, middle[0] // BIN, middle[1] // BIN), ()):
            if all(left - 1 <= x <= right + 1 and low - 1 <= y <= high + 1 for x, y in (start, end)):
                yield (left, low, right, high), count

    def width_under(self, net, layer, start, end):
        """Width across the segment, and whether it spans shapes, or None where an end lies on no shape.

        A segment inside one shape takes the widest shape that holds both ends. The solver also joins nodes
        across a cell's pin, whose shapes overlap, and such a segment takes the narrowest side of the
        shapes under its ends, which can only raise its ratio.
        """
        best = None
        for (left, low, right, high), _ in self.holding(net, layer, start, end):
            if start[1] == end[1] and start[0] != end[0]:
                across = high - low
            elif start[0] == end[0] and start[1] != end[1]:
                across = right - left
            else:
                across = min(right - left, high - low)
            best = across if best is None else max(best, across)
        if best is not None:
            return best, False
        ends = [[box for box, _ in self.holding(net, layer, point, point)] for point in (start, end)]
        if not all(ends):
            return None
        return min(min(right - left, high - low) for left, low, right, high in ends[0] + ends[1]), True

    def cuts_under(self, net, layer, start, end):
        """Cuts and cut area of the via under a segment between two layers, or None.

        The solver joins a via to the nearest node of each layer, which can lie outside the via, so where no
        via holds both ends, the vias that meet the box between them serve, the smallest first.
        """
        both = [cut for _, cut in self.holding(net, layer, start, end)]
        if both:
            return min(both)
        left, right = sorted((start[0], end[0]))
        low, high = sorted((start[1], end[1]))
        meeting = {}
        for bx in range(left // BIN, right // BIN + 1):
            for by in range(low // BIN, high // BIN + 1):
                for box, cut in self.bins.get((net, layer, bx, by), ()):
                    if box[0] <= right and left <= box[2] and box[1] <= high and low <= box[3]:
                        meeting[box] = cut
        return min(meeting.values()) if meeting else None


class Tally:
    def __init__(self, keep):
        self.keep = keep
        self.count = 0
        self.over = 0
        self.worst = []

    def add(self, ratio, describe):
        self.count += 1
        self.over += ratio > 1.0
        if len(self.worst) < self.keep:
            heapq.heappush(self.worst, (ratio, self.count, describe()))
        elif ratio > self.worst[0][0]:
            heapq.heapreplace(self.worst, (ratio, self.count, describe()))

    def ranked(self):
        return [(ratio, entry) for ratio, _, entry in sorted(self.worst, reverse=True)]


def read_segments(path, net, lef, layout, tallies, keep, unknown, spanning):
    """Judges every segment of one net's file; gives the segments counted on each layer."""
    units = layout.units
    counts = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise Failure(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != len(HEADER):
                raise Failure(f"{path}:{reader.line_num}: unparsed line {','.join(row)}")
            try:
                start = (round(float(row[1]) * units), round(float(row[2]) * units))
                end = (round(float(row[4]) * units), round(float(row[5]) * units))
                milliamperes = abs(float(row[6])) * 1e3
            except ValueError:
                raise Failure(f"{path}:{reader.line_num}: unparsed line {','.join(row)}")
            if row[0] == row[3]:
                layer = row[0]
                if lef.layers.get(layer, {}).get("type") != "ROUTING":
                    raise Failure(f"{path}:{reader.line_num}: {layer} is no routing layer of the technology LEF")
            else:
                layer = lef.cut_between(row[0], row[3])
                if layer is None:
                    raise Failure(f"{path}:{reader.line_num}: no single cut layer between {row[0]} and {row[3]}")
            table = lef.layers[layer]["limit"]
            if table is None:
                raise Failure(f"{path}:{reader.line_num}: {layer} has no DCCURRENTDENSITY in the technology LEF")

            if row[0] == row[3]:
                found = layout.width_under(net, layer, start, end)
                if found is None:
                    unknown.append(f"{net} {_where(row)}: on no wire of the DEF or pin of a cell")
                    continue
                width = found[0] / units
                limit = limit_at(table, width) * width
                size = f"{width:g} um wide" + (" (narrowest shape under its ends)" if found[1] else "")
                spanning[layer] = spanning.get(layer, 0) + found[1]
            else:
                cut = layout.cuts_under(net, layer, start, end)
                if cut is None:
                    unknown.append(f"{net} {_where(row)}: on no via of the DEF")
                    continue
                # The kit gives a cut layer's limit in mA for each cut, where LEF itself reads mA per um2, so
                # a via's limit is that value times its cuts.
                limit = limit_at(table, cut[1]) * cut[0]
                size = f"{cut[0]} cuts"

            if limit <= 0:
                raise Failure(f"{path}:{reader.line_num}: {layer} has a limit of {limit:g} mA there")
            tally = tallies.setdefault(layer, Tally(keep))
            tally.add(milliamperes / limit, lambda: (milliamperes, limit, f"{net} {_where(row)}, {size}"))
            counts[layer] = counts.get(layer, 0) + 1
    return counts


def _where(row):
    return f"{row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})"


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the technology LEF's DC limits")
    parser.add_argument("ir_folder", metavar="IR", help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that sign-off read")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the LEFs of the cells and macros")
    parser.add_argument("--worst", type=int, default=3, help="segments listed per layer")
    args = parser.parse_args()

    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        if not any(layer["limit"] for layer in lef.layers.values()):
            raise Failure(f"{args.lef[0]}: no DCCURRENTDENSITY")
        layout = Layout(lef)
        layout.read(args.def_file)
        print(f"current_density: {args.def_file}: {sum(len(wires) for wires in layout.wires.values())} supply "
              f"shapes, {len(layout.components)} instances with supply pins")

        tallies, unknown, spanning = {}, [], {}
        for net in NETS:
            path = os.path.join(args.ir_folder, f"{net}.current.csv")
            counts = read_segments(path, net, lef, layout, tallies, args.worst, unknown, spanning)
            if not counts and not unknown:
                raise Failure(f"{path}: no segments")
            listed = ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts, key=lef.order.index))
            print(f"current_density: {path}: {sum(counts.values())} segments ({listed})")
        for layer in sorted(spanning, key=lef.order.index):
            if spanning[layer]:
                print(f"current_density: {layer}: {spanning[layer]} segments span two shapes of a pin or wire, "
                      f"and take the narrowest side of those shapes")
        if unknown:
            for text in unknown[:10]:
                print(f"current_density: cannot judge {text}")
            raise Failure(f"{len(unknown)} segments lie on no shape of the DEF")
    except Failure as error:
        print(f"current_density: FAIL, {error}")
        return 2

    print(f"{'layer':<10} {'segments':>9} {'over':>5} {'ratio':>8} {'current':>10} {'limit':>10}  segment")
    for layer in sorted(tallies, key=lef.order.index):
        tally = tallies[layer]
        for rank, (ratio, (milliamperes, limit, text)) in enumerate(tally.ranked()):
            name, count, over = (layer, str(tally.count), str(tally.over)) if rank == 0 else ("", "", "")
            print(f"{name:<10} {count:>9} {over:>5} {ratio:8.4f} {milliamperes:8.4f}mA {limit:8.3f}mA  {text}")
    over = sum(tally.over for tally in tallies.values())
    total = sum(tally.count for tally in tallies.values())
    worst_layer = max(tallies, key=lambda layer: tallies[layer].ranked()[0][0])
    worst = tallies[worst_layer].ranked()[0][0]
    print(f"current_density: {'FAIL' if over else 'PASS'}, {over} of {total} segments over their limit, "
          f"worst ratio {worst:.4f} on {worst_layer}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
