"""Synthetic solder-paste scenes and their 30 sensor frames."""

import math
import random
from dataclasses import dataclass

from laager_model import (
    FRAME_TYPES,
    PIXELS,
    accumulate,
    binary_to_gray,
    decode_word,
    update_word,
)

# Coded range of the pattern in periods. The fringes run on past both ends of
# the Gray code, which holds its first and last value there. They stop short of
# a quarter period, because a pixel further out decodes as a valid wrong period.
PERIODS = 256
FRINGE_START = -0.24
FRINGE_END = PERIODS + 0.24

FULL_SCALE = 1023


@dataclass
class Light:
    """What one projector puts on one pixel: I = offset + amplitude * (2 * pattern - 1)."""
    position: float
    offset: float
    amplitude: float
    noise: float
    condition: str = "normal"
    blend_position: float = 0.0
    blend: float = 0.0


@dataclass
class Scene:
    lights_a: list
    lights_b: list
    frames: list


def pattern_levels(position):
    """Projector brightness (0 to 1) at a position for the 15 frame types."""
    period = min(max(math.floor(position), 0), PERIODS - 1)
    half_period = min(max(math.floor(2 * position), 0), 2 * PERIODS - 1)
    gray = binary_to_gray(period)
    code_bits = [(gray >> bit) & 1 for bit in range(7, -1, -1)]
    complement = binary_to_gray(half_period) & 1
    phi = 2 * math.pi * position
    shifts = [0.5 + 0.5 * math.cos(phi - n * math.pi / 2) for n in range(4)]
    return [1.0, 0.0] + code_bits + [complement] + shifts


def pixel_values(light, noise_draws):
    """The 15 sensor values of one pixel under one projector, rounded and clipped to 10 bits."""
    levels = pattern_levels(light.position)
    if light.blend:
        second = pattern_levels(light.blend_position)
        levels = [(1 - light.blend) * a + light.blend * b for a, b in zip(levels, second)]
    values = []
    for level, draw in zip(levels, noise_draws):
        value = light.offset + light.amplitude * (2 * level - 1) + light.noise * draw
        values.append(min(max(math.floor(value + 0.5), 0), FULL_SCALE))
    return values


# Positions along the window

def ramp(rng, length, start, end):
    """A sloped board with paste deposits standing on it as steps."""
    positions = [start + (end - start) * i / (length - 1) for i in range(length)]
    low, high = min(start, end), max(start, end)
    i = rng.randrange(4, 40)
    while i < length:
        width = rng.randrange(8, 40)
        height = rng.uniform(0.2, 0.8)
        for j in range(i, min(i + width, length)):
            positions[j] = min(max(positions[j] + height, low), high)
        i += width + rng.randrange(10, 60)
    return positions


def pattern_end(rng, length, start, end):
    """A line along the stripes near one end of the pattern, with a little tilt and jitter."""
    positions = []
    for i in range(length):
        position = start + (end - start) * i / (length - 1) + rng.uniform(-0.01, 0.01)
        positions.append(min(max(position, FRINGE_START + 0.001), FRINGE_END - 0.001))
    return positions


# Lights by condition

def normal_light(rng, position):
    amplitude = rng.uniform(110, 320)
    offset = rng.uniform(amplitude + 12, 950 - amplitude)
    noise = 0.4 if rng.random() < 0.4 else rng.uniform(0.6, 2.5)
    return Light(position, offset, amplitude, noise)


def shadow_light(rng, position):
    amplitude = max(0.0, rng.uniform(-5, 30))
    offset = rng.uniform(amplitude + 20, 200)
    return Light(position, offset, amplitude, rng.uniform(0.6, 2.5), "shadow")


def saturated_light(rng, position):
    amplitude = rng.uniform(150, 400)
    offset = rng.uniform(990, 1200) - amplitude
    return Light(position, offset, amplitude, rng.uniform(0.6, 2.5), "saturated")


def flicker_light(rng, position):
    # Dark frame brighter than the bright frame, so the modulation is negative
    amplitude = -rng.uniform(50, 200)
    offset = rng.uniform(300, 500)
    return Light(position, offset, amplitude, rng.uniform(0.6, 2.5), "flicker")


def displaced_position(rng, position):
    """Position seen through a second reflection, some steps or periods away."""
    if rng.random() < 0.5:
        shift = rng.uniform(20, 60) / 256
    else:
        shift = rng.uniform(100, 800) / 256
    shifted = position + rng.choice((-1, 1)) * shift
    return min(max(shifted, FRINGE_START + 0.001), FRINGE_END - 0.001)


LIGHTS = {
    "normal": normal_light,
    "shadow": shadow_light,
    "saturated": saturated_light,
    "flicker": flicker_light,
}

# Conditions of A and B over a block of pixels, with their weights
BLOCK_CONDITIONS = (
    (("normal", "normal"), 42),
    (("shadow", "normal"), 8),
    (("normal", "shadow"), 8),
    (("shadow", "shadow"), 6),
    (("saturated", "normal"), 6),
    (("normal", "saturated"), 6),
    (("saturated", "saturated"), 4),
    (("saturated", "shadow"), 2),
    (("shadow", "saturated"), 2),
    (("normal", "displaced"), 12),
    (("flicker", "normal"), 2),
    (("normal", "flicker"), 2),
)


def block_lights(rng, positions):
    """Lights of A and B for ordinary pixels, in blocks of a few pixels sharing a condition."""
    conditions = [pair for pair, _ in BLOCK_CONDITIONS]
    weights = [weight for _, weight in BLOCK_CONDITIONS]
    lights_a = []
    lights_b = []
    while len(lights_a) < len(positions):
        condition_a, condition_b = rng.choices(conditions, weights)[0]
        for _ in range(rng.randrange(2, 17)):
            if len(lights_a) == len(positions):
                break
            position = positions[len(lights_a)]
            lights_a.append(LIGHTS[condition_a](rng, position))
            if condition_b == "displaced":
                light = normal_light(rng, displaced_position(rng, position))
                light.condition = "displaced"
            else:
                light = LIGHTS[condition_b](rng, position)
            lights_b.append(light)
    return lights_a, lights_b


def blend_steps(positions, lights_a, lights_b):
    """A pixel on a deposit edge sees both sides of the step."""
    for i in range(1, len(positions)):
        if abs(positions[i] - positions[i - 1]) > 0.2:
            for light in (lights_a[i], lights_b[i]):
                light.blend_position = light.position + positions[i - 1] - positions[i]
                light.blend = 0.5


def keep_every_period(rng, positions, lights_a, lights_b):
    """Light the pixel nearest the middle of each period well from both sides
    where no pixel of that period is, so that every period index is decoded."""
    nearest = {}
    for i, position in enumerate(positions):
        period = math.floor(position)
        if 0 <= period < PERIODS:
            distance = abs(position - period - 0.5)
            if period not in nearest or distance < nearest[period][0]:
                nearest[period] = (distance, i)
    lit = {math.floor(a.position) for a, b in zip(lights_a, lights_b)
           if a.condition == b.condition == "normal" and a.blend == 0}
    for period in sorted(nearest):
        if period not in lit:
            i = nearest[period][1]
            lights_a[i] = normal_light(rng, positions[i])
            lights_b[i] = normal_light(rng, positions[i])


# Pixels on the boundaries of the decode rules. They have no noise, so that
# they land exactly where they are aimed.

def exact_light(bright, dark, position):
    return Light(position, (bright + dark) / 2, (bright - dark) / 2, 0.0, "exact")


def decoded_phase(light):
    word = 0
    for frame_type, x in enumerate(pixel_values(light, [0] * FRAME_TYPES)):
        word = update_word(word, frame_type, x, FULL_SCALE + 1)
    return decode_word(word, 0).phase


def tolerance_pair(position, target, direction):
    """Lights of A and B whose decoded phases differ by exactly target steps."""
    light_a = exact_light(700, 200, position)
    phase_a = decoded_phase(light_a)
    for quarter_steps in range(4 * (target - 6), 4 * (target + 6)):
        light_b = exact_light(640, 240, position + direction * quarter_steps / 1024)
        if abs(phase_a - decoded_phase(light_b)) == target:
            return light_a, light_b
    raise ValueError(f"no position gives a difference of {target} at {position}")


def boundary_pixels(rng, tolerances, sat_levels, modulations):
    """Lights of A and B for pixels on the thresholds of the given parameter sets.

    The other projector sees the same position with a strong signal, so the
    result is an average when the pixel passes and the other phase when it fails.
    """
    pixels = []

    def both_ways(bright, dark):
        position = rng.uniform(1.0, PERIODS - 1.0)
        pixels.append((exact_light(bright, dark, position), exact_light(800, 100, position)))
        position = rng.uniform(1.0, PERIODS - 1.0)
        pixels.append((exact_light(800, 100, position), exact_light(bright, dark, position)))

    for threshold in modulations:
        for modulation in (threshold - 1, threshold):
            both_ways(300 + modulation, 300)

    for sat_level in sat_levels:
        for bright in (sat_level - 1, sat_level):
            both_ways(bright, 400)

    # Negative modulation
    both_ways(100, 400)

    for tolerance in tolerances:
        for target in (tolerance, tolerance + 1):
            for direction in (1, -1):
                pixels.append(tolerance_pair(rng.uniform(1.0, PERIODS - 1.0), target, direction))

    # Equal modulation, far apart, so A is kept
    position = rng.uniform(1.0, PERIODS - 3.0)
    pixels.append((exact_light(600, 200, position), exact_light(600, 200, position + 1.5)))

    # No light at all, and every frame at full scale
    position = rng.uniform(1.0, PERIODS - 1.0)
    pixels.append((exact_light(0, 0, position), exact_light(FULL_SCALE, FULL_SCALE, position)))
    return pixels


def make_scene(seed, layout, tolerances, sat_levels, modulations):
    """Build a scene from a layout of window segments and return its lights and frames."""
    rng = random.Random(seed)
    lights_a = []
    lights_b = []
    for segment, length, *span in layout:
        if segment == "ramp":
            positions = ramp(rng, length, *span)
        elif segment == "end":
            positions = pattern_end(rng, length, *span)
        elif segment == "boundary":
            pixels = []
            while len(pixels) < length:
                pixels += boundary_pixels(rng, tolerances, sat_levels, modulations)
            lights_a += [a for a, _ in pixels[:length]]
            lights_b += [b for _, b in pixels[:length]]
            continue
        else:
            raise ValueError(f"unknown segment {segment}")
        segment_a, segment_b = block_lights(rng, positions)
        blend_steps(positions, segment_a, segment_b)
        if segment == "ramp":
            keep_every_period(rng, positions, segment_a, segment_b)
        lights_a += segment_a
        lights_b += segment_b

    if len(lights_a) != PIXELS:
        raise ValueError(f"layout gives {len(lights_a)} pixels, not {PIXELS}")

    # Sensor values, frame j from projector A when j is even
    values_a = []
    values_b = []
    for light_a, light_b in zip(lights_a, lights_b):
        values_a.append(pixel_values(light_a, [rng.gauss(0, 1) for _ in range(FRAME_TYPES)]))
        values_b.append(pixel_values(light_b, [rng.gauss(0, 1) for _ in range(FRAME_TYPES)]))
    frames = []
    for j in range(2 * FRAME_TYPES):
        values = values_a if j % 2 == 0 else values_b
        frames.append([pixel[j // 2] for pixel in values])
    return Scene(lights_a, lights_b, frames)


def is_clean(light):
    """Strong, quiet and inside the coded range, so the decode must give the true phase."""
    return (light.condition == "normal"
            and light.blend == 0
            and light.noise <= 0.5
            and light.amplitude >= 200
            and 0.01 <= light.position <= PERIODS - 0.01)


def projector_decodes(frames, min_modulation, sat_level):
    words_a, words_b = accumulate(frames, sat_level)
    decodes_a = [decode_word(word, min_modulation) for word in words_a]
    decodes_b = [decode_word(word, min_modulation) for word in words_b]
    return decodes_a, decodes_b
