#!/usr/bin/env python3
"""The floorplan check passes the placed design and fails it once a bank is moved."""
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLACED = ROOT / "build/flow/place/placed.def"


def lef_files():
    result = subprocess.run(["make", "-s", "--no-print-directory", "print_lefs"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return result.stdout.split()


def run_check(def_file):
    return subprocess.run([sys.executable, "flow/check_floorplan.py", str(def_file), "--lefs", *lef_files()],
                          cwd=ROOT, capture_output=True, text=True)


def move_bank(text, bank, dy_dbu):
    """Shifts one bank up in the DEF's COMPONENTS."""
    pattern = re.compile(rf"(- \S*g_bank\\\[{bank}\\\]\S*u_sram \S+ \+ \S+ \( )(\d+) (\d+)( \))")
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{m.group(2)} {int(m.group(3)) + dy_dbu}{m.group(4)}", text)
    assert count == 1, f"bank {bank} not found in the DEF"
    return moved


def test_placed_design_passes():
    assert PLACED.is_file(), "no placed DEF: run make place first"
    result = run_check(PLACED)
    assert result.returncode == 0, result.stdout


def test_moved_bank_fails():
    assert PLACED.is_file(), "no placed DEF: run make place first"
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "moved_bank.def"
        bad.write_text(move_bank(PLACED.read_text(), 3, 20000))
        result = run_check(bad)
    assert result.returncode == 1, result.stdout
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    assert any("equal heights" in line for line in failures), failures
    print("\n".join(failures))


if __name__ == "__main__":
    test_placed_design_passes()
    test_moved_bank_fails()
    print("2 passed, 0 failed")
