#!/usr/bin/env python3
# Budgie-TDCR reference model

import argparse
import os
import random
import re
import sys
from collections import deque


def package_value(name):
    # read a size from the RTL package, so that LANES is set in one place
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tdcr_pkg.sv")
    with open(package) as text:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text.read())
    if not match:
        raise SystemExit(f"model: {name} not found in the RTL package")
    return int(match.group(1))


# sizes and formats
PIXELS = 128
GROUP_PIXELS = 16
LANES = package_value("LANES")
PHASE_BITS = 3
COUNT_MAX = 1023
QUEUE_DEPTH = 4
DROP_MAX = 65535
COARSE_MAX = 0xFFFF
CAPTURE_STAGE = 5
REBIND_CYCLES = 36
TB_DEPTH = 6
MIN_MARKER_SPACING = 256
TILES = 8
SLOTS = 4
PENDING_STATUSES = 2

CFG_SYNC = 0xA5
CFG_MAX_LENGTH = 16
ADDR_MASK0 = 0x00
ADDR_BIND_THRESHOLD = 0x04
ADDR_WINDOW = 0x05
ADDR_COMMIT = 0xFF
ADDR_FLUSH_TIMEOUT = 0x00
BIND_THRESHOLD_DEFAULT = 1
WINDOW_DEFAULT = 0xFFFF
FLUSH_TIMEOUT_DEFAULT = 16

UNBOUND = None
UNBOUND_CODE = 128
WORD = 0xFFFFFFFF


# Event word

def hit_word(parity, pixel, coarse, phase):
    return (parity & 1) << 26 | (pixel & 0x7F) << 19 | (coarse & 0xFFFF) << 3 | (phase & 7)


def status_word(parity, pixel, unbound, spans_blank, overrun, drops):
    return (1 << 27 | (parity & 1) << 26 | (pixel & 0x7F) << 19 | int(unbound) << 18
            | int(spans_blank) << 17 | int(overrun) << 16 | min(drops, DROP_MAX))


def decode_event(word):
    event = {"kind": "status" if word >> 27 & 1 else "hit",
             "parity": word >> 26 & 1,
             "pixel": word >> 19 & 0x7F}
    if event["kind"] == "hit":
        event["coarse"] = word >> 3 & 0xFFFF
        event["phase"] = word & 7
    else:
        event["unbound"] = word >> 18 & 1
        event["spans_blank"] = word >> 17 & 1
        event["overrun"] = word >> 16 & 1
        event["drops"] = word & 0xFFFF
    return event


# Output slot and marker word

def slot_word(tile, event):
    return 1 << 31 | (tile & 7) << 28 | (event & 0x0FFFFFFF)


def event_link_word(slots):
    if not 1 <= len(slots) <= SLOTS:
        raise ValueError("an event word holds one to four slots")
    word = 0
    for index, slot in enumerate(slots):
        word |= (slot & WORD) << (32 * index)
    return word


def marker_link_word(frame, discarded_packets, ignored_marker, blanked):
    return (1 << 30 | (frame & 0xFFFF) | (discarded_packets & 0xFFFF) << 32
            | int(ignored_marker) << 64 | int(blanked) << 65)


# Ranking

def rank(counts, mask, threshold, lanes=LANES):
    """Return the pixel bound to each lane, or UNBOUND."""
    eligible = [p for p in range(len(counts))
                if not mask >> p & 1 and counts[p] >= threshold]
    chosen = sorted(eligible, key=lambda p: (-counts[p], p))[:lanes]
    chosen.sort()
    return chosen + [UNBOUND] * (lanes - len(chosen))


def rank_radix(counts, mask, threshold, lanes=LANES, bits=10):
    """Same selection by an MSB-first search for the lanes-th largest count."""
    eligible = [p for p in range(len(counts))
                if not mask >> p & 1 and counts[p] >= threshold]
    if not eligible:
        return [UNBOUND] * lanes
    prefix = 0
    for bit in reversed(range(bits)):
        trial = prefix | 1 << bit
        if sum(1 for p in eligible if counts[p] >= trial) >= lanes:
            prefix = trial
    above = [p for p in eligible if counts[p] > prefix]
    at_value = [p for p in eligible if counts[p] == prefix]
    chosen = sorted(above + at_value[:lanes - len(above)])
    if len(above) + len(at_value) < lanes:
        chosen = sorted(p for p in eligible if counts[p] >= prefix)
    return chosen + [UNBOUND] * (lanes - len(chosen))


# Configuration registers

class TileRegisters:
    def __init__(self, mask=0, threshold=BIND_THRESHOLD_DEFAULT, window=WINDOW_DEFAULT):
        self.mask = mask
        self.threshold = threshold
        self.window = window

    def copy(self):
        return TileRegisters(self.mask, self.threshold, self.window)

    def write(self, address, data):
        if address <= 3:
            field = 0xFFFFFFFF << (32 * address)
            self.mask = (self.mask & ~field) | (data & WORD) << (32 * address)
        elif address == ADDR_BIND_THRESHOLD:
            self.threshold = data & 0x3FF
        elif address == ADDR_WINDOW:
            self.window = data & 0xFFFF

    def __eq__(self, other):
        return (self.mask, self.threshold, self.window) == (other.mask, other.threshold, other.window)


class TileConfig:
    """Staging, shadow and active copies of the tile registers."""

    def __init__(self):
        self.staging = TileRegisters()
        self.shadow = TileRegisters()
        self.active = TileRegisters()

    def edge(self, marker=False, write=None):
        # apply the marker first, so a commit at the same edge waits for the next marker
        if marker:
            self.active = self.shadow.copy()
        if write is not None:
            address, data = write
            if address == ADDR_COMMIT:
                self.shadow = self.staging.copy()
            else:
                self.staging.write(address, data)


# Converter lane

class Status:
    def __init__(self, frame_number, pixel, drops, spans_blank):
        self.frame_number = frame_number
        self.pixel = pixel
        self.drops = drops
        self.spans_blank = spans_blank
        self.overrun = False

    def word(self, lane):
        unbound = self.pixel is UNBOUND
        pixel = lane if unbound else self.pixel
        return status_word(self.frame_number, pixel, unbound, self.spans_blank, self.overrun, self.drops)


class Lane:
    def __init__(self, index):
        self.index = index
        self.armed = False
        self.queue = deque()
        self.drops = 0
        self.spans_blank = False
        self.pending = deque()
        self.merged_frames = []

    def consider(self, shot, pixel, hit, coarse, window):
        """Apply the candidate rule to one sample; True when it is a candidate."""
        if shot:
            self.armed = True
        if self.armed and pixel is not UNBOUND and hit and coarse < window:
            self.armed = False
            return True
        return False

    def capture(self, item, blanked):
        if not blanked and len(self.queue) < QUEUE_DEPTH:
            self.queue.append(item)
        else:
            self.drops = min(self.drops + 1, DROP_MAX)

    def close(self, frame_number, pixel, blanked, frame_sequence):
        if blanked:
            self.spans_blank = True
            return
        if len(self.pending) == PENDING_STATUSES:
            newest = self.pending[-1]
            newest.drops = min(newest.drops + self.drops, DROP_MAX)
            newest.spans_blank = newest.spans_blank or self.spans_blank
            newest.overrun = True
            self.merged_frames.append(frame_sequence)
        else:
            self.pending.append(Status(frame_number, pixel, self.drops, self.spans_blank))
        self.drops = 0
        self.spans_blank = False

    def offer(self):
        """The next event of this lane: a pending status goes ahead of later frames' hits."""
        if self.pending and (not self.queue or self.queue[0][0] > self.pending[0].frame_number):
            return "status", self.pending[0]
        if self.queue:
            return "hit", self.queue[0]
        return None

    def take(self, kind):
        if kind == "status":
            return self.pending.popleft().word(self.index)
        frame_number, pixel, coarse, phase = self.queue.popleft()
        return hit_word(frame_number, pixel, coarse, phase)


# Tile

class Frame:
    def __init__(self, sequence, number, start, binding, registers, blanked):
        self.sequence = sequence
        self.number = number
        self.start = start
        self.binding = binding
        self.window = registers.window
        self.blanked = blanked
        self.candidates = [0] * LANES
        self.end = None
        self.closed_by_marker = False


class Tile:
    """Sample-level model of the tile. Queue and merge timing is one legal choice."""

    def __init__(self):
        self.sequence = -1
        self.frames = []
        self.events = []
        self.ready_high_idle = 0
        self.counting_passes = []
        self.max_count = 0
        self.in_reset = True
        self.reset_acting = False
        self.output = None

    def reset(self, sample):
        self.config = TileConfig()
        self.counts = [0] * PIXELS
        self.counting = True
        self.pass_start = sample
        self.ranking_until = -1
        self.next_frame = None
        self.lanes = [Lane(index) for index in range(LANES)]
        self.pipeline = deque()
        self.output = None
        self.round_robin = 0
        self.frame_number = 0
        self.start_frame(sample, [UNBOUND] * LANES, self.config.active, False)

    def start_frame(self, sample, binding, registers, blanked):
        if self.frames and self.frames[-1].end is None:
            self.frames[-1].end = sample
        self.sequence += 1
        self.frame = Frame(self.sequence, self.frame_number, sample, binding, registers, blanked)
        self.frames.append(self.frame)

    def step(self, sample, inputs):
        """Take the inputs sampled at one edge; return the event transferred there, if any."""
        transferred = None
        if self.output is not None and inputs["ready"]:
            transferred = self.output
            self.events.append((sample, transferred))
            self.output = None

        # reset acts one edge after core_rst_n is sampled low
        acting = self.reset_acting
        if acting:
            self.output = None
        self.reset_acting = not inputs["rst_n"]
        if not inputs["rst_n"]:
            if not self.in_reset:
                if self.frames and self.frames[-1].end is None:
                    self.frames[-1].end = sample
                if not acting:
                    self.merge()
            self.in_reset = True
            return transferred
        if self.in_reset:
            self.in_reset = False
            self.reset(sample)

        # start the new frame at sample b
        if self.next_frame is not None and self.next_frame[0] == sample:
            _, binding, registers, blanked = self.next_frame
            self.frame.closed_by_marker = True
            self.frame_number += 1
            self.start_frame(sample, binding, registers, blanked)
            self.counts = [0] * PIXELS
            self.counting = True
            self.pass_start = sample
            self.next_frame = None
        closing = self.frame.start == sample and self.sequence > 0 and self.frames[-2].closed_by_marker

        # accept a frame-end marker and rank
        marker = inputs["frame"] and sample > self.ranking_until
        write = (inputs["cfg_addr"], inputs["cfg_wdata"]) if inputs["cfg_we"] else None
        self.config.edge(marker, write)
        if marker:
            self.counting = False
            self.counting_passes.append(sample - self.pass_start)
            self.ranking_until = sample + REBIND_CYCLES
            active = self.config.active
            binding = rank(self.counts, active.mask, active.threshold)
            self.next_frame = (sample + REBIND_CYCLES, binding, active.copy(), bool(inputs["blank"]))

        # count unmasked hits
        if self.counting:
            mask = self.config.active.mask
            for pixel in range(PIXELS):
                if inputs["hits"] >> pixel & 1 and not mask >> pixel & 1:
                    self.counts[pixel] = min(self.counts[pixel] + 1, COUNT_MAX)
            self.max_count = max(self.max_count, max(self.counts))

        # find candidates
        captures = []
        for lane in self.lanes:
            pixel = self.frame.binding[lane.index]
            hit = pixel is not UNBOUND and inputs["hits"] >> pixel & 1
            phase = inputs["phases"][pixel] if pixel is not UNBOUND else 0
            if lane.consider(inputs["shot"], pixel, hit, inputs["coarse"], self.frame.window):
                self.frame.candidates[lane.index] += 1
                captures.append((lane.index, (self.frame_number, pixel, inputs["coarse"], phase)))
        previous = self.frames[-2] if closing else None
        self.pipeline.append((closing, previous, self.frame.blanked, captures))

        # capture at P5
        if len(self.pipeline) > CAPTURE_STAGE:
            closing, previous, blanked, captures = self.pipeline.popleft()
            if closing:
                for lane in self.lanes:
                    lane.close(previous.number, previous.binding[lane.index], previous.blanked,
                               previous.sequence)
            for index, item in captures:
                self.lanes[index].capture(item, blanked)

        self.merge()
        return transferred

    def merge(self):
        """Load the output register round-robin from the lanes."""
        if self.output is not None:
            return
        for offset in range(LANES):
            lane = self.lanes[(self.round_robin + offset) % LANES]
            offer = lane.offer()
            if offer is not None:
                self.output = lane.take(offer[0])
                self.round_robin = (lane.index + 1) % LANES
                return


# Stripe time base

class StripeTimebase:
    """Coarse time and marker acceptance at the stripe's pins."""

    def __init__(self):
        self.coarse = COARSE_MAX
        self.last_marker = None
        self.frame = 0
        self.ignored = {}

    def step(self, edge, shot, frame):
        """Return the coarse time of the tiles' sample at edge + TB_DEPTH and whether a marker was accepted."""
        self.coarse = 0 if shot else min(self.coarse + 1, COARSE_MAX)
        accepted = False
        if frame:
            if self.last_marker is None or edge - self.last_marker >= MIN_MARKER_SPACING:
                accepted = True
                self.last_marker = edge
                self.frame += 1
            else:
                self.ignored[self.frame] = True
        return self.coarse, accepted


# Frame markers and blanking

class FrameTracker:
    """Marker words of the stripe: statuses counted per frame, blanking decided at each marker."""

    def __init__(self, tiles=TILES, lanes=LANES):
        self.needed = tiles * lanes
        self.statuses = {}
        self.blanked = {0: False}
        self.ended = set()
        self.next_marker = 0
        self.words = []
        self.discarded_packets = 0
        self.ignored = set()

    def frame_end(self, frame):
        """The marker that ends frame and starts frame + 1 is accepted."""
        self.ended.add(frame)
        self.blanked[frame + 1] = self.next_marker < frame
        self.flush()
        return self.blanked[frame + 1]

    def marker_ignored(self, frame):
        """A tb_frame was ignored while frame was in progress at the stripe."""
        self.ignored.add(frame)

    def status(self, frame):
        self.statuses[frame] = self.statuses.get(frame, 0) + 1
        if self.statuses[frame] > self.needed:
            raise ValueError("more statuses than lanes in frame %d" % frame)
        self.flush()

    def flush(self):
        while self.next_marker in self.ended:
            frame = self.next_marker
            if not self.blanked.get(frame) and self.statuses.get(frame, 0) < self.needed:
                break
            self.words.append(marker_link_word(frame, self.discarded_packets, frame in self.ignored,
                                               self.blanked.get(frame, False)))
            self.next_marker += 1


# Packer

class Packer:
    def __init__(self, timeout=FLUSH_TIMEOUT_DEFAULT):
        self.timeout = timeout
        self.slots = []
        self.first_wait = 0
        self.words = []

    def cycle(self, events=(), marker_word=None):
        for tile, event in events:
            self.slots.append(slot_word(tile, event))
            if len(self.slots) == SLOTS:
                self.write()
        if self.slots:
            self.first_wait += 1
            if self.first_wait >= self.timeout:
                self.write()
        if marker_word is not None:
            if self.slots:
                self.write()
            self.words.append(marker_word)

    def write(self):
        self.words.append(event_link_word(self.slots))
        self.slots = []
        self.first_wait = 0


# Configuration packets

def packet(tiles, address, data):
    header = CFG_SYNC << 24 | (tiles & 0xFF) << 16 | (address & 0xFF) << 8 | len(data)
    return [header] + list(data) + [(header + sum(data)) & WORD]


def valid_header(word):
    length = word & 0xFF
    address = word >> 8 & 0xFF
    return word >> 24 == CFG_SYNC and 1 <= length <= CFG_MAX_LENGTH and address + length <= ADDR_COMMIT


class PacketDecoder:
    """Hunts for headers, buffers a whole packet and checks it before any write."""

    def __init__(self):
        self.buffer = []
        self.discarded = 0
        self.issued = []

    def word(self, word):
        if not self.buffer:
            if valid_header(word):
                self.buffer = [word]
            return
        self.buffer.append(word)
        header = self.buffer[0]
        length = header & 0xFF
        if len(self.buffer) < length + 2:
            return
        data = self.buffer[1:-1]
        if (header + sum(data)) & WORD == self.buffer[-1]:
            tiles = header >> 16 & 0xFF
            address = header >> 8 & 0xFF
            writes = [(address + index, value) for index, value in enumerate(data)]
            self.issued.append((tiles, writes + [(ADDR_COMMIT, 0)]))
        else:
            self.discarded = (self.discarded + 1) & 0xFFFF
        self.buffer = []


# Stimulus shared with the testbench

def mix(value):
    value &= WORD
    value ^= value >> 16
    value = value * 0x7FEB352D & WORD
    value ^= value >> 15
    value = value * 0x846CA68B & WORD
    value ^= value >> 16
    return value


def pixel_hash(seed, pixel, edge):
    return mix(mix(edge ^ seed << 24) ^ pixel)


class Stimulus:
    """Input values at every edge, from the timed commands of a run file."""

    def __init__(self, commands, tables, seed):
        self.commands = {}
        for command in commands:
            self.commands.setdefault(command[0], []).append(command[1:])
        self.tables = tables
        self.seed = seed
        self.hits_mode = (0, 0, 0)
        self.shot_mode = (0, 0, 0)
        self.coarse_free = False
        self.ready_mode = 0
        self.rst_low_until = -1
        self.coarse = 0

    def inputs(self, edge):
        frame = blank = cfg_we = 0
        cfg_addr = mix(edge ^ 0x00C0FFEE) & 0xFF
        cfg_wdata = mix(edge ^ 0x0BADCAFE)
        blank = mix(edge ^ 0x00B1A4C0) & 1
        for command in self.commands.get(edge, []):
            name, args = command[0], command[1:]
            if name == "reset":
                self.rst_low_until = edge + args[0] - 1
            elif name == "hits":
                self.hits_mode = (args[0], args[1], edge)
            elif name == "shot":
                self.shot_mode = (args[0], args[1], edge)
            elif name == "coarse":
                self.coarse_free = bool(args[0])
            elif name == "ready":
                self.ready_mode = args[0]
            elif name == "write":
                cfg_we, cfg_addr, cfg_wdata = 1, args[0], args[1]
            elif name == "commit":
                cfg_we, cfg_addr, cfg_wdata = 1, ADDR_COMMIT, mix(edge ^ 0x0C0331A7)
            elif name == "marker":
                frame, blank = 1, args[0]

        shot_kind, period, shot_start = self.shot_mode
        if shot_kind == 1:
            shot = (edge - shot_start) % period == 0
        elif shot_kind == 2:
            shot = mix(edge ^ 0x05A075A0) % period == 0
        else:
            shot = False
        self.coarse = 0 if shot else min(self.coarse + 1, COARSE_MAX)
        coarse = edge & 0xFFFF if self.coarse_free else self.coarse

        # every phase bit toggles under full load; elsewhere phases are random
        hits_kind, table, hits_start = self.hits_mode
        hits = 0
        phases = []
        toggle = 7 if edge & 1 else 0
        for pixel in range(PIXELS):
            value = pixel_hash(self.seed, pixel, edge)
            if hits_kind == 1:
                hit = True
            elif hits_kind == 2:
                hit = edge - hits_start < self.tables[table][pixel]
            elif hits_kind == 3:
                hit = value & 0xFF < self.tables[table][pixel]
            else:
                hit = False
            hits |= int(hit) << pixel
            phases.append((pixel & 7) ^ toggle if hits_kind == 1 else value >> 8 & 7)

        ready_salt = mix(self.seed ^ 0x00EADE00)
        ready = {0: 0, 1: 1, 2: edge & 1, 3: mix((edge >> 4) ^ ready_salt) & 1,
                 4: mix(edge ^ ready_salt) & 1}[self.ready_mode]
        return {"rst_n": int(edge > self.rst_low_until), "hits": hits, "phases": phases,
                "coarse": coarse, "shot": int(shot), "frame": frame, "blank": blank,
                "cfg_we": cfg_we, "cfg_addr": cfg_addr, "cfg_wdata": cfg_wdata, "ready": ready}


# Run files for the tile testbench

class Run:
    def __init__(self, name, purpose, seed=0):
        self.name = name
        self.purpose = purpose
        self.seed = seed
        self.commands = []
        self.tables = []
        self.end = 0

    def at(self, edge, name, *args):
        self.commands.append((edge, name) + args)

    def table(self, values):
        values = list(values)
        if len(values) != PIXELS or min(values) < 0:
            raise ValueError("a table has one value per pixel")
        self.tables.append(values)
        return len(self.tables) - 1

    def simulate(self, trace=None):
        stimulus = Stimulus(self.commands, self.tables, self.seed)
        tile = Tile()
        for edge in range(self.end):
            tile.step(edge, stimulus.inputs(edge))
            if trace is not None:
                trace.append(tile.output)
        return tile

    def text(self, command_line):
        tile = self.simulate()
        lines = ["# generated by model/tdcr_model.py (%s): %s" % (command_line, self.purpose),
                 "# numbers are decimal except write address and data; lane 128 means unbound",
                 "run %s %d %d" % (self.name, self.end, self.seed)]
        for index, values in enumerate(self.tables):
            lines.append("table %d %s" % (index, " ".join(str(v) for v in values)))
        for command in sorted(self.commands, key=lambda c: c[0]):
            edge, name, args = command[0], command[1], command[2:]
            if name == "write":
                lines.append("at %d write %02x %08x" % (edge, args[0], args[1] & WORD))
            else:
                lines.append("at %d %s %s" % (edge, name, " ".join(str(a) for a in args)))
            lines[-1] = lines[-1].rstrip()
        for frame in tile.frames:
            lanes = " ".join(str(UNBOUND_CODE if p is UNBOUND else p) for p in frame.binding)
            lines.append("expect frame %d %d %d %d %d" % (frame.sequence, frame.number & 1,
                                                          int(frame.blanked), frame.window, frame.start))
            lines.append("expect bind %d %s" % (frame.sequence, lanes))
            if frame.closed_by_marker:
                lines.append("expect cand %d %s" % (frame.sequence, " ".join(str(c) for c in frame.candidates)))
        merged = {}
        for lane in tile.lanes:
            for sequence in lane.merged_frames:
                merged.setdefault(sequence, [0] * LANES)[lane.index] = 1
        for sequence in sorted(merged):
            lines.append("expect merge %d %s" % (sequence, " ".join(str(m) for m in merged[sequence])))
        lines.append("end")
        return "\n".join(lines) + "\n", tile


def start_run(run, reset_cycles=8):
    run.at(0, "reset", reset_cycles)
    run.at(0, "ready", 1)
    return reset_cycles


def workload_run():
    run = Run("workload", "sustained peak load: every pixel hits every sample, a shot every sample, "
              "output held full, markers 1,000 cycles apart")
    ready = start_run(run)
    run.at(ready, "hits", 1, 0)
    run.at(ready, "shot", 1, 1)
    run.at(ready, "coarse", 1)
    run.at(ready, "figures", 1)
    first_marker = ready + 990
    markers = [first_marker + 1000 * k for k in range(5)]
    for marker in markers:
        run.at(marker, "marker", 0)
    peak = first_marker + REBIND_CYCLES + 16
    run.at(peak, "full", 1)
    run.at(peak + 48, "power", 1)
    run.at(markers[-1], "power", 0)
    stop = markers[-1] + REBIND_CYCLES + 200
    run.at(stop, "full", 0)
    run.at(stop, "hits", 0, 0)
    run.end = stop + 400
    return run


def count_pass(run, marker, counts, registers=None, start=None, write_at=None):
    """Drive one counting pass of the given counts, commit registers and end it with a marker."""
    table = run.table(counts)
    run.at(start, "hits", 2, table)
    if registers is not None:
        edge = write_at if write_at is not None else marker - 20
        for address, data in registers:
            run.at(edge, "write", address, data)
            edge += 1
        run.at(edge, "commit")
    run.at(marker, "marker", 0)


def mask_words(mask):
    return [(index, mask >> (32 * index) & WORD) for index in range(4)]


def ranker_cases():
    """Ranking cases as (counts, mask, threshold, what it shows)."""
    rng = random.Random(7)
    cases = []
    counts = [0] * PIXELS
    for pixel in (3, 17, 29, 44, 58, 61, 77, 80, 95, 101):
        counts[pixel] = 60
    for pixel in (1, 2, 9, 12, 33, 40, 41, 70, 71, 90, 111, 120, 127, 5, 6, 100):
        counts[pixel] = 50
    cases.append((counts, 0, 1, "ties at the last bound count go to the lower pixel index"))
    cases.append(([7] * PIXELS, 0, 1, "all counts equal"))
    counts = [200 - (pixel % 50) for pixel in range(PIXELS)]
    for pixel in range(64, 68):
        counts[pixel] = 20 + pixel - 64
    mask = ((1 << PIXELS) - 1) & ~(0xF << 64)
    cases.append((counts, mask, 1, "only pixels 64 to 67 unmasked, masked pixels count higher"))
    cases.append(([150] * PIXELS, (1 << PIXELS) - 1, 0, "all pixels masked"))
    cases.append(([90] * PIXELS, 0, 0, "threshold 0 after a pass under a full mask: counts are 0"))
    counts = [rng.randrange(0, 100) for _ in range(PIXELS)]
    for pixel, value in zip((8, 30, 55, 56, 90, 113, 126), (100, 180, 101, 230, 150, 100, 199)):
        counts[pixel] = value
    cases.append((counts, 0, 100, "seven pixels at or over a threshold of 100"))
    counts = [0] * PIXELS
    for bit in range(8):
        counts[bit * 9] = 1 << bit
        counts[bit * 9 + 1] = (1 << bit) | 1
    for pixel in range(100, 128):
        counts[pixel] = 4
    cases.append((counts, 0, 1, "single-bit counts, ties at count 4 across the upper pixels"))
    counts = [1030 if 40 <= pixel < 60 else (1022 if pixel < 10 else 900 + pixel) for pixel in range(PIXELS)]
    cases.append((counts, 0, 1, "counts saturate at 1023 and tie by index"))
    counts = [(pixel * 37) % 1000 for pixel in range(PIXELS)]
    for pixel in (512 % 128, 700 % 128):
        counts[pixel] = 768
    cases.append((counts, 0, 500, "high count bits"))
    for _ in range(3):
        spread = rng.choice((8, 40, 300))
        counts = [rng.randrange(0, spread) for _ in range(PIXELS)]
        mask = 0
        for pixel in range(PIXELS):
            if rng.random() < 0.3:
                mask |= 1 << pixel
        cases.append((counts, mask, rng.randrange(0, 6), "random counts, mask and threshold"))
    return cases


SHORT_PASS = 24


def extraction_sides(chosen):
    """Pixels that the ranker takes from the low end and from the high end of its set, two per step."""
    remaining = sorted(chosen)
    low, high = set(), set()
    while remaining:
        low.add(remaining.pop(0))
        if remaining:
            high.add(remaining.pop())
    return low, high


def extraction_cases(rng):
    """Short passes in which every pixel leaves the set once as the lowest and once as the highest."""
    sets = []
    half = LANES // 2
    first = 0
    while True:
        sets.append(list(range(first, first + LANES)))
        if first + LANES >= PIXELS:
            break
        first = min(first + half, PIXELS - LANES)
    for size in range(1, LANES):
        sets.append(list(range(size)))
        sets.append(list(range(PIXELS - size, PIXELS)))
    low_needed = set(range(PIXELS))
    high_needed = set(range(1, PIXELS))
    cases = []
    for chosen in sets:
        low, high = extraction_sides(chosen)
        if not (low & low_needed or high & high_needed):
            continue
        low_needed -= low
        high_needed -= high
        base = rng.randrange(2, 12)
        counts = [0] * PIXELS
        for pixel in chosen:
            counts[pixel] = base + rng.randrange(3)
        cases.append((counts, 0, 1, "extraction of pixels %d to %d" % (min(chosen), max(chosen))))
    if low_needed or high_needed:
        raise ValueError("extraction cases leave pixels %s" % sorted(low_needed | high_needed))
    return cases


def tie_cases(rng):
    """Short passes whose tie quota runs out inside each group, after none, some or most of it."""
    cases = []
    for group in range(PIXELS // GROUP_PIXELS):
        for kind in ("none", "some", "most", "exact"):
            if group == 0 and kind in ("some", "most"):
                continue
            cutoff = rng.randrange(3, 12)
            counts = [0] * PIXELS
            above = rng.randrange(0, LANES - 1)
            quota = LANES - above
            below = {"none": 0, "some": rng.randrange(1, quota) if quota > 1 else 0,
                     "most": quota - 1, "exact": 0}[kind]
            if group == 0:
                below = 0
            members = list(range(group * GROUP_PIXELS, (group + 1) * GROUP_PIXELS))
            earlier = list(range(group * GROUP_PIXELS))
            later = list(range((group + 1) * GROUP_PIXELS, PIXELS))
            if kind == "exact":
                inside = min(quota, GROUP_PIXELS)
                below = quota - inside
                if below > len(earlier):
                    continue
            else:
                inside = min(quota - below + rng.randrange(1, 5), GROUP_PIXELS)
            for pixel in rng.sample(earlier, below):
                counts[pixel] = cutoff
            for pixel in rng.sample(members, inside):
                counts[pixel] = cutoff
            for pixel in rng.sample(later, min(len(later), rng.randrange(0, 12))):
                counts[pixel] = cutoff
            free = [p for p in range(PIXELS) if counts[p] == 0]
            for pixel in rng.sample(free, above):
                counts[pixel] = cutoff + rng.randrange(1, 6)
            free = [p for p in range(PIXELS) if counts[p] == 0]
            for pixel in rng.sample(free, rng.randrange(0, 20)):
                counts[pixel] = rng.randrange(1, cutoff)
            cases.append((counts, 0, 1, "tie quota of %d runs out in group %d (%s)" % (quota, group, kind)))
    return cases


def random_short_cases(rng, count):
    cases = []
    for index in range(count):
        values = rng.sample(range(0, 18), rng.randrange(2, 6))
        counts = [rng.choice(values) for _ in range(PIXELS)]
        mask = 0
        if index >= count - 4:
            for pixel in range(PIXELS):
                if rng.random() < 0.25:
                    mask |= 1 << pixel
        cases.append((counts, mask, rng.randrange(0, 5), "few count values, many ties"))
    return cases


def ranker_run():
    run = Run("ranker", "ranking cases: ties, DR-3 masks, thresholds, saturation; then short passes that "
              "take every pixel through the extraction from both ends and end the tie quota in every "
              "group; the mask in force during a pass is the previous case's")
    edge = start_run(run)
    run.at(edge, "shot", 1, 4)
    run.at(edge, "coarse", 1)
    start = edge
    for counts, mask, threshold, _ in ranker_cases():
        length = max(MIN_MARKER_SPACING, max(counts) + 24)
        marker = start + length
        registers = mask_words(mask) + [(ADDR_BIND_THRESHOLD, threshold)]
        count_pass(run, marker, counts, registers, start=start)
        start = marker + REBIND_CYCLES

    # short passes: the tile needs no marker spacing beyond its ranking
    rng = random.Random(23)
    short = [([0] * PIXELS, 0, 1, "clear the mask of the last long pass")]
    short += extraction_cases(rng) + tie_cases(rng) + random_short_cases(rng, 16)
    for counts, mask, threshold, _ in short:
        if max(counts) >= SHORT_PASS:
            raise ValueError("a short pass holds counts below %d" % SHORT_PASS)
        marker = start + SHORT_PASS
        registers = mask_words(mask) + [(ADDR_BIND_THRESHOLD, threshold)]
        count_pass(run, marker, counts, registers, start=start, write_at=start + 2)
        start = marker + REBIND_CYCLES
    run.at(start, "hits", 2, run.table([30 + (pixel % 7) for pixel in range(PIXELS)]))
    run.at(start + 300, "marker", 0)
    run.at(start + 600, "hits", 0, 0)
    run.end = start + 900
    return run


def ready_run():
    run = Run("ready", "ev_ready toggling every cycle, in bursts and at random under saturating load")
    edge = start_run(run)
    run.at(edge, "shot", 1, 1)
    run.at(edge, "coarse", 1)
    rng = random.Random(11)
    run.at(edge, "hits", 3, run.table([rng.randrange(140, 256) for _ in range(PIXELS)]))
    marker = edge + 300

    # hold ready low while statuses appear and the output register is empty
    run.at(marker + 20, "ready", 0)
    for index, mode in enumerate((2, 3, 4, 2)):
        run.at(marker + (120 if index == 0 else 60), "ready", mode)
        run.at(marker + (120 if index == 0 else 60), "full", 1)
        run.at(marker, "marker", 0)
        marker += 300
    run.at(marker, "marker", 0)
    run.at(marker + 100, "full", 0)
    run.at(marker + 100, "ready", 1)
    run.at(marker + 100, "hits", 0, 0)
    run.end = marker + 500
    return run


def hold_run():
    run = Run("hold", "output held off across two frame ends, then across three (overrun merge) in both status "
              "slots, and released as a held status meets the next frame's close")
    edge = start_run(run)
    run.at(edge, "shot", 1, 2)
    run.at(edge, "coarse", 1)
    rng = random.Random(5)
    run.at(edge, "hits", 3, run.table([rng.randrange(100, 256) for _ in range(PIXELS)]))
    for marker in range(300, 4900, 300):
        run.at(marker, "marker", 0)
    run.at(500, "ready", 0)
    run.at(1000, "ready", 1)
    run.at(1420, "ready", 0)
    run.at(2200, "ready", 1)

    # three frame ends again, one status later, so that the merge lands in the other status slot
    run.at(2720, "ready", 0)
    run.at(3360, "ready", 1)

    # one status held over a frame end, then sent as the next frame closes
    run.at(3700, "ready", 0)
    run.at(4190, "ready", 1)
    run.at(4900, "hits", 0, 0)
    run.end = 5400
    return run


def markers_run():
    run = Run("markers", "markers 256 cycles apart, markers during ranking ignored, blanked frames")
    edge = start_run(run)
    run.at(edge, "shot", 1, 3)
    run.at(edge, "coarse", 1)
    rng = random.Random(3)
    run.at(edge, "hits", 3, run.table([rng.randrange(0, 200) for _ in range(PIXELS)]))
    marker = 300
    plan = [(0, (1, 17, 35, 36)), (0, ()), (1, (1,)), (0, (36,)), (1, ()), (1, (2,)), (0, ()),
            (0, (12,)), (1, ()), (0, ())]
    for blank, ignored in plan:
        run.at(marker, "marker", blank)
        for offset in ignored:
            run.at(marker + offset, "marker", 1 - blank)
        marker += MIN_MARKER_SPACING
    run.at(marker, "marker", 0)
    run.at(marker + 150, "hits", 0, 0)
    run.end = marker + 600
    return run


def config_run():
    run = Run("config", "configuration staging, commit and marker order, window, ignored addresses, "
              "writes at the edges of reset")
    run.at(0, "reset", 8)
    run.at(0, "ready", 1)
    run.at(8, "shot", 1, 8)
    descending = [250 - pixel for pixel in range(PIXELS)]
    upper = [100 + pixel for pixel in range(PIXELS)]
    sparse = [12 + (pixel * 7) % 40 for pixel in range(PIXELS)]

    # a write in the last reset cycle is lost, one in the first cycle after it is kept
    run.at(7, "write", ADDR_BIND_THRESHOLD, 0x3FF)
    run.at(8, "write", 0x00, 0x000000FF)
    run.at(9, "commit")
    count_pass(run, 300, descending, start=8)
    start = 336

    # staged values without a commit do not apply
    run.at(start + 10, "write", 0x00, 0)
    run.at(start + 11, "write", ADDR_BIND_THRESHOLD, 0xFFFFFC00 | 240)
    count_pass(run, start + 264, descending, start=start)
    start += 300

    # commit and marker at the same edge: the marker applies the older shadows
    run.at(start + 11, "commit")
    run.at(start + 12, "write", 0x00, 0xFFFFFFFF)
    count_pass(run, start + 264, descending, start=start)
    run.at(start + 264, "commit")
    start += 300
    count_pass(run, start + 264, descending, start=start)
    start += 300

    # writes to unused addresses are ignored
    registers = [(0x00, 0), (0x01, 0), (ADDR_BIND_THRESHOLD, 0xFFFFFC00 | 180)]
    unused = [(0x84, 0x3FF), (0x81, 0xFFFFFFFF), (0x80, 0xFFFFFFFF), (0x09, 0xFFFFFFFF),
              (0x0C, 0x3FF), (0x06, 0xFFFFFFFF), (0x07, 0xFFFFFFFF), (0x41, 0xFFFFFFFF),
              (0x25, 0), (0xFE, 0xFFFFFFFF), (0x7F, 0xFFFFFFFF)]
    count_pass(run, start + 264, descending, registers + unused, start=start, write_at=start + 40)
    start += 300

    # the frame after a commit at a marker counts under the older mask
    run.at(start + 12, "write", 0x00, 0x0000FF00)
    run.at(start + 13, "write", ADDR_BIND_THRESHOLD, 240)
    count_pass(run, start + 264, descending, start=start)
    run.at(start + 264, "commit")
    start += 300
    count_pass(run, start + 264, descending, [(0x00, 0)], start=start)
    start += 300

    # upper mask words
    count_pass(run, start + 264, upper, [(0x01, 0), (0x02, 0xFFFF0000), (0x03, 0x0000FFFF),
                                         (ADDR_BIND_THRESHOLD, 1)], start=start)
    start += 300
    count_pass(run, start + 264, upper, [(0x02, 0x00FF00FF), (0x03, 0xFF00FF00)], start=start)
    start += 300

    # window against the coarse time since the shot, with hits late in the window
    sparse_table = run.table(sparse)
    window_steps = [mask_words(0) + [(ADDR_WINDOW, 0xABCD0005)], [(ADDR_WINDOW, 0)], [(ADDR_WINDOW, 1)],
                    [(ADDR_WINDOW, 0xFFFF0026)], [(ADDR_WINDOW, 0xFFFF)]]
    for index, registers in enumerate(window_steps):
        if index == 3:
            run.at(start, "shot", 1, 40)
        if index == 4:
            run.at(start, "shot", 1, 8)
        if index == 0:
            count_pass(run, start + 264, descending, registers, start=start)
        else:
            registers_at = start + 40
            for address, data in registers:
                run.at(registers_at, "write", address, data)
                registers_at += 1
            run.at(registers_at, "commit")
            run.at(start, "hits", 3, sparse_table)
            run.at(start + 264, "marker", 0)
        start += 300
    run.at(start, "hits", 3, sparse_table)
    run.at(start + 200, "hits", 0, 0)
    run.end = start + 500
    return run


def reset_run():
    run = Run("reset", "reset alone in mid-traffic, with a write or a marker at the first edge after it, "
              "and inside a blanked frame")
    edge = start_run(run)
    rng = random.Random(13)
    density = run.table([rng.randrange(60, 256) for _ in range(PIXELS)])
    run.at(edge, "shot", 1, 2)
    run.at(edge, "coarse", 1)
    run.at(edge, "hits", 3, density)
    run.at(300, "marker", 0)
    run.at(600, "marker", 0)

    # short reset while events flow; a threshold write at the first edge
    run.at(700, "reset", 3)
    run.at(700, "hits", 0, 0)
    run.at(700, "shot", 0, 0)
    run.at(703, "write", ADDR_BIND_THRESHOLD, 250)
    run.at(704, "commit")
    run.at(712, "shot", 1, 2)
    run.at(712, "hits", 3, density)
    run.at(1000, "marker", 0)
    run.at(1300, "marker", 0)

    # one-cycle reset with the output held; a marker and a write at the first edge
    run.at(1380, "ready", 0)
    run.at(1400, "reset", 1)
    run.at(1400, "hits", 0, 0)
    run.at(1400, "shot", 0, 0)
    run.at(1401, "marker", 0)
    run.at(1401, "write", 0x00, 0xFFFF0000)
    run.at(1402, "commit")
    run.at(1405, "ready", 1)
    run.at(1410, "shot", 1, 2)
    run.at(1445, "hits", 3, density)
    run.at(1700, "marker", 0)

    # reset during ranking, with the output toggling
    run.at(1990, "ready", 2)
    run.at(2000, "marker", 0)
    run.at(2010, "reset", 5)
    run.at(2010, "hits", 0, 0)
    run.at(2010, "shot", 0, 0)
    run.at(2024, "shot", 1, 3)
    run.at(2024, "hits", 3, density)
    run.at(2030, "ready", 1)
    run.at(2300, "marker", 0)

    # two-cycle reset inside a blanked frame, while its blank flag is still on the way to the lanes
    run.at(2600, "marker", 1)
    run.at(2700, "reset", 2)
    run.at(2700, "hits", 0, 0)
    run.at(2700, "shot", 0, 0)
    run.at(2714, "shot", 1, 3)
    run.at(2714, "hits", 3, density)
    run.at(3000, "marker", 0)
    run.at(3300, "marker", 0)
    run.at(3400, "hits", 0, 0)
    run.end = 3700
    return run


def random_run(seed):
    run = Run("random", "random densities, masks, thresholds, windows, shots, ready and blanking", seed)
    rng = random.Random(1000 + seed)
    edge = start_run(run)
    run.at(edge, "shot", 1, rng.randrange(1, 6))
    run.at(edge, "hits", 3, run.table([rng.choice((0, 8, 40, 120, 250)) for _ in range(PIXELS)]))
    marker = edge + 280
    reset_done = False
    for frame in range(18):
        run.at(marker, "marker", int(rng.random() < 0.15))
        if rng.random() < 0.3:
            run.at(marker + rng.randrange(1, REBIND_CYCLES + 1), "marker", rng.randrange(2))
        write = marker + 60
        if rng.random() < 0.6:
            mask = 0
            for pixel in range(PIXELS):
                if rng.random() < 0.15:
                    mask |= 1 << pixel
            for address, data in mask_words(mask):
                run.at(write, "write", address, data)
                write += 1
        if rng.random() < 0.5:
            run.at(write, "write", ADDR_BIND_THRESHOLD, rng.randrange(0, 60))
            write += 1
        if rng.random() < 0.4:
            run.at(write, "write", ADDR_WINDOW, rng.choice((0xFFFF, rng.randrange(0, 8))))
            write += 1
        if rng.random() < 0.8:
            run.at(write + rng.randrange(0, 3), "commit")
        if rng.random() < 0.5:
            run.at(marker + rng.randrange(40, 200), "hits", 3,
                   run.table([rng.choice((0, 8, 40, 120, 250)) for _ in range(PIXELS)]))
        if rng.random() < 0.4:
            kind = rng.choice((1, 2))
            run.at(marker + rng.randrange(40, 200), "shot", kind, rng.randrange(1, 9) if kind == 1 else 4)
        run.at(marker + rng.randrange(0, 50), "ready", rng.choice((1, 2, 3, 4)))
        run.at(marker + rng.randrange(0, 250), "coarse", rng.randrange(2))
        spacing = rng.randrange(MIN_MARKER_SPACING, 420)
        if frame == 9 and not reset_done:
            reset_at = marker + rng.randrange(50, 200)
            run.at(reset_at, "reset", rng.randrange(1, 6))
            run.at(reset_at - 2, "shot", 0, 0)
            run.at(reset_at + 14, "shot", 1, 2)
            reset_done = True
            spacing = max(spacing, reset_at - marker + 300)
        marker += spacing
    run.at(marker, "marker", 0)
    run.at(marker + 60, "ready", 1)
    run.at(marker + 60, "hits", 0, 0)
    run.end = marker + 500
    return run


def tile_runs():
    return [workload_run(), ranker_run(), ready_run(), hold_run(), markers_run(), config_run(),
            reset_run(), random_run(1), random_run(2)]


def run_file_name(run):
    suffix = "_%d" % run.seed if run.name == "random" else ""
    return "tile_%s%s.txt" % (run.name, suffix)


def write_traces(folder):
    """Write the model's output port, edge by edge, for replay against the testbench."""
    os.makedirs(folder, exist_ok=True)
    for run in tile_runs():
        trace = []
        run.simulate(trace)
        name = run_file_name(run).replace(".txt", ".events")
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("0 0\n")
            for output in trace:
                handle.write("1 %07x\n" % output if output is not None else "0 0\n")
        print("wrote %s: %d edges" % (name, len(trace) + 1))


def generate(folder, quiet=False):
    os.makedirs(folder, exist_ok=True)
    for run in tile_runs():
        name = run_file_name(run)
        text, tile = run.text("python3 model/tdcr_model.py --cases %s" % folder)
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
        if not quiet:
            merges = sum(len(lane.merged_frames) for lane in tile.lanes)
            print("wrote %s: %d edges, %d frames, %d events in the model, %d merged statuses, "
                  "longest counting pass %d"
                  % (name, run.end, len(tile.frames), len(tile.events), merges,
                     max(tile.counting_passes or [0])))


# Event stream check

def check_stream(tile):
    """Hits plus status drops equal the candidates per lane and frame; statuses in order."""
    problems = []
    by_number = {}
    for frame in tile.frames:
        by_number.setdefault(frame.number & 1, []).append(frame)
    received = {}
    status_count = {}
    for _, word in tile.events:
        event = decode_event(word)
        if event["kind"] == "hit":
            key = (event["pixel"], event["parity"])
            received[key] = received.get(key, 0) + 1
        else:
            key = (event["pixel"], event["unbound"], event["parity"])
            status_count[key] = status_count.get(key, 0) + 1
    closed = [f for f in tile.frames if f.closed_by_marker and not f.blanked]
    for frame in closed:
        for lane, pixel in enumerate(frame.binding):
            key = (lane if pixel is UNBOUND else pixel, int(pixel is UNBOUND), frame.number & 1)
            if status_count.get(key, 0) < 1:
                problems.append("frame %d lane %d has no status" % (frame.sequence, lane))
    total_candidates = sum(sum(f.candidates) for f in tile.frames if f.closed_by_marker)
    hits = sum(1 for _, w in tile.events if not w >> 27 & 1)
    drops = sum(w & 0xFFFF for _, w in tile.events if w >> 27 & 1)
    open_candidates = sum(sum(f.candidates) for f in tile.frames if not f.closed_by_marker)
    if hits + drops > total_candidates + open_candidates or hits + drops < total_candidates:
        problems.append("hits %d plus drops %d against %d closed and %d open candidates"
                        % (hits, drops, total_candidates, open_candidates))
    words = [w for _, w in tile.events]
    if len(set((s, w) for s, w in tile.events)) != len(tile.events):
        problems.append("an event was transferred twice at one edge")
    for index in range(1, len(words)):
        if words[index] == words[index - 1] and words[index] >> 27 & 1 == 0:
            problems.append("hit word %07x repeated" % words[index])
            break
    return problems


# Self-test

def selftest_cases():
    """Each check returns a list of problems; with bad=True it is given a wrong input."""

    def rank_ties(bad):
        # place ten pixels above the tie and fourteen at it, so that every LANES from 12 to 20 splits the tie
        above = (3, 17, 29, 44, 58, 61, 77, 80, 95, 101)
        tied = (1, 2, 5, 6, 9, 12, 33, 40, 41, 70, 71, 90, 111, 120)
        if not len(above) < LANES < len(above) + len(tied):
            return ["ties: the case splits no tie at %d lanes" % LANES]
        counts = [0] * PIXELS
        for pixel in above:
            counts[pixel] = 60
        for pixel in tied:
            counts[pixel] = 50
        expected = sorted(above + tied[:LANES - len(above)])
        if bad:
            counts[120] = 51
        got = rank(counts, 0, 1)
        return [] if got == expected else ["ties: got %s" % got]

    def rank_dr3(bad):
        counts = [200] * PIXELS
        mask = ((1 << PIXELS) - 1) & ~(0xF << 64)
        if bad:
            mask &= ~1
        got = rank([c - p % 3 for p, c in enumerate(counts)], mask, 1)
        expected = [64, 65, 66, 67] + [UNBOUND] * (LANES - 4)
        return [] if got == expected else ["DR-3: got %s" % got]

    def rank_threshold(bad):
        counts = [p % 40 for p in range(PIXELS)]
        got = rank(counts, 0, 38 if not bad else 37)
        expected = [38, 39, 78, 79, 118, 119] + [UNBOUND] * (LANES - 6)
        return [] if got == expected else ["threshold: got %s" % got]

    def rank_all_masked(bad):
        got = rank([5] * PIXELS, (1 << PIXELS) - 1 if not bad else (1 << PIXELS) - 2, 0)
        return [] if got == [UNBOUND] * LANES else ["all masked: got %s" % got]

    def rank_radix_agrees(bad):
        rng = random.Random(1)
        for _ in range(300):
            counts = [rng.randrange(0, rng.choice((4, 30, 1024))) for _ in range(PIXELS)]
            mask = rng.getrandbits(PIXELS) & rng.getrandbits(PIXELS)
            threshold = rng.randrange(0, 8)
            other = list(counts)
            if bad:
                other[rng.randrange(PIXELS)] ^= 1 << rng.randrange(10)
            lanes = 12 + rng.randrange(9)
            if rank(counts, mask, threshold, lanes) != rank_radix(other, mask, threshold, lanes):
                return ["radix select disagrees at %d lanes on %s" % (lanes, counts)]
        return []

    def config_order(bad):
        config = TileConfig()
        config.edge(write=(ADDR_BIND_THRESHOLD, 7))
        config.edge(write=(ADDR_COMMIT, 0))
        config.edge(write=(ADDR_BIND_THRESHOLD, 9))
        if bad:
            config.edge(write=(ADDR_COMMIT, 0))
            config.edge(marker=True)
        else:
            config.edge(marker=True, write=(ADDR_COMMIT, 0))
        first = config.active.threshold
        config.edge(marker=True)
        second = config.active.threshold
        return [] if (first, second) == (7, 9) else ["commit at a marker: %d then %d" % (first, second)]

    def event_words(bad):
        word = hit_word(1, 0x55, 0xBEEF, 5)
        expected = 0x6ADF77D if not bad else 0x6ADF77E
        problems = [] if word == expected else ["hit word %07x" % word]
        status = status_word(0, 9, True, False, True, 70000)
        if decode_event(status) != {"kind": "status", "parity": 0, "pixel": 9, "unbound": 1,
                                    "spans_blank": 0, "overrun": 1, "drops": 65535}:
            problems.append("status word %07x" % status)
        return problems

    def lane_statuses(bad):
        lane = Lane(3)
        for blanked in (False, True, False, False, False):
            lane.capture((0, 1, 0, 0), blanked)
            lane.capture((0, 1, 0, 0), True)
            lane.close(0, 7, blanked, 0)
        words = [s.word(3) for s in lane.pending]
        expected = [status_word(0, 7, False, False, False, 1),
                    status_word(0, 7, False, True, True, 2 + 1 + 1 + 1)]
        if bad:
            expected[1] ^= 1 << 17
        return [] if words == expected else ["statuses %s" % [hex(w) for w in words]]

    def tile_stream(bad):
        run = random_run(3)
        run.end = 3000
        tile = run.simulate()
        if bad:
            tile.events.insert(40, tile.events[40])
        return check_stream(tile)

    def packets(bad):
        stream = [0x12345678, 0xA5000000]
        stream += packet(0x05, 0x04, [33])
        broken = packet(0xFF, 0x00, [1, 2, 3])
        broken[-1] ^= 1
        stream += broken
        stream += packet(0x80, 0x02, [0xAAAA0000, 0x5555])
        if bad:
            stream[3] ^= 0x100
        decoder = PacketDecoder()
        for word in stream:
            decoder.word(word)
        expected = [(0x05, [(4, 33), (ADDR_COMMIT, 0)]),
                    (0x80, [(2, 0xAAAA0000), (3, 0x5555), (ADDR_COMMIT, 0)])]
        problems = [] if decoder.issued == expected else ["issued %s" % decoder.issued]
        if decoder.discarded != 1:
            problems.append("discarded %d" % decoder.discarded)
        return problems

    def link_words(bad):
        marker = marker_link_word(0x1234, 3, True, False)
        expected = 1 << 64 | 3 << 32 | 1 << 30 | 0x1234
        slots = event_link_word([slot_word(5, 0xABCDEF1), slot_word(0, 1)])
        expected_slots = (0x80000001 << 32) | 0xDABCDEF1
        if bad:
            expected_slots ^= 1 << 28
        problems = [] if marker == expected else ["marker word %x" % marker]
        if slots != expected_slots:
            problems.append("event word %x" % slots)
        return problems

    def stripe_frames(bad):
        tracker = FrameTracker(tiles=2, lanes=2)
        tracker.marker_ignored(1)
        tracker.frame_end(0)
        for _ in range(3):
            tracker.status(0)
        blanked = tracker.frame_end(1)
        tracker.status(0 if not bad else 1)
        tracker.frame_end(2)
        for _ in range(4):
            tracker.status(1)
        frames = [(w & 0xFFFF, w >> 64 & 1, w >> 65 & 1) for w in tracker.words]
        problems = [] if blanked else ["frame 2 not blanked"]
        if frames != [(0, 0, 0), (1, 1, 0), (2, 0, 1)]:
            problems.append("marker words %s" % frames)
        return problems

    def timebase(bad):
        base = StripeTimebase()
        accepted = []
        for edge in range(1000):
            marker = edge in (10, 200, 266, 300, 522 if not bad else 521)
            _, taken = base.step(edge, edge % 7 == 0, marker)
            if taken:
                accepted.append(edge)
        return [] if accepted == [10, 266, 522] else ["accepted %s" % accepted]

    return [rank_ties, rank_dr3, rank_threshold, rank_all_masked, rank_radix_agrees, config_order,
            event_words, lane_statuses, tile_stream, packets, link_words, stripe_frames, timebase]


def selftest(broken):
    failures = 0
    checks = selftest_cases()
    names = [check.__name__ for check in checks]
    if broken and broken != "all" and broken not in names:
        print("unknown check %s; checks are %s" % (broken, " ".join(names)))
        return 2
    for check in checks:
        bad = broken in ("all", check.__name__)
        try:
            problems = check(bad)
        except (ValueError, KeyError, IndexError) as error:
            problems = ["raised %s: %s" % (type(error).__name__, error)]
        verdict = "FAIL" if problems else "pass"
        print("selftest %-18s %s%s" % (check.__name__, verdict, " (bad input)" if bad else ""))
        for problem in problems[:3]:
            print("  " + problem[:160])
        failures += bool(problems)
    print("SELFTEST %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Budgie-TDCR reference model")
    parser.add_argument("--cases", metavar="FOLDER", help="write the tile testbench's run files")
    parser.add_argument("--trace", metavar="FOLDER", help="write the model's output port for every run")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--break", dest="broken", metavar="CHECK",
                        help="with --selftest, give CHECK (or all) a deliberately bad input")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.broken)
    if args.cases:
        generate(args.cases)
        return 0
    if args.trace:
        write_traces(args.trace)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
