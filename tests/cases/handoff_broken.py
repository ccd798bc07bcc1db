#!/usr/bin/env python3
# ============================================================================
# handoff_broken.py : hand-off check must reject broken view folders
# ============================================================================

# Each case copies a hand-off folder (large views as links), breaks one view
# and lists the broken file in the manifest again with its new size and
# sha256, so that only the intended check can fire. tests/check_handoff.py
# must fail on every case and give its reason. Exit 0 when it does, 1
# otherwise.

import hashlib
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DEFAULT_FOLDER = os.path.join(ROOT, "build", "handoff", "base", "mau_partition")


def level_of(folder):
    with open(os.path.join(folder, "MANIFEST.txt")) as handle:
        found = re.search(r"^level\s+(\S+)$", handle.read(), re.M)
    return found.group(1) if found else None


def relist(folder, name):
    """Lists a changed view in the manifest with its new size and sha256, or drops a removed one."""
    path = os.path.join(folder, "MANIFEST.txt")
    with open(path) as handle:
        lines = handle.read().split("\n")
    kept = []
    for line in lines:
        fields = line.split()
        if fields and fields[0] == name and len(fields) >= 4:
            view = os.path.join(folder, name)
            if not os.path.exists(view):
                continue
            with open(view, "rb") as data:
                digest = hashlib.sha256(data.read()).hexdigest()
            line = f"{name:<24} {os.path.getsize(view):12d}  {digest:<64}  {' '.join(fields[3:])}"
        kept.append(line)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write("\n".join(kept))


def replace(folder, name, text):
    path = os.path.join(folder, name)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(text)
    relist(folder, name)


def read(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return handle.read()


# ============================================================================
# Cases: name, break, expected reason
# ============================================================================

def liberty_removed(folder, level):
    os.remove(os.path.join(folder, f"{level}_TT.lib"))
    relist(folder, f"{level}_TT.lib")


def liberty_wrong_corner(folder, level):
    replace(folder, f"{level}_FF.lib", read(folder, f"{level}_SS.lib").replace(f"{level}_SS", f"{level}_FF"))


def liberty_without_cell(folder, level):
    text = read(folder, f"{level}_SS.lib").replace(f'cell ("{level}")', 'cell ("other_block")')
    replace(folder, f"{level}_SS.lib", text)


def liberty_without_slew_limit(folder, level):
    text = re.sub(r"^\s*max_transition\s*:.*\n", "", read(folder, f"{level}_TT.lib"), flags=re.M)
    replace(folder, f"{level}_TT.lib", text)


def sdc_sources(folder, level):
    text = read(folder, f"{level}.func.sdc") + f"source sdc/{level}.sdc\n"
    replace(folder, f"{level}.func.sdc", text)


def sdc_reads_environment(folder, level):
    text = read(folder, f"{level}.shift.sdc") + "set clk_period $::env(CLK_PERIOD)\n"
    replace(folder, f"{level}.shift.sdc", text)


def lef_wider(folder, level):
    text = re.sub(r"SIZE\s+([0-9.]+)\s+BY", lambda found: f"SIZE {float(found.group(1)) + 0.216:.3f} BY",
                  read(folder, f"{level}.lef"), count=1)
    replace(folder, f"{level}.lef", text)


def netlist_empty(folder, level):
    replace(folder, f"{level}.v", "")


CASES = [
    ("Liberty at TT removed", liberty_removed, r"missing view \w+_TT\.lib"),
    ("Liberty at FF written at SS", liberty_wrong_corner, r"_FF\.lib is at the wrong corner"),
    ("Liberty at SS without the level's cell", liberty_without_cell, r"_SS\.lib has no cell"),
    ("Liberty at TT without slew limits", liberty_without_slew_limit, r"_TT\.lib has \d+ pins without max_transition"),
    ("func SDC sources a file", sdc_sources, r"\.func\.sdc line \d+ sources or reads a file"),
    ("shift SDC reads the environment", sdc_reads_environment, r"\.shift\.sdc line \d+ reads the environment"),
    ("LEF wider than the die", lef_wider, r"\.lef is .* which differs from the die"),
    ("empty netlist", netlist_empty, r"empty view \w+\.v"),
]


def main():
    source = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else DEFAULT_FOLDER
    if not os.path.isfile(os.path.join(source, "MANIFEST.txt")):
        print(f"no hand-off folder at {source}")
        return 1
    level = level_of(source)
    if level is None:
        print(f"{source}/MANIFEST.txt names no level")
        return 1

    failed = 0
    for title, broken, reason in CASES:
        with tempfile.TemporaryDirectory() as scratch:
            folder = os.path.join(scratch, level)
            os.mkdir(folder)
            for name in os.listdir(source):
                if name == "MANIFEST.txt":
                    with open(os.path.join(source, name)) as original, open(os.path.join(folder, name), "w") as copy:
                        copy.write(original.read())
                else:
                    os.symlink(os.path.join(source, name), os.path.join(folder, name))
            broken(folder, level)
            check = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "check_handoff.py"), folder],
                                   cwd=ROOT, capture_output=True, text=True, timeout=1200)
        misses = [line for line in check.stdout.splitlines() if line.startswith("MISS")]
        if check.returncode == 0:
            print(f"FAIL  {title}: the check passed")
            failed += 1
        elif not any(re.search(reason, line) for line in misses):
            print(f"FAIL  {title}: the check failed, but not for /{reason}/")
            for line in misses + check.stderr.splitlines()[-5:]:
                print(f"      {line}")
            failed += 1
        else:
            print(f"PASS  {title}: {next(line for line in misses if re.search(reason, line))}")
    if failed:
        print(f"{failed} of {len(CASES)} broken folders were not rejected for their reason")
        return 1
    print(f"the check rejected all {len(CASES)} broken folders")
    return 0


if __name__ == "__main__":
    sys.exit(main())
