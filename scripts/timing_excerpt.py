#!/usr/bin/env python3
"""Excerpt of a sign-off run's timing for runs/: worst paths by mode and corner, and the check lines."""

import argparse
import pathlib
import re
import sys

GROUPS = ("slack", "electrical", "clocks")


def paths(report):
    """The paths of an OpenSTA report, each from its Startpoint to its slack line."""
    text = report.read_text()
    found = []
    for block in text.split("Startpoint:")[1:]:
        match = re.search(r"^.*slack \((?:MET|VIOLATED)\).*$", block, re.MULTILINE)
        if not match:
            sys.exit(f"timing_excerpt: a path without a slack line in {report}")
        found.append("Startpoint:" + block[:match.end()])
    return found


def summary(path):
    start = re.search(r"Startpoint: (\S+)", path).group(1)
    end = re.search(r"Endpoint: (\S+)", path).group(1)
    slack = re.search(r"(-?[\d.]+)\s+slack", path).group(1)
    return f"{slack:>10}  {start} -> {end}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the run's output folder")
    parser.add_argument("--console", required=True, type=pathlib.Path, help="the run's printed output")
    parser.add_argument("--run", required=True, help="run name for the heading")
    parser.add_argument("--commit", required=True, help="commit that the run was built from")
    parser.add_argument("--extra", nargs="*", type=pathlib.Path, default=[],
                        help="own reports to append (port skew, insertion delay)")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    timing = args.signoff / "timing"
    folders = sorted(p for p in timing.glob("*/*") if p.is_dir())
    if not folders:
        sys.exit(f"timing_excerpt: no MODE/CORNER folders under {timing}")
    lines = [f"Timing of run {args.run} (commit {args.commit}), from sign-off's reports in {args.signoff.name}.",
             "Per mode and corner: the worst paths by slack (ps or ns as the report gives them), the worst",
             "setup and hold path in full, then sign-off's slack, electrical and clock lines.", ""]
    for folder in folders:
        mode, corner = folder.parent.name, folder.name
        for check in ("setup", "hold"):
            report = folder / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"timing_excerpt: missing {report}")
            found = paths(report)
            lines.append(f"== {mode} {corner} {check}: {len(found)} paths in the report ==")
            if not found:
                lines += ["(no path)", ""]
                continue
            lines += [summary(path) for path in found[:args.paths]] + [""]
            if corner in ("SS", "slow") and check == "setup" or corner in ("FF", "fast") and check == "hold":
                lines += [found[0].rstrip(), ""]

    if not args.console.is_file():
        sys.exit(f"timing_excerpt: cannot read {args.console}")
    console = args.console.read_text().splitlines()
    kept = []
    keep = False
    for line in console:
        head = re.match(r"^(PASS|FAIL|OPEN|N/A|SKIP)\s+(\S+)", line)
        if head:
            keep = head.group(2) in GROUPS
        if keep or line.startswith("SIGNOFF"):
            kept.append(line[:230])
    missing = [group for group in GROUPS if not any(re.match(rf"^\S+\s+{group}\s", line) for line in kept)]
    if missing:
        sys.exit(f"timing_excerpt: no {', '.join(missing)} line in {args.console}")
    lines += ["== sign-off lines ==", *kept, ""]

    for extra in args.extra:
        if not extra.is_file():
            sys.exit(f"timing_excerpt: missing {extra}")
        lines += [f"== {extra.name} ==", *extra.read_text().rstrip().splitlines(), ""]
    args.out.write_text("\n".join(lines))
    print(f"timing_excerpt: {args.out}, {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
