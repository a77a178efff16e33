#!/usr/bin/env python3
import argparse
import bisect
import itertools
import math
import multiprocessing
import os
import random
import subprocess
import sys
import time
from collections import deque

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import spe_model as model

D = 8
QUEUE_GROUPS = 8
LOAD_CYCLES = {64: 39, 128: 77, 256: 154, 512: 307}
PASSES = {64: 3, 128: 3, 256: 4, 512: 4}
SAMPLE_PERIOD = (6, 24, 96)
FIRST_WRITE = (0, 18, 90)
RESET_PHASES = (0, 176, 688)
SIZES = (64, 128, 256, 512)
OVERLAPS = (0, 1, 2, 3, 4)
BINS = (1, 2, 4)
LOOKAHEAD = 4200
PERIOD_LIMIT = 16
CYCLE_LIMIT = 2000000
PROCESSES_USED = [8]

STAGE_LOAD, STAGE_TRANSFORM, STAGE_UNLOAD, STAGE_RELEASE = range(4)


def transform_cycles(size):
    return PASSES[size] * (size // 4 + D)


def engine_cycles(size, bins):
    return LOAD_CYCLES[size] + D + transform_cycles(size) + size // bins


def write_cycle(resolution, sample):
    factor = 4 ** resolution
    return 6 * (factor * sample + factor - 1)


# FRAMES

class Stream:
    def __init__(self, resolution, size, overlap, bins, phase):
        factor = 4 ** resolution
        first = max(0, -(-(phase - (factor - 1)) // factor))
        hop = size - size * overlap // 8
        last = first + size - 1
        self.resolution = resolution
        self.size = size
        self.bins = bins
        self.period = 6 * factor * hop
        self.first_due = write_cycle(resolution, last) + 1
        # One sample of the slack is kept in hand, so that the loader reads x[0] before it is overwritten.
        self.first_latest = write_cycle(resolution, last + 512 - size)
        self.first_overwrite = write_cycle(resolution, last + 513 - size)

    def due(self, k):
        return self.first_due + k * self.period

    def index_from(self, cycle):
        if cycle <= self.first_due:
            return 0
        return -(-(cycle - self.first_due) // self.period)


class Frame:
    __slots__ = ("resolution", "size", "bins", "due", "latest", "overwrite", "half", "pairs", "passes", "issues",
                 "next_issue", "ready", "groups", "finish")

    def __init__(self, stream, k):
        self.resolution = stream.resolution
        self.size = stream.size
        self.bins = stream.bins
        self.due = stream.due(k)
        self.latest = stream.first_latest + k * stream.period
        self.overwrite = stream.first_overwrite + k * stream.period
        self.half = None
        self.finish = None


# ENGINE

class Engine:
    def __init__(self, streams):
        self.streams = [stream for stream in streams if stream is not None]
        self.full = [stream for stream in self.streams if stream.size == 512]
        self.by_resolution = {stream.resolution: stream for stream in self.streams}
        self.halves = [None, None]
        self.waiting = []
        self.loads = []
        self.turn = 0
        self.block_end = -1
        self.transforms = deque()
        self.unloads = deque()
        self.ends = deque()
        self.last_end = 0
        self.release = None
        self.cycle = 0
        self.next_index = [0] * len(self.streams)
        self.drops = [0, 0, 0]
        self.late = 0
        self.misses = 0
        self.lookahead_used = 0
        self.record = None

    # ADMISSION
    # The estimate is a bound: loads at the R0 steal rate and sharing the loader, transforms held off by every load
    # that starts before they end and by all unload reads of the frame ahead, unloads behind the detector's backlog.
    def other_bound(self, other, frame, now):
        load_end = now + LOAD_CYCLES[frame.size] + 1
        if other in self.loads or other in self.transforms:
            if other in self.loads:
                load_end = now + -(-(other.pairs + frame.size // 2) * 6 // 5) + 1
                ready = load_end + D + 1 + transform_cycles(other.size)
            else:
                first = max(load_end + D + 1, other.next_issue, self.block_end + 1)
                ready = first + other.issues + D + (other.passes - 1) * (other.size // 4 + D)
            detector_end = max(ready, self.last_end) + other.size // other.bins
            return detector_end + 1, detector_end, ready - D, other.size // 4, load_end
        if other in self.unloads:
            detector_end = max(now, other.ready, self.last_end) + other.groups * 4 // other.bins
            return detector_end + 1, detector_end, max(now, other.ready - D), other.groups, load_end
        return now + 1, self.last_end, now, 0, load_end

    def boundaries(self, now, limit):
        found = []
        for stream in self.full:
            k = stream.index_from(now + 1)
            due = stream.due(k)
            while due < limit:
                found.append((due, stream.bins))
                k += 1
                due = stream.due(k)
        found.sort()
        return found

    def admissible(self, frame, half, now):
        other = self.halves[1 - half]
        if other is None:
            free_at, detector_end, butterfly_free, reads = now, self.last_end, now, 0
            load_end = now + LOAD_CYCLES[frame.size] + 1
        else:
            free_at, detector_end, butterfly_free, reads, load_end = self.other_bound(other, frame, now)
        ready = max(load_end + D + 1, butterfly_free) + transform_cycles(frame.size) + reads
        finish = max(ready, detector_end) + frame.size // frame.bins + 1

        for due, bins in self.boundaries(now, now + LOOKAHEAD):
            if due >= finish:
                break
            if free_at > due:
                return False
            if due < ready:
                ready += LOAD_CYCLES[512] + LOAD_CYCLES[frame.size] + D + 2
                finish = max(ready, detector_end) + frame.size // frame.bins + 1
            full_ready = max(due + LOAD_CYCLES[512] + D + 2, ready - D) + transform_cycles(512) + frame.size // 4
            free_at = max(full_ready, finish - 1) + 512 // bins + 1
        self.lookahead_used = max(self.lookahead_used, finish - now)
        return True

    def grant(self, frame, half, now):
        frame.half = half
        frame.pairs = frame.size // 2
        self.halves[half] = frame
        self.loads.append(frame)

    # ONE CYCLE
    def step(self, t):
        if self.release is not None and self.release[1] == t:
            self.halves[self.release[0]] = None
            self.release = None

        for index, stream in enumerate(self.streams):
            k = self.next_index[index]
            if stream.due(k) != t:
                continue
            self.next_index[index] = k + 1
            frame = Frame(stream, k)
            if self.record is not None:
                self.record.append(("due", t, frame.resolution, self.r0_in_transform()))
            if frame.size < 512:
                bisect.insort(self.waiting, frame, key=lambda item: item.latest)
            elif self.halves[0] is None:
                self.grant(frame, 0, t)
            elif self.halves[1] is None:
                self.grant(frame, 1, t)
            else:
                self.drops[frame.resolution] += 1
                # A frame with slack in a half means that its admission bound was broken.
                if any(item.size < 512 for item in self.halves):
                    self.misses += 1

        while self.waiting and self.waiting[0].latest < t:
            self.drops[self.waiting.pop(0).resolution] += 1
        while self.waiting:
            half = 0 if self.halves[0] is None else 1 if self.halves[1] is None else None
            if half is None or not self.admissible(self.waiting[0], half, t):
                break
            self.grant(self.waiting.pop(0), half, t)

        # LOADER
        if self.loads:
            if len(self.loads) == 2:
                order = self.loads if self.turn % 2 == 0 else self.loads[::-1]
                self.turn += 1
            else:
                order = self.loads
                self.turn = 0
            for frame in order:
                resolution = frame.resolution
                if (t - FIRST_WRITE[resolution]) % SAMPLE_PERIOD[resolution] == 0:
                    continue
                pair = frame.size // 2 - frame.pairs
                if t >= frame.overwrite + pair * SAMPLE_PERIOD[resolution]:
                    self.late += 1
                frame.pairs -= 1
                if frame.pairs == 0:
                    self.loads.remove(frame)
                    self.block_end = max(self.block_end, t + D)
                    frame.passes = PASSES[frame.size]
                    frame.issues = frame.size // 4
                    frame.next_issue = t + D + 1
                    self.transforms.append(frame)
                break

        # PORT B: UNLOAD FIRST, THEN BUTTERFLY
        while self.ends and self.ends[0] <= t:
            self.ends.popleft()
        if self.unloads and self.unloads[0].ready <= t and len(self.ends) < QUEUE_GROUPS:
            frame = self.unloads[0]
            self.last_end = max(t + 1, self.last_end) + 4 // frame.bins
            self.ends.append(self.last_end)
            frame.groups -= 1
            if frame.groups == 0:
                self.unloads.popleft()
                self.release = (frame.half, t + 1)
                frame.finish = self.last_end
                if self.record is not None:
                    self.record.append(("done", frame.due, frame.resolution, frame.finish))
            return
        if self.transforms and not self.loads and t > self.block_end:
            frame = self.transforms[0]
            if t >= frame.next_issue:
                frame.issues -= 1
                if frame.issues == 0:
                    frame.passes -= 1
                    frame.next_issue = t + D + 1
                    if frame.passes == 0:
                        self.transforms.popleft()
                        frame.ready = t + D + 1
                        frame.groups = frame.size // 4
                        self.unloads.append(frame)
                    else:
                        frame.issues = frame.size // 4

    def r0_in_transform(self):
        return any(frame is not None and frame.resolution == 0 and (frame in self.loads or frame in self.transforms)
                   for frame in self.halves)

    def idle(self):
        return (not self.loads and not self.transforms and not self.unloads and not self.waiting
                and self.release is None)

    def run(self, end):
        t = self.cycle
        while t < end:
            if self.idle():
                t = min([end] + [stream.due(k) for stream, k in zip(self.streams, self.next_index)])
                if t >= end:
                    break
            self.step(t)
            t += 1
        self.cycle = end

    # SNAPSHOTS
    def snapshot(self, origin):
        halves = []
        for frame in self.halves:
            if frame is None:
                halves.append(None)
                continue
            if frame in self.loads:
                halves.append((frame.resolution, STAGE_LOAD, frame.pairs, frame.overwrite - origin))
            elif frame in self.transforms:
                halves.append((frame.resolution, STAGE_TRANSFORM, frame.passes, frame.issues,
                               max(frame.next_issue - origin, 0)))
            elif frame in self.unloads:
                halves.append((frame.resolution, STAGE_UNLOAD, frame.groups, max(frame.ready - origin, 0)))
            else:
                halves.append((frame.resolution, STAGE_RELEASE))
        return (tuple(halves),
                tuple(frame.half for frame in self.loads), self.turn % 2 if len(self.loads) == 2 else 0,
                tuple(frame.half for frame in self.transforms), tuple(frame.half for frame in self.unloads),
                tuple((frame.resolution, frame.latest - origin, frame.overwrite - origin) for frame in self.waiting),
                max(self.block_end - origin, -1),
                tuple(end - origin for end in self.ends if end > origin), max(self.last_end - origin, 0),
                None if self.release is None else (self.release[0], self.release[1] - origin))

    def restore(self, state, origin):
        halves, loads, turn, transforms, unloads, waiting, block_end, ends, last_end, release = state
        self.halves = [None, None]
        for half, item in enumerate(halves):
            if item is None:
                continue
            frame = self.bare_frame(item[0])
            frame.half = half
            if item[1] == STAGE_LOAD:
                frame.pairs, frame.overwrite = item[2], item[3] + origin
            elif item[1] == STAGE_TRANSFORM:
                frame.passes, frame.issues, frame.next_issue = item[2], item[3], item[4] + origin
            elif item[1] == STAGE_UNLOAD:
                frame.groups, frame.ready = item[2], item[3] + origin
            self.halves[half] = frame
        self.loads = [self.halves[half] for half in loads]
        self.turn = turn
        self.transforms = deque(self.halves[half] for half in transforms)
        self.unloads = deque(self.halves[half] for half in unloads)
        self.waiting = []
        for resolution, latest, overwrite in waiting:
            frame = self.bare_frame(resolution)
            frame.latest, frame.overwrite = latest + origin, overwrite + origin
            self.waiting.append(frame)
        self.block_end = block_end + origin
        self.ends = deque(end + origin for end in ends)
        self.last_end = last_end + origin
        self.release = None if release is None else (release[0], release[1] + origin)
        self.cycle = origin
        self.next_index = [stream.index_from(origin) for stream in self.streams]
        self.drops = [0, 0, 0]
        self.late = 0
        self.misses = 0

    def bare_frame(self, resolution):
        stream = self.by_resolution[resolution]
        frame = Frame.__new__(Frame)
        frame.resolution, frame.size, frame.bins = resolution, stream.size, stream.bins
        frame.due = frame.finish = frame.half = None
        return frame

    def arrivals(self, origin, end):
        parts = []
        for stream in self.streams:
            horizon = end + LOOKAHEAD if stream.size == 512 else end
            k = stream.index_from(origin)
            first = stream.due(k)
            count = max(0, -(-(horizon - first) // stream.period))
            if count == 0:
                parts.append((stream.resolution, stream.size, stream.bins))
                continue
            parts.append((stream.resolution, stream.size, stream.bins, first - origin, stream.period if count > 1 else 0,
                          count, stream.first_latest - stream.first_due, stream.first_overwrite - stream.first_due))
        return ((origin // 6) % 16, end - origin, tuple(parts))


# SEGMENT WALK
# The state at every R0 due cycle is reduced to a tuple relative to that cycle. A segment from one R0 due to the
# next depends only on that tuple and on the frames due in the segment and in the admission lookahead, so its
# outcome is cached and shared by every configuration and phase that produces the same key.

SEGMENTS = {}
STATE_NUMBERS = {}
STATE_LIST = []


def number_of(state):
    number = STATE_NUMBERS.get(state)
    if number is None:
        number = len(STATE_LIST)
        STATE_NUMBERS[state] = number
        STATE_LIST.append(state)
    return number


def config_streams(sizes, overlaps, bins, phases):
    return [Stream(r, sizes[r], overlaps[r], bins[r], phases[r]) for r in range(3)]


def walk(streams, trail=None):
    engine = Engine(streams)
    r0 = engine.by_resolution[0]
    period = 1
    for stream in engine.streams:
        period = math.lcm(period, stream.period)
    per_period = period // r0.period

    drops = [0, 0, 0]
    late = 0
    misses = 0
    state = number_of(engine.snapshot(0))
    origin, end = 0, r0.first_due
    seen = set()
    segment = 0
    while True:
        # Segment 1 starts at the first R0 due cycle. A state met again at the same place in the pattern
        # closes the walk, since from there on the schedule repeats (possibly over several periods).
        if segment >= 1 and (segment - 1) % per_period == 0:
            if state in seen:
                converged = True
                break
            if segment > PERIOD_LIMIT * per_period and segment * r0.period > CYCLE_LIMIT:
                converged = False
                break
            seen.add(state)
        key = (state, engine.arrivals(origin, end))
        result = SEGMENTS.get(key)
        if result is None:
            engine.restore(STATE_LIST[state], origin)
            engine.run(end)
            if engine.lookahead_used > LOOKAHEAD:
                raise RuntimeError("admission looked %d cycles ahead" % engine.lookahead_used)
            result = (number_of(engine.snapshot(end)), tuple(engine.drops), engine.late, engine.misses)
            SEGMENTS[key] = result
        state, segment_drops, segment_late, segment_misses = result
        if trail is not None:
            trail.append(state)
        for r in range(3):
            drops[r] += segment_drops[r]
        late += segment_late
        misses += segment_misses
        origin, end = end, end + r0.period
        segment += 1
    return {"drops": tuple(drops), "late": late, "misses": misses, "converged": converged, "cycles": end - r0.period,
            "period": period}


def direct(streams, cycles, record=False):
    engine = Engine(streams)
    engine.record = [] if record else None
    engine.run(cycles)
    return engine


# SWEEPS

def sweep_group(arguments):
    size0, overlap0, bins0 = arguments
    results = []
    for size1, size2 in itertools.product(SIZES, repeat=2):
        for overlap1, overlap2 in itertools.product(OVERLAPS, repeat=2):
            for bins1, bins2 in itertools.product(BINS, repeat=2):
                sizes = (size0, size1, size2)
                overlaps = (overlap0, overlap1, overlap2)
                bins = (bins0, bins1, bins2)
                outcome = walk(config_streams(sizes, overlaps, bins, RESET_PHASES))
                results.append((sizes, overlaps, bins, outcome))
    return results


def phase_group(bins):
    results = []
    for phase1 in range(0, 256, 4):
        for phase2 in range(0, 1024, 16):
            outcome = walk(config_streams((512,) * 3, (4,) * 3, bins, (0, phase1, phase2)))
            results.append(((0, phase1, phase2), bins, outcome))
    return results


def run_pool(function, tasks, processes):
    with multiprocessing.Pool(processes) as pool:
        results = []
        for part in pool.imap_unordered(function, tasks):
            results.extend(part)
    return results


# BANK FUNCTION

def bank_as_written(position, size):
    value = position & 255
    digits = 0
    while value:
        digits += value & 3
        value >>= 2
    top = (position >> (size.bit_length() - 2)) & 1 if size.bit_length() % 2 == 0 else 0
    return (digits + 2 * top) & 3


def bank_sets(size):
    odd = size.bit_length() % 2 == 0
    span = size // 2 if odd else size
    bases = (0, size // 2) if odd else (0,)
    passes = PASSES[size]
    butterflies = []
    for number in range(passes):
        length = span >> (2 * number)
        quarter = length // 4
        for base in bases:
            for group in range(0, span, length):
                for j in range(quarter):
                    first = base + group + j
                    butterflies.append(tuple(first + m * quarter for m in range(4)))
    pairs = [(n, n + size // 2) for n in range(size // 2)]
    groups = [tuple(model.bin_position(4 * q + k, size) for k in range(4)) for q in range(size // 4)]
    return {"butterfly": butterflies, "loader pair": pairs, "detector group": groups}


def check_banks(function):
    findings = []
    for size in SIZES:
        places = {(function(position, size), position >> 2) for position in range(size)}
        if len(places) != size:
            findings.append("%d points: the map is not one to one" % size)
        for name, sets in bank_sets(size).items():
            clashes = [positions for positions in sets
                       if len({function(position, size) for position in positions}) != len(positions)]
            if clashes:
                findings.append("%d points: %d of %d %ss share a bank, first %s" % (
                    size, len(clashes), len(sets), name, list(clashes[0])))
    counts = {size: {name: len(sets) for name, sets in bank_sets(size).items()} for size in SIZES}
    return findings, counts


# PHASE RULE

def check_phase_rule(phases=RESET_PHASES):
    findings = []
    for bins in itertools.product(BINS, repeat=3):
        streams = config_streams((512,) * 3, (4,) * 3, bins, phases)
        engine = direct(streams, streams[2].first_due + 3 * streams[2].period, record=True)
        crowded = [item for item in engine.record if item[0] == "due" and item[2] != 0 and item[3]]
        if crowded or engine.drops[0]:
            findings.append("bins %s: %d frames due during an R0 transform, %d R0 frames dropped" % (
                bins, len(crowded), engine.drops[0]))
    return findings


def frame_times():
    times = {}
    for bins in BINS:
        streams = [Stream(0, 512, 4, bins, 0), None, None]
        engine = direct(streams, streams[0].first_due + 2000, record=True)
        due, _, finish = next(item[1:] for item in engine.record if item[0] == "done")
        times[bins] = finish - due
    return times


# VALIDATION OF THE WALK

def validate(count, seed):
    # Half of the draws are heavy (large frames, high overlap, one bin per point) so that drops are exercised.
    generator = random.Random(seed)
    mismatches = 0
    for number in range(count):
        heavy = number % 2 == 1
        sizes = tuple(generator.choice(SIZES[2:] if heavy else SIZES) for _ in range(3))
        overlaps = tuple(generator.choice(OVERLAPS[2:] if heavy else OVERLAPS) for _ in range(3))
        bins = tuple(generator.choice(BINS[:2] if heavy else BINS) for _ in range(3))
        phases = (0, generator.randrange(1024), generator.randrange(4096))
        trail = []
        outcome = walk(config_streams(sizes, overlaps, bins, phases), trail)

        streams = config_streams(sizes, overlaps, bins, phases)
        engine = Engine(streams)
        states = []
        end = streams[0].first_due
        for _ in trail:
            engine.run(end)
            states.append(number_of(engine.snapshot(end)))
            end += streams[0].period
        same = tuple(engine.drops) == outcome["drops"] and engine.late == outcome["late"] and states == trail
        mismatches += not same
        print("%s %s %s %s walk %s direct %s, %d segments %s" % (
            sizes, overlaps, bins, phases, outcome["drops"], tuple(engine.drops), len(trail),
            "ok" if same else "MISMATCH"))
    return mismatches


# RESULTS

def drop_label(drops):
    names = [("R%d" % r) for r in range(3) if drops[r]]
    return "+".join(names) if names else "none"


def digits(values):
    return "".join(str(value) for value in values)


def git_commit():
    try:
        status = subprocess.run(["git", "status", "--porcelain"], cwd=HERE, capture_output=True, text=True, check=True)
        if status.stdout.strip():
            return "uncommitted"
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=HERE, capture_output=True, text=True, check=True)
        return head.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "uncommitted"


def table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def ranges(values, step):
    spans = []
    for value in values:
        if spans and value == spans[-1][1] + step:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ", ".join("%d" % low if low == high else "%d-%d" % (low, high) for low, high in spans)


def phase_regions(items):
    dropping = {}
    for phases, _, outcome in items:
        if any(outcome["drops"]):
            dropping.setdefault(phases[1], []).append(phases[2])
    rows = []
    for phase1 in range(0, 256, 4):
        text = ranges(sorted(dropping.get(phase1, [])), 16) or "none"
        if rows and rows[-1][1] == text:
            rows[-1][0][1] = phase1
        else:
            rows.append([[phase1, phase1], text])
    return [("%d-%d" % tuple(span) if span[0] != span[1] else "%d" % span[0], text) for span, text in rows]


def write_results(path, command, sweep, phases, banks, literal_banks, phase_rule, times, cases, elapsed):
    configurations = len(sweep)
    dropping = [item for item in sweep if any(item[3]["drops"])]
    unconverged = [item for item in sweep if not item[3]["converged"]]
    outcomes = [item[3] for item in sweep] + [item[2] for item in phases]
    late = sum(outcome["late"] for outcome in outcomes)
    misses = sum(outcome["misses"] for outcome in outcomes)
    longest = max(item[3]["period"] for item in sweep)
    throughput = [item for item in sweep if item[0] == (512,) * 3 and item[1] == (4,) * 3]

    lines = ["Schedule model results", "======================", ""]
    lines += ["Generated by ``%s`` on commit %s. Do not edit by hand." % (command, git_commit()), ""]
    lines += [
        "The schedule model runs the admission and grant rules of the specification cycle by cycle at the",
        "highest input rate, one R0 sample every six cycles. A configuration is real-time when no frame is dropped",
        "from the start of the engine until the schedule repeats.", ""]

    lines += ["Summary", "-------", ""]
    lines += [
        "* The throughput configuration (all resolutions 512 points at 50% overlap) is real-time at the reset",
        "  phases for all 27 combinations of bins per point (%d of %d)." % (
            sum(1 for item in throughput if not any(item[3]["drops"])), len(throughput)),
        "* Over the whole sweep at the reset phases, %d of %d configurations are real-time." % (
            configurations - len(dropping), configurations),
        "* Away from the reset phases the throughput configuration drops frames at %d of %d grid points." % (
            sum(1 for item in phases if any(item[2]["drops"])), len(phases)),
        "* The bank function as written in the specification puts two bins of every detector group into one",
        "  bank at 128 points. The digit sum has to be taken over i mod N/2 for odd log2(N)." if literal_banks else
        "* The bank function as written in the specification passes.",
        ""]

    lines += ["Model", "-----", ""]
    lines += [
        "* Sample writes steal port A of their own overlap buffer: R0 every 6 cycles, R1 every 24 and R2 every 96.",
        "* A frame is due in the cycle after its last sample is written. A 512-point frame takes a free half in",
        "  that cycle or is dropped. A frame with slack may be granted up to the write of sample b(k) + 512 - N,",
        "  one sample before its first sample is overwritten, and is dropped after that.",
        "* Two loads alternate cycle by cycle, and a load whose buffer is being written passes its turn to the",
        "  other. No butterfly issues from the first load cycle through the last loader write (last read + D).",
        "* The butterfly serves one frame at a time, in the order in which the loads finished. A pass starts",
        "  D = 8 cycles after the last issue of the one before, and the frame can be unloaded D cycles after",
        "  its last issue.",
        "* The unload reads one group of four bins in every cycle in which the detector queue (8 groups) has",
        "  room, ahead of the butterfly. The detector sends one point per cycle, so a group takes 4/K cycles.",
        "  The half is free in the cycle after its last group is read.",
        "* Frames with slack are granted earliest deadline first (only the earliest is tried) when a half is",
        "  free and the lookahead passes.",
        "* Lookahead: the time at which the candidate frees its half is bounded from the state of the engine,",
        "  with loads at the R0 steal rate and sharing the loader, transforms held off by every load that starts",
        "  before they end and by all unload reads of the frame ahead, and unloads behind the detector backlog.",
        "  Every 512-point due cycle before that bound must find the other half free by its own bound, and the",
        "  512-point frame that takes it is bounded the same way for the due cycles after it.", ""]
    lines += [
        "The model leaves out the decimator latency (R1 and R2 samples are written in the cycle of the R0 sample",
        "that produces them), the pipeline from the bank reads to the detector, trace backpressure (trace_ready",
        "stays high), and changes of ENABLE or of the registers while the engine runs.", ""]
    lines += ["Uncontended frame time of an R0 512-point frame, from due to its last trace point:", ""]
    lines += table(["Bins per point", "Cycles"], [[bins, times[bins]] for bins in (4, 2, 1)])

    lines += ["Length of the runs", "------------------", ""]
    lines += [
        "The frames of each resolution fall due with their own period (6, 24 or 96 cycles per sample times the",
        "hop), so the pattern of due cycles repeats after the least common multiple of the three periods, at",
        "most %d cycles. The model records its state at every R0 due cycle that starts a period. A state met" %
        longest,
        "again there proves that the schedule repeats from that point on, possibly over several periods, and",
        "ends the run. Runs are limited to %d periods and at least %d cycles." % (PERIOD_LIMIT, CYCLE_LIMIT),
        "Segments between R0 due cycles are cached on their state and on the frames that they see, so a run",
        "costs only the segments that differ.", ""]
    lines += ["* Configurations run: %d (sizes 4^3, overlaps 5^3, bins per point 3^3, reset phases)." % configurations,
              "* Runs whose state did not repeat within the limit: %d." % len(unconverged),
              "* Loads that read a sample after it was overwritten: %d." % late,
              "* 512-point frames dropped while a frame with slack held a half (a broken bound): %d." % misses,
              "* Run time: %.0f s on %d processes." % (elapsed, PROCESSES_USED[0]), ""]

    lines += ["Bank function", "-------------", ""]
    lines += ["Every butterfly of every pass, every loader pair and every detector group of four bins was checked",
              "for every size, with the bank function of the reference model (digit sum of i mod N/2 for odd",
              "log2(N), of i otherwise).", ""]
    counts = banks[1]
    rows = []
    for size in SIZES:
        clash = [finding for finding in banks[0] if finding.startswith("%d " % size)]
        rows.append([size, counts[size]["butterfly"], counts[size]["loader pair"], counts[size]["detector group"],
                     "clash" if clash else "distinct"])
    lines += table(["N", "Butterflies", "Loader pairs", "Detector groups", "Banks"], rows)
    if literal_banks:
        lines += ["The function as written in the specification (digit sum of i mod 256) fails:", ""]
        lines += ["* %s" % finding for finding in literal_banks] + [""]
        lines += ["At 128 points, i mod 256 keeps bit 6, so b is counted twice, and bins 4q and 4q + 3 meet.", ""]

    lines += ["Phase rule", "----------", ""]
    if phase_rule:
        lines += ["The phase rule does not hold for the throughput configuration:", ""]
        lines += ["* %s" % finding for finding in phase_rule] + [""]
    else:
        lines += ["In the throughput configuration at the reset phases, for all 27 combinations of bins per point,",
                  "no R1 or R2 frame falls due while an R0 frame loads or transforms, and no R0 frame finds both",
                  "halves taken.", ""]

    lines += ["Sweep at the reset phases", "-------------------------", ""]
    lines += ["Size combinations that are not listed are real-time for every overlap and bins combination. Each",
              "size combination has 3,375 configurations (125 overlaps times 27 bins).", ""]
    rows = []
    for sizes in itertools.product(SIZES, repeat=3):
        items = [item for item in dropping if item[0] == sizes]
        if not items:
            continue
        labels = {}
        for item in items:
            label = drop_label(item[3]["drops"])
            labels[label] = labels.get(label, 0) + 1
        detail = ", ".join("%s %d" % (label, labels[label]) for label in sorted(labels))
        rows.append(["%d/%d/%d" % sizes, len(items), detail])
    lines += table(["N R0/R1/R2", "Dropping", "Resolutions that drop (configurations)"], rows)

    lines += ["The dropping configurations in full. Overlaps are in eighths (R0, R1, R2), and bins per point are",
              "given as K0 K1 K2 for each dropping combination.", ""]
    rows = []
    for sizes in itertools.product(SIZES, repeat=3):
        for overlaps in itertools.product(OVERLAPS, repeat=3):
            items = sorted((item for item in dropping if item[0] == sizes and item[1] == overlaps),
                           key=lambda item: item[2])
            if not items:
                continue
            if len(items) == 27:
                detail = "all"
            elif len(items) > 13:
                kept = sorted(set(itertools.product(BINS, repeat=3)) - {item[2] for item in items})
                detail = "all but " + " ".join(digits(bins) for bins in kept)
            else:
                detail = " ".join(digits(item[2]) for item in items)
            labels = sorted({drop_label(item[3]["drops"]) for item in items})
            rows.append(["%d/%d/%d" % sizes, digits(overlaps), ", ".join(labels), detail])
    lines += table(["N R0/R1/R2", "Overlap", "Drops", "Bins K0 K1 K2"], rows)

    lines += ["Phase grid", "----------", ""]
    lines += [
        "The throughput configuration was run for every bins combination with R0 at phase 0, the R1 phase",
        "from 0 to 252 in steps of 4 and the R2 phase from 0 to 1008 in steps of 16 (R0 samples). A step of 4 is",
        "one R1 sample and a step of 16 one R2 sample, so every R1 boundary position within an R0 hop and every",
        "R2 boundary position within an R1 hop is visited. The R1 and R2 hops are 4 and 16 R0 hops, so this",
        "covers every placement of the three resolutions against each other. The table gives the R2 phases that",
        "drop frames for each range of R1 phases.", ""]
    rows = []
    for bins in itertools.product(BINS, repeat=3):
        items = [item for item in phases if item[1] == bins]
        bad = sum(1 for item in items if any(item[2]["drops"]))
        for number, (phase1, text) in enumerate(phase_regions(items)):
            rows.append([digits(bins) if number == 0 else "", "%d" % bad if number == 0 else "", phase1, text])
    lines += table(["Bins K0 K1 K2", "Dropping", "R1 phase", "R2 phases that drop"], rows)

    lines += ["Test cases", "----------", ""]
    lines += ["The configurations of the test cases at the highest input rate and their own phases. The model",
              "takes the settings at the start, so the change in config_change is not modelled.", ""]
    lines += table(["Case", "Drops R0, R1, R2", "Real-time"],
                   [[name, "%d, %d, %d" % outcome["drops"], "no" if any(outcome["drops"]) else "yes"]
                    for name, outcome in cases])

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def case_outcomes():
    sys.path.insert(0, os.path.join(HERE, "..", "tests", "cases"))
    outcomes = []
    for folder in sorted(os.listdir(os.path.join(HERE, "..", "tests", "cases"))):
        path = os.path.join(HERE, "..", "tests", "cases", folder, "config.hex")
        if not os.path.exists(path):
            continue
        words = model.read_hex(path)
        streams = []
        for r in range(3):
            setting = model.decode_config(words[r])
            streams.append(Stream(r, setting["size"], setting["overlap"], setting["bins"], words[3 + r] & 0xFFF)
                           if setting["enable"] else None)
        if streams[0] is None:
            continue
        outcomes.append((folder, walk(streams)))
    return outcomes


def main():
    parser = argparse.ArgumentParser(description="Cycle-level model of the frame schedule.")
    parser.add_argument("--processes", type=int, default=8, help="worker processes (at most 8)")
    parser.add_argument("--results", default=os.path.join(HERE, "..", "doc", "schedule_results.rst"),
                        help="reStructuredText file to write")
    parser.add_argument("--config", nargs=9, type=int, metavar="N",
                        help="run one configuration: sizes, overlaps and bins of R0, R1, R2")
    parser.add_argument("--phases", nargs=3, type=int, default=RESET_PHASES, help="phases for --config")
    parser.add_argument("--validate", type=int, metavar="COUNT",
                        help="compare the cached walk with a plain run on COUNT random configurations")
    arguments = parser.parse_args()
    processes = max(1, min(8, arguments.processes))
    PROCESSES_USED[0] = processes

    if arguments.validate:
        mismatches = validate(arguments.validate, 1)
        print("%d mismatches" % mismatches)
        return 1 if mismatches else 0

    if arguments.config:
        values = arguments.config
        outcome = walk(config_streams(values[0:3], values[3:6], values[6:9], arguments.phases))
        print(outcome)
        return 0

    start = time.time()
    literal = check_banks(bank_as_written)[0]
    banks = check_banks(model.bank)
    phase_rule = check_phase_rule()
    times = frame_times()
    cases = case_outcomes()
    groups = list(itertools.product(SIZES[::-1], OVERLAPS[::-1], BINS))
    sweep = run_pool(sweep_group, groups, processes)
    phases = run_pool(phase_group, list(itertools.product(BINS, repeat=3)), processes)
    elapsed = time.time() - start

    command = "python3 model/schedule_model.py"
    write_results(arguments.results, command, sweep, phases, banks, literal, phase_rule, times, cases, elapsed)

    dropping = sum(1 for item in sweep if any(item[3]["drops"]))
    print("bank function: %s" % ("; ".join(banks[0]) or "all sets in distinct banks"))
    print("bank function as written: %s" % ("; ".join(literal) or "all sets in distinct banks"))
    print("phase rule: %s" % ("; ".join(phase_rule) or "holds"))
    print("sweep: %d configurations, %d drop frames" % (len(sweep), dropping))
    print("phase grid: %d runs, %d drop frames" % (len(phases), sum(1 for item in phases if any(item[2]["drops"]))))
    print("written %s in %.0f s" % (os.path.relpath(arguments.results), elapsed))
    failed = banks[0] or phase_rule or any(not item[3]["converged"] for item in sweep) or any(
        item[3]["late"] or item[3]["misses"] for item in sweep)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
