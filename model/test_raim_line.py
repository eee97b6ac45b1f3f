# RAIM line model tests

import random

import pytest

import raim_line as rl


def random_beats(generator):
    return [generator.getrandbits(512) for _ in range(4)]


def flip(frames, lane, bit):
    frames = list(frames)
    frames[lane] ^= 1 << bit
    return frames


def test_columns_are_hsiao():
    assert rl.COLUMNS[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert len(set(rl.COLUMNS)) == 64
    assert all(bin(c).count("1") in (3, 5) for c in rl.COLUMNS)


def test_every_single_bit_error_corrects():
    generator = random.Random(1)
    for _ in range(20):
        data = generator.getrandbits(64)
        codeword = rl.encode(data)
        for position in range(72):
            kind, found = rl.classify(rl.syndrome(codeword ^ (1 << position)))
            assert (kind, found) == ("single", position)


def test_every_double_bit_error_is_flagged():
    codeword = rl.encode(0x0123456789ABCDEF)
    for first in range(72):
        for second in range(first + 1, 72):
            damaged = codeword ^ (1 << first) ^ (1 << second)
            assert rl.classify(rl.syndrome(damaged))[0] == "uncorrectable"


def test_residue_constant_is_linear():
    for a in range(256):
        b = (a * 37 + 11) & 0xFF
        assert rl.residue_constant(a ^ b) == rl.residue_constant(a) ^ rl.residue_constant(b)


def test_wrong_type_or_sequence_fails_crc():
    frame = rl.make_frame(rl.READ, 9, 0xDEADBEEF00C0FFEE)
    assert not rl.decode_frame(frame, rl.READ, 9).erased
    for seq in range(32):
        if seq != 9:
            assert rl.decode_frame(frame, rl.READ, seq).erased
    for slot_type in (rl.IDLE, rl.WRITE, rl.COMMAND, rl.ERROR):
        assert rl.decode_frame(frame, slot_type, 9).erased


def test_scrambler_round_trip():
    generator = random.Random(2)
    for lane in range(rl.LANES):
        transmit = rl.Scrambler(lane)
        receive = rl.Scrambler(lane)
        receive.receive(transmit.transmit(rl.align_words(lane, flush=False)))
        for _ in range(3):
            frame = rl.make_frame(rl.READ, lane % 32, generator.getrandbits(64))
            assert receive.receive(transmit.transmit(frame)) == frame


def test_align_is_found_and_not_scrambled():
    words = rl.align_words(0x1234, flush=True)
    assert words == [0xF628, 0xF628, 0x1234, 0xEDCB, 1]
    assert rl.is_align(words)
    assert rl.Scrambler(3).transmit(words) == words


def test_clean_line_decodes():
    generator = random.Random(3)
    beats = random_beats(generator)
    result = rl.decode_slot(rl.line_frames(beats, rl.READ, 4), 4)
    assert result.read and not result.error
    assert result.beats == beats


@pytest.mark.parametrize("marked", range(5))
def test_rebuild_of_any_marked_channel(marked):
    generator = random.Random(10 + marked)
    beats = random_beats(generator)
    frames = rl.line_frames(beats, rl.READ, 17)

    # replace the marked channel with unrelated frames
    for s in range(rl.SLICES):
        frames[rl.lane_index(s, marked)] = generator.getrandbits(80)
    result = rl.decode_slot(frames, 17, marked={marked})
    assert result.read and not result.error
    assert result.rebuilt_channel == marked
    assert result.beats == beats


def test_single_errors_with_marked_channel_correct():
    generator = random.Random(4)
    beats = random_beats(generator)
    frames = rl.line_frames(beats, rl.READ, 2)
    frames = flip(frames, rl.lane_index(5, 0), 40)
    frames = flip(frames, rl.lane_index(5, 4), 67)
    result = rl.decode_slot(frames, 2, marked={2})
    assert result.read and not result.error
    assert result.corrected == [1, 0, 0, 0, 1]
    assert result.beats == beats


def test_unexplained_single_syndrome_is_an_erasure():
    generator = random.Random(5)
    beats = random_beats(generator)
    frames = rl.line_frames(beats, rl.READ, 2)

    # one data bit and one CRC bit flipped give a single-bit syndrome
    frames = flip(frames, rl.lane_index(1, 3), 7)
    frames = flip(frames, rl.lane_index(1, 3), 75)
    result = rl.decode_slot(frames, 2)
    assert result.erased[3] == 1
    assert result.rebuilt_channel == 3
    assert result.beats == beats and not result.error


def test_double_error_is_rebuilt_or_flagged():
    generator = random.Random(6)
    beats = random_beats(generator)
    frames = rl.line_frames(beats, rl.READ, 8)
    frames = flip(frames, rl.lane_index(2, 1), 3)
    frames = flip(frames, rl.lane_index(2, 1), 50)
    result = rl.decode_slot(frames, 8)
    assert result.rebuilt_channel == 1 and result.beats == beats

    frames = flip(frames, rl.lane_index(6, 0), 9)
    frames = flip(frames, rl.lane_index(6, 0), 10)
    assert rl.decode_slot(frames, 8).error


def test_erasure_on_a_second_channel_is_flagged():
    generator = random.Random(7)
    frames = rl.line_frames(random_beats(generator), rl.READ, 8)
    frames = flip(frames, rl.lane_index(0, 1), 74)
    assert rl.decode_slot(frames, 8, marked={3}).error


def test_stale_words_are_erasures():
    generator = random.Random(8)
    beats = random_beats(generator)
    frames = rl.line_frames(beats, rl.READ, 30)
    stale = [False] * rl.LANES
    stale[rl.lane_index(4, 2)] = True
    result = rl.decode_slot(frames, 30, stale=stale)
    assert result.rebuilt_channel == 2 and result.beats == beats


def test_parity_mismatch_is_flagged():
    generator = random.Random(9)
    beats = random_beats(generator)
    frames = rl.line_frames(beats, rl.READ, 1)

    # a valid frame with wrong data passes CRC and ECC on its own
    frames[rl.lane_index(3, 2)] = rl.make_frame(rl.READ, 1, 0x55)
    result = rl.decode_slot(frames, 1)
    assert result.read and result.error


def test_poisoned_line_reads_as_error():
    generator = random.Random(11)
    frames = rl.line_frames(random_beats(generator), rl.READ, 6, poisoned=True)
    result = rl.decode_slot(frames, 6)
    assert result.read and result.error
    assert result.erased[0] == 8 and result.erased[1] == 8


def test_wrong_answer_is_not_a_read():
    generator = random.Random(12)
    frames = rl.line_frames(random_beats(generator), rl.READ, 6)
    assert not rl.decode_slot(frames, 7).read
    idle = [rl.make_frame(rl.IDLE, 0, 0)] * rl.LANES
    assert not rl.decode_slot(idle, 0).read


def test_no_silent_corruption_from_double_errors():
    generator = random.Random(13)
    for _ in range(300):
        beats = random_beats(generator)
        frames = rl.line_frames(beats, rl.READ, 21)
        for lane in generator.sample(range(rl.LANES), generator.randint(1, 3)):
            for bit in generator.sample(range(80), generator.randint(1, 2)):
                frames = flip(frames, lane, bit)
        marked = {generator.randrange(5)} if generator.random() < 0.5 else set()
        result = rl.decode_slot(frames, 21, marked=marked)
        if result.read and not result.error:
            assert result.beats == beats
