#!/usr/bin/env python3
"""Flat timing of rae_top and its partitions in OpenSTA, every mode at the slow and fast corners."""

import argparse
import csv
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"

# Standard-cell Liberty of the derived platform, as the flow's corner lists name them
CELL_LIBRARIES = [
    "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
]
CORNERS = {"slow": "SS", "fast": "FF"}
RESULTS = ["unannotated", "partially_annotated", "unannotated_without_loads", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
SECTIONS = ["== worst setup paths ==", "== worst hold paths ==", "== end =="]


def libraries(platform, corner, sram):
    found = []
    for vt in ("RVT", "LVT"):
        for pattern in CELL_LIBRARIES:
            found.append(platform / "lib" / "NLDM" / pattern.format(vt=vt, corner=CORNERS[corner]))
    found.append(sram)
    missing = [str(path) for path in found if not path.is_file()]
    if missing:
        sys.exit("flat_timing: missing Liberty: " + ", ".join(missing))
    return found


def check_session(report, log, code):
    """Figures of one session, and the reasons it failed."""
    problems = []
    text = report.read_text() if report.is_file() else ""
    figures = dict(re.findall(r"^result\s+(\S+)\s+(\S+)$", text, re.MULTILINE))
    if code not in (0, 1):
        problems.append(f"sta exit code {code}")
    else:
        problems += [f"no {key} in the report" for key in RESULTS if key not in figures]
        problems += [f"no section '{section}'" for section in SECTIONS if section not in text]
        for title, section, following in (("setup", SECTIONS[0], SECTIONS[1]), ("hold", SECTIONS[1], SECTIONS[2])):
            start, stop = text.find(section), text.find(following)
            if start >= 0 and stop > start and "slack (" not in text[start:stop]:
                problems.append(f"no {title} path in the report")
    log_text = log.read_text()
    for match in re.finditer(r"^(Error.*|FLAT ERROR.*)$", log_text, re.MULTILINE):
        problems.append(match.group(1))
    problems += re.findall(r"^\s+(no timing: .*)$", log_text, re.MULTILINE)[:5]
    # The SPEF reader only warns about names that it cannot find in the netlist
    spef_warnings = [line for line in log_text.splitlines() if line.startswith("Warning") and ".spef" in line]
    if spef_warnings:
        problems.append(f"{len(spef_warnings)} SPEF warnings, first: {spef_warnings[0]}")
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if key in figures and float(figures[key]) < 0:
            problems.append(f"{key} {figures[key]}")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--part-netlist", type=pathlib.Path)
    parser.add_argument("--top-spef", type=pathlib.Path)
    parser.add_argument("--part-spef", type=pathlib.Path)
    parser.add_argument("--estimate", action="store_true",
                        help="development run: SPEF optional, figures marked as no sign-off figures")
    parser.add_argument("--ideal-clocks", action="store_true", help="estimate runs only, for a netlist with no tree")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--sdc-dir", type=pathlib.Path, default=ROOT / "constraints")
    parser.add_argument("--platform", type=pathlib.Path, default=ROOT / "build" / "platform" / "asap7_rl")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--max-unannotated", type=int, default=10)
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--part-views", type=pathlib.Path,
                        help="time the top on the partition's Liberty views (rae_part_CORNER.lib) in this folder")
    args = parser.parse_args()

    if not (args.part_netlist or args.part_views):
        parser.error("--part-netlist or --part-views is required")
    if not args.estimate and not (args.top_spef and (args.part_spef or args.part_views)):
        parser.error("--top-spef and --part-spef are required unless --estimate is given")
    if args.ideal_clocks and not args.estimate:
        parser.error("--ideal-clocks needs --estimate")
    sram = args.platform / "lib" / "NLDM" / "fakeram_256x128.lib"
    args.out.mkdir(parents=True, exist_ok=True)

    rows = []
    failed = False
    for mode in args.modes:
        for corner in args.corners:
            kind = "views" if args.part_views else "flat"
            stem = args.out / f"{kind}_{mode}_{corner}"
            part_view = args.part_views / f"rae_part_{corner}.lib" if args.part_views else None
            report = stem.with_suffix(".rpt")
            log = stem.with_suffix(".log")
            report.unlink(missing_ok=True)
            env = dict(os.environ)
            env.update({
                "FLAT_MODE": mode,
                "FLAT_CORNER": corner,
                "FLAT_ESTIMATE": "1" if args.estimate else "0",
                "FLAT_IDEAL_CLOCKS": "1" if args.ideal_clocks else "0",
                "FLAT_LIBERTY": " ".join(str(path) for path in libraries(args.platform, corner, sram)),
                "FLAT_TOP_NETLIST": str(args.top_netlist),
                "FLAT_PART_NETLIST": str(args.part_netlist),
                "FLAT_TOP_SPEF": str(args.top_spef) if args.top_spef else "none",
                "FLAT_PART_SPEF": str(args.part_spef) if args.part_spef else "none",
                "FLAT_PART_VIEW": str(part_view) if part_view else "none",
                "FLAT_SDC": str(args.sdc_dir / f"rae_top.{mode}.sdc"),
                "FLAT_REPORT": str(report),
                "FLAT_COPIES": str(args.copies),
                "FLAT_MAX_UNANNOTATED": str(args.max_unannotated),
                "FLAT_PATHS": str(args.paths),
            })
            command = ["sta", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
            start = time.monotonic()
            with open(log, "w") as stream:
                try:
                    code = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
                except OSError as error:
                    stream.write(f"Error: cannot start sta: {error}\n")
                    code = 127
            minutes = (time.monotonic() - start) / 60
            figures, problems = check_session(report, log, code)
            status = "FAIL" if problems else ("ESTIMATE" if args.estimate else "PASS")
            failed |= bool(problems)
            rows.append([mode, corner] + [figures.get(key, "-") for key in RESULTS] + [f"{minutes:.1f}", status])
            print(f"flat_timing: {mode} {corner}: {status} in {minutes:.1f} min")
            for problem in problems:
                print(f"  {problem}")

    header = ["mode", "corner"] + RESULTS + ["minutes", "status"]
    kind = "views" if args.part_views else "flat"
    with open(args.out / f"{kind}_summary.csv", "w", newline="") as stream:
        csv.writer(stream).writerows([header] + rows)
    title = "on the partition's Liberty views" if args.part_views else "flat"
    lines = [f"# Timing of rae_top, {title}", ""]
    if args.estimate:
        lines += ["ESTIMATE: development run, no sign-off figures."
                  + (" No SPEF was read (pin loads only)." if not args.top_spef else "")
                  + (" Clocks are ideal." if args.ideal_clocks else ""), ""]
    if args.part_views:
        lines += [f"Top netlist {args.top_netlist}, partition views in {args.part_views}, "
                  f"SPEF {args.top_spef or 'none'}.", ""]
    else:
        lines += [f"Top netlist {args.top_netlist}, partition netlist {args.part_netlist}, "
                  f"SPEF {args.top_spef or 'none'} and {args.part_spef or 'none'}.", ""]
    lines.append("| " + " | ".join(header) + " |")
    lines.append("|" + "---|" * len(header))
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    (args.out / f"{kind}_summary.md").write_text("\n".join(lines) + "\n")
    print((args.out / f"{kind}_summary.md").read_text())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
