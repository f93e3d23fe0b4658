# Bad hand-off views for the self-test of the read-back check
import argparse
import os
import re
import sys

import klayout.db as db


def report(message):
    print(f"Bad views: {message}", flush=True)


def stop(message):
    report(f"FAIL, {message}")
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# Move every shape of one pin in the abstract to another layer
def move_pin(path, pin, layer):
    text = read(path)
    block = re.search(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", text, re.S)
    if not block:
        stop(f"{path} has no pin {pin}")
    moved, count = re.subn(r"LAYER \S+ ;", f"LAYER {layer} ;", block.group(0))
    if count == 0:
        stop(f"pin {pin} of {path} has no layer")
    write(path, text[:block.start()] + moved + text[block.end():])
    report(f"{os.path.basename(path)}: pin {pin} moved to {layer} ({count} shapes)")


# Take one pin's labels out of the layout
def remove_label(path, cell_name, pin):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        stop(f"{path} has no cell {cell_name}")
    removed = 0
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        labels = [shape for shape in shapes.each(db.Shapes.STexts) if shape.text_string == pin]
        for shape in labels:
            shapes.erase(shape)
            removed += 1
    if removed == 0:
        stop(f"{path} has no label {pin}")
    layout.write(path)
    report(f"{os.path.basename(path)}: {removed} labels of {pin} removed")


# Make one output's clock-to-output arcs late by a fixed delay
def delay_arc(path, pin, delay):
    text = read(path)
    block = re.search(rf'\n(\s*)pin\("{re.escape(pin)}"\) \{{\n.*?\n\1\}}\n', text, re.S)
    if not block:
        stop(f"{path} has no pin {pin}")

    def later(match):
        values = [f"{float(value) + delay:.5f}" for value in match.group(2).split(",")]
        return f'{match.group(1)}values("{",".join(values)}")'

    def group(match):
        return re.sub(r'(\n\s*)values\("([^"]*)"\)', later, match.group(0))

    changed, count = re.subn(r"cell_(rise|fall)\([^)]*\) \{.*?\}", group, block.group(0), flags=re.S)
    if count == 0:
        stop(f"pin {pin} of {path} has no delay table")
    write(path, text[:block.start()] + changed + text[block.end():])
    report(f"{os.path.basename(path)}: {count} delay tables of {pin} made {delay} ns late")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="a copy of one level's hand-off views")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef-pin", required=True)
    parser.add_argument("--lef-layer", required=True)
    parser.add_argument("--gds-pin", required=True)
    parser.add_argument("--liberty-pin", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--delay", type=float, required=True)
    parser.add_argument("--early-pin", required=True, help="an output whose early arcs are made late")
    arguments = parser.parse_args()
    base = os.path.join(arguments.folder, arguments.level)
    move_pin(f"{base}.lef", arguments.lef_pin, arguments.lef_layer)
    remove_label(f"{base}.gds", arguments.level, arguments.gds_pin)
    delay_arc(f"{base}_{arguments.corner}.lib", arguments.liberty_pin, arguments.delay)
    delay_arc(f"{base}_{arguments.corner}_early.lib", arguments.early_pin, arguments.delay)


if __name__ == "__main__":
    main()
