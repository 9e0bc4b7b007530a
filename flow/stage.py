#!/usr/bin/env python3
"""Run one flow stage when the content of its inputs or its command has changed."""

import argparse
import hashlib
import shlex
import subprocess
import sys
import time
from pathlib import Path


def add_file(hasher, path: Path) -> None:
    hasher.update(f"{path}\n".encode())
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)


def key_of(command: list[str], inputs: list[str]) -> str:
    hasher = hashlib.sha256()
    hasher.update(shlex.join(command).encode())
    for name in inputs:
        path = Path(name)
        if path.is_dir():
            for member in sorted(p for p in path.rglob("*") if p.is_file()):
                add_file(hasher, member)
        elif path.is_file():
            add_file(hasher, path)
        else:
            sys.exit(f"stage: input {name} does not exist")
    return hasher.hexdigest()


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamps", required=True, type=Path)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    stamp = arguments.stamps / f"{arguments.name}.key"
    key = key_of(command, arguments.inputs)
    outputs_present = all(Path(name).exists() for name in arguments.outputs)

    if outputs_present and stamp.exists() and stamp.read_text().strip() == key:
        print(f"stage {arguments.name}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    print(f"stage {arguments.name}: running", flush=True)
    start = time.monotonic()
    result = subprocess.run(command)
    minutes = (time.monotonic() - start) / 60
    if result.returncode != 0:
        print(f"stage {arguments.name}: failed after {minutes:.1f} min", file=sys.stderr)
        return result.returncode
    missing = [name for name in arguments.outputs if not Path(name).exists()]
    if missing:
        print(f"stage {arguments.name}: did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    arguments.stamps.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key + "\n")
    print(f"stage {arguments.name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
