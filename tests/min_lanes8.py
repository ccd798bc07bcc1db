#!/usr/bin/env python3
# ============================================================================
# min_lanes8.py : top-level bench with every partition at 8 lanes
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(ROOT, "signoff", "croaker_mau.toml")
CHECK_LOG = os.path.join(ROOT, "model", "check_log.py")
OWN_MODELS = ["tb/cells/ICGx2_ASAP7_75t_L.v"]

PARTITION = "mau_partition"
LANES = 8
FLITS_PER_PARTITION = 1

THREADS = 4
VERILATE_SECONDS = 600
COMPILE_SECONDS = 900
RUN_SECONDS = 120
COMPARE_SECONDS = 600

# The workload's window ends at an arbitrary point of each group's flit
# pattern, and the lane buffers take up a few flits either way.
THROUGHPUT_TOLERANCE = 0.01

# Bench checks that hold the unit to the 16-lane rate. At 8 lanes a flit
# that retires the minimum holds its partition for a second reduction cycle,
# so these lines are expected and not judged.
NOT_JUDGED = {
    "test=workload": [
        re.compile(r"\d+ flits in \d+ cycles, not four a cycle"),
    ],
}

# Bound into every pipeline to show the width it was built with and how
# often it held for the second reduction cycle.
PROBE = """\
// Written by tests/min_lanes8.py, reads the pipeline only
module lanes8_probe #(
  parameter LANES = 0
) (
  input clk,
  input hold
);

  int holds = 0;

  initial begin
    $display("LANES %m %0d", LANES);
  end

  always @(posedge clk) begin
    if (hold === 1'b1) begin
      holds++;
    end
  end

  final begin
    $display("HOLDS %m %0d", holds);
  end

endmodule

bind row_pipeline lanes8_probe #(.LANES (MIN_LANES)) u_lanes8_probe (.clk (clk), .hold (hold));
"""


class Miss(Exception):
    pass


def run(command, log, timeout):
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    try:
        done = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Miss(f"{os.path.basename(command[0])} timed out after {timeout} s, see {relative(log)}")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n\n" + done.stdout + done.stderr)
    return done


def relative(path):
    return os.path.relpath(path, ROOT)


# croaker_mau_tb.dut.u_part0.u_pipeline.u_lanes8_probe gives u_part0
def instance_of(path):
    names = path.split(".")
    return names[2] if len(names) > 2 else path


# ============================================================================
# Sources
# ============================================================================

def read_design():
    with open(CONFIG, "rb") as handle:
        config = tomllib.load(handle)
    path = os.path.join(ROOT, config["design"])
    with open(path) as handle:
        design = json.load(handle)
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    return design, models


def expand(patterns, base):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(base, pattern)))
        if not found:
            raise Miss(f"missing input {os.path.join(base, pattern)}")
        files += found
    return files


# Each partition instance of the top gets MIN_LANES = 8 in a copy written to
# the build folder, because Verilator takes a defparam only one level down.
def override_top(rtl_files, source):
    instance = re.compile(rf"^([ \t]*){PARTITION}(\s*#\s*\([^;]*?\))?\s+(\w+)\s*\(", re.M)
    changed = []
    for path in rtl_files:
        with open(path) as handle:
            text = handle.read()
        found = list(instance.finditer(text))
        if not found:
            continue
        for match in found:
            if match.group(2):
                raise Miss(f"{match.group(3)} in {path} already overrides a parameter")
        names = [match.group(3) for match in found]
        text = instance.sub(rf"\g<1>{PARTITION} #(.MIN_LANES ({LANES})) \g<3> (", text)
        copy = os.path.join(source, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(f"// Written by tests/min_lanes8.py from {path}, {', '.join(names)} at MIN_LANES = {LANES}\n")
            handle.write(text)
        changed.append((path, copy, names))
    if len(changed) != 1:
        raise Miss(f"{PARTITION} is instantiated in {len(changed)} files, expected the top alone")
    return changed[0]


# ============================================================================
# Build
# ============================================================================

def build(design, files, build_dir):
    # Every run builds from an empty folder, because make would keep runtime
    # objects of another Verilator found earlier on the path.
    obj = os.path.join(build_dir, "obj")
    binary = os.path.join(obj, "bench")
    shutil.rmtree(obj, ignore_errors=True)

    # flags of the sign-off's bench build, with the project's own cell model
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir", obj,
               "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", design["bench"]["top"],
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
               "--output-split-cfuncs", "1000"] + files
    log = os.path.join(build_dir, "verilate.log")
    started = time.time()
    done = run(command, log, VERILATE_SECONDS)
    if done.returncode != 0:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if line.startswith("%Error")]
        raise Miss(f"Verilator could not build the bench: {errors[0] if errors else 'see ' + relative(log)}")
    verilated = time.time() - started

    log = os.path.join(build_dir, "compile.log")
    started = time.time()
    done = run(["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{THREADS}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
                "OBJCACHE="], log, COMPILE_SECONDS)
    if done.returncode != 0 or not os.path.isfile(binary):
        raise Miss(f"the C++ of the bench does not compile, see {relative(log)}")
    print(f"built the bench in {verilated:.0f} s (Verilator) and {time.time() - started:.0f} s (C++)")
    return binary


# ============================================================================
# Runs
# ============================================================================

def judge_run(name, log, returncode, pipelines):
    with open(log) as handle:
        lines = handle.read().splitlines()

    widths = {}
    holds = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("LANES", "HOLDS") and fields[2].isdigit():
            (widths if fields[0] == "LANES" else holds)[fields[1]] = int(fields[2])
    if len(widths) != pipelines or set(widths.values()) != {LANES}:
        return False, f"{len(widths)} of {pipelines} pipelines report {LANES} lanes ({widths})", holds, {}
    if set(holds) != set(widths):
        return False, "the hold counts are missing, the run did not end", holds, {}

    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            try:
                figures[fields[1]] = float(fields[2])
            except ValueError:
                return False, f"unparsed line: {line}", holds, figures

    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR ")]
    excused = [line for line in errors if len(line.split(" ", 2)) == 3 and
               any(pattern.fullmatch(line.split(" ", 2)[2]) for pattern in NOT_JUDGED.get(name, []))]
    judged = [line for line in errors if line not in excused]
    crashed = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]

    if returncode != 0 or crashed:
        return False, f"the simulation stopped with status {returncode}: {(crashed or ['no message'])[0]}", holds, figures
    if len(verdicts) != 1:
        return False, f"{len(verdicts)} BENCH lines, expected one", holds, figures
    if judged:
        return False, f"{len(judged)} errors, first: {judged[0]}", holds, figures
    if not any(line.startswith("SUMMARY ") for line in lines) or "cycles" not in figures:
        return False, "the run ended before its summary", holds, figures
    verdict = verdicts[0]
    if verdict == "BENCH PASS" and not excused:
        return True, "BENCH PASS", holds, figures
    if excused and verdict == f"BENCH FAIL {len(excused)} errors":
        return True, f"{verdict}, all of them the 16-lane rate check, not judged: {excused[0]}", holds, figures
    return False, f"unparsed verdict: {verdict}", holds, figures


# ============================================================================
# Throughput
# ============================================================================

# A flit that moves the last port at the minimum takes a second cycle, and in
# the workload every such flit sends a minimum advance (egress kind 0). The
# unit then takes partitions x F / (F + A) flits a cycle.
def expected_rate(log, partitions, period_ns):
    flits = 0
    advances = 0
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "STIM" and fields[2] == "ING":
                flits += 1
            elif len(fields) == 5 and fields[0] == "OBS" and fields[2] == "EGR":
                advances += not (int(fields[4], 16) >> 72) & 1
    if flits == 0:
        raise Miss(f"no accepted flit in {relative(log)}")
    per_cycle = partitions * FLITS_PER_PARTITION * flits / (flits + advances)
    return per_cycle / period_ns, flits, advances


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=ROOT, help="tree that holds the rtl/ folders of designs/croaker_mau.json")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "lanes8"))
    args = parser.parse_args()
    rtl_root = os.path.abspath(args.rtl)
    build_dir = os.path.abspath(args.build)
    started = time.time()

    try:
        for tool in ("verilator", "make", "g++"):
            if shutil.which(tool) is None:
                raise Miss(f"{tool} is not installed")
        if not os.path.isfile(CHECK_LOG):
            raise Miss(f"missing input {relative(CHECK_LOG)}")
        design, models = read_design()
        period_ns = design["clocks"][0]["period_ns"]
        plusargs = design["bench"]["plusargs"]
        if not plusargs:
            raise Miss("the design names no bench run")

        # sources, the top with its partitions at 8 lanes, and the probe
        source = os.path.join(build_dir, "src")
        os.makedirs(source, exist_ok=True)
        rtl_files = expand(design["files"], rtl_root)
        original, copy, instances = override_top(rtl_files, source)
        probe = os.path.join(source, "lanes8_probe.sv")
        with open(probe, "w") as handle:
            handle.write(PROBE)
        files = ([copy if path == original else path for path in rtl_files] +
                 expand(models + OWN_MODELS, ROOT) + expand(design["bench"]["files"], ROOT) + [probe])
        print(f"{relative(original)}: {', '.join(instances)} at MIN_LANES = {LANES}")
        binary = build(design, files, build_dir)

        # every run of the bench
        passed = 0
        failed = []
        logs = []
        all_holds = {}
        workload = None
        for entry in plusargs:
            name = ",".join(word.lstrip("+") for word in entry.split())
            log = os.path.join(build_dir, f"run.{name}.log")
            command = [binary, "+verilator+seed+1"] + entry.split() + [f"+period_ns={period_ns}"]
            try:
                done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
                output = done.stdout + done.stderr
                returncode = done.returncode
            except subprocess.TimeoutExpired:
                output = f"%Error: timed out after {RUN_SECONDS} s\n"
                returncode = -1
            with open(log, "w") as handle:
                handle.write(output)
            logs.append(log)

            ok, reason, holds, figures = judge_run(name, log, returncode, len(instances))
            for path, count in holds.items():
                all_holds[path] = all_holds.get(path, 0) + count
            extra = f", {sum(holds.values())} hold cycles"
            if "latency_cycles" in figures:
                extra += f", latency {figures['latency_cycles']:.0f} cycles"
            if ok:
                passed += 1
                print(f"PASS {name}: {reason}{extra}")
            else:
                failed.append(name)
                print(f"FAIL {name}: {reason}")
            if name == "test=workload" and ok:
                workload = (log, figures)

        # the second reduction cycle must have been simulated in every partition
        idle = sorted(instance_of(path) for path, count in all_holds.items() if count == 0)
        if len(all_holds) != len(instances) or idle:
            failed.append("holds")
            print(f"FAIL holds: no second reduction cycle in {', '.join(idle) or 'any pipeline'}")
        else:
            counts = ", ".join(f"{instance_of(path)} {count}" for path, count in sorted(all_holds.items()))
            print(f"PASS holds: hold cycles over all runs {counts}")

        # throughput of the workload against the 8-lane rule
        if workload is None:
            failed.append("throughput")
            print("FAIL throughput: the workload run did not pass, no figure to compare")
        else:
            log, figures = workload
            if "gflits_per_s" not in figures:
                raise Miss(f"no gflits_per_s figure in {relative(log)}")
            expected, flits, advances = expected_rate(log, len(instances), period_ns)
            measured = figures["gflits_per_s"]
            deviation = measured / expected - 1.0
            line = (f"{measured:.4f} G flits/s against {expected:.4f} expected at {LANES} lanes "
                    f"({flits} flits, {advances} minimum advances held a second cycle; "
                    f"{len(instances) * FLITS_PER_PARTITION / period_ns:.4f} at 16 lanes), {deviation:+.2%}")
            if abs(deviation) <= THROUGHPUT_TOLERANCE:
                print(f"PASS throughput: {line}")
            else:
                failed.append("throughput")
                print(f"FAIL throughput: {line}, outside {THROUGHPUT_TOLERANCE:.0%}")

        # every log against the reference model
        log = os.path.join(build_dir, "model_compare.log")
        done = run([sys.executable, CHECK_LOG] + logs, log, COMPARE_SECONDS)
        verdicts = {}
        for line in done.stdout.splitlines():
            match = re.match(r"^(PASS|FAIL) (\S+\.log): (.*)$", line)
            if match:
                verdicts[match.group(2)] = (match.group(1), match.group(3))
        for path in logs:
            name = os.path.basename(path)[4:-4]
            if path not in verdicts:
                failed.append(f"model {name}")
                print(f"FAIL model {name}: no verdict from {relative(CHECK_LOG)}, see {relative(log)}")
            elif verdicts[path][0] == "PASS":
                print(f"PASS model {name}")
            else:
                failed.append(f"model {name}")
                print(f"FAIL model {name}: {verdicts[path][1]}")
        if done.returncode != 0 and not any(item.startswith("model ") for item in failed):
            failed.append("model")
            print(f"FAIL model: {relative(CHECK_LOG)} ended with status {done.returncode}, see {relative(log)}")

    except (Miss, OSError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as problem:
        print(f"FAIL min_lanes8: {problem}")
        return 1

    print(f"min_lanes8: {passed} of {len(plusargs)} bench runs pass at MIN_LANES = {LANES}, "
          f"{len(failed)} failed items, {time.time() - started:.0f} s")
    if failed:
        print(f"FAIL min_lanes8: {', '.join(failed)}")
        return 1
    print("PASS min_lanes8")
    return 0


if __name__ == "__main__":
    sys.exit(main())
