# Halyard-ALF reference model

from dataclasses import dataclass, field

CLASSES = 25
TRANSPOSES = 4
TERMS = 12
ACCUMULATORS = 92
WORDS = 19
SLOTS = 5
SUM_BITS = 48
SUM_MASK = (1 << SUM_BITS) - 1
SAMPLE_MAX = 1023
TERM_LIMIT = 2046
TARGET_LIMIT = 1023

SEAMS = 6
SEAM_HALF = 16
SEAM_REACH = 12
SEGMENT_ACROSS = 32
SEGMENT_ALONG = 48
SEGMENT_STEP = 40
SEGMENT_BEATS = 256
BEAT_SAMPLES = 6
BLOCKS_ACROSS = 6
BLOCKS_ALONG = 10
DRAIN_BEATS = CLASSES * WORDS

REGISTER_ID = 0x00
REGISTER_CONTROL = 0x01
REGISTER_STATUS = 0x02
REGISTER_ERRORS = 0x03
REGISTER_FRAME_COUNT = 0x04
REGISTER_DROPPED = 0x05
REGISTER_PICTURE = 0x08
REGISTER_CTU = 0x09
REGISTER_SEAM0 = 0x10

BAND_FRAMING = 1
BAND_SEAM = 2
CORE_INDEX = 4
TAG_MISMATCH = 8
RESET = 16

CONTROL_APPLY = 1
CONTROL_START = 2
CONTROL_NO_SEEK = 4

STATUS_BUSY = 0x01
STATUS_STARTED = 0x20
STATUS_BAND_SEEKING = 0x40
STATUS_CORE_SEEKING = 0x80

TAGS = 4
DROPPED_MASK = 0xFFFF

VAR_TABLE = (0, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4)
TRANSPOSE_TABLE = (0, 1, 0, 2, 2, 3, 1, 3)
COEFFICIENT_ORDER = (
    (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11),
    (9, 4, 10, 8, 1, 5, 11, 7, 3, 0, 2, 6),
    (0, 3, 2, 1, 8, 7, 6, 5, 4, 9, 10, 11),
    (9, 8, 10, 4, 3, 7, 11, 5, 1, 0, 2, 6),
)

# Pair term taps as (dx, n): p = (x + dx, y + yn), q = (x - dx, y - yn), y0 = 0
PAIR_TAPS = (
    (0, 3), (1, 2), (0, 2), (-1, 2),
    (2, 1), (1, 1), (0, 1), (-1, 1), (-2, 1),
    (3, 0), (2, 0), (1, 0),
)

CTU_LOG2 = {0: 5, 1: 6, 2: 7, 3: 7}
CTU_CODE = {32: 0, 64: 1, 128: 2}


# Geometry registers

@dataclass(frozen=True)
class Seam:
    position: int = 0
    horizontal: bool = False
    enabled: bool = False


@dataclass(frozen=True)
class Geometry:
    width: int
    height: int
    ctu_log2: int
    seams: tuple

    @property
    def ctu_size(self):
        return 1 << self.ctu_log2


def picture_register(width, height):
    return (width & 0x1FFF) | ((height & 0x1FFF) << 16)


def seam_register(seam):
    return (seam.position & 0x1FFF) | (int(seam.horizontal) << 16) | (int(seam.enabled) << 31)


def geometry_registers(width, height, ctu_size, seams, ctu_code=None):
    if ctu_code is None:
        ctu_code = CTU_CODE[ctu_size]
    seams = list(seams) + [Seam()] * (SEAMS - len(seams))
    registers = {REGISTER_PICTURE: picture_register(width, height), REGISTER_CTU: ctu_code}
    for index, seam in enumerate(seams):
        registers[REGISTER_SEAM0 + index] = seam_register(seam)
    return registers


def decode_geometry(registers):
    picture = registers.get(REGISTER_PICTURE, 0)
    seams = []
    for index in range(SEAMS):
        value = registers.get(REGISTER_SEAM0 + index, 0)
        seams.append(Seam(value & 0x1FFF, bool((value >> 16) & 1), bool((value >> 31) & 1)))
    return Geometry(
        width=picture & 0x1FFF,
        height=(picture >> 16) & 0x1FFF,
        ctu_log2=CTU_LOG2[registers.get(REGISTER_CTU, 0) & 3],
        seams=tuple(seams),
    )


# Pictures and views

class Picture:
    def __init__(self, width, height, rec, org):
        self.width = width
        self.height = height
        self.rec_rows = rec
        self.org_rows = org

    # Repeat the nearest picture sample, as the seam router pads
    def rec(self, x, y):
        x = min(max(x, 0), self.width - 1)
        y = min(max(y, 0), self.height - 1)
        return self.rec_rows[y][x]

    def org(self, x, y):
        x = min(max(x, 0), self.width - 1)
        y = min(max(y, 0), self.height - 1)
        return self.org_rows[y][x]


def seam_coordinates(seam, k, across, along):
    across_coordinate = seam.position - SEAM_HALF + across
    along_coordinate = SEGMENT_STEP * k - 4 + along
    if seam.horizontal:
        return along_coordinate, across_coordinate
    return across_coordinate, along_coordinate


class SegmentView:
    """Samples of one segment, addressed in picture coordinates."""

    def __init__(self, rec, org, seam, k):
        self.rec_samples = rec
        self.org_samples = org
        self.seam = seam
        self.across_origin = seam.position - SEAM_HALF
        self.along_origin = SEGMENT_STEP * k - 4

    def position(self, x, y):
        if self.seam.horizontal:
            across, along = y, x
        else:
            across, along = x, y
        a = across - self.across_origin
        l = along - self.along_origin
        if not (0 <= a < SEGMENT_ACROSS and 0 <= l < SEGMENT_ALONG):
            raise IndexError(f"sample ({x}, {y}) lies outside the segment")
        return a, l

    def rec(self, x, y):
        a, l = self.position(x, y)
        return self.rec_samples[a][l]

    def org(self, x, y):
        a, l = self.position(x, y)
        return self.org_samples[a][l]


# Virtual boundaries

def has_virtual_boundary(y, geometry):
    ctu_top = (y >> geometry.ctu_log2) << geometry.ctu_log2
    return ctu_top + (1 << geometry.ctu_log2) - 4 < geometry.height


def ctu_row_offset(y, geometry):
    return y & (geometry.ctu_size - 1)


def gradient_rows(y, geometry):
    above, below = y - 1, y + 1
    if has_virtual_boundary(y, geometry):
        size = geometry.ctu_size
        offset = ctu_row_offset(y, geometry)
        if offset == size - 5:
            below = y
        elif offset == size - 4:
            above = y
    return above, below


def classification_window(y0, geometry):
    if has_virtual_boundary(y0, geometry):
        size = geometry.ctu_size
        offset = ctu_row_offset(y0, geometry)
        if offset == size - 8:
            return -2, 3, 96
        if offset == size - 4:
            return 0, 5, 96
    return -2, 5, 64


def vertical_offsets(y, geometry):
    if has_virtual_boundary(y, geometry):
        size = geometry.ctu_size
        offset = ctu_row_offset(y, geometry)
        if offset in (size - 5, size - 4):
            return 0, 0, 0
        if offset in (size - 6, size - 3):
            return 1, 1, 1
        if offset in (size - 7, size - 2):
            return 1, 2, 2
    return 1, 2, 3


# Classification

def sample_gradients(view, x, y, geometry):
    above, below = gradient_rows(y, geometry)
    centre = 2 * view.rec(x, y)
    vertical = abs(centre - view.rec(x, above) - view.rec(x, below))
    horizontal = abs(centre - view.rec(x - 1, y) - view.rec(x + 1, y))
    diagonal0 = abs(centre - view.rec(x - 1, above) - view.rec(x + 1, below))
    diagonal1 = abs(centre - view.rec(x + 1, above) - view.rec(x - 1, below))
    return vertical, horizontal, diagonal0, diagonal1


def block_gradient_sums(view, x0, y0, geometry):
    min_y, max_y, ac = classification_window(y0, geometry)
    sum_v = sum_h = sum_d0 = sum_d1 = 0
    for j in range(min_y, max_y + 1):
        for i in range(-2, 6):
            if (i + j) % 2:
                continue
            vertical, horizontal, diagonal0, diagonal1 = sample_gradients(view, x0 + i, y0 + j, geometry)
            sum_v += vertical
            sum_h += horizontal
            sum_d0 += diagonal0
            sum_d1 += diagonal1
    return sum_v, sum_h, sum_d0, sum_d1, ac


def class_from_sums(sum_v, sum_h, sum_d0, sum_d1, ac):
    activity = min(15, ((sum_v + sum_h) * ac) >> 14)
    class_index = VAR_TABLE[activity]

    if sum_v > sum_h:
        hv1, hv0, direction_hv = sum_v, sum_h, 1
    else:
        hv1, hv0, direction_hv = sum_h, sum_v, 3
    if sum_d0 > sum_d1:
        d1, d0, direction_d = sum_d0, sum_d1, 0
    else:
        d1, d0, direction_d = sum_d1, sum_d0, 2

    if d1 * hv0 > hv1 * d0:
        hvd1, hvd0, direction1, direction2 = d1, d0, direction_d, direction_hv
    else:
        hvd1, hvd0, direction1, direction2 = hv1, hv0, direction_hv, direction_d

    if 2 * hvd1 > 9 * hvd0:
        strength = 2
    elif hvd1 > 2 * hvd0:
        strength = 1
    else:
        strength = 0
    if strength > 0:
        class_index += 5 * (2 * (direction1 & 1) + strength)

    transpose = TRANSPOSE_TABLE[2 * direction1 + (direction2 >> 1)]
    return class_index, transpose


def classify_block(view, x0, y0, geometry):
    sum_v, sum_h, sum_d0, sum_d1, ac = block_gradient_sums(view, x0, y0, geometry)
    return class_from_sums(sum_v, sum_h, sum_d0, sum_d1, ac)


# Pair terms and products

def pair_terms(view, x, y, geometry):
    offsets = (0,) + vertical_offsets(y, geometry)
    centre = view.rec(x, y)
    terms = []
    for dx, n in PAIR_TAPS:
        dy = offsets[n]
        terms.append(view.rec(x + dx, y + dy) + view.rec(x - dx, y - dy) - 2 * centre)
    return terms


def operands(terms, transpose):
    order = COEFFICIENT_ORDER[transpose]
    result = [0] * TERMS
    for g, term in enumerate(terms):
        result[order[g]] = term
    return result


def target(view, x, y):
    return view.org(x, y) - view.rec(x, y)


def product_index(m, n):
    m, n = min(m, n), max(m, n)
    return m * TERMS - m * (m - 1) // 2 + (n - m)


def sample_products(operand, target_value):
    products = []
    for m in range(TERMS):
        for n in range(m, TERMS):
            products.append(operand[m] * operand[n])
    for m in range(TERMS):
        products.append(operand[m] * target_value)
    products.append(target_value * target_value)
    products.append(1)
    return products


def block_statistics(view, x0, y0, geometry):
    """Class, transpose index and the 92 exact sums of one 4x4 block."""
    class_index, transpose = classify_block(view, x0, y0, geometry)
    sums = [0] * ACCUMULATORS
    for y in range(y0, y0 + 4):
        for x in range(x0, x0 + 4):
            terms = pair_terms(view, x, y, geometry)
            target_value = target(view, x, y)
            if any(abs(term) > TERM_LIMIT for term in terms) or abs(target_value) > TARGET_LIMIT:
                raise ValueError(f"operand out of range at ({x}, {y})")
            for index, product in enumerate(sample_products(operands(terms, transpose), target_value)):
                sums[index] += product
    return class_index, transpose, sums


# Block positions and skip rules

def segment_blocks(seam, k):
    """Top-left samples of a segment's 60 blocks, along-major."""
    blocks = []
    for j in range(BLOCKS_ALONG):
        for i in range(BLOCKS_ACROSS):
            blocks.append(seam_coordinates(seam, k, 4 + 4 * i, 4 + 4 * j))
    return blocks


def seam_is_valid(geometry, seam_index):
    return seam_index < SEAMS and geometry.seams[seam_index].enabled


def skip_reason(geometry, seam_index, x0, y0):
    if not seam_is_valid(geometry, seam_index):
        return "seam"
    seam = geometry.seams[seam_index]
    if not seam.horizontal:
        if y0 >= geometry.height:
            return "edge"
        return None
    if x0 >= geometry.width:
        return "edge"
    for other in geometry.seams:
        if other.enabled and not other.horizontal and other.position - SEAM_REACH <= x0 < other.position + SEAM_REACH:
            return "crossing"
    return None


def near_seam(geometry, x0, y0):
    for seam in geometry.seams:
        if not seam.enabled:
            continue
        across = y0 if seam.horizontal else x0
        if seam.position - SEAM_REACH <= across < seam.position + SEAM_REACH:
            return True
    return False


def picture_blocks(geometry):
    return [(x0, y0) for y0 in range(0, geometry.height, 4) for x0 in range(0, geometry.width, 4)]


def core_blocks(geometry):
    return [(x0, y0) for x0, y0 in picture_blocks(geometry) if not near_seam(geometry, x0, y0)]


def seam_segment_count(geometry, seam):
    length = geometry.width if seam.horizontal else geometry.height
    return (length + SEGMENT_STEP - 1) // SEGMENT_STEP


def region_statistics(picture, geometry, blocks):
    """Exact per-class sums over the given blocks, taken from the picture."""
    sums = [[0] * ACCUMULATORS for _ in range(CLASSES)]
    for x0, y0 in blocks:
        class_index, _, block_sums = block_statistics(picture, x0, y0, geometry)
        row = sums[class_index]
        for index, value in enumerate(block_sums):
            row[index] += value
    return sums


def core_statistics(picture, geometry):
    return region_statistics(picture, geometry, core_blocks(geometry))


# Accumulators

class Accumulators:
    def __init__(self):
        self.values = [[0] * ACCUMULATORS for _ in range(CLASSES)]

    def add(self, class_index, index, value):
        row = self.values[class_index]
        row[index] = (row[index] + value) & SUM_MASK

    def add_block(self, class_index, sums):
        for index, value in enumerate(sums):
            self.add(class_index, index, value)

    def word(self, class_index, word):
        return [self.values[class_index][SLOTS * word + slot] if SLOTS * word + slot < ACCUMULATORS else 0
                for slot in range(SLOTS)]

    def drain(self, tag):
        beats = []
        for class_index in range(CLASSES):
            for word in range(WORDS):
                frame_last = class_index == CLASSES - 1 and word == WORDS - 1
                beats.append(pack_solver_beat(SolverBeat(tuple(self.word(class_index, word)), class_index, word,
                                                         frame_last, tag)))
        self.values = [[0] * ACCUMULATORS for _ in range(CLASSES)]
        return beats


def accumulator_location(class_index, index):
    word = index // SLOTS
    return word % 2, 10 * class_index + word // 2, index % SLOTS


def signed_sum(value):
    value &= SUM_MASK
    return value - (1 << SUM_BITS) if value >> (SUM_BITS - 1) else value


# Beat formats

@dataclass(frozen=True)
class BandBeat:
    rec: tuple
    org: tuple
    seg_first: bool = False
    seam: int = 0
    seam_first: bool = False
    frame_last: bool = False
    tag: int = 0


def pack_band_beat(beat):
    value = 0
    for i in range(BEAT_SAMPLES):
        value |= (beat.rec[i] & 0x3FF) << (10 * i)
        value |= (beat.org[i] & 0x3FF) << (60 + 10 * i)
    value |= int(beat.seg_first) << 120
    value |= (beat.seam & 7) << 121
    value |= int(beat.seam_first) << 124
    value |= int(beat.frame_last) << 125
    value |= (beat.tag & 3) << 126
    return value


def unpack_band_beat(value):
    return BandBeat(
        rec=tuple((value >> (10 * i)) & 0x3FF for i in range(BEAT_SAMPLES)),
        org=tuple((value >> (60 + 10 * i)) & 0x3FF for i in range(BEAT_SAMPLES)),
        seg_first=bool((value >> 120) & 1),
        seam=(value >> 121) & 7,
        seam_first=bool((value >> 124) & 1),
        frame_last=bool((value >> 125) & 1),
        tag=(value >> 126) & 3,
    )


@dataclass(frozen=True)
class CoreBeat:
    sum: int
    index: int
    class_index: int
    frame_last: bool = False
    tag: int = 0
    reserved: int = 0


def pack_core_beat(beat):
    value = beat.sum & SUM_MASK
    value |= (beat.index & 0x7F) << 48
    value |= (beat.class_index & 0x1F) << 55
    value |= int(beat.frame_last) << 60
    value |= (beat.tag & 3) << 61
    value |= (beat.reserved & 1) << 63
    return value


def unpack_core_beat(value):
    return CoreBeat(
        sum=value & SUM_MASK,
        index=(value >> 48) & 0x7F,
        class_index=(value >> 55) & 0x1F,
        frame_last=bool((value >> 60) & 1),
        tag=(value >> 61) & 3,
        reserved=(value >> 63) & 1,
    )


def core_beat_is_valid(beat):
    return beat.index < ACCUMULATORS and beat.class_index < CLASSES


@dataclass(frozen=True)
class SolverBeat:
    sums: tuple
    class_index: int
    word: int
    frame_last: bool = False
    tag: int = 0


def pack_solver_beat(beat):
    value = 0
    for slot in range(SLOTS):
        value |= (beat.sums[slot] & SUM_MASK) << (SUM_BITS * slot)
    value |= (beat.class_index & 0x1F) << 240
    value |= (beat.word & 0x1F) << 245
    value |= int(beat.frame_last) << 250
    value |= (beat.tag & 3) << 251
    return value


def unpack_solver_beat(value):
    return SolverBeat(
        sums=tuple((value >> (SUM_BITS * slot)) & SUM_MASK for slot in range(SLOTS)),
        class_index=(value >> 240) & 0x1F,
        word=(value >> 245) & 0x1F,
        frame_last=bool((value >> 250) & 1),
        tag=(value >> 251) & 3,
    )


# Seam router

def segment_samples(picture, seam, k):
    rec = []
    org = []
    for a in range(SEGMENT_ACROSS):
        rec_row = []
        org_row = []
        for l in range(SEGMENT_ALONG):
            x, y = seam_coordinates(seam, k, a, l)
            rec_row.append(picture.rec(x, y))
            org_row.append(picture.org(x, y))
        rec.append(rec_row)
        org.append(org_row)
    return rec, org


def segment_beats(rec, org, seam_index, seam_first=False, frame_last=False, tag=0, filler=None):
    """The 256 band beats of a segment. filler gives bits 127:121 of the beats after the first."""
    beats = []
    for n in range(SEGMENT_BEATS):
        a = n // 8
        l = BEAT_SAMPLES * (n % 8)
        beat = BandBeat(tuple(rec[a][l:l + BEAT_SAMPLES]), tuple(org[a][l:l + BEAT_SAMPLES]))
        value = pack_band_beat(beat)
        if n == 0:
            value = pack_band_beat(BandBeat(beat.rec, beat.org, True, seam_index, seam_first, frame_last, tag))
        elif filler is not None:
            value |= (filler(n) & 0x7F) << 121
        beats.append(value)
    return beats


def segment_arrays(beats):
    rec = [[0] * SEGMENT_ALONG for _ in range(SEGMENT_ACROSS)]
    org = [[0] * SEGMENT_ALONG for _ in range(SEGMENT_ACROSS)]
    for n, value in enumerate(beats):
        beat = unpack_band_beat(value)
        a = n // 8
        l = BEAT_SAMPLES * (n % 8)
        for i in range(BEAT_SAMPLES):
            rec[a][l + i] = beat.rec[i]
            org[a][l + i] = beat.org[i]
    return rec, org


# Band framing

@dataclass
class Segment:
    beats: list
    header: BandBeat


def frame_band(band_beats):
    """Complete segments in arrival order, and the framing error bits."""
    segments = []
    errors = 0
    current = None
    for value in band_beats:
        beat = unpack_band_beat(value)
        if beat.seg_first:
            if current is not None:
                errors |= BAND_FRAMING
            current = [value]
        elif current is None:
            errors |= BAND_FRAMING
            continue
        else:
            current.append(value)
        if len(current) == SEGMENT_BEATS:
            segments.append(Segment(current, unpack_band_beat(current[0])))
            current = None
    return segments, errors


# Block function

@dataclass
class BlockRecord:
    frame: int
    seam_index: int
    k: int
    x0: int
    y0: int
    skip: str = None
    class_index: int = None
    transpose: int = None


@dataclass
class RunResult:
    solver_beats: list = field(default_factory=list)
    errors: int = 0
    frames: int = 0
    segments: int = 0
    blocks: list = field(default_factory=list)
    drained: list = field(default_factory=list)


def frame_geometries(csr_entries, frames):
    """Active geometry of each frame from (frame, index, data) register writes."""
    registers = {}
    geometries = []
    for frame in range(frames):
        for entry_frame, index, data in csr_entries:
            if entry_frame == frame:
                registers[index] = data
        geometries.append(decode_geometry(registers))
    return geometries


def split_frames(items, is_last):
    frames = [[]]
    for item in items:
        frames[-1].append(item)
        if is_last(item):
            frames.append([])
    return frames[:-1]


def run_frames(band_beats, core_beats, csr_entries):
    """Solver beats and ERRORS after every frame of a stream, as the block gives them."""
    result = RunResult()
    segments, result.errors = frame_band(band_beats)
    result.segments = len(segments)
    band_frames = split_frames(segments, lambda segment: segment.header.frame_last)
    core_frames = split_frames([unpack_core_beat(value) for value in core_beats], lambda beat: beat.frame_last)
    if len(band_frames) != len(core_frames):
        raise ValueError(f"{len(band_frames)} band frames against {len(core_frames)} core frames")
    result.frames = len(band_frames)
    geometries = frame_geometries(csr_entries, result.frames)
    seam_counters = [0] * 8
    accumulators = Accumulators()

    for frame in range(result.frames):
        geometry = geometries[frame]

        # add seam blocks
        for segment in band_frames[frame]:
            header = segment.header
            if header.seam_first:
                seam_counters[header.seam] = 0
            k = seam_counters[header.seam]
            seam_counters[header.seam] += 1
            if not seam_is_valid(geometry, header.seam):
                result.errors |= BAND_SEAM
                for _ in range(BLOCKS_ACROSS * BLOCKS_ALONG):
                    result.blocks.append(BlockRecord(frame, header.seam, k, None, None, "seam"))
                continue
            seam = geometry.seams[header.seam]
            rec, org = segment_arrays(segment.beats)
            view = SegmentView(rec, org, seam, k)
            for x0, y0 in segment_blocks(seam, k):
                record = BlockRecord(frame, header.seam, k, x0, y0, skip_reason(geometry, header.seam, x0, y0))
                if record.skip is None:
                    record.class_index, record.transpose, sums = block_statistics(view, x0, y0, geometry)
                    accumulators.add_block(record.class_index, sums)
                result.blocks.append(record)

        # add core sums
        for beat in core_frames[frame]:
            if not core_beat_is_valid(beat):
                result.errors |= CORE_INDEX
                continue
            accumulators.add(beat.class_index, beat.index, beat.sum)

        # drain
        band_tag = band_frames[frame][-1].header.tag
        core_tag = core_frames[frame][-1].tag
        if band_tag != core_tag:
            result.errors |= TAG_MISMATCH
        result.drained.append([row[:] for row in accumulators.values])
        result.solver_beats.extend(accumulators.drain(band_tag))
    return result


def drained_counts(values):
    """Sample count of each class from drained accumulator values."""
    return [values[class_index][ACCUMULATORS - 1] for class_index in range(CLASSES)]


# Port start after rst_n

class PortControl:
    """CONTROL, ERRORS.RESET and STATUS.STARTED as the host sees them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.errors = RESET
        self.started = False
        self.no_seek = False
        self.applied = 0

    def write_errors(self, value):
        self.errors &= ~value

    def write_control(self, value):
        # A start write does nothing else, and acts only once, after ERRORS.RESET is cleared
        if value & CONTROL_START:
            if not self.errors & RESET and not self.started:
                self.started = True
                self.no_seek = bool(value & CONTROL_NO_SEEK)
            return
        if value & CONTROL_APPLY:
            self.applied += 1

    def status(self):
        return STATUS_STARTED if self.started else 0


def band_tag(value):
    return (value >> 126) & 3


def core_tag(value):
    return (value >> 61) & 3


def band_marker_after(band_beats, start):
    """Index after the next band frame end marker that a port seeking from start takes, or None.

    The marker is the 256th beat of a segment whose first beat has FRAME_LAST. Beats before the first
    SEG_FIRST beat, and beats after a complete segment, are not counted."""
    count = 0
    last = False
    for index in range(start, len(band_beats)):
        value = band_beats[index]
        if (value >> 120) & 1:
            count = 1
            last = bool((value >> 125) & 1)
        elif count:
            count += 1
        if count == SEGMENT_BEATS:
            if last:
                return index + 1
            count = 0
    return None


def core_marker_after(core_beats, start):
    for index in range(start, len(core_beats)):
        if (core_beats[index] >> 60) & 1:
            return index + 1
    return None


@dataclass
class Resynchronization:
    band_start: int = None
    core_start: int = None
    band_markers: int = 0
    core_markers: int = 0
    errors: int = 0
    steps: list = field(default_factory=list)

    @property
    def dropped(self):
        return max(self.band_markers, self.core_markers) & DROPPED_MASK

    @property
    def locked(self):
        return self.band_start is not None


def tag_outcome(band, core):
    """What two waiting ports do with their tags: run, or which port seeks again.

    With sources that go on in order the band port waits at most two frames ahead of the core port and
    one behind, so a band tag two ahead means the core port is two frames behind."""
    if band == core:
        return "run"
    if (band + 1) % TAGS == core:
        return "band"
    return "core"


def tag_outcome_release_1_3(band, core):
    """Release 1.3's rule: tags two apart set TAG_MISMATCH and send both ports seeking."""
    if band == core:
        return "run"
    if (band + 1) % TAGS == core:
        return "band"
    if (core + 1) % TAGS == band:
        return "core"
    return "both"


# How far the band source can be ahead of a frame that has not drained
SKID_BEATS = 2
LAST_SEGMENT_STOP = 3
LAST_SEGMENT_STOP_FEWEST = 1


def band_reach(band_beats, frame, release="1.4"):
    """Furthest band beat that the band source can stand at while frame has not drained.

    The input buffer's free half takes one segment past the frame's end, and the skid buffer two beats more.
    From release 1.4 the band port also stops in the next frame's last segment, after at most three of its
    beats, until the frame has drained."""
    bounds = band_frame_bounds(band_beats)
    reach = bounds[frame][1] + SEGMENT_BEATS + SKID_BEATS
    if release != "1.3" and frame + 1 < len(bounds):
        last_segment = bounds[frame + 1][1] - SEGMENT_BEATS
        reach = min(reach, last_segment + LAST_SEGMENT_STOP)
    return reach


def resynchronize(band_beats, core_beats, band_from, core_from, no_seek=False,
                  band_seek=band_marker_after, core_seek=core_marker_after, tag_rule=None):
    """Where both started ports begin to run, given where each source stands at the start write.

    Each entry of steps is (band wait, core wait, outcome) for one comparison of two waiting ports."""
    result = Resynchronization()
    if no_seek:
        result.band_start = band_from
        result.core_start = core_from
        return result

    band_at = band_seek(band_beats, band_from)
    core_at = core_seek(core_beats, core_from)
    result.band_markers = int(band_at is not None)
    result.core_markers = int(core_at is not None)

    # Compare while both sources offer a beat at a frame start
    while band_at is not None and core_at is not None and band_at < len(band_beats) and core_at < len(core_beats):
        outcome = (tag_rule or tag_outcome)(band_tag(band_beats[band_at]), core_tag(core_beats[core_at]))
        result.steps.append((band_at, core_at, outcome))
        if outcome == "run":
            result.band_start = band_at
            result.core_start = core_at
            break
        if outcome == "both":
            result.errors |= TAG_MISMATCH
        if outcome in ("band", "both"):
            band_at = band_seek(band_beats, band_at)
            result.band_markers += int(band_at is not None)
        if outcome in ("core", "both"):
            core_at = core_seek(core_beats, core_at)
            result.core_markers += int(core_at is not None)
    return result


def band_frame_bounds(band_beats):
    """(first, end) beat indices of each band frame of a stream sent from its start."""
    bounds = []
    start = 0
    end = band_marker_after(band_beats, start)
    while end is not None:
        bounds.append((start, end))
        start = end
        end = band_marker_after(band_beats, start)
    return bounds


def core_frame_bounds(core_beats):
    bounds = []
    start = 0
    end = core_marker_after(core_beats, start)
    while end is not None:
        bounds.append((start, end))
        start = end
        end = core_marker_after(core_beats, start)
    return bounds


def pairing_faults(band_beats, core_beats, band_start, core_start):
    """Frames drained from the given start beats that are not one whole frame of both sources."""
    band_bounds = band_frame_bounds(band_beats)
    core_bounds = core_frame_bounds(core_beats)
    faults = []
    band_at = band_start
    core_at = core_start
    number = 0
    while True:
        band_end = band_marker_after(band_beats, band_at)
        core_end = core_marker_after(core_beats, core_at)
        if band_end is None or core_end is None:
            break
        band_frame = band_bounds.index((band_at, band_end)) if (band_at, band_end) in band_bounds else None
        core_frame = core_bounds.index((core_at, core_end)) if (core_at, core_end) in core_bounds else None
        if band_frame is None or band_frame != core_frame:
            faults.append((number, (band_at, band_end), (core_at, core_end), band_frame, core_frame))
        band_at = band_end
        core_at = core_end
        number += 1
    return faults


def band_window(band_beats, position):
    """First and last band positions from which a seeking port takes the same frame end marker.

    The result depends only on the first SEG_FIRST beat at or after the position."""
    firsts = [index for index, value in enumerate(band_beats) if (value >> 120) & 1]
    later = [number for number, index in enumerate(firsts) if index >= position]
    if not later:
        return None
    target = band_marker_after(band_beats, position)
    low = high = later[0]
    while low > 0 and band_marker_after(band_beats, firsts[low - 1]) == target:
        low -= 1
    while high + 1 < len(firsts) and band_marker_after(band_beats, firsts[high + 1]) == target:
        high += 1
    return (firsts[low - 1] + 1 if low > 0 else 0), firsts[high]


def core_window(core_beats, position):
    """First and last core positions from which a seeking port takes the same FRAME_LAST beat."""
    end = core_marker_after(core_beats, position)
    if end is None:
        return None
    previous = [index for index in range(end - 1) if (core_beats[index] >> 60) & 1]
    return (previous[-1] + 1 if previous else 0), end - 1


# Solver at a reset

class SolverFrames:
    """Frames as the solver counts them: a frame counts at its FRAME_LAST beat, and a class 0, word 0
    beat while a frame is open voids the open one."""

    def __init__(self):
        self.frames = []
        self.open = []
        self.voided = []

    def take(self, value):
        beat = unpack_solver_beat(value)
        if beat.class_index == 0 and beat.word == 0 and self.open:
            self.voided.append(self.open)
            self.open = []
        self.open.append(value)
        if beat.frame_last:
            self.frames.append(self.open)
            self.open = []

    def take_all(self, values):
        for value in values:
            self.take(value)
        return self


@dataclass
class ResetOutcome:
    resync: Resynchronization
    band_from: int
    core_from: int
    lock_frame: int = None
    after: RunResult = None
    solver_beats: list = field(default_factory=list)
    solver: SolverFrames = None


def reset_outcome(band_beats, core_beats, csr_entries, band_taken, core_taken, words_taken,
                  band_restart=None, core_restart=None, no_seek=False, normal=None, **rules):
    """What follows a reset of clk with the ports at band beat band_taken, core beat core_taken and
    solver word words_taken of the reset-free run, when each source goes on in order or restarts at
    the given beat. The host writes the frame 0 geometry after the reset."""
    if normal is None:
        normal = run_frames(band_beats, core_beats, csr_entries)
    band_from = band_taken if band_restart is None else band_restart
    core_from = core_taken if core_restart is None else core_restart
    resync = resynchronize(band_beats, core_beats, band_from, core_from, no_seek, **rules)
    outcome = ResetOutcome(resync, band_from, core_from)
    outcome.solver_beats = normal.solver_beats[:words_taken]
    if resync.locked:
        geometry = [entry for entry in csr_entries if entry[0] == 0]
        outcome.after = run_frames(band_beats[resync.band_start:], core_beats[resync.core_start:], geometry)
        outcome.after.errors |= resync.errors
        starts = [start for start, _ in band_frame_bounds(band_beats)]
        if resync.band_start in starts:
            outcome.lock_frame = starts.index(resync.band_start)
        outcome.solver_beats = outcome.solver_beats + outcome.after.solver_beats
    outcome.solver = SolverFrames().take_all(outcome.solver_beats)
    return outcome
