#!/usr/bin/env python3
"""Derive the RVT and LVT copy of the installed asap7 platform."""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# Views of any threshold flavour other than RVT and LVT. The SRAM flavour goes too, because the
# project uses RVT and LVT cells only.
DROPPED_VIEW = re.compile(r"_(SLVT|SRAM)_|_(SL|SRAM)_1x_|_28_(SL|SRAM)_|cells_\w+_SL\.v$")
FORBIDDEN_CELL = re.compile(r"\b\w+_ASAP7_75t_(SL|SRAM)\b")

VT_GUARD = """
# RVT and LVT only: this copy has no other threshold flavour
export ASAP7_USE_VT ?= RVT LVT
ifneq ($(filter-out RVT LVT,$(ASAP7_USE_VT)),)
  $(error asap7_rl holds RVT and LVT views only, not $(filter-out RVT LVT,$(ASAP7_USE_VT)))
endif
ifneq ($(word 1,$(ASAP7_USE_VT)),RVT)
  $(error asap7_rl takes flops, clock buffers and ties from RVT: name RVT first in ASAP7_USE_VT)
endif
"""


def digest(script: Path, source: Path) -> str:
    hasher = hashlib.sha256()
    hasher.update(script.read_bytes())
    for path in sorted(source.rglob("*")):
        relative = path.relative_to(source).as_posix()
        if path.is_symlink():
            hasher.update(f"link {relative} {os.readlink(path)}\n".encode())
        elif path.is_file():
            hasher.update(f"file {relative}\n".encode())
            with path.open("rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    hasher.update(block)
    return hasher.hexdigest()


def copy_platform(source: Path, target: Path) -> list[str]:
    dropped = []

    def ignore(folder, names):
        skipped = [name for name in names if DROPPED_VIEW.search(name)]
        dropped.extend(str(Path(folder, name).relative_to(source)) for name in skipped)
        return skipped

    shutil.copytree(source, target, symlinks=True, ignore=ignore)

    # The multi-bit flop LEFs hold every flavour in one file: keep only the RVT and LVT macros
    for lef in sorted((target / "lef").glob("asap7sc7p5t_*.lef")):
        text = lef.read_text()
        stripped = re.sub(r"^MACRO (\w+_ASAP7_75t_(?:SL|SRAM))\n.*?^END \1\n", "", text, flags=re.M | re.S)
        if stripped != text:
            lef.write_text(stripped)
            dropped.append(f"{lef.relative_to(target)} (other-flavour macros)")
    return dropped


def rewrite_config(config: Path) -> None:
    text = config.read_text()

    # The stock file falls back to RVT alone; this copy names both flavours, RVT first so
    # that flops, clock buffers, ties and taps come from RVT.
    stock_default = "export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT)"
    if stock_default not in text:
        sys.exit("derive_platform: the stock VT_LIST line has changed, review the rewrite")
    text = text.replace(stock_default, "export VT_LIST = $(strip $(ASAP7_USE_VT))")

    marker = "export PLATFORM                = asap7"
    if marker not in text:
        sys.exit("derive_platform: the stock PLATFORM line has changed, review the rewrite")
    text = text.replace(marker, marker + "\n" + VT_GUARD, 1)

    if re.search(r"SLVT|_SL\b|SRAM_", text):
        sys.exit("derive_platform: config.mk still names another flavour")
    config.write_text(text)


def read_text(path: Path) -> str:
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


def make_variables(platform: Path, corner: str, vt_list: str) -> tuple[int, str]:
    probe = (
        f"PLATFORM_DIR := {platform}\n"
        f"include {platform}/config.mk\n"
        "show:\n"
        "\t@echo $(LIB_FILES) $(SC_LEF) $(ADDITIONAL_LEFS) $(GDS_FILES) $(DFF_LIB_FILES)"
        " $(LATCH_MAP_FILE) $(CLKGATE_MAP_FILE) $(ADDER_MAP_FILE) $(TIEHI_CELL_AND_PORT)"
        " $(TIELO_CELL_AND_PORT) $(HOLD_BUF_CELL) $(TAP_CELL_NAME) $(FILL_CELLS)\n"
    )
    result = subprocess.run(
        ["make", "-s", "-f", "-", "show", f"CORNER={corner}", f"ASAP7_USE_VT={vt_list}"],
        input=probe, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def verify(platform: Path) -> list[str]:
    faults = []

    for path in sorted(platform.rglob("*")):
        if DROPPED_VIEW.search(path.name):
            faults.append(f"view of another flavour left in the copy: {path.relative_to(platform)}")

    views = [p for p in platform.rglob("*") if p.is_file() and re.search(r"\.(lib|lib\.gz|lef|v|gds)$", p.name)]
    for path in views:
        if path.suffix == ".gds":
            found = re.findall(rb"\w+_ASAP7_75t_(?:SL|SRAM)\b", path.read_bytes())
        else:
            found = FORBIDDEN_CELL.findall(read_text(path))
        if found:
            faults.append(f"{path.relative_to(platform)} defines or names a cell of another flavour")

    for corner in ("WC", "TC", "BC"):
        status, output = make_variables(platform, corner, "RVT LVT")
        if status != 0:
            faults.append(f"config.mk does not evaluate at {corner}: {output.strip()}")
            continue
        for word in output.split():
            if word.startswith("/") and not Path(word).exists():
                faults.append(f"config.mk names a missing file at {corner}: {word}")
            if re.search(r"SLVT|_SL_|_SL$|_SL\.v|SRAM", word):
                faults.append(f"config.mk selects another flavour at {corner}: {word}")
        if "_R.v" not in output or "_ASAP7_75t_R" not in output:
            faults.append(f"RVT is not the first flavour at {corner}")

    status, output = make_variables(platform, "WC", "RVT SLVT")
    if status == 0 or "RVT and LVT views only" not in output:
        faults.append("config.mk accepts ASAP7_USE_VT with SLVT")
    status, output = make_variables(platform, "WC", "LVT RVT")
    if status == 0 or "name RVT first" not in output:
        faults.append("config.mk accepts LVT as the first flavour")
    return faults


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--target", type=Path, required=True)
    arguments = parser.parse_args()

    source = arguments.source.resolve()
    target = arguments.target.absolute()
    stamp = target / ".derived_from"
    key = digest(Path(__file__).resolve(), source)

    if stamp.exists() and stamp.read_text().strip() == key:
        print(f"derive_platform: {target} is up to date ({key[:12]})")
    else:
        target.parent.mkdir(parents=True, exist_ok=True)
        scratch = Path(tempfile.mkdtemp(prefix=".asap7_rl.", dir=target.parent))
        staged = scratch / "asap7_rl"
        dropped = copy_platform(source, staged)
        rewrite_config(staged / "config.mk")
        print(f"derive_platform: left out {len(dropped)} views of other flavours")
        faults = verify(staged)
        if faults:
            print("\n".join(f"derive_platform: {fault}" for fault in faults), file=sys.stderr)
            shutil.rmtree(scratch)
            return 1
        (staged / ".derived_from").write_text(key + "\n")
        if target.exists():
            shutil.rmtree(target)
        staged.rename(target)
        shutil.rmtree(scratch)
        print(f"derive_platform: built {target} ({key[:12]})")

    faults = verify(target)
    if faults:
        print("\n".join(f"derive_platform: {fault}" for fault in faults), file=sys.stderr)
        return 1
    print("derive_platform: no SLVT or SRAM-flavour view can be selected; RVT comes first")
    return 0


if __name__ == "__main__":
    sys.exit(main())
