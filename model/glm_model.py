#!/usr/bin/env python3
import argparse
import sys

LANES = 4
BAND_WIDTH = 64
TILE_HEIGHT = 64
TEST_LEVELS = 32
LATENCY = 10
PAIRING_DEPTH = 8
RECOVERY_CYCLES = 1024

# Readiness after reset release, in cycles. Beats in between cannot be
# predicted and are reported.
INIT_MIN = 256
INIT_MAX = 272

# Latest table write end after the last pixel of its tile row, and the
# earliest curve arrival.
TABLE_LATEST = 1800
CURVE_EARLIEST = 300

SYNC_CODE = 0xA5
REG_MIN_COUNT = 0x01
REG_MAX_SPREAD = 0x02
REG_FRAME_HEIGHT = 0x03
RESET_CONFIG = {REG_MIN_COUNT: 16, REG_MAX_SPREAD: 320, REG_FRAME_HEIGHT: 4}
CONFIG_MASK = {REG_MIN_COUNT: 0x1FFF, REG_MAX_SPREAD: 0x3FF, REG_FRAME_HEIGHT: 0xF}

ERROR_BUILD = 1
ERROR_APPLY = 2
ERROR_TABLE = 4
ERROR_CONFIG = 8


# CONSTANTS OF THE CURVE

def level_centre(r, points):
    return (1024 * r + 512) // points - 2


def min_step(points):
    return 256 // points


def recip(k):
    return (65536 + k // 2) // k


def reference_level(ref, points):
    return (ref * points) >> 8


def test_level(test):
    return test >> 3


def clamp(value, low, high):
    return max(low, min(high, value))


# PERCENTILE SCAN

def percentiles(counts):
    total = sum(counts)
    if total == 0:
        return total, None
    points = []
    for q in (1, 2, 3):
        target = (total * q) >> 2
        below = 0
        for t, count in enumerate(counts):
            if below + count > target:
                frac = target - below
                points.append(32 * t - 2 + (32 * frac) // count)
                break
            below += count
    return total, points


# CURVE FIT

def level_offsets(histogram, min_count, max_spread, points):
    offsets = []
    for r in range(points):
        total, p = percentiles(histogram[r])
        valid = total > 0 and total >= min_count and p[2] - p[0] <= max_spread
        offsets.append(p[1] - level_centre(r, points) if valid else None)
    return offsets


def fill_offsets(offsets):
    valid = [r for r, d in enumerate(offsets) if d is not None]
    if not valid:
        return [0] * len(offsets)
    filled = []
    for r, d in enumerate(offsets):
        if d is not None:
            filled.append(d)
            continue
        below = [a for a in valid if a < r]
        above = [b for b in valid if b > r]
        if below and above:
            a = below[-1]
            b = above[0]
            step = (offsets[b] - offsets[a]) * (r - a) * recip(b - a) + 32768
            filled.append(offsets[a] + (step >> 16))
        elif below:
            filled.append(offsets[below[-1]])
        else:
            filled.append(offsets[above[0]])
    return filled


def smooth_offsets(offsets):
    last = len(offsets) - 1
    smoothed = []
    for r in range(len(offsets)):
        left = offsets[max(r - 1, 0)]
        right = offsets[min(r + 1, last)]
        smoothed.append((left + 2 * offsets[r] + right + 2) >> 2)
    return smoothed


def monotonic_curve(smoothed, points):
    curve = []
    for r, e in enumerate(smoothed):
        value = clamp(level_centre(r, points) + e, 0, 1023)
        if r > 0:
            value = max(value, curve[-1] + min_step(points))
        curve.append(value)
    return curve


def fit_curve(histogram, min_count, max_spread, points):
    offsets = level_offsets(histogram, min_count, max_spread, points)
    return monotonic_curve(smooth_offsets(fill_offsets(offsets)), points)


# LOOKUP TABLE EXPANSION

def expand_table(curve):
    points = len(curve)
    centre = [level_centre(r, points) for r in range(points)]
    slopes = []
    for r in range(points - 1):
        spacing = centre[r + 1] - centre[r]
        slopes.append((4096 * spacing) // (curve[r + 1] - curve[r]))
    table = []
    for v in range(256):
        x = 4 * v
        if x < curve[0]:
            y = centre[0] - (curve[0] - x)
        elif x >= curve[-1]:
            y = centre[-1] + (x - curve[-1])
        else:
            r = max(k for k in range(points - 1) if curve[k] <= x)
            y = centre[r] + (((x - curve[r]) * slopes[r]) >> 12)
        table.append(clamp(y, 0, 1023))
    return table


def table_words(columns):
    words = []
    for lane in range(LANES):
        left = columns[max(lane - 1, 0)]
        own = columns[lane]
        right = columns[min(lane + 1, LANES - 1)]
        words.append([left[v] | own[v] << 10 | right[v] << 20 for v in range(256)])
    return words


# INTERPOLATION

def weight(position):
    return ((~position >> 5) & 1) << 6 | (position & 31) << 1 | 1


def word_pair(word, x):
    if x < 32:
        return word & 0x3FF, (word >> 10) & 0x3FF
    return (word >> 10) & 0x3FF, (word >> 20) & 0x3FF


def interpolate(upper_word, lower_word, x, y):
    wx = weight(x)
    wy = weight(y)
    upper_left, upper_right = word_pair(upper_word, x)
    lower_left, lower_right = word_pair(lower_word, x)
    upper = upper_left * (128 - wx) + upper_right * wx
    lower = lower_left * (128 - wx) + lower_right * wx
    return (upper * (128 - wy) + lower * wy + 8192) >> 14


def table_rows(g, y, first, last):
    if y < 32:
        return (g if first else g - 1), g
    return g, (g if last else g + 1)


# STIMULUS

def read_stimulus(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split('//', 1)[0].split()
            words.extend(int(w, 16) for w in text)
    if len(words) % 6:
        raise ValueError(f'{path}: {len(words)} words is not a whole number of records')
    records = []
    for i in range(0, len(words), 6):
        count, rst_n, build_control, build_data, apply_control, apply_data = words[i:i + 6]
        records.append({
            'count': count,
            'rst_n': rst_n & 1,
            'build_tvalid': build_control & 1,
            'build_sof': (build_control >> 1) & 1,
            'build_config': (build_control >> 2) & 1,
            'build_tlast': (build_control >> 3) & 1,
            'build_tdata': build_data,
            'apply_tvalid': apply_control & 1,
            'apply_tuser': (apply_control >> 1) & 1,
            'apply_tlast': (apply_control >> 2) & 1,
            'apply_tdata': apply_data,
        })
    return records


# UNIT MODEL

class Entry:
    def __init__(self, g0, height, recorded):
        self.g0 = g0
        self.height = height
        self.recorded = recorded
        self.completed = 0
        self.failed = False


class GlmModel:
    def __init__(self, points=32):
        self.points = points
        self.outputs = []
        self.warnings = []
        self.cycle = 0
        self.in_reset = True
        self.seen_reset = False
        self.restart()

    def warn(self, text, cycle=None):
        self.warnings.append(f'cycle {self.cycle if cycle is None else cycle}: {text}')

    def restart(self):
        self.error = 0
        self.ready = False
        self.release = None
        self.pending = dict(RESET_CONFIG)
        self.active = dict(RESET_CONFIG)
        self.queue = []
        self.pairing_lost = None    # cycle of the start of frame that found the entries full
        self.next_g0 = 0
        self.tables = {}
        self.table_done = {}
        self.first_read = {}
        self.finished = {}
        self.reading = set()
        self.now_reading = set()
        self.last_build_sof = None
        self.height_before_sof = None

        # BUILD SIDE
        self.build_started = False
        self.build_frame = None
        self.recovering_since = None
        self.tile_index = 0
        self.build_row = 0
        self.build_column = 0
        self.histograms = None
        self.thresholds = None

        # APPLY SIDE
        self.apply_started = False
        self.apply_frame = None
        self.apply_height = 0
        self.apply_row = 0
        self.apply_column = 0

    def step(self, record):
        if not record['rst_n']:
            if not self.in_reset:
                self.check_windows()
                self.outputs = [o for o in self.outputs if o[0] < self.cycle]
            self.in_reset = True
            self.seen_reset = True
            self.restart()
            return
        if not self.seen_reset:
            self.warn('stimulus starts without a reset')
            self.seen_reset = True
        if self.in_reset:
            self.in_reset = False
            self.release = self.cycle
        if not self.ready and self.cycle - self.release >= INIT_MAX:
            self.ready = True
        active = record['build_tvalid'] or record['apply_tvalid']
        if not self.ready:
            if active and self.cycle - self.release >= INIT_MIN:
                self.warn('beat while stat_ready may be rising')
            return
        if record['build_tvalid']:
            self.build_beat(record)
        if record['apply_tvalid']:
            self.apply_beat(record)

    def wait_ready(self, record):
        if not record['rst_n']:
            self.warn('wait for stat_ready during reset')
            return
        self.in_reset = False
        self.ready = True

    # CONFIGURATION

    def config_beat(self, data):
        sync = (data >> 56) & 0xFF
        address = (data >> 48) & 0xFF
        if sync != SYNC_CODE or address not in CONFIG_MASK:
            self.error |= ERROR_CONFIG
            return
        self.pending[address] = data & 0xFFFFFFFF & CONFIG_MASK[address]

    # BUILD FRAMING

    def build_beat(self, record):
        if record['build_config']:
            self.config_beat(record['build_tdata'])
            return
        if record['build_sof']:
            self.build_sof(record)
            return
        if self.recovering_since is not None:
            return
        if self.build_frame is None:
            if self.build_started:
                self.build_error()
            return
        self.build_pixel(record)

    def build_sof(self, record):
        # Every start of frame makes the pending configuration active and
        # advances g0. All but one that finds the entries full record an
        # entry, with no completed tile row unless a normal frame begins.
        self.last_build_sof = self.cycle
        self.height_before_sof = self.active[REG_FRAME_HEIGHT]
        self.active = dict(self.pending)
        height = self.active[REG_FRAME_HEIGHT] or 16
        entry = Entry(self.next_g0, height, self.cycle)
        self.next_g0 += height
        if len(self.queue) >= PAIRING_DEPTH:
            self.build_error()
            if self.pairing_lost is None:
                self.pairing_lost = self.cycle
            return
        self.queue.append(entry)
        self.build_started = True
        if self.recovering_since is not None:
            if self.cycle - self.recovering_since < RECOVERY_CYCLES:
                entry.failed = True
                return
            self.recovering_since = None
        if self.build_frame is not None:
            self.build_error()
            entry.failed = True
            return
        self.build_frame = entry
        self.tile_index = 0
        self.build_row = 0
        self.build_column = 0
        self.histograms = None
        self.build_pixel(record)

    def build_error(self):
        self.error |= ERROR_BUILD
        if self.build_frame is not None:
            self.build_frame.failed = True
        self.build_frame = None
        self.histograms = None
        self.recovering_since = self.cycle

    def build_pixel(self, record):
        last = self.build_column == BAND_WIDTH - 1
        if record['build_tlast'] != last:
            self.build_error()
            return
        if self.histograms is None:
            self.histograms = [[[0] * TEST_LEVELS for _ in range(self.points)] for _ in range(LANES)]
            self.thresholds = (self.active[REG_MIN_COUNT], self.active[REG_MAX_SPREAD])
        data = record['build_tdata']
        for lane in range(LANES):
            ref = (data >> (16 * lane)) & 0xFF
            test = (data >> (16 * lane + 8)) & 0xFF
            self.histograms[lane][reference_level(ref, self.points)][test_level(test)] += 1
        self.build_column += 1
        if not last:
            return
        self.build_column = 0
        self.build_row += 1
        if self.build_row < TILE_HEIGHT:
            return
        self.build_row = 0
        self.finish_tile_row()

    def finish_tile_row(self):
        frame = self.build_frame
        g = frame.g0 + self.tile_index
        min_count, max_spread = self.thresholds
        columns = [expand_table(fit_curve(h, min_count, max_spread, self.points)) for h in self.histograms]
        self.tables[g] = table_words(columns)
        self.table_done[g] = self.cycle
        frame.completed += 1
        self.histograms = None
        self.tile_index += 1
        if self.tile_index == frame.height:
            self.build_frame = None

    # APPLY FRAMING

    def apply_beat(self, record):
        if record['apply_tuser']:
            if self.apply_frame is not None:
                self.error |= ERROR_APPLY
            self.apply_sof()
        elif self.apply_frame is None:
            if self.apply_started:
                self.error |= ERROR_APPLY
            return
        last = self.apply_column == BAND_WIDTH - 1
        if record['apply_tlast'] != last:
            self.error |= ERROR_APPLY
        pixels = self.correct(record['apply_tdata'])
        self.track_tables()
        data = sum(p << (10 * lane) for lane, p in enumerate(pixels))
        self.outputs.append((self.cycle + LATENCY, data, record['apply_tuser'], record['apply_tlast']))
        self.apply_column += 1
        if not last:
            return
        self.apply_column = 0
        self.apply_row += 1
        if self.apply_row == TILE_HEIGHT * self.apply_height:
            self.apply_frame = None
            self.track_tables()

    def apply_sof(self):
        # An entry recorded at this same edge is not seen yet, and pairing is
        # lost from the first apply start of frame after the overflow.
        self.apply_started = True
        self.apply_row = 0
        self.apply_column = 0
        entry = None
        if self.queue and self.queue[0].recorded < self.cycle:
            entry = self.queue.pop(0)
        if self.pairing_lost is not None and self.cycle > self.pairing_lost:
            entry = None
        if entry is not None:
            self.apply_frame = entry
            self.apply_height = entry.height
            return
        # An unpaired frame takes the height that was active before a build
        # start of frame at the same edge.
        height = self.active[REG_FRAME_HEIGHT]
        if self.last_build_sof == self.cycle:
            height = self.height_before_sof
        self.error |= ERROR_APPLY
        self.apply_frame = 'unpaired'
        self.apply_height = height or 16

    def correct(self, data):
        values = [(data >> (8 * lane)) & 0xFF for lane in range(LANES)]
        frame = self.apply_frame
        self.now_reading = set()
        if frame == 'unpaired':
            return [4 * v for v in values]
        x = self.apply_column
        y = self.apply_row % TILE_HEIGHT
        tile = self.apply_row // TILE_HEIGHT
        g = frame.g0 + tile
        upper, lower = table_rows(g, y, tile == 0, tile == frame.height - 1)
        self.now_reading = {upper, lower}
        for t in self.now_reading:
            self.first_read.setdefault(t, self.cycle)
        limit = frame.g0 + (frame.completed if frame.failed else frame.height)
        if upper >= limit or lower >= limit:
            return [4 * v for v in values]
        for t in {upper, lower}:
            self.check_table_ready(t)
        if upper not in self.tables or lower not in self.tables:
            return [4 * v for v in values]
        upper_words = self.tables[upper]
        lower_words = self.tables[lower]
        return [interpolate(upper_words[lane][v], lower_words[lane][v], x, y) for lane, v in enumerate(values)]

    # TABLE WINDOWS
    # The apply stream is done with a table at the first beat that no longer
    # reads it, or at the last beat of its frame.

    def track_tables(self):
        reading = self.now_reading if self.apply_frame is not None else set()
        for t in self.reading - reading:
            self.finished[t] = self.cycle
        self.reading = reading

    def check_table_ready(self, g):
        done = self.table_done.get(g)
        if done is None or self.cycle <= done + TABLE_LATEST:
            self.warn(f'table {g} read before its write surely ended')

    def check_windows(self):
        # A table waits for the apply stream to finish with the table three
        # rows earlier in its bank, which also holds up the curve buffer.
        for g, done in sorted(self.table_done.items()):
            if g < 3:
                continue
            if g - 3 not in self.finished:
                if g in self.first_read or g + 1 in self.table_done:
                    self.warn(f'window of table {g} follows table {g - 3}, which the apply stream never finished', done)
                continue
            opened = self.finished[g - 3] + 8
            if g in self.first_read and self.first_read[g] <= max(done, opened) + TABLE_LATEST:
                self.warn(f'table {g} may miss its write window', self.first_read[g])
            following = self.table_done.get(g + 1)
            if following is not None and following + CURVE_EARLIEST <= opened + TABLE_LATEST:
                self.warn(f'curve of tile row {g + 1} may find the curve buffer full', following)

    # RUN

    def run(self, records):
        for record in records:
            if record['count'] == 0:
                self.wait_ready(record)
                continue
            for _ in range(record['count']):
                self.step(record)
                self.cycle += 1
        self.check_windows()
        self.outputs.sort()
        return self.outputs, self.error


def expected_lines(outputs, error):
    lines = [f'beat {cycle} {data:010x} {tuser} {tlast}' for cycle, data, tuser, tlast in outputs]
    lines.append(f'error {error:x}')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Reference model of the gray-level matching unit.')
    parser.add_argument('stimulus')
    parser.add_argument('--curve-points', type=int, default=32)
    args = parser.parse_args()
    model = GlmModel(args.curve_points)
    outputs, error = model.run(read_stimulus(args.stimulus))
    for line in expected_lines(outputs, error):
        print(line)
    for text in model.warnings:
        print(f'warning: {text}', file=sys.stderr)
    return 1 if model.warnings else 0


if __name__ == '__main__':
    sys.exit(main())
