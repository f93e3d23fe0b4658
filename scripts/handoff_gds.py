# Hand-off layout read back against its abstract
import argparse
import sys

import klayout.db as db

failures = []
label = ""


def report(message):
    print(f"{label}: {message}", flush=True)


def fail(message):
    failures.append(message)
    report(f"FAIL, {message}")


# Read the kit's layer map: drawing, pin and label layers of each metal
def layer_map(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, purposes, number, datatype = fields
            if name == "NAME" and purposes.endswith("/PIN"):
                layers.setdefault(purposes[:-4], {})["label"] = (int(number), int(datatype))
            elif purposes.startswith("NET,"):
                layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
            elif purposes == "PIN,LEFPIN":
                layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
    return {name: kinds for name, kinds in layers.items() if len(kinds) == 3}


# Read what the abstract gives: size, pin shapes and obstructed layers
def abstract(path):
    size = None
    pins = {}
    obstructed = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "size":
                size = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin":
                pins.setdefault(fields[1], []).append((fields[2], *map(float, fields[3:7])))
            elif fields[0] == "obs":
                obstructed.add(fields[1])
            else:
                fail(f"summary line not understood: {line.strip()}")
    return size, pins, obstructed


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--summary", required=True, help="the abstract as the LEF check read it")
    parser.add_argument("--layer-map", required=True, help="the kit's GDS layer map")
    parser.add_argument("--cell", required=True)
    arguments = parser.parse_args()
    label = f"Hand-off check {arguments.cell} gds"

    layers = layer_map(arguments.layer_map)
    size, pins, obstructed = abstract(arguments.summary)
    if not layers or size is None or not pins:
        fail(f"the layer map gives {len(layers)} metals and the summary {len(pins)} pins")
        return
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    report(f"{arguments.gds}: top cells {', '.join(tops)}, {layout.cells()} cells")
    if tops != [arguments.cell]:
        fail(f"the top cells are {tops}, and the abstract names {arguments.cell}")
        return
    top = layout.top_cell()

    # Compare the outline with the abstract's size
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > 0.001 for a, b in zip(outline, (0.0, 0.0, *size))):
        fail(f"the layout spans {outline}, the abstract 0 0 {size[0]} {size[1]}")
    else:
        report(f"outline {size[0]} x {size[1]} um as in the abstract")

    # Check that every placed cell has a layout of its own
    # An SRAM or partition left as an abstract would be a cell without shapes.
    empty = []
    placed = set()
    for instance in top.each_inst():
        cell = instance.cell
        placed.add(cell.name)
        if cell.bbox().empty():
            empty.append(cell.name)
    macros = sorted(name for name in placed if name.startswith(("RM_IHPSG13", "rof_")))
    report(f"{len(placed)} cells placed at the top of the layout, macros {', '.join(macros) or 'none'}")
    for name in sorted(set(empty)):
        fail(f"cell {name} is placed but has no layout")
    for name in macros:
        cell = layout.cell(name)
        drawn = sum(not cell.bbox_per_layer(index).empty() for index in layout.layer_indexes())
        report(f"{name} has shapes on {drawn} layers")

    # Find each pin's label on its layer, inside one of its shapes
    labels = {}
    for name, kinds in layers.items():
        index = layout.find_layer(*kinds["label"])
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((name, text.x, text.y))
    missing = 0
    for pin, boxes in sorted(pins.items()):
        inside = False
        for layer, x, y in labels.get(pin, []):
            for shape_layer, x0, y0, x1, y1 in boxes:
                if layer == shape_layer and x0 - 0.001 <= x <= x1 + 0.001 and y0 - 0.001 <= y <= y1 + 0.001:
                    inside = True
        if not inside:
            missing += 1
            if missing <= 20:
                found = labels.get(pin, [])
                fail(f"pin {pin} ({boxes[0][0]}) has no label inside its shapes, labels found {found[:3]}")
    if missing > 20:
        fail(f"{missing} pins in all have no label inside their shapes")
    report(f"{len(pins) - missing} of {len(pins)} pins labelled inside their shapes")

    # Check that every metal with shapes is obstructed in the abstract
    used = []
    for name, kinds in layers.items():
        index = layout.find_layer(*kinds["drawing"])
        if index is not None and not top.bbox_per_layer(index).empty():
            used.append(name)
    report(f"metals drawn: {', '.join(used)}; obstructed in the abstract: {', '.join(sorted(obstructed))}")
    for name in used:
        if name not in obstructed and not any(box[0] == name for boxes in pins.values() for box in boxes):
            fail(f"{name} is drawn but the abstract neither obstructs it nor has a pin on it")


if __name__ == "__main__":
    main()
    if failures:
        report(f"FAIL, {len(failures)} misses")
        sys.exit(1)
    report("PASS")
