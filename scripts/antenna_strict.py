#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

# The kit's antenna deck takes a net as protected once a diode joins it,
# even where only a higher metal reaches the diode, so it passes gates that
# are unprotected while the lower layers are etched. The deck is read from
# the kit at run time and edited so that a diode counts for a layer only
# where the net as built up to that layer reaches it.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"antenna: '{pattern}' found {count} times in {kit_deck}, expected once")
    text, count = SCRIPT_DIR.subn(f"script_dir = '{kit_deck.parent}'", text)
    if count != 1:
        sys.exit(f"antenna: no single script_dir line in {kit_deck}")
    out.write_text(text)


def markers(report):
    # Markers by rule from a KLayout report database
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna: can't read {report}: {error}")
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna: {report} has no items section")
    counts = Counter()
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            sys.exit(f"antenna: an item of {report} has no rule")
        counts[category.strip("'")] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.is_file():
        sys.exit(f"antenna: no deck at {kit_deck}")
    if not Path(args.gds).is_file():
        sys.exit(f"antenna: no GDS at {args.gds}")
    # The deck resolves a relative path from the layout's folder
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict.drc"
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    strict_deck(kit_deck, deck)

    command = [args.klayout, "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}"]
    with open(out / "antenna.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"antenna: the deck stopped with status {status}, see {out / 'antenna.log'}")

    counts = markers(report)
    total = sum(counts.values())
    for rule, count in sorted(counts.items()):
        print(f"antenna: {args.top} {rule} {count}")
    print(f"antenna: {args.top} {total} markers, a diode counted only on the layers that reach it")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
