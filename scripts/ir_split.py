#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LEVELS = ["cem_partition", "tektite_cem"]

# Static IR drop in percent of the supply. The drops of the two levels add,
# and the block's share of the 3% limit is 1.5% for both together; the
# chip's grid takes the rest.
LEVEL_LIMIT_PCT = 1.5
TOTAL_LIMIT_PCT = 1.5

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) %")


class Missing(Exception):
    pass


def level_drops(path, layout=None):
    # Drop of each supply net, and the worst, from one sign-off report, which
    # must have judged LAYOUT as it stands where one is given
    if not path.is_file():
        raise Missing(f"no sign-off report at {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not readable JSON: {error}")
    if layout:
        digest = report.get("inputs", {}).get(str(layout))
        if digest is None:
            raise Missing(f"the sign-off run in {path} did not read {layout}")
        if not layout.is_file() or hashlib.sha256(layout.read_bytes()).hexdigest() != digest:
            raise Missing(f"{layout} is missing or has changed since the sign-off run in {path}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        ran = "was left out of the run" if "ir" in report.get("not_run", []) else "is not in the report"
        raise Missing(f"the ir check {ran} ({path})")
    drops = {}
    for item in check.get("items", []):
        match = DROP_ITEM.match(item.get("name", ""))
        if not match:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Missing(f"{path}: {item.get('name')} has no figure: {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not drops or worst is None:
        raise Missing(f"{path}: the ir check gives no drop per net or no ir_drop_pct")
    if abs(worst - max(drops.values())) > 1e-3:
        raise Missing(f"{path}: ir_drop_pct {worst} is not the worst of the nets {drops}")
    return drops, report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="folder of the sign-off runs")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DEF",
                        help="the layout that the level's sign-off run must have read")
    arguments = parser.parse_args()
    layouts = {level: Path(path) for level, path in (item.split("=", 1) for item in arguments.layout)}

    drops = {}
    for level in LEVELS:
        try:
            drops[level], verdict = level_drops(arguments.signoff / level / "report.json", layouts.get(level))
        except Missing as error:
            sys.exit(f"ir-split: {error}")
        print(f"{level:14s} " + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(drops[level].items()))
              + f" (run {verdict})")

    misses = []
    for level in LEVELS:
        worst = max(drops[level].values())
        if worst > LEVEL_LIMIT_PCT:
            misses.append(f"{level}: {worst:.3f}% is over its share of {LEVEL_LIMIT_PCT}%")
    nets = sorted(drops[LEVELS[0]])
    if sorted(drops[LEVELS[1]]) != nets:
        sys.exit(f"ir-split: the levels report different supply nets: {nets} and {sorted(drops[LEVELS[1]])}")
    for net in nets:
        total = sum(drops[level][net] for level in LEVELS)
        print(f"{'both levels':14s} {net} {total:.3f}% (limit {TOTAL_LIMIT_PCT}%)")
        if total > TOTAL_LIMIT_PCT:
            misses.append(f"{net}: {total:.3f}% at both levels together, over {TOTAL_LIMIT_PCT}%")
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"ir-split: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
