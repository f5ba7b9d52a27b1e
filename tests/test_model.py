"""Tests of the Laager-SLD reference model, the scene generator and the stored vectors."""

import math
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import make_cases
from laager_model import (
    ARCTAN_TABLE,
    BRIGHT,
    DARK,
    PHASE_I0,
    PHASE_I2,
    Decode,
    binary_to_gray,
    cordic_trace,
    decode_word,
    fuse,
    gray_to_binary,
    pack_word,
    pair_word,
    period_index,
    result_word,
    run_sequence,
    unpack_word,
    update_word,
    wrapped_phase,
)
from laager_scene import PERIODS, is_clean, projector_decodes

CASES = ROOT / "tests" / "cases"


@pytest.fixture(scope="module")
def scenes():
    return {name: make_cases.build_scene(name) for name in make_cases.SCENES}


def step_error(w, exact):
    return abs((w - exact + 128) % 256 - 128)


# Arctangent

def test_cordic_against_atan2():
    # Within one step of the rounded angle from a length of 16, the default
    # MIN_MODULATION, thanks to the three guard bits.
    for radius in (16, 24, 32, 64, 115, 200, 512, 1023, 1447):
        for i in range(720):
            angle = 2 * math.pi * (i + 0.25) / 720
            x = round(radius * math.cos(angle))
            y = round(radius * math.sin(angle))
            exact = round(math.atan2(y, x) / (2 * math.pi) * 256) % 256
            assert step_error(wrapped_phase(x, y), exact) <= 1, (x, y)


def test_cordic_error_of_short_vectors():
    worst = {}
    for radius in (16, 32, 64):
        worst[radius] = 0
        for i in range(1440):
            angle = 2 * math.pi * (i + 0.25) / 1440
            x = round(radius * math.cos(angle))
            y = round(radius * math.sin(angle))
            exact = math.atan2(y, x) / (2 * math.pi) * 256
            worst[radius] = max(worst[radius], step_error(wrapped_phase(x, y), exact))
    assert worst[16] < 1
    assert worst[32] < 1
    assert worst[64] < 1


def test_cordic_hand_cases():
    # (1, 1): z = 8192 + 4836 - 2555 - 1297 - ... - 5 = 7879
    assert cordic_trace(1, 1)[-1][2] == 7879
    assert wrapped_phase(1, 1) == 31

    # (16, 0) becomes (128, 0) with the guard bits and settles just below zero
    assert [step[1] for step in cordic_trace(16, 0)] == [0, -128, -64, -16, 10, -3, 3, 0, -1, -1, -1, -1, -1]
    assert cordic_trace(16, 0)[-1][2] == 65533
    assert wrapped_phase(16, 0) == 0

    # Pre-rotation adds half a turn
    assert wrapped_phase(-16, 0) == 128

    # No signal at all: every angle is added
    assert cordic_trace(0, 0)[-1][2] == sum(ARCTAN_TABLE)
    assert wrapped_phase(0, 0) == 71

    assert wrapped_phase(1023, 0) == 0
    assert wrapped_phase(-1023, 0) == 128


def test_cordic_never_overflows_17_bits():
    # A rotation keeps the length, and the iterations scale it by at most
    # 1.6468 plus one unit of truncation each
    length = math.hypot(2048, 2048) * 8
    bound = length * 1.6468 + len(ARCTAN_TABLE)
    assert bound < 1 << 16

    largest = 0
    inputs = list(range(-2048, 2048, 32)) + [-2047, 2047]
    for x in inputs:
        for y in inputs:
            for step_x, step_y, _ in cordic_trace(x, y):
                largest = max(largest, abs(step_x), abs(step_y))
    assert largest < bound


# Gray code and period index

def test_gray_conversions():
    assert [binary_to_gray(v) for v in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]
    assert gray_to_binary(0b110) == 4
    assert gray_to_binary(0b100000000) == 511
    for value in range(512):
        assert gray_to_binary(binary_to_gray(value)) == value
        assert binary_to_gray(value) >> 1 == binary_to_gray(value >> 1)


def test_period_index_over_every_period():
    for period in range(256):
        for fraction in (0.05, 0.2, 0.3, 0.5, 0.7, 0.8, 0.95):
            position = period + fraction
            code = binary_to_gray(math.floor(2 * position))
            w = math.floor(256 * fraction)
            assert period_index(code, w) == period, (period, fraction)


def test_period_index_at_the_pattern_ends():
    # Gray code held at its first value, phase just below the start
    assert period_index(0, 240) == -1
    assert period_index(0, 10) == 0
    # Held at its last value, phase just past the end
    assert period_index(binary_to_gray(511), 10) == 256
    assert period_index(binary_to_gray(511), 240) == 255


# State word updates

def test_bright_writes_whole_word():
    word = update_word(0xFFFF_FFFF_FFFF_FFFF, BRIGHT, 600, 1020)
    assert word == 0x0100_0000_0000_0258
    assert update_word(0, BRIGHT, 1020, 1020) == 0x0180_0000_0000_03FC


def test_update_sequence_by_hand():
    word = 0x0100_0000_0000_0258

    # Dark 200: level 800, modulation 400
    word = update_word(word, DARK, 200, 1020)
    assert word == 0x0200_0000_000C_8320

    # G7 at 500: 1000 > 800 sets code bit 8
    word = update_word(word, 2, 500, 1020)
    assert word == 0x0300_0000_400C_8320

    # G6 at 400: 800 is not above 800
    word = update_word(word, 3, 400, 1020)
    assert word == 0x0400_0000_400C_8320

    # I0 700, then I2 900 leaves cosine at -200
    word = update_word(word, PHASE_I0, 700, 1020)
    assert word == 0x0515_E000_400C_8320
    word = update_word(word, PHASE_I2, 900, 1020)
    assert word == 0x0679_C000_400C_8320
    assert unpack_word(word)["cosine"] == -200


def test_negative_modulation_and_saturation():
    word = update_word(update_word(0, BRIGHT, 100, 1020), DARK, 400, 1020)
    assert word == 0x0200_0000_0036_A1F4
    assert unpack_word(word)["modulation"] == -300

    # Saturation at the level itself, and kept by later frames
    word = update_word(update_word(0, BRIGHT, 1019, 1020), DARK, 1020, 1020)
    assert unpack_word(word)["saturated"] == 1
    word = update_word(word, 2, 0, 1020)
    assert unpack_word(word)["saturated"] == 1
    assert unpack_word(update_word(0, BRIGHT, 1019, 1020))["saturated"] == 0


def test_code_bit_is_written_both_ways():
    word = pack_word({"level": 800, "modulation": 0, "code": 0x1FF, "sine": 0,
                      "cosine": 0, "saturated": 0, "count": 5})
    assert unpack_word(update_word(word, 10, 100, 1020))["code"] == 0x1FE
    assert unpack_word(update_word(word, 2, 100, 1020))["code"] == 0x0FF


def test_fields_wrap_to_their_width():
    word = pack_word({"level": 0, "modulation": 0, "code": 0, "sine": 2047,
                      "cosine": 0, "saturated": 0, "count": 15})
    word = update_word(word, 12, 1, 1020)
    assert unpack_word(word)["sine"] == -2048
    assert unpack_word(word)["count"] == 0


# Decode and fusion

def decodable_word(**changes):
    fields = {"level": 900, "modulation": 400, "code": binary_to_gray(74), "sine": 0,
              "cosine": 400, "saturated": 0, "count": 15}
    fields.update(changes)
    return pack_word(fields)


def test_decode_conditions():
    assert decode_word(decodable_word(), 16).valid
    assert decode_word(decodable_word(), 16).phase == 37 * 256
    assert decode_word(decodable_word(modulation=16), 16).valid
    assert decode_word(decodable_word(modulation=15), 16).reason == "modulation"
    assert decode_word(decodable_word(modulation=-300), 16).reason == "modulation"
    assert decode_word(decodable_word(saturated=1), 16).reason == "saturated"
    assert decode_word(decodable_word(count=14), 16).reason == "count"
    assert decode_word(decodable_word(code=0, cosine=400, sine=-40), 16).reason == "range"
    assert decode_word(decodable_word(code=binary_to_gray(511), sine=40), 16).reason == "range"


def projector(phase, modulation=300, valid=True):
    return Decode(valid=valid, phase=phase, modulation=modulation, period=phase >> 8,
                  wrapped=phase & 255, reason="" if valid else "modulation")


def test_fusion_rules():
    assert fuse(projector(1000), projector(1064), 64) == (3, 1032)
    assert fuse(projector(1064), projector(1000), 64) == (3, 1032)
    assert fuse(projector(1000), projector(1001), 64) == (3, 1000)
    assert fuse(projector(1000, 300), projector(1065, 200), 64) == (1, 1000)
    assert fuse(projector(1000, 200), projector(1065, 300), 64) == (2, 1065)
    assert fuse(projector(1000, 300), projector(1065, 300), 64) == (1, 1000)
    assert fuse(projector(1000), projector(1065, valid=False), 64) == (1, 1000)
    assert fuse(projector(1000, valid=False), projector(1065), 64) == (2, 1065)
    assert fuse(projector(1000, valid=False), projector(1065, valid=False), 64) == (0, 0)
    assert fuse(projector(65535), projector(0), 65535) == (3, 32767)


# Rows of the fusion table of release 1.1, each with REJECT 0 and 1
FUSION_ROWS = (
    # A, B, AGREE_TOLERANCE, result with REJECT 0, result with REJECT 1
    (projector(1000), projector(1064), 64, (3, 1032), (3, 1032)),
    (projector(1064), projector(1000), 64, (3, 1032), (3, 1032)),
    (projector(1000), projector(1001), 64, (3, 1000), (3, 1000)),
    (projector(500), projector(500), 0, (3, 500), (3, 500)),
    (projector(1000, 300), projector(1065, 200), 64, (1, 1000), (0, 0)),
    (projector(1000, 200), projector(1065, 300), 64, (2, 1065), (0, 0)),
    (projector(1065, 300), projector(1000, 300), 64, (1, 1065), (0, 0)),
    (projector(500, 200), projector(501, 100), 0, (1, 500), (0, 0)),
    (projector(0, 40), projector(65535, 900), 65534, (2, 65535), (0, 0)),
    (projector(1000), projector(5000, valid=False), 64, (1, 1000), (1, 1000)),
    (projector(1000, valid=False), projector(5000), 64, (2, 5000), (2, 5000)),
    (projector(1000, valid=False), projector(1000, valid=False), 64, (0, 0), (0, 0)),
)


@pytest.mark.parametrize("a, b, tolerance, with_reject_0, with_reject_1", FUSION_ROWS)
def test_fusion_table_with_reject(a, b, tolerance, with_reject_0, with_reject_1):
    assert fuse(a, b, tolerance) == with_reject_0
    assert fuse(a, b, tolerance, 0) == with_reject_0
    assert fuse(a, b, tolerance, 1) == with_reject_1


def test_agreement_boundary_is_exactly_the_tolerance():
    # A difference of exactly AGREE_TOLERANCE is averaged with either REJECT,
    # one step more is kept with REJECT 0 and rejected with REJECT 1
    for tolerance in (0, 1, 16, 64, 1000, 65534):
        for direction in (1, -1):
            a = projector(20000, 300)
            b = projector(20000 + direction * tolerance, 200)
            over = projector(20000 + direction * (tolerance + 1), 200)
            average = (a.phase + b.phase) // 2
            assert fuse(a, b, tolerance, 0) == (3, average), (tolerance, direction)
            assert fuse(a, b, tolerance, 1) == (3, average), (tolerance, direction)
            assert fuse(a, over, tolerance, 0) == (1, 20000), (tolerance, direction)
            assert fuse(a, over, tolerance, 1) == (0, 0), (tolerance, direction)


def test_rejected_pixel_looks_like_no_valid_projector():
    rejected = result_word(*fuse(projector(1000), projector(2000), 64, 1))
    neither = result_word(*fuse(projector(1000, valid=False), projector(2000, valid=False), 64, 1))
    assert rejected == neither == 0


def test_result_packing():
    assert result_word(3, 0x1234) == 0x31234
    assert pair_word(result_word(3, 0x1234), result_word(2, 0xABCD)) == 0xA_AF37_1234


# Scenes

def test_clean_pixels_decode_true_phase(scenes):
    for name, scene in scenes.items():
        decodes_a, decodes_b = projector_decodes(scene.frames, 16, 1020)
        checked = 0
        for lights, decodes in ((scene.lights_a, decodes_a), (scene.lights_b, decodes_b)):
            for light, decode in zip(lights, decodes):
                if not is_clean(light):
                    continue
                checked += 1
                assert decode.valid, (name, light)
                assert abs(decode.phase - 256 * light.position) <= 1, (name, light, decode)
                fraction = light.position - math.floor(light.position)
                if 2 / 256 <= fraction <= 254 / 256:
                    assert decode.period == math.floor(light.position), (name, light, decode)
        assert checked >= 300, name


def test_boundary_pixels_land_on_thresholds(scenes):
    for name, scene in scenes.items():
        decodes_a, decodes_b = projector_decodes(scene.frames, 0, 1024)
        modulations = {d.modulation for d in decodes_a} & {d.modulation for d in decodes_b}
        assert {15, 16, 39, 40, -300} <= modulations, name
        brights = set(scene.frames[0]) & set(scene.frames[1])
        assert {999, 1000, 1019, 1020} <= brights, name
        differences = {abs(a.phase - b.phase) for a, b in zip(decodes_a, decodes_b) if a.valid and b.valid}
        assert {16, 17, 64, 65} <= differences, name
        ties = [a for a, b in zip(decodes_a, decodes_b) if a.modulation == b.modulation and abs(a.phase - b.phase) > 64]
        assert ties, name


def test_every_decode_path_in_every_case(scenes):
    for case, scene, parameters in make_cases.CASES:
        sources, reasons, fusion, periods = make_cases.path_counts(scenes[scene].frames, parameters)
        for source in range(4):
            assert sources[source] >= 200, (case, sources)
        for reason in ("saturated", "modulation", "k=-1", "k=256"):
            assert reasons[reason] >= 200, (case, reasons)
        if parameters[3]:
            assert fusion["apart, rejected"] >= 100, (case, fusion)
            assert not fusion["apart, A stronger"] and not fusion["apart, B stronger"], (case, fusion)
        else:
            assert fusion["apart, A stronger"] and fusion["apart, B stronger"], (case, fusion)
            assert fusion["apart, tie, A kept"], (case, fusion)
            assert not fusion["apart, rejected"], (case, fusion)
        assert periods == PERIODS, case

        # A whole sequence leaves every count at 15
        assert reasons["count"] == 0


def test_changed_parameters_change_the_window(scenes):
    frames = scenes["scene0"].frames
    default = run_sequence(frames, *make_cases.DEFAULT_PARAMETERS)
    strict = run_sequence(frames, *make_cases.STRICT_PARAMETERS)
    assert len(make_cases.mismatches(default, strict)) >= 100


def test_reject_changes_only_disagreeing_pixels(scenes):
    # REJECT 1 turns exactly the pixels whose two valid projectors disagree
    # into result 0, and leaves every other result as with REJECT 0
    for name in make_cases.SCENES:
        frames = scenes[name].frames
        for parameters in (make_cases.DEFAULT_PARAMETERS, make_cases.STRICT_PARAMETERS):
            min_modulation, agree_tolerance, sat_level, _ = parameters
            decodes_a, decodes_b = projector_decodes(frames, min_modulation, sat_level)
            kept = run_sequence(frames, min_modulation, agree_tolerance, sat_level, 0)
            rejected = run_sequence(frames, min_modulation, agree_tolerance, sat_level, 1)
            changed = 0
            for pixel, (a, b) in enumerate(zip(decodes_a, decodes_b)):
                pair, half = divmod(pixel, 2)
                before = (kept[pair] >> (18 * half)) & 0x3FFFF
                after = (rejected[pair] >> (18 * half)) & 0x3FFFF
                if a.valid and b.valid and abs(a.phase - b.phase) > agree_tolerance:
                    assert before >> 16 in (1, 2) and after == 0, (name, pixel)
                    changed += 1
                else:
                    assert after == before, (name, pixel)
            assert changed >= 100, (name, parameters)


def test_reject_case_has_boundary_pixels_in_both_phases(scenes):
    # Exactly AGREE_TOLERANCE apart is averaged, one step more is rejected,
    # in even and odd pixels, so both halves of a pair and both decode lanes see each
    for case, scene, parameters in make_cases.CASES:
        if not parameters[3]:
            continue
        counts = make_cases.tolerance_pixels(scenes[scene].frames, parameters)
        for parity in (0, 1):
            assert counts[0, parity, 3] >= 2, (case, parity, counts)
            assert counts[1, parity, 0] >= 2, (case, parity, counts)
        assert sum(count for (step, _, source), count in counts.items()
                   if (step, source) not in ((0, 3), (1, 0))) == 0, (case, counts)


def test_reject_zero_keeps_release_1_0_vectors(scenes):
    # The cases of release 1.0 hold FUSION 0 and their results are those of
    # the fusion without REJECT
    for case, scene, parameters in make_cases.CASES:
        if parameters[3]:
            continue
        stored = make_cases.read_hex(CASES / f"{case}.res.hex")
        assert run_sequence(scenes[scene].frames, *parameters[:3]) == stored, case


# Stored vectors

def test_case_files_match_model():
    assert make_cases.check_cases(CASES) == 0


def test_generator_is_deterministic(tmp_path):
    make_cases.write_cases(tmp_path)
    written = sorted(path.name for path in tmp_path.iterdir())
    # Other checks keep their own cases in folders beside the vectors
    stored = sorted(path.name for path in CASES.iterdir() if path.is_file())
    assert written == stored
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_comparison_catches_a_corrupted_word():
    expected = make_cases.read_hex(CASES / "scene0.res.hex")
    actual = list(expected)
    assert make_cases.mismatches(expected, actual) == []

    actual[517] ^= 1 << 17
    found = make_cases.mismatches(expected, actual)
    assert len(found) == 1
    assert found[0].startswith("pair 517:")

    assert make_cases.mismatches(expected, actual[:-1])[0] == "1023 result pairs, expected 1024"
