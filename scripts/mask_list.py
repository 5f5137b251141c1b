#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
]
# purposes that never reach a mask, and the layers that carry nothing else
MARKER_PURPOSES = {"pin": "pin", "label": "label", "text": "label", "boundary": "boundary"}
MARKER_LAYERS = {"TEXT": "label", "prBoundary": "boundary"}


def layer_names(properties_file):
    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise RuntimeError("no layer names in " + properties_file)
    return names


# a layer that the map doesn't name counts as a base layer
def layer_class(name):
    if name is None:
        return "base"
    layer, _, purpose = name.partition(".")
    if layer in METAL_LAYERS:
        return "metal"
    if layer in MARKER_LAYERS:
        return MARKER_LAYERS[layer]
    return MARKER_PURPOSES.get(purpose, "base")


def read_layout(path, top):
    if not os.path.isfile(path):
        raise RuntimeError("no such file: " + path)
    layout = db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        raise RuntimeError("%s has the top cells %s, not %s alone" % (path, " ".join(names) or "none", top))
    return layout


def shapes(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None or index < 0:
        return None
    return layout.top_cell().begin_shapes_rec(index)


# Every layer goes through one pass over the tiles. A tile sees each shape that reaches into it, and
# its part of the XOR is clipped to it, so the pieces join again when the whole is merged. Labels
# become small boxes that carry their string, so that a moved or renamed label differs.
def compare(first, second, keys, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = first.dbu
    processor.tile_size(tile, tile)
    processor.var("same", db.Region.SamePropertiesConstraint)
    shape_outputs = {}
    text_outputs = {}
    for number, key in enumerate(keys):
        texts = []
        for side, layout in (("a", first), ("b", second)):
            if shapes(layout, key) is None:
                processor.input("%s%d" % (side, number), db.Region())
                texts.append(db.Texts())
            else:
                processor.input("%s%d" % (side, number), shapes(layout, key))
                texts.append(db.Texts(shapes(layout, key)))
        shape_outputs[key] = db.Region()
        processor.output("shapes%d" % number, shape_outputs[key])
        processor.queue("_output(shapes{0}, a{0} ^ b{0}, true)".format(number))
        if texts[0].is_empty() and texts[1].is_empty():
            continue
        processor.input("ta%d" % number, texts[0])
        processor.input("tb%d" % number, texts[1])
        text_outputs[key] = db.Region()
        processor.output("texts%d" % number, text_outputs[key])
        processor.queue(("var la = ta{0}.polygons(1, 'text'); var lb = tb{0}.polygons(1, 'text'); "
                         "_output(texts{0}, la.not(lb, same) + lb.not(la, same), true)").format(number))
    processor.execute("mask list")

    counts = {}
    for key in keys:
        labels = text_outputs[key].merged().count() if key in text_outputs else 0
        counts[key] = (shape_outputs[key].merged().count(), labels)
    return counts


def main():
    parser = argparse.ArgumentParser(description="layer-by-layer XOR of two GDS files of the block")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("report")
    parser.add_argument("--top", default="abraxas_acq")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge (um)")
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    def finish(failed):
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        return 1 if failed else 0

    say("mask list of %s against %s, top cell %s" % (args.first, args.second, args.top))
    say("layer names from %s" % args.layer_properties)
    say("base layers, where a difference fails: every layer and datatype outside the two groups below,")
    say("  which takes in the front end (Activ, GatPoly, implants, wells, Cont and the rest) and unnamed layers")
    say("may differ in a metal-only change: %s in every datatype," % ", ".join(METAL_LAYERS))
    say("  and the pin, label, text and boundary datatypes of any layer, with TEXT and prBoundary")
    say("polygons: merged XOR with the cells flattened; labels: places where a label's string or position differs")
    say("tiles of %g um, %d threads" % (args.tile, args.threads))
    say()

    start = time.time()
    try:
        names = layer_names(args.layer_properties)
        first = read_layout(args.first, args.top)
        second = read_layout(args.second, args.top)
        if abs(first.dbu - second.dbu) > 1e-12:
            raise RuntimeError("database units differ: %g and %g um" % (first.dbu, second.dbu))
        loaded = time.time() - start
        keys = set()
        for layout in (first, second):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        keys = sorted(keys)
        if not keys:
            raise RuntimeError("no layers in either file")
        counts = compare(first, second, keys, args.threads, args.tile)
    except Exception as error:
        say("mask list: FAIL, the comparison could not run: %s" % error)
        return finish(True)

    say("%-22s %-8s %-9s %12s %10s  %s" % ("layer", "gds", "class", "polygons", "labels", "differs"))
    base = []
    other = []
    for key in keys:
        name = names.get(key, "(no name)")
        kind = layer_class(names.get(key))
        shape_count, label_count = counts[key]
        differs = shape_count > 0 or label_count > 0
        say("%-22s %-8s %-9s %12d %10d  %s" % (name, "%d/%d" % key, kind, shape_count, label_count,
                                               "yes" if differs else "no"))
        if differs and kind == "base":
            base.append("%s %d/%d (%d polygons, %d labels)" % (name, key[0], key[1], shape_count, label_count))
        elif differs:
            other.append("%s %d/%d" % (name, key[0], key[1]))
    say()
    say("time: %.0f s, %.0f s of it to read" % (time.time() - start, loaded))
    if base:
        say("mask list: FAIL, %d base layers differ: %s" % (len(base), "; ".join(base)))
        return finish(True)
    say("mask list: PASS, no base layer differs; layers that differ: %s" % (", ".join(other) or "none"))
    return finish(False)


if __name__ == "__main__":
    sys.exit(main())
