#!/usr/bin/env python3
"""Pixel values and expected state words for the bank and accumulation lane test."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import laager_model as model  # noqa: E402

ITEMS = 64
SAT_LEVEL = 1000

parser = argparse.ArgumentParser()
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()
random.seed(args.seed)
args.out.mkdir(parents=True, exist_ok=True)

# Old contents are random, the bright frame must overwrite them
words = [[random.getrandbits(64) for _ in range(ITEMS)] for _ in range(2)]

pixels = []
for frame in range(model.FRAMES):
    projector = frame % 2
    frame_type = frame // 2
    for item in range(ITEMS):
        roll = random.random()
        if roll < 0.05:
            x = random.randint(SAT_LEVEL, 1023)
        elif roll < 0.1:
            x = random.choice((0, 1, 1023))
        else:
            x = random.randint(0, 1023)
        pixels.append(x)
        words[projector][item] = model.update_word(words[projector][item], frame_type, x, SAT_LEVEL)

(args.out / "pixels.hex").write_text("".join(f"{x:03x}\n" for x in pixels))
for projector, name in enumerate("ab"):
    (args.out / f"expected_{name}.hex").write_text("".join(f"{w:016x}\n" for w in words[projector]))
