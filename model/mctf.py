"""Bit-exact reference model of the temporal prefilter and its stream formats."""

from dataclasses import dataclass

TILE = 16
WINDOW_ROWS = 24
WINDOW_TOP = -4
TARGET_BEATS = 32

PICTURE_MAX = 1023
BAND_MIN = -2048
BAND_MAX = 2047
THRESHOLD_MAX = 2047

# Forward outputs for 10-bit inputs, from the step table
FORWARD_MIN = -1023
FORWARD_MAX = 1535

# Descriptor bits
UPDATE = 1
INVERSE = 2
FIVE_THREE = 4
THRESHOLD = 8


def clip(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def soft_threshold(value, threshold):
    if value > threshold:
        return value - threshold
    if value < -threshold:
        return value + threshold
    return 0


def step_shape(update, five_three):
    """Sign and shift of the forward step."""
    if update:
        return 1, 2 if five_three else 1
    return -1, 1 if five_three else 0


def lift(target, a, b, sign, shift):
    rounding = 1 << (shift - 1) if shift else 0
    return target + sign * ((a + b + rounding) >> shift)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass(frozen=True)
class Vector:
    vx: int
    vy: int
    valid: int = 1

    def __post_init__(self):
        if not -128 <= self.vx <= 127 or not -16 <= self.vy <= 15:
            raise ValueError(f"vector out of range: {self}")

    def pack(self):
        return (self.valid << 13) | ((self.vx & 0xFF) << 5) | (self.vy & 0x1F)

    @staticmethod
    def unpack(bits):
        return Vector(sign_extend(bits >> 5, 8), sign_extend(bits, 5), (bits >> 13) & 1)

    def rounded(self):
        return (self.vx + 2) >> 2, (self.vy + 2) >> 2


def new_frame(rows, columns, value=0):
    return [[value] * columns for _ in range(rows)]


def grid(height, width, value):
    return [[value] * width for _ in range(height)]


def padded_sample(frame, row, column):
    """Frame sample with the nearest picture sample replicated outside."""
    row = clip(row, 0, len(frame) - 1)
    column = clip(column, 0, len(frame[0]) - 1)
    return frame[row][column]


def bilinear(p00, p01, p10, p11, fx, fy):
    return ((4 - fx) * (4 - fy) * p00 + fx * (4 - fy) * p01
            + (4 - fx) * fy * p10 + fx * fy * p11 + 8) >> 4


def interpolate(frame, row, column, vector):
    ix = vector.vx >> 2
    fx = vector.vx & 3
    iy = vector.vy >> 2
    fy = vector.vy & 3
    top = row + iy
    left = column + ix
    return bilinear(padded_sample(frame, top, left),
                    padded_sample(frame, top, left + 1),
                    padded_sample(frame, top + 1, left),
                    padded_sample(frame, top + 1, left + 1),
                    fx, fy)


def connection_map(vectors, width, height, tile_column, tile_row):
    """Winning source of every tile position, as (block row, block column, row, column), or None.

    Candidates are painted from the lowest priority up, so the covering block with the
    largest (uy, ux) is painted last and wins.
    """
    candidates = []
    for block_row in range(tile_row - 1, tile_row + 2):
        for block_column in range(tile_column - 2, tile_column + 3):
            if not (0 <= block_row < height and 0 <= block_column < width):
                continue
            vector = vectors[block_row][block_column]
            if not vector.valid:
                continue
            ux, uy = vector.rounded()
            candidates.append((uy, ux, block_row, block_column))
    candidates.sort()

    sources = grid(TILE, TILE, None)
    for uy, ux, block_row, block_column in candidates:
        top = TILE * (block_row - tile_row) + uy
        left = TILE * (block_column - tile_column) + ux
        for y in range(max(0, top), min(TILE, top + TILE)):
            for x in range(max(0, left), min(TILE, left + TILE)):
                sources[y][x] = (block_row, block_column,
                                 TILE * tile_row + y - uy, TILE * tile_column + x - ux)
    return sources


@dataclass
class PassResult:
    output: list
    unclipped_min: int
    unclipped_max: int
    clipped: int


@dataclass
class Pass:
    """One pass as the block sees it.

    Predict passes take one vector and one threshold a tile from vectors_a, vectors_b and
    thresholds_a. Update passes take, for each side, the odd blocks' vectors toward the
    target frame and the blocks' thresholds. Haar passes leave the B fields None.
    """
    label: str
    descriptor: int
    width: int
    height: int
    target: list
    window_a: list
    window_b: list
    vectors_a: list
    vectors_b: list
    thresholds_a: list
    thresholds_b: list = None

    @property
    def update(self):
        return bool(self.descriptor & UPDATE)

    @property
    def inverse(self):
        return bool(self.descriptor & INVERSE)

    @property
    def five_three(self):
        return bool(self.descriptor & FIVE_THREE)

    @property
    def thresholding(self):
        return bool(self.descriptor & THRESHOLD) and self.inverse

    def run(self):
        sign, shift = step_shape(self.update, self.five_three)
        if self.inverse:
            sign = -sign
            low, high = 0, PICTURE_MAX
        else:
            low, high = BAND_MIN, BAND_MAX

        output = new_frame(TILE * self.height, TILE * self.width)
        unclipped_min = None
        unclipped_max = None
        clipped = 0
        for tile_row in range(self.height):
            for tile_column in range(self.width):
                operands = self.tile_operands(tile_row, tile_column)
                for y in range(TILE):
                    row = TILE * tile_row + y
                    for x in range(TILE):
                        column = TILE * tile_column + x
                        target = self.target[row][column]
                        if self.thresholding and not self.update:
                            target = soft_threshold(target, self.thresholds_a[tile_row][tile_column])
                        a, b = operands[y][x]
                        value = lift(target, a, b, sign, shift)
                        if unclipped_min is None or value < unclipped_min:
                            unclipped_min = value
                        if unclipped_max is None or value > unclipped_max:
                            unclipped_max = value
                        result = clip(value, low, high)
                        clipped += result != value
                        output[row][column] = result
        return PassResult(output, unclipped_min, unclipped_max, clipped)

    def tile_operands(self, tile_row, tile_column):
        if self.update:
            side_a = self.gather(self.window_a, self.vectors_a, self.thresholds_a, tile_row, tile_column)
            if self.five_three:
                side_b = self.gather(self.window_b, self.vectors_b, self.thresholds_b, tile_row, tile_column)
            else:
                side_b = grid(TILE, TILE, 0)
        else:
            side_a = self.predict(self.window_a, self.vectors_a[tile_row][tile_column], tile_row, tile_column)
            if self.five_three:
                side_b = self.predict(self.window_b, self.vectors_b[tile_row][tile_column], tile_row, tile_column)
            else:
                side_b = grid(TILE, TILE, 0)
        return [list(zip(side_a[y], side_b[y])) for y in range(TILE)]

    @staticmethod
    def predict(frame, vector, tile_row, tile_column):
        return [[interpolate(frame, TILE * tile_row + y, TILE * tile_column + x, vector)
                 for x in range(TILE)] for y in range(TILE)]

    def gather(self, band, vectors, thresholds, tile_row, tile_column):
        sources = connection_map(vectors, self.width, self.height, tile_column, tile_row)
        values = grid(TILE, TILE, 0)
        for y in range(TILE):
            for x in range(TILE):
                source = sources[y][x]
                if source is None:
                    continue
                block_row, block_column, row, column = source
                value = band[row][column]
                if self.thresholding:
                    value = soft_threshold(value, thresholds[block_row][block_column])
                values[y][x] = value
        return values


@dataclass
class OddMotion:
    """Block vectors of one odd frame toward its two even neighbours, and its thresholds."""
    previous: list
    next: list
    thresholds: list


def invalid_motion(width, height):
    empty = grid(height, width, Vector(0, 0, 0))
    return OddMotion(empty, empty, grid(height, width, 0))


@dataclass
class Group:
    """A frame group run through analysis and synthesis, with every pass kept by label."""
    frames: list
    bands: dict
    lows: dict
    reconstructed: list
    passes: dict
    results: dict


def run_group(frames, motion, five_three, threshold_inverse=False, threshold_forward=False):
    """Analysis then synthesis of frames 0 to N-1.

    Haar pairs frames 2t and 2t+1. In 5/3 every odd frame with two neighbours is
    predicted and every even frame is updated, a missing neighbour being an unconnected
    side. Forward outputs are checked against the range that keeps them off the clip.
    """
    rows = len(frames[0])
    columns = len(frames[0][0])
    height = rows // TILE
    width = columns // TILE
    if five_three:
        odds = list(range(1, len(frames) - 1, 2))
        evens = list(range(0, len(frames), 2))
    else:
        odds = list(range(1, len(frames), 2))
        evens = [odd - 1 for odd in odds]
    kind = FIVE_THREE if five_three else 0
    forward_bit = THRESHOLD if threshold_forward else 0
    inverse_bit = THRESHOLD if threshold_inverse else 0
    zero_band = new_frame(rows, columns)
    passes = {}
    results = {}

    def run(step):
        result = step.run()
        passes[step.label] = step
        results[step.label] = result
        return result

    def update_sides(even, bands):
        if not five_three:
            odd = even + 1
            return bands[odd], motion[odd].previous, motion[odd].thresholds, None, None, None
        sides = []
        for odd, toward in ((even - 1, "next"), (even + 1, "previous")):
            if odd in odds:
                sides += [bands[odd], getattr(motion[odd], toward), motion[odd].thresholds]
            else:
                empty = invalid_motion(width, height)
                sides += [zero_band, empty.previous, empty.thresholds]
        return tuple(sides)

    # analysis
    bands = {}
    for odd in odds:
        step = Pass(f"forward predict {odd}", kind | forward_bit, width, height, frames[odd],
                    frames[odd - 1], frames[odd + 1] if five_three else None,
                    motion[odd].previous, motion[odd].next if five_three else None,
                    motion[odd].thresholds)
        result = run(step)
        check_forward_range(step.label, result)
        bands[odd] = result.output

    lows = {}
    for even in evens:
        band_a, vectors_a, thresholds_a, band_b, vectors_b, thresholds_b = update_sides(even, bands)
        step = Pass(f"forward update {even}", kind | UPDATE | forward_bit, width, height, frames[even],
                    band_a, band_b, vectors_a, vectors_b, thresholds_a, thresholds_b)
        result = run(step)
        check_forward_range(step.label, result)
        lows[even] = result.output

    # synthesis
    reconstructed = list(frames)
    for even in evens:
        band_a, vectors_a, thresholds_a, band_b, vectors_b, thresholds_b = update_sides(even, bands)
        step = Pass(f"inverse update {even}", kind | UPDATE | INVERSE | inverse_bit, width, height,
                    lows[even], band_a, band_b, vectors_a, vectors_b, thresholds_a, thresholds_b)
        reconstructed[even] = run(step).output

    for odd in odds:
        step = Pass(f"inverse predict {odd}", kind | INVERSE | inverse_bit, width, height, bands[odd],
                    reconstructed[odd - 1], reconstructed[odd + 1] if five_three else None,
                    motion[odd].previous, motion[odd].next if five_three else None,
                    motion[odd].thresholds)
        reconstructed[odd] = run(step).output

    return Group(frames, bands, lows, reconstructed, passes, results)


def check_forward_range(label, result):
    if result.unclipped_min < FORWARD_MIN or result.unclipped_max > FORWARD_MAX:
        raise AssertionError(f"{label}: forward output {result.unclipped_min}..{result.unclipped_max} "
                             f"leaves {FORWARD_MIN}..{FORWARD_MAX}")


def check_round_trip(group):
    """With zero thresholds, synthesis must return every input frame exactly."""
    for index, (frame, rebuilt) in enumerate(zip(group.frames, group.reconstructed)):
        if frame == rebuilt:
            continue
        for row, (expected, got) in enumerate(zip(frame, rebuilt)):
            if expected != got:
                column = next(c for c in range(len(expected)) if expected[c] != got[c])
                raise AssertionError(f"round trip: frame {index} row {row} column {column} "
                                     f"gives {got[column]}, input {expected[column]}")


def forward_extremes():
    """Smallest and largest unclipped forward output over every 10-bit target.

    Operands are swept over their own ranges: interpolated samples 0..1023 (checked at
    every fraction from the corner samples) and high bands -1023..1023. The step is
    monotonic in each operand, so their end points are enough.
    """
    interpolated = set()
    for p00 in (0, PICTURE_MAX):
        for p01 in (0, PICTURE_MAX):
            for p10 in (0, PICTURE_MAX):
                for p11 in (0, PICTURE_MAX):
                    for fx in range(4):
                        for fy in range(4):
                            interpolated.add(bilinear(p00, p01, p10, p11, fx, fy))
    if min(interpolated) < 0 or max(interpolated) > PICTURE_MAX:
        raise AssertionError("interpolation leaves 0..1023")

    low = None
    high = None
    for update in (False, True):
        for five_three in (False, True):
            sign, shift = step_shape(update, five_three)
            ends = (-PICTURE_MAX, PICTURE_MAX) if update else (0, PICTURE_MAX)
            for target in range(PICTURE_MAX + 1):
                for a in ends:
                    for b in (ends if five_three else (0,)):
                        value = lift(target, a, b, sign, shift)
                        low = value if low is None else min(low, value)
                        high = value if high is None else max(high, value)
    return low, high


# Stream formats

def group_columns(update):
    return 16 if update else 48


def group_count(width, update):
    if update:
        return width
    return -(-width // 3)


def group_beats(width, update, group):
    """Beats of one window row in a group; a predict row's last group may be short."""
    if update:
        return 1
    return min(3, width - 3 * group)


def window_beat_count(width, height, update):
    return height * WINDOW_ROWS * width


def vector_beat_count(width, height, update):
    if update:
        return height * 3 * (width + 4)
    return width * height


def target_beat_count(width, height):
    return TARGET_BEATS * width * height


def pass_word(descriptor, width, height):
    update = bool(descriptor & UPDATE)
    return (descriptor
            | width << 8
            | height << 16
            | vector_beat_count(width, height, update) << 24
            | window_beat_count(width, height, update) << 40)


@dataclass
class Filler:
    """Values for fields that the block must ignore; None or False leaves them 0.

    high_bits fills container bits above the ones the block reads (15:10 of a picture
    sample, 15:12 of a band value). haar_b fills window B and the operand B vector fields
    of Haar passes. outside_blocks sends blocks outside the frame in update passes as
    valid vectors pointing into the frame, with nonzero thresholds.
    """
    random: object = None
    high_bits: bool = False
    haar_b: bool = False
    outside_blocks: bool = False


def container(value, band, filler):
    if band:
        bits = value & 0xFFFF
        if filler and filler.high_bits:
            bits = (bits & 0x0FFF) | filler.random.getrandbits(4) << 12
    else:
        if not 0 <= value <= PICTURE_MAX:
            raise ValueError(f"picture sample out of range: {value}")
        bits = value
        if filler and filler.high_bits:
            bits |= filler.random.getrandbits(6) << 10
    return bits


def window_beats(step, filler=None):
    columns = group_columns(step.update)
    band = step.update
    beats = []
    for tile_row in range(step.height):
        for group in range(group_count(step.width, step.update)):
            for window_row in range(WINDOW_ROWS):
                row = TILE * tile_row + WINDOW_TOP + window_row
                for part in range(group_beats(step.width, step.update, group)):
                    first = columns * group + 16 * part
                    beat = 0
                    for m in range(16):
                        sample = padded_sample(step.window_a, row, first + m)
                        beat |= container(sample, band, filler) << (16 * m)
                    if step.five_three:
                        for m in range(16):
                            sample = padded_sample(step.window_b, row, first + m)
                            beat |= container(sample, band, filler) << (256 + 16 * m)
                    elif filler and filler.haar_b:
                        beat |= filler.random.getrandbits(256) << 256
                    beats.append(beat)
    return beats


def vector_beats(step, filler=None):
    beats = []
    if not step.update:
        for tile_row in range(step.height):
            for tile_column in range(step.width):
                beat = step.vectors_a[tile_row][tile_column].pack()
                if step.five_three:
                    beat |= step.vectors_b[tile_row][tile_column].pack() << 14
                elif filler and filler.haar_b:
                    beat |= filler.random.getrandbits(14) << 14
                beat |= step.thresholds_a[tile_row][tile_column] << 28
                beats.append(beat)
        return beats

    for tile_row in range(step.height):
        for block_column in range(-2, step.width + 2):
            for block_row in range(tile_row - 1, tile_row + 2):
                inside = 0 <= block_row < step.height and 0 <= block_column < step.width
                if not inside:
                    beats.append(outside_block(step, filler, block_row, block_column))
                    continue
                beat = step.vectors_a[block_row][block_column].pack()
                beat |= step.thresholds_a[block_row][block_column] << 28
                if step.five_three:
                    beat |= step.vectors_b[block_row][block_column].pack() << 14
                    beat |= step.thresholds_b[block_row][block_column] << 39
                elif filler and filler.haar_b:
                    beat |= filler.random.getrandbits(14) << 14
                    beat |= filler.random.getrandbits(11) << 39
                beats.append(beat)
    return beats


def outside_block(step, filler, block_row, block_column):
    """Beat for a block outside the frame: zero, or a decoy that would connect if taken."""
    if not (filler and filler.outside_blocks):
        return 0
    source = filler.random
    beat = 0
    for side in range(2):
        ux = toward_frame(block_column, step.width, 32, source)
        uy = toward_frame(block_row, step.height, 4, source)
        vector = Vector(clip(4 * ux + source.randint(-2, 1), -128, 127),
                        clip(4 * uy + source.randint(-2, 1), -16, 15))
        beat |= vector.pack() << (14 * side)
        beat |= source.randint(1, 50) << (28 + 11 * side)
    return beat


def toward_frame(position, size, reach, source):
    """Rounded vector component that moves a block at position back over the frame."""
    if position < 0:
        return min(reach, source.randint(TILE * -position - 8, TILE * -position + 8))
    if position >= size:
        distance = position - size + 1
        return -min(reach, source.randint(TILE * distance - 8, TILE * distance + 8))
    return source.randint(-reach // 4, reach // 4)


def tile_beats(frame, band, width, height, filler=None):
    beats = []
    for tile_row in range(height):
        for tile_column in range(width):
            for index in range(TARGET_BEATS):
                row = TILE * tile_row + index // 2
                first = TILE * tile_column + 8 * (index % 2)
                beat = 0
                for m in range(8):
                    beat |= container(frame[row][first + m], band, filler) << (16 * m)
                beats.append(beat)
    return beats


def target_beats(step, filler=None):
    return tile_beats(step.target, step.inverse, step.width, step.height, filler)


def result_beats(step, output):
    return tile_beats(output, not step.inverse, step.width, step.height)


# Replay from the beats alone

def replay_pass(descriptor, width, height, windows, vectors, targets):
    """Result beats of one pass computed from its window, vector and target beats.

    This path reads the streams as the block does and takes the update winner as the
    covering source with the lowest raster index, so it does not share the frame
    model's window padding or connection map.
    """
    update = bool(descriptor & UPDATE)
    inverse = bool(descriptor & INVERSE)
    five_three = bool(descriptor & FIVE_THREE)
    thresholding = bool(descriptor & THRESHOLD) and inverse
    sign, shift = step_shape(update, five_three)
    if inverse:
        sign = -sign
    columns = group_columns(update)
    sweep = TILE * width
    row_beats = WINDOW_ROWS * width

    def window_value(bits):
        return sign_extend(bits, 12) if update else bits & 0x3FF

    results = []
    for tile_row in range(height):
        window = [[[0] * sweep for _ in range(WINDOW_ROWS)] for _ in range(2)]
        index = tile_row * row_beats
        for group in range(group_count(width, update)):
            parts = group_beats(width, update, group)
            for window_row in range(WINDOW_ROWS):
                for part in range(parts):
                    beat = windows[index]
                    index += 1
                    for m in range(16):
                        column = columns * group + 16 * part + m
                        window[0][window_row][column] = window_value(beat >> (16 * m))
                        window[1][window_row][column] = window_value(beat >> (256 + 16 * m))

        if update:
            first = tile_row * 3 * (width + 4)
            blocks = {}
            for index in range(3 * (width + 4)):
                block_column = index // 3 - 2
                block_row = tile_row + index % 3 - 1
                blocks[(block_row, block_column)] = vectors[first + index]

        for tile_column in range(width):
            tile = tile_row * width + tile_column
            origin = TILE * tile_column
            if update:
                operands = [replay_gather(window[side], blocks, side, width, height,
                                          tile_row, tile_column, origin, thresholding)
                            for side in range(2)]
            else:
                beat = vectors[tile]
                threshold = (beat >> 28) & 0x7FF
                operands = [replay_predict(window[side], Vector.unpack(beat >> (14 * side)), origin)
                            for side in range(2)]
            if not five_three:
                operands[1] = [[0] * TILE for _ in range(TILE)]

            for index in range(TARGET_BEATS):
                beat = targets[tile * TARGET_BEATS + index]
                y = index // 2
                out = 0
                for m in range(8):
                    x = 8 * (index % 2) + m
                    bits = beat >> (16 * m)
                    target = sign_extend(bits, 12) if inverse else bits & 0x3FF
                    if thresholding and not update:
                        target = soft_threshold(target, threshold)
                    value = lift(target, operands[0][y][x], operands[1][y][x], sign, shift)
                    value = clip(value, 0, PICTURE_MAX) if inverse else clip(value, BAND_MIN, BAND_MAX)
                    out |= (value & 0xFFFF) << (16 * m)
                results.append(out)
    return results


def replay_predict(window, vector, origin):
    """Columns outside the picture take the edge column, as the block's rotator does."""
    ix = vector.vx >> 2
    fx = vector.vx & 3
    iy = vector.vy >> 2
    fy = vector.vy & 3
    last = len(window[0]) - 1
    values = []
    for y in range(TILE):
        top = window[y + iy - WINDOW_TOP]
        bottom = window[y + iy + 1 - WINDOW_TOP]
        row = []
        for x in range(TILE):
            left = clip(origin + x + ix, 0, last)
            right = clip(origin + x + ix + 1, 0, last)
            row.append(bilinear(top[left], top[right], bottom[left], bottom[right], fx, fy))
        values.append(row)
    return values


def replay_gather(window, blocks, side, width, height, tile_row, tile_column, origin, thresholding):
    candidates = []
    for block_row in range(tile_row - 1, tile_row + 2):
        for block_column in range(tile_column - 2, tile_column + 3):
            if not (0 <= block_row < height and 0 <= block_column < width):
                continue
            beat = blocks[(block_row, block_column)]
            vector = Vector.unpack(beat >> (14 * side))
            if not vector.valid:
                continue
            ux, uy = vector.rounded()
            top = TILE * (block_row - tile_row)
            left = TILE * (block_column - tile_column)
            threshold = (beat >> (28 + 11 * side)) & 0x7FF
            candidates.append((ux, uy, top, left, threshold))

    values = []
    for y in range(TILE):
        row = []
        for x in range(TILE):
            best = None
            for ux, uy, top, left, threshold in candidates:
                qy = y - uy
                qx = x - ux
                if top <= qy < top + TILE and left <= qx < left + TILE:
                    key = (qy, qx)
                    if best is None or key < best[0]:
                        best = (key, threshold)
            if best is None:
                row.append(0)
                continue
            (qy, qx), threshold = best
            value = window[qy - WINDOW_TOP][origin + qx]
            if thresholding:
                value = soft_threshold(value, threshold)
            row.append(value)
        values.append(row)
    return values
