#!/usr/bin/env python3
# ============================================================================
# hold_partial.py : 8-lane bench check must reject a partial hold
# ============================================================================

# The RTL is copied to build/lanes8/hold_partial/ with the hold of review
# finding R2. P0 to P4 still hold, with the read and sequence write enables
# low, but P5 drains in the repeated cycle. Its registers load and take a
# bubble, and the decision pushes the history and the write in flight,
# writes st0 and st1 and pushes its result. Each change depends on hold or
# on MIN_LANES == 8, so the 16-lane design is unchanged. tests/min_lanes8.py
# must fail on the copy with failing bench runs while hold cycles are still
# counted. Exit 0 when the check fails as it should, 1 otherwise.

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "build", "lanes8", "hold_partial")
PIPELINE = os.path.join("rtl", "partition", "row_pipeline.v")
PARTITION = os.path.join("rtl", "partition", "mau_partition.v")

# file, text found exactly once, replacement
PATCHES = [
    (PIPELINE,
     "  wire         hold;\n",
     "  wire         hold;\n"
     "  wire         drain = advance | (MIN_LANES == 8);\n"),
    (PIPELINE,
     "        if (advance) begin\n"
     "          source <= p4_source;\n",
     "        if (drain) begin\n"
     "          source <= p4_source;\n"),
    (PIPELINE,
     "    if (advance) begin\n"
     "      p5_op             <= p4_op;\n",
     "    if (drain) begin\n"
     "      p5_op             <= p4_op;\n"),
    (PIPELINE,
     "    if (!reset_n) begin\n"
     "      p5_valid <= 1'b0;\n",
     "    if (!reset_n | hold) begin\n"
     "      p5_valid <= 1'b0;\n"),
    (PARTITION,
     "    .advance             (advance),\n",
     "    .advance             (advance | (MIN_LANES == 8)),\n"),
]


def main():
    shutil.rmtree(CASE, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(CASE, "rtl"))

    for target, old, new in PATCHES:
        path = os.path.join(CASE, target)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            print(f"not found once in {target}: {old.splitlines()[0].strip()}")
            return 1
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
        print(f"changed in the copy of {target}:")
        for line in old.splitlines():
            print(f"  - {line.strip()}")
        for line in new.splitlines():
            print(f"  + {line.strip()}")

    try:
        check = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "min_lanes8.py"),
                                "--rtl", CASE, "--build", os.path.join(CASE, "sim")],
                               cwd=ROOT, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        print("tests/min_lanes8.py timed out after 1800 s")
        return 1
    print(check.stdout + check.stderr)
    if check.returncode == 0:
        print("the check passed an RTL whose P5 drains during the hold")
        return 1
    runs = re.findall(r"^FAIL (test=\S+):", check.stdout, re.M)
    if not runs:
        print("the check failed, but no bench run failed")
        return 1
    if "PASS holds:" not in check.stdout:
        print("the check failed, but counted no hold cycles, so the copy did not hold")
        return 1
    print(f"the check rejected the partial hold: {len(runs)} bench runs failed ({', '.join(runs)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
