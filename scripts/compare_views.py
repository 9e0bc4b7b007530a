#!/usr/bin/env python3
"""Top timed on the partition's Liberty views against flat timing, mode by mode and corner by corner."""

import argparse
import csv
import pathlib
import sys

KEYS = [("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")]


def read(path):
    if not path.is_file():
        sys.exit(f"compare_views: cannot read {path}")
    with open(path, newline="") as stream:
        rows = {(row["mode"], row["corner"]): row for row in csv.DictReader(stream)}
    if not rows:
        sys.exit(f"compare_views: no rows in {path}")
    return rows


def figure(row, key, path):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        sys.exit(f"compare_views: no {key} for {row.get('mode')} {row.get('corner')} in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, type=pathlib.Path, help="flat_summary.csv")
    parser.add_argument("--views", required=True, type=pathlib.Path, help="views_summary.csv")
    parser.add_argument("--limit", type=float, default=5.0, help="difference in ps that needs a reason")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    flat, views = read(args.flat), read(args.views)
    if set(flat) != set(views):
        sys.exit(f"compare_views: modes and corners differ: {sorted(flat)} against {sorted(views)}")

    lines = ["# Top on the partition's views against flat timing", "",
             f"Flat: {args.flat}. Views: {args.views}. Slack in ps; difference is views minus flat.", "",
             "| mode | corner | check | flat | views | difference | over limit |", "|---|---|---|---|---|---|---|"]
    over = 0
    for mode, corner in sorted(flat):
        for check, key in KEYS:
            flat_slack = figure(flat[mode, corner], key, args.flat)
            view_slack = figure(views[mode, corner], key, args.views)
            difference = view_slack - flat_slack
            beyond = abs(difference) > args.limit
            over += beyond
            lines.append(f"| {mode} | {corner} | {check} | {flat_slack:.2f} | {view_slack:.2f} | "
                         f"{difference:+.2f} | {'yes' if beyond else 'no'} |")
    lines += ["", f"{over} differences over {args.limit:g} ps."]
    args.out.write_text("\n".join(lines) + "\n")
    print(args.out.read_text())
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
