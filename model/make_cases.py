#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import random
import textwrap
from dataclasses import dataclass, field

import alf_model as model
from alf_model import CoreBeat, Seam

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")

PATCH = 16
PATTERNS = ("flat", "noise", "columns", "rows", "diagonal", "antidiagonal", "ramp", "edge", "mixed", "extreme")
WAVES = (
    lambda t: t % 2,
    lambda t: (t >> 1) % 2,
    lambda t: (0, 1, 2, 1)[t % 4],
    lambda t: (0, 0, 0, 1)[t % 4],
)


# Picture content

def clip(value):
    return min(max(value, 0), model.SAMPLE_MAX)


def amplitude(rng):
    return int(2 ** rng.uniform(0, 8))


def patch_function(rng, pattern, base):
    size = amplitude(rng)
    wave = rng.choice(WAVES)
    if pattern == "flat":
        return base
    if pattern == "noise":
        return lambda x, y: base(x, y) + rng.randint(-size, size)
    if pattern == "columns":
        return lambda x, y: base(x, y) + size * wave(x)
    if pattern == "rows":
        return lambda x, y: base(x, y) + size * wave(y)
    if pattern == "diagonal":
        return lambda x, y: base(x, y) + size * wave(x + y)
    if pattern == "antidiagonal":
        return lambda x, y: base(x, y) + size * wave(x - y)
    if pattern == "ramp":
        slope_x = rng.randint(-12, 12)
        slope_y = rng.randint(-12, 12)
        return lambda x, y: base(x, y) + slope_x * (x % PATCH) + slope_y * (y % PATCH)
    if pattern == "edge":
        across_x, across_y = rng.choice(((1, 0), (0, 1), (1, 1), (1, -1)))
        step = rng.randint(-3, 3)
        return lambda x, y: base(x, y) + size * ((across_x * (x % PATCH) + across_y * (y % PATCH) - 8) > step)
    if pattern == "mixed":
        second = amplitude(rng)
        other = rng.choice(WAVES)
        first_axis, second_axis = rng.sample(((1, 0), (0, 1), (1, 1), (1, -1)), 2)
        return lambda x, y: (base(x, y) + size * wave(first_axis[0] * x + first_axis[1] * y)
                             + second * other(second_axis[0] * x + second_axis[1] * y))
    return lambda x, y: model.SAMPLE_MAX * ((x + y) % 2)


def structured_picture(width, height, seed):
    """Reconstructed and original samples in patches of assorted patterns on a smooth ramp."""
    rng = random.Random(seed)
    intercept = rng.randrange(200, 500)
    slope_x = rng.choice((0, 1, 2))
    slope_y = rng.choice((0, 1, 2))

    def base(x, y):
        return intercept + (slope_x * x + slope_y * y) // 2

    rec = [[0] * width for _ in range(height)]
    org = [[0] * width for _ in range(height)]
    for top in range(0, height, PATCH):
        for left in range(0, width, PATCH):
            pattern = rng.choice(PATTERNS)
            function = patch_function(rng, pattern, base)
            noise = rng.choice((0, 0, 0, 0, 1, 2, 4))
            error = rng.choice((0, 2, 8, 32, 128))
            for y in range(top, min(top + PATCH, height)):
                for x in range(left, min(left + PATCH, width)):
                    value = clip(function(x, y) + rng.randint(-noise, noise))
                    rec[y][x] = value
                    if pattern == "extreme":
                        org[y][x] = model.SAMPLE_MAX - value
                    else:
                        org[y][x] = clip(value + rng.randint(-error, error))
    return model.Picture(width, height, rec, org)


# Case assembly

@dataclass
class Case:
    name: str
    description: str
    band: list = field(default_factory=list)
    core: list = field(default_factory=list)
    csr: list = field(default_factory=list)
    whole_picture: list = field(default_factory=list)
    result: model.RunResult = None
    plan: object = None
    outcome: model.ResetOutcome = None

    def write_geometry(self, frame, registers):
        for index in sorted(registers):
            self.csr.append((frame, index, registers[index]))


def seam_segments(picture, geometry, seam_indices, tag, frame_last=True, interleave=False):
    """Band beats of every segment of the given seams, the last one flagged FRAME_LAST."""
    plans = []
    for seam_index in seam_indices:
        seam = geometry.seams[seam_index]
        plans.append([(seam_index, k) for k in range(model.seam_segment_count(geometry, seam))])
    if interleave:
        order = []
        for step in range(max(len(plan) for plan in plans)):
            order.extend(plan[step] for plan in plans if step < len(plan))
    else:
        order = [item for plan in plans for item in plan]
    beats = []
    for number, (seam_index, k) in enumerate(order):
        rec, org = model.segment_samples(picture, geometry.seams[seam_index], k)
        beats.extend(model.segment_beats(rec, org, seam_index, seam_first=k == 0,
                                         frame_last=frame_last and number == len(order) - 1, tag=tag))
    return beats


def mark_last(beats):
    last = beats[-1]
    beats[-1] = CoreBeat(last.sum, last.index, last.class_index, True, last.tag, last.reserved)
    return [model.pack_core_beat(beat) for beat in beats]


def interior_core_beats(picture, geometry, tag):
    sums = model.core_statistics(picture, geometry)
    beats = [CoreBeat(sums[class_index][index], index, class_index, False, tag)
             for class_index in range(model.CLASSES) for index in range(model.ACCUMULATORS)]
    return mark_last(beats)


def random_core_beats(rng, count, tag, magnitude=1 << 20):
    beats = [CoreBeat(rng.randint(-magnitude, magnitude), rng.randrange(model.ACCUMULATORS),
                      rng.randrange(model.CLASSES), False, tag) for _ in range(count)]
    return mark_last(beats)


def geometry_of(registers):
    return model.decode_geometry(registers)


# Cases

def case_workload():
    case = Case("workload", "One frame of eight full segments of one vertical seam sent back to back, "
                            "with eight core beats. It measures the band rate and gives the activity for power.")
    registers = model.geometry_registers(128, 320, 64, [Seam(64, False, True)])
    geometry = geometry_of(registers)
    picture = structured_picture(128, 320, 101)
    case.write_geometry(0, registers)
    case.band = seam_segments(picture, geometry, [0], tag=0)
    case.core = random_core_beats(random.Random(102), 8, tag=0)
    return case


def case_vertical():
    case = Case("vertical", "CTU 64 and a 160x180 picture with vertical seams in SEAM0 (x = 64) and SEAM3 "
                            "(x = 128). Segments cross CTU rows, so block rows 56, 60, 120 and 124 sit at a "
                            "virtual boundary. The last CTU row (128 to 179) has none, and the blocks at "
                            "y = 180 and beyond are skipped. The core beats carry the real interior sums, so the "
                            "drain equals the statistics of the whole picture.")
    registers = model.geometry_registers(160, 180, 64, [Seam(64, False, True), Seam(), Seam(),
                                                        Seam(128, False, True)])
    geometry = geometry_of(registers)
    picture = structured_picture(160, 180, 201)
    case.write_geometry(0, registers)
    case.band = seam_segments(picture, geometry, [0, 3], tag=0)
    case.core = interior_core_beats(picture, geometry, tag=0)
    case.whole_picture.append((0, picture, geometry))
    return case


def case_horizontal():
    case = Case("horizontal", "CTU 128 and a 176x256 picture with horizontal seams in SEAM1 (y = 128) and "
                              "SEAM4 (y = 224). The virtual boundary at y = 124 lies inside the first seam's "
                              "rows 116 to 139. The second seam lies in the last CTU row, whose boundary at y = 252 is outside its rows. "
                              "The width is not a multiple of 40, so the blocks at x = 176 and beyond are "
                              "skipped. The core beats carry the real interior sums.")
    registers = model.geometry_registers(176, 256, 128, [Seam(), Seam(128, True, True), Seam(), Seam(),
                                                         Seam(224, True, True)])
    geometry = geometry_of(registers)
    picture = structured_picture(176, 256, 301)
    case.write_geometry(0, registers)
    case.band = seam_segments(picture, geometry, [1, 4], tag=0)
    case.core = interior_core_beats(picture, geometry, tag=0)
    case.whole_picture.append((0, picture, geometry))
    return case


def case_crossings():
    case = Case("crossings", "CTU 32 and a 160x96 picture with vertical seams at x = 48 (SEAM0) and x = 112 "
                             "(SEAM4) and a horizontal seam at y = 48 (SEAM2) that crosses both. The segments of "
                             "the three seams are interleaved. The horizontal seam's blocks at x = 36 to 59 and 100 to 123 are "
                             "skipped, because the vertical seams count them. The core beats carry the real "
                             "interior sums.")
    registers = model.geometry_registers(160, 96, 32, [Seam(48, False, True), Seam(), Seam(48, True, True),
                                                       Seam(), Seam(112, False, True)])
    geometry = geometry_of(registers)
    picture = structured_picture(160, 96, 401)
    case.write_geometry(0, registers)
    case.band = seam_segments(picture, geometry, [0, 4, 2], tag=0, interleave=True)
    case.core = interior_core_beats(picture, geometry, tag=0)
    case.whole_picture.append((0, picture, geometry))
    return case


def case_two_frames():
    case = Case("two_frames", "Two 128x96 frames with tags 2 and 3. Frame 0 uses CTU 128 (written as code 3, "
                              "so the picture has one CTU row and no virtual boundary) and a vertical seam at "
                              "x = 64. The entries for frame 1 change the CTU size to 32, move SEAM0 to x = 48 "
                              "and enable a horizontal seam in SEAM2 at y = 64. Frame 1 sends SEAM2 first, so "
                              "its first segment, which can be taken before frame 0 has drained, names a seam "
                              "that frame 0 has disabled. Each frame's core beats carry its real interior sums.")
    first = model.geometry_registers(128, 96, 128, [Seam(64, False, True)], ctu_code=3)
    second = model.geometry_registers(128, 96, 32, [Seam(48, False, True), Seam(), Seam(64, True, True)])
    case.write_geometry(0, first)
    case.write_geometry(1, {index: value for index, value in second.items() if first.get(index) != value})
    # Send SEAM2 first in frame 1, because it is disabled in frame 0's geometry
    for frame, registers, seams, seed in ((0, first, [0], 501), (1, second, [2, 0], 502)):
        geometry = geometry_of(registers)
        picture = structured_picture(128, 96, seed)
        case.band += seam_segments(picture, geometry, seams, tag=frame + 2)
        case.core += interior_core_beats(picture, geometry, tag=frame + 2)
        case.whole_picture.append((frame, picture, geometry))
    return case


def case_collide():
    case = Case("collide", "One frame of three segments of a vertical seam, with core beats for all 92 "
                           "accumulators of every class that the seam's blocks reach, in three passes: random "
                           "48-bit values, the extremes 0x7FFFFFFFFFFF, 0x800000000000 and -1 that wrap the "
                           "accumulators, and small values sent twice in a row to the same accumulator.")
    registers = model.geometry_registers(128, 120, 64, [Seam(64, False, True)])
    geometry = geometry_of(registers)
    picture = structured_picture(128, 120, 601)
    case.write_geometry(0, registers)
    case.band = seam_segments(picture, geometry, [0], tag=0)

    # find the classes that the blocks reach
    probe = model.run_frames(case.band, [model.pack_core_beat(CoreBeat(0, 0, 0, True))], case.csr)
    classes = sorted({block.class_index for block in probe.blocks if block.skip is None})

    rng = random.Random(602)
    extremes = ((1 << 47) - 1, -(1 << 47), -1)
    beats = []
    for class_index in classes:
        for index in range(model.ACCUMULATORS):
            beats.append(CoreBeat(rng.randrange(1 << 48), index, class_index))
    for class_index in classes:
        for index in range(model.ACCUMULATORS):
            beats.append(CoreBeat(extremes[(index + class_index) % 3], index, class_index))
    for class_index in classes:
        for index in reversed(range(model.ACCUMULATORS)):
            value = rng.randint(-1000, 1000)
            beats.append(CoreBeat(value, index, class_index))
            beats.append(CoreBeat(-value + 1, index, class_index))
    case.core = mark_last(beats)
    return case


def case_malformed():
    case = Case("malformed", "One frame with every malformed beat of the interface. The band sends a stray "
                             "beat before any segment, a segment of SEAM0 cut off after 100 beats by a "
                             "restart, three stray beats, a segment for seam index 6 and, as the frame's last "
                             "segment, one for the disabled SEAM3. Beats after the first carry random bits "
                             "127:121, which are ignored. The core beats include indices above 91, classes "
                             "above 24 and set reserved bits, the last beat has index 100, and every core "
                             "beat has tag 2 against the band's 0. ERRORS ends at 0xF.")
    registers = model.geometry_registers(128, 120, 64, [Seam(64, False, True), Seam(), Seam(),
                                                        Seam(96, False, False)])
    geometry = geometry_of(registers)
    picture = structured_picture(128, 120, 701)
    noise = structured_picture(128, 120, 702)
    case.write_geometry(0, registers)
    rng = random.Random(703)

    def filler(n):
        return rng.randrange(128)

    def stray():
        rec = tuple(rng.randrange(1024) for _ in range(6))
        org = tuple(rng.randrange(1024) for _ in range(6))
        return model.pack_band_beat(model.BandBeat(rec, org)) | (rng.randrange(64) << 121)

    seam = geometry.seams[0]
    band = [stray()]
    rec, org = model.segment_samples(noise, seam, 0)
    band += model.segment_beats(rec, org, 0, seam_first=True, filler=filler)[:100]
    for k in range(3):
        rec, org = model.segment_samples(picture, seam, k)
        band += model.segment_beats(rec, org, 0, seam_first=k == 0, filler=filler)
        if k == 0:
            band += [stray() for _ in range(3)]
        if k == 1:
            rec, org = model.segment_samples(noise, seam, 1)
            band += model.segment_beats(rec, org, 6, filler=filler)
    rec, org = model.segment_samples(noise, geometry.seams[3], 0)
    band += model.segment_beats(rec, org, 3, seam_first=True, frame_last=True, filler=filler)
    case.band = band

    beats = []
    for number in range(24):
        beats.append(CoreBeat(rng.randint(-50000, 50000), rng.randrange(92), rng.randrange(25), False, 2,
                              number % 3 == 0))
    for index, class_index in ((92, 3), (127, 0), (5, 25), (91, 31), (100, 30)):
        beats.insert(rng.randrange(len(beats)), CoreBeat(rng.randint(-50000, 50000), index, class_index, False, 2))
    beats.append(CoreBeat(12345, 100, 7, False, 2))
    case.core = mark_last(beats)
    return case


# Reset and resynchronization cases

# Procedures of the testbench that reach each kind of reset point
SCENARIO_BAND_DONE = 1
SCENARIO_CORE_DONE = 2
SCENARIO_MID = 3
SCENARIO_BETWEEN = 4
SCENARIO_RESTART = 5
SCENARIO_DRAIN = 6
SCENARIO_RUN_AHEAD = 7
SCENARIO_STAND = 8

NONE = 0xFFFFFFFF
RESYNC_WIDTH = 64
RESYNC_HEIGHT = 160
RESYNC_SEAM = Seam(32, False, True)
RESYNC_CORE_BEATS = 6


@dataclass
class ResetPlan:
    """A reset of clk alone at a representative point: beats taken by each port and solver words taken,
    and where each source starts again (None: it goes on in order). The testbench holds the source of
    the port named by hold before its first frame end marker, so that the other port is seen waiting."""
    scenario: int
    frame: int
    band_taken: int
    core_taken: int
    words_taken: tuple
    band_restart: int = None
    core_restart: int = None
    hold: str = "core"
    resets: str = "clk"
    first_access: str = None
    access_in_reset: bool = False
    offer: str = None

    @property
    def extended(self):
        return self.scenario > SCENARIO_DRAIN or self.resets != "clk" or self.first_access is not None


# First register access after the reset, as resync.hex codes it
ACCESS_CODES = {None: 0, "status": 1, "errors": 2, "dropped": 3, "write": 4}
OFFER_CODES = {None: 0, "band": 1, "core": 2, "both": 3}



def frame_stream(case, sizes, first_tag, seed):
    """Frames of one vertical seam at x = 32 in a 64x160 picture, sizes[f] segments each, and six random
    core beats a frame. Every frame has its own picture and its own core sums."""
    registers = model.geometry_registers(RESYNC_WIDTH, RESYNC_HEIGHT, 64, [RESYNC_SEAM])
    case.write_geometry(0, registers)
    rng = random.Random(seed)
    for frame, size in enumerate(sizes):
        picture = structured_picture(RESYNC_WIDTH, RESYNC_HEIGHT, seed + 1 + frame)
        tag = (first_tag + frame) % model.TAGS
        for k in range(size):
            rec, org = model.segment_samples(picture, RESYNC_SEAM, k)
            case.band += model.segment_beats(rec, org, 0, seam_first=k == 0, frame_last=k == size - 1, tag=tag)
        case.core += random_core_beats(rng, RESYNC_CORE_BEATS, tag)


def band_bounds(case):
    return model.band_frame_bounds(case.band)


def core_bounds(case):
    return model.core_frame_bounds(case.core)


def case_resync_band_done():
    case = Case("resync_band_done", "Frames of 1, 4, 1 and 1 segments with tags 0 to 3. Frame 0's only segment "
                                    "is being processed, the band port has taken segment 0 of frame 1 and two "
                                    "beats of its segment 1 and waits, and the cores are part-way through frame 0, "
                                    "when rst_n is pulsed. Both sources go on in order. The band port seeks through "
                                    "frame 1, counting its segments 2 and 3, and waits at frame 2 (tag 2). The "
                                    "core port seeks through frame 0 and waits at frame 1 (tag 1), one behind, so "
                                    "it seeks through frame 1 too. Frames 2 and 3 drain and DROPPED is 2.")
    frame_stream(case, (1, 4, 1, 1), 0, 1100)
    case.plan = ResetPlan(SCENARIO_BAND_DONE, 0, band_bounds(case)[0][1] + model.SEGMENT_BEATS + 2, 3, (0, 0))
    return case


def case_resync_core_done():
    case = Case("resync_core_done", "The mirror of resync_band_done. Frames of 2, 1, 1 and 1 segments with tags 0 "
                                    "to 3. The core port has taken frame 0's FRAME_LAST beat and holds frame 1's "
                                    "first beat, and the band port is part-way through segment 0 of frame 0, when "
                                    "rst_n is pulsed. The core port stood at a frame's first beat, so it seeks "
                                    "through frame 1 and waits at frame 2. The band port seeks through frame 0 and "
                                    "waits at frame 1, one behind, and seeks through frame 1 too. Frames 2 and 3 "
                                    "drain and DROPPED is 2.")
    frame_stream(case, (2, 1, 1, 1), 0, 1200)
    case.plan = ResetPlan(SCENARIO_CORE_DONE, 0, 128, core_bounds(case)[0][1], (0, 0), hold="band")
    return case


def case_resync_mid():
    case = Case("resync_mid", "Frames of 2, 1 and 1 segments with tags 0 to 2. Both ports are part-way through "
                              "frame 0 (band beat 128, core beat 2) when rst_n is pulsed. Both seek through frame 0 "
                              "and meet at frame 1 with equal tags. Frames 1 and 2 drain and DROPPED is 1.")
    frame_stream(case, (2, 1, 1), 0, 1300)
    case.plan = ResetPlan(SCENARIO_MID, 0, 128, 2, (0, 0))
    return case


def case_resync_between():
    case = Case("resync_between", "Frames of one segment with tags 0 to 3. Frame 0 has drained and both sources "
                                  "hold frame 1's first beat when rst_n is pulsed, and they go on in order. Both "
                                  "ports seek through frame 1, since a frame's first beat is never taken for a "
                                  "frame start. Frames 2 and 3 drain and DROPPED is 1.")
    frame_stream(case, (1, 1, 1, 1), 0, 1400)
    case.plan = ResetPlan(SCENARIO_BETWEEN, 0, band_bounds(case)[0][1], core_bounds(case)[0][1],
                          (model.DRAIN_BEATS, model.DRAIN_BEATS), hold="band")
    return case


def case_resync_restart():
    case = Case("resync_restart", "Frames of one segment with tags 0 to 2. The reset point is that of "
                                  "resync_between, but both sources start again at frame 0's first beat. Both "
                                  "ports seek through frame 0 a second time, so frames 1 and 2 drain and DROPPED "
                                  "is 1.")
    frame_stream(case, (1, 1, 1), 0, 1500)
    case.plan = ResetPlan(SCENARIO_RESTART, 0, band_bounds(case)[0][1], core_bounds(case)[0][1],
                          (model.DRAIN_BEATS, model.DRAIN_BEATS), band_restart=0, core_restart=0)
    return case


def case_resync_drain():
    case = Case("resync_drain", "Frames of 1, 4, 1 and 1 segments with tags 0 to 3. rst_n is pulsed while "
                                "frame 0 drains, between its solver words 1 and 474, with the core port held at "
                                "frame 1's first beat and the band port part-way into frame 1. Frame 0 is lost "
                                "and not counted in DROPPED. Both ports seek through frame 1, frames 2 and 3 "
                                "drain, and DROPPED is 1. The solver voids frame 0 when frame 2's class 0, word 0 "
                                "arrives.")
    frame_stream(case, (1, 4, 1, 1), 0, 1600)
    case.plan = ResetPlan(SCENARIO_DRAIN, 0, band_bounds(case)[0][1] + model.SEGMENT_BEATS + 2,
                          core_bounds(case)[0][1], (1, model.DRAIN_BEATS - 1), hold="band")
    return case


def case_resync_wrap():
    case = Case("resync_wrap", "The reset point of resync_core_done with tags 2, 3, 0 and 1. The band port waits "
                               "at frame 1 (tag 3) and the core port at frame 2 (tag 0), so the band tag is one "
                               "behind modulo 4. Frames 2 and 3 drain and DROPPED is 2.")
    frame_stream(case, (2, 1, 1, 1), 2, 1700)
    case.plan = ResetPlan(SCENARIO_CORE_DONE, 0, 128, core_bounds(case)[0][1], (0, 0))
    return case


def case_start_caught():
    case = Case("start_caught", "Two frames of one segment with tags 0 and 1, for a start write that rst_n "
                                "catches at bring-up. The host then sees STARTED 0 and ERRORS.RESET 1 and repeats "
                                "its whole sequence with NO_SEEK, and both frames drain.")
    frame_stream(case, (1, 1), 0, 1800)
    return case


def case_band_ahead():
    case = Case("band_ahead", "Frames of 1 and 2 segments with tags 0 and 1, sent by sources that never "
                              "stall, to measure how many band beats of frame 1 are taken before frame 0's "
                              "drain ends.")
    frame_stream(case, (1, 2), 0, 1900)
    return case


# Resets of clk alone with short next frames, the ports going on in order

def case_resync_next_one():
    case = Case("resync_next_one", "Frames of one segment with tags 0 to 3, 0 and 1. The cores are part-way "
                                   "through frame 0 (core beat 3) and the band source runs ahead until the band "
                                   "port stops inside frame 1's only segment, after one to three of its beats, when "
                                   "rst_n is pulsed. Both sources go on in order. The band port cannot recognize "
                                   "frame 1's end, so it seeks through frame 2 as well and waits at frame 3, two "
                                   "frames ahead of the core port at frame 1. The core port seeks twice, frames 3 "
                                   "to 5 drain and DROPPED is 3. A STATUS read raised while rst_n is low completes "
                                   "after the clearing and reads 0. Release 1.3 takes the whole segment and two "
                                   "beats of frame 2, waits at frame 4, seeks again as one behind and pairs band "
                                   "frame 5 with core frame 1.")
    frame_stream(case, (1, 1, 1, 1, 1, 1), 0, 2000)
    case.plan = ResetPlan(SCENARIO_RUN_AHEAD, 0, model.band_reach(case.band, 0), 3, (0, 0),
                          first_access="status", access_in_reset=True)
    return case


def case_resync_next_two():
    case = Case("resync_next_two", "Frames of 1, 2, 1, 1 and 1 segments with tags 2, 3, 0, 1 and 2. The cores "
                                   "are part-way through frame 0 and the band port has taken frame 1's first "
                                   "segment and two beats of its last when rst_n is pulsed. Both sources go on "
                                   "in order. The band port seeks through frames 1 and 2 and waits at frame 3 "
                                   "(tag 1) against the core port's frame 1 (tag 3), so the core port seeks "
                                   "twice. Frames 3 and 4 drain and DROPPED is 3. An ERRORS read raised in the "
                                   "first cfg_clk cycle after rst_n reads 0x10. Release 1.3 sees tags two apart "
                                   "at every comparison, sets TAG_MISMATCH and never runs.")
    frame_stream(case, (1, 2, 1, 1, 1), 2, 2100)
    case.plan = ResetPlan(SCENARIO_RUN_AHEAD, 0, model.band_reach(case.band, 0), 3, (0, 0), first_access="errors")
    return case


def case_resync_next_three():
    case = Case("resync_next_three", "Frames of 1, 3, 1 and 1 segments with tags 1 to 3 and 0. The cores are "
                                     "part-way through frame 0 and the band port has taken frame 1's first "
                                     "segment and two beats of its second when rst_n is pulsed. The band port "
                                     "takes frame 1's last segment whole, recognizes its end and waits at frame "
                                     "2, one ahead, so the core port seeks once more. Frames 2 and 3 drain and "
                                     "DROPPED is 2. A DROPPED read raised while rst_n is low reads 0. Release 1.3 "
                                     "behaves the same.")
    frame_stream(case, (1, 3, 1, 1), 1, 2200)
    case.plan = ResetPlan(SCENARIO_RUN_AHEAD, 0, model.band_reach(case.band, 0), 3, (0, 0), first_access="dropped",
                          access_in_reset=True)
    return case


def case_resync_first_beat():
    case = Case("resync_first_beat", "Frames of 1, 2, 1 and 1 segments with tags 3 and 0 to 2. The band source "
                                     "offers the first beat of frame 1's last segment (band beat 512) as rst_n "
                                     "falls, and the cores are part-way through frame 0. The band port takes that "
                                     "beat after the reset, recognizes frame 1's end and waits at frame 2, one "
                                     "ahead, so the core port seeks once more. Frames 2 and 3 drain and DROPPED "
                                     "is 2. The first access after rst_n writes 1 to ERRORS.RESET, and ERRORS then "
                                     "reads 0.")
    frame_stream(case, (1, 2, 1, 1), 3, 2300)
    case.plan = ResetPlan(SCENARIO_STAND, 0, band_bounds(case)[1][0] + model.SEGMENT_BEATS, 3, (0, 0),
                          first_access="write", offer="band")
    return case


def case_resync_mid_segment():
    case = Case("resync_mid_segment", "Frames of one segment with tags 1 to 3, 0 and 1. The band source stands "
                                      "in the middle of frame 0's only segment (band beat 128) and the cores "
                                      "part-way through frame 0 when rst_n is pulsed. The band port discards the "
                                      "rest of that segment uncounted, counts frame 1's and waits at frame 2, one "
                                      "ahead of the core port at frame 1, which seeks once more. Frames 2 to 4 "
                                      "drain and DROPPED is 2. An ERRORS read raised while rst_n is low reads "
                                      "0x10. Release 1.3 behaves the same. With release 1.4 the band source cannot "
                                      "stand further into a next frame of one segment while the cores are in "
                                      "frame 0, since the band port stops after that segment's first beats.")
    frame_stream(case, (1, 1, 1, 1, 1), 1, 2400)
    case.plan = ResetPlan(SCENARIO_STAND, 0, band_bounds(case)[0][0] + model.SEGMENT_BEATS // 2, 3, (0, 0),
                          first_access="errors", access_in_reset=True)
    return case


def case_resync_last_beat():
    case = Case("resync_last_beat", "Frames of 2, 1, 1 and 1 segments with tags 2, 3, 0 and 1. The band source "
                                    "offers the last beat of frame 0's last segment, its frame end marker (band "
                                    "beat 511), as rst_n falls, and the cores are part-way through frame 0. The "
                                    "band port cannot recognize frame 0's end after the reset, seeks through "
                                    "frame 1 too and waits at frame 2, one ahead. Frames 2 and 3 drain and "
                                    "DROPPED is 2. A STATUS read raised in the first cfg_clk cycle after rst_n "
                                    "reads 0.")
    frame_stream(case, (2, 1, 1, 1), 2, 2500)
    case.plan = ResetPlan(SCENARIO_STAND, 0, band_bounds(case)[0][1] - 1, 3, (0, 0), first_access="status",
                          offer="band")
    return case


def case_resync_drain_short():
    case = Case("resync_drain_short", "Frames of 2, 1, 1, 1 and 1 segments with tags 3 and 0 to 3. rst_n is "
                                      "pulsed while frame 0 drains, with the core port held at frame 1's first "
                                      "beat and the band port stopped inside frame 1's only segment. The band "
                                      "port waits at frame 3, the core port at frame 2, one behind, which seeks "
                                      "once more. Frames 3 and 4 drain, DROPPED is 2 and the solver voids frame "
                                      "0. A DROPPED read raised in the first cfg_clk cycle after rst_n reads 0. "
                                      "Release 1.3 has taken two beats of frame 2, waits two frames ahead and "
                                      "never runs.")
    frame_stream(case, (2, 1, 1, 1, 1), 3, 2600)
    case.plan = ResetPlan(SCENARIO_DRAIN, 0, model.band_reach(case.band, 0), core_bounds(case)[0][1],
                          (1, model.DRAIN_BEATS - 1), hold="band", first_access="dropped")
    return case


def case_resync_both_short():
    case = Case("resync_both_short", "The reset point of resync_next_one with frames of one segment and tags 3 "
                                     "and 0 to 3, but rst_n and cfg_rst_n are pulsed together for 10 ns. Frames 3 "
                                     "and 4 drain and DROPPED is 3. A STATUS read raised in the first cfg_clk "
                                     "cycle after the resets reads 0.")
    frame_stream(case, (1, 1, 1, 1, 1), 3, 2700)
    case.plan = ResetPlan(SCENARIO_RUN_AHEAD, 0, model.band_reach(case.band, 0), 3, (0, 0), resets="both",
                          first_access="status")
    return case


CASES = (case_workload, case_vertical, case_horizontal, case_crossings, case_two_frames, case_collide,
         case_malformed, case_resync_band_done, case_resync_core_done, case_resync_mid, case_resync_between,
         case_resync_restart, case_resync_drain, case_resync_wrap, case_start_caught, case_band_ahead,
         case_resync_next_one, case_resync_next_two, case_resync_next_three, case_resync_first_beat,
         case_resync_mid_segment, case_resync_last_beat, case_resync_drain_short, case_resync_both_short)


# Checks and summaries

def plan_outcome(case):
    """The model's outcome at both ends of the plan's solver word range, which must agree after the reset."""
    plan = case.plan
    outcomes = [model.reset_outcome(case.band, case.core, case.csr, plan.band_taken, plan.core_taken, words,
                                    plan.band_restart, plan.core_restart, normal=case.result)
                for words in plan.words_taken]
    outcome = outcomes[0]
    if not outcome.resync.locked:
        raise SystemExit(f"{case.name}: the ports never find a common frame")
    faults = model.pairing_faults(case.band, case.core, outcome.resync.band_start, outcome.resync.core_start)
    if faults:
        raise SystemExit(f"{case.name}: frames drained after the reset pair different frames: {faults}")
    if any(other.after.solver_beats != outcome.after.solver_beats for other in outcomes):
        raise SystemExit(f"{case.name}: the solver words taken before the reset change the outcome")
    start = outcome.lock_frame * model.DRAIN_BEATS
    if outcome.after.solver_beats != case.result.solver_beats[start:]:
        raise SystemExit(f"{case.name}: the frames after the reset differ from the same frames without it")
    return outcome


def resync_lines(case):
    plan = case.plan
    outcome = case.outcome
    resync = outcome.resync

    # Positions at the reset that lead to the same outcome. After a restart only the restart counts.
    if plan.band_restart is None:
        band_low, band_high = model.band_window(case.band, plan.band_taken)
    else:
        band_low, band_high = 0, len(case.band)
    if plan.core_restart is None:
        core_low, core_high = model.core_window(case.core, plan.core_taken)
    else:
        core_low, core_high = 0, len(case.core)

    # The free port has taken one marker when it first waits, the held port none
    dropped_at_hold = 1
    lines = [plan.scenario, plan.frame, band_low, band_high, core_low, core_high, plan.words_taken[0],
             plan.words_taken[1],
             NONE if plan.band_restart is None else plan.band_restart,
             NONE if plan.core_restart is None else plan.core_restart,
             resync.band_start, resync.core_start, outcome.lock_frame, resync.dropped, dropped_at_hold,
             outcome.after.errors, int(plan.hold == "band"), len(outcome.solver.voided),
             resync.steps[0][0], resync.steps[0][1], len(resync.steps)]
    for band_wait, core_wait, _ in resync.steps:
        lines += [band_wait, core_wait]
    if plan.extended:
        if plan.scenario == SCENARIO_STAND:
            stop_low = stop_high = plan.band_taken
        else:
            stop_low, stop_high = band_stop_range(case.band, plan.frame)
        lines += [int(plan.resets == "both"), ACCESS_CODES[plan.first_access], int(plan.access_in_reset),
                  first_access_value(plan.first_access), stop_low, stop_high, plan.core_taken, OFFER_CODES[plan.offer]]
    return lines


def band_stop_range(band, frame):
    """Fewest and most band beats taken when the band port stops while frame waits for its drain. Where the
    stop inside the next frame's last segment comes first, it falls after one to three of that segment's beats.
    Otherwise the free buffer half and the skid buffer set only the most."""
    reach = model.band_reach(band, frame)
    end = model.band_frame_bounds(band)[frame][1]
    if reach < end + model.SEGMENT_BEATS + model.SKID_BEATS:
        return reach - model.LAST_SEGMENT_STOP + model.LAST_SEGMENT_STOP_FEWEST, reach
    return end, reach


def first_access_value(access):
    """What the first register access after rst_n reads: STATUS, ERRORS or DROPPED, or ERRORS after a
    write of 1 to ERRORS.RESET."""
    control = model.PortControl()
    if access == "status":
        return control.status()
    if access == "errors":
        return control.errors
    if access == "write":
        control.write_errors(model.RESET)
        return control.errors
    return model.Resynchronization().dropped


def check_whole_picture(case):
    for frame, picture, geometry in case.whole_picture:
        whole = model.region_statistics(picture, geometry, model.picture_blocks(geometry))
        drained = case.result.drained[frame]
        for class_index in range(model.CLASSES):
            for index in range(model.ACCUMULATORS):
                if drained[class_index][index] != whole[class_index][index] & model.SUM_MASK:
                    raise SystemExit(f"{case.name}: frame {frame} class {class_index} accumulator {index} "
                                     f"differs from the whole-picture statistics")


def summary(case):
    counted = [block for block in case.result.blocks if block.skip is None]
    skipped = {}
    for block in case.result.blocks:
        if block.skip is not None:
            skipped[block.skip] = skipped.get(block.skip, 0) + 1
    classes = sorted({block.class_index for block in counted})
    transposes = sorted({block.transpose for block in counted})
    skip_text = ", ".join(f"{reason} {count}" for reason, count in sorted(skipped.items())) or "none"
    return {
        "segments": case.result.segments,
        "counted": len(counted),
        "skipped": sum(skipped.values()),
        "skip_text": skip_text,
        "classes": classes,
        "transposes": transposes,
    }


# Files

def write_hex(path, values, digits):
    lines = [f"{value:0{digits}x}" for value in values] or ["0" * digits]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    csr = [(frame << 40) | (index << 32) | data for frame, index, data in case.csr]
    write_hex(os.path.join(folder, "band.hex"), case.band, 32)
    write_hex(os.path.join(folder, "core.hex"), case.core, 16)
    write_hex(os.path.join(folder, "csr.hex"), csr, 12)
    write_hex(os.path.join(folder, "expect.hex"), case.result.solver_beats, 64)
    meta = [len(case.band), len(case.core), len(csr), len(case.result.solver_beats), case.result.errors,
            case.result.frames]
    write_hex(os.path.join(folder, "meta.hex"), meta, 8)
    if case.plan is not None:
        write_hex(os.path.join(folder, "resync.hex"), resync_lines(case), 8)


def readme_text(cases, summaries):
    lines = [
        "Testbench cases",
        "===============",
        "",
        "Every file in this folder is generated by ``model/make_cases.py`` from the reference model, with",
        "fixed seeds. Do not edit them by hand. To regenerate them, run this from the repository root:",
        "",
        ".. code-block:: sh",
        "",
        "   python3 model/make_cases.py",
        "",
        "The run rewrites the folder byte for byte and prints one summary line per case. The testbench",
        "reads each case folder with ``$readmemh``.",
        "",
        "Files",
        "-----",
        "",
        "Each line is one hexadecimal entry without a prefix. A file with no entries holds one line of",
        "zeros, and its count in ``meta.hex`` is 0.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Digits",
        "     - Entry",
        "   * - ``band.hex``",
        "     - 32",
        "     - One 128-bit band beat, in send order",
        "   * - ``core.hex``",
        "     - 16",
        "     - One 64-bit core sum beat, in send order",
        "   * - ``csr.hex``",
        "     - 12",
        "     - One register write: bits 47:40 frame ``f``, bits 39:32 register index, bits 31:0 data",
        "   * - ``expect.hex``",
        "     - 64",
        "     - One 256-bit solver beat, 475 per frame, in drain order",
        "   * - ``meta.hex``",
        "     - 8",
        "     - Six lines: band beats, core beats, register writes, solver beats, ``ERRORS`` after the"
        " last frame, frames",
        "   * - ``resync.hex``",
        "     - 8",
        "     - Reset cases only: the reset point and what follows it, one value a line (see \"Reset cases\")",
        "",
        "Register writes with ``f = 0`` are made before any traffic, and the testbench follows them with a",
        "write of 1 to ``CONTROL`` (``APPLY``) and the start write. A write with ``f >= 1`` is made during",
        "frame ``f - 1``, after that frame's first band beat has been taken, so it goes to the pending set and",
        "takes effect when frame ``f - 1`` has drained. The ``ERRORS`` bits are ``BAND_FRAMING`` (1),",
        "``BAND_SEAM`` (2), ``CORE_INDEX`` (4) and ``TAG_MISMATCH`` (8). ``expect.hex`` holds the frames as",
        "they drain without a reset.",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Frames",
        "     - Segments",
        "     - Band beats",
        "     - Core beats",
        "     - Blocks counted",
        "     - Blocks skipped",
        "     - Classes",
        "     - Transposes",
        "     - ``ERRORS``",
    ]
    for case, figures in zip(cases, summaries):
        lines += [
            f"   * - ``{case.name}``",
            f"     - {case.result.frames}",
            f"     - {figures['segments']}",
            f"     - {len(case.band)}",
            f"     - {len(case.core)}",
            f"     - {figures['counted']}",
            f"     - {figures['skipped']} ({figures['skip_text']})",
            f"     - {len(figures['classes'])}",
            f"     - {' '.join(str(value) for value in figures['transposes'])}",
            f"     - 0x{case.result.errors:X}",
        ]
    lines += [
        "",
        "A block is skipped at the picture edge (``edge``), inside a crossing that a vertical seam counts",
        "(``crossing``), or in a segment whose seam is above 5 or disabled (``seam``). Across the set every",
        "one of the 25 classes and the 4 transpose indices occurs.",
        "",
    ]
    for case in cases:
        lines += [f"``{case.name}``", "~" * (len(case.name) + 4), "", textwrap.fill(case.description, 100), ""]
    lines += reset_readme(cases)
    return "\n".join(lines)


RESYNC_FIELDS = (
    "Procedure that reaches the reset point: 1 band done, 2 core done, 3 both mid-frame, 4 between frames, "
    "5 between frames with the sources starting again, 6 during the drain, 7 band run ahead until its port "
    "stops with the cores part-way through the frame, 8 both sources stopped at given beats",
    "Frame in progress at the reset",
    "First band beat that the band source may stand at when the reset falls",
    "Last such band beat",
    "First core beat that the core source may stand at",
    "Last such core beat",
    "Fewest solver words taken before the reset",
    "Most solver words taken before the reset",
    "Band beat at which the band source starts again, or ffffffff if it goes on in order",
    "Core beat at which the core source starts again, or ffffffff",
    "Band beat from which the band port runs",
    "Core beat from which the core port runs",
    "First frame drained after the reset",
    "``DROPPED`` after the resynchronization",
    "``DROPPED`` while the free port first waits",
    "``ERRORS`` after the last frame",
    "Port whose source is held before its first frame end marker: 0 core, 1 band",
    "Frames that the solver voids",
    "Band beat at which the band port first waits",
    "Core beat at which the core port first waits",
    "Number of tag comparisons ``K``",
)


RESYNC_EXTENSION = (
    "Resets pulsed: 0 ``rst_n`` alone, 1 ``rst_n`` and ``cfg_rst_n`` together, both for 10 ns",
    "First register access after the reset: 0 none, 1 read of ``STATUS``, 2 read of ``ERRORS``, 3 read of "
    "``DROPPED``, 4 write of 1 to ``ERRORS.RESET``, then a read of ``ERRORS``",
    "When that access is raised: 0 in the first ``cfg_clk`` cycle after the release, 1 while ``rst_n`` is low",
    "Value that the access reads, or that ``ERRORS`` reads after the write",
    "Fewest band beats taken at the reset",
    "Most band beats taken at the reset",
    "Core beat at which the core source stands at the reset",
    "Sources that offer their beat as the reset falls: bit 0 band, bit 1 core",
)


def reset_readme(cases):
    lines = [
        "Reset cases",
        "-----------",
        "",
        "A reset case sends several frames of one vertical seam, and ``rst_n`` alone, or with ``cfg_rst_n``",
        "where line ``E`` below says so, is pulsed at the point that its ``resync.hex`` describes. Both sources",
        "go on in order unless lines 8 and 9 name a beat to start again from. The model gives the outcome for",
        "any source position within the given ranges, and the testbench fails if the reset falls outside them.",
        "After the reset the host starts the ports without ``NO_SEEK``. Each line of ``resync.hex`` holds:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Line",
        "     - Entry",
    ]
    for number, text in enumerate(RESYNC_FIELDS):
        lines += [f"   * - {number}", f"     - {text}"]
    lines += [
        f"   * - {len(RESYNC_FIELDS)} to {len(RESYNC_FIELDS) + 1}, and so on",
        "     - Band beat and core beat at which the two ports wait for each tag comparison, ``K`` pairs",
        "",
        "The cases with procedure 7 or 8, and those that name a first register access or pulse both resets,",
        f"go on after the ``K`` pairs. Counting from line ``E = {len(RESYNC_FIELDS)} + 2K``, they hold:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Line",
        "     - Entry",
    ]
    for number, text in enumerate(RESYNC_EXTENSION):
        lines += [f"   * - E + {number}" if number else "   * - E", f"     - {text}"]
    lines += [
        "",
        "In procedure 7 the testbench holds the core source at line ``E + 6`` and lets the band source run",
        "until the band port has taken at least the beats of line ``E + 4`` and then nothing for 200 cycles.",
        "In procedure 8 both sources stop at the beats of lines ``E + 4`` and ``E + 6``, and the sources that",
        "line ``E + 7`` names offer that beat as the reset falls, so that the reset refuses it. In every",
        "procedure the band port must have taken between ``E + 4`` and ``E + 5`` beats when the reset falls.",
        "A case with these lines runs to its end even where the reset point falls outside the given ranges,",
        "and compares every solver word, so that frames paired wrongly show as wrong statistics. It stops",
        "waiting, and fails, once no port has moved for three segments' work.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Segments a frame",
        "     - Tags",
        "     - Runs from frame",
        "     - ``DROPPED``",
        "     - Comparisons",
    ]
    for case in cases:
        if case.outcome is None:
            continue
        frames = model.band_frame_bounds(case.band)
        sizes = [(end - start) // model.SEGMENT_BEATS for start, end in frames]
        tags = [model.band_tag(case.band[start]) for start, _ in frames]
        steps = ", ".join(outcome for _, _, outcome in case.outcome.resync.steps)
        lines += [
            f"   * - ``{case.name}``",
            f"     - {' '.join(str(size) for size in sizes)}",
            f"     - {' '.join(str(tag) for tag in tags)}",
            f"     - {case.outcome.lock_frame}",
            f"     - {case.outcome.resync.dropped}",
            f"     - {steps}",
        ]
    lines += [
        "",
        "A comparison ends with ``run`` when both tags are equal, or names the port that seeks through one",
        "more frame.",
        "",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=CASES_FOLDER, help="folder to write (default tests/cases)")
    arguments = parser.parse_args()

    cases = []
    summaries = []
    all_classes = set()
    all_transposes = set()
    for build in CASES:
        case = build()
        case.result = model.run_frames(case.band, case.core, case.csr)
        check_whole_picture(case)
        if case.plan is not None:
            case.outcome = plan_outcome(case)
        write_case(os.path.join(arguments.out, case.name), case)
        figures = summary(case)
        all_classes.update(figures["classes"])
        all_transposes.update(figures["transposes"])
        checked = ", whole picture matches" if case.whole_picture else ""
        print(f"{case.name}: {case.result.frames} frame(s), {figures['segments']} segments, "
              f"{figures['counted']} blocks counted, {figures['skipped']} skipped ({figures['skip_text']}), "
              f"{len(figures['classes'])} classes, transposes {figures['transposes']}, "
              f"ERRORS 0x{case.result.errors:X}{checked}", flush=True)
        if case.outcome is not None:
            resync = case.outcome.resync
            print(f"{case.name}: after the reset the ports run from band beat {resync.band_start} and core beat "
                  f"{resync.core_start} (frame {case.outcome.lock_frame}), DROPPED {resync.dropped}, "
                  f"{len(case.outcome.after.solver_beats) // model.DRAIN_BEATS} frames drain", flush=True)
        cases.append(case)
        summaries.append(figures)

    missing_classes = sorted(set(range(model.CLASSES)) - all_classes)
    missing_transposes = sorted(set(range(model.TRANSPOSES)) - all_transposes)
    if missing_classes or missing_transposes:
        raise SystemExit(f"classes {missing_classes} or transposes {missing_transposes} never occur")
    print(f"all cases: {len(all_classes)} classes, {len(all_transposes)} transposes")

    with open(os.path.join(arguments.out, "README.rst"), "w") as file:
        file.write(readme_text(cases, summaries))


if __name__ == "__main__":
    main()
