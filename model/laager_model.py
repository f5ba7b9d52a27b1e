"""Bit-exact reference model of the Laager-SLD pixel state, decode and fusion."""

from dataclasses import dataclass

PIXELS = 2048
PAIRS = PIXELS // 2
FRAMES = 30
FRAME_TYPES = 15

# Frame types
BRIGHT = 0
DARK = 1
COMPLEMENT = 10
PHASE_I0 = 11
PHASE_I1 = 12
PHASE_I2 = 13
PHASE_I3 = 14

# Register reset values
DEFAULT_MIN_MODULATION = 16
DEFAULT_AGREE_TOLERANCE = 64
DEFAULT_SAT_LEVEL = 1020
DEFAULT_REJECT = 0

# State word fields as (lowest bit, width)
FIELDS = {
    "level": (0, 11),
    "modulation": (11, 11),
    "code": (22, 9),
    "sine": (31, 12),
    "cosine": (43, 12),
    "saturated": (55, 1),
    "count": (56, 4),
}
SIGNED_FIELDS = ("modulation", "sine", "cosine")

# CORDIC angles atan(2^-i) in 1/65,536 of a turn
ARCTAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
CORDIC_WIDTH = 17
CORDIC_GUARD_BITS = 3
ANGLE_WIDTH = 16


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def unpack_word(word):
    fields = {}
    for name, (low, width) in FIELDS.items():
        value = (word >> low) & ((1 << width) - 1)
        if name in SIGNED_FIELDS:
            value = to_signed(value, width)
        fields[name] = value
    return fields


def pack_word(fields):
    # Every field wraps to its width, as the RAM word does
    word = 0
    for name, (low, width) in FIELDS.items():
        word |= (fields[name] & ((1 << width) - 1)) << low
    return word


def update_word(word, frame_type, x, sat_level):
    saturated = int(x >= sat_level)

    # Bright frame writes the whole word without reading it
    if frame_type == BRIGHT:
        return pack_word({
            "level": x,
            "modulation": 0,
            "code": 0,
            "sine": 0,
            "cosine": 0,
            "saturated": saturated,
            "count": 1,
        })

    state = unpack_word(word)

    # Dark frame reads the bright value for both fields
    if frame_type == DARK:
        bright = state["level"]
        state["level"] = bright + x
        state["modulation"] = bright - x

    # Code bits G7 to G0, then C
    elif frame_type <= COMPLEMENT:
        bit = 1 << (10 - frame_type)
        if 2 * x > state["level"]:
            state["code"] |= bit
        else:
            state["code"] &= ~bit

    # Phase shifts
    elif frame_type == PHASE_I0:
        state["cosine"] += x
    elif frame_type == PHASE_I1:
        state["sine"] += x
    elif frame_type == PHASE_I2:
        state["cosine"] -= x
    elif frame_type == PHASE_I3:
        state["sine"] -= x
    else:
        raise ValueError(f"frame type {frame_type} out of range")

    state["saturated"] |= saturated
    state["count"] += 1
    return pack_word(state)


def binary_to_gray(value):
    return value ^ (value >> 1)


def gray_to_binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def cordic_trace(cosine, sine):
    """Return (x, y, z) after the pre-rotation and after each of the 12 iterations."""
    angle_mask = (1 << ANGLE_WIDTH) - 1

    # Pre-rotation into the right half plane
    x = to_signed(cosine << CORDIC_GUARD_BITS, CORDIC_WIDTH)
    y = to_signed(sine << CORDIC_GUARD_BITS, CORDIC_WIDTH)
    if x < 0:
        x = to_signed(-x, CORDIC_WIDTH)
        y = to_signed(-y, CORDIC_WIDTH)
        z = 32768
    else:
        z = 0
    trace = [(x, y, z)]

    # Vectoring iterations
    for i, angle in enumerate(ARCTAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = to_signed(x, CORDIC_WIDTH)
        y = to_signed(y, CORDIC_WIDTH)
        z &= angle_mask
        trace.append((x, y, z))
    return trace


def wrapped_phase(cosine, sine):
    z = cordic_trace(cosine, sine)[-1][2]
    return ((z + 128) >> 8) % 256


def period_index(code, w):
    k1 = gray_to_binary(code >> 1)
    v2 = gray_to_binary(code)
    k2 = (v2 + 1) // 2
    if w < 64:
        return k2
    if w < 192:
        return k1
    return k2 - 1


@dataclass
class Decode:
    valid: bool
    phase: int
    modulation: int
    period: int
    wrapped: int
    reason: str


def decode_word(word, min_modulation):
    """Decode one projector's word. reason names the first failed condition, or is empty."""
    state = unpack_word(word)
    w = wrapped_phase(state["cosine"], state["sine"])
    k = period_index(state["code"], w)

    if state["count"] != 15:
        reason = "count"
    elif state["saturated"]:
        reason = "saturated"
    elif state["modulation"] < min_modulation:
        reason = "modulation"
    elif k < 0 or k > 255:
        reason = "range"
    else:
        reason = ""

    return Decode(
        valid=not reason,
        phase=256 * k + w,
        modulation=state["modulation"],
        period=k,
        wrapped=w,
        reason=reason,
    )


def fuse(a, b, agree_tolerance, reject=DEFAULT_REJECT):
    """Return (source, phase) of one pixel from the decodes of projectors A and B.

    reject is FUSION.REJECT of release 1.1. At 0 the fusion is that of 1.0.
    """
    if a.valid and b.valid:
        if abs(a.phase - b.phase) <= agree_tolerance:
            return 3, (a.phase + b.phase) // 2
        if reject:
            return 0, 0
        if a.modulation >= b.modulation:
            return 1, a.phase
        return 2, b.phase
    if a.valid:
        return 1, a.phase
    if b.valid:
        return 2, b.phase
    return 0, 0


def result_word(source, phase):
    return (source << 16) | phase


def pair_word(even_result, odd_result):
    return (odd_result << 18) | even_result


def accumulate(frames, sat_level):
    """Run the 30 frames of a sequence and return the state words of A and B."""
    if len(frames) != FRAMES:
        raise ValueError(f"a sequence has {FRAMES} frames, got {len(frames)}")
    words_a = [0] * PIXELS
    words_b = [0] * PIXELS
    for j, frame in enumerate(frames):
        if len(frame) != PIXELS:
            raise ValueError(f"frame {j} has {len(frame)} pixels")
        words = words_a if j % 2 == 0 else words_b
        frame_type = j // 2
        for pixel, x in enumerate(frame):
            words[pixel] = update_word(words[pixel], frame_type, x, sat_level)
    return words_a, words_b


def decode_window(words_a, words_b, min_modulation, agree_tolerance, reject=DEFAULT_REJECT):
    """Return the 18-bit result of every pixel of the window."""
    results = []
    for word_a, word_b in zip(words_a, words_b):
        a = decode_word(word_a, min_modulation)
        b = decode_word(word_b, min_modulation)
        results.append(result_word(*fuse(a, b, agree_tolerance, reject)))
    return results


def run_sequence(frames, min_modulation, agree_tolerance, sat_level, reject=DEFAULT_REJECT):
    """Return the 1,024 result pairs {res_d1, res_d0} of one sequence of 30 frames."""
    words_a, words_b = accumulate(frames, sat_level)
    results = decode_window(words_a, words_b, min_modulation, agree_tolerance, reject)
    return [pair_word(results[2 * i], results[2 * i + 1]) for i in range(PAIRS)]
