#!/usr/bin/env python3
"""Runs a flow stage only when the content of its inputs has changed since its last good run."""
import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def digest(paths, words):
    total = hashlib.sha256()
    for word in sorted(words):
        total.update(f"word {word}\n".encode())
    for path in paths:
        item = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        total.update(f"{path} {item}\n".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--dir", required=True, help="stage folder, holds stamp, log and time")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--words", nargs="*", default=[], help="settings that are no files")
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    args.command = argv[split + 1:]

    folder = Path(args.dir)
    stamp = folder / "stamp"
    missing = [p for p in args.inputs if not Path(p).is_file()]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")
    now = digest(args.inputs, args.words)
    fresh = stamp.is_file() and stamp.read_text().strip() == now
    if fresh and all(Path(p).is_file() for p in args.outputs):
        print(f"{args.name}: up to date")
        return

    folder.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    command = args.command
    log = folder / f"{args.name}.log"
    print(f"{args.name}: running, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(" ".join(command), shell=True, stdout=handle, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    (folder / "time").write_text(f"{elapsed:.0f}\n")
    if result.returncode != 0:
        sys.exit(f"{args.name}: failed with exit {result.returncode} after {elapsed:.0f} s, see {log}")
    lost = [p for p in args.outputs if not Path(p).is_file()]
    if lost:
        sys.exit(f"{args.name}: did not write {' '.join(lost)}")
    stamp.write_text(now + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
