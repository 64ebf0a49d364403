"""Unit tests of the reference model; run with pytest or as a script."""

import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import mctf
from mctf import TILE, Vector, grid


def flat_frames(*levels, width=1, height=1):
    return [mctf.new_frame(TILE * height, TILE * width, level) for level in levels]


def still_motion(width, height, threshold=0):
    still = grid(height, width, Vector(0, 0))
    return {odd: mctf.OddMotion(still, still, grid(height, width, threshold)) for odd in (1, 3)}


def expect_failure(action):
    try:
        action()
    except AssertionError:
        return
    raise AssertionError("check passed on a bad input")


# Arithmetic

def test_soft_threshold():
    assert mctf.soft_threshold(5, 3) == 2
    assert mctf.soft_threshold(-5, 3) == -2
    assert mctf.soft_threshold(3, 3) == 0
    assert mctf.soft_threshold(-3, 3) == 0
    assert mctf.soft_threshold(-10, 0) == -10
    assert mctf.soft_threshold(1023, 2047) == 0


def test_lift_rounding():
    # Haar update, k = 1: (h + 1) >>> 1
    assert mctf.lift(0, -1, 0, 1, 1) == 0
    assert mctf.lift(0, -2, 0, 1, 1) == -1
    assert mctf.lift(0, -9, 0, 1, 1) == -4
    assert mctf.lift(0, -10, 0, 1, 1) == -5
    # 5/3 update, k = 2: (a + b + 2) >>> 2
    assert mctf.lift(0, -1, -1, 1, 2) == 0
    assert mctf.lift(0, -3, 0, 1, 2) == -1
    assert mctf.lift(0, 2, 0, 1, 2) == 1
    # 5/3 predict, k = 1, and Haar predict, k = 0
    assert mctf.lift(200, 106, 95, -1, 1) == 99
    assert mctf.lift(100, 110, 0, -1, 0) == -10


def test_bilinear_by_hand():
    # (3*2*100 + 1*2*104 + 3*2*108 + 1*2*116 + 8) >> 4 = 1696 >> 4
    assert mctf.bilinear(100, 104, 108, 116, 1, 2) == 106
    assert mctf.bilinear(100, 104, 108, 116, 0, 0) == 100
    assert mctf.bilinear(1023, 1023, 1023, 1023, 3, 3) == 1023


def test_vector_fields():
    for vx in range(-128, 128):
        for vy in range(-16, 16):
            for valid in (0, 1):
                vector = Vector(vx, vy, valid)
                assert Vector.unpack(vector.pack()) == vector
                assert vector.pack() < 1 << 14
    assert Vector(-128, -16).rounded() == (-32, -4)
    assert Vector(127, 15).rounded() == (32, 4)
    assert Vector(-3, -2).rounded() == (-1, 0)
    assert Vector(1, 2).rounded() == (0, 1)
    assert Vector(0, 0, 1).pack() == 0x2000
    assert Vector(-1, -1, 0).pack() == 0x1FFF


def test_forward_range():
    assert mctf.forward_extremes() == (-1023, 1535)
    bad = mctf.PassResult(None, -10, mctf.FORWARD_MAX + 1, 0)
    expect_failure(lambda: mctf.check_forward_range("bad", bad))


# Passes

def test_haar_threshold_by_hand():
    # even 110, odd 100, T 20: h = -10, l = 105, thresholded synthesis gives 105 and 105
    frames = flat_frames(110, 100)
    group = mctf.run_group(frames, still_motion(1, 1, 20), five_three=False, threshold_inverse=True)
    assert group.bands[1][0][0] == -10
    assert group.lows[0][0][0] == 105
    assert group.reconstructed[0][0][0] == 105
    assert group.reconstructed[1][0][0] == 105

    plain = mctf.run_group(frames, still_motion(1, 1, 20), five_three=False, threshold_inverse=False)
    assert plain.reconstructed[0][0][0] == 110
    assert plain.reconstructed[1][0][0] == 100


def test_forward_passes_ignore_threshold_bit():
    frames = flat_frames(110, 100)
    group = mctf.run_group(frames, still_motion(1, 1, 20), five_three=False,
                           threshold_inverse=True, threshold_forward=True)
    assert group.passes["forward predict 1"].descriptor & mctf.THRESHOLD
    assert group.bands[1][0][0] == -10
    assert group.lows[0][0][0] == 105


def test_five_three_by_hand():
    # odd 100 between evens 90 and 120: h = 100 - ((90 + 120 + 1) >> 1) = -5
    # even 120 between bands -5 and 0 (frame 3 is 120 between 120 and 120)
    frames = flat_frames(90, 100, 120, 120, 120)
    group = mctf.run_group(frames, still_motion(1, 1), five_three=True)
    assert group.bands[1][0][0] == -5
    assert group.bands[3][0][0] == 0
    assert group.lows[2][0][0] == 120 + ((-5 + 0 + 2) >> 2)
    # frame 0 has no side A: l = 90 + ((0 - 5 + 2) >> 2)
    assert group.lows[0][0][0] == 89
    mctf.check_round_trip(group)


def test_connection_gap_and_overlap():
    # tile 1 of a 3 by 1 frame; block 0 moves 3 pels right, block 1 moves 4
    width, height = 3, 1
    vectors = [[Vector(12, 0), Vector(16, 0), Vector(0, 0, 0)]]
    sources = mctf.connection_map(vectors, width, height, 1, 0)
    row = sources[5]
    assert [s[1] if s else None for s in row[:5]] == [0, 0, 0, None, 1]
    assert row[0][3] == 13 and row[4][3] == 16

    # block 1 still: block 0 (ux 3) wins columns 0 to 2, whose q has the lower raster index
    vectors = [[Vector(12, 0), Vector(0, 0), Vector(0, 0, 0)]]
    sources = mctf.connection_map(vectors, width, height, 1, 0)
    assert [s[1] for s in sources[0][:4]] == [0, 0, 0, 1]

    # rows are compared first: the block above (uy 1, ux 0) beats the block on the left (uy 0, ux 5)
    width, height = 2, 2
    vectors = [[Vector(0, 0, 0), Vector(0, 4)],
               [Vector(20, 0), Vector(0, 0, 0)]]
    sources = mctf.connection_map(vectors, width, height, 1, 1)
    assert sources[0][0] == (0, 1, 15, 16)
    assert sources[1][0] == (1, 0, 17, 11)
    assert sources[0][5] == (0, 1, 15, 21)
    assert sources[1][5] is None


def test_six_runs_in_a_row():
    vectors = grid(3, 8, Vector(0, 0))
    make_cases.crowd(random.Random(1), vectors, 1, 2)
    sources = mctf.connection_map(vectors, 8, 3, 2, 1)
    for y in range(4):
        blocks = [s[:2] if s else None for s in sources[y]]
        assert blocks == [(0, 0)] * 2 + [(0, 1)] * 2 + [(1, 1)] * 6 + [None] * 2 + [(1, 2)] + [(0, 3)] * 3
    assert [s[:2] if s else None for s in sources[4]] == [(1, 1)] * 10 + [None] * 2 + [(1, 2)] * 4


def test_blocks_outside_or_invalid_never_connect():
    # every block points off the picture, so the single tile gets nothing
    vectors = [[Vector(-128, 0)]]
    assert all(s is None for row in mctf.connection_map(vectors, 1, 1, 0, 0) for s in row)
    vectors = [[Vector(0, 0, 0)]]
    assert all(s is None for row in mctf.connection_map(vectors, 1, 1, 0, 0) for s in row)


def test_round_trips():
    source = random.Random(7)
    for width, height in ((3, 2), (5, 1)):
        frames = make_cases.make_frames(source, width, height, (1.5, -0.75), noise=8, contrast=1.2)
        motion = make_cases.pan_motion(source, width, height, (1.5, -0.75), wander=20, invalid_rate=0.1)
        for five_three in (False, True):
            mctf.check_round_trip(mctf.run_group(frames, motion, five_three))


def test_round_trip_catches_a_corrupt_sample():
    source = random.Random(8)
    frames = make_cases.make_frames(source, 2, 1, (0.25, 0.5), noise=8, contrast=1.0)
    group = mctf.run_group(frames, make_cases.pan_motion(source, 2, 1, (0.25, 0.5)), True)
    mctf.check_round_trip(group)
    group.frames = [[row[:] for row in frame] for frame in group.frames]
    group.frames[1][7][20] += 1
    expect_failure(lambda: mctf.check_round_trip(group))


def test_thresholds_change_synthesis():
    source = random.Random(9)
    frames = make_cases.make_frames(source, 2, 1, (0.5, 0.0), noise=12, contrast=1.0)
    motion = make_cases.pan_motion(source, 2, 1, (0.5, 0.0), thresholds=lambda s: grid(1, 2, 15))
    group = mctf.run_group(frames, motion, True, threshold_inverse=True)
    expect_failure(lambda: mctf.check_round_trip(group))


# Streams

def test_beat_counts():
    assert mctf.group_count(64, False) == 22
    assert mctf.group_count(64, True) == 64
    assert mctf.window_beat_count(64, 1, False) == 1536
    assert mctf.window_beat_count(64, 1, True) == 1536
    assert mctf.vector_beat_count(64, 2, True) == 408
    word = mctf.pass_word(mctf.FIVE_THREE, 4, 2)
    assert word == 0x0000C00008020404


def test_replay_matches_every_pass_kind():
    source = random.Random(10)
    frames = make_cases.make_frames(source, 2, 2, (2.0, 1.0), noise=8, contrast=1.0)
    motion = make_cases.pan_motion(source, 2, 2, (2.0, 1.0), wander=20, invalid_rate=0.2,
                                   thresholds=lambda s: make_cases.mixed_thresholds(s, 2, 2))
    filler = mctf.Filler(random.Random(11), high_bits=True, haar_b=True, outside_blocks=True)
    for five_three in (False, True):
        group = mctf.run_group(frames, motion, five_three, threshold_inverse=True)
        for step in group.passes.values():
            expected = mctf.result_beats(step, group.results[step.label].output)
            for fill in (None, filler):
                replayed = mctf.replay_pass(step.descriptor, step.width, step.height,
                                            mctf.window_beats(step, fill), mctf.vector_beats(step, fill),
                                            mctf.target_beats(step, fill))
                make_cases.compare_beats(step.label, replayed, expected)


def test_replay_catches_a_corrupt_result():
    case = make_cases.single_predict("probe", 107, 4, 2, True, "")
    folder = tempfile.mkdtemp()
    try:
        for name, text in make_cases.case_text(case).items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        assert make_cases.replay_folder(folder) == 1

        path = os.path.join(folder, "res.hex")
        with open(path) as handle:
            lines = handle.read().split("\n")
        lines[37] = f"{int(lines[37], 16) ^ 1:032x}"
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        expect_failure(lambda: make_cases.replay_folder(folder))
    finally:
        shutil.rmtree(folder)


def main():
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
