#!/usr/bin/env python3
# ============================================================================
# check_log.py : compares a bench log with the reference model
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field, replace
from pathlib import Path
from typing import Optional

sys.path.insert(0, str(Path(__file__).resolve().parent))
import croaker_mau as mau

EXIT_AGREE      = 0
EXIT_DISAGREE   = 1
EXIT_CANNOT_RUN = 2

SEARCH_BUDGET  = 200_000
AHB_STREAM     = 4
NEVER          = float("inf")

# core_ready falls within four hclk cycles of a core reset, 10.6 clk cycles
READY_FALL_CYCLES = 12

# A write that waits for room completes at the flush, on the hclk edge after
# core_ready has fallen: within five hclk cycles of the core reset, 13.3 clk
# cycles. With READY_FALL_CYCLES as its bound, the core_reset run at
# MIN_LANES = 8, whose reset came 0.33 ns after an hclk edge, read its
# flushed write 13 cycles after the reset as completed while core_ready was
# low; at 16 lanes the same bench read 12 cycles at the nominal clock, and 14
# of 31 clock periods from 0.930 to 0.960 ns failed as well.
FLUSH_WRITE_CYCLES = 14

# A flit reaches the pipeline within FLIT_WINDOW cycles, and a posted write
# within CONFIG_WINDOW, unless a result path is full. They can then wait for as
# long as the egress withholds credits, so a longer wait is allowed only while
# at least RESULT_DEPTH results of a partition are still to leave. While a flit
# waits, the partition holds at most 7 later flits in its FIFO, one in its input
# register, one in the crossbar register and two in each lane's skid buffer, 17
# in all, so the flit has been issued before FLIT_QUEUE more are accepted.
FLIT_WINDOW   = 64
CONFIG_WINDOW = 128
RESULT_DEPTH  = 8
FLIT_QUEUE    = 32


class LogError(Exception):
    pass


# ============================================================================
# Log lines
# ============================================================================

HEX = "[0-9a-fA-F]"
LINE_PATTERNS = {
    ("STIM", "ING"):  re.compile(rf"STIM\s+(\d+)\s+ING\s+([0-3])\s+({HEX}{{16}})"),
    ("STIM", "AHBW"): re.compile(rf"STIM\s+(\d+)\s+AHBW\s+({HEX}{{4}})\s+({HEX}{{8}})"),
    ("STIM", "AHBR"): re.compile(rf"STIM\s+(\d+)\s+AHBR\s+({HEX}{{4}})(?:\s+([0-7]))?"),
    ("STIM", "RSTC"): re.compile(r"STIM\s+(\d+)\s+RSTC"),
    ("STIM", "RSTA"): re.compile(r"STIM\s+(\d+)\s+RSTA"),
    ("OBS", "EGR"):   re.compile(rf"OBS\s+(\d+)\s+EGR\s+([01])\s+({HEX}{{24}})"),
    ("OBS", "AHBR"):  re.compile(rf"OBS\s+(\d+)\s+AHBR\s+({HEX}{{4}})\s+({HEX}{{8}})\s+(OKAY|ERROR)"),
}


@dataclass
class LogLine:
    number:   int
    source:   str
    kind:     str
    cycle:    int
    lane:     int = 0
    data:     int = 0
    address:  int = 0
    size:     int = mau.WORD_SIZE
    response: str = ""


def parse_log(text):
    lines = []
    for number, raw in enumerate(text.splitlines(), start=1):
        words = raw.split()
        if not words or words[0] not in ("STIM", "OBS"):
            continue
        kind = words[2] if len(words) > 2 else ""
        pattern = LINE_PATTERNS.get((words[0], kind))
        match = pattern.fullmatch(" ".join(words)) if pattern else None
        if match is None:
            raise LogError(f"line {number} does not parse: {raw.strip()}")

        fields = match.groups()
        line = LogLine(number, words[0], kind, int(fields[0]))
        if kind in ("ING", "EGR"):
            line.lane = int(fields[1])
            line.data = int(fields[2], 16)
        elif line.source == "STIM" and kind == "AHBR":
            line.address = int(fields[1], 16)
            if fields[2] is not None:
                line.size = int(fields[2])
        elif kind in ("AHBW", "AHBR"):
            line.address = int(fields[1], 16)
            line.data = int(fields[2], 16)
            if len(fields) > 3:
                line.response = fields[3]
        lines.append(line)
    return lines


# ============================================================================
# Operations
# ============================================================================

@dataclass(eq=False)
class Operation:
    kind:      str
    group:     int
    stream:    int
    start:     int
    end:       float
    cycle:     int
    line:      int
    order:     int
    port:      int = 0
    word:      int = 0
    data:      int = 0
    observed:  Optional[int] = None
    done:      int = 0
    done_line: int = 0
    ahb_index: int = -1
    optional:  bool = False

    @property
    def is_read(self):
        return self.kind.endswith("_read")

    def sort_key(self):
        return (self.start, self.stream == AHB_STREAM, self.stream, self.order)

    def describe(self):
        where = f"cycle {self.cycle} (log line {self.line})"
        if self.kind == "flit":
            flit = mau.decode_ingress(self.data)
            name = "NACK" if flit.kind else "ACK"
            code = f" code {flit.code}" if flit.kind else ""
            return f"{name} port {flit.port} number {flit.sequence}{code} on lane {self.stream} at {where}"
        if self.kind == "port_write":
            return f"port {self.port} write {self.data:08x} at {where}"
        if self.kind == "route_write":
            return f"route word {self.word} write {self.data:08x} at {where}"
        if self.kind == "window_write":
            return f"NACK_WINDOW write {self.data:08x} at {where}"
        return f"{self.kind.replace('_', ' ')} issued at {where}, completed at cycle {self.done}"


@dataclass
class Output:
    egress:     Optional[int] = None
    result:     Optional[tuple] = None
    route_miss: bool = False
    counts:     tuple = ()
    read:       Optional[int] = None
    skipped:    bool = False


def step(state, route, window, operation, revision, skip=False):
    output = Output(skipped=skip)
    if skip:
        return state, route, window, output
    if operation.kind == "flit":
        flit = mau.decode_ingress(operation.data)
        state, outcome = mau.apply_flit(state, flit.port, flit.sequence, flit.kind, flit.code, revision, window)
    elif operation.kind == "port_write":
        state, outcome = mau.apply_port_write(state, operation.port, operation.data, revision)
    else:
        outcome = mau.Outcome()
        if operation.kind == "window_write":
            window = operation.data & mau.WINDOW_MASK
        elif operation.kind == "route_write":
            route = mau.write_route_word(route, operation.word, operation.data)
        elif operation.kind == "route_read":
            output.read = mau.route_word(route, operation.word)
        elif operation.kind == "group_read":
            output.read = mau.group_word(state, operation.word)
        else:
            output.read = mau.port_word(state, operation.port)

    output.counts = outcome.counts
    if outcome.result is not None:
        output.result = outcome.result
        if route.valid:
            output.egress = mau.egress_flit(outcome.result, route)
        else:
            output.route_miss = True
    return state, route, window, output


def read_agrees(operation, model_value):
    return operation.observed == model_value


# ============================================================================
# Findings
# ============================================================================

@dataclass
class Finding:
    cycle:  int
    text:   str
    detail: list = field(default_factory=list)


def egress_text(data):
    flit = mau.decode_egress(data)
    kind = "NACK" if flit.kind else "minimum"
    text = (f"{data:024x} ({kind} {flit.sequence}, code {flit.code}, queue pair {flit.queue_pair:06x}, "
            f"tag {flit.return_tag:04x}, upstream {flit.upstream_port}")
    if flit.loss_bitmap or flit.reserved:
        text += f", loss bitmap {flit.loss_bitmap:04x}, reserved {flit.reserved}"
    return text + ")"


def group_name(group):
    return f"group {group} (partition {mau.partition_of(group)}, row {mau.row_of(group)})"


# ============================================================================
# Per-group comparison
# ============================================================================

def replay(operations, revision):
    state = mau.GroupState()
    route = mau.RouteEntry()
    window = 0
    outputs = []
    for operation in operations:
        state, route, window, output = step(state, route, window, operation, revision)
        outputs.append(output)
    return outputs


def first_disagreement(group, order, outputs, observed, final):
    findings = []
    index = 0
    for operation, output in zip(order, outputs):
        if output.egress is not None:
            if index < len(observed):
                seen = observed[index]
                if seen.data != output.egress:
                    findings.append(Finding(seen.cycle, (
                        f"{group_name(group)} result {index + 1} differs on egress lane {seen.lane} "
                        f"at cycle {seen.cycle} (log line {seen.number})"),
                        [f"observed {egress_text(seen.data)}",
                         f"expected {egress_text(output.egress)}",
                         f"from {operation.describe()}"]))
                    break
            elif final:
                findings.append(Finding(operation.cycle, (
                    f"{group_name(group)} result {index + 1} never left the unit"),
                    [f"expected {egress_text(output.egress)}",
                     f"from {operation.describe()}"]))
                break
            index += 1
        if operation.is_read and not read_agrees(operation, output.read):
            findings.append(Finding(operation.done, (
                f"{group_name(group)} {operation.kind.replace('_', ' ')} of address "
                f"{operation_address(operation):04x} completed at cycle {operation.done} "
                f"(log line {operation.done_line})"),
                [f"observed {operation.observed:08x}, expected {output.read:08x}"]))
            break

    if not findings and index < len(observed):
        seen = observed[index]
        findings.append(Finding(seen.cycle, (
            f"{group_name(group)} sent {len(observed) - index} result(s) more than expected, the first on "
            f"egress lane {seen.lane} at cycle {seen.cycle} (log line {seen.number})"),
            [f"observed {egress_text(seen.data)}"]))
    return findings[0] if findings else None


def operation_address(operation):
    if operation.kind == "route_read":
        return 0x2000 + 8 * operation.group + 4 * operation.word
    if operation.kind == "group_read":
        return 0x4000 + 16 * operation.group + 4 * operation.word
    return 0x8000 + 64 * operation.group + 4 * operation.port


def search_order(operations, observed, final, budget, revision):
    """Depth-first search for an allowed order that reproduces the observations."""
    streams = defaultdict(list)
    for operation in operations:
        streams[operation.stream].append(operation)
    lists = [streams[key] for key in sorted(streams)]
    suffix_end = []
    reads_before = []
    for items in lists:
        ends = [NEVER] * (len(items) + 1)
        for position in range(len(items) - 1, -1, -1):
            ends[position] = min(items[position].end, ends[position + 1])
        suffix_end.append(ends)
        counts = [0]
        for item in items:
            counts.append(counts[-1] + item.is_read)
        reads_before.append(counts)

    # The next result is decided before it leaves, so nothing that arrives after
    # it can go ahead of it. Without this bound a window write could move ahead
    # of the NACKs before it whenever a core reset ends the epoch. It holds for
    # the base revision too, but is applied to the final revision only, so that
    # the base's comparison stays as it was. A write that a reset may have
    # discarded is tried applied, then skipped.
    def choices(node):
        positions, matched = node[0], node[4]
        limit = min(suffix_end[i][position] for i, position in enumerate(positions))
        if revision == mau.FINAL and matched < len(observed):
            limit = min(limit, observed[matched].cycle)
        heads = []
        for i, position in enumerate(positions):
            if position < len(lists[i]) and lists[i][position].start <= limit:
                heads.append((lists[i][position].sort_key(), i))
        moves = []
        for _, i in sorted(heads):
            moves.append((i, False))
            if lists[i][positions[i]].optional:
                moves.append((i, True))
        return iter(moves)

    def progress(node):
        return node[4] + sum(reads_before[i][position] for i, position in enumerate(node[0]))

    def advance(node, i, skip):
        positions, state, route, window, matched = node
        operation = lists[i][positions[i]]
        state, route, window, output = step(state, route, window, operation, revision, skip)
        if output.egress is not None:
            if matched < len(observed):
                if observed[matched].data != output.egress:
                    return None, None
                matched += 1
            elif final:
                return None, None
        if operation.is_read and not read_agrees(operation, output.read):
            return None, None
        positions = positions[:i] + (positions[i] + 1,) + positions[i + 1:]
        return (positions, state, route, window, matched), (operation, output)

    def blocker(node):
        positions, _, _, _, matched = node
        candidates = []
        if matched < len(observed):
            line = observed[matched]
            candidates.append((line.cycle, f"result {matched + 1} (cycle {line.cycle}, log line {line.number})"))
        for i, position in enumerate(positions):
            for item in lists[i][position:]:
                if item.is_read:
                    candidates.append((item.done, f"the read completed at cycle {item.done} "
                                                  f"(log line {item.done_line})"))
                    break
        if not candidates:
            return "an allowed order explains every observation, but not the end of the run"
        explained = f"results 1 to {matched}" if matched else "no result"
        return f"the closest allowed order explains {explained}; {min(candidates)[1]} fits none"

    start = (tuple(0 for _ in lists), mau.GroupState(), mau.RouteEntry(), 0, 0)
    totals = tuple(len(items) for items in lists)
    failed = set()
    stack = [(start, choices(start), None)]
    expansions = 0
    best = start
    while stack:
        node, pending, _ = stack[-1]
        if node[0] == totals:
            if node[4] == len(observed):
                return [entry[2] for entry in stack[1:]], ""
            failed.add(node)
            stack.pop()
            continue
        for i, skip in pending:
            child, taken = advance(node, i, skip)
            if child is None or child in failed:
                continue
            expansions += 1
            if expansions > budget:
                return "budget", blocker(best)
            if progress(child) > progress(best):
                best = child
            stack.append((child, choices(child), taken))
            break
        else:
            failed.add(node)
            stack.pop()
    return None, blocker(best)


def merges(sequences, observed, complete, budget):
    """Whether the observed results are a merge of the expected per-group sequences."""
    failed = set()
    stack = [(tuple(0 for _ in sequences), 0)]
    while stack:
        positions, index = stack.pop()
        if index == len(observed):
            if not complete or all(p == len(s) for p, s in zip(positions, sequences)):
                return True
            continue
        if positions in failed:
            continue
        failed.add(positions)
        if len(failed) > budget:
            return None
        for i, sequence in enumerate(sequences):
            if positions[i] < len(sequence) and sequence[positions[i]] == observed[index].data:
                stack.append((positions[:i] + (positions[i] + 1,) + positions[i + 1:], index + 1))
    return False


# ============================================================================
# Resets and core_ready
# ============================================================================

@dataclass
class Reset:
    cycle: int
    kind:  str

    @property
    def fallen(self):
        """Cycle by which core_ready has fallen."""
        return self.cycle + READY_FALL_CYCLES if self.kind == "RSTC" else self.cycle


class ReadyTimeline:
    """What the STATUS reads of a run tell about core_ready at a given cycle."""

    def __init__(self, resets, status_reads):
        self.resets = sorted(resets, key=lambda reset: reset.cycle)
        self.status = sorted(status_reads, key=lambda pair: pair[0].cycle)

    def latest_reset(self, cycle):
        found = None
        for reset in self.resets:
            if reset.cycle <= cycle:
                found = reset
        return found

    def reset_within(self, first, last, kind=None):
        return any(first <= reset.cycle <= last and kind in (None, reset.kind) for reset in self.resets)

    def known(self, cycle):
        """True or False with the STATUS read that shows it, or None when no read decides."""
        reset = self.latest_reset(cycle)
        if reset is not None and cycle <= reset.fallen:
            return None, None

        # ready stays high until the next reset
        floor = reset.fallen if reset is not None else -1
        for issue, done in self.status:
            if done.data & 1 and floor < issue.cycle and done.cycle <= cycle:
                return True, done

        # ready rises only once after a reset
        for issue, done in self.status:
            if not done.data & 1 and issue.cycle >= cycle and not self.reset_within(cycle, done.cycle):
                return False, done
        return None, None

    def falls_without_reset(self):
        findings = []
        for (_, before), (issue, after) in zip(self.status, self.status[1:]):
            if before.data & 1 and not after.data & 1:
                if not any(reset.cycle <= after.cycle and reset.fallen >= before.cycle for reset in self.resets):
                    findings.append(Finding(after.cycle, (
                        f"STATUS read completed at cycle {after.cycle} (log line {after.number}) shows core_ready "
                        f"low after it read high at cycle {before.cycle} (log line {before.number}), with no "
                        f"reset between")))
        return findings


# ============================================================================
# Log check
# ============================================================================

@dataclass
class Tally:
    flits:            int = 0
    writes:           int = 0
    writes_flushed:   int = 0
    writes_optional:  int = 0
    writes_skipped:   int = 0
    reads:            int = 0
    reads_compared:   int = 0
    reads_error:      int = 0
    reads_undecided:  int = 0
    reads_status:     int = 0
    reads_abandoned:  int = 0
    results:          int = 0
    groups:           set = field(default_factory=set)
    core_resets:      int = 0
    ahb_resets:       int = 0
    reordered:        int = 0
    windowed:         int = 0
    lost:             int = 0
    window_writes:    int = 0
    window_reads:     int = 0


class LogCheck:
    def __init__(self, lines, flit_window=FLIT_WINDOW, config_window=CONFIG_WINDOW, flit_queue=FLIT_QUEUE,
                 budget=SEARCH_BUDGET, revision=mau.BASE):
        mau.check_revision(revision)
        self.lines = lines
        self.revision = revision
        self.flit_window = flit_window
        self.config_window = config_window
        self.flit_queue = flit_queue
        self.budget = budget
        self.tally = Tally()
        self.findings = []
        self.result_cycles = {}

    # ---- pairing of AHB reads -------------------------------------------------
    def pair_reads(self):
        """Pairs each completed read with the transfer before it; an AHB reset voids a read in flight."""
        pairs = []
        pending = None
        for line in self.lines:
            if line.kind == "RSTA" or (line.source == "STIM" and line.kind == "AHBR"):
                if pending is not None:
                    self.tally.reads_abandoned += 1
                pending = line if line.kind == "AHBR" else None
            elif line.source == "OBS" and line.kind == "AHBR":
                if pending is None or pending.address != line.address or pending.cycle > line.cycle:
                    self.findings.append(Finding(line.cycle, (
                        f"AHB read of {line.address:04x} completed at cycle {line.cycle} "
                        f"(log line {line.number}) without an issued read of that address")))
                    pending = None
                    continue
                pairs.append((pending, line))
                pending = None
        if pending is not None:
            self.tally.reads_abandoned += 1
        return pairs

    # ---- writes: when they are applied, and which a reset can discard --------
    def answered_reads(self, transfers):
        """For each write, the first core read answered after it.

        The dispatch serves one command at a time in bus order, so a write has
        been applied once a later read of core state completes OKAY."""
        answers = {}
        following = None
        for line, done in reversed(transfers):
            if done is None:
                answers[line.number] = following
                continue
            register = mau.decode_address(line.address, self.revision)
            if done.response == "OKAY" and register is not None and register.core:
                following = (line, done)
        return answers

    def mark_writes(self, transfers, resets, answers):
        """The writes flushed at a core reset, and those that a reset may have discarded."""
        flushed = set()
        optional = set()
        for line, done in transfers:
            if done is not None:
                continue
            answer = answers[line.number]
            for reset in resets:

                # A write still waiting for room completes OKAY at the flush and is discarded.
                if reset.kind == "RSTC" and reset.cycle < line.cycle <= reset.cycle + FLUSH_WRITE_CYCLES:
                    flushed.add(line.number)
                elif line.cycle <= reset.cycle and (answer is None or answer[0].cycle > reset.cycle):
                    optional.add(line.number)
        return flushed, optional - flushed

    # ---- responses ----------------------------------------------------------
    def expected_response(self, issue, done, register):
        """The response that the size, the map and core_ready give, and why; None when either is allowed."""
        if issue.size != mau.WORD_SIZE:
            return "ERROR", f"the transfer size is {issue.size}"
        if register is None:
            return "ERROR", "the address is not in the map"
        if not register.core:
            return "OKAY", "STATUS is always readable"
        if self.timeline.reset_within(issue.cycle, done.cycle, "RSTC"):
            return None, "a core reset came while the read was outstanding"
        ready, evidence = self.timeline.known(issue.cycle)
        if ready is None:
            return None, "core_ready is not known"
        value = "high" if ready else "low"
        return ("OKAY" if ready else "ERROR"), (f"core_ready read {value} at cycle {evidence.cycle} "
                                                f"(log line {evidence.number})")

    # ---- epochs ----------------------------------------------------------------
    def run(self):
        stimuli = [line for line in self.lines if line.source == "STIM"]
        resets = [Reset(line.cycle, line.kind) for line in stimuli if line.kind in ("RSTC", "RSTA")]
        core_resets = sorted(reset.cycle for reset in resets if reset.kind == "RSTC")
        self.tally.core_resets = len(core_resets)
        self.tally.ahb_resets = len(resets) - len(core_resets)
        bounds = core_resets + [NEVER]

        def epoch_of(cycle):
            for index, bound in enumerate(bounds):
                if cycle <= bound:
                    return index
            return len(core_resets)

        # AHB transfers in bus order, a completed write ahead of a read issued in its cycle
        reads = self.pair_reads()
        transfers = [(line, None) for line in stimuli if line.kind == "AHBW"] + reads
        transfers.sort(key=lambda item: (item[0].cycle, item[1] is not None, item[0].number))

        status = [(issue, done) for issue, done in reads
                  if issue.address == 0 and issue.size == mau.WORD_SIZE and done.response == "OKAY"]
        self.timeline = ReadyTimeline(resets, status)
        self.findings.extend(self.timeline.falls_without_reset())
        answers = self.answered_reads(transfers)
        flushed, optional = self.mark_writes(transfers, resets, answers)

        epochs = [dict(flits=[], ahb=[], egress=[]) for _ in bounds]
        for line in stimuli:
            if line.kind == "ING":
                epochs[epoch_of(line.cycle)]["flits"].append(line)
        for index, (line, done) in enumerate(transfers):
            if done is None and line.number in flushed:
                self.tally.writes += 1
                self.tally.writes_flushed += 1
                continue
            applied_by = NEVER
            if done is None and answers[line.number] is not None:
                applied_by = answers[line.number][1].cycle
            epochs[epoch_of(line.cycle)]["ahb"].append((index, line, done, applied_by, line.number in optional))
        for line in self.lines:
            if line.source == "OBS" and line.kind == "EGR":
                epochs[epoch_of(line.cycle)]["egress"].append(line)

        for index, epoch in enumerate(epochs):
            self.check_epoch(epoch, final=index == len(epochs) - 1)
        return self.findings

    def check_epoch(self, epoch, final):
        tally = self.tally
        operations = []
        order = 0

        # flits, whose latest issue is set once the results are known
        flits = []
        for line in sorted(epoch["flits"], key=lambda line: (line.cycle, line.lane, line.number)):
            flit = mau.decode_ingress(line.data)
            flits.append(Operation("flit", flit.group, line.lane, line.cycle, NEVER, line.cycle, line.number,
                                   order, data=line.data))
            order += 1
            tally.flits += 1
        operations.extend(flits)

        # AHB transfers, applied in the order of the bus
        counter_reads = []
        window_writes = []
        window_reads = []
        for ahb_index, line, done, applied_by, optional in epoch["ahb"]:
            register = mau.decode_address(line.address, self.revision)
            if done is None:
                tally.writes += 1
                if register is None or not register.writable:
                    self.findings.append(Finding(line.cycle, (
                        f"AHB write of {line.data:08x} to {line.address:04x} completed OKAY at cycle "
                        f"{line.cycle} (log line {line.number}), but the address map answers ERROR")))
                    continue
                ready, evidence = self.timeline.known(line.cycle)
                if ready is False:
                    self.findings.append(Finding(line.cycle, (
                        f"AHB write of {line.data:08x} to {line.address:04x} completed OKAY at cycle "
                        f"{line.cycle} (log line {line.number}) while core_ready was low"),
                        [f"core_ready read low at cycle {evidence.cycle} (log line {evidence.number})"]))
                    continue
                tally.writes_optional += optional
                if register.name == "nack_window":
                    tally.window_writes += 1
                    window_writes.append(Operation("window_write", -1, AHB_STREAM, line.cycle, applied_by,
                                                   line.cycle, line.number, order, data=line.data,
                                                   ahb_index=ahb_index, optional=optional))
                    order += 1
                    continue
                kind = "route_write" if register.name == "route" else "port_write"
                operations.append(Operation(kind, register.group, AHB_STREAM, line.cycle, applied_by,
                                            line.cycle, line.number, order, port=register.index, word=register.index,
                                            data=line.data, ahb_index=ahb_index, optional=optional))
                order += 1
                continue

            # read response against the map, the size and core_ready
            tally.reads += 1
            expected, reason = self.expected_response(line, done, register)
            if expected is not None and done.response != expected:
                self.findings.append(Finding(done.cycle, (
                    f"AHB read of {line.address:04x} (size {line.size}) issued at cycle {line.cycle} completed "
                    f"{done.response} at cycle {done.cycle} (log line {done.number})"),
                    [f"expected {expected}, because {reason}"]))
                continue
            if done.response == "ERROR":
                if expected is None:
                    tally.reads_undecided += 1
                else:
                    tally.reads_error += 1
                continue
            if register.name == "status":
                tally.reads_status += 1
                if done.data >> 1:
                    self.findings.append(Finding(done.cycle, (
                        f"STATUS read completed at cycle {done.cycle} (log line {done.number}) with "
                        f"{done.data:08x}, expected bits 31:1 zero")))
                continue
            tally.reads_compared += 1
            if register.name in ("counter", "route_miss"):
                counter_reads.append((ahb_index, line, done, register))
                continue
            if register.name == "nack_window":
                tally.window_reads += 1
                window_reads.append((ahb_index, line, done))
                continue
            kind = {"route": "route_read", "group": "group_read", "port": "port_read"}[register.name]
            operations.append(Operation(kind, register.group, AHB_STREAM, line.cycle, done.cycle,
                                        line.cycle, line.number, order, port=register.index,
                                        word=register.index, observed=done.data, done=done.cycle,
                                        done_line=done.number, ahb_index=ahb_index))
            order += 1

        # Every partition takes a window write between two of its operations, so
        # each group with a NACK gets its own copy, placed within the group's order.
        nack_groups = sorted({operation.group for operation in flits
                              if mau.decode_ingress(operation.data).kind == mau.NACK})
        for write in self.check_window(window_writes, window_reads):
            operations.extend(replace(write, group=group) for group in nack_groups)

        # per-group nominal replay
        by_group = defaultdict(list)
        for operation in operations:
            by_group[operation.group].append(operation)
        nominal = {}
        outputs = {}
        for group, items in by_group.items():
            nominal[group] = sorted(items, key=Operation.sort_key)
            outputs[group] = replay(nominal[group], self.revision)

        # results to groups by route entry
        owners = defaultdict(set)
        for group, items in nominal.items():
            route = mau.RouteEntry()
            for operation in items:
                if operation.kind == "route_write":
                    route = mau.write_route_word(route, operation.word, operation.data)
                    if route.valid:
                        owners[mau.route_key(route)].add(group)
        observed = defaultdict(list)
        last_cycle = {}
        for line in sorted(epoch["egress"], key=lambda line: (line.cycle, line.lane, line.number)):
            tally.results += 1
            groups = owners.get(mau.egress_key(line.data))
            if not groups:
                self.findings.append(Finding(line.cycle, (
                    f"egress flit on lane {line.lane} at cycle {line.cycle} (log line {line.number}) "
                    f"matches no valid route entry"), [f"observed {egress_text(line.data)}"]))
                continue
            component = min(groups)
            observed[component].append(line)
            if len(groups) == 1:
                if last_cycle.get(component) == line.cycle:
                    self.findings.append(Finding(line.cycle, (
                        f"{group_name(component)} sent two results in cycle {line.cycle} "
                        f"(log line {line.number})")))
                last_cycle[component] = line.cycle

        self.bound_waits(operations, observed, final)

        # groups sharing a route entry are compared together
        parent = {}

        def root(group):
            while parent.get(group, group) != group:
                group = parent[group]
            return group

        for groups in owners.values():
            first = min(groups)
            for group in groups:
                parent[root(group)] = root(first)
        components = defaultdict(list)
        for group in by_group:
            components[root(group)].append(group)

        chosen = {}
        for members in components.values():
            seen = []
            for group in members:
                seen.extend(observed.get(group, []))
            seen.sort(key=lambda line: (line.cycle, line.lane, line.number))
            tally.groups.update(group for group in members if any(o.egress is not None for o in outputs[group]))
            if len(members) == 1:
                self.check_group(members[0], nominal, outputs, seen, final, chosen)
            else:
                self.check_shared(sorted(members), nominal, outputs, seen, final, chosen)

        for pairs in chosen.values():
            tally.writes_skipped += sum(output.skipped for operation, output in pairs
                                        if operation.kind != "window_write")

        self.check_counters(counter_reads, chosen, self.issued_before(operations))

    def check_window(self, writes, reads):
        """NACK_WINDOW reads against the writes ahead of them in bus order, from 0 at the core reset.

        A write that a reset may have discarded leaves either value. The next read
        settles a single such write when the two values differ. Returns the writes
        that can have been applied."""
        events = [(write.ahb_index, write, None) for write in writes]
        events += [(ahb_index, None, (line, done)) for ahb_index, line, done in reads]
        events.sort(key=lambda event: event[0])
        values = {0}
        doubtful = []
        kept = []
        for _, write, read in events:
            if write is not None:
                kept.append(write)
                value = write.data & mau.WINDOW_MASK
                if write.optional:
                    values.add(value)
                    doubtful.append(write)
                else:
                    values = {value}
                    doubtful = []
                continue

            line, done = read
            if done.data not in values:
                expected = " or ".join(f"{value:08x}" for value in sorted(values))
                self.findings.append(Finding(done.cycle, (
                    f"NACK_WINDOW read issued at cycle {line.cycle} completed at cycle {done.cycle} "
                    f"(log line {done.number})"),
                    [f"observed {done.data:08x}, expected {expected} from the writes ahead of it since the "
                     f"core reset"]))
            elif len(doubtful) == 1 and len(values) == 2:
                write = doubtful[0]
                if done.data == write.data & mau.WINDOW_MASK:
                    write.optional = False
                else:
                    kept.remove(write)
                    self.tally.writes_skipped += 1
            values = {done.data}
            doubtful = []
        return kept

    def bound_waits(self, operations, observed, final):
        """Sets the cycle by which each flit and posted write has surely been applied."""
        results = defaultdict(list)
        for component, lines in observed.items():
            results[mau.partition_of(component)].extend(line.cycle for line in lines)

        # Results lost at a core reset can keep a result path full up to the reset.
        stalled_until = {}
        for partition in range(mau.PARTITIONS):
            times = sorted(results[partition])
            if not final:
                stalled_until[partition] = NEVER
            elif len(times) >= RESULT_DEPTH:
                stalled_until[partition] = times[-RESULT_DEPTH]
            else:
                stalled_until[partition] = -1

        # flits, also pushed out of the FIFO by later ones
        by_partition = defaultdict(list)
        for operation in operations:
            if operation.kind == "flit":
                by_partition[mau.partition_of(operation.group)].append(operation)
        for partition, items in by_partition.items():
            for position, operation in enumerate(items):
                later = position + self.flit_queue
                pushed_out = items[later].start if later < len(items) else NEVER
                waited = max(operation.start + self.flit_window, stalled_until[partition])
                operation.end = min(pushed_out, waited)

        # The dispatch waits on any partition whose result path is full.
        for operation in operations:
            if operation.kind.endswith("_write"):
                waited = max(operation.start + self.config_window, max(stalled_until.values()))
                operation.end = min(operation.end, waited)

    def check_group(self, group, nominal, outputs, seen, final, chosen):
        order = nominal[group]
        finding = first_disagreement(group, order, outputs[group], seen, final)
        if finding is None:
            chosen[group] = list(zip(order, outputs[group]))
        else:
            found, closest = search_order(order, seen, final, self.budget, self.revision)
            if found is None or found == "budget":
                finding.detail.append(closest)
            if found == "budget":
                finding.detail.append(f"no other allowed order was found within {self.budget} search steps, "
                                      f"so the result is undecided")
                self.findings.append(finding)
                chosen[group] = list(zip(order, outputs[group]))
                return
            if found is None:
                finding.detail.append("no allowed order of the group's flits and accesses agrees either")
                self.findings.append(finding)
                chosen[group] = list(zip(order, outputs[group]))
                return
            self.tally.reordered += 1
            chosen[group] = found

        sent = 0
        for operation, output in chosen[group]:
            if output.egress is not None:
                if sent < len(seen):
                    self.result_cycles[operation] = seen[sent].cycle
                sent += 1
        self.tally.lost += max(0, sent - len(seen))

    def check_shared(self, members, nominal, outputs, seen, final, chosen):
        sequences = []
        for group in members:
            chosen[group] = list(zip(nominal[group], outputs[group]))
            sequences.append([output.egress for output in outputs[group] if output.egress is not None])
            for operation, output in chosen[group]:
                if operation.is_read and not read_agrees(operation, output.read):
                    self.findings.append(Finding(operation.done, (
                        f"{group_name(group)} read of {operation_address(operation):04x} completed at cycle "
                        f"{operation.done} (log line {operation.done_line})"),
                        [f"observed {operation.observed:08x}, expected {output.read:08x}"]))
                    break

        expected = sum(len(sequence) for sequence in sequences)
        verdict = merges(sequences, seen, final, self.budget)
        if verdict:
            self.tally.lost += max(0, expected - len(seen))
            return
        names = ", ".join(str(group) for group in members)
        cycle = seen[0].cycle if seen else 0
        state = "undecided within the search limit" if verdict is None else "do not match"
        self.findings.append(Finding(cycle, (
            f"results of groups {names}, which share a route entry, {state} the expected results "
            f"in any merge of the groups' orders"),
            [f"{len(seen)} observed, {expected} expected; "
             f"give each group its own route entry for a sharper comparison"]))

    def issued_before(self, operations):
        """The cycle by which each flit has surely been issued, from the results seen.

        Flits of one lane reach a partition in the order accepted, so a result
        of a later one shows that the earlier ones have been issued too."""
        issued = {}
        chains = defaultdict(list)
        for operation in operations:
            if operation.kind == "flit":
                chains[mau.partition_of(operation.group), operation.stream].append(operation)
        for chain in chains.values():
            bound = NEVER
            for operation in sorted(chain, key=lambda item: item.order, reverse=True):
                bound = min(bound, operation.end, self.result_cycles.get(operation, NEVER))
                issued[operation] = bound
        return issued

    def check_counters(self, counter_reads, chosen, issued):
        if not counter_reads:
            return
        contributions = []
        for pairs in chosen.values():
            for operation, output in pairs:
                if output.counts or output.route_miss or operation.optional:
                    contributions.append((operation, output))

        for ahb_index, issue, done, register in counter_reads:
            partition = register.partition
            least = 0
            most = 0
            for operation, output in contributions:
                if mau.partition_of(operation.group) != partition:
                    continue

                # A write that a reset may have discarded can add one result or window error, or nothing.
                if operation.optional:
                    counted = register.name == "route_miss" or register.index in (mau.RESULTS, mau.WINDOW_ERRORS)
                    if operation.kind == "port_write" and counted:
                        most += operation.ahb_index < ahb_index
                    continue

                if register.name == "counter":
                    amount = output.counts.count(register.index)
                else:
                    amount = int(output.route_miss)
                if not amount:
                    continue
                if operation.stream == AHB_STREAM:
                    before = operation.ahb_index < ahb_index
                    possible = before
                else:
                    before = issued[operation] < issue.cycle
                    possible = operation.start <= done.cycle
                if before:
                    least += amount
                if possible:
                    most += amount

            name = (mau.COUNTER_NAMES[register.index] if register.name == "counter" else "route_misses")
            if (done.data - least) & mau.WORD_MASK > most - least:
                self.findings.append(Finding(done.cycle, (
                    f"counter {name} of partition {partition} read at {issue.address:04x} completed at cycle "
                    f"{done.cycle} (log line {done.number})"),
                    [f"observed {done.data}, expected {least}" + (f" to {most}" if most != least else "")
                     + " from the flits and writes that can precede the read"]))
            elif most != least:
                self.tally.windowed += 1

    # ---- report ----------------------------------------------------------------
    def summary(self):
        tally = self.tally
        return (f"{tally.flits} flits, {tally.writes} AHB writes ({tally.writes_flushed} flushed at a core reset, "
                f"{tally.writes_optional} open to a reset's discard, {tally.writes_skipped} of them taken as "
                f"discarded), {tally.reads} AHB reads ({tally.reads_compared} compared, "
                f"{tally.reads_status} STATUS, {tally.reads_error} ERROR as expected, "
                f"{tally.reads_undecided} ERROR while core_ready was not known, "
                f"{tally.reads_abandoned} without completion), "
                f"{tally.results} results of {len(tally.groups)} groups, {tally.core_resets} core resets, "
                f"{tally.ahb_resets} AHB resets; reordered groups {tally.reordered}, counter reads inside an "
                f"order window {tally.windowed}, results lost at reset {tally.lost}"
                + (f"; NACK_WINDOW writes {tally.window_writes}, reads {tally.window_reads}"
                   if self.revision == mau.FINAL else ""))


# ============================================================================
# Command line
# ============================================================================

def check_file(path, arguments):
    try:
        text = Path(path).read_text()
    except OSError as error:
        print(f"FAIL {path}: cannot read the log ({error.strerror})")
        return EXIT_CANNOT_RUN
    try:
        lines = parse_log(text)
    except LogError as error:
        print(f"FAIL {path}: {error}")
        return EXIT_CANNOT_RUN
    if not any(line.source == "STIM" for line in lines):
        print(f"FAIL {path}: no STIM lines, nothing to check")
        return EXIT_CANNOT_RUN
    if not any(line.source == "OBS" for line in lines):
        print(f"FAIL {path}: no OBS lines, nothing to check")
        return EXIT_CANNOT_RUN

    check = LogCheck(lines, arguments.flit_window, arguments.config_window, arguments.flit_queue, arguments.budget,
                     arguments.revision)
    findings = check.run()
    if findings:
        findings.sort(key=lambda finding: finding.cycle)
        first = findings[0]
        more = f" ({len(findings) - 1} more disagreement(s) follow)" if len(findings) > 1 else ""
        print(f"FAIL {path}: {first.text}{more}")
        for line in first.detail:
            print(f"    {line}")
        if arguments.all:
            for finding in findings[1:]:
                print(f"  also: {finding.text}")
                for line in finding.detail:
                    print(f"    {line}")
        return EXIT_DISAGREE
    print(f"PASS {path}: {check.summary()}")
    return EXIT_AGREE


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare CROAKER-MAU bench logs with the reference model.")
    parser.add_argument("logs", nargs="+", help="bench log files")
    parser.add_argument("--flit-window", type=int, default=FLIT_WINDOW,
                        help="cycles after acceptance by which a flit is issued while its result path has room")
    parser.add_argument("--config-window", type=int, default=CONFIG_WINDOW,
                        help="cycles after completion by which a posted write is applied while result paths have room")
    parser.add_argument("--flit-queue", type=int, default=FLIT_QUEUE,
                        help="flits of one partition accepted after a flit by which that flit has been issued")
    parser.add_argument("--budget", type=int, default=SEARCH_BUDGET,
                        help="search steps allowed per group for another allowed order")
    parser.add_argument("--revision", choices=mau.REVISIONS, default=mau.BASE,
                        help="revision of the RTL that wrote the logs: address map, NACK rule and loss bitmap")
    parser.add_argument("--all", action="store_true", help="print every disagreement, not only the first")
    arguments = parser.parse_args(argv)
    return max(check_file(path, arguments) for path in arguments.logs)


if __name__ == "__main__":
    sys.exit(main())
