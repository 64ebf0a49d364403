#!/usr/bin/env python3
"""Writes the testbench's cases in tests/cases/ from the reference model, or checks them."""

import argparse
import math
import os
import random
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mctf
from mctf import TILE, Vector, clip, grid

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FILES = ("passes.hex", "win.hex", "vec.hex", "tgt.hex", "res.hex")
DIGITS = {"win.hex": 128, "vec.hex": 16, "tgt.hex": 32, "res.hex": 32}


# Picture content

class Texture:
    """Smooth picture content: a few plane waves over a bilinear blotch field."""

    def __init__(self, source, rows, columns, contrast, ramp=0.0):
        self.columns = columns
        self.ramp = ramp
        self.waves = []
        for _ in range(4):
            period = source.uniform(24, 240)
            angle = source.uniform(0, math.pi)
            self.waves.append((contrast * source.uniform(40, 110),
                               2 * math.pi * math.cos(angle) / period,
                               2 * math.pi * math.sin(angle) / period,
                               source.uniform(0, 2 * math.pi)))
        self.cell = 12
        self.margin = 8
        self.nodes = [[contrast * source.uniform(-120, 120)
                       for _ in range(columns // self.cell + 2 * self.margin + 2)]
                      for _ in range(rows // self.cell + 2 * self.margin + 2)]

    def __call__(self, x, y):
        value = 512.0 + self.ramp * (x / self.columns - 0.5)
        for amplitude, kx, ky, phase in self.waves:
            value += amplitude * math.sin(kx * x + ky * y + phase)
        u = x / self.cell + self.margin
        v = y / self.cell + self.margin
        i = int(math.floor(v))
        j = int(math.floor(u))
        fv = v - i
        fu = u - j
        top = self.nodes[i][j] * (1 - fu) + self.nodes[i][j + 1] * fu
        bottom = self.nodes[i + 1][j] * (1 - fu) + self.nodes[i + 1][j + 1] * fu
        return value + top * (1 - fv) + bottom * fv


def make_frames(source, width, height, pan, noise, contrast, ramp=0.0, count=5):
    """Frames 0 to count-1 of a scene that moves by pan pels a frame, plus noise."""
    rows = TILE * height
    columns = TILE * width
    texture = Texture(source, rows, columns, contrast, ramp)
    frames = []
    for index in range(count):
        dx = index * pan[0]
        dy = index * pan[1]
        frames.append([[clip(round(texture(x - dx, y - dy) + source.gauss(0, noise)), 0, mctf.PICTURE_MAX)
                        for x in range(columns)] for y in range(rows)])
    return frames


# Motion fields

def quarter_vector(source, vx, vy, invalid_rate=0.0):
    valid = 0 if source.random() < invalid_rate else 1
    return Vector(clip(round(vx), -128, 127), clip(round(vy), -16, 15), valid)


def pan_field(source, width, height, pan, wander, invalid_rate):
    """Block vectors around a pan (in quarter pels), with a smooth wander and jitter."""
    phase_x = source.uniform(0, 2 * math.pi)
    phase_y = source.uniform(0, 2 * math.pi)
    field_rows = []
    for r in range(height):
        row = []
        for c in range(width):
            smooth_x = wander * math.sin(0.31 * c + 0.9 * r + phase_x)
            smooth_y = 0.5 * wander * math.cos(0.23 * c - 0.7 * r + phase_y)
            row.append(quarter_vector(source,
                                      4 * pan[0] + smooth_x + source.randint(-2, 2),
                                      4 * pan[1] + smooth_y + source.randint(-2, 2),
                                      invalid_rate))
        field_rows.append(row)
    return field_rows


def rounded_field(source, width, height, ux_of, uy_of, invalid_rate=0.0):
    """Vectors whose rounded value (v + 2) >>> 2 is exactly the given pels, fractions mixed."""
    rows = []
    for r in range(height):
        row = []
        for c in range(width):
            ux = clip(ux_of(r, c), -32, 32)
            uy = clip(uy_of(r, c), -4, 4)
            row.append(quarter_vector(source, clip(4 * ux + source.randint(-2, 1), -128, 127),
                                      clip(4 * uy + source.randint(-2, 1), -16, 15), invalid_rate))
        rows.append(row)
    return rows


def zero_thresholds(width, height):
    return grid(height, width, 0)


def mixed_thresholds(source, width, height):
    """Mostly small thresholds, with some zeros, some large and some that clear any band."""
    rows = []
    for _ in range(height):
        row = []
        for _ in range(width):
            pick = source.random()
            if pick < 0.10:
                row.append(0)
            elif pick < 0.80:
                row.append(source.randint(1, 60))
            elif pick < 0.95:
                row.append(source.randint(61, 400))
            else:
                row.append(source.choice((1024, 1500, mctf.THRESHOLD_MAX)))
        rows.append(row)
    return rows


def pan_motion(source, width, height, pan, wander=6, invalid_rate=0.02, thresholds=None):
    """Motion of odd frames 1 and 3 for a scene that moves by pan pels a frame."""
    motion = {}
    for odd in (1, 3):
        previous = pan_field(source, width, height, (-pan[0], -pan[1]), wander, invalid_rate)
        following = pan_field(source, width, height, pan, wander, invalid_rate)
        motion[odd] = mctf.OddMotion(previous, following,
                                     thresholds(source) if thresholds else zero_thresholds(width, height))
    return motion


# Runs

@dataclass
class Case:
    name: str
    summary: str
    steps: list = field(default_factory=list)
    filler: mctf.Filler = None
    data: list = field(default_factory=list)


def pick(group, *labels):
    return [(group.passes[label], group.results[label]) for label in labels]


def five_three_set(group, inverse_predicts=(1,)):
    labels = ["forward predict 1", "forward predict 3", "forward update 2", "inverse update 2"]
    labels += [f"inverse predict {odd}" for odd in inverse_predicts]
    return pick(group, *labels)


def haar_set(group):
    return pick(group, "forward predict 1", "forward update 0", "inverse update 0", "inverse predict 1")


def workload():
    source = random.Random(101)
    width, height = 64, 2
    pan = (2.75, -0.5)
    frames = make_frames(source, width, height, pan, noise=6, contrast=1.0)
    motion = pan_motion(source, width, height, pan)
    group = mctf.run_group(frames, motion, five_three=True, threshold_inverse=True)
    return Case("workload", "5/3 forward predict of frames 1 and 3, forward update of frame 2, "
                "inverse update of 2 and inverse predict of 1, thresholds 0 with the threshold bit "
                "set in the inverse passes, 64 by 2 tiles",
                five_three_set(group), data=[(frames, motion)])


def haar():
    source = random.Random(102)
    width, height = 16, 2
    pan = (-1.5, 0.25)
    frames = make_frames(source, width, height, pan, noise=6, contrast=1.0)
    motion = pan_motion(source, width, height, pan)
    group = mctf.run_group(frames, motion, five_three=False)
    return Case("haar", "Haar forward predict of frame 1, forward update of frame 0 and their "
                "inverses, threshold bit clear and thresholds 0, 16 by 2 tiles",
                haar_set(group), data=[(frames, motion)])


def threshold():
    source = random.Random(103)
    width, height = 6, 2
    pan = (1.25, 0.75)
    # the ramp saturates both ends of the picture, so the inverse clip is reached
    frames = make_frames(source, width, height, pan, noise=10, contrast=1.5, ramp=1100)
    motion = pan_motion(source, width, height, pan, wander=8,
                        thresholds=lambda s: mixed_thresholds(s, width, height))
    haar_group = mctf.run_group(frames, motion, five_three=False,
                                threshold_inverse=True, threshold_forward=True)
    group = mctf.run_group(frames, motion, five_three=True,
                           threshold_inverse=True, threshold_forward=True)

    # same inputs as the thresholded synthesis, with the threshold bit clear
    steps = haar_set(haar_group) + five_three_set(group, inverse_predicts=(1, 3))
    for label in ("inverse update 2", "inverse predict 1"):
        step = group.passes[label]
        clear = mctf.Pass(label + " without threshold", step.descriptor & ~mctf.THRESHOLD,
                          step.width, step.height, step.target, step.window_a, step.window_b,
                          step.vectors_a, step.vectors_b, step.thresholds_a, step.thresholds_b)
        steps.append((clear, clear.run()))
    return Case("threshold", "Haar and 5/3 groups with nonzero thresholds and the threshold bit "
                "set in every pass (forward passes must ignore it), then inverse update 2 and "
                "inverse predict 1 again with the bit clear, 6 by 2 tiles",
                steps, data=[(frames, motion)])


def fields():
    source = random.Random(104)
    width, height = 8, 3
    pan = (0.5, 0.0)
    frames = make_frames(source, width, height, pan, noise=6, contrast=1.0)
    thresholds = lambda s: mixed_thresholds(s, width, height)
    centre_column = width // 2
    centre_row = (height - 1) / 2

    zoom = pan_motion(source, width, height, pan, thresholds=thresholds)
    zoom[1].next = rounded_field(source, width, height,
                                 lambda r, c: c - centre_column, lambda r, c: r - 1)
    zoom[3].previous = rounded_field(source, width, height,
                                     lambda r, c: c - centre_column + 1, lambda r, c: 1 - r)

    divergent = pan_motion(source, width, height, pan, thresholds=thresholds)
    spread = lambda r, c: round(2.5 * (c - (width - 1) / 2)) + source.randint(-1, 1)
    rise = lambda r, c: round(1.5 * (r - centre_row)) + source.randint(-1, 1)
    divergent[1].next = rounded_field(source, width, height, spread, rise, invalid_rate=0.05)
    divergent[3].previous = rounded_field(source, width, height, lambda r, c: -spread(r, c),
                                          lambda r, c: -rise(r, c), invalid_rate=0.05)

    crowded = pan_motion(source, width, height, pan, thresholds=thresholds)
    crowd(source, crowded[1].next, 1, 2)
    crowd(source, crowded[3].previous, 1, 5)

    # the block two columns to the left (side A) or right (side B) wins most positions of a tile
    fast = pan_motion(source, width, height, pan, thresholds=thresholds)
    fast[1].next = rounded_field(source, width, height, lambda r, c: source.randint(28, 32),
                                 lambda r, c: source.randint(-1, 1))
    fast[3].previous = rounded_field(source, width, height, lambda r, c: -source.randint(28, 32),
                                     lambda r, c: source.randint(-1, 1))

    steps = []
    for motion in (zoom, divergent, crowded, fast):
        group = mctf.run_group(frames, motion, five_three=True, threshold_inverse=True)
        steps += pick(group, "forward update 2", "inverse update 2")
    return Case("fields", "5/3 forward and inverse update of frame 2 on a zoom field (ux one pel "
                "larger each block column, side B one pel further on), then on a divergent "
                "field (side B convergent), then on a field that puts six runs in each of rows 0 "
                "to 3 of tile 10 (side A) and tile 13 (side B), then on a fast field (ux 28 to 32 "
                "pels on side A, -32 to -28 on side B), nonzero thresholds, 8 by 3 tiles",
                steps, data=[(frames, zoom), (frames, divergent), (frames, crowded), (frames, fast)])


def crowd(source, vectors, tile_row, tile_column):
    """Candidates of one tile that split each of its rows 0 to 3 into six runs.

    Along those rows the winners are blocks (-1, -2), (-1, -1) and (0, -1), then a
    two-column gap, then blocks (0, 0) and (-1, +1), relative to the tile.
    """
    layout = {(-1, -2): (18, 4), (-1, -1): (4, 4), (-1, 1): (-3, 4), (0, -1): (10, 0), (0, 0): (12, 0)}
    for dr in (-1, 0, 1):
        for dc in (-2, -1, 0, 1, 2):
            ux, uy = layout.get((dr, dc), (0, 0))
            valid = 0 if (dr, dc) == (-1, 0) else 1
            vectors[tile_row + dr][tile_column + dc] = Vector(4 * ux + source.randint(-2, 1),
                                                              clip(4 * uy + source.randint(-2, 1), -16, 15),
                                                              valid)


def stalls():
    source = random.Random(105)
    width, height = 6, 2
    pan = (-3.25, 1.0)
    frames = make_frames(source, width, height, pan, noise=8, contrast=1.2)
    motion = pan_motion(source, width, height, pan, wander=10,
                        thresholds=lambda s: mixed_thresholds(s, width, height))
    group = mctf.run_group(frames, motion, five_three=True, threshold_inverse=True)
    return Case("stalls", "5/3 forward predict of 1 and 3, forward update of 2, inverse update "
                "of 2 and inverse predict of 1, nonzero thresholds, 6 by 2 tiles",
                five_three_set(group), data=[(frames, motion)])


def single_predict(name, seed, width, height, five_three, summary, threshold_forward=False,
                   filler=None, thresholds=False):
    source = random.Random(seed)
    pan = (source.uniform(-6, 6), source.uniform(-2, 2))
    frames = make_frames(source, width, height, pan, noise=6, contrast=1.0)
    motion = pan_motion(source, width, height, pan, wander=12,
                        thresholds=(lambda s: mixed_thresholds(s, width, height)) if thresholds else None)
    group = mctf.run_group(frames, motion, five_three=five_three, threshold_forward=threshold_forward)
    return Case(name, summary, pick(group, "forward predict 1"), filler, [(frames, motion)])


def gaps():
    source = random.Random(106)
    width, height = 8, 2
    pan = (4.5, -1.25)
    frames = make_frames(source, width, height, pan, noise=6, contrast=1.0)
    motion = pan_motion(source, width, height, pan, wander=10)
    steps = []
    for five_three in (True, False):
        group = mctf.run_group(frames, motion, five_three=five_three)
        steps += pick(group, "forward predict 1")

    # Both sides point 19 to 24 pels left, so that no tile of the last row reads
    # the row's last window group and the testbench can send it after the last result
    late_source = random.Random(1106)
    late_width, late_height = 4, 2
    late_frames = make_frames(late_source, late_width, late_height, (22, 0), noise=6, contrast=1.0)
    late_motion = {}
    for odd in (1, 3):
        late_motion[odd] = mctf.OddMotion(
            pan_field(late_source, late_width, late_height, (-22, 0.5), 6, 0.02),
            pan_field(late_source, late_width, late_height, (-21, -0.5), 6, 0.02),
            zero_thresholds(late_width, late_height))
    late = mctf.run_group(late_frames, late_motion, five_three=True)
    steps += pick(late, "forward predict 1")
    return Case("gaps", "5/3 forward predict of frame 1, then Haar forward predict of frame 1, "
                "8 by 2 tiles, then 5/3 forward predict of frame 1 on 4 by 2 tiles with both "
                "vectors of every tile 19 to 24 pels left", steps,
                data=[(frames, motion), (late_frames, late_motion)])


# Width, height and seed of each offsets pass. The first is the 8-wide pass of the
# run's own figure. Widths 2, 4, 5, 7 and 10 cannot meet the predict tile time at these
# offsets (see the specification's bank budget), and 13 is the tightest width that can.
OFFSET_PASSES = ((8, 2, 110), (16, 2, 112), (64, 2, 113), (120, 2, 114), (240, 2, 115),
                 (2, 2, 116), (4, 2, 117), (5, 2, 118), (7, 2, 119), (10, 2, 120), (13, 4, 121))


def busier_bank_reads(step):
    """Busier bank's reads of each tile and side, with footprint columns clamped."""
    last = TILE * step.width - 1
    counts = []
    for vectors in (step.vectors_a, step.vectors_b):
        for r in range(step.height):
            for c in range(step.width):
                vector = vectors[r][c]
                ix, fx, iy, fy = vector.vx >> 2, vector.vx & 3, vector.vy >> 2, vector.vy & 3
                reads = [0, 0]
                for y in range(TILE + (fy != 0)):
                    window_row = y + iy - mctf.WINDOW_TOP
                    start = TILE * c + ix
                    first = mctf.clip(start, 0, last) // 12
                    end = mctf.clip(start + TILE - (fx == 0), 0, last) // 12
                    for word in range(first, end + 1):
                        reads[(word + window_row) % 2] += 1
                counts.append(max(reads))
    return counts


def offset_pass(width, height, seed):
    """Every footprint row inside the picture starts at word offset 8 to 11, so it spans
    three window words."""
    source = random.Random(seed)
    pan = (-2.0, 0.5)
    frames = make_frames(source, width, height, pan, noise=6, contrast=1.0)
    motion = pan_motion(source, width, height, pan)
    for toward in ("previous", "next"):
        vectors = getattr(motion[1], toward)
        for r in range(height):
            for c in range(width):
                vector = vectors[r][c]
                choices = [ix for ix in range(-32, 32) if (16 * c + ix) % 12 >= 8
                           and 0 <= 16 * c + ix and 16 * c + ix + 16 < 16 * width]
                if not choices:
                    choices = [ix for ix in range(-32, 32) if (16 * c + ix) % 12 >= 8]
                ix = min(choices, key=lambda value: (abs(value - (vector.vx >> 2)), value))
                vectors[r][c] = Vector(4 * ix + source.randint(1, 3), 4 * (vector.vy >> 2)
                                       + source.randint(1, 3), vector.valid)
    group = mctf.run_group(frames, motion, five_three=True)
    return pick(group, "forward predict 1"), (frames, motion)


# Width, height, seed and pass of each offsets pass whose footprints jump between
# three-word offsets from tile to tile. The first puts operand A at the highest and
# operand B at the lowest such ix of every tile, and the others draw ix for each tile.
EXTREME_JUMP = (13, 4, 130, "forward predict 1")
DRAWN_JUMPS = ((64, 2, 122, "forward predict 1"), (120, 3, 123, "inverse predict 1"),
               (240, 2, 124, "forward predict 1"), (2, 3, 125, "inverse predict 1"),
               (4, 3, 126, "forward predict 1"), (5, 3, 127, "inverse predict 1"),
               (7, 3, 128, "forward predict 1"), (10, 3, 129, "inverse predict 1"))


def three_word_starts(width, column):
    """Values of ix that start the tile column's footprint at word offset 8 to 11, with all of
    its 17 columns inside the picture."""
    return [ix for ix in range(-32, 32) if (16 * column + ix) % 12 >= 8
            and 0 <= 16 * column + ix and 16 * column + ix + 16 < 16 * width]


def jump_pass(width, height, seed, label, drawn):
    """Every footprint row spans three words, and the offset moves freely between tiles."""
    source = random.Random(seed)
    pan = (1.5, -0.5)
    frames = make_frames(source, width, height, pan, noise=6, contrast=1.0)
    motion = pan_motion(source, width, height, pan)
    for toward, extreme in (("previous", max), ("next", min)):
        vectors = getattr(motion[1], toward)
        for r in range(height):
            for c in range(width):
                choices = three_word_starts(width, c)
                if drawn:
                    vectors[r][c] = Vector(4 * source.choice(choices) + source.randint(1, 3),
                                           4 * source.randint(-4, 3) + source.randint(1, 3))
                else:
                    vectors[r][c] = Vector(4 * extreme(choices) + 2, 2)
    group = mctf.run_group(frames, motion, five_three=True)
    return pick(group, label), (frames, motion)


def offsets():
    steps = []
    data = []
    for width, height, seed in OFFSET_PASSES:
        pass_steps, pass_data = offset_pass(width, height, seed)
        steps += pass_steps
        data.append(pass_data)
    for number, (width, height, seed, label) in enumerate((EXTREME_JUMP,) + DRAWN_JUMPS):
        pass_steps, pass_data = jump_pass(width, height, seed, label, drawn=number > 0)
        steps += pass_steps
        data.append(pass_data)
    reads = [count for step, _ in steps for count in busier_bank_reads(step)]
    sizes = ", ".join(f"{width} by {height}" for width, height, _ in OFFSET_PASSES[1:])
    extreme = f"{EXTREME_JUMP[0]} by {EXTREME_JUMP[1]}"
    jumps = ", ".join(f"{width} by {height}" for width, height, _, _ in DRAWN_JUMPS)
    return Case("offsets", "5/3 forward predict of frame 1 with both vectors of every tile at "
                "(16k + ix) mod 12 from 8 to 11, inside the picture where it fits, and fx and "
                f"fy nonzero, 8 by 2 tiles, then the same on {sizes} tiles. Then 5/3 predicts "
                "whose footprints jump between these offsets from tile to tile, with every "
                f"footprint inside the picture's columns: {extreme} tiles with "
                "operand A at the highest such ix of each tile and operand B at the lowest "
                "(fx = fy = 2, iy = 0), then ix, iy, fx and fy drawn for each tile (fx and fy "
                f"nonzero) on {jumps} tiles, forward and inverse in turn. The busier bank "
                f"reads 26 words on {reads.count(26)} of {len(reads)} tile sides and at most "
                f"{max(reads)}", steps, data=data)


def narrow_pass(height, seed):
    """5/3 forward predict of frame 1 on a picture one tile wide."""
    source = random.Random(seed)
    pan = (source.uniform(-6, 6), source.uniform(-2, 2))
    frames = make_frames(source, 1, height, pan, noise=6, contrast=1.0)
    motion = pan_motion(source, 1, height, pan, wander=12)
    group = mctf.run_group(frames, motion, five_three=True)
    return pick(group, "forward predict 1"), (frames, motion)


def edges():
    source = random.Random(111)
    width, height = 3, 3
    pan = (0.75, -0.25)
    frames = make_frames(source, width, height, pan, noise=6, contrast=1.0)

    def outward(position, size, reach):
        magnitude = reach if source.random() < 0.6 else source.randint(1, reach)
        if position == 0:
            return -magnitude
        if position == size - 1:
            return magnitude
        return source.randint(-2, 2)

    def edge_motion(width, height):
        motion = {}
        for odd in (1, 3):
            sides = []
            for _ in range(2):
                sides.append([[quarter_vector(source,
                                              4 * outward(c, width, 32) + source.randint(-2, 1),
                                              4 * outward(r, height, 4) + source.randint(-2, 1),
                                              invalid_rate=0.1)
                               for c in range(width)] for r in range(height)])
            motion[odd] = mctf.OddMotion(sides[0], sides[1], mixed_thresholds(source, width, height))
        return motion

    motion = edge_motion(width, height)
    five_three = mctf.run_group(frames, motion, five_three=True, threshold_inverse=True)
    haar_group = mctf.run_group(frames, motion, five_three=False, threshold_inverse=True)
    steps = pick(five_three, "forward predict 1", "forward update 2", "inverse update 2",
                 "inverse predict 1") + haar_set(haar_group)

    # 18 tile rows, so that every bit of the row counters up to bit 4 toggles
    tall_frames = make_frames(source, 1, 18, pan, noise=6, contrast=1.0)
    tall_motion = edge_motion(1, 18)
    tall = mctf.run_group(tall_frames, tall_motion, five_three=True, threshold_inverse=True)
    steps += pick(tall, "forward predict 1", "forward update 2")

    # Right edge: the last column far above the rest, so that a fetch past it or a
    # missed replication shows, with the last two tiles' vectors at every word offset
    data = [(frames, motion), (tall_frames, tall_motion)]
    for width in (4, 5, 6):
        bright = make_frames(source, width, 3, pan, noise=6, contrast=1.0)
        for frame in bright:
            for row in frame:
                row[:] = [min(value, 500) for value in row[:-1]] + [mctf.PICTURE_MAX]
        bright_motion = pan_motion(source, width, 3, pan)
        choice = 0
        for toward in ("previous", "next"):
            vectors = getattr(bright_motion[1], toward)
            for r in range(3):
                for c in (width - 2, width - 1):
                    ix = (0, 4, 8, 11, 16, 31)[choice % 6]
                    fx = (0, 1, 3)[choice % 3]
                    choice += 1
                    vectors[r][c] = Vector(4 * ix + fx, vectors[r][c].vy, vectors[r][c].valid)
        steps += pick(mctf.run_group(bright, bright_motion, five_three=True), "forward predict 1")
        data.append((bright, bright_motion))

    # One tile wide as the first pass after reset and after a pass six tiles wide
    first_steps, first_data = narrow_pass(2, 122)
    last_steps, last_data = narrow_pass(3, 123)
    steps = first_steps + steps + last_steps
    data += [first_data, last_data]

    filler = mctf.Filler(random.Random(1111), high_bits=True, haar_b=True, outside_blocks=True)
    return Case("edges", "5/3 forward predict on 1 by 2 tiles, then 5/3 and Haar predict and "
                "update passes, forward and inverse with "
                "nonzero thresholds, every edge block's vectors pointing out of the picture, "
                "decoy vectors on blocks outside the frame, filled ignored bits, 3 by 3 tiles, "
                "then 5/3 forward predict and update on 1 by 18 tiles in the same way, then "
                "5/3 forward predicts on 4, 5 and 6 by 3 tiles whose last column is 1023 and "
                "the rest at most 500, with the last two tiles' vectors at ix of 0, 4, 8, 11, "
                "16 and 31 and fx of 0, 1 and 3, then 5/3 forward predict on 1 by 3 tiles",
                steps, filler, data)


def idle():
    return Case("idle", "no passes, one zero line in each file")


def build_cases():
    return [
        workload(),
        haar(),
        idle(),
        threshold(),
        fields(),
        stalls(),
        gaps(),
        single_predict("core_reset", 107, 4, 2, True,
                       "5/3 forward predict of frame 1, 4 by 2 tiles"),
        single_predict("cfg_reset", 108, 4, 2, False,
                       "Haar forward predict of frame 1, 4 by 2 tiles"),
        single_predict("registers", 109, 4, 2, False,
                       "Haar forward predict of frame 1 with the threshold bit set and nonzero "
                       "thresholds (ignored in a forward pass), filled ignored bits, 4 by 2 tiles",
                       threshold_forward=True, thresholds=True,
                       filler=mctf.Filler(random.Random(1109), high_bits=True, haar_b=True)),
        offsets(),
        edges(),
    ]


# Files

def case_text(case):
    """Text of every file of a case, after its streams have been replayed against the model."""
    if not case.steps:
        return {"passes.hex": f"{0:016x}\n",
                **{name: "0" * digits + "\n" for name, digits in DIGITS.items()}}

    lines = {name: [] for name in FILES}
    lines["passes.hex"].append(f"{len(case.steps):016x}")
    for step, result in case.steps:
        windows = mctf.window_beats(step, case.filler)
        vectors = mctf.vector_beats(step, case.filler)
        targets = mctf.target_beats(step, case.filler)
        results = mctf.result_beats(step, result.output)
        word = mctf.pass_word(step.descriptor, step.width, step.height)
        if (len(windows) != word >> 40 or len(vectors) != (word >> 24) & 0xFFFF
                or len(targets) != mctf.target_beat_count(step.width, step.height)):
            raise AssertionError(f"{case.name}, {step.label}: beat counts disagree with the pass word")
        replayed = mctf.replay_pass(step.descriptor, step.width, step.height, windows, vectors, targets)
        compare_beats(f"{case.name}, {step.label}", replayed, results)

        lines["passes.hex"].append(f"{word:016x}")
        lines["win.hex"] += [f"{beat:0128x}" for beat in windows]
        lines["vec.hex"] += [f"{beat:016x}" for beat in vectors]
        lines["tgt.hex"] += [f"{beat:032x}" for beat in targets]
        lines["res.hex"] += [f"{beat:032x}" for beat in results]
    return {name: "\n".join(text) + "\n" for name, text in lines.items()}


def compare_beats(label, got, expected):
    if len(got) != len(expected):
        raise AssertionError(f"{label}: {len(got)} result beats, expected {len(expected)}")
    for index, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            raise AssertionError(f"{label}: result beat {index} is {a:032x}, expected {b:032x}")


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in text):
                raise AssertionError(f"{path}:{number}: not a {digits}-digit hex line")
            values.append(int(text, 16))
    return values


def replay_folder(folder):
    """Recomputes every result beat of a case folder from its own streams."""
    passes = read_hex(os.path.join(folder, "passes.hex"), 16)
    streams = {name: read_hex(os.path.join(folder, name), digits) for name, digits in DIGITS.items()}
    count = passes[0]
    if len(passes) != count + 1:
        raise AssertionError(f"{folder}: passes.hex has {len(passes) - 1} pass lines, header says {count}")
    if count == 0:
        for name, values in streams.items():
            if values != [0]:
                raise AssertionError(f"{folder}: {name} must hold one zero line when there are no passes")
        return 0

    offsets = dict.fromkeys(DIGITS, 0)
    for number, word in enumerate(passes[1:], 1):
        descriptor = word & 0xFF
        width = (word >> 8) & 0xFF
        height = (word >> 16) & 0xFF
        update = bool(descriptor & mctf.UPDATE)
        if word != mctf.pass_word(descriptor, width, height):
            raise AssertionError(f"{folder}: pass {number} word {word:016x} has wrong beat counts")
        sizes = {"win.hex": mctf.window_beat_count(width, height, update),
                 "vec.hex": mctf.vector_beat_count(width, height, update),
                 "tgt.hex": mctf.target_beat_count(width, height),
                 "res.hex": mctf.target_beat_count(width, height)}
        part = {}
        for name, size in sizes.items():
            part[name] = streams[name][offsets[name]:offsets[name] + size]
            if len(part[name]) != size:
                raise AssertionError(f"{folder}: {name} ends inside pass {number}")
            offsets[name] += size
        replayed = mctf.replay_pass(descriptor, width, height, part["win.hex"], part["vec.hex"],
                                    part["tgt.hex"])
        compare_beats(f"{folder} pass {number}", replayed, part["res.hex"])
    for name, values in streams.items():
        if offsets[name] != len(values):
            raise AssertionError(f"{folder}: {name} has {len(values) - offsets[name]} lines past the last pass")
    return count


def check_round_trips(case):
    """Zero-threshold analysis and synthesis of the case's frames, Haar and 5/3."""
    for frames, motion in case.data:
        cleared = {odd: mctf.OddMotion(m.previous, m.next, zero_thresholds(len(m.thresholds[0]),
                                                                           len(m.thresholds)))
                   for odd, m in motion.items()}
        for five_three in (False, True):
            for threshold_bit in (False, True):
                mctf.check_round_trip(mctf.run_group(frames, cleared, five_three, threshold_bit))
            mctf.check_round_trip(mctf.run_group(frames, motion, five_three, threshold_inverse=False))


def invalid_predict_vectors(case):
    count = 0
    for step, _ in case.steps:
        if not step.update:
            for vectors in (step.vectors_a, step.vectors_b if step.five_three else []):
                count += sum(not vector.valid for row in vectors for vector in row)
    return count


def readme_text(cases):
    names = [f"``{case.name}``" for case in cases if invalid_predict_vectors(case)]
    invalid = ", ".join(names[:-1]) + " and " + names[-1]
    lines = [
        "Testbench cases",
        "===============",
        "",
        "Every folder here is generated by ``model/make_cases.py`` from the reference model in",
        "``model/mctf.py``. Regenerate them from the project root with",
        "``python3 model/make_cases.py``, which takes about three minutes. The command",
        "``python3 model/make_cases.py --check`` rebuilds them in memory, compares them with the",
        "committed files, replays each folder's streams against its expected results and runs",
        "the zero-threshold round trip (Haar and 5/3) on every case's frames.",
        "",
        "Rows outside the picture are padded by replicating the nearest picture row, for frames",
        "and high bands alike, which is also what the block does with columns outside the picture.",
        "Picture samples are zero-extended and band values sign-extended, and unused fields are",
        "0, except where a case checks that the block ignores a field. In ``registers`` and",
        "``edges`` the container bits above those that the block reads (15 to 10 of a picture",
        "sample, 15 to 12 of a band value) are random, and Haar passes carry random window B",
        "data and random operand B vector fields. In ``edges`` the blocks outside the frame are",
        "sent as valid vectors that point back into the frame, with nonzero thresholds. In every",
        "other case they are sent as zero beats.",
        f"Some predict vectors have their valid bit at 0 (in {invalid}).",
        "``threshold`` and ``registers`` set the threshold bit in forward passes.",
        "None of this may change a result.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 12 8 80",
        "",
        "   * - run",
        "     - passes",
        "     - content",
    ]
    for case in cases:
        lines += [f"   * - ``{case.name}``", f"     - {len(case.steps)}", f"     - {case.summary}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare the committed cases with the model instead of writing them")
    parser.add_argument("--cases", default=CASES, help="case folder root")
    args = parser.parse_args()

    low, high = mctf.forward_extremes()
    if (low, high) != (mctf.FORWARD_MIN, mctf.FORWARD_MAX):
        raise AssertionError(f"forward outputs reach {low}..{high}")
    print(f"forward outputs for 10-bit inputs: {low}..{high}")

    failures = 0
    cases = build_cases()
    for case in cases:
        check_round_trips(case)
        texts = case_text(case)
        folder = os.path.join(args.cases, case.name)
        if args.check:
            for name, text in texts.items():
                path = os.path.join(folder, name)
                if not os.path.exists(path):
                    print(f"FAIL {case.name}: {name} is missing")
                    failures += 1
                    continue
                with open(path) as handle:
                    if handle.read() != text:
                        print(f"FAIL {case.name}: {name} differs from the model")
                        failures += 1
        else:
            os.makedirs(folder, exist_ok=True)
            for name, text in texts.items():
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write(text)

        try:
            replay_folder(folder)
        except (AssertionError, OSError) as error:
            print(f"FAIL {case.name}: {error}")
            failures += 1
            continue
        size = sum(os.path.getsize(os.path.join(folder, name)) for name in FILES)
        clipped = sum(result.clipped for _, result in case.steps)
        print(f"{case.name:12} passes {len(case.steps):2}  tiles {sum(s.width * s.height for s, _ in case.steps):4}"
              f"  clipped samples {clipped:4}  {size:9} bytes")

    readme = os.path.join(args.cases, "README.rst")
    if args.check:
        if not os.path.exists(readme) or open(readme).read() != readme_text(cases):
            print("FAIL README.rst differs from the model's case list")
            failures += 1
    else:
        with open(readme, "w") as handle:
            handle.write(readme_text(cases))
    if failures:
        print(f"{failures} failures")
        return 1
    print("all cases agree with the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
