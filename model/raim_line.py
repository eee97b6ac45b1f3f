# RAIM line format model

from dataclasses import dataclass, field

MASK16 = (1 << 16) - 1
MASK64 = (1 << 64) - 1
MASK72 = (1 << 72) - 1
MASK80 = (1 << 80) - 1

LANES = 40
SLICES = 8
CHANNELS = 5
PARITY_CHANNEL = 4
WORDS_PER_FRAME = 5

IDLE = 0
READ = 1
WRITE = 2
COMMAND = 3
ERROR = 4
ALIGN = 7

ALIGN_MARK = 0xF628
CRC_POLY = 0x07
SEED_LOW = 0x1ACE5


def lane_index(slice_index, channel):
    return 5 * slice_index + channel


# Hsiao (72,64) columns

def _weight(value):
    return bin(value).count("1")


COLUMNS = [v for v in range(256) if _weight(v) in (3, 5)][:64]
CHECK_COLUMNS = [1 << j for j in range(8)]
POSITION_OF_SYNDROME = {column: i for i, column in enumerate(COLUMNS)}
POSITION_OF_SYNDROME.update({column: 64 + j for j, column in enumerate(CHECK_COLUMNS)})


def check_bits(data):
    bits = 0
    for i in range(64):
        if (data >> i) & 1:
            bits ^= COLUMNS[i]
    return bits


def encode(data):
    return (data & MASK64) | (check_bits(data) << 64)


def syndrome(codeword):
    return ((codeword >> 64) & 0xFF) ^ check_bits(codeword & MASK64)


def classify(syndrome_value):
    """Return ("clean", None), ("single", position) or ("uncorrectable", None)."""
    if syndrome_value == 0:
        return "clean", None
    position = POSITION_OF_SYNDROME.get(syndrome_value)
    if position is None:
        return "uncorrectable", None
    return "single", position


def poison(codeword):
    # invert data bits 0 and 1 after encoding, giving syndrome 0x0C
    return codeword ^ 0b11


# CRC-8 and residue

def crc8(init, codeword):
    crc = init & 0xFF
    for bit in range(71, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((codeword >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc_init(slot_type, seq):
    return ((slot_type & 0x7) << 5) | (seq & 0x1F)


def residue_constant(init):
    return crc8(init, 0)


def crc_signature(position):
    return crc8(0, 1 << position)


def residue(frame):
    return ((frame >> 72) & 0xFF) ^ crc8(0, frame & MASK72)


# Frames

def make_frame(slot_type, seq, data, codeword=None):
    if slot_type == ALIGN:
        raise ValueError("ALIGN frames are built by align_words")
    if slot_type in (IDLE, ERROR):
        data = 0
        seq = 0
    if codeword is None:
        codeword = encode(data)
    crc = crc8(crc_init(slot_type, seq), codeword)
    return (codeword & MASK72) | (crc << 72)


def frame_words(frame):
    return [(frame >> (16 * k)) & MASK16 for k in range(WORDS_PER_FRAME)]


def words_frame(words):
    frame = 0
    for k, word in enumerate(words):
        frame |= (word & MASK16) << (16 * k)
    return frame


def align_words(count, flush=False):
    count &= MASK16
    return [ALIGN_MARK, ALIGN_MARK, count, count ^ MASK16, 1 if flush else 0]


def is_align(words):
    return (words[0] == ALIGN_MARK and words[1] == ALIGN_MARK
            and words[3] == (words[2] ^ MASK16))


def command_word(op, seq, line):
    return ((op & 0x3) << 62) | ((seq & 0x1F) << 57) | (line & 0xFFFFFFFF)


# PRBS23 scrambler

def lane_seed(lane):
    return ((lane & 0x3F) << 17) | SEED_LOW


class Scrambler:
    def __init__(self, lane):
        self.lane = lane
        self.state = lane_seed(lane)

    def load(self):
        self.state = lane_seed(self.lane)

    def next_word(self):
        word = 0
        for k in range(16):
            bit = ((self.state >> 22) ^ (self.state >> 17)) & 1
            self.state = ((self.state << 1) | bit) & ((1 << 23) - 1)
            word |= bit << k
        return word

    def transmit(self, frame_or_align):
        """Words on the wire for one frame; ALIGN passes a word list."""
        if isinstance(frame_or_align, list):
            self.load()
            return list(frame_or_align)
        return [w ^ self.next_word() for w in frame_words(frame_or_align)]

    def receive(self, words):
        """Frame from five received words, or None for an ALIGN frame."""
        if is_align(words):
            self.load()
            return None
        return words_frame([w ^ self.next_word() for w in words])


def scrambled_after_align(lane, frame):
    scrambler = Scrambler(lane)
    scrambler.transmit(align_words(0))
    return scrambler.transmit(frame)


# Line striping

def stripe(beats):
    """Data words [channel][slice] of a line given as four 512-bit beats."""
    words = [[(beats[c] >> (64 * s)) & MASK64 for s in range(SLICES)]
             for c in range(4)]
    parity = [words[0][s] ^ words[1][s] ^ words[2][s] ^ words[3][s]
              for s in range(SLICES)]
    words.append(parity)
    return words


def unstripe(words):
    beats = []
    for c in range(4):
        beat = 0
        for s in range(SLICES):
            beat |= (words[c][s] & MASK64) << (64 * s)
        beats.append(beat)
    return beats


def line_frames(beats, slot_type, seq, poisoned=False):
    """Forty frames of a line, indexed by lane 5s + c."""
    words = stripe(beats)
    frames = [0] * LANES
    for s in range(SLICES):
        for c in range(CHANNELS):
            codeword = encode(words[c][s])
            if poisoned and c in (0, 1):
                codeword = poison(codeword)
            frames[lane_index(s, c)] = make_frame(slot_type, seq, 0, codeword)
    return frames


# Read decode

@dataclass
class FrameResult:
    codeword: int
    matched: bool
    corrected: bool
    erased: bool


def decode_frame(frame, slot_type, seq, stale=False):
    codeword = frame & MASK72
    expected = residue_constant(crc_init(slot_type, seq))
    frame_residue = residue(frame)
    kind, position = classify(syndrome(codeword))

    # correct only when the bit's CRC signature explains the residue
    if stale or kind == "uncorrectable":
        return FrameResult(codeword, False, False, True)
    if kind == "clean":
        matched = frame_residue == expected
        return FrameResult(codeword, matched, False, not matched)
    if frame_residue ^ crc_signature(position) == expected:
        return FrameResult(codeword ^ (1 << position), True, True, False)
    return FrameResult(codeword, False, False, True)


@dataclass
class SlotResult:
    read: bool
    beats: list = field(default_factory=list)
    error: bool = False
    rebuilt_channel: int = None
    erased: list = field(default_factory=lambda: [0] * CHANNELS)
    corrected: list = field(default_factory=lambda: [0] * CHANNELS)


def decode_slot(frames, seq, marked=(), stale=None):
    """Decode one upstream slot as a read answer with sequence number seq."""
    if stale is None:
        stale = [False] * LANES
    marked = set(marked)
    results = [decode_frame(frames[i], READ, seq, stale[i]) for i in range(LANES)]
    result = SlotResult(read=False)
    for i, frame_result in enumerate(results):
        channel = i % 5
        result.erased[channel] += frame_result.erased
        result.corrected[channel] += frame_result.corrected

    # accept the slot when an unmarked channel answers the expected read
    for c in range(CHANNELS):
        if c in marked:
            continue
        if all(results[lane_index(s, c)].matched for s in range(SLICES)):
            result.read = True
    if not result.read:
        return result

    unusable = set(marked)
    unusable.update(c for c in range(CHANNELS) if result.erased[c])
    codewords = [[results[lane_index(s, c)].codeword for s in range(SLICES)]
                 for c in range(CHANNELS)]

    # rebuild one unusable channel, or parity-check a full line
    if len(unusable) >= 2:
        result.error = True
    elif len(unusable) == 1:
        missing = unusable.pop()
        result.rebuilt_channel = missing
        for s in range(SLICES):
            rebuilt = 0
            for c in range(CHANNELS):
                if c != missing:
                    rebuilt ^= codewords[c][s]
            codewords[missing][s] = rebuilt
            if syndrome(rebuilt) != 0:
                result.error = True
    else:
        for s in range(SLICES):
            total = 0
            for c in range(CHANNELS):
                total ^= codewords[c][s]
            if total != 0:
                result.error = True

    words = [[codewords[c][s] & MASK64 for s in range(SLICES)] for c in range(4)]
    result.beats = unstripe(words)
    return result
