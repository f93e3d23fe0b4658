#!/usr/bin/env python3
"""Stricter antenna deck: run it and count its markers."""
import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK_EDITS = [
    # Count no diode by its area alone
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # Pass the diode region to each ratio, and leave out a gate's area where a diode joins it
    ("{ var =>", '{ "d" => diode, var =>'),
]


def write_deck(kit_deck, deck):
    text = kit_deck.read_text()
    for old, new in DECK_EDITS:
        if old not in text:
            sys.exit(f"antenna-strict: the kit's deck has no '{old}', so the stricter copy cannot be made")
        text = text.replace(old, new)
    count = len(re.findall(r"area\(#\{var\}\)", text))
    if count == 0:
        sys.exit("antenna-strict: the kit's deck has no area(#{var}) to guard")
    text = re.sub(r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0), text)
    text = re.sub(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    deck.write_text(text)


def count_markers(report):
    if not report.is_file():
        sys.exit(f"antenna-strict: no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        sys.exit(f"antenna-strict: {report} cannot be read: {error}")
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna-strict: {report} has no items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        ratios = [float(match.group(1)) for value in values
                  for match in [re.search(r"\] float: ([0-9.eE+-]+)", value)] if match]
        ratio = f"largest ratio {max(ratios):.1f}" if ratios else "no ratio given"
        shape = f"{item.findtext('cell')}: {values[0] if values else 'no shape'}"
        markers.append((category, shape, ratio))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--report-only", action="store_true", help="judge an existing report")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = out / "antenna.lyrdb"
    if not args.report_only:
        kit_deck = Path(subprocess.check_output(
            ["bash", "-c", "echo $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"],
            text=True).strip())
        deck = out / "strict.drc"
        write_deck(kit_deck, deck)
        report.unlink(missing_ok=True)
        print(f"antenna-strict: {args.top} in {args.gds}, {args.threads} threads", flush=True)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
        with open(out / "run.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            sys.exit(f"antenna-strict: klayout exited with {status}, see {out / 'run.log'}")

    markers = count_markers(report)
    for category, shape, ratio in markers:
        print(f"antenna-strict: marker {category} at {shape} {ratio}")
    verdict = "PASS" if not markers else "FAIL"
    print(f"antenna-strict: {verdict}, {len(markers)} markers in {report}")
    sys.exit(0 if not markers else 1)


if __name__ == "__main__":
    main()
