from dataclasses import dataclass, field
from operator import mul

WIDTH = 64
HEIGHT = 48
MOVING_DEPTH = 12
FIXED_DEPTH = 4
Z_OFFSET = 4
BEAT_VOXELS = 16
ROW_BEATS = WIDTH // BEAT_VOXELS
MOVING_BEATS = WIDTH * HEIGHT * MOVING_DEPTH // BEAT_VOXELS
FIXED_BEATS = WIDTH * HEIGHT * FIXED_DEPTH // BEAT_VOXELS
BANK_WORDS = 256

INTERIOR_X = range(4, 60)
INTERIOR_Y = range(4, 44)
INTERIOR_Z = range(0, 4)
N = len(INTERIOR_X) * len(INTERIOR_Y) * len(INTERIOR_Z)
BLEND_BEATS = N // BEAT_VOXELS

MAX_ITERATIONS = 8
EDGE = 3
CENTER = 13

FLAG_SEAM_ERROR = 0x01
FLAG_SHORT_SLAB = 0x02
FLAG_LONG_SLAB = 0x04
FLAG_UNRANKED = 0x08
FLAG_EDGE = 0x10
FLAG_LIMIT = 0x20
FLAG_LOST_MARK = 0x40

LOST_PAIR_LIMIT = 15
SEGMENT_LIMIT = 4095

MASK64 = (1 << 64) - 1


# slabs and beats

def make_slab(depth, value):
    return [[bytes([value]) * WIDTH for _ in range(HEIGHT)] for _ in range(depth)]


def slab_from_function(depth, voxel):
    return [[bytes(voxel(x, y, z) for x in range(WIDTH)) for y in range(HEIGHT)]
            for z in range(depth)]


def slab_beats(slab):
    beats = []
    for plane in slab:
        for row in plane:
            for start in range(0, WIDTH, BEAT_VOXELS):
                beats.append(int.from_bytes(row[start:start + BEAT_VOXELS], "little"))
    return beats


def beats_slab(beats, depth):
    if len(beats) != WIDTH * HEIGHT * depth // BEAT_VOXELS:
        raise ValueError("beat count does not match the slab depth")
    rows = [b"".join(beat.to_bytes(BEAT_VOXELS, "little") for beat in beats[index:index + ROW_BEATS])
            for index in range(0, len(beats), ROW_BEATS)]
    return [rows[z * HEIGHT:(z + 1) * HEIGHT] for z in range(depth)]


def pair_beats(moving, fixed):
    return slab_beats(moving) + slab_beats(fixed)


# stream framing

@dataclass
class Frame:
    first: int
    moving: list = field(default_factory=list)
    fixed: list = field(default_factory=list)
    flags: int = 0
    complete: bool = False
    dropped: bool = False


def frame_stream(marks, lasts, resets=()):
    # every marked beat is taken to meet a descriptor in time, and a core
    # reset before beat i drops the pair in progress
    frames = []
    discarded = []
    frame = None
    slab = None
    index = 0

    while index < len(marks):
        if index in resets and frame is not None:
            frame.dropped = True
            frame = None
        marked = marks[index]
        last = lasts[index]

        if frame is None:
            if marked:
                frame = Frame(index)
                frames.append(frame)
                slab = frame.moving
            else:
                discarded.append(index)
                index += 1
                continue
        elif marked:
            # the marked beat ends the load and is left for the next pair
            frame.flags = FLAG_SHORT_SLAB
            frame.complete = True
            frame = None
            continue

        slab = take_beat(frame, slab, index, last)
        if frame.complete:
            frame = None
        index += 1

    return frames, discarded


def take_beat(frame, slab, index, last):
    # returns the slab that takes the next beat
    slab.append(index)
    size = MOVING_BEATS if slab is frame.moving else FIXED_BEATS
    flags = None
    if last and len(slab) == size:
        if slab is frame.moving:
            return frame.fixed
        flags = 0
    elif last:
        flags = FLAG_SHORT_SLAB
    elif len(slab) == size:
        flags = FLAG_LONG_SLAB

    if flags is not None:
        frame.flags = flags
        frame.complete = True
    return slab


# lost marks

class Segments:
    # A slab end closes a segment, and a marked beat or a core reset opens
    # one. The beat count saturates, so no long run can wrap to a slab size.
    def __init__(self):
        self.beats = 0
        self.marked = False
        self.moving_shape = False

    def take(self, marked, last):
        if last:
            unmarked = not marked and not self.marked
            lost = unmarked and self.moving_shape and self.beats == FIXED_BEATS - 1
            self.moving_shape = unmarked and self.beats == MOVING_BEATS - 1
            self.beats = 0
            self.marked = False
            return lost
        if marked:
            self.beats = 1
            self.marked = True
        else:
            self.beats = min(self.beats + 1, SEGMENT_LIMIT)
        return False


@dataclass
class Descriptor:
    offered: int
    accepted: object = None
    frame: object = None
    retired: object = None
    dropped: bool = False


@dataclass
class StreamResult:
    descriptors: list
    frames: list
    discarded: list
    lost_pairs: list
    uncounted: list
    pending: int
    taken: int


def run_stream(marks, lasts, offers, resets=()):
    # Each descriptor is offered before the beat of the given index and is
    # accepted once the one before it has met its pair or been retired. A
    # marked beat stalls the stream until a descriptor waits for it, so a
    # descriptor offered later is accepted at that beat. A retired descriptor
    # keeps the index of the beat that ended its lost pair.
    descriptors = [Descriptor(offer) for offer in offers]
    frames = []
    discarded = []
    lost_pairs = []
    uncounted = []
    pending = []
    segments = Segments()
    waiting = None
    loading = None
    frame = None
    slab = None
    upcoming = 0
    reset_done = None
    index = 0

    while index < len(marks):
        if index in resets and index != reset_done:
            reset_done = index
            if frame is not None:
                frame.dropped = True
                loading.dropped = True
                frame = None
            if waiting is not None:
                waiting.dropped = True
                waiting = None
            pending = []
            segments = Segments()
        marked = marks[index]
        last = lasts[index]

        while waiting is None and frame is None and upcoming < len(descriptors):
            candidate = descriptors[upcoming]
            if candidate.offered > index and not marked:
                break
            candidate.accepted = index
            upcoming += 1
            if pending:
                candidate.retired = pending.pop(0)
            else:
                waiting = candidate

        if frame is None:
            if marked:
                if waiting is None:
                    break
                frame = Frame(index)
                frames.append(frame)
                waiting.frame = frame
                loading = waiting
                waiting = None
                slab = frame.moving
            else:
                discarded.append(index)
        elif marked:
            frame.flags = FLAG_SHORT_SLAB
            frame.complete = True
            frame = None
            continue

        if frame is not None:
            slab = take_beat(frame, slab, index, last)
            if frame.complete:
                frame = None

        if segments.take(marked, last):
            if waiting is not None:
                waiting.retired = index
                waiting = None
                lost_pairs.append(index)
            elif len(pending) < LOST_PAIR_LIMIT:
                pending.append(index)
                lost_pairs.append(index)
            else:
                uncounted.append(index)
        index += 1

    return StreamResult(descriptors, frames, discarded, lost_pairs, uncounted, len(pending), index)


# bank layout

def moving_bank_name(y, z):
    return f"u_mbank_{y % 3}{z % 3}"


def fixed_bank_name(y):
    return f"u_fbank_{y % 3}"


def moving_location(x, y, z):
    return moving_bank_name(y, z), (z // 3) * 64 + (y // 3) * 4 + x // BEAT_VOXELS, x % BEAT_VOXELS


def fixed_location(x, y, z):
    return fixed_bank_name(y), z * 64 + (y // 3) * 4 + x // BEAT_VOXELS, x % BEAT_VOXELS


def bank_names():
    moving = [f"u_mbank_{row}{plane}" for row in range(3) for plane in range(3)]
    fixed = [f"u_fbank_{row}" for row in range(3)]
    return moving + fixed


def load_banks(beats):
    if len(beats) != MOVING_BEATS + FIXED_BEATS:
        raise ValueError("a pair has 3,072 beats")
    banks = {name: [None] * BANK_WORDS for name in bank_names()}

    for index, beat in enumerate(beats):
        if index < MOVING_BEATS:
            z, rest = divmod(index, HEIGHT * ROW_BEATS)
            y, column = divmod(rest, ROW_BEATS)
            name, word, _ = moving_location(column * BEAT_VOXELS, y, z)
        else:
            z, rest = divmod(index - MOVING_BEATS, HEIGHT * ROW_BEATS)
            y, column = divmod(rest, ROW_BEATS)
            name, word, _ = fixed_location(column * BEAT_VOXELS, y, z)
        if banks[name][word] is not None:
            raise ValueError(f"{name} word {word} written twice")
        banks[name][word] = beat

    return banks


def bank_voxel(banks, location):
    name, word, byte = location
    return (banks[name][word] >> (8 * byte)) & 0xFF


# candidates

def candidate_index(dx, dy, dz):
    return 9 * (dz + 1) + 3 * (dy + 1) + (dx + 1)


def candidate_offset(index):
    dz, rest = divmod(index, 9)
    dy, dx = divmod(rest, 3)
    return dx - 1, dy - 1, dz - 1


def fixed_sums(fixed):
    sum_f = 0
    sum_ff = 0
    for z in INTERIOR_Z:
        for y in INTERIOR_Y:
            row = fixed[z][y][INTERIOR_X.start:INTERIOR_X.stop]
            sum_f += sum(row)
            sum_ff += sum(map(mul, row, row))
    return sum_f, sum_ff


def shift_sums(fixed, moving, shift):
    sx, sy, sz = shift
    sum_fm = 0
    sum_m = 0
    sum_mm = 0
    for z in INTERIOR_Z:
        for y in INTERIOR_Y:
            row = fixed[z][y][INTERIOR_X.start:INTERIOR_X.stop]
            other = moving[z + Z_OFFSET + sz][y + sy][INTERIOR_X.start + sx:INTERIOR_X.stop + sx]
            sum_fm += sum(map(mul, row, other))
            sum_m += sum(other)
            sum_mm += sum(map(mul, other, other))
    return sum_fm, sum_m, sum_mm


def ncc_terms(sum_fm, sum_m, sum_mm, sum_f):
    num = N * sum_fm - sum_f * sum_m
    den = N * sum_mm - sum_m * sum_m
    return num, den


def is_ranked(num, den):
    return num > 0 and den > 0


def scores_above(first, second):
    num_a, den_a = first
    num_b, den_b = second
    return num_a * num_a * den_b > num_b * num_b * den_a


def select_winner(terms):
    ranked = [index for index, (num, den) in enumerate(terms) if is_ranked(num, den)]
    if not ranked:
        return None

    # scan in index order and replace only on a strictly higher score, so the lower index keeps a tie
    best = ranked[0]
    for index in ranked[1:]:
        if scores_above(terms[index], terms[best]):
            best = index

    if CENTER in ranked and not scores_above(terms[best], terms[CENTER]):
        return CENTER
    return best


# search

@dataclass
class Iteration:
    center: tuple
    terms: list
    winner: object


@dataclass
class SearchResult:
    shift: tuple
    iterations: int
    flags: int
    num: int
    den: int
    den_f: int
    sum_f: int
    sum_ff: int
    trace: list = field(default_factory=list)


def climb(terms_at):
    center = (0, 0, 0)
    trace = []

    while True:
        terms = []
        for index in range(27):
            dx, dy, dz = candidate_offset(index)
            terms.append(terms_at((center[0] + dx, center[1] + dy, center[2] + dz)))

        winner = select_winner(terms)
        trace.append(Iteration(center, terms, winner))
        iterations = len(trace)

        if winner is None:
            num, den = terms[CENTER]
            return center, iterations, FLAG_UNRANKED, num, den, trace

        num, den = terms[winner]
        if winner == CENTER:
            return center, iterations, 0, num, den, trace

        dx, dy, dz = candidate_offset(winner)
        center = (center[0] + dx, center[1] + dy, center[2] + dz)
        flags = 0
        if any(abs(component) >= EDGE for component in center):
            flags |= FLAG_EDGE
        if iterations == MAX_ITERATIONS:
            flags |= FLAG_LIMIT
        if flags:
            return center, iterations, flags, num, den, trace


def search(fixed, moving):
    sum_f, sum_ff = fixed_sums(fixed)
    den_f = N * sum_ff - sum_f * sum_f
    cache = {}

    def terms_at(shift):
        if shift not in cache:
            cache[shift] = ncc_terms(*shift_sums(fixed, moving, shift), sum_f)
        return cache[shift]

    shift, iterations, flags, num, den, trace = climb(terms_at)
    return SearchResult(shift, iterations, flags, num, den, den_f, sum_f, sum_ff, trace)


# blend

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ramp_register(start, axis, step):
    return (start & 0x1FF) | ((axis & 0x3) << 9) | ((step & 0xFFFF) << 16)


def ramp_fields(register):
    start = register & 0x1FF
    axis = (register >> 9) & 0x3
    step = to_signed(register >> 16, 16)
    return start, axis, step


def ramp_weight(register, x, y, z):
    start, axis, step = ramp_fields(register)
    start = min(start, 256)
    position = (x, y, z)[min(axis, 2)]
    accumulated = 16 * start + step * position
    return min(max(accumulated, 0), 4096) >> 4


def blend_voxel(fixed_voxel, moving_voxel, weight):
    return (weight * fixed_voxel + (256 - weight) * moving_voxel + 128) >> 8


def blend(fixed, moving, shift, ramp):
    sx, sy, sz = shift
    voxels = []
    for z in INTERIOR_Z:
        for y in INTERIOR_Y:
            fixed_row = fixed[z][y]
            moving_row = moving[z + Z_OFFSET + sz][y + sy]
            for x in INTERIOR_X:
                weight = ramp_weight(ramp, x, y, z)
                voxels.append(blend_voxel(fixed_row[x], moving_row[x + sx], weight))
    return voxels


def pack_beats(voxels):
    if len(voxels) % BEAT_VOXELS:
        raise ValueError("voxel count is not a whole number of beats")
    return [int.from_bytes(bytes(voxels[index:index + BEAT_VOXELS]), "little")
            for index in range(0, len(voxels), BEAT_VOXELS)]


# descriptor and record

def descriptor(tag, seam):
    return (tag & 0xFFFF) | ((seam & 0x3) << 16)


def record_words(tag, seam, flags, iterations, shift, num, den, den_f):
    sx, sy, sz = shift
    word0 = ((tag & 0xFFFF)
             | ((seam & 0x3) << 16)
             | ((flags & 0xFF) << 24)
             | ((iterations & 0xF) << 32)
             | ((sx & 0xF) << 40)
             | ((sy & 0xF) << 44)
             | ((sz & 0xF) << 48))
    return [word0, num & MASK64, den & MASK64, den_f & MASK64]


def error_record(tag, seam, short_slab=False, long_slab=False, lost_mark=False):
    flags = 0
    if seam == 3:
        flags |= FLAG_SEAM_ERROR
    if short_slab:
        flags |= FLAG_SHORT_SLAB
    if long_slab:
        flags |= FLAG_LONG_SLAB
    if lost_mark:
        flags |= FLAG_LOST_MARK
    if not flags:
        raise ValueError("an error record needs an error")
    return record_words(tag, seam, flags, 0, (0, 0, 0), 0, 0, 0)


@dataclass
class PairResult:
    record: list
    blend_beats: list
    search: object


def run_pair(tag, seam, ramp, moving, fixed, short_slab=False, long_slab=False, lost_mark=False):
    if seam == 3 or short_slab or long_slab or lost_mark:
        return PairResult(error_record(tag, seam, short_slab, long_slab, lost_mark), [], None)

    result = search(fixed, moving)
    record = record_words(tag, seam, result.flags, result.iterations, result.shift,
                          result.num, result.den, result.den_f)
    beats = pack_beats(blend(fixed, moving, result.shift, ramp))
    return PairResult(record, beats, result)

