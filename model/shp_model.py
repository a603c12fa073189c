#!/usr/bin/env python3
# Sharpener reference model

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import shp_tables

ROOT = os.path.dirname(HERE)

# Register addresses
ADDRESS_CTRL = 0x00
ADDRESS_STATUS = 0x01
ADDRESS_LINE_WIDTH = 0x02
ADDRESS_FRAME_HEIGHT = 0x03
ADDRESS_ALONG0 = 0x04
ADDRESS_ACROSS0 = 0x07
ADDRESS_CORING = 0x0A
ADDRESS_OVERSHOOT = 0x0B
ADDRESS_SHIFT = 0x0C
ADDRESS_GAIN_ALONG = 0x10
ADDRESS_GAIN_ACROSS = 0x20
STAGING_ADDRESSES = (list(range(0x02, 0x0D)) + list(range(0x10, 0x20)) + list(range(0x20, 0x30)))

# Ring word fields
COMMAND_READ = 1
COMMAND_WRITE = 2
RESULT_DONE = 0
RESULT_UNKNOWN = 1
RESULT_RANGE = 2
RESULT_REFUSED = 3

# STATUS bits
ERROR_EARLY_TLAST = 0
ERROR_MISSING_TLAST = 1
ERROR_EARLY_TUSER = 2
ERROR_EXTRA_LINE = 3
ERROR_EARLY_FRAME = 4
STATUS_PENDING = 1 << 8
STATUS_CONFIGURED = 1 << 9

# A broken frame must stop its output within this many cycles of the erroneous
# beat. Beats due in that window may still appear, but only as a prefix.
DROP_SLACK = 4

# Stimulus operations, upper nibble of each word
PIXEL_BEAT = 0x0
PIXEL_IDLE = 0x1
PIXEL_LINE = 0x2
PIXEL_REQUEST = 0x4
PIXEL_WITHDRAW = 0x5
PIXEL_CHOICE = 0x6
PIXEL_END = 0xF
RING_WAIT = 0x1
RING_IDLE = 0x2
RING_SEND = 0x3
RING_RESET = 0x4
RING_POLL = 0x5
RING_WATCH = 0x6
RING_END = 0xF
SEND_PLAIN = 0
SEND_UPDATE = 1
SEND_STATUS = 2

# Expected-file operations
EXPECT_BEAT = 0x0
EXPECT_CURSOR = 0x1
EXPECT_STOP = 0x2
EXPECT_ATTRIBUTES = 0x3
EXPECT_END = 0xF
NO_STOP = 0x0FFFFFFF

# Memory layout shared with the testbench
STIMULUS_RING_BASE = 0x18000
STIMULUS_WORDS = 0x20000
EXPECT_RING_BASE = 0x30000
EXPECT_WORDS = 0x40000


class ModelError(Exception):
    pass


def read_orientations():
    path = os.path.join(ROOT, "rtl", "shp_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+ORIENTATIONS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ModelError(f"ORIENTATIONS not found in {path}")
    return int(match.group(1))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clip(value, low, high):
    return low if value < low else high if value > high else value


# Ring words

def ring_word(command, hop, address, data, done=0, result=0, reserved=0):
    return (((command & 3) << 30) | ((hop & 3) << 28) | ((done & 1) << 27) | ((result & 3) << 25)
            | ((reserved & 1) << 24) | ((address & 0xFF) << 16) | (data & 0xFFFF))


def word_fields(word):
    return {"command": (word >> 30) & 3, "hop": (word >> 28) & 3, "done": (word >> 27) & 1,
            "result": (word >> 25) & 3, "reserved": (word >> 24) & 1,
            "address": (word >> 16) & 0xFF, "data": word & 0xFFFF}


def in_range(address, data):
    if address == ADDRESS_LINE_WIDTH:
        return data % 2 == 0 and 32 <= data <= 4096
    if address == ADDRESS_FRAME_HEIGHT:
        return 4 <= data <= 4096
    if ADDRESS_ALONG0 <= address <= ADDRESS_ACROSS0 + 2:
        return (data >> 8) == (0xFF if data & 0x80 else 0x00)
    if address == ADDRESS_CORING:
        return True
    if address == ADDRESS_OVERSHOOT:
        return data <= 1023
    if address == ADDRESS_SHIFT:
        return data <= 15
    if ADDRESS_GAIN_ALONG <= address < ADDRESS_GAIN_ACROSS + 16:
        return data <= 255
    raise ModelError(f"no range for address {address:#04x}")


class Config:
    """Staging registers as one frame uses them."""

    def __init__(self, registers):
        missing = [a for a in STAGING_ADDRESSES if registers.get(a) is None]
        if missing:
            raise ModelError("update taken with unwritten staging registers " +
                             " ".join(f"{a:#04x}" for a in missing))
        self.line_width = registers[ADDRESS_LINE_WIDTH]
        self.frame_height = registers[ADDRESS_FRAME_HEIGHT]
        self.along = [signed16(registers[ADDRESS_ALONG0 + i]) for i in range(3)]
        self.across = [signed16(registers[ADDRESS_ACROSS0 + i]) for i in range(3)]
        self.coring = registers[ADDRESS_CORING]
        self.overshoot = registers[ADDRESS_OVERSHOOT]
        self.shift = registers[ADDRESS_SHIFT]
        self.gain_along = [registers[ADDRESS_GAIN_ALONG + i] for i in range(16)]
        self.gain_across = [registers[ADDRESS_GAIN_ACROSS + i] for i in range(16)]


# Arithmetic

class Datapath:
    def __init__(self, orientations):
        self.orientations = orientations
        self.positions = shp_tables.half_plane()
        self.weights = []
        for index in range(orientations):
            kernel = shp_tables.kernel(orientations, index)
            self.weights.append([kernel[dy + 2][dx + 2] for (dx, dy) in self.positions])
        self.across_taps = [shp_tables.taps(orientations, i, True) for i in range(orientations)]
        self.along_taps = [shp_tables.taps(orientations, i, False) for i in range(orientations)]

    def responses(self, window):
        differences = [window[2 + dy][2 + dx] - window[2 - dy][2 - dx] for (dx, dy) in self.positions]
        return [abs(sum(w * d for w, d in zip(weights, differences))) for weights in self.weights]

    def direction(self, magnitudes):
        best = 0
        for index in range(1, self.orientations):
            if magnitudes[index] > magnitudes[best]:
                best = index
        return best

    @staticmethod
    def coherence(strongest, orthogonal):
        if strongest == 0:
            return 0
        return sum(1 for k in range(1, 16) if k * strongest <= 16 * (strongest - orthogonal))

    @staticmethod
    def bandpass(window, coefficients, taps):
        (x1, y1), (x2, y2) = taps
        centre = window[2][2]
        ring1 = window[2 + y1][2 + x1] + window[2 - y1][2 - x1]
        ring2 = window[2 + y2][2 + x2] + window[2 - y2][2 - x2]
        return coefficients[0] * centre + coefficients[1] * ring1 + coefficients[2] * ring2

    def pixel(self, window, config, trace=None):
        magnitudes = self.responses(window)
        direction = self.direction(magnitudes)
        orthogonal = (direction + self.orientations // 2) % self.orientations
        coherence = self.coherence(magnitudes[direction], magnitudes[orthogonal])

        # Filters along and across the edge
        along = self.bandpass(window, config.along, self.along_taps[direction])
        across = self.bandpass(window, config.across, self.across_taps[direction])
        detail = config.gain_along[coherence] * along + config.gain_across[coherence] * across

        # Coring
        threshold = config.coring * 64
        if abs(detail) <= threshold:
            cored = 0
        elif detail > threshold:
            cored = detail - threshold
        else:
            cored = detail + threshold

        # Clamp to the 3x3 range plus the allowance
        neighbours = [window[2 + dy][2 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
        scale = 1 << config.shift
        value = window[2][2] * scale + cored
        low = (min(neighbours) - config.overshoot) * scale
        high = (max(neighbours) + config.overshoot) * scale
        value = min(max(value, low), high)

        # Round half up and saturate
        if config.shift >= 1:
            value = (value + (1 << (config.shift - 1))) >> config.shift
        result = clip(value, 0, 1023)

        if trace is not None:
            trace.update(magnitudes=magnitudes, direction=direction, coherence=coherence,
                         along=along, across=across, detail=detail, cored=cored, result=result)
        return result


def frame_window(rows, width, height, x, r):
    lines = [rows[clip(r + dy, 0, height - 1)] for dy in range(-2, 3)]
    columns = [clip(x + dx, 0, width - 1) for dx in range(-2, 3)]
    return [[line[c] for c in columns] for line in lines]


# Register ring

class RingModel:
    def __init__(self):
        self.staging = {address: None for address in STAGING_ADDRESSES}
        self.pending = False
        self.snapshots = {}

    def act(self, word, tag):
        fields = word_fields(word)
        if fields["done"]:
            return word
        if fields["hop"]:
            return (word & ~(3 << 28)) | ((fields["hop"] - 1) << 28)

        command = fields["command"]
        address = fields["address"]
        data = fields["data"]
        known = address in (ADDRESS_CTRL, ADDRESS_STATUS) or address in self.staging

        def reply(result, value=data):
            return ring_word(command, 0, address, value, 1, result, fields["reserved"])

        if command not in (COMMAND_READ, COMMAND_WRITE) or not known:
            return reply(RESULT_UNKNOWN)

        # Reads
        if command == COMMAND_READ:
            # CTRL reads as zero, and STATUS is filled in from the pixel side later
            if address in (ADDRESS_CTRL, ADDRESS_STATUS):
                return reply(RESULT_DONE, 0)
            value = self.staging[address]
            if value is None:
                raise ModelError(f"read of unwritten register {address:#04x}")
            return reply(RESULT_DONE, value)

        # Writes; the lowest nonzero result wins, so a range error beats a refusal
        if address == ADDRESS_STATUS:
            return reply(RESULT_UNKNOWN)
        if address == ADDRESS_CTRL:
            if data & 0xFFFE:
                return reply(RESULT_RANGE)
            if not data & 1:
                return reply(RESULT_DONE)
        elif not in_range(address, data):
            return reply(RESULT_RANGE)
        if self.pending is None:
            raise ModelError("write while the pending state is unknown; poll first")
        if self.pending:
            return reply(RESULT_REFUSED)
        if address == ADDRESS_CTRL:
            if tag in self.snapshots:
                raise ModelError(f"update tag {tag} used twice")
            self.snapshots[tag] = dict(self.staging)
            self.pending = True
            return reply(RESULT_DONE)
        self.staging[address] = data
        return reply(RESULT_DONE)


# Stimulus files

def read_hex_file(path, depth):
    memory = {}
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            for token in line.split():
                if token.startswith("@"):
                    address = int(token[1:], 16)
                    continue
                if address >= depth:
                    raise ModelError(f"{path}: address {address:#x} beyond {depth:#x}")
                memory[address] = int(token, 16)
                address += 1
    return memory


def section(memory, base):
    """Consecutive words from base; the operations themselves mark the end."""
    words = []
    address = base
    while address in memory:
        words.append(memory[address])
        address += 1
    if not words:
        raise ModelError(f"no section at {base:#x}")
    return words


def synthetic_pixel(x, y, seed):
    """Pixel of a generated line; the testbench computes the same function."""
    mask = 0xFFFFFFFF
    h = (seed ^ ((x * 0x9E3779B1) & mask) ^ ((y * 0x85EBCA77) & mask)) & mask
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & mask
    h ^= h >> 12
    h = (h * 0x297A2D39) & mask
    h ^= h >> 15
    noise = (h & 63) - 32
    region = ((x >> 9) + (seed & 7)) & 3
    if region == 0:
        # Stripes at one of eight angles
        step_x = (-7, -5, -3, 0, 3, 5, 7, 8)[(seed >> 3) & 7]
        step_y = (5, 7, 8, 8, 7, 5, 3, 0)[(seed >> 3) & 7]
        phase = x * step_x + y * step_y
        level = 780 if (phase >> 5) & 1 else 230
    elif region == 1:
        # Smooth ramp
        level = ((x * 3 + y * 5) & 1023) >> 1 | 256
    elif region == 2:
        # Text-like glyph cells
        glyph = ((x >> 3) * 31 + (y >> 3) * 17 + (seed >> 6)) & 0xFF
        stroke = ((x >> 1) ^ (y >> 1) ^ glyph) & 3
        level = 120 if (glyph & 0x5) and stroke == 0 else 900
    else:
        # Fine checker with a slope
        level = (700 if ((x ^ y) >> 1) & 1 else 300) + (x & 127)
    return clip(level + noise, 0, 1023)


# Pixel stream

class Frame:
    def __init__(self, index, config, tag, start):
        self.index = index
        self.config = config
        self.tag = tag
        self.start = start
        self.width = config.line_width
        self.beats = config.line_width // 2
        self.height = config.frame_height
        self.rows = [[]]
        self.beat_cycles = [[]]
        self.tlast_cycles = [None]
        self.end = None
        self.stop = None
        self.outcome = "open"

    def add(self, cycle, data, last):
        self.rows[-1] += [data & 0x3FF, (data >> 10) & 0x3FF]
        self.beat_cycles[-1].append(cycle)
        if last:
            self.tlast_cycles[-1] = cycle
            if len(self.rows) == self.height:
                self.end = cycle
                self.outcome = "complete"
                return True
            self.rows.append([])
            self.beat_cycles.append([])
            self.tlast_cycles.append(None)
        return False

    def set_stop(self, cycle, slack, outcome):
        if self.stop is None or cycle < self.stop[0]:
            self.stop = (cycle, slack)
            if self.outcome in ("open", "complete"):
                self.outcome = outcome

    def completions(self):
        events = []
        for r in range(2, len(self.rows)):
            cycles = self.beat_cycles[r]
            for k in range(1, len(cycles)):
                events.append((cycles[k], r - 2, k - 1))
            if self.tlast_cycles[r] is not None:
                events.append((self.tlast_cycles[r] + 1, r - 2, self.beats - 1))
        if self.end is not None:
            t = self.end
            b = self.beats
            for k in range(b):
                events.append((t + 2 + k, self.height - 2, k))
                events.append((t + b + 2 + k, self.height - 1, k))
        if self.stop is not None:
            events = [e for e in events if e[0] < self.stop[0]]
        return sorted(events)


class PixelModel:
    WAIT, FRAME, BETWEEN = range(3)

    def __init__(self, datapath, snapshots, log):
        self.datapath = datapath
        self.snapshots = snapshots
        self.log = log
        self.frames = []
        self.status = [(0, 0, False)]
        self.in_reset = False
        self.ignore_until = -1
        self.request = None
        self.acknowledged = False
        self.power_on()

    def power_on(self):
        self.mode = self.WAIT
        self.frame = None
        self.configured = False
        self.errors = 0
        self.config = None
        self.config_tag = None
        self.replica_end = None
        self.acknowledged = False

    def record_status(self, cycle):
        if (self.errors, self.configured) != self.status[-1][1:]:
            self.status.append((cycle, self.errors, self.configured))

    def status_at(self, cycle):
        """Status at a cycle and the stable span around it."""
        index = max(i for i, s in enumerate(self.status) if s[0] <= cycle)
        start, errors, configured = self.status[index]
        end = self.status[index + 1][0] if index + 1 < len(self.status) else NO_STOP
        return errors | (STATUS_CONFIGURED if configured else 0), start, end

    def set_error(self, cycle, bit):
        self.errors |= 1 << bit
        self.log.append(f"cycle {cycle}: error bit {bit}")

    def reset(self, cycle):
        for frame in self.frames:
            running = frame.outcome == "open" or (frame.end is not None and frame.end + 2 * frame.beats + 1 >= cycle)
            if running:
                frame.set_stop(cycle, 0, "cut by reset")
        self.log.append(f"cycle {cycle}: pixel reset")
        self.power_on()
        self.record_status(cycle)

    def step(self, cycle, reset, valid, data, tuser, tlast):
        if reset:
            if not self.in_reset:
                self.reset(cycle)
            self.in_reset = True
            return
        if self.in_reset:
            self.in_reset = False
            self.ignore_until = cycle + 1
        if cycle <= self.ignore_until or not valid:
            return
        self.accept(cycle, data, tuser, tlast)
        self.record_status(cycle)

    def accept(self, cycle, data, tuser, tlast):
        if self.mode == self.FRAME:
            frame = self.frame
            if tuser:
                self.break_frame(cycle, None)
                self.start_frame(cycle, data, tlast, [ERROR_EARLY_TUSER])
                return
            last = len(frame.beat_cycles[-1]) == frame.beats - 1
            if tlast and not last:
                self.break_frame(cycle, ERROR_EARLY_TLAST)
                return
            if last and not tlast:
                self.break_frame(cycle, ERROR_MISSING_TLAST)
                return
            if frame.add(cycle, data, tlast):
                self.mode = self.BETWEEN
                self.replica_end = cycle + 2 * frame.beats + 1
                self.frame = None
            return
        if tuser:
            self.start_frame(cycle, data, tlast, [])
            return
        if self.mode == self.BETWEEN:
            self.set_error(cycle, ERROR_EXTRA_LINE)
            self.mode = self.WAIT

    def break_frame(self, cycle, bit):
        self.frame.set_stop(cycle, DROP_SLACK, "broken")
        self.log.append(f"cycle {cycle}: frame {self.frame.index} broken")
        if bit is not None:
            self.set_error(cycle, bit)
        self.frame = None
        self.mode = self.WAIT

    def start_frame(self, cycle, data, tlast, found):
        if self.request is not None and not self.acknowledged:
            registers = self.snapshots.get(self.request)
            if registers is None:
                raise ModelError(f"update {self.request} was never accepted by the ring")
            self.config = Config(registers)
            self.config_tag = self.request
            self.configured = True
            self.acknowledged = True
            self.errors = 0
            self.log.append(f"cycle {cycle}: update {self.request} taken")
        for bit in found:
            self.set_error(cycle, bit)

        if not self.configured:
            self.mode = self.WAIT
            self.log.append(f"cycle {cycle}: frame discarded, not configured")
            return

        beats = self.config.line_width // 2
        remaining = 0 if self.replica_end is None else max(0, self.replica_end - cycle)
        if remaining > 2 * beats:
            self.set_error(cycle, ERROR_EARLY_FRAME)
            self.mode = self.WAIT
            self.log.append(f"cycle {cycle}: frame discarded, too early by {remaining - 2 * beats}")
            return

        frame = Frame(len(self.frames), self.config, self.config_tag, cycle)
        self.frames.append(frame)
        self.frame = frame
        self.mode = self.FRAME
        if tlast:
            self.break_frame(cycle, ERROR_EARLY_TLAST)
            return
        frame.add(cycle, data, False)

    def expected_beats(self):
        if len(self.frames) > 256:
            raise ModelError("the testbench tells frames apart by 8 bits; keep a case under 256 frames")
        entries = []
        for frame in self.frames:
            stop = frame.stop if frame.stop is not None else (NO_STOP, 0)
            for cycle, row, k in frame.completions():
                config = frame.config
                pair = []
                for x in (2 * k, 2 * k + 1):
                    window = frame_window(frame.rows, frame.width, frame.height, x, row)
                    pair.append(self.datapath.pixel(window, config))
                word = pair[0] | (pair[1] << 10)
                word |= (1 << 20) if (row == 0 and k == 0) else 0
                word |= (1 << 21) if k == frame.beats - 1 else 0
                entries.append((cycle, word, stop[0], stop[1], frame.index & 0xFF))
        entries.sort()
        for a, b in zip(entries, entries[1:]):
            if a[0] == b[0]:
                raise ModelError(f"two output beats complete in cycle {a[0]}")
        return entries


# Case simulation

def run_pixels(datapath, operations, snapshots, choice_alternative, log):
    model = PixelModel(datapath, snapshots, log)
    cycle = 0
    index = 0
    while True:
        word = operations[index]
        operation = word >> 28
        index += 1
        if operation == PIXEL_END:
            break
        if operation == PIXEL_BEAT:
            model.step(cycle, (word >> 22) & 1, 1, word & 0xFFFFF, (word >> 20) & 1, (word >> 21) & 1)
            cycle += 1
        elif operation == PIXEL_IDLE:
            for _ in range(word & 0xFFFFFF):
                model.step(cycle, (word >> 24) & 1, 0, 0, 0, 0)
                cycle += 1
        elif operation == PIXEL_LINE:
            seed = operations[index]
            index += 1
            count = word & 0xFFF
            y = (word >> 12) & 0xFFF
            for k in range(count):
                data = synthetic_pixel(2 * k, y, seed) | (synthetic_pixel(2 * k + 1, y, seed) << 10)
                tuser = (word >> 26) & 1 if k == 0 else 0
                tlast = (word >> 27) & 1 if k == count - 1 else 0
                model.step(cycle, 0, 1, data, tuser, tlast)
                cycle += 1
        elif operation in (PIXEL_REQUEST, PIXEL_WITHDRAW, PIXEL_CHOICE):
            kind = operation
            if operation == PIXEL_CHOICE:
                kind = (word >> 24) & 0xF
                alternative = (word >> 8) & 0xFF
                if alternative not in (choice_alternative, 0xFF):
                    continue
            tag = word & 0xFF
            if kind == PIXEL_REQUEST:
                model.request = tag
                model.acknowledged = False
            elif kind == PIXEL_WITHDRAW:
                if model.request == tag:
                    model.request = None
                model.acknowledged = False
            else:
                raise ModelError(f"unknown choice marker {word:#010x}")
        else:
            raise ModelError(f"unknown pixel operation {word:#010x}")
    return model, cycle


def choice_regions(operations):
    """Cycle at which each choice's markers start."""
    regions = []
    cycle = 0
    index = 0
    while True:
        word = operations[index]
        operation = word >> 28
        index += 1
        if operation == PIXEL_END:
            return sorted(regions)
        if operation == PIXEL_BEAT:
            cycle += 1
        elif operation == PIXEL_IDLE:
            cycle += word & 0xFFFFFF
        elif operation == PIXEL_LINE:
            cycle += word & 0xFFF
            index += 1
        elif operation == PIXEL_CHOICE and (word >> 8) & 0xFF != 0xFF:
            choice = (word >> 16) & 0xFF
            if choice not in [c for _, c in regions]:
                regions.append((cycle, choice))


def run_ring(operations):
    """Ring responses, in send order, with the pixel-cycle anchor of each."""
    ring = RingModel()
    records = []
    anchor = 0
    index = 0

    # Split into segments of fixed ring timing between waits and polls
    segments = [[]]
    while True:
        word = operations[index]
        operation = word >> 28
        index += 1
        if operation == RING_END:
            break
        if operation == RING_SEND:
            segments[-1].append(("send", word, operations[index]))
            index += 1
        elif operation in (RING_WAIT, RING_POLL):
            segments.append([("wait" if operation == RING_WAIT else "poll", word)])
            segments.append([])
        else:
            segments[-1].append(("step", word))

    for segment in segments:
        # Place every item of the segment on its ring cycle
        cycle = 0
        placed = []
        resets = []
        watches = []
        for item in segment:
            if item[0] == "send":
                placed.append((cycle, item))
                cycle += 1
            elif item[0] == "step":
                operation = item[1] >> 28
                if operation == RING_IDLE:
                    cycle += item[1] & 0xFFFF
                elif operation == RING_RESET:
                    resets.append((cycle, item[1] & 0xFFFF))
                elif operation == RING_WATCH:
                    # STATUS reads checked by the testbench alone, one a cycle
                    watches.append((cycle, item[1] & 0xFFFF))
                    cycle += item[1] & 0xFFFF
                else:
                    raise ModelError(f"unknown ring operation {item[1]:#010x}")
            else:
                placed.append((cycle, item))
        for start, length in resets:
            if cycle - start < length + 2:
                raise ModelError("ring reset window runs into a wait or poll")
            for first, count in watches:
                if first <= start + length + 1 and start - 1 <= first + count - 1:
                    raise ModelError("STATUS watch overlaps a ring reset")

        applied = set()
        for cycle, item in placed:
            # A ring reset clears the request, so pending is unknown until the next poll
            for start, length in resets:
                if start <= cycle and start not in applied:
                    applied.add(start)
                    ring.pending = None
            kind = item[0]
            if kind == "wait":
                anchor = item[1] & 0x0FFFFFFF
                continue
            if kind == "poll":
                ring.pending = False
                continue
            word = item[2]
            send_kind = (item[1] >> 24) & 0xF
            tag = (item[1] >> 8) & 0xFF
            ignored = any(start <= cycle <= start + length + 1 for start, length in resets)
            lost = any(cycle + 1 == start for start, length in resets)
            if ignored:
                records.append({"expect": False, "anchor": anchor})
                continue
            fields = word_fields(word)
            if lost:
                # A word in the input register when the reset is asserted is dropped without effect
                records.append({"expect": False, "anchor": anchor})
                continue
            pending_before = ring.pending
            response = ring.act(word, tag)
            status_read = (not fields["done"] and fields["hop"] == 0 and fields["command"] == COMMAND_READ
                           and fields["address"] == ADDRESS_STATUS)
            if (send_kind == SEND_STATUS) != status_read:
                raise ModelError(f"send kind {send_kind} does not match word {word:#010x}")
            if send_kind == SEND_UPDATE and tag not in ring.snapshots:
                raise ModelError(f"update {tag} was not accepted")
            records.append({"expect": True, "word": response, "mask": 0xFFFFFFFF, "anchor": anchor,
                            "status": status_read, "pending": pending_before})
        if len(applied) < len(resets):
            ring.pending = None
    return ring, records


def simulate(memory, orientations=None, log=None):
    """Expected beats and ring responses for one stimulus memory image."""
    if log is None:
        log = []
    datapath = Datapath(orientations or read_orientations())
    pixel_operations = section(memory, 0)
    ring_operations = section(memory, STIMULUS_RING_BASE)

    ring, records = run_ring(ring_operations)
    regions = choice_regions(pixel_operations)
    alternatives = [0, 1] if regions else [0]

    runs = []
    for alternative in alternatives:
        run_log = log if alternative == 0 else []
        model, cycles = run_pixels(datapath, pixel_operations, ring.snapshots, alternative, run_log)
        runs.append((model, model.expected_beats()))

    # Fill in STATUS reads from the pixel side
    for record in records:
        if not record.get("status"):
            continue
        values = []
        for model, _ in runs:
            values.append(model.status_at(record["anchor"]))
        if record["pending"] is None:
            raise ModelError("STATUS read while the pending state is unknown")
        if record["pending"]:
            record["word"] |= STATUS_PENDING
            record["mask"] = ~0x3FF & 0xFFFFFFFF | STATUS_PENDING
            record["window"] = None
            continue
        value, start, end = values[0]
        for other in values[1:]:
            if other[0] != value:
                raise ModelError(f"STATUS at cycle {record['anchor']} differs between alternatives")
            start = max(start, other[1])
            end = min(end, other[2])
        record["word"] |= value
        record["window"] = (start, end)

    beats = merge_alternatives([b for _, b in runs], regions)
    return beats, records, runs[0][0], log


def merge_alternatives(lists, regions):
    """Beats common to every alternative, and the rest tagged by choice."""
    if len(lists) == 1:
        return [(e, 0, 0) for e in lists[0]]
    by_cycle = [{e[0]: e for e in entries} for entries in lists]
    cycles = sorted(set().union(*[set(m) for m in by_cycle]))
    merged = []
    for cycle in cycles:
        present = [m.get(cycle) for m in by_cycle]

        # Frame numbers may differ between alternatives, so compare without them
        keys = [p[:4] if p else None for p in present]
        if all(k == keys[0] for k in keys):
            merged.append((present[0], 0, 0))
            continue
        owners = [c for start, c in regions if start <= cycle]
        if not owners:
            raise ModelError(f"alternatives differ at cycle {cycle}, before any choice")
        for alternative, entry in enumerate(present):
            if entry is not None:
                if entry[3] != 0 and entry[2] != NO_STOP:
                    raise ModelError(f"alternative beat at cycle {cycle} is also cut")
                merged.append((entry, owners[-1], alternative))
    return merged


# Expected files

def expected_words(beats, records):
    words = []
    cursor = None
    attributes = None
    stop = None
    for (cycle, word, stop_cycle, slack, group), choice, alternative in beats:
        wanted = (slack << 24) | (group << 16) | (choice << 8) | alternative
        if wanted != attributes:
            words.append((EXPECT_ATTRIBUTES << 28) | wanted)
            attributes = wanted
        if stop_cycle != stop:
            words.append((EXPECT_STOP << 28) | stop_cycle)
            stop = stop_cycle
        if cycle != cursor:
            words.append((EXPECT_CURSOR << 28) | cycle)
        words.append((EXPECT_BEAT << 28) | word)
        cursor = cycle + 1
    words.append(EXPECT_END << 28)
    if len(words) > EXPECT_RING_BASE:
        raise ModelError("expected beats overflow the testbench memory")

    ring_words = []
    for record in records:
        if not record["expect"]:
            ring_words.append(0)
            continue
        window = record.get("window")
        masked = record["mask"] != 0xFFFFFFFF
        ring_words += [1 | (2 if window else 0) | (4 if masked else 0), record["word"]]
        if masked:
            ring_words.append(record["mask"])
        if window:
            ring_words += list(window)
    if EXPECT_RING_BASE + len(ring_words) > EXPECT_WORDS:
        raise ModelError("ring records overflow the testbench memory")
    return words, ring_words


def write_expected(path, beats, records, title):
    words, ring_words = expected_words(beats, records)
    with open(path, "w") as handle:
        handle.write(f"// {title}\n")
        handle.write("".join(f"{w:x}\n" for w in words))
        handle.write(f"@{EXPECT_RING_BASE:x}\n")
        handle.write("".join(f"{w:x}\n" for w in ring_words))


def summary(model):
    lines = []
    for frame in model.frames:
        stop = "" if frame.stop is None else f", stop at cycle {frame.stop[0]}"
        lines.append(f"frame {frame.index}: {frame.width}x{frame.height} from cycle {frame.start}, "
                     f"update {frame.tag}, {frame.outcome}{stop}")
    return lines


# Self-test

def self_test(orientations):
    datapath = Datapath(orientations)
    failures = 0

    def check(name, seen, wanted):
        nonlocal failures
        state = "ok" if seen == wanted else "FAIL"
        if seen != wanted:
            failures += 1
        print(f"selftest {name}: {state} (seen {seen}, wanted {wanted})")

    def registers(along, across, gain_along, gain_across, coring, overshoot, shift):
        values = {ADDRESS_LINE_WIDTH: 32, ADDRESS_FRAME_HEIGHT: 4, ADDRESS_CORING: coring,
                  ADDRESS_OVERSHOOT: overshoot, ADDRESS_SHIFT: shift}
        for i in range(3):
            values[ADDRESS_ALONG0 + i] = along[i] & 0xFFFF
            values[ADDRESS_ACROSS0 + i] = across[i] & 0xFFFF
        for i in range(16):
            values[ADDRESS_GAIN_ALONG + i] = gain_along
            values[ADDRESS_GAIN_ACROSS + i] = gain_across
        return Config(values)

    def flat(value, centre):
        window = [[value] * 5 for _ in range(5)]
        window[2][2] = centre
        return window

    # Compare kernels 0 and 1 with the table typed from the specification
    if orientations == 8:
        check("kernel 0", shp_tables.kernel(8, 0),
              [[-1, -2, 0, 2, 1], [-3, -4, 0, 4, 3], [-4, -6, 0, 6, 4], [-3, -4, 0, 4, 3], [-1, -2, 0, 2, 1]])
        check("kernel 1", shp_tables.kernel(8, 1),
              [[-2, -3, -2, 0, 1], [-4, -6, -2, 2, 2], [-4, -5, 0, 5, 4], [-2, -2, 2, 6, 4], [-1, 0, 2, 3, 2]])
        check("taps 5", (datapath.across_taps[5], datapath.along_taps[5]),
              ([(0, 1), (-1, 2)], [(-1, 0), (-2, -1)]))

        # Impulse right of the centre
        window = flat(0, 0)
        window[2][3] = 100
        magnitudes = datapath.responses(window)
        check("impulse responses", magnitudes, [600, 500, 400, 200, 0, 200, 400, 500])
        check("impulse direction", datapath.direction(magnitudes), 0)

    # Coherence by the comparison rule
    check("coherence 100/40", Datapath.coherence(100, 40), 9)
    check("coherence 100/50", Datapath.coherence(100, 50), 8)
    check("coherence 3/1", Datapath.coherence(3, 1), 10)
    check("coherence 600/0", Datapath.coherence(600, 0), 15)
    check("coherence 0/0", Datapath.coherence(0, 0), 0)

    # Centre bump, clamped and free
    config = registers((32, -8, -8), (32, -8, -8), 64, 32, 0, 50, 10)
    check("bump clamped", datapath.pixel(flat(100, 200), config), 250)
    config = registers((32, -8, -8), (32, -8, -8), 64, 32, 0, 1023, 10)
    check("bump free", datapath.pixel(flat(100, 200), config), 500)

    # Halves round up in both signs
    config = registers((2, 0, 0), (0, 0, 0), 1, 0, 0, 1023, 10)
    check("round +0.5", datapath.pixel(flat(100, 256), config), 257)
    config = registers((-2, 0, 0), (0, 0, 0), 1, 0, 0, 1023, 10)
    check("round -0.5", datapath.pixel(flat(100, 256), config), 256)

    # Coring swallows a detail at the threshold
    config = registers((2, 0, 0), (0, 0, 0), 1, 0, 8, 1023, 10)
    check("coring at threshold", datapath.pixel(flat(100, 256), config), 256)

    # Saturation at both ends with no shift
    config = registers((127, 0, 0), (0, 0, 0), 255, 0, 0, 1023, 0)
    check("saturate high", datapath.pixel(flat(100, 256), config), 1023)
    config = registers((-128, 0, 0), (0, 0, 0), 255, 0, 0, 1023, 0)
    check("saturate low", datapath.pixel(flat(100, 256), config), 0)

    print(f"selftest {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Sharpener reference model")
    parser.add_argument("stimulus", nargs="?", help="stimulus file (.stim)")
    parser.add_argument("-o", "--output", help="expected file to write")
    parser.add_argument("--beats", action="store_true", help="list the output beats")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    orientations = read_orientations()
    if arguments.selftest:
        sys.exit(0 if self_test(orientations) else 1)
    if not arguments.stimulus:
        parser.error("a stimulus file or --selftest is needed")

    memory = read_hex_file(arguments.stimulus, STIMULUS_WORDS)
    beats, records, model, log = simulate(memory, orientations)
    for line in log + summary(model):
        print(line)
    if arguments.beats:
        for (cycle, word, stop, slack, frame), choice, alternative in beats:
            condition = "" if stop == NO_STOP else f" stop {stop}+{slack}"
            if choice:
                condition += f" choice {choice} outcome {alternative}"
            print(f"completing cycle {cycle}: frame {frame} tdata {word & 0xFFFFF:05x} "
                  f"tuser {(word >> 20) & 1} tlast {(word >> 21) & 1}{condition}")
    print(f"{len(beats)} output beats, {len(records)} ring words")
    if arguments.output:
        write_expected(arguments.output, beats, records, "Generated by model/shp_model.py; do not edit.")


if __name__ == "__main__":
    main()
