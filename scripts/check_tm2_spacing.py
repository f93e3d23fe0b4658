# TopMetal2 wide-line spacing check

import argparse
import json
import os
import re
import sys

import klayout.db as db

DRC_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
SEARCH_UM = 50.0


def kit_file(name):
    path = os.path.join(os.environ.get("PDK_ROOT", ""), DRC_DIR, name)
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: the kit's {name} is not at {path}")
    return path


def kit_rules():
    with open(kit_file("sg13g2_tech_default.json")) as handle:
        data = json.load(handle)
    rules = data.get("drc_rules", data)
    try:
        return {key: float(rules[key]) for key in ("TM2_b", "TM2_bR", "TM2_bR_w", "TM2_bR_cr")}
    except KeyError as missing:
        raise SystemExit(f"FAIL: rule {missing} is not in the kit's rule values")


def kit_layer(name):
    with open(kit_file("layers_def.drc")) as handle:
        found = re.search(rf"^{name}\s*=\s*get_polygons\((\d+),\s*(\d+)\)", handle.read(), re.M)
    if not found:
        raise SystemExit(f"FAIL: layer {name} is not in the kit's layer definitions")
    return int(found.group(1)), int(found.group(2))


# Read the shapes
# A stream file is read whole and flattened. A text file holds the special wires of a
# database, one box in database units a line, after a line "dbu MICRONS_PER_UNIT".
def read_layout(path, layers):
    if path.endswith(".txt"):
        regions = {key: db.Region() for key in layers}
        with open(path) as handle:
            header = handle.readline().split()
            if len(header) != 2 or header[0] != "dbu":
                raise SystemExit(f"FAIL: {path} does not start with a dbu line")
            dbu = float(header[1])
            for number, line in enumerate(handle, 2):
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"FAIL: {path} line {number} is not a box: {line.strip()}")
                regions["topmetal2"].insert(db.Box(*(int(field) for field in fields)))
        return dbu, regions
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL: {path} has {len(tops)} top cells")
    regions = {}
    for key, (layer, datatype) in layers.items():
        index = layout.find_layer(layer, datatype)
        regions[key] = db.Region()
        if index is None:
            continue
        shapes = tops[0].begin_shapes_rec(index)
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None:
                regions[key].insert(polygon.transformed(shapes.trans()))
            shapes.next()
    return layout.dbu, regions


def width_of(region, edge):
    """Smaller side of the bounding box of the merged shape that holds EDGE."""
    for polygon in region.each():
        if polygon.bbox().contains(edge.p1) and polygon.bbox().contains(edge.p2):
            return min(polygon.bbox().width(), polygon.bbox().height())
    return 0


def run_length(pair):
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        return max(0, high - low)
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        return max(0, high - low)
    return min(first.length(), second.length())


def nearest(pairs):
    best = None
    for pair in pairs:
        if best is None or pair.distance() < best.distance():
            best = pair
    return best


def describe(pair, region, dbu):
    centre = pair.bbox().center()
    return (f"{pair.distance() * dbu:.2f} um at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f}), "
            f"widths {width_of(region, pair.first) * dbu:.2f} and {width_of(region, pair.second) * dbu:.2f} um, "
            f"run {run_length(pair) * dbu:.2f} um")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR)")
    parser.add_argument("layout", help="stream file, or a .txt list of special-wire boxes")
    parser.add_argument("--level", required=True)
    parser.add_argument("--expect", choices=("present", "absent"), required=True,
                        help="whether the level draws TopMetal2")
    options = parser.parse_args()

    rules = kit_rules()
    layers = {"topmetal2": kit_layer("topmetal2_drw"), "inductor": kit_layer("ind_drw")}
    spacing = rules["TM2_bR"]
    wide_um = rules["TM2_bR_w"]
    run_um = rules["TM2_bR_cr"]
    source = "special wires of a database" if options.layout.endswith(".txt") else "stream file"
    print(f"TopMetal2 spacing of {options.level} in {options.layout} ({source})")
    print(f"  kit rule TM2.bR: {spacing} um where one line is wider than {wide_um} um "
          f"and the parallel run is over {run_um} um (TopMetal2 {layers['topmetal2'][0]}/{layers['topmetal2'][1]})")

    # Read and merge the shapes
    if not os.path.isfile(options.layout):
        print(f"FAIL: no layout at {options.layout}")
        return 1
    dbu, regions = read_layout(options.layout, layers)
    topmetal2 = regions["topmetal2"]
    drawn = topmetal2.count()
    topmetal2.merge()
    print(f"  {drawn} TopMetal2 shapes drawn, {topmetal2.count()} after merging")
    if drawn == 0:
        if options.expect == "absent":
            print(f"ok:   {options.level} draws no TopMetal2, so TM2.bR has nothing to judge")
            print("TopMetal2 check: passed")
            return 0
        print(f"FAIL: {options.level} draws no TopMetal2, although its grid has TopMetal2 straps")
        return 1
    failures = 0
    if options.expect == "absent":
        print(f"FAIL: {options.level} draws TopMetal2, which its grid should not use")
        failures += 1

    # Apply the kit's rule
    # The deck's own steps: inductor areas are left out, an opening by half the width keeps
    # the parts wider than the width, and separation from those parts is measured with a
    # projection of more than the run. The separation is measured through other shapes,
    # because with the deck's shielded default a wide line hides behind its own copy in the
    # first layer, and two wide straps at 4 um pass.
    outside = topmetal2 - regions["inductor"]
    half = int(round(wide_um / 2 / dbu))
    wide = outside.sized(-half).sized(half)
    projection = int(round(run_um / dbu)) + 1

    def separation(distance):
        pairs = topmetal2.separation_check(wide, distance, False, db.Metrics.Euclidian, None,
                                           projection, None, False)
        unique = {}
        for pair in pairs.each():
            unique.setdefault(str(pair.bbox()), pair)
        return list(unique.values())

    violations = separation(int(round(spacing / dbu)))
    print(f"  {wide.count()} shapes with parts wider than {wide_um} um")

    # Report the nearest pairs
    search = int(round(SEARCH_UM / dbu))
    closest = nearest(topmetal2.space_check(search).each())
    if closest is None:
        print(f"  no two TopMetal2 shapes lie within {SEARCH_UM} um")
    else:
        print(f"  nearest TopMetal2 shapes: {describe(closest, topmetal2, dbu)} "
              f"(any widths, TM2.b of {rules['TM2_b']} um is left to the kit's deck)")
    governed = nearest(separation(search))
    if governed is None:
        print(f"  no line lies within {SEARCH_UM} um of a wide line over a run of more than {run_um} um")
    else:
        print(f"  nearest where TM2.bR applies: {describe(governed, topmetal2, dbu)}, against {spacing} um")

    # Judge
    for pair in violations[:20]:
        print(f"FAIL: TM2.bR {describe(pair, topmetal2, dbu)}")
    if len(violations) > 20:
        print(f"      and {len(violations) - 20} more")
    if violations:
        failures += 1
    else:
        print(f"ok:   TM2.bR holds in {options.level}, no wide TopMetal2 line within {spacing} um of another "
              f"over a run of more than {run_um} um")
    print(f"TopMetal2 check: {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
