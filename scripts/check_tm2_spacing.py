#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

SPACE = 5.0
WIDE = 5.0
RUN = 50.0

# purposes of the layer map that carry metal
METAL_PURPOSES = {"NET", "SPNET", "PIN", "LEFPIN", "FILL", "VIA"}


def topmetal2_layers():
    layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                             "sg13g2.map")
    layers = set()
    with open(layer_map) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) < 4 or fields[0] != "TopMetal2":
                continue
            if METAL_PURPOSES & set(fields[1].split(",")):
                layers.add((int(fields[2]), int(fields[3])))
    if not layers:
        raise RuntimeError(f"no TopMetal2 layers in {layer_map}")
    return sorted(layers)


def measure(gds, layers, top_name=None):
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(layers):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options = db.LoadLayoutOptions()
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    tops = [cell for cell in layout.top_cells() if top_name in (None, cell.name)]
    if len(tops) != 1:
        raise RuntimeError(f"{gds} has {len(tops)} top cells named {top_name or 'anything'}")
    top = tops[0]

    # shapes by datatype, flattened
    shapes = {}
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        shapes[(info.layer, info.datatype)] = region.count()
        metal += region
    metal.merge()

    # lines wider than WIDE are what survives an opening by half that width
    # Shielding is off because every wide line is also in the metal region, and
    # its own edges would otherwise hide it from its neighbours.
    half = int(round(WIDE / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, int(round(SPACE / layout.dbu)),
                                   min_projection=int(round(RUN / layout.dbu)) + 1, shielded=False)
    sites = pairs.polygons().merged()
    return {
        "top": top.name,
        "dbu": layout.dbu,
        "shapes": shapes,
        "polygons": metal.count(),
        "wide": wide.count(),
        "sites": [site.bbox() for site in sites.each()],
    }


def report(gds, result, out):
    dbu = result["dbu"]
    total = sum(result["shapes"].values())
    lines = [f"layout {gds}, top cell {result['top']}"]
    for (layer, datatype), count in sorted(result["shapes"].items()):
        lines.append(f"TopMetal2 {layer}/{datatype}: {count} shapes")
    lines.append(f"TopMetal2 shapes {total}, merged polygons {result['polygons']}, "
                 f"wider than {WIDE:g} um {result['wide']}")
    lines.append(f"TM2.bR sites (space under {SPACE:g} um beside a wide line over a run of more than "
                 f"{RUN:g} um) {len(result['sites'])}")
    for box in result["sites"][:50]:
        lines.append(f"  TM2.bR at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                     f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    verdict = "PASS" if total == 0 and not result["sites"] else "FAIL"
    lines.append(f"check_tm2: {verdict}, {total} TopMetal2 shapes, {len(result['sites'])} TM2.bR sites")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    return verdict == "PASS"


# test layouts
def write_case(path, lines, layer):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    index = layout.layer(*layer)
    signal = layout.layer(8, 0)
    top.shapes(signal).insert(db.DBox(0, 0, 10, 1))
    for left, bottom, right, upper in lines:
        top.shapes(index).insert(db.DBox(left, bottom, right, upper))
    layout.write(path)


def self_test(folder, layers):
    os.makedirs(folder, exist_ok=True)
    layer = layers[0]
    # name: lines (x0, y0, x1, y1 in um), expected TM2.bR sites
    cases = {
        "empty": ([], 0),
        "wide_3um_60um": ([(0, 0, 60, 10), (0, 13, 60, 23)], 1),
        "wide_6um_60um": ([(0, 0, 60, 10), (0, 16, 60, 26)], 0),
        "wide_3um_40um": ([(0, 0, 40, 10), (0, 13, 40, 23)], 0),
        "wide_3um_50um": ([(0, 0, 50, 10), (0, 13, 50, 23)], 0),
        "narrow_3um_60um": ([(0, 0, 60, 4), (0, 7, 60, 11)], 0),
        "wide_narrow_3um_60um": ([(0, 0, 60, 10), (0, 13, 60, 17)], 1),
        "wide_5um_60um": ([(0, 0, 60, 10), (0, 15, 60, 25)], 0),
        "offset_3um_55um": ([(0, 0, 60, 10), (5, 13, 65, 23)], 1),
        "offset_3um_45um": ([(0, 0, 60, 10), (15, 13, 75, 23)], 0),
        "ring": ([(0, 0, 100, 10), (0, 90, 100, 100), (0, 10, 10, 90), (90, 10, 100, 90)], 0),
        "ring_with_strap_3um": ([(0, 0, 100, 10), (0, 90, 100, 100), (0, 10, 10, 90), (90, 10, 100, 90),
                                 (20, 13, 80, 18)], 1),
        "branch": ([(0, 0, 100, 10), (40, 10, 42, 70)], 0),
    }
    passed = 0
    failed = 0
    for name, (lines, expected) in cases.items():
        path = os.path.join(folder, f"{name}.gds")
        write_case(path, lines, layer)
        result = measure(path, layers)
        shapes = sum(result["shapes"].values())
        ok = len(result["sites"]) == expected and shapes == len(lines)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {len(result['sites'])} TM2.bR sites "
              f"(expected {expected}), {shapes} shapes")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) and shape count")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--report")
    parser.add_argument("--top", help="top cell, where the layout has more than one")
    parser.add_argument("--self-test", metavar="FOLDER")
    args = parser.parse_args()

    layers = topmetal2_layers()
    if args.self_test:
        return 0 if self_test(args.self_test, layers) else 1
    if not args.gds or not os.path.isfile(args.gds):
        print(f"check_tm2: FAIL, no layout at {args.gds}")
        return 1
    try:
        result = measure(args.gds, layers, args.top)
    except RuntimeError as error:
        print(f"check_tm2: FAIL, {error}")
        return 1
    return 0 if report(args.gds, result, args.report) else 1


if __name__ == "__main__":
    sys.exit(main())
