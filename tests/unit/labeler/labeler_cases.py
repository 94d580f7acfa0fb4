#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# labeler_cases.py    run-labeler bench cases and event check
# ---------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from labeler_reference import EventEffect, Reference, Run  # noqa: E402

TOKEN_RUN, TOKEN_END_ROW, TOKEN_END_FRAME = 0, 1, 2
FIRST_COLUMN, LAST_COLUMN = 1, 2046
TOKEN_LIMIT = 1 << 17

# ---------------------------------------------------------------------------
# Frame shapes (rows of (first, last))
# ---------------------------------------------------------------------------


def random_row(rng, gap_max, length_max, start=FIRST_COLUMN, stop=LAST_COLUMN):
    runs = []
    column = start + rng.randint(0, gap_max)
    while column <= stop:
        last = min(column + rng.randint(0, length_max - 1), stop)
        runs.append((column, last))
        column = last + 1 + rng.randint(1, gap_max)
    return runs


def random_frame(rng, rows, gap_max, length_max):
    return [random_row(rng, gap_max, length_max) for _ in range(rows)]


def dense_frame(rng, rows):
    # one- and two-pixel runs with one-pixel gaps, several hundred a row
    return [random_row(rng, 1 if rng.random() < 0.7 else 2, 2) for _ in range(rows)]


def bounded_frame(rng, rows, count):
    # rows of at most `count` runs spread over the line
    frame = []
    for _ in range(rows):
        width = (LAST_COLUMN - FIRST_COLUMN + 1) // count
        runs = []
        for k in range(count):
            base = FIRST_COLUMN + k * width
            first = base + rng.randint(0, width // 2)
            last = min(first + rng.randint(0, width // 2 - 2), base + width - 2)
            runs.append((first, last))
        frame.append(runs)
    return frame


def comb_frame(rng, teeth, spacing=2):
    # separate teeth joined by one long run, then a second comb below
    rows = []
    start = rng.randint(FIRST_COLUMN, 200)
    tooth = [(start + spacing * k, start + spacing * k) for k in range(teeth)]
    rows.append(tooth)
    rows.append(tooth)
    rows.append([(start, start + spacing * (teeth - 1))])
    rows.append([(start + spacing * k, start + spacing * k) for k in range(0, teeth, 2)])
    rows.append([(start - 1, start + spacing * (teeth - 1) + 1)])
    return rows


def staircase_frame(count):
    # Bars start right to left, so a run joining them from the left meets
    # ever smaller roots and every previous best loses in turn.
    rows = []
    columns = [LAST_COLUMN - 1 - 4 * k for k in range(count)]
    for row in range(count):
        rows.append([(columns[k], columns[k]) for k in range(row, -1, -1)])
        rows[-1].sort()
    rows.append([(columns[-1], columns[0])])
    rows.append([(columns[-1], columns[-1]), (columns[0], columns[0])])
    rows.append([(columns[-1], columns[0])])
    return rows


def zigzag_frame(rng, rows):
    # short runs that join neighbours of the row above one or two runs apart
    frame = [[(c, c + 1) for c in range(FIRST_COLUMN, 1200, 4)]]
    for _ in range(rows - 1):
        offset = rng.randint(0, 3)
        frame.append([(c, c + rng.randint(0, 3)) for c in range(FIRST_COLUMN + offset, 1200, 6)])
    return frame


def runs_of(columns):
    runs = []
    for column in sorted(columns):
        if runs and column == runs[-1][1] + 1:
            runs[-1] = (runs[-1][0], column)
        else:
            runs.append((column, column))
    return runs


def bars_frame(rng):
    # Bars that start on random rows, joined in pairs here and there, give a
    # row with repeated labels in random order. One long run then joins them
    # all, so losers meet several later merges while lookups still arrive.
    count = rng.randint(10, 60)
    columns = sorted(rng.sample(range(10, 2000, 3), count))
    starts = [rng.randint(0, 8) for _ in columns]
    rows = []
    for row in range(12):
        pixels = {c for c, start in zip(columns, starts) if start <= row}
        if row >= 2 and rng.random() < 0.6:
            for _ in range(rng.randint(1, 4)):
                k = rng.randrange(count - 1)
                if starts[k] <= row and starts[k + 1] <= row:
                    pixels.update(range(columns[k], columns[k + 1] + 1))
        rows.append(runs_of(pixels))
    rows.append([(columns[0], columns[-1])])
    rows.append(runs_of({c for c in columns if rng.random() < 0.5}))
    rows.append([(columns[0] - 1, columns[-1] + 1)])
    return rows


def nested_frame(rng):
    # The cursor is run up to 481 so that a U takes a high label, then wraps,
    # so that bars inside the U take labels 1 to 3. The first run below beats
    # the U and then its own winner while the lookup of the U's second arm
    # is still on its way.
    rows = []
    for row in range(8):
        rows.append([(c, c) for c in range(1000 + 4 * (row % 2), 1480, 8)])
    left, right = 400, 470
    inner = [440, 420, 455]
    rows.append([(left, right)] + [(c, c) for c in range(1000, 1240, 8)])
    rows.append([(left, left), (right, right)])
    for count in range(1, 4):
        columns = [left, right] + inner[:count]
        rows.append([(c, c) for c in sorted(columns)])
    rows.append([(c, c) for c in sorted([left, right] + inner)])
    shift = rng.randint(0, 1)
    rows.append([(left - 1 - shift, inner[0] + 1), (right - 1, right + shift)])
    rows.append([(left, right)])
    return rows


def many_blobs_frame(rng, rows):
    # small blobs that close after one or two rows, over 511 in the frame
    frame = []
    for row in range(rows):
        frame.append([] if row % 3 == 2 else random_row(rng, 40, 6))
    return frame


def exhaustion_frame(rng):
    # 600 single pixels use up every label, then a row of pair merges that
    # also needs new labels
    rows = []
    rows.append([(c, c) for c in range(FIRST_COLUMN, FIRST_COLUMN + 1200, 2)])
    second = [(c, c + 2) for c in range(FIRST_COLUMN, FIRST_COLUMN + 400, 4)]
    second += [(c, c) for c in range(1400, 1600, 3)]
    rows.append(second)
    rows.append(random_row(rng, 3, 3))
    rows.append([(c, c) for c in range(FIRST_COLUMN, 2000, 2)])
    rows.append(random_row(rng, 2, 2))
    rows.append([])
    rows.append(random_row(rng, 8, 4))
    return rows


def every_other(start, stop=2047):
    return [(c, c) for c in range(start, stop + 1, 2)]


def widest_frame():
    # Rows of 1,024 runs (every other column from 0) and of 1,023 (every
    # other column from 1 to 2045), as checkerboards and under bars, with a
    # bar, an empty row and a sparse row after them. Nothing is dropped.
    bar = [(0, 2047)]
    return [bar, every_other(0), every_other(1), every_other(0),
            every_other(1, 2045), every_other(2, 2046), bar,
            every_other(0), bar, every_other(1, 2045), [], [(10, 20), (1500, 1530)]]


def widest_drop_frame():
    # the same rows with no bar above them, so labels run out
    return [every_other(0), every_other(1), every_other(1, 2045), every_other(0), [(0, 2047)]]


# ---------------------------------------------------------------------------
# Case file
# ---------------------------------------------------------------------------


def with_fields(rng, frame, first_row):
    rows = []
    for index, runs in enumerate(frame):
        row = first_row + index
        full = []
        for first, last in runs:
            length = last - first + 1
            peak = rng.randint(0, 65535)
            total = rng.randint(peak, peak * length) if rng.random() < 0.9 else peak * length
            full.append(Run(row, first, last, total, peak))
        rows.append((row, full))
    return rows


def build_frames(rng, kind):
    frames = []
    if kind == "throughput":
        for _ in range(2):
            frames.append(bounded_frame(rng, 8, 256))
        frames.append(bounded_frame(rng, 6, 128))
        return frames
    frames.append(random_frame(rng, 8, 30, 20))
    frames.append([])
    frames.append(comb_frame(rng, rng.randint(3, 60)))
    frames.append(staircase_frame(rng.randint(5, 14)))
    frames.append(dense_frame(rng, 6))
    frames.append(zigzag_frame(rng, 8))
    frames.append(random_frame(rng, 1, 10, 10))
    frames.append(many_blobs_frame(rng, 60))
    frames.append(exhaustion_frame(rng))
    frames.append(random_frame(rng, 12, 6, 8))
    frames.append(bounded_frame(rng, 6, rng.randint(100, 256)))
    for _ in range(4):
        frames.append(bars_frame(rng))
    frames.append(nested_frame(rng))
    frames.append(widest_frame())
    frames.append(widest_drop_frame())
    rng.shuffle(frames)
    return frames


def generate(seed, kind, out):
    rng = random.Random(seed)
    reference = Reference()
    tokens = []
    frame_count = 0
    for frame in build_frames(rng, kind):
        first_row = rng.randint(1, 40)
        rows = with_fields(rng, frame, first_row)
        reference.frame(rows)
        for row, runs in rows:
            for run in runs:
                tokens.append((TOKEN_RUN, row, run.first, run.last, run.sum, run.peak))
            tokens.append((TOKEN_END_ROW, row, 0, 0, 0, 0))
        tokens.append((TOKEN_END_FRAME, 0, 0, 0, 0, 0))
        frame_count += 1
    assert len(tokens) < TOKEN_LIMIT

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "tokens.hex"), "w") as handle:
        for kind_code, row, first, last, total, peak in tokens:
            word = (kind_code << 76 | row << 65 | first << 54 | last << 43
                    | total << 16 | peak)
            handle.write(f"{word:020x}\n")
        handle.write("f" * 20 + "\n")
    with open(os.path.join(out, "expected.txt"), "w") as handle:
        handle.write(f"frames {frame_count}\n")
        handle.write(f"drops {reference.drops}\n")
        for blob in reference.blobs:
            handle.write("blob " + " ".join(str(v) for v in blob) + "\n")
        for (row, first), label in sorted(reference.labels.items()):
            handle.write(f"label {row} {first} {label}\n")
    cross_check(tokens, reference)
    print(f"{out}: {len(tokens)} tokens, {frame_count} frames, "
          f"{len(reference.blobs)} blobs, {reference.drops} drops")


def cross_check(tokens, reference):
    # The block model, when present, must label the frames the same way.
    model_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model")
    sys.path.insert(0, os.path.abspath(model_dir))
    try:
        import dcc_model
    except ImportError:
        print("block model not found, cross-check skipped")
        return
    blobs = []
    drops = 0
    rows = []
    for kind_code, row, first, last, total, peak in tokens:
        if kind_code == TOKEN_RUN:
            if not rows or rows[-1][0] != row:
                rows.append((row, []))
            rows[-1][1].append((first, last, total, peak))
        elif kind_code == TOKEN_END_ROW:
            if not rows or rows[-1][0] != row:
                rows.append((row, []))
        else:
            if rows:
                result = dcc_model.label_rows([runs for _, runs in rows], rows[0][0])
                blobs.extend(tuple(blob) for blob in result.blobs)
                drops += result.drops
            rows = []
    mine = [tuple(blob) for blob in reference.blobs]
    if blobs != mine or drops != reference.drops:
        raise SystemExit("block model and bench reference disagree")
    print("block model agrees with the bench reference")


# ---------------------------------------------------------------------------
# Check of a simulation
# ---------------------------------------------------------------------------


def check(out, row_limit):
    expected_blobs = []
    expected_labels = {}
    expected = {}
    with open(os.path.join(out, "expected.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "blob":
                expected_blobs.append(tuple(int(v) for v in fields[1:]))
            elif fields[0] == "label":
                expected_labels[(int(fields[1]), int(fields[2]))] = int(fields[3])
            else:
                expected[fields[0]] = int(fields[1])

    effect = EventEffect()
    summary = {}
    with open(os.path.join(out, "events.log")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "ev":
                effect.apply(*(int(v) for v in fields[1:]))
            elif fields[0] == "summary":
                summary[fields[1]] = int(fields[2])

    errors = list(effect.errors[:10])
    blobs = [tuple(blob) for blob in effect.blobs]
    if blobs != expected_blobs:
        for index, (got, want) in enumerate(zip(blobs, expected_blobs)):
            if got != want:
                errors.append(f"blob {index}: got {got}, expected {want}")
                break
        if len(blobs) != len(expected_blobs):
            errors.append(f"{len(blobs)} blobs, expected {len(expected_blobs)}")
    if effect.records:
        errors.append(f"{len(effect.records)} records never closed")
    for key, label in expected_labels.items():
        if effect.labels.get(key) != label:
            errors.append(f"run at row {key[0]} column {key[1]}: label "
                          f"{effect.labels.get(key)}, expected {label}")
            break
    if len(effect.labels) != len(expected_labels):
        errors.append(f"{len(effect.labels)} labeled runs, expected {len(expected_labels)}")
    for name in ("frames", "drops"):
        if summary.get(name) != expected[name]:
            errors.append(f"{name}: {summary.get(name)}, expected {expected[name]}")
    if row_limit and summary.get("row_cycles_max", row_limit + 1) > row_limit:
        errors.append(f"a row took {summary.get('row_cycles_max')} cycles, limit {row_limit}")
    if summary.get("errors", 1) != 0:
        errors.append(f"testbench reported {summary.get('errors')} errors")

    if errors:
        for error in errors:
            print("ERROR", error)
        print(f"FAIL {out}")
        return 1
    print(f"PASS {out}: {len(blobs)} blobs, {len(effect.labels)} runs, "
          f"{summary['drops']} drops, {summary.get('cycles')} cycles, "
          f"longest row {summary.get('row_cycles_max')} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("generate", "check"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kind", default="mixed", choices=("mixed", "throughput"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--row-limit", type=int, default=0)
    args = parser.parse_args()
    if args.action == "generate":
        generate(args.seed, args.kind, args.out)
        return 0
    return check(args.out, args.row_limit)


if __name__ == "__main__":
    sys.exit(main())
