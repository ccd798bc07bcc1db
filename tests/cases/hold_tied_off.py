#!/usr/bin/env python3
# ============================================================================
# hold_tied_off.py : 8-lane bench check must reject a lost hold
# ============================================================================

# The RTL is copied to build/lanes8/ with the hold of the 8-lane pipeline tied
# low, so an operation that needs the second reduction cycle never gets it.
# The line stands only in g_hold, so the 16-lane design is unchanged.
# tests/min_lanes8.py must fail on the copy with failing bench runs and no
# hold cycles. Exit 0 when the check fails as it should, 1 otherwise.

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "build", "lanes8", "hold_tied_off")
TARGET = os.path.join("rtl", "partition", "row_pipeline.v")
HOLD_LINE = "      assign hold          = p4_valid & needs_full & ~second_cycle;\n"
TIED_LINE = "      assign hold          = 1'b0;\n"


def main():
    shutil.rmtree(CASE, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(CASE, "rtl"))

    path = os.path.join(CASE, TARGET)
    with open(path) as handle:
        text = handle.read()
    if text.count(HOLD_LINE) != 1:
        print(f"the hold of g_hold is not found once in {TARGET}")
        return 1
    with open(path, "w") as handle:
        handle.write(text.replace(HOLD_LINE, TIED_LINE))
    print(f"tied off in the copy of {TARGET}: {HOLD_LINE.strip()}")

    check = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "min_lanes8.py"),
                            "--rtl", CASE, "--build", os.path.join(CASE, "sim")],
                           cwd=ROOT, capture_output=True, text=True, timeout=1800)
    print(check.stdout + check.stderr)
    if check.returncode == 0:
        print("the check passed an RTL whose 8-lane pipeline never holds")
        return 1
    runs = re.findall(r"^FAIL (test=\S+):", check.stdout, re.M)
    if not runs:
        print("the check failed, but no bench run failed")
        return 1
    if "FAIL holds:" not in check.stdout:
        print("the check failed, but still counted hold cycles")
        return 1
    print(f"the check rejected the lost hold: {len(runs)} bench runs failed ({', '.join(runs)}), no hold cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
