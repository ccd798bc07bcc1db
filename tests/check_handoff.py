#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off views of a level complete and consistent
# ============================================================================

import argparse
import hashlib
import mmap
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ============================================================================
# Views
# ============================================================================

LEVELS = ["mau_partition", "croaker_mau"]
MODES = ["func", "shift"]

# The kit's corners: voltage in V and temperature in C
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}

# scan_en under case analysis in each mode
MODE_SCAN_EN = {"func": "0", "shift": "1"}

DIE_TOLERANCE = 0.001

DIE_SCRIPT = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
unit = block.getDbUnitsPerMicron()
print(f"DIE {block.getName()} {die.dx() / unit:.4f} {die.dy() / unit:.4f}")
"""


def expected_views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    for corner in CORNERS:
        names += [f"{level}_{corner}.lib", f"{level}_{corner}.spef"]
    return names


class Report:
    def __init__(self, folder):
        self.folder = folder
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print(f"MISS  {self.folder}: {text}")

    def note(self, text):
        print(f"      {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Manifest
# ============================================================================

def read_manifest(folder, report):
    """Returns the header fields and {file: (bytes, sha256)}, or None."""
    path = os.path.join(folder, "MANIFEST.txt")
    if not os.path.isfile(path):
        report.miss("no MANIFEST.txt")
        return None
    header, files = {}, {}
    in_table = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if re.match(r"^file\s+bytes\s+sha256\s+from$", line):
                in_table = True
                continue
            if in_table:
                found = re.match(r"^(\S+)\s+(\d+)\s+([0-9a-f]{64})\s+\S", line)
                if not found:
                    report.miss(f"MANIFEST.txt line {number} is not a file entry: {line}")
                    continue
                files[found.group(1)] = (int(found.group(2)), found.group(3))
            else:
                found = re.match(r"^(\w+)\s+(.+)$", line)
                if not found:
                    report.miss(f"MANIFEST.txt line {number} is not understood: {line}")
                    continue
                header.setdefault(found.group(1), []).append(found.group(2))
    for key in ["level", "revision", "database", "sha256", "spef"]:
        if key not in header:
            report.miss(f"MANIFEST.txt has no {key} line")
    return header, files


def check_files(folder, level, files, report):
    """Every view present, not empty and as listed; returns the readable ones."""
    present = set()
    for name in expected_views(level):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            report.miss(f"missing view {name}")
            continue
        size = os.path.getsize(path)
        if size == 0:
            report.miss(f"empty view {name}")
            continue
        if name not in files:
            report.miss(f"{name} is not listed in MANIFEST.txt")
            continue
        listed_size, listed_digest = files[name]
        if size != listed_size:
            report.miss(f"{name} has {size} bytes, MANIFEST.txt lists {listed_size}")
            continue
        if sha256(path) != listed_digest:
            report.miss(f"{name} differs from its sha256 in MANIFEST.txt")
            continue
        present.add(name)
    for name in sorted(set(files) - set(expected_views(level))):
        report.miss(f"MANIFEST.txt lists {name}, which is no view of {level}")
    for name in sorted(os.listdir(folder)):
        if name != "MANIFEST.txt" and name not in expected_views(level):
            report.miss(f"unexpected file {name}")
    return present


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    library = re.search(r'^library\s*\(\s*"?([\w.]+)"?\s*\)', text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.eE+]+)\s*;", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.eE+]+)\s*;", text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    # Each pin group with a max_transition of its own before the next group
    headers = list(re.finditer(r'^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    unlimited = set()
    for index, header in enumerate(headers):
        if not header.group(0).lstrip().startswith("pin"):
            continue
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        if not re.search(r"^\s*max_transition\s*:\s*[0-9.]+\s*;", text[header.end():end], re.M):
            unlimited.add(header.group(1))
    arcs = {}
    for kind in re.findall(r"^\s*timing_type\s*:\s*(\w+)\s*;", text, re.M):
        arcs[kind] = arcs.get(kind, 0) + 1
    return {
        "library": library.group(1) if library else None,
        "voltage": float(voltage.group(1)) if voltage else None,
        "temperature": float(temperature.group(1)) if temperature else None,
        "cells": cells,
        "pins": pins,
        "unlimited": unlimited,
        "arcs": arcs,
    }


def check_liberty(folder, level, present, report):
    """Each corner's model holds the level's cell with its arcs, at its corner."""
    counts, pin_sets = {}, {}
    for corner, (volts, celsius) in CORNERS.items():
        name = f"{level}_{corner}.lib"
        if name not in present:
            continue
        liberty = read_liberty(os.path.join(folder, name))
        if level not in liberty["cells"]:
            report.miss(f"{name} has no cell {level} (cells: {', '.join(liberty['cells']) or 'none'})")
            continue
        if liberty["library"] != f"{level}_{corner}":
            report.miss(f"{name} is library {liberty['library']}, not {level}_{corner}")
        if liberty["voltage"] is None or liberty["temperature"] is None:
            report.miss(f"{name} states no nominal voltage or temperature")
        elif abs(liberty["voltage"] - volts) > 1e-3 or abs(liberty["temperature"] - celsius) > 1e-3:
            report.miss(f"{name} is at the wrong corner: {liberty['voltage']} V, {liberty['temperature']} C "
                        f"where {corner} is {volts} V, {celsius} C")
        arcs = liberty["arcs"]
        for kind in ["setup_rising", "hold_rising", "rising_edge"]:
            if not arcs.get(kind):
                report.miss(f"{name} has no {kind} arc")
        # A model's pins carry the cell libraries' slew limit (flow/model_limits.tcl)
        if liberty["unlimited"]:
            report.miss(f"{name} has {len(liberty['unlimited'])} pins without max_transition, "
                        f"for example {sorted(liberty['unlimited'])[0]}")
        counts[corner] = arcs
        pin_sets[corner] = liberty["pins"]
        listing = ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.items()))
        report.note(f"{name}: {sum(arcs.values())} arcs ({listing}), {len(liberty['pins'])} pins")
    if len({tuple(sorted(arcs.items())) for arcs in counts.values()}) > 1:
        report.miss("the corners' timing models differ in their arcs")
    if len({frozenset(pins) for pins in pin_sets.values()}) > 1:
        report.miss("the corners' timing models differ in their pins")
    return next(iter(pin_sets.values()), None)


# ============================================================================
# LEF, netlist, SDC, SPEF and GDS
# ============================================================================

def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    pins, supplies = set(), set()
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins.add(found.group(1))
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", found.group(2), re.M):
            supplies.add(found.group(1))
    return macros, (float(size.group(1)), float(size.group(2))) if size else None, pins, supplies


def database_die(path):
    """Returns (block name, width, height) in um read by OpenROAD, or the reason for none."""
    openroad = shutil.which("openroad")
    if openroad is None:
        return "openroad is not on the PATH"
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(DIE_SCRIPT)
    try:
        result = subprocess.run([openroad, "-python", "-no_splash", "-exit", script.name, path],
                                cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return "reading the database ran past 10 minutes"
    finally:
        os.unlink(script.name)
    found = re.search(r"^DIE (\S+) (\S+) (\S+)$", result.stdout, re.M)
    if result.returncode != 0 or not found:
        return f"OpenROAD read no die from {path}: {(result.stdout + result.stderr).strip()[-300:]}"
    return found.group(1), float(found.group(2)), float(found.group(3))


def check_lef(folder, level, header, present, report):
    name = f"{level}.lef"
    if name not in present:
        return None, set()
    macros, size, pins, supplies = read_lef(os.path.join(folder, name))
    if macros != [level]:
        report.miss(f"{name} holds macros {macros}, not {level} alone")
    if size is None:
        report.miss(f"{name} gives no SIZE")
        return pins, supplies

    database = header.get("database", [None])[0]
    if database is None:
        return pins, supplies
    path = database if os.path.isabs(database) else os.path.join(ROOT, database)
    if not os.path.isfile(path):
        report.miss(f"the database {database} is missing, so the LEF's size is unchecked")
        return pins, supplies
    if sha256(path) != header.get("sha256", [""])[0]:
        report.miss(f"{database} has changed since the views were written")
        return pins, supplies
    die = database_die(path)
    if isinstance(die, str):
        report.miss(die)
        return pins, supplies
    block, width, height = die
    if block != level:
        report.miss(f"{database} holds block {block}, not {level}")
    if abs(size[0] - width) > DIE_TOLERANCE or abs(size[1] - height) > DIE_TOLERANCE:
        report.miss(f"{name} is {size[0]} by {size[1]} um, which differs from the die of {database}, "
                    f"{width} by {height} um")
    else:
        report.note(f"{name}: {size[0]} by {size[1]} um, the die of {database}; {len(pins)} pins")
    return pins, supplies


def netlist_ports(path, level):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None, text
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", module.group(2), re.M):
        for port in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                ports.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(port)
    return ports, module.group(2)


def check_netlist(folder, level, present, lef_pins, supplies, liberty_pins, report):
    name = f"{level}.v"
    if name not in present:
        return
    ports, body = netlist_ports(os.path.join(folder, name), level)
    if ports is None:
        report.miss(f"{name} has no module {level}")
        return
    if level == "croaker_mau":
        copies = len(re.findall(r"^\s*mau_partition\s+\S+\s*\(", body, re.M))
        if copies != 4:
            report.miss(f"{name} holds {copies} instances of mau_partition, not 4")
    signals = {
        "LEF": lef_pins - supplies if lef_pins else None,
        "Liberty": liberty_pins - supplies if liberty_pins else None,
    }
    for view, pins in signals.items():
        if pins is not None and pins != ports:
            extra = sorted(pins - ports)[:3]
            absent = sorted(ports - pins)[:3]
            report.miss(f"the {view} pins and the netlist's ports differ (only in the {view}: {extra}, "
                        f"only in the netlist: {absent})")
    report.note(f"{name}: module {level} with {len(ports)} ports")


# A standalone SDC runs no file and names no path.
SDC_REFUSED = [
    (re.compile(r"(^|[\s;\[])(source|read_\w+)(\s|$)"), "sources or reads a file"),
    (re.compile(r"\$(::)?env"), "reads the environment"),
    (re.compile(r"(^|[\s{\"\[])(/[\w.]|~)"), "holds an absolute path"),
]


def check_sdc(folder, level, present, report):
    folders = [name for name in os.listdir(ROOT) if os.path.isdir(os.path.join(ROOT, name))]
    into_repository = re.compile(r"(^|[\s{\"\[])(\./)?(" + "|".join(map(re.escape, folders)) + r")/")
    for mode in MODES:
        name = f"{level}.{mode}.sdc"
        if name not in present:
            continue
        with open(os.path.join(folder, name)) as handle:
            lines = handle.read().split("\n")
        refused = 0
        for number, line in enumerate(lines, 1):
            if line.lstrip().startswith("#"):
                continue
            for pattern, reason in SDC_REFUSED + [(into_repository, "holds a path into the repository")]:
                if pattern.search(line):
                    report.miss(f"{name} line {number} {reason}: {line.strip()[:100]}")
                    refused += 1
        text = "\n".join(lines)
        if not re.search(rf"^current_design\s+{re.escape(level)}\s*$", text, re.M):
            report.miss(f"{name} sets no current_design {level}")
        clocks = re.findall(r"^create_clock\s", text, re.M)
        if not clocks:
            report.miss(f"{name} creates no clock")
        scan_en = re.search(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]", text, re.M)
        if not scan_en or scan_en.group(1) != MODE_SCAN_EN[mode]:
            report.miss(f"{name} does not hold scan_en at {MODE_SCAN_EN[mode]}, so it is not the {mode} mode")
        if not refused:
            report.note(f"{name}: {len(lines)} lines, clocks {len(clocks)}, no source, read, environment or path")


def check_spef(folder, level, header, files, present, report):
    for corner in CORNERS:
        name = f"{level}_{corner}.spef"
        if name not in present:
            continue
        with open(os.path.join(folder, name), errors="replace") as handle:
            head = "".join(handle.readline() for _ in range(40))
        design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        if not design or design.group(1) != level:
            report.miss(f"{name} is not the parasitics of {level}")
    digests = {files[name][1] for name in files if name.endswith(".spef")}
    if len(digests) == 1 and not any("single RC corner" in line for line in header.get("spef", [])):
        report.miss("the corners' SPEF files are one extraction, and MANIFEST.txt does not say so")
    elif len(digests) == 1:
        report.note("SPEF: one extraction for all corners, stated in MANIFEST.txt")


def gds_structures(path, names):
    """Which of the names stand as structures (STRNAME records) in the stream."""
    found = set()
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[2:4] != b"\x00\x02":
            return None
        for name in names:
            padded = name.encode() + (b"\x00" if len(name) % 2 else b"")
            record = struct.pack(">H", 4 + len(padded)) + b"\x06\x06" + padded
            if data.find(record) >= 0:
                found.add(name)
    return found


def check_gds(folder, level, present, report):
    name = f"{level}.gds"
    if name not in present:
        return
    wanted = [level] + (["mau_partition"] if level == "croaker_mau" else [])
    found = gds_structures(os.path.join(folder, name), wanted)
    if found is None:
        report.miss(f"{name} is not a GDS stream")
        return
    for structure in wanted:
        if structure not in found:
            report.miss(f"{name} holds no structure {structure}")
    report.note(f"{name}: structures {', '.join(sorted(found))}")


# ============================================================================
# Main
# ============================================================================

def check_folder(folder):
    report = Report(folder)
    if not os.path.isdir(folder):
        report.miss("no such folder")
        return report
    manifest = read_manifest(folder, report)
    if manifest is None:
        return report
    header, files = manifest
    level = header.get("level", [None])[0]
    if level not in LEVELS:
        report.miss(f"MANIFEST.txt names level {level}, which is not one of {LEVELS}")
        return report
    report.note(f"{level}, {header.get('revision', ['?'])[0]} revision, from {header.get('database', ['?'])[0]}")

    present = check_files(folder, level, files, report)
    liberty_pins = check_liberty(folder, level, present, report)
    lef_pins, supplies = check_lef(folder, level, header, present, report)
    check_netlist(folder, level, present, lef_pins, supplies, liberty_pins, report)
    check_sdc(folder, level, present, report)
    check_spef(folder, level, header, files, present, report)
    check_gds(folder, level, present, report)
    return report


def main():
    parser = argparse.ArgumentParser(description="Check hand-off view folders against their manifests.")
    parser.add_argument("folders", nargs="+", help="folders that hold MANIFEST.txt, e.g. build/handoff/base/mau_partition")
    arguments = parser.parse_args()
    misses = 0
    for folder in arguments.folders:
        misses += len(check_folder(folder).misses)
    if misses:
        print(f"FAILED: {misses} misses")
        return 1
    print(f"PASSED: {len(arguments.folders)} folders")
    return 0


if __name__ == "__main__":
    sys.exit(main())
