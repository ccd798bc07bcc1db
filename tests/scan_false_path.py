#!/usr/bin/env python3
# ============================================================================
# scan_false_path.py : scan inputs reach only scan pins that scan_en selects
# ============================================================================

# Proof of the top's functional-mode false path from scan_in (setup only,
# sdc/croaker_mau.sdc). In each laid-out netlist every scan_in port must
# reach, through buffers, delay cells and inverters alone, only the SI pins
# of scan flops and the scan_in pins of partitions, and the SE pin of every
# scan flop, like the scan_en pin of every partition, must be driven from
# the scan_en port through an even number of inverters. With scan_en at 0
# every such flop then takes D, so no value on scan_in reaches a register,
# an output or a check other than an unselected SI pin.

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

REPEATER = re.compile(r"^(BUF|HB\d|INV)\w*$")
SCAN_FLOP = re.compile(r"^SDF\w*$")
PARTITION = "mau_partition"


class Miss(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def bits(text, widths):
    text = text.strip()
    if text.startswith("{"):
        found = []
        for part in split_top(text[1:-1]):
            found.extend(bits(part, widths))
        return found
    if text in widths and widths[text] > 1:
        return [f"{text}[{index}]" for index in range(widths[text] - 1, -1, -1)]
    return [text]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlist(path, module):
    if not os.path.isfile(path):
        raise Miss(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"\bmodule\s+{module}\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise Miss(f"no module {module} in {path}")
    body = match.group(1)

    ports, widths = {}, {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        size = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            size = abs(high - low) + 1
        for name in names.split(","):
            name = name.strip()
            ports[name] = direction
            widths[name] = size

    instances = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = bits(net, widths)
        instances.append((master, name, pins))
    if not instances:
        raise Miss(f"no instances parsed in {path}")
    return ports, widths, instances


# ============================================================================
# Tracing
# ============================================================================

def loads_and_drivers(instances):
    loads, drivers = {}, {}
    for master, name, pins in instances:
        repeater = bool(REPEATER.match(master))
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                if repeater and pin == "Y":
                    drivers[net] = (master, name, pins)
                elif not repeater or pin == "A":
                    loads.setdefault(net, []).append((master, name, bit))
    return loads, drivers


def check_scan_inputs(level, ports, widths, loads):
    reached, problems = 0, []
    for index in range(widths.get("scan_in", 0)):
        start = f"scan_in[{index}]"
        pending, seen = [start], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports and ports[net] == "output":
                problems.append(f"{start} reaches the output {net}")
            for master, name, pin in loads.get(net, []):
                if REPEATER.match(master):
                    pending.extend(outputs_of(name))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    reached += 1
                elif master == PARTITION and pin.startswith("scan_in["):
                    reached += 1
                else:
                    problems.append(f"{start} reaches {name}/{pin} ({master})")
    if widths.get("scan_in", 0) == 0:
        problems.append(f"{level} has no scan_in port")
    return reached, problems


def check_scan_enables(instances, ports, drivers):
    problems, checked = [], 0
    for master, name, pins in instances:
        if SCAN_FLOP.match(master):
            targets = [("SE", pins.get("SE", [None])[0])]
        elif master == PARTITION:
            targets = [("scan_en", pins.get("scan_en", [None])[0])]
        else:
            continue
        for pin, net in targets:
            checked += 1
            inversions, hops = 0, 0
            while net is not None and net in drivers and hops < 64:
                driver_master, driver_name, driver_pins = drivers[net]
                if driver_master.startswith("INV"):
                    inversions += 1
                net = driver_pins.get("A", [None])[0]
                hops += 1
            if net != "scan_en":
                problems.append(f"{name}/{pin} is driven from {net}, not from scan_en through repeaters")
            elif inversions % 2:
                problems.append(f"{name}/{pin} takes scan_en through {inversions} inverters")
    return checked, problems


OUTPUTS = {}


def outputs_of(name):
    return OUTPUTS.get(name, [])


def check_level(level, path):
    ports, widths, instances = read_netlist(path, level)
    OUTPUTS.clear()
    for master, name, pins in instances:
        if REPEATER.match(master):
            OUTPUTS[name] = pins.get("Y", [])
    loads, drivers = loads_and_drivers(instances)
    if ports.get("scan_en") != "input":
        raise Miss(f"{level} has no scan_en input")
    reached, problems = check_scan_inputs(level, ports, widths, loads)
    enables, more = check_scan_enables(instances, ports, drivers)
    problems.extend(more)
    if reached == 0:
        problems.append(f"no scan_in of {level} reaches a scan pin")
    if enables == 0:
        problems.append(f"{level} has no scan flop")
    return reached, enables, problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"),
                        help="folder holding LEVEL/final.v of both levels")
    parser.add_argument("--level", action="append", help="LEVEL=NETLIST, in place of the build folder")
    arguments = parser.parse_args()

    if arguments.level:
        netlists = [item.split("=", 1) for item in arguments.level]
    else:
        netlists = [(level, os.path.join(arguments.build, level, "final.v")) for level in (PARTITION, "croaker_mau")]

    failed = False
    for level, path in netlists:
        try:
            reached, enables, problems = check_level(level, path)
        except Miss as miss:
            print(f"{level}: cannot check: {miss}")
            failed = True
            continue
        for problem in problems[:20]:
            print(f"{level}: {problem}")
        if len(problems) > 20:
            print(f"{level}: {len(problems) - 20} more")
        print(f"{level}: {reached} scan pins reached from scan_in, {enables} scan enables from scan_en, "
              f"{len(problems)} problems")
        failed = failed or bool(problems)
    print("SCAN FALSE PATH FAIL" if failed else "SCAN FALSE PATH PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
