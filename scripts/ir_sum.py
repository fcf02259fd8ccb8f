#!/usr/bin/env python3
"""Static IR drop of each core rail, top and slice added, against the chip's 3%.

    ir_sum.py [--top build/signoff/peafowl_chip] [--slice build/signoff/search_slice] [--limit 3.0]
              [--top-name peafowl_chip]

Each level's drop comes from the ir check in its sign-off run's report.json. Exit 1 when a
rail's sum is over the limit, 2 when a report or a rail's figure is missing.
"""
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RAILS = ["VDD", "VSS"]
# the 3% per rail shared between the levels
SHARES = {"peafowl_chip": 2.0, "search_slice": 1.0}


class Missing(Exception):
    pass


def drops(run, design):
    """Percent drop of each rail from the run's ir items, and the run's verdict."""
    path = os.path.join(ROOT, run, "report.json")
    if not os.path.isfile(path):
        raise Missing(f"no sign-off report {path}")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Missing(f"{path} can't be read: {error}")
    if report.get("name") != design:
        raise Missing(f"{path} is a run of {report.get('name')}, not of {design}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"{path} has no ir check (run with --only ir, or a whole run)")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = re.fullmatch(r"drop/(\w+)", name)
        if not match or match.group(1) not in RAILS:
            continue
        figure = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not figure:
            raise Missing(f"{path}: {name} has no figure ({item.get('status')}: {item.get('text')})")
        found[match.group(1)] = float(figure.group(1))
    for rail in RAILS:
        if rail not in found:
            raise Missing(f"{path}: the ir check gives no drop for {rail}")
    return found, report.get("verdict")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default=os.environ.get("IR_TOP_RUN", os.path.join("build", "signoff", "peafowl_chip")))
    parser.add_argument("--slice", default=os.environ.get("IR_SLICE_RUN", os.path.join("build", "signoff", "search_slice")))
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--top-name", default="peafowl_chip", help="level name of the top's run")
    args = parser.parse_args()

    try:
        top, top_verdict = drops(args.top, args.top_name)
        block, block_verdict = drops(args.slice, "search_slice")
    except Missing as error:
        print(f"ir_sum: {error}")
        return 2

    print(f"top    {args.top} (verdict {top_verdict})")
    print(f"slice  {args.slice} (verdict {block_verdict})")
    print(f"{'rail':6s}{'top %':>9s}{'slice %':>9s}{'sum %':>9s}{'limit %':>9s}  result")
    over = 0
    for rail in RAILS:
        total = top[rail] + block[rail]
        state = "pass" if total <= args.limit else "FAIL"
        over += state == "FAIL"
        print(f"{rail:6s}{top[rail]:9.3f}{block[rail]:9.3f}{total:9.3f}{args.limit:9.1f}  {state}")
    # Each level's own share is judged by its sign-off run. A level over its share is noted
    # here, since the sum can still pass while the split is broken.
    for design, figures in (("peafowl_chip", top), ("search_slice", block)):
        for rail in RAILS:
            if figures[rail] > SHARES[design]:
                print(f"note: {design} {rail} {figures[rail]:.3f}% is over its share of {SHARES[design]}%")
    print(f"ir_sum: {over} of {len(RAILS)} rails over {args.limit}%")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
