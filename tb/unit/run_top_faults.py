#!/usr/bin/env python3
"""Builds the rae_top testbench on copies of the RTL with one planted fault each, and checks that the
named run fails where the fault should show."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "top" / "faults"
KEYS = ("file", "find", "replace", "run", "says")


def read_case(path):
    case = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, separator, value = line.partition(": ")
        if not separator or key not in KEYS or key in case:
            raise SystemExit(f"{path.name}:{number}: cannot read '{line}'")
        case[key] = value
    missing = [key for key in KEYS if key not in case]
    if missing:
        raise SystemExit(f"{path.name}: no {', '.join(missing)}")
    return case


def build(rtl, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "--top-module", "rae_top_tb",
               "-Mdir", str(folder / "obj"), "-o", "tb", str(ROOT / "tb" / "rae_top_tb.sv")]
    command += sorted(str(path) for path in rtl.glob("*.sv"))
    command += sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.sv"))
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0 and (folder / "obj" / "tb").exists()


def run(folder, test, timeout):
    # The bench reads its vectors relative to the project's root
    try:
        result = subprocess.run([str(folder / "obj" / "tb"), f"+test={test}", "+period_ns=1.25"], cwd=ROOT,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "timed out"
    (folder / f"{test}.log").write_text(result.stdout + result.stderr)
    return result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "unit" / "faults"), help="build folder")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of each build")
    parser.add_argument("--timeout", type=int, default=120, help="seconds allowed for one run")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work).resolve()

    paths = sorted(CASES.glob("*.txt"))
    if arguments.cases:
        paths = [CASES / f"{name}.txt" for name in arguments.cases]
    if not paths:
        raise SystemExit(f"no cases in {CASES}")
    cases = {path.stem: read_case(path) for path in paths}

    failures = 0

    # Control: every named run passes on the RTL as it stands
    control = work / "control"
    if not build(ROOT / "rtl", control, arguments.jobs):
        print(f"control: build failed, see {control / 'build.log'}")
        return 1
    for test in sorted({case["run"] for case in cases.values()}):
        output = run(control, test, arguments.timeout)
        lines = output.splitlines()
        passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        print(f"control {test}: {'pass' if passed else 'FAIL'}")
        failures += not passed

    for name, case in cases.items():
        folder = work / name
        rtl = folder / "rtl"
        if rtl.exists():
            shutil.rmtree(rtl)
        shutil.copytree(ROOT / "rtl", rtl)
        target = rtl / pathlib.Path(case["file"]).name
        text = target.read_text()
        if text.count(case["find"]) != 1:
            print(f"{name}: the text to replace occurs {text.count(case['find'])} times in {case['file']}")
            failures += 1
            continue
        target.write_text(text.replace(case["find"], case["replace"]))
        if not build(rtl, folder, arguments.jobs):
            print(f"{name}: build failed, see {folder / 'build.log'}")
            failures += 1
            continue
        output = run(folder, case["run"], arguments.timeout)
        # A fault is caught by a failing check of the bench or by an assertion of the RTL
        lines = [line for line in output.splitlines() if line.startswith("BENCH FAIL") or "Assertion failed" in line]
        caught = bool(lines) and any(case["says"] in line for line in lines)
        print(f"{name}: {'caught' if caught else 'MISSED'} by {case['run']}: {lines[0] if lines else output[-200:]}")
        failures += not caught

    print(f"faults: {len(cases)} cases, {failures} unexpected results")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
