"""Write, or check, the decode test vectors in tests/cases."""

import argparse
import sys
from collections import Counter
from pathlib import Path

from laager_model import (
    DEFAULT_AGREE_TOLERANCE,
    DEFAULT_MIN_MODULATION,
    DEFAULT_REJECT,
    DEFAULT_SAT_LEVEL,
    FRAMES,
    PAIRS,
    fuse,
    run_sequence,
)
from laager_scene import make_scene, projector_decodes

COMMAND = "python3 model/make_cases.py tests/cases"

# MIN_MODULATION, AGREE_TOLERANCE, SAT_LEVEL, FUSION
DEFAULT_PARAMETERS = (DEFAULT_MIN_MODULATION, DEFAULT_AGREE_TOLERANCE, DEFAULT_SAT_LEVEL, DEFAULT_REJECT)
STRICT_PARAMETERS = (40, 16, 1000, 0)
REJECT_PARAMETERS = (40, 16, 1000, 1)

# Every scene carries boundary pixels for both parameter sets
TOLERANCES = (16, 64)
SAT_LEVELS = (1000, 1020)
MODULATIONS = (16, 40)

# Seed and window layout: ramps and pattern ends in periods, boundary pixels
SCENES = {
    "scene0": (1, [
        ("end", 256, -0.235, 0.1),
        ("ramp", 1408, 0.02, 255.98),
        ("boundary", 128),
        ("end", 256, 255.9, 256.235),
    ]),
    "scene1": (2, [
        ("end", 256, 256.235, 255.9),
        ("ramp", 704, 255.98, 128.0),
        ("boundary", 128),
        ("ramp", 704, 127.9, 0.02),
        ("end", 256, 0.1, -0.235),
    ]),
    "scene2": (3, [
        ("ramp", 440, 0.02, 80.0),
        ("end", 256, -0.235, 0.1),
        ("boundary", 128),
        ("ramp", 660, 80.0, 200.0),
        ("end", 256, 255.9, 256.235),
        ("ramp", 308, 200.0, 255.98),
    ]),
}

# Case name, scene whose frames it decodes, parameters
CASES = (
    ("scene0", "scene0", DEFAULT_PARAMETERS),
    ("scene1", "scene1", STRICT_PARAMETERS),
    ("scene2", "scene2", DEFAULT_PARAMETERS),
    ("scene0_alt", "scene0", STRICT_PARAMETERS),
    ("scene0_reject", "scene0", REJECT_PARAMETERS),
)


def build_scene(name):
    seed, layout = SCENES[name]
    return make_scene(seed, layout, TOLERANCES, SAT_LEVELS, MODULATIONS)


# Vector files

def pixel_lines(frames):
    lines = []
    for frame in frames:
        for i in range(PAIRS):
            lines.append(f"{(frame[2 * i + 1] << 10) | frame[2 * i]:05x}")
    return lines


def frames_from_lines(words):
    if len(words) != FRAMES * PAIRS:
        raise ValueError(f"pixel file has {len(words)} lines, not {FRAMES * PAIRS}")
    frames = []
    for j in range(FRAMES):
        frame = []
        for word in words[j * PAIRS:(j + 1) * PAIRS]:
            frame += [word & 0x3FF, word >> 10]
        frames.append(frame)
    return frames


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def write_lines(path, lines):
    Path(path).write_text("\n".join(lines) + "\n")


def mismatches(expected, actual):
    """Describe every result pair that differs, and a length mismatch."""
    found = []
    if len(expected) != len(actual):
        found.append(f"{len(actual)} result pairs, expected {len(expected)}")
    for i, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            found.append(f"pair {i}: {got:09x}, expected {want:09x}")
    return found


# Path counts

def path_counts(frames, parameters):
    min_modulation, agree_tolerance, sat_level, reject = parameters
    decodes_a, decodes_b = projector_decodes(frames, min_modulation, sat_level)
    sources = Counter()
    reasons = Counter()
    fusion = Counter()
    periods = set()
    for a, b in zip(decodes_a, decodes_b):
        source, _ = fuse(a, b, agree_tolerance, reject)
        sources[source] += 1
        for decode in (a, b):
            if decode.valid:
                reasons["valid"] += 1
                periods.add(decode.period)
            elif decode.reason == "range":
                reasons[f"k={decode.period}"] += 1
            else:
                reasons[decode.reason] += 1
        if a.valid and b.valid:
            if source == 3:
                fusion["averaged"] += 1
            elif source == 0:
                fusion["apart, rejected"] += 1
            elif a.modulation == b.modulation:
                fusion["apart, tie, A kept"] += 1
            else:
                fusion[f"apart, {'A' if source == 1 else 'B'} stronger"] += 1
        elif a.valid or b.valid:
            fusion[f"{'A' if a.valid else 'B'} alone"] += 1
    return sources, reasons, fusion, len(periods)


def tolerance_pixels(frames, parameters):
    """Count the pixels whose valid projectors lie AGREE_TOLERANCE and one step
    more apart, by that step (0 or 1), pixel parity (0 even, 1 odd) and source."""
    min_modulation, agree_tolerance, sat_level, reject = parameters
    decodes_a, decodes_b = projector_decodes(frames, min_modulation, sat_level)
    counts = Counter()
    for pixel, (a, b) in enumerate(zip(decodes_a, decodes_b)):
        step = abs(a.phase - b.phase) - agree_tolerance
        if a.valid and b.valid and step in (0, 1):
            source, _ = fuse(a, b, agree_tolerance, reject)
            counts[step, pixel % 2, source] += 1
    return counts


def summary(name, frames, parameters):
    sources, reasons, fusion, periods = path_counts(frames, parameters)
    lines = [f"{name} (MIN_MODULATION {parameters[0]}, AGREE_TOLERANCE {parameters[1]}, SAT_LEVEL {parameters[2]}, "
             f"REJECT {parameters[3]})"]
    lines.append("  source      " + "  ".join(f"{s}: {sources[s]}" for s in range(4)))
    lines.append("  projector   " + "  ".join(f"{key}: {reasons[key]}" for key in
                                            ("valid", "count", "saturated", "modulation", "k=-1", "k=256")))
    lines.append("  fusion      " + "  ".join(f"{key}: {value}" for key, value in sorted(fusion.items())))
    lines.append(f"  periods with a valid decode: {periods} of 256")
    boundary = tolerance_pixels(frames, parameters)
    for step, label in ((0, "exactly AGREE_TOLERANCE apart"), (1, "one step further apart")):
        counts = []
        for parity, pixel in ((0, "even"), (1, "odd")):
            sources = sorted((source, count) for (s, p, source), count in boundary.items() if (s, p) == (step, parity))
            counts.append(f"{pixel} " + (", ".join(f"{count} with source {source}" for source, count in sources) or "0"))
        lines.append(f"  {label}: " + ", ".join(counts))
    return lines


def readme(summaries):
    lines = [
        "These vectors are generated by",
        "",
        f"    {COMMAND}",
        "",
        "from the reference model and the synthetic scenes in model/, and must not be",
        "edited by hand. Each NAME.pix.hex holds the 30 frames of a sequence, frame 0",
        "first, as 1,024 lines of {pix_d1[9:0], pix_d0[9:0]} per frame. NAME.par.hex",
        "holds MIN_MODULATION, AGREE_TOLERANCE, SAT_LEVEL and FUSION (REJECT in bit",
        "0, release 1.1), and NAME.res.hex the 1,024 result pairs",
        "{res_d1[17:0], res_d0[17:0]} that the decode gives. The cases with REJECT 0",
        "give release 1.0's results. scene0_alt and scene0_reject have no pixel file",
        "of their own: they are scene0's frames decoded with scene1's parameters,",
        "with REJECT 0 and 1.",
        "",
        "Decode paths in each case, counted by pixel (source) and by projector:",
        "",
    ]
    for block in summaries:
        lines += block
    return lines


def write_cases(directory):
    directory.mkdir(parents=True, exist_ok=True)
    frames_of = {name: build_scene(name).frames for name in SCENES}
    summaries = []
    for case, scene, parameters in CASES:
        frames = frames_of[scene]
        if case == scene:
            write_lines(directory / f"{case}.pix.hex", pixel_lines(frames))
        write_lines(directory / f"{case}.par.hex", [f"{value:04x}" for value in parameters])
        results = run_sequence(frames, *parameters)
        write_lines(directory / f"{case}.res.hex", [f"{word:09x}" for word in results])
        summaries.append(summary(case, frames, parameters))
    write_lines(directory / "README.txt", readme(summaries))
    for block in summaries:
        print("\n".join(block))


def check_cases(directory):
    """Decode every case's frames and parameters as stored, and compare with its results."""
    failures = 0
    for case, scene, _ in CASES:
        frames = frames_from_lines(read_hex(directory / f"{scene}.pix.hex"))
        parameters = read_hex(directory / f"{case}.par.hex")
        expected = read_hex(directory / f"{case}.res.hex")
        found = mismatches(expected, run_sequence(frames, *parameters))
        for line in found[:10]:
            print(f"{case}: {line}")
        print(f"{case}: {'FAIL' if found else 'PASS'}, {len(found)} mismatches")
        failures += bool(found)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path)
    parser.add_argument("--check", action="store_true", help="compare the stored results with the model")
    arguments = parser.parse_args()
    if arguments.check:
        sys.exit(1 if check_cases(arguments.directory) else 0)
    write_cases(arguments.directory)


if __name__ == "__main__":
    main()
