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


CASES = (case_workload, case_vertical, case_horizontal, case_crossings, case_two_frames, case_collide,
         case_malformed)


# Checks and summaries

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
        "",
        "Register writes with ``f = 0`` are made before any traffic, and the testbench follows them with a",
        "write of 1 to ``CONTROL`` (``APPLY``). A write with ``f >= 1`` is made during frame ``f - 1``, after",
        "that frame's first band beat has been taken, so it goes to the pending set and takes effect when",
        "frame ``f - 1`` has drained. The ``ERRORS`` bits are ``BAND_FRAMING`` (1), ``BAND_SEAM`` (2),",
        "``CORE_INDEX`` (4) and ``TAG_MISMATCH`` (8).",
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
    return "\n".join(lines)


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
        write_case(os.path.join(arguments.out, case.name), case)
        figures = summary(case)
        all_classes.update(figures["classes"])
        all_transposes.update(figures["transposes"])
        checked = ", whole picture matches" if case.whole_picture else ""
        print(f"{case.name}: {case.result.frames} frame(s), {figures['segments']} segments, "
              f"{figures['counted']} blocks counted, {figures['skipped']} skipped ({figures['skip_text']}), "
              f"{len(figures['classes'])} classes, transposes {figures['transposes']}, "
              f"ERRORS 0x{case.result.errors:X}{checked}", flush=True)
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
