# Bad TopMetal2 layouts for the spacing check

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_tm2_spacing import kit_layer, kit_rules, read_layout  # noqa: E402


def write_copy(path, source, dbu, topmetal2):
    """Write SOURCE again with its TopMetal2 replaced by a flat region."""
    if path.endswith(".txt"):
        with open(path, "w") as handle:
            handle.write(f"dbu {dbu}\n")
            for polygon in topmetal2.each():
                for part in db.Region(polygon).decompose_trapezoids_to_region().each():
                    box = part.bbox()
                    handle.write(f"{box.left} {box.bottom} {box.right} {box.top}\n")
        return
    layer, datatype = kit_layer("topmetal2_drw")
    layout = db.Layout()
    layout.read(source)
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.layer(layer, datatype)
    layout.clear_layer(index)
    layout.top_cells()[0].shapes(index).insert(topmetal2)
    layout.write(path)


def horizontal_lines(region):
    lines = [polygon for polygon in region.each() if polygon.bbox().width() > polygon.bbox().height()]
    return sorted(lines, key=lambda polygon: polygon.bbox().bottom)


def overlap(first, second):
    return min(first.right, second.right) - max(first.left, second.left)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 layouts that break TM2.bR")
    parser.add_argument("layout", help="stream file, or a .txt list of special-wire boxes")
    parser.add_argument("folder")
    options = parser.parse_args()

    rules = kit_rules()
    layers = {"topmetal2": kit_layer("topmetal2_drw"), "inductor": kit_layer("ind_drw")}
    dbu, regions = read_layout(options.layout, layers)
    topmetal2 = regions["topmetal2"].merged()
    wide = rules["TM2_bR_w"] / dbu
    run = rules["TM2_bR_cr"] / dbu
    spacing = rules["TM2_bR"] / dbu
    extension = os.path.splitext(options.layout)[1]
    lines = horizontal_lines(topmetal2)

    # Move two neighbouring wide straps to 1 um inside the rule
    straps = [polygon for polygon in lines if polygon.bbox().height() > wide]
    pairs = []
    for lower, upper in zip(straps, straps[1:]):
        if overlap(lower.bbox(), upper.bbox()) > run:
            pairs.append((upper.bbox().bottom - lower.bbox().top, lower, upper))
    if not pairs:
        print("FAIL: no two wide horizontal TopMetal2 straps run side by side")
        return 1
    gap, lower, upper = min(pairs, key=lambda pair: pair[0])
    target = spacing - 1 / dbu
    moved = topmetal2.dup()
    moved -= db.Region(upper)
    moved.insert(upper.moved(0, int(round(target - gap))))
    path = os.path.join(options.folder, "straps_closer" + extension)
    write_copy(path, options.layout, dbu, moved)
    print(f"Bad input: strap at y = {upper.bbox().bottom * dbu:.2f} um moved from {gap * dbu:.2f} um "
          f"to {target * dbu:.2f} um above its neighbour in {os.path.basename(path)}")

    # Add a narrow line 3 um beside the wide strap with the most room above it
    room = []
    for index, strap in enumerate(lines):
        if strap.bbox().height() <= wide or strap.bbox().width() < 2 * run:
            continue
        above = [other.bbox().bottom - strap.bbox().top for other in lines[index + 1:]
                 if overlap(other.bbox(), strap.bbox()) > 0]
        room.append((min(above) if above else float("inf"), strap))
    if not room:
        print("FAIL: no wide horizontal TopMetal2 strap to put a line beside")
        return 1
    space, strap = max(room, key=lambda item: item[0])
    box = strap.bbox()
    bottom = box.top + int(round(3 / dbu))
    line = db.Box(box.left + int(run), bottom, box.left + int(run) + int(run + 10 / dbu), bottom + int(wide - 1 / dbu))
    added = topmetal2.dup()
    added.insert(line)
    path = os.path.join(options.folder, "narrow_beside" + extension)
    write_copy(path, options.layout, dbu, added)
    print(f"Bad input: {line.height() * dbu:.2f} um line of {line.width() * dbu:.2f} um added 3 um above the "
          f"strap at y = {box.bottom * dbu:.2f} um in {os.path.basename(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
