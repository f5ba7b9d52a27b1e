#!/usr/bin/env python3
"""State words and expected results for the decode lane test."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import laager_model as model  # noqa: E402

BATCHES = 6
ITEMS = 1500

parser = argparse.ArgumentParser()
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()
random.seed(args.seed)
args.out.mkdir(parents=True, exist_ok=True)


def signed_value(low, high):
    return random.randint(low, high)


def vector():
    roll = random.random()
    if roll < 0.1:
        return random.choice((-2048, -1024, -1, 0, 1, 1023, 2047)), random.choice((-2048, -1, 0, 1, 2047))
    if roll < 0.2:
        size = random.choice((1, 2, 3, 7))
        return signed_value(-size, size), signed_value(-size, size)
    if roll < 0.3:
        return signed_value(-2048, 2047), signed_value(-2048, 2047)
    return signed_value(-1023, 1023), signed_value(-1023, 1023)


def state_word(min_modulation, like=None):
    if random.random() < 0.05:
        return random.getrandbits(64)
    cosine, sine = vector()
    code = random.getrandbits(9)
    modulation = signed_value(-1024, 1023)
    if random.random() < 0.5:
        modulation = min_modulation + signed_value(-2, 2)
    if like is not None and random.random() < 0.1:
        return like
    if like is not None and random.random() < 0.6:
        fields = model.unpack_word(like)
        cosine = max(-2048, min(2047, fields["cosine"] + signed_value(-40, 40)))
        sine = max(-2048, min(2047, fields["sine"] + signed_value(-40, 40)))
        code = fields["code"] if random.random() < 0.8 else code
        if random.random() < 0.3:
            modulation = fields["modulation"]
    return model.pack_word({
        "level": random.getrandbits(11),
        "modulation": modulation,
        "code": code,
        "sine": sine,
        "cosine": cosine,
        "saturated": int(random.random() < 0.05),
        "count": 15 if random.random() < 0.9 else random.getrandbits(4),
    })


# MIN_MODULATION, AGREE_TOLERANCE, FUSION.REJECT
parameters = [(16, 64, 0), (0, 0, 0), (1023, 65535, 0), (random.getrandbits(10), random.getrandbits(16), 0),
              (16, 64, 1), (0, 0, 1)]
words_a = []
words_b = []
results = []
for min_modulation, agree_tolerance, reject in parameters:
    for _ in range(ITEMS):
        word_a = state_word(min_modulation)
        word_b = state_word(min_modulation, like=word_a)
        if random.random() < 0.5:
            word_a, word_b = word_b, word_a
        a = model.decode_word(word_a, min_modulation)
        b = model.decode_word(word_b, min_modulation)
        words_a.append(word_a)
        words_b.append(word_b)
        results.append(model.result_word(*model.fuse(a, b, agree_tolerance, reject)))

(args.out / "parameters.hex").write_text("".join(f"{m:03x}\n{t:04x}\n{r:04x}\n" for m, t, r in parameters))
(args.out / "words_a.hex").write_text("".join(f"{w:016x}\n" for w in words_a))
(args.out / "words_b.hex").write_text("".join(f"{w:016x}\n" for w in words_b))
(args.out / "results.hex").write_text("".join(f"{r:05x}\n" for r in results))

sources = [0, 0, 0, 0]
for r in results:
    sources[r >> 16] += 1
print("sources 0 to 3:", sources)
