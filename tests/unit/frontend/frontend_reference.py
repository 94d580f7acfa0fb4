#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# frontend_reference.py    front-end reference and case writer
# ---------------------------------------------------------------------------
"""Reference of the slope stream, Hessian, classifier and run encoding of
the Marabou-DCC Specification (section 2), and the writer of the front-end
unit test cases."""

import argparse
import math
import os
import random

PIXELS = 2048
BEATS = 512
RUN, END_ROW, END_FRAME = 0, 1, 2

OP_BEAT, OP_CONFIG, OP_WAIT, OP_MBIST, OP_END = 0, 1, 2, 3, 15


# ---------------------------------------------------------------------------
# Pixel arithmetic
# ---------------------------------------------------------------------------

def shift_right(value):
    """Arithmetic shift right by one (toward minus infinity)."""
    return value >> 1


def curvature(window):
    """window[j][i] = (sx, sy) for row y+j-1 and column x+i-1."""
    def sx(i, j):
        return window[j + 1][i + 1][0]

    def sy(i, j):
        return window[j + 1][i + 1][1]

    a = (sx(1, -1) - sx(-1, -1)) + 2 * (sx(1, 0) - sx(-1, 0)) + (sx(1, 1) - sx(-1, 1))
    c = (sy(-1, 1) - sy(-1, -1)) + 2 * (sy(0, 1) - sy(0, -1)) + (sy(1, 1) - sy(1, -1))
    bx = (sx(-1, 1) - sx(-1, -1)) + 2 * (sx(0, 1) - sx(0, -1)) + (sx(1, 1) - sx(1, -1))
    by = (sy(1, -1) - sy(-1, -1)) + 2 * (sy(1, 0) - sy(-1, 0)) + (sy(1, 1) - sy(-1, 1))
    b = shift_right(bx + by)
    m = shift_right(a + c)
    d = shift_right(a - c)
    q = d * d + b * b
    assert q < 1 << 37
    r = math.isqrt(q)
    k1 = m + r
    k2 = m - r
    assert -(1 << 19) <= k2 <= k1 < (1 << 19)
    score = 0 if m < 0 else m >> 2
    return k1, k2, score


def signed20(value):
    value &= (1 << 20) - 1
    return value - (1 << 20) if value & (1 << 19) else value


# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------

class Config:
    def __init__(self, enable=1, lines=8, roi_first=0, roi_last=2047,
                 k1=0x7FFFF, k2=0x7FFFF):
        self.enable = enable
        self.lines = lines
        self.roi_first = roi_first
        self.roi_last = roi_last
        self.k1 = k1
        self.k2 = k2

    def word(self):
        return ((self.lines - 1) | (self.roi_first << 11) | (self.roi_last << 22)
                | ((self.k1 & 0xFFFFF) << 33) | ((self.k2 & 0xFFFFF) << 53)
                | (self.enable << 73))

    def copy(self):
        return Config(self.enable, self.lines, self.roi_first, self.roi_last, self.k1, self.k2)


def flag_row_tokens(rows, y, config, columns):
    """Runs and the end-of-row token of flag row y over the kept columns."""
    tokens = []
    open_run = None
    k1_thresh = signed20(config.k1)
    k2_thresh = signed20(config.k2)
    for x in range(columns):
        flagged = False
        score = 0
        if config.roi_first < x < config.roi_last and 1 <= x <= PIXELS - 2:
            window = [[rows[y + j][x + i] for i in (-1, 0, 1)] for j in (-1, 0, 1)]
            k1, k2, score = curvature(window)
            flagged = k1 >= k1_thresh and k2 >= k2_thresh
        if flagged:
            if open_run is None:
                open_run = [x, x, score, score]
            else:
                open_run[1] = x
                open_run[2] += score
                open_run[3] = max(open_run[3], score)
        elif open_run is not None:
            tokens.append((RUN, y, *open_run))
            open_run = None
    if open_run is not None:
        tokens.append((RUN, y, *open_run))
    tokens.append((END_ROW, y, 0, 0, 0, 0))
    return tokens


def frame_tokens(rows, config, cut=None):
    """Tokens of a frame; cut = (y, b0) for an early start of frame."""
    tokens = []
    if cut is None:
        last_flag_row = config.lines - 2
        cut_row = None
    else:
        y, b0 = cut
        if b0 == 0:
            last_flag_row = y - 2
            cut_row = None
        else:
            last_flag_row = y - 1
            cut_row = (y - 1, 4 * (b0 - 1))
    for flag_row in range(1, last_flag_row + 1):
        columns = PIXELS
        if cut_row is not None and flag_row == cut_row[0]:
            columns = cut_row[1]
        tokens.extend(flag_row_tokens(rows, flag_row, config, columns))
    tokens.append((END_FRAME, 0, 0, 0, 0, 0))
    return tokens


class Reference:
    """Follows the accepted beat stream as the block frames it."""

    def __init__(self):
        self.pending = Config(enable=0)
        self.tokens = []
        self.line_errors = 0
        self.early_sofs = 0
        self.frames = 0
        self.active = None
        self.rows = None
        self.row = 0
        self.beat = 0
        self.held = None

    def configure(self, config):
        self.pending = config.copy()

    def _start(self, sol, pixels):
        self.active = self.pending.copy()
        self.rows = [[None] * PIXELS for _ in range(self.active.lines)]
        self.row = 0
        self.beat = 0
        self._take(sol, pixels)

    def _take(self, sol, pixels):
        if sol != (self.beat == 0):
            self.line_errors += 1
        for k in range(4):
            self.rows[self.row][4 * self.beat + k] = pixels[k]
        self.beat += 1
        if self.beat == BEATS:
            self.beat = 0
            self.row += 1
            if self.row == self.active.lines:
                self.tokens.extend(frame_tokens(self.rows, self.active))
                self.frames += 1
                self.active = None

    def resolve_held(self):
        """The held start-of-frame beat meets the pending configuration."""
        if self.held is not None:
            sol, pixels = self.held
            self.held = None
            if self.pending.enable:
                self._start(sol, pixels)

    def beat_in(self, sof, sol, pixels):
        self.resolve_held()
        if self.active is None:
            if sof and self.pending.enable:
                self._start(sol, pixels)
            return
        if sof:
            self.early_sofs += 1
            self.tokens.extend(frame_tokens(self.rows, self.active, (self.row, self.beat)))
            self.frames += 1
            self.active = None
            self.held = (sol, pixels)
            return
        self._take(sol, pixels)

    def finish(self):
        self.resolve_held()


# ---------------------------------------------------------------------------
# Slope images
# ---------------------------------------------------------------------------

def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def dent_rows(rng, lines, dents=12, noise=40):
    """Slopes of a panel with bowl-shaped dents."""
    centres = [(rng.uniform(0, PIXELS), rng.uniform(-2, lines + 2),
                rng.uniform(3.0, 40.0), rng.uniform(2000, 9000)) for _ in range(dents)]
    rows = []
    for y in range(lines):
        row = []
        for x in range(PIXELS):
            gx = gy = 0.0
            for cx, cy, width, depth in centres:
                dx = x - cx
                dy = y - cy
                if abs(dx) > 4 * width:
                    continue
                weight = depth * math.exp(-(dx * dx + dy * dy) / (2 * width * width)) / width
                gx -= weight * dx / width
                gy -= weight * dy / width
            row.append((clip16(-gx + rng.gauss(0, noise)), clip16(-gy + rng.gauss(0, noise))))
        rows.append(row)
    return rows


def random_rows(rng, lines, span=32768):
    return [[(rng.randrange(-span, span), rng.randrange(-span, span)) for _ in range(PIXELS)]
            for _ in range(lines)]


def extreme_rows(rng, lines):
    values = (-32768, 32767, 0, -1, 1)
    return [[(rng.choice(values), rng.choice(values)) for _ in range(PIXELS)] for _ in range(lines)]


def threshold_for(rows, lines, fraction, rng):
    """Thresholds that flag about the given fraction of interior pixels."""
    k1s, k2s = [], []
    for _ in range(2000):
        y = rng.randrange(1, lines - 1)
        x = rng.randrange(1, PIXELS - 1)
        window = [[rows[y + j][x + i] for i in (-1, 0, 1)] for j in (-1, 0, 1)]
        k1, k2, _ = curvature(window)
        k1s.append(k1)
        k2s.append(k2)
    k1s.sort()
    k2s.sort()
    share = math.sqrt(fraction)
    index = min(len(k1s) - 1, int((1 - share) * len(k1s)))
    return k1s[index] & 0xFFFFF, k2s[index] & 0xFFFFF


# ---------------------------------------------------------------------------
# Case writer
# ---------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.reference = Reference()

    def configure(self, config):
        self.commands.append((OP_CONFIG << 140) | config.word())
        self.reference.configure(config)

    def wait(self, cycles):
        self.commands.append((OP_WAIT << 140) | cycles)

    def mbist(self):
        self.commands.append(OP_MBIST << 140)

    def beat(self, sof, sol, pixels):
        data = 0
        for k, (sx, sy) in enumerate(pixels):
            data |= ((sx & 0xFFFF) | ((sy & 0xFFFF) << 16)) << (32 * k)
        self.commands.append((OP_BEAT << 140) | (sof << 129) | (sol << 128) | data)
        self.reference.beat_in(sof, sol, pixels)

    def frame(self, rows, cut=None, short_line=None):
        """Send rows as beats; cut = (y, b0) ends the stream before that beat
        (the next start of frame comes from the caller); short_line = (y, n)
        sends only n beats of row y, long_line when n > 512."""
        for y, row in enumerate(rows):
            count = BEATS
            if short_line is not None and short_line[0] == y:
                count = short_line[1]
            for b in range(count):
                if cut is not None and (y, b) == cut:
                    return
                index = b % BEATS
                pixels = row[4 * index:4 * index + 4]
                self.beat(int(y == 0 and b == 0), int(b == 0), pixels)

    def write(self, directory):
        self.reference.finish()
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
            for command in self.commands:
                handle.write(f"{command:036x}\n")
            handle.write(f"{OP_END << 140:036x}\n")
        with open(os.path.join(directory, "expected.hex"), "w") as handle:
            for kind, row, first, last, total, peak in self.reference.tokens:
                word = (kind << 76) | (row << 65) | (first << 54) | (last << 43) | (total << 16) | peak
                handle.write(f"{word:020x}\n")
            handle.write("f" * 20 + "\n")
        with open(os.path.join(directory, "counts.hex"), "w") as handle:
            handle.write(f"{self.reference.line_errors:08x}\n")
            handle.write(f"{self.reference.early_sofs:08x}\n")
            handle.write(f"{self.reference.frames:08x}\n")
        runs = sum(1 for token in self.reference.tokens if token[0] == RUN)
        print(f"{self.name}: {len(self.commands)} commands, {runs} runs, "
              f"{self.reference.frames} frames")


def case_full(seed):
    case = Case("full", seed)
    rows = dent_rows(case.rng, 10)
    k1, k2 = threshold_for(rows, 10, 0.05, case.rng)
    case.configure(Config(lines=10, k1=k1, k2=k2))
    case.frame(rows)
    rows = random_rows(case.rng, 6)
    k1, k2 = threshold_for(rows, 6, 0.4, case.rng)
    case.configure(Config(lines=6, k1=k1, k2=k2))
    case.frame(rows)
    rows = extreme_rows(case.rng, 5)
    k1, k2 = threshold_for(rows, 5, 0.3, case.rng)
    case.configure(Config(lines=5, k1=k1, k2=k2))
    case.frame(rows)
    return case


def case_region(seed):
    case = Case("region", seed)
    for first, last in ((512, 1535), (5, 2000), (0, 2047), (1027, 1029), (9, 8), (2046, 2047)):
        rows = random_rows(case.rng, 6, span=4000)
        k1, k2 = threshold_for(rows, 6, 0.35, case.rng)
        case.configure(Config(lines=6, roi_first=first, roi_last=last, k1=k1, k2=k2))
        case.frame(rows)
    return case


def case_early(seed):
    case = Case("early", seed)
    lines = 7
    rows = random_rows(case.rng, lines, span=3000)
    k1, k2 = threshold_for(rows, lines, 0.35, case.rng)
    config = Config(lines=lines, k1=k1, k2=k2)
    case.configure(config)
    # (row, beat) of each early start of frame, then a full frame
    for cut in ((4, 100), (3, 0), (2, 1), (1, 7), (5, 511), (3, 2), (0, 9), (2, 0)):
        case.frame(rows, cut=cut)
        rows = random_rows(case.rng, lines, span=3000)
        case.frame(rows)
    # held start of frame meeting ENABLE low: discarded with its frame
    case.frame(rows, cut=(3, 50))
    case.configure(Config(enable=0, lines=lines, k1=k1, k2=k2))
    case.frame(rows)
    case.configure(config)
    case.frame(rows)
    return case


def case_lines(seed):
    case = Case("lines", seed)
    rows = random_rows(case.rng, 8, span=3000)
    k1, k2 = threshold_for(rows, 8, 0.35, case.rng)
    # beats before the first start of frame and with ENABLE low are dropped
    case.configure(Config(enable=0, lines=8, k1=k1, k2=k2))
    case.frame(rows[:2])
    case.configure(Config(lines=8, k1=k1, k2=k2))
    for b in range(20):
        case.beat(0, int(b == 0), rows[0][4 * b:4 * b + 4])
    # short row 2 and long row 5
    case.frame(rows, short_line=(2, 500))
    case.frame(rows, short_line=(5, 530))
    for lines in (1, 2, 3):
        case.configure(Config(lines=lines, k1=k1, k2=k2))
        case.frame(rows[:lines])
    return case


def case_steady(seed):
    case = Case("steady", seed)
    rows = dent_rows(case.rng, 6)
    k1, k2 = threshold_for(rows, 6, 0.05, case.rng)
    case.configure(Config(lines=6, k1=k1, k2=k2))
    case.frame(rows)
    case.mbist()
    case.frame(rows)
    return case


CASES = {
    "full": case_full,
    "region": case_region,
    "early": case_early,
    "lines": case_lines,
    "steady": case_steady,
}


# ---------------------------------------------------------------------------
# Lane vectors
# ---------------------------------------------------------------------------

def write_lane_vectors(directory, count, seed):
    """Windows with thresholds at k1 and k2 and one either side, so that the
    flag checks the square root bit for bit."""
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "lane_vectors.hex"), "w") as handle:
        for index in range(count):
            mode = index % 4
            if mode == 0:
                values = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(9)]
            elif mode == 1:
                choice = (-32768, 32767, 0, -1, 1, -32767)
                values = [(rng.choice(choice), rng.choice(choice)) for _ in range(9)]
            elif mode == 2:
                values = [(rng.randrange(-64, 64), rng.randrange(-64, 64)) for _ in range(9)]
            else:
                shift = rng.randrange(0, 16)
                values = [(rng.randrange(-32768, 32768) >> shift, rng.randrange(-32768, 32768) >> shift)
                          for _ in range(9)]
            window = [values[0:3], values[3:6], values[6:9]]
            k1, k2, score = curvature(window)
            k1_thresh = k1 + rng.choice((-1, 0, 0, 1))
            k2_thresh = k2 + rng.choice((-1, 0, 0, 1))
            k1_thresh = max(-(1 << 19), min((1 << 19) - 1, k1_thresh))
            k2_thresh = max(-(1 << 19), min((1 << 19) - 1, k2_thresh))
            flag = int(k1 >= k1_thresh and k2 >= k2_thresh)
            word = 0
            for position, (sx, sy) in enumerate(values):
                word |= ((sx & 0xFFFF) | ((sy & 0xFFFF) << 16)) << (32 * position)
            word |= (k1_thresh & 0xFFFFF) << 288
            word |= (k2_thresh & 0xFFFFF) << 308
            word |= flag << 328
            word |= score << 329
            handle.write(f"{word:088x}\n")
        handle.write("f" * 88 + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lane-vectors", type=int, default=20000)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    write_lane_vectors(os.path.join(arguments.out, "lane"), arguments.lane_vectors, arguments.seed)
    for name in arguments.cases:
        CASES[name](arguments.seed).write(os.path.join(arguments.out, name))


if __name__ == "__main__":
    main()
